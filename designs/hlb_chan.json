{
  "top": "hlb_chan",
  "files": [
    "rtl/hlb_pkg.sv",
    "rtl/hlb_sync.sv",
    "rtl/hlb_reset_sync.sv",
    "rtl/hlb_clock_gate.sv",
    "rtl/hlb_clock_mux.sv",
    "rtl/hlb_ring_node.sv",
    "rtl/hlb_divider.sv",
    "rtl/hlb_cfg_chan.sv",
    "rtl/hlb_lane_capture.sv",
    "rtl/hlb_bgq.sv",
    "rtl/hlb_sched.sv",
    "rtl/hlb_chan_cmd.sv",
    "rtl/hlb_tstable.sv",
    "rtl/hlb_latency.sv",
    "rtl/hlb_occupancy.sv",
    "rtl/hlb_status.sv",
    "rtl/hlb_score.sv",
    "rtl/hlb_lane_out.sv",
    "rtl/hlb_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hlb_tb",
    "files": [
      "rtl/hlb_sram_128x64.sv",
      "rtl/hlb_phase.sv",
      "rtl/hlb_cfg_top.sv",
      "rtl/hlb_ingress.sv",
      "rtl/hlb_window_rewriter.sv",
      "rtl/hlb_window_table.sv",
      "rtl/hlb_steer_loop.sv",
      "rtl/hlb_steer_path.sv",
      "rtl/hlb_rob.sv",
      "rtl/hlb_cpl_lane.sv",
      "rtl/hlb_cpl_merge.sv",
      "rtl/hlb_top.sv",
      "tb/hlb_tb_controller.sv",
      "tb/hlb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=burst +verilator+error+limit+100",
      "+test=cpl_burst +verilator+error+limit+100",
      "+test=reset_core +verilator+error+limit+100",
      "+test=reset_cfg +verilator+error+limit+100",
      "+test=reset_min +verilator+rand+reset+2 +verilator+error+limit+100",
      "+test=cmd_hold +verilator+error+limit+100",
      "+test=config +verilator+error+limit+100",
      "+test=divider +verilator+error+limit+100",
      "+test=tags +verilator+error+limit+100",
      "+test=scores +verilator+error+limit+100",
      "+test=corners +verilator+error+limit+100"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hlb.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hlb_chan/config.mk",
    "sdc": [
      "constraints/hlb_chan_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
