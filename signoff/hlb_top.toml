include = ["signoff/hlb_top.limits.toml", "signoff/hlb_top.common.toml"]
design = "designs/hlb_top.json"

[files]
synth = "build/hlb_top/synth.v"
def = "build/hlb_top/final.def"
gds = "build/hlb_top/final.gds"

[[macro]]
name = "hlb_chan"
lef = "build/hlb_chan/hlb_chan.lef"
gds = "build/hlb_chan/final.gds"
lib = { slow = "build/hlb_chan/hlb_chan_slow.lib", typical = "build/hlb_chan/hlb_chan_typical.lib", fast = "build/hlb_chan/hlb_chan_fast.lib" }
report = "build/signoff/hlb_chan/report.json"
