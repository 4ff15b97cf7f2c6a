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
  (* net_at = "u_register_file._1531_/A1" *) input request_seen,
  (* net_at = "u_register_file.ring_ack$_SDFFE_PP0P_/QN" *) input ack_n,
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
  (* net_at = "u_detector.tag[60]$_DFF_P_/QN" *) input slot_parity_n,
  (* net_at = "u_detector.tag[61]$_DFF_P_/QN" *) input slot_last_n,
  (* net_at = "u_detector.u_bin_accumulator._3607_/Y" *) input slot_row_0,
  (* net_at = "u_detector.g_desc_bank[0].desc[36]$_DFF_P_/QN" *) input bank_0_row_1_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[36]$_DFF_P_/QN" *) input bank_1_row_1_n,
  (* net_at = "u_detector.u_bin_accumulator._3613_/Y" *) input slot_row_2,
  (* net_at = "u_detector.g_desc_bank[0].desc[38]$_DFF_P_/QN" *) input bank_0_row_3_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[38]$_DFF_P_/QN" *) input bank_1_row_3_n,
  (* net_at = "u_detector.u_bin_accumulator._3619_/Y" *) input slot_row_4,
  (* net_at = "u_detector.u_bin_accumulator._3623_/Y" *) input slot_row_5,
  (* net_at = "u_detector.u_bin_accumulator._3634_/Y" *) input slot_row_6,
  (* net_at = "u_detector.u_bin_accumulator._3633_/Y" *) input slot_row_7_n,
  (* net_at = "u_detector.g_desc_bank[0].desc[61]$_DFF_P_/QN" *) input bank_0_kind_0_n,
  (* net_at = "u_detector._1007_/B1" *) input bank_0_kind_1,
  (* net_at = "u_detector.g_desc_bank[1].desc[61]$_DFF_P_/QN" *) input bank_1_kind_0_n,
  (* net_at = "u_detector.g_desc_bank[1].desc[62]$_DFF_P_/QN" *) input bank_1_kind_1_n,
  (* net_at = "u_detector.tag[111]$_SDFF_PP0_/QN" *) input before_valid_n,
  (* net_at = "u_detector.tag[109]$_DFF_P_/QN" *) input before_last_n,
  (* net_at = "u_scheduler._1293_/A" *) input cycle_0,
  (* net_at = "u_detector._1011_/A1" *) input cycle_1,
  (* net_at = "u_scheduler._1297_/A" *) input cycle_2,
  (* net_at = "u_detector._1016_/A1" *) input cycle_3,
  (* net_at = "u_detector._1019_/A1" *) input cycle_4,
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
  // so an access in ACK with its request high is added to it; out of reset
  // the base keeps such an access anyway. In CHECK the base next state bit 0
  // is the inverted core reset.
  logic acknowledged;
  logic state_apply;

  assign acknowledged = state_0 && state_1 && request_seen;
  assign state_apply = !state_0_n ? 1'b0 : state_1;
  assign state_0_next = state_0_base || acknowledged;
  assign state_1_next = state_1_base || acknowledged;
  assign ack_next = ack_base || (acknowledged && !ack_n);
  assign response_enable = state_apply || (state_0_n && state_1_n && request_seen && state_0_base);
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
  // The slot descriptor's row offset and kind are registered while the
  // pass's last word slot is at tag 4, the end offset from them a cycle
  // later, and the two terms of the borrow into bit 5 of the count one cycle
  // ahead, while the slot is at tag 7, and 0 otherwise. The count plus one
  // reaches the offset when its bits 4 to 1 pass the offset less one, or meet
  // it with bit 0 set, unless the count wraps. The base's borrow chain then
  // starts at the terms' registers. Bit 0 of an offset is 0.
  logic parity;
  logic [7:0] row_offset;
  logic [1:0] kind;
  logic [7:0] end_row_offset;
  logic end_confirm;
  logic [4:0] offset;
  logic [4:1] end_offset;
  logic end_above;
  logic end_level;
  logic [4:0] cycle;
  logic [4:1] offset_less;

  // The slot's last flag and parity come from single flops that already
  // drive their own loads, so they enter through spare buffers. The last
  // flag selects the hold of nine registers, so each polarity has a buffer
  // of its own, and the holds are written out as AO22 cells.
  logic slot_last_inverted;
  logic hold_load;
  logic hold_keep;
  logic slot_parity_n_buffered;

  (* keep *) INVx1_ASAP7_75t_L u_last_invert (.A(slot_last_n), .Y(slot_last_inverted));
  (* keep *) BUFx4_ASAP7_75t_L u_load_buffer (.A(slot_last_inverted), .Y(hold_load));
  (* keep *) BUFx4_ASAP7_75t_L u_keep_buffer (.A(slot_last_n), .Y(hold_keep));
  (* keep *) BUFx2_ASAP7_75t_L u_parity_buffer (.A(slot_parity_n), .Y(slot_parity_n_buffered));

  assign parity = !slot_parity_n_buffered;
  assign row_offset = {!slot_row_7_n, slot_row_6, slot_row_5, slot_row_4,
                       parity ? !bank_1_row_3_n : !bank_0_row_3_n, slot_row_2,
                       parity ? !bank_1_row_1_n : !bank_0_row_1_n, slot_row_0};
  assign kind = parity ? ~{bank_1_kind_1_n, bank_1_kind_0_n} : {bank_0_kind_1, !bank_0_kind_0_n};
  assign offset = end_confirm ? confirm_end_offset(end_row_offset) : 5'd6;

  // The cycle count's inverters also drive its incrementer, whose longest
  // path meets the clock with the least margin, so each bit enters through
  // a spare buffer placed beside its inverter.
  logic [4:0] cycle_in;

  for (genvar b = 0; b < 5; b++) begin : g_cycle
    (* keep *) BUFx2_ASAP7_75t_L u_buffer (
      .A(cycle_in[b]),
      .Y(cycle[b])
    );
  end

  assign cycle_in = {cycle_4, cycle_3, cycle_2, cycle_1, cycle_0};
  assign offset_less = end_offset - 4'd1;

  logic [8:0] held;

  for (genvar b = 0; b < 9; b++) begin : g_hold
    (* keep *) AO22x1_ASAP7_75t_L u_hold (
      .A1(hold_load),
      .A2(b == 8 ? kind == PASS_CONFIRM : row_offset[b]),
      .B1(hold_keep),
      .B2(b == 8 ? end_confirm : end_row_offset[b]),
      .Y(held[b])
    );
  end

  always_ff @(posedge clk) begin
    {end_confirm, end_row_offset} <= held;
    end_offset <= offset[4:1];
    end_above <= !before_valid_n && !before_last_n
                 && (end_offset == 4'd0 || (cycle != 5'd31 && cycle[4:1] > offset_less));
    end_level <= !before_valid_n && !before_last_n && cycle != 5'd31 && cycle[4:1] == offset_less && cycle[0];
  end

  assign {write_cycle_4, write_cycle_3, write_cycle_2, write_cycle_1} = cycle[4:1] - end_offset;
  assign no_borrow_high = end_above;
  assign no_borrow_low = end_level;

endmodule
