// The ring reset rule as gates of the spare kinds and one spare flop. Each
// input reads a net of the base layout, named by its net attribute, and each
// output takes over the register input named by its pin attribute, whose old
// net is read through the matching input. The ring node's nets are the same
// in both parts, and every net read is routed on M4 and below in both, so
// rerouting them leaves the masks above M4 as they are. The flop is a free
// spare flop on a ring_clk leaf net, named by its clock attribute, and the
// stage moves only its D pin and its output.
module ring_reset_patch (
  (* net = "u_ring_node._0191_" *) input state_0,
  (* net = "u_ring_node._0190_" *) input state_1,
  (* net = "u_ring_node._0080_" *) input state_0_n,
  (* net = "u_ring_node._0081_" *) input state_1_n,
  (* net = "u_ring_node._0441_" *) input ring_reset,
  (* net = "u_ring_node._0200_" *) input core_in_reset,
  (* net = "u_ring_node._0202_" *) input ack_seen,
  (* net = "_2849_" *) input request_n,
  (* net = "u_ring_node._0446_" *) input state_0_base,
  (* net = "u_ring_node._0448_" *) input state_1_base,
  (* net = "u_ring_node._0476_" *) input request_base,
  (* pin = "u_ring_node.state[0]$_DFFE_PP_/D" *) output state_0_next,
  (* pin = "u_ring_node.state[1]$_DFFE_PP_/D" *) output state_1_next,
  (* pin = "u_ring_node.request$_DFFE_PP_/D" *) output request_next
);

  wire state_issue_or_wait;
  wire reset_issue_n;
  wire hold_reset;
  wire state_active;
  wire kept;
  wire dropped_next;
  wire dropped_n;
  wire dropped;
  wire kill_0_n;
  wire kill_1_n;
  wire ack_seen_n;
  wire issue_no_ack;
  wire request_held;
  wire request_hold;

  // a held access: ISSUE or WAIT_ACK under a ring reset, the core not in reset
  XOR2x1_ASAP7_75t_L held_state (.A(state_0), .B(state_1), .Y(state_issue_or_wait));
  NAND2x1_ASAP7_75t_L held_reset (.A(state_issue_or_wait), .B(ring_reset), .Y(reset_issue_n));
  NOR2x1_ASAP7_75t_L held_core (.A(reset_issue_n), .B(core_in_reset), .Y(hold_reset));

  // response_dropped: set by a held access, cleared in IDLE and by a ring
  // reset that holds nothing
  NAND2x1_ASAP7_75t_L dropped_active (.A(state_0_n), .B(state_1_n), .Y(state_active));
  NOR2x1_ASAP7_75t_L dropped_keep (.A(ring_reset), .B(dropped_n), .Y(kept));
  AO32x1_ASAP7_75t_L dropped_gate (.A1(kept), .A2(state_active), .A3(state_active), .B1(hold_reset),
    .B2(hold_reset), .Y(dropped_next));
  (* clock = "ring_clk" *) SDFHx1_ASAP7_75t_L dropped_flop (.D(dropped_next), .QN(dropped_n));
  INVx1_ASAP7_75t_L dropped_invert (.A(dropped_n), .Y(dropped));

  // a dropped response turns RESPOND into IDLE
  NAND2x1_ASAP7_75t_L kill_0 (.A(dropped), .B(state_1_base), .Y(kill_0_n));
  NAND2x1_ASAP7_75t_L kill_1 (.A(dropped), .B(state_0_base), .Y(kill_1_n));

  // state under a held access: ISSUE stays while the old acknowledge is seen,
  // WAIT_ACK stays until the acknowledge, then IDLE
  AO32x1_ASAP7_75t_L state_0_gate (.A1(hold_reset), .A2(state_0), .A3(ack_seen), .B1(state_0_base),
    .B2(kill_0_n), .Y(state_0_next));
  INVx1_ASAP7_75t_L ack_invert (.A(ack_seen), .Y(ack_seen_n));
  AO22x1_ASAP7_75t_L state_1_gate (.A1(hold_reset), .A2(ack_seen_n), .B1(state_1_base), .B2(kill_1_n),
    .Y(state_1_next));

  // request under a held access: raised in ISSUE once the acknowledge is low,
  // lowered in WAIT_ACK once it is seen
  NOR2x1_ASAP7_75t_L request_issue (.A(state_0_n), .B(ack_seen), .Y(issue_no_ack));
  AOI21x1_ASAP7_75t_L request_keep (.A1(state_0_n), .A2(ack_seen), .B(request_n), .Y(request_held));
  AO22x1_ASAP7_75t_L request_reset (.A1(hold_reset), .A2(issue_no_ack), .B1(hold_reset), .B2(request_held),
    .Y(request_hold));
  AO22x1_ASAP7_75t_L request_gate (.A1(request_hold), .A2(request_hold), .B1(request_base), .B2(request_base),
    .Y(request_next));

endmodule
