# Block: the top's own entries, judged on every layout of it at both grades

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
name = "scan_out*"
modes = ["func"]
load_ff = 20                       # chain tails carry no budget outside shift, only the tester's load

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]             # the tester holds every port to the scan ports' budget
output_ns = [0.0, 10.0]
load_ff = 20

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
scheme = "other"
from = ["scan_in"]
to = ["u_pin*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the partitions' chain heads, whose scan input scan_en selects in shift mode alone, so functional mode never captures it"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_write.write_gray*", "u_capture.u_read.read_gray*"]
reason = "Gray pointers of the capture buffer, each bit through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_write.overflow_toggle"]
reason = "drop event toggle on tmu_clk through a two-flop synchroniser; an edge detector on core_clk sets capture_overflow, and two toggles are at least one tmu_clk period apart, so core_clk sees each change"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.capture_enable*", "u_capture.u_write.activity*"]
reason = "single flags, each through a two-flop synchroniser on the capturing clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after the first global placement"

# The extra rules of the kit's deck run on one core each and took two hours
# on this die; a block of over 10,000 cells is judged without them at a release.
[decks]
extra_rules = false

# Regional clock gates that never close, which only the clock at each partition's clk pin shows
[[fault]]
patch = "tests/faults/hold_off_stuck.patch"
command = "make gate-check"
says = "MISMATCH gate pin0"

[[fault]]
patch = "tests/faults/forward_inverted.patch"
command = "make gate-check"
says = "MISMATCH gate pin0"

# A hold-off one cycle longer, seen only where a pin is disabled right after a SEGMENT write
[[fault]]
patch = "tests/faults/hold_off_longer.patch"
command = "make gate-check"
says = "MISMATCH gate pin"

# A capture read gate that closes while results are still held
[[fault]]
patch = "tests/faults/capture_read_held.patch"
command = "make gate-check"
says = "MISMATCH gate capture_read"

# A capture write side that takes a result at a tmu_clk edge at which it
# still sees a short core reset, caught by the project's own bench
[[fault]]
patch = "tests/faults/capture_reset_take.patch"
fails = "bench"

# The testbench again with the regional gate probes bound, so that the mutant
# draws also see the gated clocks. A bench file that reaches inside the design
# fails the design check, so the probes stay out of the design's own bench.
[[extra_bench]]
top = "epc_tb"
files = ["tb/epc_tb_pkg.sv", "tb/epc_tb.sv", "tb/epc_tb_gates.sv"]
plusargs = [
  "+test=workload +gate_check",
  "+test=idle +gate_check",
  "+test=config +gate_check",
  "+test=window +gate_check",
  "+test=spacing +gate_check",
  "+test=enable +gate_check",
  "+test=core_reset +gate_check",
  "+test=tmu_reset +gate_check",
  "+test=capture +gate_check",
  "+test=capture_overflow +gate_check",
  "+test=response +gate_check",
  "+test=spacing_check_off +gate_check"
]
