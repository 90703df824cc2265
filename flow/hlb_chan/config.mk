SYNTH_SDC_hlb_chan = constraints/hlb_chan_func.sdc
SYNTH_BLACKBOX_hlb_chan =
