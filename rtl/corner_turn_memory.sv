module corner_turn_memory #(
  parameter int READ_BITS = 64
) (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [READ_BITS-1:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // the corner turn stores 50 of the 64 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_out;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_64x64 u_ram (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(ram_out),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  // output register beside the macro
  always_ff @(posedge clk) begin
    read_data <= ram_out[READ_BITS-1:0];
  end

endmodule
