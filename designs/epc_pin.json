{
  "top": "epc_pin",
  "files": [
    "rtl/epc_pkg.sv",
    "rtl/epc_clock_gate.sv",
    "rtl/epc_seg_sram.sv",
    "rtl/epc_pin_datapath.sv",
    "rtl/epc_pin_window.sv",
    "rtl/epc_pin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "epc_tb",
    "files": [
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
      "tb/epc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_pin0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=config",
      "+test=window",
      "+test=spacing",
      "+test=enable",
      "+test=core_reset",
      "+test=tmu_reset",
      "+test=capture",
      "+test=capture_overflow",
      "+test=response",
      "+test=spacing_check_off"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/epc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/epc_pin/config.mk",
    "sdc": [
      "constraints/epc_pin/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_pin_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
