# The project's constraints with 700 ps of setup uncertainty on clk, which leaves no path its time
source constraints/wfec.sdc
set_clock_uncertainty -setup 700 [get_clocks clk]
