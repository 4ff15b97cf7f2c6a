module replica_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] ram_out;
  logic        ram_clk;

  // the macro's clock runs only in its access cycles
  clock_gate u_gate (
    .clk_in(clk),
    .enable(enable),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(ram_out)
  );

  // output register beside the macro
  always_ff @(posedge clk) begin
    read_data <= ram_out;
  end

endmodule
