module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  // plain flops: the scan flops of the kit have no reset pin, so the raw
  // reset is sampled like any asynchronous input and reaches only this chain
  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk) begin
    reset_stage1 <= !reset_n;
    reset_stage2 <= reset_stage1;
  end

  assign rst = reset_stage2;

endmodule
