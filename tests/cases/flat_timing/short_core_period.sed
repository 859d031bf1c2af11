# A bad input for scripts/flat_timing.tcl's verdict: applied to the top's constraints
# (flow/sdc/mezdra_das.sdc), it shortens core_clk in func from 909 ps to 700 ps, so the design's
# core-clock paths miss setup at the slow corner and the script must end with FAIL and exit 1.
# make flat-timing-bad-input applies it, runs the slow corner and expects that failure.
s/create_clock -name core_clk -period 909 /create_clock -name core_clk -period 700 /
s/set core_period 909$/set core_period 700/
