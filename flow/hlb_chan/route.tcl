set design hlb_chan
source flow/route_stage.tcl
