`timescale 1ns/1fs
module reset_xprop_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int HOST_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 4096;
  localparam int INIT_RESPONSE_CYCLES = 20;

  logic ck_core = 1'b0;
  logic ck_host = 1'b0;
  logic ck_ring = 1'b0;
  logic ck_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [511:0] host_in_data = '0;
  logic host_in_valid = 1'b0;
  logic host_in_credit;
  logic host_ready;
  logic [511:0] host_out_data;
  logic host_out_valid;
  logic [55:0] dfi0_address;
  logic [3:0] dfi0_cs_n;
  logic [255:0] dfi0_wrdata;
  logic [3:0] dfi0_wrdata_en;
  logic [3:0] dfi0_rddata_en;
  logic [255:0] dfi0_rddata = '0;
  logic [3:0] dfi0_rddata_valid = '0;
  logic dfi0_init_start;
  logic dfi0_init_complete = 1'b0;
  logic dfi0_phyupd_req = 1'b0;
  logic dfi0_phyupd_ack;
  logic dfi0_reset_n;
  logic [55:0] dfi1_address;
  logic [3:0] dfi1_cs_n;
  logic [255:0] dfi1_wrdata;
  logic [3:0] dfi1_wrdata_en;
  logic [3:0] dfi1_rddata_en;
  logic [255:0] dfi1_rddata = '0;
  logic [3:0] dfi1_rddata_valid = '0;
  logic dfi1_init_start;
  logic dfi1_init_complete = 1'b0;
  logic dfi1_phyupd_req = 1'b0;
  logic dfi1_phyupd_ack;
  logic dfi1_reset_n;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  avocet_pims dut (.*);

  // exact half periods at femtosecond precision keep ck_core and ck_host edge aligned
  always #0.5555 ck_core = ~ck_core;
  always #1.111 ck_host = ~ck_host;
  always #5 ck_ring = ~ck_ring;

  // reset at the minimum lengths, released between clock edges
  logic core_running = 1'b0;
  logic host_running = 1'b0;
  logic ring_running = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge ck_core);
    @(negedge ck_core);
    rst_core_n = 1'b1;
    core_running = 1'b1;
  end

  initial begin
    repeat (HOST_RESET_CYCLES) @(posedge ck_host);
    @(negedge ck_host);
    rst_host_n = 1'b1;
    host_running = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ck_ring);
    @(negedge ck_ring);
    rst_ring_n = 1'b1;
    ring_running = 1'b1;
  end

  // the PHY answers init_start after a fixed delay, so commands reach the DFI port
  initial begin
    wait (core_running);
    fork
      begin
        wait (dfi0_init_start === 1'b1);
        repeat (INIT_RESPONSE_CYCLES) @(negedge ck_core);
        dfi0_init_complete = 1'b1;
      end
      begin
        wait (dfi1_init_start === 1'b1);
        repeat (INIT_RESPONSE_CYCLES) @(negedge ck_core);
        dfi1_init_complete = 1'b1;
      end
    join_none
  end

  // checks, each output sampled at mid-cycle of its clock
  int unknowns = 0;
  int samples = 0;
  int commands = 0;

`define EXPECT_KNOWN(signal, running) \
    if (running) begin \
      samples++; \
      if ($isunknown(signal)) begin \
        if (unknowns < 20) begin \
          $display("%0.3f ns  %s is %b", $realtime, `"signal`", signal); \
        end \
        unknowns++; \
      end \
    end

  always @(negedge ck_host) begin
    `EXPECT_KNOWN(host_in_credit, host_running)
    `EXPECT_KNOWN(host_ready, host_running)
    `EXPECT_KNOWN(host_out_valid, host_running)
  end

  always @(negedge ck_ring) begin
    `EXPECT_KNOWN(ring_out_valid, ring_running)
  end

  always @(negedge ck_core) begin
    `EXPECT_KNOWN(dfi0_cs_n, core_running)
    `EXPECT_KNOWN(dfi0_wrdata_en, core_running)
    `EXPECT_KNOWN(dfi0_rddata_en, core_running)
    `EXPECT_KNOWN(dfi0_init_start, core_running)
    `EXPECT_KNOWN(dfi0_phyupd_ack, core_running)
    `EXPECT_KNOWN(dfi0_reset_n, core_running)
    `EXPECT_KNOWN(dfi1_cs_n, core_running)
    `EXPECT_KNOWN(dfi1_wrdata_en, core_running)
    `EXPECT_KNOWN(dfi1_rddata_en, core_running)
    `EXPECT_KNOWN(dfi1_init_start, core_running)
    `EXPECT_KNOWN(dfi1_phyupd_ack, core_running)
    `EXPECT_KNOWN(dfi1_reset_n, core_running)
    if (core_running && dfi0_cs_n !== 4'hF) begin
      commands++;
      `EXPECT_KNOWN(dfi0_address, 1'b1)
    end
    if (core_running && dfi1_cs_n !== 4'hF) begin
      commands++;
      `EXPECT_KNOWN(dfi1_address, 1'b1)
    end
  end

  // Every macro clock pin must be known once the two-stage reset
  // synchronizers of ck_core and ck_host have filled, from there on through
  // reset and after it. reset_xprop_clock_check samples them.
  localparam int SYNCHRONIZER_FILL_CYCLES = 3;
  logic synchronizers_filled = 1'b0;
  int clock_samples = 0;
  int clock_unknowns = 0;

  initial begin
    fork
      repeat (SYNCHRONIZER_FILL_CYCLES) @(posedge ck_core);
      repeat (SYNCHRONIZER_FILL_CYCLES) @(posedge ck_host);
    join
    synchronizers_filled = 1'b1;
  end

  initial begin
    wait (core_running && host_running && ring_running);
    repeat (RUN_CYCLES) @(posedge ck_core);
    if (commands == 0) begin
      $error("no DFI command was seen, so the address was never checked");
    end
    if (clock_samples == 0) begin
      $error("no macro clock pin was sampled");
    end
    if (unknowns != 0 || clock_unknowns != 0) begin
      $error("%0d of %0d samples of control outputs and %0d of %0d samples of macro clock pins were unknown after reset",
             unknowns, samples, clock_unknowns, clock_samples);
    end else begin
      $display("%0d samples of control outputs known after reset, %0d DFI commands with known address",
               samples, commands);
      $display("%0d samples of macro clock pins known after the reset synchronizers filled", clock_samples);
      $display("RESET XPROP PASS");
    end
    $finish;
  end

endmodule
