module pims_workload_dump;

  string file_name;

  // the design's own nets and ports, one level deep, so that every net is written once
  initial begin
    if ($value$plusargs("dump=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(1, pims_tb.dut);
    end
  end

endmodule

bind pims_tb pims_workload_dump u_workload_dump ();
