set design hlb_top
source flow/final_stage.tcl
