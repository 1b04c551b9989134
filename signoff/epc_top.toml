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
