set design hlb_top
source flow/route_stage.tcl
