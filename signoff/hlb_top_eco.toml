include = ["signoff/hlb_top.limits.toml", "signoff/hlb_top.common.toml"]
name = "hlb_top-eco"
design = "designs/hlb_top_eco.json"

# Release 1.0's top, copied unchanged into the patched copy of the tree, over the ECO'd partitions
[files]
synth = "build/hlb_top/synth.v"
def = "build/eco/src/build/hlb_top/final.def"
gds = "build/eco/src/build/hlb_top/final.gds"

[[macro]]
name = "hlb_chan"
lef = "build/eco/src/build/hlb_chan/hlb_chan.lef"
gds = "build/eco/src/build/hlb_chan/final.gds"
lib = { slow = "build/eco/src/build/hlb_chan/hlb_chan_slow.lib", typical = "build/eco/src/build/hlb_chan/hlb_chan_typical.lib", fast = "build/eco/src/build/hlb_chan/hlb_chan_fast.lib" }
report = "build/eco/src/build/signoff/hlb_chan/report.json"

# FROZEN
# The whole top stays as release 1.0 routed it: its netlist, places, clock tree, pins and wires. The
# start is release 1.0's own DEF, the final layout its copy in the patched tree.
[frozen]
start = "build/hlb_top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the latency ECO changes only the partitions' insides; their pins, abstract and outline stay"
