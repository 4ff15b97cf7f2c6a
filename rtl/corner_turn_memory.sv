module corner_turn_memory #(
  parameter int READ_BITS = 64
) (
  input  logic        clk,
  input  logic        scan_en,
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

  // each port's clock runs only in its access cycles
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk_in(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(read_clk)
  );

  clock_gate u_write_gate (
    .clk_in(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(write_clk)
  );

  fakeregfile_64x64 u_ram (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(ram_out),
    .wclk(write_clk),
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
