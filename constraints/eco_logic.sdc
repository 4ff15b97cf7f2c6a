# The patch logic of a metal change, mapped for its shortest paths: its
# spares are scattered, so every level it saves is worth a wire.
create_clock -name clk -period 200 [get_ports clk]
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
