module pims_port_trace (
  input logic ck_core,
  input logic ck_host,
  input logic ck_ring,
  input logic rst_core_n,
  input logic [55:0] dfi0_address,
  input logic [3:0] dfi0_cs_n,
  input logic [255:0] dfi0_wrdata,
  input logic [3:0] dfi0_wrdata_en,
  input logic [3:0] dfi0_rddata_en,
  input logic [255:0] dfi0_rddata,
  input logic [3:0] dfi0_rddata_valid,
  input logic dfi0_init_start,
  input logic dfi0_init_complete,
  input logic dfi0_phyupd_req,
  input logic dfi0_phyupd_ack,
  input logic dfi0_reset_n,
  input logic [55:0] dfi1_address,
  input logic [3:0] dfi1_cs_n,
  input logic [255:0] dfi1_wrdata,
  input logic [3:0] dfi1_wrdata_en,
  input logic [3:0] dfi1_rddata_en,
  input logic [255:0] dfi1_rddata,
  input logic [3:0] dfi1_rddata_valid,
  input logic dfi1_init_start,
  input logic dfi1_init_complete,
  input logic dfi1_phyupd_req,
  input logic dfi1_phyupd_ack,
  input logic dfi1_reset_n,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out,
  input logic scan_en,
  input logic scan_mode,
  input logic rst_host_n,
  input logic [511:0] host_in_data,
  input logic host_in_valid,
  input logic host_in_credit,
  input logic host_ready,
  input logic [511:0] host_out_data,
  input logic host_out_valid,
  input logic rst_ring_n,
  input logic [7:0] ring_in_data,
  input logic ring_in_valid,
  input logic [7:0] ring_out_data,
  input logic ring_out_valid
);

  integer trace;
  string trace_path;
  longint core_edges = 0;
  longint host_edges = 0;
  longint ring_edges = 0;

  initial begin
    trace = 0;
    if ($value$plusargs("trace=%s", trace_path))
      trace = $fopen(trace_path, "w");
    if (trace == 0)
      $fatal(1, "port trace: no file to write, give +trace=PATH");
  end

  // ck_core ports
  logic rst_core_n_seen;
  logic [55:0] dfi0_address_seen;
  logic [3:0] dfi0_cs_n_seen;
  logic [255:0] dfi0_wrdata_seen;
  logic [3:0] dfi0_wrdata_en_seen;
  logic [3:0] dfi0_rddata_en_seen;
  logic [255:0] dfi0_rddata_seen;
  logic [3:0] dfi0_rddata_valid_seen;
  logic dfi0_init_start_seen;
  logic dfi0_init_complete_seen;
  logic dfi0_phyupd_req_seen;
  logic dfi0_phyupd_ack_seen;
  logic dfi0_reset_n_seen;
  logic [55:0] dfi1_address_seen;
  logic [3:0] dfi1_cs_n_seen;
  logic [255:0] dfi1_wrdata_seen;
  logic [3:0] dfi1_wrdata_en_seen;
  logic [3:0] dfi1_rddata_en_seen;
  logic [255:0] dfi1_rddata_seen;
  logic [3:0] dfi1_rddata_valid_seen;
  logic dfi1_init_start_seen;
  logic dfi1_init_complete_seen;
  logic dfi1_phyupd_req_seen;
  logic dfi1_phyupd_ack_seen;
  logic dfi1_reset_n_seen;
  logic [15:0] scan_in_seen;
  logic [15:0] scan_out_seen;
  logic scan_en_seen;
  logic scan_mode_seen;

  always @(posedge ck_core) begin
    string line;
    line = "";
    if (core_edges == 0 || rst_core_n !== rst_core_n_seen)
      line = {line, $sformatf(" rst_core_n=%h", rst_core_n)};
    rst_core_n_seen = rst_core_n;
    if (core_edges == 0 || dfi0_address !== dfi0_address_seen)
      line = {line, $sformatf(" dfi0_address=%h", dfi0_address)};
    dfi0_address_seen = dfi0_address;
    if (core_edges == 0 || dfi0_cs_n !== dfi0_cs_n_seen)
      line = {line, $sformatf(" dfi0_cs_n=%h", dfi0_cs_n)};
    dfi0_cs_n_seen = dfi0_cs_n;
    if (core_edges == 0 || dfi0_wrdata !== dfi0_wrdata_seen)
      line = {line, $sformatf(" dfi0_wrdata=%h", dfi0_wrdata)};
    dfi0_wrdata_seen = dfi0_wrdata;
    if (core_edges == 0 || dfi0_wrdata_en !== dfi0_wrdata_en_seen)
      line = {line, $sformatf(" dfi0_wrdata_en=%h", dfi0_wrdata_en)};
    dfi0_wrdata_en_seen = dfi0_wrdata_en;
    if (core_edges == 0 || dfi0_rddata_en !== dfi0_rddata_en_seen)
      line = {line, $sformatf(" dfi0_rddata_en=%h", dfi0_rddata_en)};
    dfi0_rddata_en_seen = dfi0_rddata_en;
    if (core_edges == 0 || dfi0_rddata !== dfi0_rddata_seen)
      line = {line, $sformatf(" dfi0_rddata=%h", dfi0_rddata)};
    dfi0_rddata_seen = dfi0_rddata;
    if (core_edges == 0 || dfi0_rddata_valid !== dfi0_rddata_valid_seen)
      line = {line, $sformatf(" dfi0_rddata_valid=%h", dfi0_rddata_valid)};
    dfi0_rddata_valid_seen = dfi0_rddata_valid;
    if (core_edges == 0 || dfi0_init_start !== dfi0_init_start_seen)
      line = {line, $sformatf(" dfi0_init_start=%h", dfi0_init_start)};
    dfi0_init_start_seen = dfi0_init_start;
    if (core_edges == 0 || dfi0_init_complete !== dfi0_init_complete_seen)
      line = {line, $sformatf(" dfi0_init_complete=%h", dfi0_init_complete)};
    dfi0_init_complete_seen = dfi0_init_complete;
    if (core_edges == 0 || dfi0_phyupd_req !== dfi0_phyupd_req_seen)
      line = {line, $sformatf(" dfi0_phyupd_req=%h", dfi0_phyupd_req)};
    dfi0_phyupd_req_seen = dfi0_phyupd_req;
    if (core_edges == 0 || dfi0_phyupd_ack !== dfi0_phyupd_ack_seen)
      line = {line, $sformatf(" dfi0_phyupd_ack=%h", dfi0_phyupd_ack)};
    dfi0_phyupd_ack_seen = dfi0_phyupd_ack;
    if (core_edges == 0 || dfi0_reset_n !== dfi0_reset_n_seen)
      line = {line, $sformatf(" dfi0_reset_n=%h", dfi0_reset_n)};
    dfi0_reset_n_seen = dfi0_reset_n;
    if (core_edges == 0 || dfi1_address !== dfi1_address_seen)
      line = {line, $sformatf(" dfi1_address=%h", dfi1_address)};
    dfi1_address_seen = dfi1_address;
    if (core_edges == 0 || dfi1_cs_n !== dfi1_cs_n_seen)
      line = {line, $sformatf(" dfi1_cs_n=%h", dfi1_cs_n)};
    dfi1_cs_n_seen = dfi1_cs_n;
    if (core_edges == 0 || dfi1_wrdata !== dfi1_wrdata_seen)
      line = {line, $sformatf(" dfi1_wrdata=%h", dfi1_wrdata)};
    dfi1_wrdata_seen = dfi1_wrdata;
    if (core_edges == 0 || dfi1_wrdata_en !== dfi1_wrdata_en_seen)
      line = {line, $sformatf(" dfi1_wrdata_en=%h", dfi1_wrdata_en)};
    dfi1_wrdata_en_seen = dfi1_wrdata_en;
    if (core_edges == 0 || dfi1_rddata_en !== dfi1_rddata_en_seen)
      line = {line, $sformatf(" dfi1_rddata_en=%h", dfi1_rddata_en)};
    dfi1_rddata_en_seen = dfi1_rddata_en;
    if (core_edges == 0 || dfi1_rddata !== dfi1_rddata_seen)
      line = {line, $sformatf(" dfi1_rddata=%h", dfi1_rddata)};
    dfi1_rddata_seen = dfi1_rddata;
    if (core_edges == 0 || dfi1_rddata_valid !== dfi1_rddata_valid_seen)
      line = {line, $sformatf(" dfi1_rddata_valid=%h", dfi1_rddata_valid)};
    dfi1_rddata_valid_seen = dfi1_rddata_valid;
    if (core_edges == 0 || dfi1_init_start !== dfi1_init_start_seen)
      line = {line, $sformatf(" dfi1_init_start=%h", dfi1_init_start)};
    dfi1_init_start_seen = dfi1_init_start;
    if (core_edges == 0 || dfi1_init_complete !== dfi1_init_complete_seen)
      line = {line, $sformatf(" dfi1_init_complete=%h", dfi1_init_complete)};
    dfi1_init_complete_seen = dfi1_init_complete;
    if (core_edges == 0 || dfi1_phyupd_req !== dfi1_phyupd_req_seen)
      line = {line, $sformatf(" dfi1_phyupd_req=%h", dfi1_phyupd_req)};
    dfi1_phyupd_req_seen = dfi1_phyupd_req;
    if (core_edges == 0 || dfi1_phyupd_ack !== dfi1_phyupd_ack_seen)
      line = {line, $sformatf(" dfi1_phyupd_ack=%h", dfi1_phyupd_ack)};
    dfi1_phyupd_ack_seen = dfi1_phyupd_ack;
    if (core_edges == 0 || dfi1_reset_n !== dfi1_reset_n_seen)
      line = {line, $sformatf(" dfi1_reset_n=%h", dfi1_reset_n)};
    dfi1_reset_n_seen = dfi1_reset_n;
    if (core_edges == 0 || scan_in !== scan_in_seen)
      line = {line, $sformatf(" scan_in=%h", scan_in)};
    scan_in_seen = scan_in;
    if (core_edges == 0 || scan_out !== scan_out_seen)
      line = {line, $sformatf(" scan_out=%h", scan_out)};
    scan_out_seen = scan_out;
    if (core_edges == 0 || scan_en !== scan_en_seen)
      line = {line, $sformatf(" scan_en=%h", scan_en)};
    scan_en_seen = scan_en;
    if (core_edges == 0 || scan_mode !== scan_mode_seen)
      line = {line, $sformatf(" scan_mode=%h", scan_mode)};
    scan_mode_seen = scan_mode;
    if (line != "")
      $fwrite(trace, "core %0d %0.3f%s\n", core_edges, $realtime, line);
    core_edges++;
  end

  // ck_host ports
  logic rst_host_n_seen;
  logic [511:0] host_in_data_seen;
  logic host_in_valid_seen;
  logic host_in_credit_seen;
  logic host_ready_seen;
  logic [511:0] host_out_data_seen;
  logic host_out_valid_seen;

  always @(posedge ck_host) begin
    string line;
    line = "";
    if (host_edges == 0 || rst_host_n !== rst_host_n_seen)
      line = {line, $sformatf(" rst_host_n=%h", rst_host_n)};
    rst_host_n_seen = rst_host_n;
    if (host_edges == 0 || host_in_data !== host_in_data_seen)
      line = {line, $sformatf(" host_in_data=%h", host_in_data)};
    host_in_data_seen = host_in_data;
    if (host_edges == 0 || host_in_valid !== host_in_valid_seen)
      line = {line, $sformatf(" host_in_valid=%h", host_in_valid)};
    host_in_valid_seen = host_in_valid;
    if (host_edges == 0 || host_in_credit !== host_in_credit_seen)
      line = {line, $sformatf(" host_in_credit=%h", host_in_credit)};
    host_in_credit_seen = host_in_credit;
    if (host_edges == 0 || host_ready !== host_ready_seen)
      line = {line, $sformatf(" host_ready=%h", host_ready)};
    host_ready_seen = host_ready;
    if (host_edges == 0 || host_out_data !== host_out_data_seen)
      line = {line, $sformatf(" host_out_data=%h", host_out_data)};
    host_out_data_seen = host_out_data;
    if (host_edges == 0 || host_out_valid !== host_out_valid_seen)
      line = {line, $sformatf(" host_out_valid=%h", host_out_valid)};
    host_out_valid_seen = host_out_valid;
    if (line != "")
      $fwrite(trace, "host %0d %0.3f%s\n", host_edges, $realtime, line);
    host_edges++;
  end

  // ck_ring ports
  logic rst_ring_n_seen;
  logic [7:0] ring_in_data_seen;
  logic ring_in_valid_seen;
  logic [7:0] ring_out_data_seen;
  logic ring_out_valid_seen;

  always @(posedge ck_ring) begin
    string line;
    line = "";
    if (ring_edges == 0 || rst_ring_n !== rst_ring_n_seen)
      line = {line, $sformatf(" rst_ring_n=%h", rst_ring_n)};
    rst_ring_n_seen = rst_ring_n;
    if (ring_edges == 0 || ring_in_data !== ring_in_data_seen)
      line = {line, $sformatf(" ring_in_data=%h", ring_in_data)};
    ring_in_data_seen = ring_in_data;
    if (ring_edges == 0 || ring_in_valid !== ring_in_valid_seen)
      line = {line, $sformatf(" ring_in_valid=%h", ring_in_valid)};
    ring_in_valid_seen = ring_in_valid;
    if (ring_edges == 0 || ring_out_data !== ring_out_data_seen)
      line = {line, $sformatf(" ring_out_data=%h", ring_out_data)};
    ring_out_data_seen = ring_out_data;
    if (ring_edges == 0 || ring_out_valid !== ring_out_valid_seen)
      line = {line, $sformatf(" ring_out_valid=%h", ring_out_valid)};
    ring_out_valid_seen = ring_out_valid;
    if (line != "")
      $fwrite(trace, "ring %0d %0.3f%s\n", ring_edges, $realtime, line);
    ring_edges++;
  end

  final begin
    $fwrite(trace, "end %0d %0d %0d\n", core_edges, host_edges, ring_edges);
    $fclose(trace);
  end

endmodule

bind avocet_pims pims_port_trace u_port_trace (.*);
