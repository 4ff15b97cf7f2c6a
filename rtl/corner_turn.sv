module corner_turn
  import correlator_pkg::*;
#(
  parameter int LAGS = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  sum_valid,
  input  logic [2:0]            sum_sub,
  input  pass_desc_t            sum_desc,
  input  logic [LAGS-1:0][23:0] sums,

  output logic                  ft_valid,
  output logic                  ft_first,
  output logic [1:0]            ft_pair,
  output logic [2:0]            ft_sub,
  output logic [3:0]            ft_lane_valid,
  output logic [3:0][23:0]      ft_lane,
  output pass_desc_t            ft_desc,

  input  logic                  scan_en
);

  localparam int UPPER_PAIRS = (LAGS - 8) / 2;
  localparam bit UPPER_FULL = UPPER_PAIRS == 4;
  localparam int WORD_BITS = 50;

  // holding register for pairs 1 to 3, pair 0 goes straight from the sums
  logic [3:1][47:0] held_lower;
  logic [3:1][47:0] held_upper;
  logic             hold_clk;

  clock_gate u_gate_hold (
    .clk_in(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(hold_clk)
  );

  for (genvar p = 1; p < 4; p++) begin : g_hold
    always_ff @(posedge hold_clk) begin
      held_lower[p] <= {sums[2 * p + 1], sums[2 * p]};
    end

    if (p < UPPER_PAIRS) begin : g_upper
      always_ff @(posedge hold_clk) begin
        held_upper[p] <= {sums[8 + 2 * p + 1], sums[8 + 2 * p]};
      end
    end else begin : g_no_upper
      assign held_upper[p] = '0;
    end
  end

  // write sequencing
  logic       writing;
  logic [1:0] write_pair;
  logic [2:0] write_sub;
  logic       write_half;
  logic [1:0] write_tag;
  pass_desc_t write_desc;
  logic       pass_begins;
  logic       current_half;
  logic [1:0] current_tag;

  assign pass_begins = sum_valid && sum_sub == 3'd0;
  assign current_half = pass_begins ? ~write_half : write_half;
  assign current_tag = pass_begins ? write_tag + 2'd1 : write_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      write_pair <= '0;
      write_sub <= '0;
      write_half <= 1'b1;
      write_tag <= '0;
    end else begin
      write_half <= current_half;
      write_tag <= current_tag;
      if (sum_valid) begin
        writing <= 1'b1;
        write_pair <= 2'd1;
        write_sub <= sum_sub;
      end else if (writing) begin
        writing <= write_pair != 2'd3;
        write_pair <= write_pair + 2'd1;
      end
    end
  end

  logic write_desc_clk;

  clock_gate u_gate_write_desc (
    .clk_in(clk),
    .enable(pass_begins),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(write_desc_clk)
  );

  always_ff @(posedge write_desc_clk) begin
    write_desc <= sum_desc;
  end

  // memory write ports, straight from flops
  logic                 lower_write;
  logic                 upper_write;
  logic [5:0]           write_address;
  logic [1:0][63:0]     write_data;
  logic                 read_trigger;

  always_ff @(posedge clk) begin
    if (rst) begin
      lower_write <= 1'b0;
      upper_write <= 1'b0;
      read_trigger <= 1'b0;
    end else begin
      lower_write <= sum_valid | writing;
      upper_write <= sum_valid | (writing && (UPPER_FULL || !write_pair[1]));
      read_trigger <= sum_valid && sum_sub == 3'(SUB_BLOCKS - 3);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      write_address <= {current_half, sum_sub, 2'd0};
      write_data[0] <= 64'({current_tag, sums[1], sums[0]});
      write_data[1] <= 64'({current_tag, sums[9], sums[8]});
    end else begin
      write_address <= {write_half, write_sub, write_pair};
      case (write_pair)
        2'd1: begin
          write_data[0] <= 64'({write_tag, held_lower[1]});
          write_data[1] <= 64'({write_tag, held_upper[1]});
        end
        2'd2: begin
          write_data[0] <= 64'({write_tag, held_lower[2]});
          write_data[1] <= 64'({write_tag, held_upper[2]});
        end
        default: begin
          write_data[0] <= 64'({write_tag, held_lower[3]});
          write_data[1] <= 64'({write_tag, held_upper[3]});
        end
      endcase
    end
  end

  // read sequencing
  // Reads start in the cycle after pair 0 of sub-block 5 is written, so pair 0 of
  // sub-block 7 is read one cycle after its own write. The start follows this
  // pass's writes, never the pass boundary.
  logic       read_issuing;
  logic [4:0] read_index;
  logic       read_half;
  logic [1:0] read_tag;
  logic       issue;
  logic [4:0] issue_index;
  logic       issue_half;
  logic [1:0] issue_tag;

  logic       read_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_start <= 1'b0;
    end else begin
      read_start <= read_trigger;
    end
  end

  assign issue = read_start | read_issuing;
  assign issue_index = read_start ? 5'd0 : read_index;
  assign issue_half = read_start ? write_half : read_half;
  assign issue_tag = read_start ? write_tag : read_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issuing <= 1'b0;
      read_index <= '0;
    end else begin
      read_issuing <= issue && issue_index != 5'd31;
      read_index <= issue_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_half <= write_half;
      read_tag <= write_tag;
    end
  end

  logic       lower_read;
  logic       upper_read;
  logic [5:0] read_address;
  logic       macro_valid;
  logic [4:0] macro_index;
  logic       macro_upper;
  logic [1:0] pins_tag;
  logic [1:0] macro_tag;
  logic [1:0] lane_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      lower_read <= 1'b0;
      upper_read <= 1'b0;
      macro_valid <= 1'b0;
      ft_valid <= 1'b0;
    end else begin
      lower_read <= issue;
      upper_read <= issue && (UPPER_FULL || !issue_index[4]);
      macro_valid <= lower_read;
      ft_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {issue_half, issue_index[2:0], issue_index[4:3]};
    macro_index <= {read_address[1:0], read_address[4:2]};
    macro_upper <= upper_read;
    pins_tag <= issue_tag;
    macro_tag <= pins_tag;
    lane_tag <= macro_tag;
    ft_first <= macro_valid && macro_index == 5'd0;
    ft_pair <= macro_index[4:3];
    ft_sub <= macro_index[2:0];
    ft_lane_valid <= {{2{macro_upper}}, 2'b11};
  end

  logic ft_desc_clk;

  clock_gate u_gate_ft_desc (
    .clk_in(clk),
    .enable(macro_valid && macro_index == 5'd0),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(ft_desc_clk)
  );

  always_ff @(posedge ft_desc_clk) begin
    ft_desc <= write_desc;
  end

  // lags 0 to 7 in the lower memory, the others in the upper one
  logic [1:0][WORD_BITS-1:0] read_data;

  corner_turn_memory #(
    .READ_BITS(WORD_BITS)
  ) u_lower (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(lower_read),
    .read_address(read_address),
    .read_data(read_data[0]),
    .write_enable(lower_write),
    .write_address(write_address),
    .write_data(write_data[0])
  );

  corner_turn_memory #(
    .READ_BITS(WORD_BITS)
  ) u_upper (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(upper_read),
    .read_address(read_address),
    .read_data(read_data[1]),
    .write_enable(upper_write),
    .write_address(write_address),
    .write_data(write_data[1])
  );

  assign ft_lane[0] = read_data[0][23:0];
  assign ft_lane[1] = read_data[0][47:24];
  assign ft_lane[2] = read_data[1][23:0];
  assign ft_lane[3] = read_data[1][47:24];

  // no read meets a write of its address, and every read returns this pass's word
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lower_read && lower_write && read_address == write_address));
      assert (!(upper_read && upper_write && read_address == write_address));
      if (ft_valid) begin
        assert (read_data[0][49:48] == lane_tag);
      end
      if (ft_valid && ft_lane_valid[2]) begin
        assert (read_data[1][49:48] == lane_tag);
      end
    end
  end

endmodule
