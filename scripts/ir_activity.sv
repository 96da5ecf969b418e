module ir_activity_dump;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path)) begin
      $fatal(1, "the activity run needs +vcd=");
    end
    // The simulator dumps the whole model whatever the scope, and the check reads the DUT's scope alone.
    $dumpfile(path);
    $dumpvars(0, coloane_scrb_tb.dut);
  end

endmodule

bind coloane_scrb_tb ir_activity_dump u_ir_activity_dump ();
