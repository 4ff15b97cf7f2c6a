module fft_datapath (
  input  logic clk,
  input  logic [23:0] in_data,
  input  logic stage1_butterfly,
  input  logic stage1_times_minus_j,
  input  logic rotate_first,
  input  logic rotate_third,
  input  logic twiddle_scale,
  input  logic twiddle_round,
  input  logic stage2_butterfly,
  input  logic stage2_times_minus_j,
  input  logic stage3_butterfly,
  output logic [29:0] out_data
);

  logic signed [11:0] in_re;
  logic signed [11:0] in_im;

  assign in_re = in_data[11:0];
  assign in_im = in_data[23:12];

  // stage 1, span 4
  // The W8 twiddles are applied while a difference travels down the delay
  // line (sum or difference of its parts, then times 5 and 21, then the
  // rounded sum), so they add no latency. Inputs waiting for their partner
  // pass the line unchanged.
  logic signed [12:0] line0_re;
  logic signed [12:0] line0_im;
  logic signed [13:0] line1_re;
  logic signed [13:0] line1_im;
  logic signed [16:0] line2_scaled_re;
  logic signed [16:0] line2_scaled_im;
  logic signed [18:0] line2_partial_re;
  logic signed [18:0] line2_partial_im;
  logic signed [12:0] line3_re;
  logic signed [12:0] line3_im;
  logic signed [12:0] stage1_re;
  logic signed [12:0] stage1_im;

  logic signed [12:0] sum1_re;
  logic signed [12:0] sum1_im;
  logic signed [12:0] difference1_re;
  logic signed [12:0] difference1_im;

  assign sum1_re = line3_re + 13'(in_re);
  assign sum1_im = line3_im + 13'(in_im);
  assign difference1_re = stage1_times_minus_j ? line3_im - 13'(in_im) : line3_re - 13'(in_re);
  assign difference1_im = stage1_times_minus_j ? 13'(in_re) - line3_re : line3_im - 13'(in_im);

  always_ff @(posedge clk) begin
    if (stage1_butterfly) begin
      line0_re <= difference1_re;
      line0_im <= difference1_im;
      stage1_re <= sum1_re;
      stage1_im <= sum1_im;
    end else begin
      line0_re <= 13'(in_re);
      line0_im <= 13'(in_im);
      stage1_re <= line3_re;
      stage1_im <= line3_im;
    end
  end

  // twiddle, first hop: sum or difference of the parts
  logic signed [13:0] wide_re;
  logic signed [13:0] wide_im;
  logic signed [13:0] parts_sum;
  logic signed [13:0] parts_difference;
  logic signed [13:0] parts_negated_sum;

  assign wide_re = 14'(line0_re);
  assign wide_im = 14'(line0_im);
  assign parts_sum = wide_re + wide_im;
  assign parts_difference = wide_im - wide_re;
  assign parts_negated_sum = -wide_re - wide_im;

  always_ff @(posedge clk) begin
    if (rotate_first) begin
      line1_re <= parts_sum;
      line1_im <= parts_difference;
    end else if (rotate_third) begin
      line1_re <= parts_difference;
      line1_im <= parts_negated_sum;
    end else begin
      line1_re <= wide_re;
      line1_im <= wide_im;
    end
  end

  // twiddle, second hop: 5s and 21s + 128
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;
  logic signed [18:0] partial_re;
  logic signed [18:0] partial_im;

  assign scaled_re = 17'(line1_re) + (17'(line1_re) <<< 2);
  assign scaled_im = 17'(line1_im) + (17'(line1_im) <<< 2);
  assign partial_re = (19'(line1_re) <<< 4) + (19'(line1_re) <<< 2) + 19'(line1_re) + 19'sd128;
  assign partial_im = (19'(line1_im) <<< 4) + (19'(line1_im) <<< 2) + 19'(line1_im) + 19'sd128;

  always_ff @(posedge clk) begin
    line2_scaled_re <= scaled_re;
    line2_scaled_im <= scaled_im;
    if (twiddle_scale) begin
      line2_partial_re <= partial_re;
      line2_partial_im <= partial_im;
    end else begin
      line2_partial_re <= 19'(line1_re);
      line2_partial_im <= 19'(line1_im);
    end
  end

  // twiddle, third hop: (160s + 21s + 128) / 256, rounded down
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_re = (22'(line2_scaled_re) <<< 5) + 22'(line2_partial_re);
  assign product_im = (22'(line2_scaled_im) <<< 5) + 22'(line2_partial_im);

  always_ff @(posedge clk) begin
    if (twiddle_round) begin
      line3_re <= product_re[20:8];
      line3_im <= product_im[20:8];
    end else begin
      line3_re <= line2_partial_re[12:0];
      line3_im <= line2_partial_im[12:0];
    end
  end

  // stage 2, span 2
  logic signed [13:0] delay2_0_re;
  logic signed [13:0] delay2_0_im;
  logic signed [13:0] delay2_1_re;
  logic signed [13:0] delay2_1_im;
  logic signed [13:0] stage2_re;
  logic signed [13:0] stage2_im;
  logic signed [13:0] in2_re;
  logic signed [13:0] in2_im;
  logic signed [13:0] sum2_re;
  logic signed [13:0] sum2_im;
  logic signed [13:0] difference2_re;
  logic signed [13:0] difference2_im;

  assign in2_re = 14'(stage1_re);
  assign in2_im = 14'(stage1_im);
  assign sum2_re = delay2_1_re + in2_re;
  assign sum2_im = delay2_1_im + in2_im;
  assign difference2_re = stage2_times_minus_j ? delay2_1_im - in2_im : delay2_1_re - in2_re;
  assign difference2_im = stage2_times_minus_j ? in2_re - delay2_1_re : delay2_1_im - in2_im;

  always_ff @(posedge clk) begin
    delay2_1_re <= delay2_0_re;
    delay2_1_im <= delay2_0_im;
    if (stage2_butterfly) begin
      delay2_0_re <= difference2_re;
      delay2_0_im <= difference2_im;
      stage2_re <= sum2_re;
      stage2_im <= sum2_im;
    end else begin
      delay2_0_re <= in2_re;
      delay2_0_im <= in2_im;
      stage2_re <= delay2_1_re;
      stage2_im <= delay2_1_im;
    end
  end

  // stage 3, span 1
  logic signed [14:0] delay3_re;
  logic signed [14:0] delay3_im;
  logic signed [14:0] stage3_re;
  logic signed [14:0] stage3_im;
  logic signed [14:0] in3_re;
  logic signed [14:0] in3_im;

  assign in3_re = 15'(stage2_re);
  assign in3_im = 15'(stage2_im);

  always_ff @(posedge clk) begin
    if (stage3_butterfly) begin
      delay3_re <= delay3_re - in3_re;
      delay3_im <= delay3_im - in3_im;
      stage3_re <= delay3_re + in3_re;
      stage3_im <= delay3_im + in3_im;
    end else begin
      delay3_re <= in3_re;
      delay3_im <= in3_im;
      stage3_re <= delay3_re;
      stage3_im <= delay3_im;
    end
  end

  assign out_data = {stage3_im, stage3_re};

endmodule
