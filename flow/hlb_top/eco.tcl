set design hlb_top
source flow/eco_stage.tcl
