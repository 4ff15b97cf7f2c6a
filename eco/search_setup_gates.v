// The search setup check as gates of the spare kinds. Each input reads a net
// of the release 1.3 layout, named by its net attribute. Each output takes
// over the register or gate input named by its pin attribute, whose old net
// is read through the matching input. Only nets routed on M4 and below are
// read, so that rerouting them leaves the masks above M4 as they are.
module search_setup_patch (
  (* net = "_3186_" *) input passes_0,
  (* net = "_3187_" *) input passes_1,
  (* net = "_3188_" *) input passes_2,
  (* net = "u_register_file._0573_" *) input passes_3,
  (* net = "_3120_" *) input passes_4,
  (* net = "_3121_" *) input passes_5,
  (* net = "_3122_" *) input passes_6,
  (* net = "_3189_" *) input passes_7,
  (* net = "_0658_" *) input first_slot_0_n,
  (* net = "_0659_" *) input first_slot_1_n,
  (* net = "_0660_" *) input first_slot_2_n,
  (* net = "net8874" *) input replica_count_0_n,
  (* net = "_0662_" *) input replica_count_1_n,
  (* net = "u_register_file._0095_" *) input address_low_start,
  (* net = "u_register_file._0047_" *) input address_high_n,
  (* net = "u_register_file._0022_" *) input apply_n,
  (* net = "u_register_file._0016_" *) input op_1_n,
  (* net = "u_register_file._0090_" *) input op_0,
  (* net = "u_register_file._0711_" *) input search_start_base,
  (* net = "u_register_file._0112_" *) input ring_status_0_base,
  (* net = "u_register_file._0113_" *) input ring_status_1_base,
  (* net = "u_register_file.u_gate_config._01_" *) input config_enable_base,
  (* net = "net2751" *) input core_reset,
  (* pin = "u_register_file.search_start$_SDFF_PP0_/D" *) output search_start_next,
  (* pin = "u_register_file.ring_status[0]$_DFFE_PP_/D" *) output ring_status_0_next,
  (* pin = "u_register_file.ring_status[1]$_DFFE_PP_/D" *) output ring_status_1_next,
  (* pin = "u_register_file.u_gate_config.u_icg/ENA" *) output config_enable_next
);

  wire passes_01_n;
  wire passes_23_n;
  wire passes_03;
  wire passes_04_n;
  wire passes_56_n;
  wire passes_high;
  wire passes_in_range;
  wire slots_12;
  wire slots_0_or_replica_0;
  wire slots_high_n;
  wire slots_out_of_range;
  wire slots_in_range;
  wire setup_out_of_range;
  wire setup_in_range;
  wire start_apply;
  wire write_n;
  wire write_out_of_range;
  wire start_high_refused;
  wire start_kept;

  // P' x 16 > 1536, that is P > 96
  NOR2x1_ASAP7_75t_L passes_01 (.A(passes_0), .B(passes_1), .Y(passes_01_n));
  NOR2x1_ASAP7_75t_L passes_23 (.A(passes_2), .B(passes_3), .Y(passes_23_n));
  NAND2x1_ASAP7_75t_L passes_03_or (.A(passes_01_n), .B(passes_23_n), .Y(passes_03));
  NOR2x1_ASAP7_75t_L passes_04_or (.A(passes_03), .B(passes_4), .Y(passes_04_n));
  NAND2x1_ASAP7_75t_L passes_56 (.A(passes_5), .B(passes_6), .Y(passes_56_n));
  NOR2x1_ASAP7_75t_L passes_above_96 (.A(passes_56_n), .B(passes_04_n), .Y(passes_high));
  NOR2x1_ASAP7_75t_L passes_range (.A(passes_high), .B(passes_7), .Y(passes_in_range));

  // s0 + R' > 8, that is R = 2 with s0 = 7 or R = 3 with s0 >= 6
  NOR2x1_ASAP7_75t_L slots_12_and (.A(first_slot_1_n), .B(first_slot_2_n), .Y(slots_12));
  NAND2x1_ASAP7_75t_L slots_0_or (.A(first_slot_0_n), .B(replica_count_0_n), .Y(slots_0_or_replica_0));
  NAND2x1_ASAP7_75t_L slots_high (.A(slots_12), .B(slots_0_or_replica_0), .Y(slots_high_n));
  NOR2x1_ASAP7_75t_L slots_range (.A(replica_count_1_n), .B(slots_high_n), .Y(slots_out_of_range));
  INVx1_ASAP7_75t_L slots_range_n (.A(slots_out_of_range), .Y(slots_in_range));

  // either bound
  NAND2x1_ASAP7_75t_L setup_range (.A(passes_in_range), .B(slots_in_range), .Y(setup_out_of_range));
  INVx1_ASAP7_75t_L setup_range_n (.A(setup_out_of_range), .Y(setup_in_range));

  // a refused start raises no search start
  AO22x1_ASAP7_75t_L search_start_gate (.A1(search_start_base), .A2(setup_in_range), .B1(search_start_base),
    .B2(setup_in_range), .Y(search_start_next));

  // a refused start is answered BAD, both status bits set
  NOR2x1_ASAP7_75t_L start_apply_and (.A(address_high_n), .B(apply_n), .Y(start_apply));
  NAND2x1_ASAP7_75t_L write_and (.A(op_0), .B(op_1_n), .Y(write_n));
  NOR2x1_ASAP7_75t_L write_range (.A(write_n), .B(setup_in_range), .Y(write_out_of_range));
  AO32x1_ASAP7_75t_L ring_status_0_bad (.A1(address_low_start), .A2(start_apply), .A3(write_out_of_range),
    .B1(ring_status_0_base), .B2(ring_status_0_base), .Y(ring_status_0_next));
  AO32x1_ASAP7_75t_L ring_status_1_bad (.A1(address_low_start), .A2(start_apply), .A3(write_out_of_range),
    .B1(ring_status_1_base), .B2(ring_status_1_base), .Y(ring_status_1_next));

  // The configuration group's clock gate stays shut for a refused start, as
  // write_enable does, and open in reset.
  NOR2x1_ASAP7_75t_L start_high_range (.A(address_high_n), .B(setup_in_range), .Y(start_high_refused));
  NAND2x1_ASAP7_75t_L start_refused_n (.A(address_low_start), .B(start_high_refused), .Y(start_kept));
  AO22x1_ASAP7_75t_L config_enable_gate (.A1(config_enable_base), .A2(core_reset), .B1(config_enable_base),
    .B2(start_kept), .Y(config_enable_next));

endmodule
