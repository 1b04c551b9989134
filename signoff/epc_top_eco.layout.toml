# Block: the release 2.2 top, a metal-only ECO on the routed release 2.1 top
include = ["signoff/epc_top.entries.toml"]

# The ECO writes a flow variant of its own beside the release 2.1 results
[vars]
top_build = "build/top"

[files]
synth = "build/eco/spacing_check_off/synth/epc_top/epc_top.v"
def = "$top_build/results/ihp-sg13g2/epc_top/eco/6_final.def"
gds = "$top_build/results/ihp-sg13g2/epc_top/eco/6_final.gds"

[frozen]
start = "$top_build/results/ihp-sg13g2/epc_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "spare cells of the release 2.1 top are rewired on Metal1 to Metal5; the cells, the clock tree and the power grid stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
