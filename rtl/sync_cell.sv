module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset, so the output follows d while the domain is in reset
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
