module fakeram7_256x256 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:255];

  // write replaces the word; read data is registered and held while idle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // Read data may change only in the time step of an enabled edge, so that
  // a stopped clock and a low enable hold it alike; the units rely on that.
  realtime read_edge = -1.0;

  always @(posedge clk) begin
    if (ce_in)
      read_edge = $realtime;
  end

  always @(rd_out) begin
    if ($realtime > 0.0 && $realtime != read_edge)
      $error("read port: read data changed with no enabled read edge, %m at %0.3f ns", $realtime);
  end

endmodule
