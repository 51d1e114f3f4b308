module reset_xprop_clock_check (
  input logic read_clock,
  input logic write_clock
);

  // sampled just after every edge of both clocks, so that a gated clock
  // that is unknown only while its source is high is seen too
  always @(reset_xprop_tb.ck_core or reset_xprop_tb.ck_host) begin
    #0.1;
    if (reset_xprop_tb.synchronizers_filled) begin
      reset_xprop_tb.clock_samples++;
      if ($isunknown({read_clock, write_clock})) begin
        if (reset_xprop_tb.clock_unknowns < 20) begin
          $display("%0.3f ns  %m clock is %b", $realtime, {read_clock, write_clock});
        end
        reset_xprop_tb.clock_unknowns++;
      end
    end
  end

endmodule

bind fakeram_256x128 reset_xprop_clock_check u_clock_check (.read_clock(clk), .write_clock(clk));
bind fakeram7_256x256 reset_xprop_clock_check u_clock_check (.read_clock(clk), .write_clock(clk));
bind fakeram_256x64 reset_xprop_clock_check u_clock_check (.read_clock(clk), .write_clock(clk));
bind fakeregfile_128x64 reset_xprop_clock_check u_clock_check (.read_clock(rclk), .write_clock(wclk));
bind fakeregfile_64x64 reset_xprop_clock_check u_clock_check (.read_clock(rclk), .write_clock(wclk));
