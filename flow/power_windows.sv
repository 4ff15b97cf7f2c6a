module power_windows;

  correlator_tb bench ();

  // pass starts, for the busy and idle windows of a workload
  always @(posedge bench.dut.clk) begin
    if (bench.dut.u_scheduler.pass_start) begin
      $display("PASS %0d", longint'($realtime));
    end
  end

  final begin
    $display("END %0d", longint'($realtime));
  end

endmodule
