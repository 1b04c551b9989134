# Pin partition sign-off at 6.25 ns
include = ["signoff/epc_pin_160.limits.toml", "signoff/epc_pin.layout.toml"]
design = "designs/epc_pin_160.json"

# Each mode reads the core period from the grade
[[mode]]
name = "func"
sdc = ["constraints/epc_pin/func.sdc"]
vars = { EPC_CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/epc_pin/shift.sdc"]
vars = { EPC_CORE_PERIOD = "6.25" }
