module netlist_delays;
  string path;

  initial begin
    if (!$value$plusargs("netlist_sdf=%s", path)) begin
      $fatal(1, "netlist delays: no +netlist_sdf=FILE");
    end
    $sdf_annotate(path, atoll_tc_tb.dut.layout);
    $display("netlist delays: annotated %s", path);
  end
endmodule

bind atoll_tc_tb netlist_delays netlist_delays();
