# Block: the layout of release 2.1, judged at both grades
include = ["signoff/epc_top.entries.toml"]

# Layout folder; -D top_build=FOLDER judges a trial layout
[vars]
top_build = "build/top"

[files]
synth = "build/synth/epc_top/epc_top.v"
def = "$top_build/results/ihp-sg13g2/epc_top/base/6_final.def"
gds = "$top_build/results/ihp-sg13g2/epc_top/base/6_final.gds"

