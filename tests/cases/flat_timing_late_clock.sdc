# The project's constraints with clk arriving 400 ps late at its port, which puts every sink past the insertion limit
source constraints/wfec.sdc
set_clock_latency -source 400 [get_clocks clk]

# One branch of slice 3's tree five times as slow late, which spreads that slice's sinks past the skew limits
set_timing_derate -late -cell_delay 5.0 [get_cells u_slice3/clkbuf_2_0_*]
