{
  "top": "hlb_chan",
  "files": [
    "build/eco/src/rtl/hlb_pkg.sv",
    "build/eco/src/rtl/hlb_sync.sv",
    "build/eco/src/rtl/hlb_reset_sync.sv",
    "build/eco/src/rtl/hlb_clock_gate.sv",
    "build/eco/src/rtl/hlb_clock_mux.sv",
    "build/eco/src/rtl/hlb_ring_node.sv",
    "build/eco/src/rtl/hlb_divider.sv",
    "build/eco/src/rtl/hlb_cfg_chan.sv",
    "build/eco/src/rtl/hlb_lane_capture.sv",
    "build/eco/src/rtl/hlb_bgq.sv",
    "build/eco/src/rtl/hlb_sched.sv",
    "build/eco/src/rtl/hlb_chan_cmd.sv",
    "build/eco/src/rtl/hlb_tstable.sv",
    "build/eco/src/rtl/hlb_latency.sv",
    "build/eco/src/rtl/hlb_occupancy.sv",
    "build/eco/src/rtl/hlb_status.sv",
    "build/eco/src/rtl/hlb_score.sv",
    "build/eco/src/rtl/hlb_lane_out.sv",
    "build/eco/src/rtl/hlb_chan.sv"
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
      "build/eco/src/rtl/hlb_sram_128x64.sv",
      "build/eco/src/rtl/hlb_phase.sv",
      "build/eco/src/rtl/hlb_cfg_top.sv",
      "build/eco/src/rtl/hlb_ingress.sv",
      "build/eco/src/rtl/hlb_window_rewriter.sv",
      "build/eco/src/rtl/hlb_window_table.sv",
      "build/eco/src/rtl/hlb_steer_loop.sv",
      "build/eco/src/rtl/hlb_steer_path.sv",
      "build/eco/src/rtl/hlb_rob.sv",
      "build/eco/src/rtl/hlb_cpl_lane.sv",
      "build/eco/src/rtl/hlb_cpl_merge.sv",
      "build/eco/src/rtl/hlb_top.sv",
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
  "model": "build/eco/src/model/hlb.py",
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
