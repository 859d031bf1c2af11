# A bad input for scripts/flat_timing.tcl: constraints whose port delays name no mean clock
# arrival (no at_mean_arrival call), so flat timing can't put the port reference on the top's
# registers and must stop. Run with SDC_FILE set to this file; see runs/x8_flat_timing.rst.
create_clock -name core_clk -period 909 [get_ports core_clk]
set_input_delay -clock core_clk -max 410 [get_ports core_rst_n]
