# Block sign-off
include = "signoff/epc_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/epc_top/epc_top.v"
def = "build/top/results/ihp-sg13g2/epc_top/base/6_final.def"
gds = "build/top/results/ihp-sg13g2/epc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epc_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "epc_pin"
lef = "build/pin/views/epc_pin.lef"
gds = "build/pin/results/ihp-sg13g2/epc_pin/base/6_final.gds"
lib = { slow = "build/pin/views/epc_pin_slow.lib", typical = "build/pin/views/epc_pin_typ.lib", fast = "build/pin/views/epc_pin_fast.lib" }

# Drivers, loads and the shift mode's budgets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"            # every input, the clocks too

[[timing.port]]
name = "vern*"
load_ff = 10                       # the delay lines abut the block

[[timing.port]]
name = "rsp_*"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]              # chain ends keep the request stream's budget outside shift
output_ns = [0.0, 3.3]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]             # the tester holds every port to the scan ports' budget
output_ns = [0.0, 10.0]
load_ff = 20

# Each partition's clk pin leads its registers by the partition's own tree.
[[timing.offset]]
name = ["u_pin0/clk", "u_pin1/clk", "u_pin2/clk", "u_pin3/clk"]
reason = "a partition's clk pin is about 1.0 ns ahead of its registers, and the vern ports are timed from that pin; flat timing gives the registers' true arrival"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tmu_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-flop synchroniser in both clock domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tmu_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers in shift, and the tester holds both resets high"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_write.write_gray*", "u_capture.u_read.read_gray*"]
reason = "Gray pointers of the capture buffer, each bit through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.capture_enable*", "u_capture.u_write.activity*", "u_capture.u_write.overflow*"]
reason = "single flags, each through a two-flop synchroniser on the capturing clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after the first global placement"
