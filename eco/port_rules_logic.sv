// The port rules change as logic on the nets of the released layout. Each
// input reads a net, named by its net attribute or by the pin it is on
// (net_at), and each output takes over the pin that its pin attribute names,
// or a register input ahead of its hold buffers (register). An output's old
// net is read through the input that names the same pin.
module port_rules_patch (
  // frame end: the strobe must be low after the seventh byte
  (* net_at = "u_ring_node.in_strobe$_DFF_P_/D" *) input strobe_pin,
  (* net_at = "u_ring_node.in_strobe$_DFF_P_/QN" *) input in_strobe_n,
  (* pin = "u_ring_node._0580_/C" *) output frame_strobe_n,

  // handshake: an acknowledged access is held through a core reset
  (* net = "u_register_file._0127_" *) input state_0,
  (* net = "u_register_file._0021_" *) input state_1,
  (* net_at = "u_register_file.state[0]$_SDFFE_PP0P_/QN" *) input state_0_n,
  (* net_at = "u_register_file.state[1]$_SDFFE_PP0P_/QN" *) input state_1_n,
  (* net_at = "u_register_file.u_sync_request.sync_stage2$_DFF_P_/QN" *) input request_n,
  (* net_at = "u_register_file._1529_/A" *) input reset_n,
  (* net_at = "u_register_file._1544_/C" *) input reset,
  (* net_at = "u_register_file.ring_ack$_SDFFE_PP0P_/QN" *) input ack_n,
  (* net = "u_register_file._0022_" *) input state_apply,
  (* net_at = "u_register_file.access_op[0]$_DFFE_PP_/QN" *) input op_0_n,
  (* net_at = "u_register_file.state[0]$_SDFFE_PP0P_/D" *) input state_0_base,
  (* net_at = "u_register_file.state[1]$_SDFFE_PP0P_/D" *) input state_1_base,
  (* net_at = "u_register_file.ring_ack$_SDFFE_PP0P_/D" *) input ack_base,
  (* pin = "u_register_file.state[0]$_SDFFE_PP0P_/D" *) output state_0_next,
  (* pin = "u_register_file.state[1]$_SDFFE_PP0P_/D" *) output state_1_next,
  (* pin = "u_register_file.ring_ack$_SDFFE_PP0P_/D" *) output ack_next,
  (* pin = "u_register_file.u_gate_response.u_icg/ENA" *) output response_enable,
  (* pin = "u_register_file._0886_/C" *) output read_not_applied,

  // confirmation pass end: the last written lane
  (* clock = "clk" *) input clk,
  (* net_at = "u_detector.g_desc_bank[0].desc[35]$_DFF_P_/QN" *) input bank_0_row_0_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[36]$_DFF_P_/QN" *) input bank_0_row_1_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[37]$_DFF_P_/QN" *) input bank_0_row_2_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[38]$_DFF_P_/QN" *) input bank_0_row_3_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[39]$_DFF_P_/QN" *) input bank_0_row_4_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[40]$_DFF_P_/QN" *) input bank_0_row_5_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[41]$_DFF_P_/QN" *) input bank_0_row_6_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[42]$_DFF_P_/QN" *) input bank_0_row_7_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[35]$_DFF_P_/QN" *) input bank_1_row_0_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[36]$_DFF_P_/QN" *) input bank_1_row_1_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[37]$_DFF_P_/QN" *) input bank_1_row_2_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[38]$_DFF_P_/QN" *) input bank_1_row_3_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[39]$_DFF_P_/QN" *) input bank_1_row_4_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[40]$_DFF_P_/QN" *) input bank_1_row_5_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[41]$_DFF_P_/QN" *) input bank_1_row_6_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[42]$_DFF_P_/QN" *) input bank_1_row_7_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[61]$_DFF_P_/QN" *) input bank_0_kind_0_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[62]$_DFF_P_/QN" *) input bank_0_kind_1_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[61]$_DFF_P_/QN" *) input bank_1_kind_0_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[62]$_DFF_P_/QN" *) input bank_1_kind_1_n,
  (* net_at = "u_detector.tag[108]$_DFF_P_/QN" *) input early_parity_n,
  (* net_at = "u_detector.tag[111]$_SDFF_PP0_/QN" *) input before_valid_n,
  (* net_at = "u_detector.tag[109]$_DFF_P_/QN" *) input before_last_n,
  (* net_at = "u_scheduler.cycle_count[0]$_SDFF_PP0_/QN" *) input cycle_0_n,
  (* net_at = "u_scheduler.cycle_count[1]$_SDFF_PP0_/QN" *) input cycle_1_n,
  (* net_at = "u_scheduler.cycle_count[2]$_SDFF_PP0_/QN" *) input cycle_2_n,
  (* net_at = "u_scheduler.cycle_count[3]$_SDFF_PP0_/QN" *) input cycle_3_n,
  (* net_at = "u_scheduler.cycle_count[4]$_SDFF_PP0_/QN" *) input cycle_4_n,
  (* register = "u_detector.last_write_cycle[1]$_DFF_P_/D" *) output write_cycle_1,
  (* register = "u_detector.last_write_cycle[2]$_DFF_P_/D" *) output write_cycle_2,
  (* register = "u_detector.last_write_cycle[3]$_DFF_P_/D" *) output write_cycle_3,
  (* register = "u_detector.last_write_cycle[4]$_DFF_P_/D" *) output write_cycle_4,
  (* pin = "u_detector._1017_/A" *) output no_borrow_high,
  (* pin = "u_detector._1017_/B" *) output no_borrow_low
);

  // frame end
  assign frame_strobe_n = in_strobe_n || strobe_pin;

  // handshake
  // In a core reset the base next state is CHECK with the acknowledge low,
  // so the held access is added to it.
  logic held;

  assign held = state_0 && state_1 && !request_n && reset;
  assign state_0_next = state_0_base || held;
  assign state_1_next = state_1_base || held;
  assign ack_next = ack_base || (held && !ack_n);
  assign response_enable = state_apply || (state_0_n && state_1_n && !request_n && reset_n);
  assign read_not_applied = !op_0_n || !state_apply;

  localparam int LAGS = 16;
  localparam int CONFIRM_ROWS = 64;
  localparam logic [1:0] PASS_CONFIRM = 2'd1;

  function automatic logic [4:0] confirm_end_offset(input logic signed [7:0] row_offset);
    logic [4:0] offset;
    logic [3:0] lag;
    logic signed [8:0] row;
    offset = '0;
    for (int slot = 1; slot < 32; slot += 2) begin
      lag = {slot[2], slot[4:3], slot[1]};
      row = 9'(signed'({1'b0, lag})) + 9'(row_offset);
      if (32'(lag) < LAGS && row >= 9'sd0 && row < 9'(CONFIRM_ROWS)) begin
        offset = 5'(31 - slot);
      end
    end
    return offset;
  endfunction

  // confirmation pass end
  // The end offset of the pass at tag 7 is registered, and so are the two
  // terms of the borrow into bit 5 of the count one cycle ahead, while its
  // last word slot is at tag 7. The base's borrow chain then starts at the
  // terms' registers, and the end offset's bit 0 is 0.
  logic [7:0] row_offset;
  logic [1:0] kind;
  logic [4:0] offset;
  logic [4:1] early_offset;
  logic early_above;
  logic early_level;
  logic [4:0] cycle;
  logic [4:0] next_cycle;

  assign row_offset = !early_parity_n
      ? ~{bank_1_row_7_n, bank_1_row_6_n, bank_1_row_5_n, bank_1_row_4_n,
          bank_1_row_3_n, bank_1_row_2_n, bank_1_row_1_n, bank_1_row_0_n}
      : ~{bank_0_row_7_n, bank_0_row_6_n, bank_0_row_5_n, bank_0_row_4_n,
          bank_0_row_3_n, bank_0_row_2_n, bank_0_row_1_n, bank_0_row_0_n};
  assign kind = !early_parity_n ? ~{bank_1_kind_1_n, bank_1_kind_0_n} : ~{bank_0_kind_1_n, bank_0_kind_0_n};
  assign offset = kind == PASS_CONFIRM ? confirm_end_offset(row_offset) : 5'd6;
  assign cycle = ~{cycle_4_n, cycle_3_n, cycle_2_n, cycle_1_n, cycle_0_n};
  assign next_cycle = cycle + 5'd1;

  always_ff @(posedge clk) begin
    early_offset <= offset[4:1];
    if (!before_valid_n && !before_last_n) begin
      early_above <= next_cycle[4] && !early_offset[4];
      early_level <= next_cycle[4] == early_offset[4] && next_cycle[3:1] >= early_offset[3:1];
    end
  end

  assign {write_cycle_4, write_cycle_3, write_cycle_2, write_cycle_1} = cycle[4:1] - early_offset;
  assign no_borrow_high = early_above;
  assign no_borrow_low = early_level;

endmodule
