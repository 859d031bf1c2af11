# A bad input for flow/tcl/eco_slew_swap.tcl's undo steps: the partition's constraints with
# 12 ps more hold uncertainty, so that the routed partition starts with a small hold miss at FF.
# With ECO_SWAP_SLEW_PS=12 and ECO_SWAP_CLOCK_SLEW_PS=12, nearly every driver steps to a faster
# flavour, the hold miss grows, and the stage must undo the clock-network swaps and then every
# swap, and write an empty swap list. Run with SDC_FILE set to this file (runs/k2_layout_pass.rst).
source [file join [file dirname [info script]] .. .. .. flow sdc das_head.sdc]
set_clock_uncertainty -hold 20 [get_clocks core_clk]
