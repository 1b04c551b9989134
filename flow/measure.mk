# Measurements on the final layouts

MEASURE_DIR ?= build/measure
MEASURE_PERIOD ?= $(EPC_CORE_PERIOD)
MEASURE_THREADS ?= 4
MEASURE_TIMER ?= $(PNR_EXE)
MEASURE_CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MEASURE_SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
MEASURE_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MEASURE_PARTITIONS = u_pin0 u_pin1 u_pin2 u_pin3

# Take each level's netlist and parasitics from its whole sign-off run
TOP_SIGNOFF_RUN ?= build/signoff/epc_top.full
PIN_SIGNOFF_RUN ?= build/signoff/epc_pin.full
MEASURE_TOP_NETLIST ?= $(TOP_SIGNOFF_RUN)/layout/final.v
MEASURE_PIN_NETLIST ?= $(PIN_SIGNOFF_RUN)/layout/final.v
MEASURE_TOP_PARASITICS ?= $(TOP_SIGNOFF_RUN)/parasitics
MEASURE_PIN_PARASITICS ?= $(PIN_SIGNOFF_RUN)/parasitics

.PHONY: flat-timing idle-ratio utilization ir-drop sram-report near-paths

# Read the sign-off runs' netlists and the parasitics of corners $(1) as they stand
# Each check marks its pass only after its command succeeds, because the
# tables are written before the verdict.
measure_run_files = $(MEASURE_TOP_NETLIST) $(MEASURE_PIN_NETLIST) \
	$(foreach corner,$(1),$(MEASURE_TOP_PARASITICS)/$(corner).spef $(MEASURE_PIN_PARASITICS)/$(corner).spef)

# Name the kit's Liberty of cell corner $(1) and SRAM corner $(2)
measure_kit_libs = $(MEASURE_CELL_LIB_DIR)/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(MEASURE_SRAMS),$(MEASURE_SRAM_LIB_DIR)/$(sram)_$(2).lib)

# Time the block flat in both modes at the slow and fast corner
# The skew limit binds every clock of the functional mode, core_clk and tmu_clk,
# over all of its flop and SRAM clock pins. The vernier limit binds core_clk.
FLAT_SDC_FUNC ?= constraints/epc_top/func.sdc
FLAT_SDC_SHIFT ?= constraints/epc_top/shift.sdc
FLAT_CORNERS ?= slow fast
FLAT_REGIONS ?= $(MEASURE_DIR)/flat_timing_regions.tsv

flat_timing_command = EPC_CORE_PERIOD=$(MEASURE_PERIOD) python3 scripts/flat_timing.py --timer "$(MEASURE_TIMER)" \
	  --top-netlist $(MEASURE_TOP_NETLIST) --pin-netlist $(MEASURE_PIN_NETLIST) \
	  --top-parasitics $(MEASURE_TOP_PARASITICS) --pin-parasitics $(MEASURE_PIN_PARASITICS) \
	  $(addprefix --partition ,$(MEASURE_PARTITIONS)) \
	  --cell-lib-dir $(MEASURE_CELL_LIB_DIR) --sram-lib-dir $(MEASURE_SRAM_LIB_DIR) $(addprefix --sram ,$(MEASURE_SRAMS)) \
	  --sdc func=$(FLAT_SDC_FUNC) --sdc shift=$(FLAT_SDC_SHIFT) $(addprefix --corner ,$(FLAT_CORNERS)) \
	  --period core_clk=$(MEASURE_PERIOD) --period tmu_clk=20 --period scan_clk=40 \
	  --insertion-limit 4.6 --skew-limit 0.8 --skew-mode func --vernier-limit 0.5 --vernier-clock core_clk \
	  --out $(MEASURE_DIR)/flat_timing --table $(MEASURE_DIR)/flat_timing.tsv --regions $(FLAT_REGIONS)

# The release's clock goals are reported beside the limits and judged by no check.
CLOCK_GOALS ?= skew=0.6 insertion=4.0 top_late=0.3 vernier=0.198
clock_goals_command = python3 scripts/clock_goals.py $(FLAT_REGIONS) $(addprefix --goal ,$(CLOCK_GOALS)) \
	  --table $(MEASURE_DIR)/clock_goals.tsv

$(eval $(call content_stamp,$(MEASURE_DIR)/flat_timing.inputs,scripts/flat_timing.py scripts/flat_timing.tcl \
  scripts/clock_goals.py $(FLAT_SDC_FUNC) $(FLAT_SDC_SHIFT),$(flat_timing_command) $(clock_goals_command), \
  $(call measure_run_files,slow_1p08V_125C fast_1p32V_m40C) $(call measure_kit_libs,slow_1p08V_125C,slow_1p08V_125C) \
  $(call measure_kit_libs,fast_1p32V_m40C,fast_1p32V_m55C) $(CONSTRAINT_HELPER),PYTHON PNR))

$(MEASURE_DIR)/flat_timing.passed: $(MEASURE_DIR)/flat_timing.inputs
	$(flat_timing_command) --threads $(MEASURE_THREADS)
	$(clock_goals_command)
	touch $@

flat-timing: $(MEASURE_DIR)/flat_timing.passed

# Compare the standard-cell power of the idle run with the workload run at every corner
# The simulator command comes from the tool folder's make include, as
# sim_dump_command(FILE_LIST,TOP,VCD), and dumps every net of the run.
# The limit binds the slow corner, where the targets are stated. The same
# dumps are measured at the typical and fast corners, which are only reported.
IDLE_SDC ?= constraints/epc_top/func.sdc
IDLE_CORNERS ?= slow typ fast
IDLE_JUDGED_CORNER ?= slow

# Name each corner's parasitics
idle_parasitics_slow = slow_1p08V_125C
idle_parasitics_typ = typ_1p20V_25C
idle_parasitics_fast = fast_1p32V_m40C
idle_sram_slow = slow_1p08V_125C
idle_sram_typ = typ_1p20V_25C
idle_sram_fast = fast_1p32V_m55C
IDLE_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IDLE_TB ?= tb/epc_tb_pkg.sv tb/epc_tb.sv
IDLE_SOURCES = rtl/epc_pkg.sv $(IDLE_TB) $(MEASURE_PIN_NETLIST) $(MEASURE_TOP_NETLIST) \
	$(IDLE_MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IDLE_MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach sram,$(MEASURE_SRAMS),$(IDLE_MODEL_DIR)/sg13g2_sram/verilog/$(sram).v) \
	$(IDLE_MODEL_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(IDLE_MODEL_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
IDLE_ARGS ?=

# Bound the standard-cell power of both runs at the judged corner, in mW
# The idle run is bounded at 6.25 ns only. Another period has no bounds and
# stops the check.
idle_bounds_6.25 = --workload-bound 55.5 --idle-bound 3.28
idle_bounds_7.27 = --workload-bound 47.7
IDLE_BOUNDS = $(idle_bounds_$(MEASURE_PERIOD))

# Groups whose power is reported apart
# Each is LABEL=PATTERN[,PATTERN...] on instance names at both levels, a
# partition's cells named without their u_pinN/ prefix, and every pattern must
# match. The trailing _ keeps the register ($_DFF_P_ and the like) and leaves
# out the tie cells named after it ($_DFF_P__123).

# Spare flops and the tap padding ahead of the regional gates
IDLE_SPLIT ?= spare_flops=*spare_*_sdfrbp_* tap_padding=clock_delay_tap_*

# Partition write data, read-back and deskew write pipelines
IDLE_SPLIT += sram_write_data=sram_write_data*_ \
	read_back=t7_read_data*_,t8_read_data*_,out_rdata[*_ deskew_pipeline=t5_deskew_data*_,t6_deskew_data*_,t7_deskew_data*_

# Time-set rows, the request word at T1 and the configuration data and address at T2
IDLE_SPLIT += timeset_rows=u_timeset.g_row*.row*_ t1_word=g_lane[0].u_lane.t1_edges*_,g_lane[1].u_lane.t1_edges[?]*_ \
	t2_data=u_request.t2_data*_ t2_address=u_request.t2_address*_

# Window age matrix, window state, slot datapaths and request lanes
IDLE_SPLIT += age_matrix=u_window.low_is_older*_ \
	window_state=u_window.g_entry*_,u_window.occupied*_,u_window.due*_,u_window.first*_,u_window.second*_,u_window.time_next*_,u_window.issue_*_,u_window.collisions*_,u_window.overflows*_ \
	slot_datapaths=g_slot*.u_datapath.*_ lane_registers=g_lane*.u_lane.*_

idle_ratio_command = EPC_CORE_PERIOD=$(MEASURE_PERIOD) python3 scripts/idle_ratio.py --timer "$(MEASURE_TIMER)" \
	  --simulate "$(call sim_dump_command,{files},epc_tb,{vcd})" $(addprefix --source ,$(IDLE_SOURCES)) \
	  --plusarg +period_ns=$(MEASURE_PERIOD) --scope epc_tb/dut \
	  --top-netlist $(MEASURE_TOP_NETLIST) --pin-netlist $(MEASURE_PIN_NETLIST) \
	  --top-parasitics $(MEASURE_TOP_PARASITICS) --pin-parasitics $(MEASURE_PIN_PARASITICS) \
	  $(addprefix --partition ,$(MEASURE_PARTITIONS)) \
	  --cell-lib-dir $(MEASURE_CELL_LIB_DIR) --sram-lib-dir $(MEASURE_SRAM_LIB_DIR) $(addprefix --sram ,$(MEASURE_SRAMS)) \
	  $(addprefix --corner ,$(IDLE_CORNERS)) --judge $(IDLE_JUDGED_CORNER) --sdc $(IDLE_SDC) --limit 15 $(IDLE_BOUNDS) \
	  --out $(MEASURE_DIR)/idle_ratio --table $(MEASURE_DIR)/idle_ratio.tsv $(IDLE_ARGS) \
	  $(foreach split,$(IDLE_SPLIT),--split '$(split)') --split-table $(MEASURE_DIR)/idle_split.tsv

$(eval $(call content_stamp,$(MEASURE_DIR)/idle_ratio.inputs,scripts/idle_ratio.py scripts/idle_ratio.tcl $(IDLE_SDC) \
  $(filter-out $(MEASURE_TOP_NETLIST) $(MEASURE_PIN_NETLIST) $(IDLE_MODEL_DIR)/%,$(IDLE_SOURCES)),$(idle_ratio_command), \
  $(call measure_run_files,$(foreach corner,$(IDLE_CORNERS),$(idle_parasitics_$(corner)))) \
  $(filter $(IDLE_MODEL_DIR)/%,$(IDLE_SOURCES)) \
  $(foreach corner,$(IDLE_CORNERS),$(call measure_kit_libs,$(idle_parasitics_$(corner)),$(idle_sram_$(corner)))) \
  $(CONSTRAINT_HELPER),PYTHON SIM PNR))

$(MEASURE_DIR)/idle_ratio.passed: $(MEASURE_DIR)/idle_ratio.inputs
	$(if $(IDLE_BOUNDS),,$(error idle-ratio has power bounds for a core period of 6.25 or 7.27 ns, not MEASURE_PERIOD=$(MEASURE_PERIOD)))
	$(idle_ratio_command) --threads $(MEASURE_THREADS)
	touch $@

idle-ratio: $(MEASURE_DIR)/idle_ratio.passed

# Add each rail's static IR drop over both levels' sign-off runs
# Each run judges its own level against its share, so only the sums are judged here.
IR_DROP_RAILS ?= VDD VSS
IR_DROP_REPORTS = $(PIN_SIGNOFF_RUN)/report.json $(TOP_SIGNOFF_RUN)/report.json

ir_drop_command = python3 scripts/ir_drop.py --level epc_pin $(PIN_SIGNOFF_RUN)/report.json \
	  --level epc_top $(TOP_SIGNOFF_RUN)/report.json $(addprefix --rail ,$(IR_DROP_RAILS)) --limit 3 \
	  --table $(MEASURE_DIR)/ir_drop.tsv

$(eval $(call content_stamp,$(MEASURE_DIR)/ir_drop.inputs,scripts/ir_drop.py,$(ir_drop_command),$(IR_DROP_REPORTS),PYTHON))

$(MEASURE_DIR)/ir_drop.passed: $(MEASURE_DIR)/ir_drop.inputs
	$(ir_drop_command)
	touch $@

ir-drop: $(MEASURE_DIR)/ir_drop.passed

# Measure the partition's utilization and the block's gated share
UTILIZATION_DEF ?= build/pin/results/ihp-sg13g2/epc_pin/base/6_final.def
UTILIZATION_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

utilization_command = python3 scripts/utilization.py --def $(UTILIZATION_DEF) --lef $(UTILIZATION_LEFS) \
	  --utilization-target 52 --utilization-tolerance 1 \
	  --liberty $(MEASURE_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --netlist $(MEASURE_TOP_NETLIST) --netlist $(MEASURE_PIN_NETLIST) \
	  --top epc_top --clock core_clk --hold test_mode=0 --hold scan_en=0 --gated-min 90 \
	  --table $(MEASURE_DIR)/utilization.tsv

$(eval $(call content_stamp,$(MEASURE_DIR)/utilization.inputs,scripts/utilization.py scripts/gated_share.py, \
  $(utilization_command),$(UTILIZATION_DEF) $(MEASURE_TOP_NETLIST) $(MEASURE_PIN_NETLIST) $(UTILIZATION_LEFS) \
  $(MEASURE_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib,PYTHON))

$(MEASURE_DIR)/utilization.passed: $(MEASURE_DIR)/utilization.inputs
	$(utilization_command)
	touch $@

utilization: $(MEASURE_DIR)/utilization.passed

# Report each SRAM's clock lead and the slack of its read data, address and enables
# The report runs in the sign-off command's timer on each level's sign-off
# database and parasitics, one corner a session, so its slacks are sign-off's.
SRAM_REPORT_CORNERS = slow fast
sram_report_cells_slow = slow_1p08V_125C
sram_report_srams_slow = slow_1p08V_125C
sram_report_cells_fast = fast_1p32V_m40C
sram_report_srams_fast = fast_1p32V_m55C
sram_report = EPC_CORE_PERIOD=$(MEASURE_PERIOD) SRAM_REPORT_LEFS= \
	SRAM_REPORT_LIBS="$(call measure_kit_libs,$(sram_report_cells_$(2)),$(sram_report_srams_$(2))) $(4)" \
	SRAM_REPORT_ODB=$(3)/layout/final.odb SRAM_REPORT_SPEF=$(3)/parasitics/$(sram_report_cells_$(2)).spef \
	SRAM_REPORT_SDC=$(CURDIR)/constraints/$(1)/func.sdc SRAM_REPORT_CORNER=$(2) \
	SRAM_REPORT_OUT=$(MEASURE_DIR)/sram_clock_$(1)_$(2).tsv NUM_CORES=$(MEASURE_THREADS) \
	openroad -no_splash -exit flow/scripts/sram_report.tcl > $(MEASURE_DIR)/sram_clock_$(1)_$(2).log 2>&1 \
	|| (tail -20 $(MEASURE_DIR)/sram_clock_$(1)_$(2).log; false)

$(eval $(call content_stamp,$(MEASURE_DIR)/sram_report.inputs,flow/scripts/sram_report.tcl flow/scripts/clock_trace.tcl \
  constraints/epc_pin/func.sdc constraints/epc_top/func.sdc,$(foreach corner,$(SRAM_REPORT_CORNERS), \
  $(call sram_report,epc_pin,$(corner),$(PIN_SIGNOFF_RUN)) $(call sram_report,epc_top,$(corner),$(TOP_SIGNOFF_RUN))), \
  $(foreach run,$(PIN_SIGNOFF_RUN) $(TOP_SIGNOFF_RUN),$(run)/layout/final.odb \
  $(foreach corner,$(SRAM_REPORT_CORNERS),$(run)/parasitics/$(sram_report_cells_$(corner)).spef)) \
  $(foreach corner,$(SRAM_REPORT_CORNERS),$(call measure_kit_libs,$(sram_report_cells_$(corner)),$(sram_report_srams_$(corner))) \
  build/top/views/epc_pin_$(corner).lib) $(CONSTRAINT_HELPER),OPENROAD))

$(MEASURE_DIR)/sram_report.passed: $(MEASURE_DIR)/sram_report.inputs
	mkdir -p $(MEASURE_DIR)
	$(foreach corner,$(SRAM_REPORT_CORNERS),$(call sram_report,epc_pin,$(corner),$(PIN_SIGNOFF_RUN)) && \
	  $(call sram_report,epc_top,$(corner),$(TOP_SIGNOFF_RUN),build/top/views/epc_pin_$(corner).lib) &&) true
	grep -h "^SRAM report:" $(MEASURE_DIR)/sram_clock_*.log
	touch $@

sram-report: $(MEASURE_DIR)/sram_report.passed

# Report the worst path into each group of the top's registers that the grade watches
NEAR_PATH_GROUPS = phase_loop u_accumulator.* read_pointer u_response.read_pointer* queue_count u_response.queue_count* \
	t1_request u_request.t1_* t1_edges g_lane*.u_lane.t1_edges* pop_data u_capture.u_read.pop_data*

near-paths:
	EPC_CORE_PERIOD=$(MEASURE_PERIOD) PATHS_LIBS="$(call measure_kit_libs,slow_1p08V_125C,slow_1p08V_125C) \
	  build/top/views/epc_pin_slow.lib" PATHS_ODB=$(TOP_SIGNOFF_RUN)/layout/final.odb \
	  PATHS_SPEF=$(TOP_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef PATHS_SDC=constraints/epc_top/func.sdc \
	  PATHS_GROUPS="$(NEAR_PATH_GROUPS)" openroad -no_splash -exit flow/scripts/near_paths.tcl

# Judge the data delay of every setup path whose two ends hang from different clock taps
# Such a path shares its clocks only up to the trunk's centre, so it gets no
# common-path credit below it, and its data delay is bounded by 60% of the period.
CROSS_TAP_VIEW ?= build/top/views/epc_pin_slow.lib
CROSS_TAP_TABLE = $(MEASURE_DIR)/cross_tap.tsv

cross_tap_command = EPC_CORE_PERIOD=$(MEASURE_PERIOD) \
	CROSS_TAP_LIBS="$(call measure_kit_libs,slow_1p08V_125C,slow_1p08V_125C) $(CROSS_TAP_VIEW)" \
	CROSS_TAP_ODB=$(TOP_SIGNOFF_RUN)/layout/final.odb CROSS_TAP_SPEF=$(TOP_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	CROSS_TAP_SDC=$(CURDIR)/constraints/epc_top/func.sdc CROSS_TAP_OUT=$(CROSS_TAP_TABLE) NUM_CORES=$(MEASURE_THREADS) \
	openroad -no_splash -exit flow/scripts/cross_tap.tcl > $(MEASURE_DIR)/cross_tap.log 2>&1 \
	|| (tail -20 $(MEASURE_DIR)/cross_tap.log; false)
# The 60% rule is reported, not enforced. A lane's first edge stage feeds the
# other lanes' collision counters, so with each lane on its own tap some paths
# cross taps and span the strip whatever the assignment.
cross_tap_check = python3 scripts/cross_tap_check.py $(CROSS_TAP_TABLE) --period $(MEASURE_PERIOD) --limit-fraction 0.6 \
	$(addprefix --port-block ,$(MEASURE_PARTITIONS))

$(eval $(call content_stamp,$(MEASURE_DIR)/cross_tap.inputs,flow/scripts/cross_tap.tcl flow/clock/clock_query.tcl \
  scripts/cross_tap_check.py constraints/epc_top/func.sdc,$(cross_tap_command) $(cross_tap_check), \
  $(TOP_SIGNOFF_RUN)/layout/final.odb $(TOP_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
  $(call measure_kit_libs,slow_1p08V_125C,slow_1p08V_125C) $(CROSS_TAP_VIEW) $(CONSTRAINT_HELPER),OPENROAD PYTHON))

$(MEASURE_DIR)/cross_tap.passed: $(MEASURE_DIR)/cross_tap.inputs
	mkdir -p $(MEASURE_DIR)
	$(cross_tap_command)
	grep -h "^Cross-tap:" $(MEASURE_DIR)/cross_tap.log
	$(cross_tap_check)
	touch $@

.PHONY: cross-tap
cross-tap: $(MEASURE_DIR)/cross_tap.passed
