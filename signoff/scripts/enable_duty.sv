module pims_enable_duty (
  input logic clk,
  input logic enable,
  input logic reset,
  input logic gated_clk
);

  real from_ns;
  real to_ns;
  string file_name;
  int handle;

  longint run_edges;
  longint run_enabled;
  longint window_edges;
  longint window_open;
  longint window_gated;
  realtime last_edge;
  realtime period;

  initial begin
    from_ns = 0.0;
    to_ns = 1.0e12;
    void'($value$plusargs("duty_from_ns=%f", from_ns));
    void'($value$plusargs("duty_to_ns=%f", to_ns));
    run_edges = 0;
    run_enabled = 0;
    window_edges = 0;
    window_open = 0;
    window_gated = 0;
  end

  // counts after the domain's reset, enable sampled as the gate's latch holds it
  always @(posedge clk) begin
    period = $realtime - last_edge;
    last_edge = $realtime;
    if (reset === 1'b0) begin
      run_edges++;
      if (enable === 1'b1) run_enabled++;
    end
    if ($realtime > from_ns && $realtime <= to_ns) begin
      window_edges++;
      if (enable === 1'b1 || reset === 1'b1) window_open++;
    end
  end

  always @(posedge gated_clk iff gated_clk !== 1'bx) begin
    if ($realtime > from_ns && $realtime <= to_ns) window_gated++;
  end

  final begin
    if ($value$plusargs("duty_file=%s", file_name)) begin
      handle = $fopen(file_name, "a");
      $fdisplay(handle, "%m\t%0.3f\t%0d\t%0d\t%0d\t%0d\t%0d", period, run_edges, run_enabled, window_edges, window_open, window_gated);
      $fclose(handle);
    end
  end

endmodule

bind pims_clk_gate pims_enable_duty u_enable_duty (
  .clk       (clk),
  .enable    (enable),
  .reset     (reset),
  .gated_clk (gated_clk)
);

// register groups that load on an enable of their own, for further gating
bind pims_bcast pims_enable_duty u_low_half_duty (
  .clk       (clk),
  .enable    (data_valid),
  .reset     (rst),
  .gated_clk (1'b0)
);

bind pims_bcast pims_enable_duty u_high_half0_duty (
  .clk       (clk),
  .enable    (data_valid && data_sub == 1'b0),
  .reset     (rst),
  .gated_clk (1'b0)
);

bind pims_bcast pims_enable_duty u_wrdata0_duty (
  .clk       (clk),
  .enable    (low_send[0] || high_send[0]),
  .reset     (rst),
  .gated_clk (1'b0)
);

bind pims_bcast pims_enable_duty u_high_half1_duty (
  .clk       (clk),
  .enable    (data_valid && data_sub == 1'b1),
  .reset     (rst),
  .gated_clk (1'b0)
);

bind pims_bcast pims_enable_duty u_wrdata1_duty (
  .clk       (clk),
  .enable    (low_send[1] || high_send[1]),
  .reset     (rst),
  .gated_clk (1'b0)
);

bind pims_col_retbuf pims_enable_duty u_port_data_duty (
  .clk       (clk),
  .enable    (|dfi_rddata_valid),
  .reset     (rst),
  .gated_clk (1'b0)
);
