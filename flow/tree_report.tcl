# CLOCK TREE FIGURES
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 -clock {clk_core clk_div2 clk_div4 clk_cfg}
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
