# Paths on which the 1.0 GHz grade is tighter than the 1.2 GHz one. The flow
# closes the layout at 1.2 GHz, so its repair stages read this file after
# func_1200.sdc, from the repair after the clock tree on. Placement and the
# tree builder see func_1200.sdc alone: read from global placement on, this
# bound moved the placement, the tree came out 80 ps later, and the SRAM
# gates' scan enables then missed at 1.2 GHz. Sign-off times each grade with
# its own constraints alone.

# scan enable into the ring registers
# At 1.0 GHz scan_en arrives 500 ps after the mean clk arrival, 83 ps later
# than at 1.2 GHz, and the ring_clk registers take it under the same 1 ns
# bound, so these paths are held to the 1.0 GHz launch.
set_max_delay 917 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
