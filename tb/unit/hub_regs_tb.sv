module hub_regs_tb;
  import hub_pkg::*;

  logic            clk_core = 1'b0;
  logic            aclk = 1'b0;
  logic            aclk_rst_n = 1'b0;
  logic [1:0]      count_rst_n = 2'b00;

  logic [11:0]     s_axi_awaddr;
  logic            s_axi_awvalid;
  logic            s_axi_awready;
  logic [31:0]     s_axi_wdata;
  logic [3:0]      s_axi_wstrb;
  logic            s_axi_wvalid;
  logic            s_axi_wready;
  logic [1:0]      s_axi_bresp;
  logic            s_axi_bvalid;
  logic            s_axi_bready;
  logic [11:0]     s_axi_araddr;
  logic            s_axi_arvalid;
  logic            s_axi_arready;
  logic [31:0]     s_axi_rdata;
  logic [1:0]      s_axi_rresp;
  logic            s_axi_rvalid;
  logic            s_axi_rready;

  logic [3:0]      cfg_port_enable;
  logic [2:0]      cfg_hub_depth;
  logic [3:0]      port_up = 4'b0000;
  logic [3:0][1:0] port_link_state = '0;
  logic [3:0]      port_exit_req = 4'b0000;
  logic            us_port_up = 1'b0;
  logic [1:0]      us_link_state = 2'd0;
  logic            us_exit_req = 1'b0;
  logic [1:0]      drop_event = 2'b00;
  logic [2:0]      us_error_event = 3'd0;
  logic            erdy_event = 1'b0;
  logic [3:0]      down_packet_event = 4'd0;
  logic [3:0]      up_packet_event = 4'd0;
  logic [3:0]      nrdy_event = 4'd0;
  logic [3:0][2:0] port_error_event = '0;

  // aclk is clk_core divided by two with rising edges aligned; one process moves both, so
  // that no flop of either clock sees the other's flops already updated at a shared edge
  always begin
    #4;
    clk_core = ~clk_core;
    if (clk_core) begin
      aclk = ~aclk;
    end
  end

  hub_regs dut (.*);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int errors = 0;
  int checks = 0;
  logic [11:0] unmapped [4] = '{12'h01C, 12'h060, 12'h100, 12'hFFC};

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("ERROR: %s: %h, want %h", what, got, want);
      errors++;
    end
  endtask

  // AXI master
  task automatic aclk_step();
    @(posedge aclk);
    #1;
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = 1'b1;
    for (int step = 0; step < 20 && !(aw_done && w_done); step++) begin
      bit aw_take;
      bit w_take;
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      aclk_step();
      if (aw_take) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_take) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      // the second half arrives a few cycles after the first
      if (step == 3) begin
        s_axi_awvalid = !aw_done;
        s_axi_wvalid = !w_done;
      end
    end
    while (!s_axi_bvalid) begin
      aclk_step();
    end
    response = s_axi_bresp;
    aclk_step();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!s_axi_arready) begin
      aclk_step();
    end
    aclk_step();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      aclk_step();
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    aclk_step();
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] want,
                             input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    check({what, " data"}, data, want);
    check({what, " response"}, 32'(response), 32'(want_response));
  endtask

  task automatic expect_write(input string what, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int order, input logic [1:0] want_response);
    logic [1:0] response;
    write(address, data, strobe, order, response);
    check({what, " response"}, 32'(response), 32'(want_response));
  endtask

  // carry flags of every counter against its value
  for (genvar c = 0; c < 19; c++) begin : g_flags
    assert property (@(posedge clk_core) disable iff (!count_rst_n[0] || !count_rst_n[1])
      dut.g_counter[c].low_full == &dut.g_counter[c].value[7:2]
      && dut.g_counter[c].byte_full == {&dut.g_counter[c].value[31:24], &dut.g_counter[c].value[23:16],
                                        &dut.g_counter[c].value[15:8]})
    else begin
      $display("ERROR: carry flags of counter %0d disagree with its value", c);
      errors++;
    end
  end

  // counter events in clk_core
  task automatic core_step();
    @(posedge clk_core);
    #1;
  endtask

  task automatic pulse_all(input int times);
    repeat (times) begin
      drop_event = 2'b01;
      us_error_event = 3'b001;
      erdy_event = 1'b1;
      down_packet_event = 4'hF;
      up_packet_event = 4'hF;
      nrdy_event = 4'hF;
      port_error_event = {3'b001, 3'b010, 3'b100, 3'b001};
      core_step();
      drop_event = 2'b00;
      us_error_event = 3'd0;
      erdy_event = 1'b0;
      down_packet_event = 4'd0;
      up_packet_event = 4'd0;
      nrdy_event = 4'd0;
      port_error_event = '0;
      core_step();
    end
  endtask

  function automatic logic [11:0] counter_address(input int index);
    if (index < 3) begin
      return 12'(16 + 4 * index);
    end
    return 12'(32 + 4 * (index - 3));
  endfunction

  // tests
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;

    // ready low in reset, from the edge after the first one, which clears a random start
    @(posedge aclk);
    repeat (4) begin
      @(posedge aclk);
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        $display("ERROR: ready in reset");
        errors++;
      end
    end
    #3;
    aclk_rst_n = 1'b1;
    count_rst_n = 2'b11;
    repeat (3) aclk_step();

    // reset values and identification
    $display("%0t: reset values", $time);
    expect_read("ID", 12'h000, 32'h54485542, OKAY);
    expect_read("CTRL", 12'h004, 32'h0000000F, OKAY);
    expect_read("PORT_STATUS", 12'h008, 32'd0, OKAY);
    expect_read("SCRATCH", 12'h00C, 32'd0, OKAY);
    for (int c = 0; c < 19; c++) begin
      expect_read($sformatf("counter %0d", c), counter_address(c), 32'd0, OKAY);
    end

    // writes with byte strobes, in every order of address and data
    $display("%0t: writes", $time);
    for (int order = 0; order < 3; order++) begin
      expect_write("SCRATCH", 12'h00C, 32'h11223344 + 32'(order), 4'hF, order, OKAY);
      expect_read("SCRATCH", 12'h00C, 32'h11223344 + 32'(order), OKAY);
    end
    expect_write("SCRATCH bytes 1 and 3", 12'h00C, 32'hAABBCCDD, 4'b1010, 0, OKAY);
    expect_read("SCRATCH bytes 1 and 3", 12'h00C, 32'hAA22CC46, OKAY);
    expect_write("CTRL", 12'h004, 32'hFFFF_FF35, 4'hF, 1, OKAY);
    expect_read("CTRL", 12'h004, 32'h00000035, OKAY);
    check("PORT_EN", 32'(cfg_port_enable), 32'h5);
    check("HUB_DEPTH", 32'(cfg_hub_depth), 32'h3);
    expect_write("CTRL without byte 0", 12'h004, 32'h0000_0000, 4'b1110, 2, OKAY);
    expect_read("CTRL unchanged", 12'h004, 32'h00000035, OKAY);
    expect_write("CTRL back", 12'h004, 32'h0000_000F, 4'b0001, 0, OKAY);

    // read-only and unmapped addresses
    $display("%0t: read-only and unmapped", $time);
    expect_write("ID", 12'h000, 32'h0, 4'hF, 0, OKAY);
    expect_read("ID after a write", 12'h000, 32'h54485542, OKAY);
    expect_write("PORT_STATUS", 12'h008, 32'hFFFFFFFF, 4'hF, 0, OKAY);
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = unmapped[i];
      expect_write("unmapped", address, 32'hFFFFFFFF, 4'hF, 0, SLVERR);
      expect_read("unmapped", address, 32'd0, SLVERR);
    end
    expect_read("SCRATCH after unmapped writes", 12'h00C, 32'hAA22CC46, OKAY);

    // status bytes
    $display("%0t: status", $time);
    port_up = 4'b1010;
    port_link_state = {2'd3, 2'd2, 2'd1, 2'd0};
    port_exit_req = 4'b0110;
    us_port_up = 1'b1;
    us_link_state = 2'd2;
    us_exit_req = 1'b1;
    expect_read("PORT_STATUS", 12'h008, 32'hD70C0B00, OKAY);
    port_up = 4'b1111;
    port_link_state = {2'd3, 2'd3, 2'd3, 2'd3};
    port_exit_req = 4'b1111;
    us_link_state = 2'd3;
    expect_read("PORT_STATUS all set", 12'h008, 32'hFF0F0F0F, OKAY);
    us_port_up = 1'b0;
    us_link_state = 2'd1;
    us_exit_req = 1'b0;
    port_up = 4'b0000;
    port_link_state = {2'd0, 2'd0, 2'd2, 2'd0};
    port_exit_req = 4'b1000;
    expect_read("PORT_STATUS one field each", 12'h008, 32'h28000400, OKAY);

    // every counter counts; two and three events of one cycle count in full
    $display("%0t: counters", $time);
    pulse_all(5);
    repeat (2) aclk_step();
    expect_read("DROP_COUNT", 12'h010, 32'd5, OKAY);
    expect_read("US_ERROR_COUNT", 12'h014, 32'd5, OKAY);
    expect_read("ERDY_COUNT", 12'h018, 32'd5, OKAY);
    for (int k = 0; k < 4; k++) begin
      expect_read($sformatf("DOWN_PACKETS_%0d", k), 12'(32 + 16 * k), 32'd5, OKAY);
      expect_read($sformatf("UP_PACKETS_%0d", k), 12'(36 + 16 * k), 32'd5, OKAY);
      expect_read($sformatf("NRDY_COUNT_%0d", k), 12'(40 + 16 * k), 32'd5, OKAY);
      expect_read($sformatf("ERROR_COUNT_%0d", k), 12'(44 + 16 * k), 32'd5, OKAY);
    end
    core_step();
    drop_event = 2'b11;
    us_error_event = 3'b111;
    port_error_event[2] = 3'b111;
    port_error_event[1] = 3'b011;
    core_step();
    drop_event = 2'b10;
    us_error_event = 3'b000;
    port_error_event = '0;
    core_step();
    drop_event = 2'b00;
    repeat (2) aclk_step();
    expect_read("DROP_COUNT two at once and the second alone", 12'h010, 32'd8, OKAY);
    expect_read("US_ERROR_COUNT three at once", 12'h014, 32'd8, OKAY);
    expect_read("ERROR_COUNT_2 three at once", 12'h04C, 32'd8, OKAY);
    expect_read("ERROR_COUNT_1 two at once", 12'h03C, 32'd7, OKAY);

    // a write clears a counter, a read does not
    expect_read("DROP_COUNT again", 12'h010, 32'd8, OKAY);
    expect_write("DROP_COUNT clear", 12'h010, 32'h1234, 4'hF, 2, OKAY);
    expect_read("DROP_COUNT cleared", 12'h010, 32'd0, OKAY);
    for (int c = 0; c < 19; c++) begin
      expect_write($sformatf("counter %0d clear", c), counter_address(c), 32'h0, 4'h1, c % 3, OKAY);
      expect_read($sformatf("counter %0d cleared", c), counter_address(c), 32'd0, OKAY);
    end

    // the write is carried out at the aclk edge after its handshake; an event in the clk_core
    // cycle that ends at that edge is counted after the clear, one in the cycle before is
    // cleared with the rest
    $display("%0t: clear and event together", $time);
    for (int offset = -3; offset <= 1; offset++) begin
      pulse_all(3);
      aclk_step();
      s_axi_awaddr = 12'h018;
      s_axi_wdata = 32'd0;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      if (!(s_axi_awready && s_axi_wready)) begin
        $display("ERROR: write not ready");
        errors++;
      end
      fork
        begin
          aclk_step();
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          aclk_step();
          if (!s_axi_bvalid) begin
            $display("ERROR: no response one cycle after the handshake");
            errors++;
          end
        end
        begin
          repeat (offset + 3) @(posedge clk_core);
          #1;
          erdy_event = 1'b1;
          @(posedge clk_core);
          #1;
          erdy_event = 1'b0;
        end
      join
      repeat (3) aclk_step();
      read(12'h018, data, response);
      $display("  event in the cycle %0d from the one ending at the write's edge: ERDY_COUNT %0d", offset, data);
      check($sformatf("clear with an event at %0d", offset), data, (offset < 0) ? 32'd0 : 32'd1);
      expect_write("ERDY_COUNT clear", 12'h018, 32'd0, 4'hF, 0, OKAY);
    end

    // a read and a write of one register in one cycle: the read returns the old value
    $display("%0t: read and write in one cycle", $time);
    for (int i = 0; i < 2; i++) begin
      logic [11:0] address;
      logic [31:0] old_value;
      address = (i == 0) ? 12'h00C : 12'h014;
      pulse_all(2);
      read(address, old_value, response);
      s_axi_awaddr = address;
      s_axi_araddr = address;
      s_axi_wdata = 32'hCAFE0000;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_arvalid = 1'b1;
      if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
        $display("ERROR: not ready for a read and a write together");
        errors++;
      end
      aclk_step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      while (!s_axi_rvalid) begin
        aclk_step();
      end
      check("read beside a write", s_axi_rdata, old_value);
      repeat (2) aclk_step();
      expect_read("after the write", address, (i == 0) ? 32'hCAFE0000 : 32'd0, OKAY);
    end

    // one outstanding read and one outstanding write
    $display("%0t: outstanding responses", $time);
    s_axi_bready = 1'b0;
    s_axi_awaddr = 12'h00C;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    aclk_step();
    s_axi_wdata = 32'h2;
    aclk_step();
    repeat (5) begin
      if (s_axi_awready || s_axi_wready || !s_axi_bvalid) begin
        $display("ERROR: a second write taken while the response waits");
        errors++;
      end
      aclk_step();
    end
    s_axi_bready = 1'b1;
    aclk_step();
    while (!(s_axi_awready && s_axi_wready)) begin
      aclk_step();
    end
    aclk_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (3) aclk_step();
    expect_read("second write after the response", 12'h00C, 32'h2, OKAY);
    s_axi_rready = 1'b0;
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    aclk_step();
    s_axi_araddr = 12'h00C;
    aclk_step();
    repeat (5) begin
      if (s_axi_arready || !s_axi_rvalid || s_axi_rdata != 32'h54485542) begin
        $display("ERROR: a second read taken while the response waits");
        errors++;
      end
      aclk_step();
    end
    s_axi_rready = 1'b1;
    aclk_step();
    while (!s_axi_arready) begin
      aclk_step();
    end
    aclk_step();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      aclk_step();
    end
    check("second read after the response", s_axi_rdata, 32'h2);
    aclk_step();

    // counters stop at all ones
    $display("%0t: saturation", $time);
    core_step();
    // the carry flags kept beside each value are set with it, and a carry out of the low byte
    // reaches the upper bytes
    dut.g_counter[3].value = 32'h00FF_FFFE;
    dut.g_counter[3].low_full = 1'b1;
    dut.g_counter[3].byte_full = 3'b011;
    core_step();
    down_packet_event = 4'h1;
    core_step();
    down_packet_event = 4'h0;
    repeat (2) aclk_step();
    expect_read("DOWN_PACKETS_0 across a byte", 12'h020, 32'h00FF_FFFF, OKAY);
    core_step();
    down_packet_event = 4'h1;
    core_step();
    down_packet_event = 4'h0;
    repeat (2) aclk_step();
    expect_read("DOWN_PACKETS_0 across three bytes", 12'h020, 32'h0100_0000, OKAY);
    dut.g_counter[3].value = 32'h00FF_00FF;
    dut.g_counter[3].low_full = 1'b1;
    dut.g_counter[3].byte_full = 3'b010;
    core_step();
    down_packet_event = 4'h1;
    core_step();
    down_packet_event = 4'h0;
    repeat (2) aclk_step();
    expect_read("DOWN_PACKETS_0 into a byte that is not full", 12'h020, 32'h00FF_0100, OKAY);
    dut.g_counter[3].value = 32'h0000_00F6;
    dut.g_counter[3].low_full = 1'b0;
    dut.g_counter[3].byte_full = 3'b000;
    core_step();
    down_packet_event = 4'h1;
    repeat (3) core_step();
    down_packet_event = 4'h0;
    repeat (2) aclk_step();
    expect_read("DOWN_PACKETS_0 to 0xF9", 12'h020, 32'h0000_00F9, OKAY);
    dut.g_counter[2].value = 32'hFFFF_FFFD;
    dut.g_counter[2].low_full = 1'b1;
    dut.g_counter[2].byte_full = 3'b111;
    dut.g_counter[1].value = 32'hFFFF_FFFD;
    dut.g_counter[1].low_full = 1'b1;
    dut.g_counter[1].byte_full = 3'b111;
    core_step();
    pulse_all(4);
    core_step();
    us_error_event = 3'b111;
    core_step();
    us_error_event = 3'b000;
    repeat (2) aclk_step();
    expect_read("ERDY_COUNT saturated", 12'h018, 32'hFFFF_FFFF, OKAY);
    expect_read("US_ERROR_COUNT saturated", 12'h014, 32'hFFFF_FFFF, OKAY);

    $display("hub_regs_tb: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS hub_regs_tb");
    end else begin
      $display("FAIL hub_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL hub_regs_tb: timeout");
    $finish;
  end

endmodule
