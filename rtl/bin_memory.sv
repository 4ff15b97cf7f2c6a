module bin_memory (
  input  logic clk,
  input  logic free_clk,
  input  logic scan_en,
  input  logic rst,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_read_data;

  // Each port's gate takes the ungated clock, not the detector's, so that the
  // macro is clocked ahead of the registers that drive it. An access enable
  // implies the detector's gate enable (see bin_accumulator).
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk_in(free_clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(read_clk)
  );

  clock_gate u_write_gate (
    .clk_in(free_clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(macro_read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  // read data is registered beside the macro
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // The detector never reads a word in the cycle it writes it, because the
  // rows of one burst differ and bursts are far apart.
  no_read_meets_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(read_enable && write_enable && read_address == write_address));

endmodule
