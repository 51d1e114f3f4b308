module collector_flush_hold;

  // Clocks start low, because a latch or an edge sample has no value before the first step.
  // ck_host rises with every other ck_core edge, from the first or from the second.
  wire host_late = $anyconst;
  wire ck_ring = $anyseq;
  reg ck_core = 1'b0;
  reg host_half = 1'b0;
  reg started = 1'b0;
  wire ck_host = (host_half ^ host_late) && !(host_late && !started);

  initial assume (!ck_ring);

  always @($global_clock) begin
    ck_core <= !ck_core;
    if (!ck_core) begin
      host_half <= !host_half;
      started <= 1'b1;
    end
  end

  // rst_core_n, once sampled low, stays low for 64 core edges
  wire rst_core_n = $anyseq;
  reg [6:0] core_low = 7'd0;

  always @($global_clock)
    if (!ck_core)
      core_low <= rst_core_n ? 7'd0 : (core_low == 7'd64 ? 7'd64 : core_low + 7'd1);

  always @*
    if (!ck_core && core_low != 7'd0 && core_low < 7'd64)
      assume (!rst_core_n);

  wire trigger;
  wire gold_second;
  wire gate_second;
  wire core_stage;
  wire core_rst;
  wire host_rst;
  wire host_seen;
  wire flush;

  miter u_miter (
    .in_ck_core                           (ck_core),
    .in_ck_host                           (ck_host),
    .in_ck_ring                           (ck_ring),
    .in_ck_scan                           (1'b0),
    .in_scan_mode                         (1'b0),
    .in_scan_en                           (1'b0),
    .in_rst_core_n                        (rst_core_n),
    .trigger                              (trigger),
    .\gold.u_collector.flight_valid[2]    (gold_second),
    .\gate.u_collector.flight_valid[2]    (gate_second),
    .\gold_u_core_reset_sync.stage        (core_stage),
    .\gold_u_core_reset_sync.rst_out      (core_rst),
    .\gold_u_host_reset_sync.rst_out      (host_rst),
    .\gold_u_ingress.host_reset_seen      (host_seen),
    .\gold_u_abort.flush                  (flush)
  );

  // the collector's clear, and its value at the last core edge
  wire clear = core_rst | flush;
  reg clear_before = 1'b0;

  always @($global_clock)
    if (!ck_core)
      clear_before <= clear;

  // The mutant's second stage keeps its bit through the first core edge of a clear. The
  // clear lasts at least one more cycle, which empties the stage and frees both banks.
  always @* begin
    assert (!trigger);
    if (gold_second != gate_second)
      assert (clear && clear_before);
  end

  // The core reset follows the pin, and the host reset reaches ck_core by the second core
  // edge of each host cycle.
  always @* begin
    assert (core_low <= 7'd64);
    assert (core_stage == (core_low != 7'd0));
    if (core_stage && !core_rst)
      assert (core_low == 7'd1);
    if (!ck_host)
      assert (host_seen == host_rst);
  end

  always @*
    cover (gold_second != gate_second);

endmodule
