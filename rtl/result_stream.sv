module result_stream
  import correlator_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic fifo_clk,
  output logic fifo_write,

  input  logic detector_rec_valid,
  output logic detector_rec_ready,
  input  logic [63:0] detector_rec_data,
  input  logic detector_rec_last,

  input  logic tracker_rec_valid,
  output logic tracker_rec_ready,
  input  logic [63:0] tracker_rec_data,
  input  logic tracker_rec_last,

  input  logic [BEAMS-1:0] burst_skipped,
  output logic word_sent,
  output logic peak_list_done,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tlast,

  input  logic scan_en
);

  // record port grant
  logic granted;
  logic grant_tracker;
  logic take;
  logic take_last;
  logic [63:0] take_data;
  logic detector_request;
  logic tracker_request;

  assign take = granted && (grant_tracker ? tracker_rec_valid : detector_rec_valid);
  assign take_last = take && (grant_tracker ? tracker_rec_last : detector_rec_last);
  assign take_data = grant_tracker ? tracker_rec_data : detector_rec_data;

  assign detector_request = detector_rec_valid && !(take_last && !grant_tracker);
  assign tracker_request = tracker_rec_valid && !(take_last && grant_tracker);

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 1'b0;
      grant_tracker <= 1'b0;
    end else if (!granted || take_last) begin
      granted <= detector_request || tracker_request;
      if (detector_request && tracker_request) begin
        grant_tracker <= !grant_tracker;
      end else begin
        grant_tracker <= tracker_request;
      end
    end
  end

  assign detector_rec_ready = granted && !grant_tracker;
  assign tracker_rec_ready = granted && grant_tracker;

  // header fields
  logic at_header;
  logic [3:0] record_kind;
  logic [1:0] header_beam;
  logic [BEAMS-1:0] skipped;
  logic [63:0] write_word;

  assign header_beam = take_data[55:54];

  always_comb begin
    write_word = take_data;
    if (at_header) begin
      write_word[53] = skipped[header_beam] || burst_skipped[header_beam];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      at_header <= 1'b1;
      record_kind <= '0;
      skipped <= '0;
      peak_list_done <= 1'b0;
    end else begin
      if (take) begin
        at_header <= take_last;
      end
      if (take && at_header) begin
        record_kind <= take_data[63:60];
      end
      peak_list_done <= take_last && !at_header && record_kind == RECORD_PEAKS;

      for (int b = 0; b < BEAMS; b++) begin
        if (take && at_header && header_beam == 2'(b)) begin
          skipped[b] <= 1'b0;
        end else if (burst_skipped[b]) begin
          skipped[b] <= 1'b1;
        end
      end
    end
  end

  // fifo
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] fill;
  logic [64:0] read_word;
  logic output_load;

  assign fifo_write = take;
  assign fill = write_pointer - read_pointer;

  result_fifo fifo (
    .clk(fifo_clk),
    .write_enable(take),
    .write_address(write_pointer[4:0]),
    .write_data({take_last, write_word}),
    .read_address(read_pointer[4:0]),
    .read_data(read_word)
  );

  assign output_load = (fill != 6'd0) && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (take) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // stream output
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      word_sent <= 1'b0;
    end else begin
      word_sent <= m_axis_tvalid && m_axis_tready;
      if (output_load) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (output_load) begin
      m_axis_tlast <= read_word[64];
    end
  end

  logic data_clk;

  clock_gate u_gate_data (
    .clk_in(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_axis_tdata <= read_word[63:0];
  end

  // hazards
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(take && fill == 6'(RESULT_FIFO_WORDS)));

endmodule
