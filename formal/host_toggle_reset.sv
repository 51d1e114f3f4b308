module host_toggle_reset;

  // Clocks start low, because a latch or an edge sample has no value before the first step.
  // ck_host rises with every other ck_core edge, from the first or from the second.
  wire host_late = $anyconst;
  wire ck_ring = $anyseq;
  reg ck_core = 1'b0;
  reg host_half = 1'b0;
  reg [7:0] core_edges = 8'd0;
  wire ck_host = (host_half ^ host_late) && !(host_late && core_edges == 8'd0);
  wire [7:0] host_edges = (core_edges + {7'd0, !host_late}) >> 1;

  initial assume (!ck_ring);

  always @($global_clock) begin
    ck_core <= !ck_core;
    if (!ck_core) begin
      host_half <= !host_half;
      if (core_edges != 8'd127)
        core_edges <= core_edges + 8'd1;
    end
  end

  // power-up reset, both pins low for their minimum lengths
  wire rst_core_n = $anyseq;
  wire rst_host_n = $anyseq;

  always @* begin
    if (core_edges < 8'd64)
      assume (!rst_core_n);
    if (host_edges < 8'd8)
      assume (!rst_host_n);
  end

  wire trigger;
  wire gold_toggle;
  wire gate_toggle;
  wire gold_seen;
  wire gate_seen;
  wire gold_phase;
  wire gate_phase;
  wire core_stage;
  wire core_rst;
  wire host_stage;
  wire host_rst;
  wire [1:0] bank_state0;
  wire [1:0] bank_state1;

  miter u_miter (
    .in_ck_core                         (ck_core),
    .in_ck_host                         (ck_host),
    .in_ck_ring                         (ck_ring),
    .in_ck_scan                         (1'b0),
    .in_scan_mode                       (1'b0),
    .in_scan_en                         (1'b0),
    .in_rst_core_n                      (rst_core_n),
    .in_rst_host_n                      (rst_host_n),
    .trigger                            (trigger),
    .\gold.u_host_phase.toggle          (gold_toggle),
    .\gate.u_host_phase.toggle          (gate_toggle),
    .\gold.u_host_phase.toggle_seen     (gold_seen),
    .\gate.u_host_phase.toggle_seen     (gate_seen),
    .\gold.u_host_phase.host_phase      (gold_phase),
    .\gate.u_host_phase.host_phase      (gate_phase),
    .\gold_u_core_reset_sync.stage      (core_stage),
    .\gold_u_core_reset_sync.rst_out    (core_rst),
    .\gold_u_host_reset_sync.stage      (host_stage),
    .\gold_u_host_reset_sync.rst_out    (host_rst),
    .\gold_u_collector.u_jobs.state[0]  (bank_state0),
    .\gold_u_collector.u_jobs.state[1]  (bank_state1)
  );

  wire toggle_apart = gold_toggle != gate_toggle;
  wire seen_apart = gold_seen != gate_seen;
  wire phase_apart = gold_phase != gate_phase;
  wire banks_free = bank_state0 == 2'd0 && bank_state1 == 2'd0;

  // The toggles part at the first host edge in reset and stay apart, and their samples
  // follow one core edge later. In the core cycle between, the phases differ while the
  // core reset has already acted.
  always @* begin
    assert (!trigger);
    assert (!seen_apart || toggle_apart);
    assert (toggle_apart || host_edges <= 8'd2);
    if (toggle_apart && !seen_apart)
      assert (core_rst && core_edges <= 8'd10);
    if (phase_apart)
      assert (seen_apart && core_rst && banks_free && core_edges <= 8'd10);
  end

  // synchronizers in the power-up reset
  always @* begin
    assert (core_edges <= 8'd127);
    if (core_edges < 8'd127)
      assert (host_half == core_edges[0]);
    if (core_edges >= 8'd1 && core_edges <= 8'd64)
      assert (core_stage);
    if (core_edges >= 8'd2 && core_edges <= 8'd64)
      assert (core_rst);
    if (host_edges >= 8'd1 && host_edges <= 8'd8)
      assert (host_stage);
    if (host_edges >= 8'd2 && host_edges <= 8'd8)
      assert (host_rst);
  end

  always @*
    cover (phase_apart);

endmodule
