# dmt_top functional mode with 400 ps more setup uncertainty on clk, a case that flat timing must fail
source constraints/dmt_top.func.sdc
set_clock_uncertainty -setup 430 [get_clocks clk]
