set design hlb_chan
source flow/final_stage.tcl
