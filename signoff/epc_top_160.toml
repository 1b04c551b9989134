# Block sign-off at 6.25 ns
include = ["signoff/epc_top_160.limits.toml", "signoff/epc_top.layout.toml"]
design = "designs/epc_top_160.json"

# Each mode reads the core period from the grade
[[mode]]
name = "func"
sdc = ["constraints/epc_top/func.sdc"]
vars = { EPC_CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/epc_top/shift.sdc"]
vars = { EPC_CORE_PERIOD = "6.25" }
