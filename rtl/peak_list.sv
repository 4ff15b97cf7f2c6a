module peak_list (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic insert,
  input  logic [15:0] insert_magnitude,
  input  logic [10:0] insert_lag,
  input  logic [2:0] insert_bin,
  input  logic [1:0] insert_replica,
  input  logic [2:0] read_index,
  output logic [32:0] read_entry,

  input  logic scan_en
);

  // entries in payload layout: valid, replica, bin, lag, magnitude
  logic [7:0][32:0] entry;
  logic [32:0] new_entry;
  logic [7:0] stays;
  logic [7:0] previous_stays;
  logic [7:0][32:0] shifted;

  assign new_entry = {1'b1, insert_replica, insert_bin, insert_lag, insert_magnitude};

  // The list is sorted, so the entries at least as large as the new one
  // form a prefix and the new one goes right after it.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stays[i] = entry[i][32] && entry[i][15:0] >= insert_magnitude;
    end
  end

  assign previous_stays = {stays[6:0], 1'b1};
  assign shifted = {entry[6:0], new_entry};

  logic entry_clk;

  clock_gate u_gate_entry (
    .clk_in(clk),
    .enable(clear || insert),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (rst || clear) begin
      entry <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (!stays[i]) begin
          entry[i] <= previous_stays[i] ? new_entry : shifted[i];
        end
      end
    end
  end

  assign read_entry = entry[read_index];

endmodule
