include = ["signoff/hlb_chan.limits.toml", "signoff/hlb_chan.common.toml"]
design = "designs/hlb_chan.json"

[files]
synth = "build/hlb_chan/synth.v"
def = "build/hlb_chan/final.def"
gds = "build/hlb_chan/final.gds"

# PARTITION PORT BENCH
# The top's bench reaches the partition only through the reorder buffer, which hides the lane order
# and the queue's issue latency.
[[extra_bench]]
top = "tb_chan"
files = ["tb/hlb_tb_controller.sv", "tests/chan/tb_chan.sv"]
plusargs = ["+test=lanes +verilator+error+limit+100", "+test=latency_wrap +verilator+error+limit+100",
            "+test=cpl_issue_edge +verilator+error+limit+100"]
timescale = "1ns/1ps"
