module ir_dump;

  string path;

  initial begin
    path = "ir_workload.vcd";
    void'($value$plusargs("ir_vcd=%s", path));
    $dumpfile(path);
    $dumpvars(0, hub_tb.dut);
  end

endmodule

bind hub_tb ir_dump u_ir_dump();
