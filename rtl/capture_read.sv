module capture_read
  import correlator_pkg::*;
#(
  parameter int LAGS = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          pass_start,
  input  pass_desc_t                    pass_desc,
  output logic                          pass_reads_done,
  output logic [1:0]                    pass_reads_done_beam,

  input  logic                          replica_valid,
  input  logic [7:0]                    replica_address,
  input  logic [31:0]                   replica_data,
  output logic                          replica_written,

  output logic [3:0]                    bank_read,
  output logic [3:0][7:0]               bank_read_address,
  input  logic [3:0][63:0]              bank_read_data,

  output logic                          window_valid,
  output logic [4:0]                    window_cycle,
  output logic [LAGS/2+14:0][9:0]       window_low,
  output logic [LAGS/2+14:0][9:0]       window_high,
  output logic [31:0]                   chips_low,
  output logic [31:0]                   chips_high,
  output pass_desc_t                    window_desc
);

  localparam int HALF = LAGS / 2;
  localparam int HIGH_FIRST_WORD = HALF / 8;

  // pass sequencer
  logic       reading;
  logic [4:0] next_cycle;
  logic [7:0] next_word;
  logic [1:0] pass_beam;
  logic [2:0] pass_slot;

  logic       issue;
  logic [4:0] issue_cycle;
  logic [2:0] issue_slot;
  logic [1:0] issue_beam;
  logic [7:0] first_word;
  logic [5:0] upper_row;
  logic [1:0] upper_bank;

  assign first_word = pass_desc.lag_base[10:3];
  assign issue = pass_start | reading;
  assign issue_cycle = pass_start ? 5'd0 : next_cycle;
  assign issue_slot = pass_start ? pass_desc.slot : pass_slot;
  assign issue_beam = pass_start ? pass_desc.beam : pass_beam;
  assign upper_row = next_word[7:2] + 6'(next_word[1:0] == 2'd3);
  assign upper_bank = next_word[1:0] + 2'd1;

  // bank reads for the next cycle, all four words in pass cycle 0 and the two new ones after
  always_comb begin
    bank_read = '0;
    bank_read_address = '0;
    if (pass_start) begin
      bank_read = 4'b1111;
      for (int q = 0; q < 4; q++) begin
        bank_read_address[q] = {pass_desc.beam, first_word[7:2] + 6'(2'(q) < first_word[1:0])};
      end
    end else if (reading) begin
      bank_read[next_word[1:0]] = 1'b1;
      bank_read[upper_bank] = 1'b1;
      bank_read_address[next_word[1:0]] = {pass_beam, next_word[7:2]};
      bank_read_address[upper_bank] = {pass_beam, upper_row};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_beam <= pass_desc.beam;
      pass_slot <= pass_desc.slot;
    end
  end

  // the scheduler holds the descriptor until its next pass_start
  assign window_desc = pass_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      next_cycle <= '0;
      next_word <= '0;
      pass_reads_done <= 1'b0;
      pass_reads_done_beam <= '0;
    end else begin
      pass_reads_done <= issue && issue_cycle == 5'(PASS_CYCLES - 1);
      pass_reads_done_beam <= issue_beam;
      if (pass_start) begin
        reading <= 1'b1;
        next_cycle <= 5'd1;
        next_word <= first_word + 8'd4;
      end else if (reading) begin
        reading <= next_cycle != 5'(PASS_CYCLES - 1);
        next_cycle <= next_cycle + 5'd1;
        next_word <= next_word + 8'd2;
      end
    end
  end

  // replica store, the pending word goes in the first cycle without a pass read
  logic        replica_enable;
  logic        replica_write;
  logic [7:0]  replica_store_address;
  logic [31:0] replica_write_data;
  logic [31:0] replica_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      replica_enable <= 1'b0;
      replica_write <= 1'b0;
    end else begin
      replica_enable <= issue | (replica_valid & ~replica_write);
      replica_write <= ~issue & replica_valid & ~replica_write;
    end
  end

  assign replica_written = replica_write;

  always_ff @(posedge clk) begin
    replica_store_address <= issue ? {issue_slot, issue_cycle} : replica_address;
    replica_write_data <= replica_data;
  end

  replica_store u_replica_store (
    .clk(clk),
    .scan_en(scan_en),
    .enable(replica_enable),
    .write(replica_write),
    .address(replica_store_address),
    .write_data(replica_write_data),
    .read_data(replica_read_data)
  );

  // read pipeline stages at the pins, at the macro output and beside the bank
  logic       pins_valid;
  logic       pins_first;
  logic [4:0] pins_cycle;
  logic [1:0] pins_bank;
  logic       macro_valid;
  logic       macro_first;
  logic [4:0] macro_cycle;
  logic [1:0] macro_bank;
  logic       data_valid;
  logic       data_first;
  logic [4:0] data_cycle;
  logic [1:0] data_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      pins_valid <= 1'b0;
      pins_first <= 1'b0;
      pins_cycle <= '0;
      macro_valid <= 1'b0;
      macro_first <= 1'b0;
      macro_cycle <= '0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_cycle <= '0;
      window_valid <= 1'b0;
      window_cycle <= '0;
    end else begin
      pins_valid <= issue;
      pins_first <= pass_start;
      pins_cycle <= issue_cycle;
      macro_valid <= pins_valid;
      macro_first <= pins_first;
      macro_cycle <= pins_cycle;
      data_valid <= macro_valid;
      data_first <= macro_first;
      data_cycle <= macro_cycle;
      window_valid <= data_valid;
      window_cycle <= data_cycle;
    end
  end

  always_ff @(posedge clk) begin
    pins_bank <= pass_start ? first_word[1:0] + 2'd2 : next_word[1:0];
    macro_bank <= pins_bank;
    data_bank <= macro_bank;
  end

  // whole-word rotation and sum/difference form
  logic [63:0] rotated [4];
  logic [9:0]  converted [32];

  always_comb begin
    rotated[2] = bank_read_data[data_bank];
    rotated[3] = bank_read_data[data_bank + 2'd1];
    rotated[0] = bank_read_data[data_bank + 2'd2];
    rotated[1] = bank_read_data[data_bank + 2'd3];
  end

  for (genvar i = 0; i < 32; i++) begin : g_convert
    logic signed [4:0] in_phase;
    logic signed [4:0] quadrature;
    assign in_phase = 5'(signed'(rotated[i / 8][8 * (i % 8) +: 4]));
    assign quadrature = 5'(signed'(rotated[i / 8][8 * (i % 8) + 4 +: 4]));
    assign converted[i] = {quadrature - in_phase, in_phase + quadrature};
  end

  // window register, one copy per half of the lag array
  logic [9:0] low_copy [32];
  logic [9:0] high_copy [32];

  for (genvar i = 0; i < 32; i++) begin : g_window
    logic [9:0] low_sample;
    logic [9:0] high_sample;

    if (i >= 16) begin : g_new
      always_ff @(posedge clk) begin
        low_sample <= converted[i];
        high_sample <= converted[i];
      end
    end else if (i / 8 >= HIGH_FIRST_WORD) begin : g_kept
      always_ff @(posedge clk) begin
        low_sample <= data_first ? converted[i] : low_copy[i + 16];
        high_sample <= data_first ? converted[i] : high_copy[i + 16];
      end
    end else begin : g_low_only
      always_ff @(posedge clk) begin
        low_sample <= data_first ? converted[i] : low_copy[i + 16];
      end
      assign high_sample = '0;
    end

    assign low_copy[i] = low_sample;
    assign high_copy[i] = high_sample;
  end

  // half-word shift for lag bases 4 mod 8
  if (LAGS == 12) begin : g_shift
    logic low_shift;
    logic high_shift;

    always_ff @(posedge clk) begin
      if (data_first) begin
        low_shift <= window_desc.lag_base[2];
        high_shift <= window_desc.lag_base[2];
      end
    end

    for (genvar i = 0; i < HALF + 15; i++) begin : g_sample
      assign window_low[i] = low_shift ? low_copy[i + 4] : low_copy[i];
      assign window_high[i] = high_shift ? high_copy[HALF + i + 4] : high_copy[HALF + i];
    end
  end else begin : g_no_shift
    for (genvar i = 0; i < HALF + 15; i++) begin : g_sample
      assign window_low[i] = low_copy[i];
      assign window_high[i] = high_copy[HALF + i];
    end
  end

  // chips, one copy per half
  always_ff @(posedge clk) begin
    chips_low <= replica_read_data;
    chips_high <= replica_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst && pass_start) begin
      assert (!reading || next_cycle == 5'(PASS_CYCLES - 1));
    end
  end

endmodule
