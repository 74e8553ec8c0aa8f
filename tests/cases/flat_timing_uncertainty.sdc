# Overlay for scripts/flat_timing.tcl: 5 ns of setup uncertainty on clk,
# more than the slack of the chip's long paths. The check must reject it.
set_clock_uncertainty -setup 5.0 [get_clocks clk]
