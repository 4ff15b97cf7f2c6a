module bin_memory (
  input  logic clk,
  input  logic rst,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_read_data;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(macro_read_data),
    .wclk(clk),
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
