# Pin partition: the layout and its own entries, judged at both grades

# Layout folder; -D pin_build=FOLDER judges a trial layout
[vars]
pin_build = "build/pin"

[files]
synth = "build/synth/epc_pin/epc_pin.v"
def = "$pin_build/results/ihp-sg13g2/epc_pin/base/6_final.def"
gds = "$pin_build/results/ihp-sg13g2/epc_pin/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Own port budgets, from the split of the block's period
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"            # every input, the clock too

[[timing.port]]
name = "in_*"                      # from the top's T3 registers under the partition
input_ns = [0.0, 2.0]
against = "mean"

[[timing.port]]
name = "rst_n"                     # from the top's reset synchroniser at the southwest corner
input_ns = [0.0, 3.0]
against = "mean"

[[timing.port]]
name = "out_*"                     # to top registers up to 1,500 um away
output_ns = [0.0, 3.0]
load_ff = 20
against = "mean"

[[timing.port]]
name = "vern_*"                    # the delay lines abut the block
output_ns = [0.0, 2.6]
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 20
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 20                       # chain tails carry no budget outside shift, only the top's load

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after the first global placement"

# The testbench instantiates the whole block, whose capture SRAM sits outside this level
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# A pin that never reports idle, so its regional gate in the top never closes
[[fault]]
patch = "tests/faults/pin_busy_stuck.patch"
command = "make gate-check"
says = "MISMATCH gate pin0"

# The testbench again with the regional gate probes bound, so that the mutant
# draws also see the partition's gated clock. A bench file that reaches inside
# the design fails the design check, so the probes stay out of the design's own bench.
[[extra_bench]]
top = "epc_tb"
files = [
  "rtl/epc_capture_sram.sv",
  "rtl/epc_clock_mux.sv",
  "rtl/epc_reset_sync.sv",
  "rtl/epc_sync.sv",
  "rtl/epc_top.sv",
  "rtl/epc_top_accumulator.sv",
  "rtl/epc_top_capture.sv",
  "rtl/epc_top_capture_read.sv",
  "rtl/epc_top_capture_write.sv",
  "rtl/epc_top_config.sv",
  "rtl/epc_top_counter.sv",
  "rtl/epc_top_gray_sync.sv",
  "rtl/epc_top_lane.sv",
  "rtl/epc_top_request.sv",
  "rtl/epc_top_response.sv",
  "rtl/epc_top_timeset.sv",
  "tb/epc_tb_pkg.sv",
  "tb/epc_tb.sv",
  "tb/epc_tb_gates.sv"
]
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
