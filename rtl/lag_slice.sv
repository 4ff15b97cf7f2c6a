module lag_slice (
  input  logic             clk,

  input  logic [15:0][9:0] samples,
  input  logic [15:0]      chip_i,
  input  logic [15:0]      chip_q,
  input  logic [15:0]      swap,

  input  logic [4:0]       real_correction,
  input  logic [4:0]       imag_correction,
  input  logic             block_first,
  output logic [23:0]      sum
);

  // sign products, each (s, d) turned by a multiple of 90 degrees
  logic signed [4:0] real_term [16];
  logic signed [4:0] imag_term [16];

  for (genvar k = 0; k < 16; k++) begin : g_product
    logic [4:0] sample_sum;
    logic [4:0] sample_difference;
    assign sample_sum = samples[k][4:0];
    assign sample_difference = samples[k][9:5];
    assign real_term[k] = (swap[k] ? sample_difference : sample_sum) ^ {5{chip_q[k]}};
    assign imag_term[k] = (swap[k] ? sample_sum : sample_difference) ^ {5{chip_i[k]}};
  end

  // first tree stage, four groups of four
  logic signed [6:0] real_partial [4];
  logic signed [6:0] imag_partial [4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      real_partial[g] <= 7'(real_term[4 * g]) + 7'(real_term[4 * g + 1])
                       + 7'(real_term[4 * g + 2]) + 7'(real_term[4 * g + 3]);
      imag_partial[g] <= 7'(imag_term[4 * g]) + 7'(imag_term[4 * g + 1])
                       + 7'(imag_term[4 * g + 2]) + 7'(imag_term[4 * g + 3]);
    end
  end

  // second tree stage with the negation carries, counted once for all lags
  logic signed [9:0] real_total;
  logic signed [9:0] imag_total;

  always_ff @(posedge clk) begin
    real_total <= 10'(real_partial[0]) + 10'(real_partial[1]) + 10'(real_partial[2])
                + 10'(real_partial[3]) + 10'(signed'({1'b0, real_correction}));
    imag_total <= 10'(imag_partial[0]) + 10'(imag_partial[1]) + 10'(imag_partial[2])
                + 10'(imag_partial[3]) + 10'(signed'({1'b0, imag_correction}));
  end

  // sub-block accumulator
  logic signed [11:0] real_sum;
  logic signed [11:0] imag_sum;

  always_ff @(posedge clk) begin
    real_sum <= block_first ? 12'(real_total) : real_sum + 12'(real_total);
    imag_sum <= block_first ? 12'(imag_total) : imag_sum + 12'(imag_total);
  end

  assign sum = {imag_sum, real_sum};

endmodule
