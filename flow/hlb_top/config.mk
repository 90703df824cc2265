SYNTH_SDC_hlb_top = constraints/hlb_top_func.sdc
# The partitions are hardened macros at this level
SYNTH_BLACKBOX_hlb_top = hlb_chan
