module magnitude (
  input  logic clk,
  input  logic [29:0] value,
  output logic [14:0] larger,
  output logic [14:0] smaller,
  output logic [15:0] magnitude
);

  logic signed [14:0] value_i;
  logic signed [14:0] value_q;

  assign value_i = value[14:0];
  assign value_q = value[29:15];

  // absolute values and their order
  // |I| >= |Q| exactly when I - Q and I + Q have the same sign. Where one of
  // them is zero the test may pick either, but then |I| = |Q|.
  logic [14:0] absolute_i;
  logic [14:0] absolute_q;
  logic difference_negative;
  logic sum_negative;
  logic i_larger;

  assign absolute_i = value_i[14] ? 15'(-value_i) : 15'(value_i);
  assign absolute_q = value_q[14] ? 15'(-value_q) : 15'(value_q);
  assign difference_negative = 16'(value_i) < 16'(value_q);
  assign sum_negative = 16'(value_i) < -16'(value_q);
  assign i_larger = difference_negative == sum_negative;

  always_ff @(posedge clk) begin
    larger <= i_larger ? absolute_i : absolute_q;
    smaller <= i_larger ? absolute_q : absolute_i;
  end

  // max + min / 2
  always_ff @(posedge clk) begin
    magnitude <= 16'(larger) + 16'(smaller[14:1]);
  end

endmodule
