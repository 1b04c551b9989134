# Block sign-off at 7.27 ns
include = ["signoff/epc_top.limits.toml", "signoff/epc_top.layout.toml"]
design = "design.json"

# Each mode reads the core period from the grade
[[mode]]
name = "func"
sdc = ["constraints/epc_top/func.sdc"]
vars = { EPC_CORE_PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/epc_top/shift.sdc"]
vars = { EPC_CORE_PERIOD = "7.27" }

# The partition's LEF and Liberty as the top's layout copied them, so that a newer
# partition run cannot change them under a sign-off run. The GDS stays the
# partition's own, which its sign-off run judges.
[[macro]]
name = "epc_pin"
lef = "build/top/views/epc_pin.lef"
gds = "build/pin/results/ihp-sg13g2/epc_pin/base/6_final.gds"
report = "build/signoff/epc_pin.full/report.json"
lib = { slow = "build/top/views/epc_pin_slow.lib", typical = "build/top/views/epc_pin_typ.lib", fast = "build/top/views/epc_pin_fast.lib" }
