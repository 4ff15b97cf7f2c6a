module result_fifo
  import correlator_pkg::*;
(
  input  logic clk,
  input  logic write_enable,
  input  logic [4:0] write_address,
  input  logic [64:0] write_data,
  input  logic [4:0] read_address,
  output logic [64:0] read_data
);

  logic [RESULT_FIFO_WORDS-1:0][64:0] entries;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      entries[write_address] <= write_data;
    end
  end

  assign read_data = entries[read_address];

endmodule
