# Block sign-off of the release 2.2 top at 7.27 ns
include = ["signoff/epc_top.limits.toml", "signoff/epc_top_eco.layout.toml"]
design = "designs/epc_top_eco.json"

# Each mode reads the core period from the grade
[[mode]]
name = "func"
sdc = ["constraints/epc_top/func.sdc"]
vars = { EPC_CORE_PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/epc_top/shift.sdc"]
vars = { EPC_CORE_PERIOD = "7.27" }

# The partition of release 2.1, whose LEF and Liberty the top's layout copied
[[macro]]
name = "epc_pin"
lef = "build/top/views/epc_pin.lef"
gds = "build/pin/results/ihp-sg13g2/epc_pin/base/6_final.gds"
report = "build/signoff/epc_pin.full/report.json"
lib = { slow = "build/top/views/epc_pin_slow.lib", typical = "build/top/views/epc_pin_typ.lib", fast = "build/top/views/epc_pin_fast.lib" }

# Changed nets, as the ECO's list gives them
[[goal]]
figure = "nets_rerouted"
max = 29
