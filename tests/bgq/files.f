rtl/hlb_pkg.sv
rtl/hlb_clock_gate.sv
rtl/hlb_lane_capture.sv
rtl/hlb_bgq.sv
rtl/hlb_sched.sv
rtl/hlb_chan_cmd.sv
tests/bgq/bgq_bench.sv
tests/bgq/tb_bgq.sv
