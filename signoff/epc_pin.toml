# Pin partition sign-off at 7.27 ns
include = ["signoff/epc_pin.limits.toml", "signoff/epc_pin.layout.toml"]
design = "designs/epc_pin.json"

# Each mode reads the core period from the grade
[[mode]]
name = "func"
sdc = ["constraints/epc_pin/func.sdc"]
vars = { EPC_CORE_PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/epc_pin/shift.sdc"]
vars = { EPC_CORE_PERIOD = "7.27" }
