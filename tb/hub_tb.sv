`timescale 1ns/1ps

module hub_tb;
  import hub_tb_pkg::*;

  localparam int OP_END = 0;
  localparam int OP_PACKET = 1;
  localparam int OP_WAIT = 2;
  localparam int OP_QUIET = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_READ = 5;
  localparam int OP_CONFIG = 6;
  localparam int OP_LINK = 7;
  localparam int OP_STOP = 8;
  localparam int OP_PHASE = 9;
  localparam int OP_COUNTERS = 10;
  localparam int OP_RESET = 11;

  localparam int CASE_WORDS = 1 << 17;

  // clocks and reset
  real period_ns = 8.0;
  logic clk_core = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  bit reset_acted = 0;
  longint core_cycles = 0;

  // upstream PIPE and sideband
  logic pclk_us;
  logic [31:0] pipe_us_tx_data;
  logic [3:0] pipe_us_tx_datak;
  logic [31:0] pipe_us_rx_data;
  logic [3:0] pipe_us_rx_datak;
  logic pipe_us_rx_valid;
  logic [2:0] pipe_us_rx_status;
  logic pipe_us_phy_status;
  logic [1:0] link_us_state;
  logic link_us_exit_req;

  // downstream PIPEs and sideband
  logic pclk_dn [4];
  logic [31:0] dn_tx_data [4];
  logic [3:0] dn_tx_datak [4];
  logic [31:0] dn_rx_data [4];
  logic [3:0] dn_rx_datak [4];
  logic dn_rx_valid [4];
  logic [2:0] dn_rx_status [4];
  logic dn_phy_status [4];
  logic [1:0] dn_link_state [4];
  logic dn_exit_req [4];

  // PHY state seen by the partners
  logic phy_up [5];
  logic phy_u0 [5];
  int phy_epoch [5];
  int phy_reset_epoch [5];

  // test and scan
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [30:0] scan_in = '0;
  logic [30:0] scan_out;

  // AXI4-Lite
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;

  hub_top dut (
    .clk_core(clk_core),
    .aclk(aclk),
    .pclk_us(pclk_us),
    .pclk_dn0(pclk_dn[0]),
    .pclk_dn1(pclk_dn[1]),
    .pclk_dn2(pclk_dn[2]),
    .pclk_dn3(pclk_dn[3]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe_us_tx_data(pipe_us_tx_data),
    .pipe_us_tx_datak(pipe_us_tx_datak),
    .pipe_us_rx_data(pipe_us_rx_data),
    .pipe_us_rx_datak(pipe_us_rx_datak),
    .pipe_us_rx_valid(pipe_us_rx_valid),
    .pipe_us_rx_status(pipe_us_rx_status),
    .pipe_us_phy_status(pipe_us_phy_status),
    .pipe_dn0_tx_data(dn_tx_data[0]),
    .pipe_dn0_tx_datak(dn_tx_datak[0]),
    .pipe_dn0_rx_data(dn_rx_data[0]),
    .pipe_dn0_rx_datak(dn_rx_datak[0]),
    .pipe_dn0_rx_valid(dn_rx_valid[0]),
    .pipe_dn0_rx_status(dn_rx_status[0]),
    .pipe_dn0_phy_status(dn_phy_status[0]),
    .pipe_dn1_tx_data(dn_tx_data[1]),
    .pipe_dn1_tx_datak(dn_tx_datak[1]),
    .pipe_dn1_rx_data(dn_rx_data[1]),
    .pipe_dn1_rx_datak(dn_rx_datak[1]),
    .pipe_dn1_rx_valid(dn_rx_valid[1]),
    .pipe_dn1_rx_status(dn_rx_status[1]),
    .pipe_dn1_phy_status(dn_phy_status[1]),
    .pipe_dn2_tx_data(dn_tx_data[2]),
    .pipe_dn2_tx_datak(dn_tx_datak[2]),
    .pipe_dn2_rx_data(dn_rx_data[2]),
    .pipe_dn2_rx_datak(dn_rx_datak[2]),
    .pipe_dn2_rx_valid(dn_rx_valid[2]),
    .pipe_dn2_rx_status(dn_rx_status[2]),
    .pipe_dn2_phy_status(dn_phy_status[2]),
    .pipe_dn3_tx_data(dn_tx_data[3]),
    .pipe_dn3_tx_datak(dn_tx_datak[3]),
    .pipe_dn3_rx_data(dn_rx_data[3]),
    .pipe_dn3_rx_datak(dn_rx_datak[3]),
    .pipe_dn3_rx_valid(dn_rx_valid[3]),
    .pipe_dn3_rx_status(dn_rx_status[3]),
    .pipe_dn3_phy_status(dn_phy_status[3]),
    .link_us_state(link_us_state),
    .link_us_exit_req(link_us_exit_req),
    .link_dn0_state(dn_link_state[0]),
    .link_dn0_exit_req(dn_exit_req[0]),
    .link_dn1_state(dn_link_state[1]),
    .link_dn1_exit_req(dn_exit_req[1]),
    .link_dn2_state(dn_link_state[2]),
    .link_dn2_exit_req(dn_exit_req[2]),
    .link_dn3_state(dn_link_state[3]),
    .link_dn3_exit_req(dn_exit_req[3]),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready)
  );

  // upstream: PHY and host
  hub_tb_phy #(.SIDE(HOST)) u_phy_us (
    .rst_n(rst_n),
    .exit_req(link_us_exit_req),
    .pclk(pclk_us),
    .phy_status(pipe_us_phy_status),
    .link_state(link_us_state),
    .up(phy_up[HOST]),
    .in_u0(phy_u0[HOST]),
    .epoch(phy_epoch[HOST]),
    .reset_epoch(phy_reset_epoch[HOST])
  );

  hub_tb_link #(.SIDE(HOST)) u_host (
    .pclk(pclk_us),
    .up(phy_up[HOST]),
    .in_u0(phy_u0[HOST]),
    .epoch(phy_epoch[HOST]),
    .reset_epoch(phy_reset_epoch[HOST]),
    .rx_data(pipe_us_rx_data),
    .rx_datak(pipe_us_rx_datak),
    .rx_valid(pipe_us_rx_valid),
    .rx_status(pipe_us_rx_status),
    .tx_data(pipe_us_tx_data),
    .tx_datak(pipe_us_tx_datak)
  );

  // downstream: PHY and device per port
  for (genvar k = 0; k < 4; k++) begin : g_port
    hub_tb_phy #(.SIDE(k)) u_phy (
      .rst_n(rst_n),
      .exit_req(dn_exit_req[k]),
      .pclk(pclk_dn[k]),
      .phy_status(dn_phy_status[k]),
      .link_state(dn_link_state[k]),
      .up(phy_up[k]),
      .in_u0(phy_u0[k]),
      .epoch(phy_epoch[k]),
      .reset_epoch(phy_reset_epoch[k])
    );

    hub_tb_link #(.SIDE(k)) u_device (
      .pclk(pclk_dn[k]),
      .up(phy_up[k]),
      .in_u0(phy_u0[k]),
      .epoch(phy_epoch[k]),
      .reset_epoch(phy_reset_epoch[k]),
      .rx_data(dn_rx_data[k]),
      .rx_datak(dn_rx_datak[k]),
      .rx_valid(dn_rx_valid[k]),
      .rx_status(dn_rx_status[k]),
      .tx_data(dn_tx_data[k]),
      .tx_datak(dn_tx_datak[k])
    );
  end

  // clk_core, and aclk rising with every second clk_core edge; core_hold stops both in their low
  // phase, as a tester may in test mode
  bit core_hold = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      core_rise = $realtime;
      aclk = ~aclk;
      core_cycles++;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      if (core_hold) begin
        wait (!core_hold);
      end
    end
  end

  // control outputs are never unknown once reset has acted
  always @(posedge clk_core) begin
    if (reset_acted) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid, link_us_exit_req, dn_exit_req[0], dn_exit_req[1],
                      dn_exit_req[2], dn_exit_req[3], pipe_us_tx_datak, dn_tx_datak[0], dn_tx_datak[1],
                      dn_tx_datak[2], dn_tx_datak[3]})) begin
        fail($sformatf("unknown control output: ready %b%b%b valid %b%b exit %b%b%b%b%b datak %h %h %h %h %h", awready,
                       wready, arready, bvalid, rvalid, link_us_exit_req, dn_exit_req[0], dn_exit_req[1],
                       dn_exit_req[2], dn_exit_req[3], pipe_us_tx_datak, dn_tx_datak[0], dn_tx_datak[1],
                       dn_tx_datak[2], dn_tx_datak[3]));
      end
      if (scan_out !== '0) begin
        fail($sformatf("scan_out is %h in functional mode", scan_out));
      end
    end
  end

  // no register flop leaves reset before the synchronizer's two aclk edges and the repeater's one
  always @(posedge rst_n) begin
    if (reset_acted && !test_mode) begin
      for (int edges = 1; edges <= 3; edges++) begin
        @(posedge aclk);
        #1.0;
        if (awready === 1'b1 || wready === 1'b1 || arready === 1'b1) begin
          fail($sformatf("AXI ready high at aclk edge %0d after rst_n rose", edges));
        end
      end
    end
  end

  // the slave's outputs, sampled half a core cycle before each aclk edge
  logic awready_s = 1'b0;
  logic wready_s = 1'b0;
  logic arready_s = 1'b0;
  logic bvalid_s = 1'b0;
  logic [1:0] bresp_s = 2'b00;
  logic rvalid_s = 1'b0;
  logic [31:0] rdata_s = '0;
  logic [1:0] rresp_s = 2'b00;
  always @(negedge clk_core) begin
    awready_s = awready;
    wready_s = wready;
    arready_s = arready;
    bvalid_s = bvalid;
    bresp_s = bresp;
    rvalid_s = rvalid;
    rdata_s = rdata;
    rresp_s = rresp;
  end

  // AXI rules seen at the slave
  int write_waiting = 0;
  int read_waiting = 0;
  always @(posedge aclk) begin
    if (reset_acted && rst_n === 1'b0 && (awready_s === 1'b1 || wready_s === 1'b1 || arready_s === 1'b1)) begin
      fail("AXI ready high while rst_n is low");
    end
    if (reset_acted && rvalid_s === 1'b1 && $isunknown({rdata_s, rresp_s})) begin
      fail("AXI read data unknown while rvalid_s is high");
    end
    if (reset_acted && bvalid_s === 1'b1 && $isunknown(bresp_s)) begin
      fail("AXI write response unknown while bvalid_s is high");
    end
    if (awvalid && awready_s === 1'b1) begin
      if (write_waiting != 0) begin
        fail("AXI write address taken while a write response waits");
      end
    end
    if (arvalid && arready_s === 1'b1) begin
      if (read_waiting != 0) begin
        fail("AXI read address taken while a read response waits");
      end
    end
    if (bvalid_s === 1'b1 && !bready) begin
      write_waiting = 1;
    end else begin
      write_waiting = 0;
    end
    if (rvalid_s === 1'b1 && !rready) begin
      read_waiting = 1;
    end else begin
      read_waiting = 0;
    end
  end

  int trace_axi = 0;
  initial begin
    void'($value$plusargs("trace_axi=%d", trace_axi));
  end

  always @(posedge aclk) begin
    if (trace_axi != 0 && (awvalid || wvalid || arvalid || bvalid_s === 1'b1 || rvalid_s === 1'b1)) begin
      $display("%t axi aw %b%b %h w %b%b %h b %b%b %b ar %b%b %h r %b%b %h %b", $realtime, awvalid, awready_s, awaddr,
               wvalid, wready_s, wdata, bvalid_s, bready, bresp_s, arvalid, arready_s, araddr, rvalid_s, rready, rdata_s, rresp_s);
    end
  end

  // the master acts a quarter core cycle after each aclk edge, never at an edge the slave samples
  task automatic axi_edge();
    @(posedge aclk);
    #(period_ns / 4.0);
  endtask

  task automatic aclk_cycles(input int count);
    repeat (count) axi_edge();
  endtask

  task automatic core_wait(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  // write: order 0 together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int
                           order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    int lag;
    address_done = 0;
    data_done = 0;
    waited = 0;
    lag = 1 + $urandom_range(3);
    axi_edge();
    if (order != 2) begin
      awaddr = address;
      awvalid = 1'b1;
    end
    if (order != 1) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end
    while (!(address_done && data_done)) begin
      axi_edge();
      waited++;
      if (awvalid && awready_s === 1'b1) begin
        address_done = 1;
        awvalid = 1'b0;
      end
      if (wvalid && wready_s === 1'b1) begin
        data_done = 1;
        wvalid = 1'b0;
      end
      if (order == 1 && !wvalid && !data_done && waited >= lag) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      if (order == 2 && !awvalid && !address_done && waited >= lag) begin
        awaddr = address;
        awvalid = 1'b1;
      end
      if (waited > 2000) begin
        fail($sformatf("AXI write to %h never accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    axi_write_response(response);
  endtask

  task automatic axi_write_response(output logic [1:0] response);
    int waited;
    waited = 0;
    if ($urandom_range(3) == 0) begin
      aclk_cycles($urandom_range(3));
    end
    bready = 1'b1;
    forever begin
      axi_edge();
      if (bvalid_s === 1'b1 && bready) begin
        response = bresp_s;
        bready = 1'b0;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail("AXI write response never came");
        bready = 1'b0;
        response = 2'bxx;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    axi_edge();
    araddr = address;
    arvalid = 1'b1;
    forever begin
      axi_edge();
      if (arvalid && arready_s === 1'b1) begin
        arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AXI read of %h never accepted", address));
        arvalid = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    axi_read_data(data, response);
  endtask

  task automatic axi_read_data(output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    if ($urandom_range(3) == 0) begin
      aclk_cycles($urandom_range(3));
    end
    rready = 1'b1;
    forever begin
      axi_edge();
      if (rvalid_s === 1'b1 && rready) begin
        data = rdata_s;
        response = rresp_s;
        rready = 1'b0;
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail("AXI read data never came");
        rready = 1'b0;
        data = 'x;
        response = 2'bxx;
        break;
      end
    end
  endtask

  // a read and a write of one register presented in one cycle
  task automatic axi_read_write(input logic [11:0] address, input logic [31:0] data, output logic [31:0] previous,
                                output logic [1:0] read_response, output logic [1:0] write_response);
    bit address_done;
    bit data_done;
    bit read_done;
    int waited;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    waited = 0;
    axi_edge();
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = address;
    arvalid = 1'b1;
    while (!(address_done && data_done && read_done)) begin
      axi_edge();
      waited++;
      if (awvalid && awready_s === 1'b1) begin
        address_done = 1;
        awvalid = 1'b0;
      end
      if (wvalid && wready_s === 1'b1) begin
        data_done = 1;
        wvalid = 1'b0;
      end
      if (arvalid && arready_s === 1'b1) begin
        read_done = 1;
        arvalid = 1'b0;
      end
      if (read_done != address_done || read_done != data_done) begin
        fail($sformatf("a read and a write of %h offered in one cycle were not taken in one cycle", address));
      end
      if (waited > 2000) begin
        fail("AXI read and write in one cycle never accepted");
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        return;
      end
    end
    fork
      axi_write_response(write_response);
      axi_read_data(previous, read_response);
    join
  endtask

  // counters and their tallies
  int error_base [SIDES];

  function automatic logic [11:0] counter_address(input int index);
    if (index == 0) begin
      return 12'h010;
    end else if (index == 1) begin
      return 12'h014;
    end else if (index == 2) begin
      return 12'h018;
    end
    return 12'(12'h020 + 12'h010 * ((index - 3) / 4) + 12'h004 * ((index - 3) % 4));
  endfunction

  task automatic check_counters(input bit clear);
    logic [31:0] value;
    logic [1:0] response;
    int low;
    int high;
    int port;
    for (int index = 0; index < 19; index++) begin
      axi_read(counter_address(index), value, response);
      port = (index - 3) / 4;
      if (index == 0) begin
        low = tally_drop;
        high = low;
      end else if (index == 1) begin
        low = tally_error[HOST] + lbad_received[HOST] + lbad_sent[HOST] - error_base[HOST];
        high = low + tally_error_extra[HOST];
      end else if (index == 2) begin
        low = tally_erdy;
        high = low;
      end else if ((index - 3) % 4 == 0) begin
        low = tally_down[port];
        high = low + tally_down_extra[port];
      end else if ((index - 3) % 4 == 1) begin
        low = tally_up[port];
        high = low;
      end else if ((index - 3) % 4 == 2) begin
        low = tally_nrdy[port];
        high = low;
      end else begin
        low = tally_error[port] + lbad_received[port] + lbad_sent[port] - error_base[port];
        high = low + tally_error_extra[port];
      end
      if (response !== 2'b00 || $isunknown(value) || int'(value) < low || int'(value) > high) begin
        fail($sformatf("counter at %h reads %0d (response %b), %0d to %0d expected", counter_address(index), value,
                       response, low, high));
      end
      if (clear) begin
        axi_write(counter_address(index), 32'hFFFF_FFFF, 4'hF, 0, response);
        if (response !== 2'b00) begin
          fail($sformatf("clearing the counter at %h answered %b", counter_address(index), response));
        end
      end
    end
    if (clear) begin
      clear_tallies();
    end
  endtask

  function automatic void zero_tally(input logic [11:0] address);
    for (int index = 0; index < 19; index++) begin
      if (counter_address(index) == address) begin
        if (index == 0) begin
          tally_drop = 0;
        end else if (index == 2) begin
          tally_erdy = 0;
        end else if (index >= 3 && (index - 3) % 4 == 0) begin
          tally_down[(index - 3) / 4] = 0;
        end else if (index >= 3 && (index - 3) % 4 == 1) begin
          tally_up[(index - 3) / 4] = 0;
        end else if (index >= 3 && (index - 3) % 4 == 2) begin
          tally_nrdy[(index - 3) / 4] = 0;
        end
      end
    end
  endfunction

  function automatic void clear_tallies();
    tally_drop = 0;
    tally_erdy = 0;
    for (int k = 0; k < 4; k++) begin
      tally_down[k] = 0;
      tally_up[k] = 0;
      tally_nrdy[k] = 0;
      tally_down_extra[k] = 0;
    end
    for (int s = 0; s < SIDES; s++) begin
      tally_error[s] = 0;
      tally_error_extra[s] = 0;
      error_base[s] = lbad_received[s] + lbad_sent[s];
    end
  endfunction

  // every packet settled and every link idle
  task automatic quiet(input int limit);
    longint start;
    bit busy;
    start = core_cycles;
    forever begin
      settle_drops();
      busy = unresolved(-1) != 0 || pending_entries() != 0;
      for (int s = 0; s < SIDES; s++) begin
        busy = busy || partner_busy[s] || list_size(skip_list(s)) != 0;
      end
      if (!busy) begin
        break;
      end
      if (core_cycles - start > limit) begin
        fail($sformatf("no quiet point after %0d cycles: %0d packets unresolved, %0d NRDY records pending", limit,
                       unresolved(-1), pending_entries()));
        for (int s = 0; s < SIDES; s++) begin
          if (partner_busy[s]) begin
            fail($sformatf("side %0d still busy: %0d queued", s, list_size(tx_list(s))));
          end
        end
        for (int i = 1, shown = 0; i < next_serial && shown < 6; i++) begin
          if (pkt_state[i] == ST_QUEUED && pkt_outcome[i] != OUT_DROP_ROUTE && pkt_outcome[i] != OUT_DROP_ERROR) begin
            fail($sformatf("packet %0d from side %0d to side %0d (%0d bytes, sent %0d) is unresolved", i, pkt_source[i],
                           pkt_target[i], pkt_length[i], pkt_sent[i]));
            shown++;
          end
        end
        return;
      end
      core_wait(16);
    end
    core_wait(200);
    for (int s = 0; s < SIDES; s++) begin
      if (phy_up[s] && phy_u0[s] && credits_seen[s] != cfg_full[s] && !cfg_hold_credits[s]) begin
        fail($sformatf("side %0d holds %0d credits of the hub at a quiet point, %0d expected", s, credits_seen[s],
                       cfg_full[s]));
      end
    end
    if (link_us_exit_req !== 1'b0 || dn_exit_req[0] !== 1'b0 || dn_exit_req[1] !== 1'b0 || dn_exit_req[2] !== 1'b0 ||
        dn_exit_req[3] !== 1'b0) begin
      fail("an exit request is high while the hub holds nothing");
    end
  endtask

  // case file
  logic [31:0] case_words [CASE_WORDS];
  int record = 0;

  function automatic logic [31:0] word(input int index);
    return case_words[record * 8 + index];
  endfunction

  real erdy_worst = 0;
  int erdy_trials = 0;
  logic [31:0] collision_before = 0;

  task automatic run_packet();
    int serial;
    serial = add_packet(int'(word(4)), int'(word(0)[23:16]), int'(word(0)[15:8]), int'(word(0)[7:0]), word(2), word(3),
                        int'(word(5)), word(6), int'(word(7)));
    if (serial > 0) begin
      list_push(tx_list(int'(word(0)[23:16])), serial);
    end
  endtask

  task automatic run_config();
    int side;
    int value;
    side = int'(word(0)[23:16]);
    value = int'(word(2));
    case (int'(word(0)[15:8]))
      0: cfg_hold_credits[side] = value != 0;
      1: cfg_hold_lgood[side] = value != 0;
      2: cfg_lgood_delay[side] = value;
      3: cfg_release_min[side] = value;
      4: cfg_release_max[side] = value;
      5: cfg_skip_rate[side] = value;
      6: cfg_invalid_rate[side] = value;
      7: cfg_advert_wait[side] = value;
      8: cfg_host_acks = value != 0;
      9: cfg_idle_check = value != 0;
      10: cfg_depth = value;
      11: cfg_entries[side] = value;
      12: request_rogue[side] += value;
      13: request_repeat[side] += value;
      14: request_blank[side] = value;
      15: free_armed[side] = value != 0;
      16: request_bad_credit[side] += value;
      17: auto_exit[side] = value != 0;
      18: exit_delay[side] = value;
      19: cfg_upstream_allowance = value;
      20: settle_min = value;
      21: settle_max = value;
      22: tally_error_extra[side] += value;
      23: measure_starts = value != 0;
      24: cfg_ack_on_header[side] = value != 0;
      25: cfg_coalesce_lgood[side] = value != 0;
      26: request_bad_command[side] += value;
      27: request_drop_credit[side] += value;
      28: begin
        cfg_erdy_rotation = value != 0;
        erdy_last_port = -1;
      end
      default: fail($sformatf("case file: unknown setting %0d", word(0)[15:8]));
    endcase
  endtask

  task automatic run_write();
    logic [1:0] response;
    axi_write(word(2)[11:0], word(3), word(4)[3:0], int'(word(0)[23:16]), response);
    if (response !== word(5)[1:0]) begin
      fail($sformatf("write of %h to %h answered %b, %b expected", word(3), word(2), response, word(5)[1:0]));
    end
  endtask

  task automatic run_read();
    logic [31:0] value;
    logic [1:0] response;
    axi_read(word(2)[11:0], value, response);
    if (response !== word(5)[1:0] || ((value ^ word(3)) & word(4)) !== 32'd0) begin
      fail($sformatf("read of %h gave %h (response %b), %h under mask %h expected (response %b)", word(2), value,
                     response, word(3), word(4), word(5)[1:0]));
    end
  endtask

  task automatic run_link();
    int side;
    side = int'(word(0)[23:16]);
    lp_clock_stop[side] = word(0)[7:0] != 0;
    exit_delay[side] = int'(word(2));
    auto_exit[side] = word(3) != 0;
    lp_request[side] = int'(word(0)[15:8]);
  endtask

  task automatic run_stop();
    int side;
    side = int'(word(0)[23:16]);
    unstable_request[side] = int'(word(3));
    stop_request[side] = real'(word(2)) / 1000.0;
  endtask

  task automatic run_reset();
    chip_reset(real'(word(2)) / 1000.0, word(3));
  endtask

  // chip reset, with a register access waiting across its end
  task automatic chip_reset(input real low, input logic [31:0] scratch);
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    lose_in_flight();
    clear_tallies();
    for (int s = 0; s < SIDES; s++) begin
      error_base[s] = lbad_received[s] + lbad_sent[s];
    end
    cfg_depth = 0;
    if (scratch != 0) begin
      fork
        begin
          #(low - 1.0);
          awaddr = 12'h00C;
          awvalid = 1'b1;
          wdata = scratch;
          wstrb = 4'hF;
          wvalid = 1'b1;
          araddr = 12'h000;
          arvalid = 1'b1;
        end
      join_none
    end
    #(low);
    rst_n = 1'b1;
    if (scratch != 0) begin
      reset_access(scratch);
    end
  endtask

  // outputs that a reset must bring to their reset values without a clock edge
  task automatic check_reset_outputs(input string when);
    bit bad;
    bad = awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0;
    bad = bad || link_us_exit_req !== 1'b0 || pipe_us_tx_data !== '0 || pipe_us_tx_datak !== '0;
    for (int k = 0; k < 4; k++) begin
      bad = bad || dn_exit_req[k] !== 1'b0 || dn_tx_data[k] !== '0 || dn_tx_datak[k] !== '0;
    end
    if (bad) begin
      fail($sformatf("%s: outputs not at their reset values: ready %b%b%b valid %b%b exit %b%b%b%b%b PIPE %h %h %h %h %h",
                     when, awready, wready, arready, bvalid, rvalid, link_us_exit_req, dn_exit_req[0], dn_exit_req[1],
                     dn_exit_req[2], dn_exit_req[3], pipe_us_tx_data, dn_tx_data[0], dn_tx_data[1], dn_tx_data[2],
                     dn_tx_data[3]));
    end
  endtask

  // In test mode rst_n reaches every reset directly and the PCLK monitors assert none, so a
  // reset with every clock held clears the block, and the ports are up as soon as rst_n rises.
  task automatic held_reset(input real low);
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0] response;

    // every clock stops in its low phase: clk_core after its last edge, each PCLK within a cycle
    phy_freeze = 1;
    core_hold = 1;
    #(3.0 * period_ns);
    test_mode = 1'b1;
    #1.0;
    rst_n = 1'b0;
    reset_done = 0;
    lose_in_flight();
    clear_tallies();
    cfg_depth = 0;
    #1.0;
    check_reset_outputs("test mode reset with the clocks held");
    #(low);
    rst_n = 1'b1;
    #1.0;
    check_reset_outputs("test mode reset released with the clocks held");

    // the register slave takes requests from the first aclk edge
    core_hold = 0;
    @(posedge aclk);
    #(period_ns / 4.0);
    if (awready !== 1'b1 || wready !== 1'b1 || arready !== 1'b1) begin
      fail($sformatf("test mode: AXI ready %b%b%b after the first aclk edge that follows rst_n", awready, wready,
                     arready));
    end

    // every port up without a PCLK edge or PhyStatus
    core_wait(12);
    expected = '0;
    for (int k = 0; k < 4; k++) begin
      expected[8 * k] = 1'b1;
      expected[8 * k + 1 +: 2] = dn_link_state[k];
    end
    expected[28] = 1'b1;
    expected[29 +: 2] = link_us_state;
    axi_read(12'h008, value, response);
    if (value !== expected || response !== 2'b00) begin
      fail($sformatf("test mode: PORT_STATUS %h (%b) with every PCLK held, %h expected", value, response, expected));
    end
    test_mode = 1'b0;

    // nothing counted from before the reset
    for (int index = 0; index < 19; index++) begin
      axi_read(counter_address(index), value, response);
      if (value !== 32'd0 || response !== 2'b00) begin
        fail($sformatf("counter at %h reads %0d (response %b) after a test mode reset", counter_address(index), value,
                       response));
      end
    end

    // the PCLKs run again, and each port starts as after a stop
    reset_done = 1;
    phy_freeze = 0;
  endtask

  // Every PHY reports PhyStatus for one cycle at the second PCLK edge after rst_n rises, the
  // earliest the hub must take it, and PORT_STATUS is read back to back until every port is up.
  // A port is released 16 PCLK cycles after PhyStatus, or after the hold if that ends later. The
  // 24 core cycles allowed on top cover the hold's end, the release synchronizer, the status
  // register and one read.
  task automatic earliest_status_reset(input real low);
    logic [31:0] value;
    logic [1:0] response;
    realtime up_seen [SIDES];
    realtime start;
    real cycles;
    int up_bit [SIDES] = '{0, 8, 16, 24, 28};
    bit all_up;

    for (int s = 0; s < SIDES; s++) begin
      status_earliest[s] = 1;
      status_edge[s] = 0;
      up_seen[s] = 0;
    end
    chip_reset(low, 0);

    // PORT_STATUS until every port reads up
    start = $realtime;
    all_up = 0;
    while (!all_up && $realtime - start < 2000.0) begin
      axi_read(12'h008, value, response);
      all_up = 1;
      for (int s = 0; s < SIDES; s++) begin
        if (response === 2'b00 && value[up_bit[s]] === 1'b1) begin
          if (up_seen[s] == 0) begin
            up_seen[s] = $realtime;
          end
        end else begin
          all_up = 0;
        end
      end
    end

    // each port against its own PhyStatus
    for (int s = 0; s < SIDES; s++) begin
      status_earliest[s] = 0;
      cycles = (up_seen[s] - status_capture[s]) / phy_period[s];
      if (status_edge[s] != 2) begin
        fail($sformatf("side %0d: PhyStatus taken at edge %0d after rst_n rose, 2 intended", s, status_edge[s]));
      end else if (up_seen[s] == 0) begin
        fail($sformatf("side %0d: port not up %0.0f ns after rst_n rose, with PhyStatus at the second PCLK edge", s,
                       $realtime - start));
      end else if (cycles < 16.0 || up_seen[s] > status_capture[s] + 16.0 * phy_period[s] + 24.0 * period_ns) begin
        fail($sformatf("side %0d: port read up %0.1f PCLK cycles after PhyStatus at the second PCLK edge", s,
                       cycles));
      end else begin
        note($sformatf("side %0d: port read up %0.1f PCLK cycles after PhyStatus at the second PCLK edge", s,
                       cycles));
      end
    end
  endtask

  // Pauses of every PCLK at once, each gap from gap_min to gap_max ps at 1 ns steps with PhyStatus
  // on each edge of the return from edge_min to edge_max. The monitor may or may not take a pause as
  // a stop, and the link leaves U0 in it, so the port restarts either way. PORT_STATUS is read back
  // to back meanwhile. A port must read up within 16 PCLK cycles and 40 core cycles of its PhyStatus
  // capture: 24 core cycles as after a chip reset, and 11 more for a hold whose move out of U0 came
  // at the end of the pause. Its far end must see the hub's advertisement within 130 PCLK cycles of
  // the capture, as training takes 100 to 108 cycles back to U0.
  bit pause_running = 0;
  bit pause_port_up [SIDES];
  realtime pause_up_time [SIDES];
  real pause_up_worst = 0;
  real pause_advert_worst = 0;
  real pause_advert_first = 1000.0;
  int pause_count = 0;

  task automatic pause_poll();
    int up_bit [SIDES] = '{0, 8, 16, 24, 28};
    logic [31:0] value;
    logic [1:0] response;
    for (int s = 0; s < SIDES; s++) begin
      pause_port_up[s] = 1;
      pause_up_time[s] = 0;
    end
    while (pause_running) begin
      axi_read(12'h008, value, response);
      for (int s = 0; s < SIDES; s++) begin
        if (response === 2'b00 && value[up_bit[s]] === 1'b1 && !pause_port_up[s]) begin
          pause_up_time[s] = $realtime;
        end
        pause_port_up[s] = response === 2'b00 && value[up_bit[s]] === 1'b1;
      end
    end
  endtask

  task automatic pause_side(input int side, input int gap_min, input int gap_max, input int edge_min,
                            input int edge_max);
    realtime start;
    realtime capture;
    real up_cycles;
    real advert_cycles;
    string where;
    for (int gap = gap_min; gap <= gap_max; gap += 1000) begin
      for (int status_at = edge_min; status_at <= edge_max; status_at++) begin
        where = $sformatf("side %0d, pause of %0d ns with PhyStatus on edge %0d of the return", side, gap / 1000,
                          status_at);

        // back in U0 and up, then a random wait, so that pauses meet clk_core at every phase
        start = $realtime;
        while (!(phy_u0[side] === 1'b1 && pause_port_up[side]) && $realtime - start < 5000.0) begin
          @(posedge clk_core);
        end
        core_wait(8 + $urandom_range(24));

        start = $realtime;
        pause_status_edge[side] = status_at;
        stop_request[side] = real'(gap) / 1000.0;
        while (!(hub_advert_time[side] > start && pause_up_time[side] > start) && $realtime - start < 3000.0) begin
          @(posedge clk_core);
        end
        pause_count++;

        capture = status_capture[side];
        up_cycles = (pause_up_time[side] - capture) / phy_period[side];
        advert_cycles = (hub_advert_time[side] - capture) / phy_period[side];
        if (capture <= start || status_edge[side] != status_at) begin
          fail($sformatf("%s: PhyStatus taken at edge %0d", where, status_edge[side]));
        end else if (pause_up_time[side] <= start) begin
          fail($sformatf("%s: PORT_STATUS did not read the port down and up again within 3 us", where));
        end else if (pause_up_time[side] > capture + 16.0 * phy_period[side] + 40.0 * period_ns) begin
          fail($sformatf("%s: port read up %0.1f PCLK cycles after the PhyStatus capture", where, up_cycles));
        end else if (pause_up_time[side] < capture + 16.0 * phy_period[side]) begin
          // the read completes after its sample, so an early read up is always a release before its time
          fail($sformatf("%s: port read up %0.1f PCLK cycles after the PhyStatus capture, before its 16", where,
                         up_cycles));
        end
        if (hub_advert_time[side] <= start) begin
          fail($sformatf("%s: no advertisement from the hub within 3 us", where));
        end else if (advert_cycles > 130.0) begin
          fail($sformatf("%s: the hub's advertisement %0.1f PCLK cycles after the PhyStatus capture", where,
                         advert_cycles));
        end else if (advert_cycles < 16.0) begin
          fail($sformatf("%s: the hub's advertisement %0.1f PCLK cycles after the PhyStatus capture, within its port reset",
                         where, advert_cycles));
        end
        if (advert_cycles < pause_advert_first) begin
          pause_advert_first = advert_cycles;
        end
        if (up_cycles > pause_up_worst) begin
          pause_up_worst = up_cycles;
        end
        if (advert_cycles > pause_advert_worst) begin
          pause_advert_worst = advert_cycles;
        end
        if (errors >= 40) begin
          return;
        end
      end
    end
  endtask

  task automatic pause_trials(input int gap_min, input int gap_max, input int edge_min, input int edge_max);
    pause_running = 1;
    fork
      pause_poll();
      begin
        fork
          pause_side(0, gap_min, gap_max, edge_min, edge_max);
          pause_side(1, gap_min, gap_max, edge_min, edge_max);
          pause_side(2, gap_min, gap_max, edge_min, edge_max);
          pause_side(3, gap_min, gap_max, edge_min, edge_max);
          pause_side(HOST, gap_min, gap_max, edge_min, edge_max);
        join
        pause_running = 0;
      end
    join
    $display("%0d pauses: port read up %0.1f and the hub's advertisement seen %0.1f PCLK cycles after the PhyStatus capture at most, the advertisement %0.1f at least",
             pause_count, pause_up_worst, pause_advert_worst, pause_advert_first);
  endtask

  task automatic reset_access(input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit read_done;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] write_response;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    for (int waited = 0; waited < 100 && !(address_done && data_done && read_done); waited++) begin
      axi_edge();
      if (awvalid && awready_s === 1'b1) begin
        address_done = 1;
        awvalid = 1'b0;
      end
      if (wvalid && wready_s === 1'b1) begin
        data_done = 1;
        wvalid = 1'b0;
      end
      if (arvalid && arready_s === 1'b1) begin
        read_done = 1;
        arvalid = 1'b0;
      end
    end
    if (!(address_done && data_done && read_done)) begin
      fail("register access waiting at the end of reset was not taken");
      awvalid = 1'b0;
      wvalid = 1'b0;
      arvalid = 1'b0;
      return;
    end
    fork
      axi_write_response(write_response);
      axi_read_data(value, response);
    join
    if (write_response !== 2'b00 || response !== 2'b00 || value !== 32'h5448_5542) begin
      fail($sformatf("access at the end of reset: read ID %h (%b), write %b", value, response, write_response));
    end
    axi_read(12'h00C, value, response);
    if (value !== data) begin
      fail($sformatf("SCRATCH written at the end of reset reads %h, %h expected", value, data));
    end
  endtask

  // background stops: each PCLK at random, +seed decides
  task automatic stopper(input int span, input int rate);
    longint finish;
    int side;
    finish = core_cycles + span;
    while (core_cycles < finish) begin
      core_wait(1 + $urandom_range(2 * rate));
      side = $urandom_range(4);
      if (stop_request[side] == 0 && !phy_held[side] && phy_up[side] && phy_u0[side]) begin
        if ($urandom_range(7) == 0) begin
          stop_request[side] = 8.0 + $urandom_range(40);
        end else begin
          stop_request[side] = 160.0 + $urandom_range(400);
        end
      end
    end
  endtask

  // stop and restart campaign

  int campaign_sequence [SIDES];

  function automatic bit stop_free(input int side);
    return stop_request[side] == 0 && !clock_stopped[side] && !phy_held[side] && !phy_freeze;
  endfunction

  function automatic void campaign_stop(input int side, input bit short_gap);
    if (stop_free(side)) begin
      stop_request[side] = short_gap ? 8.0 + $urandom_range(40) : 160.0 + $urandom_range(400);
    end
  endfunction

  task automatic wait_phase(input int side, input int phase, input int limit);
    longint start;
    start = core_cycles;
    while (core_cycles - start < limit && (side_phases(side) & (1 << phase)) == 0) begin
      @(posedge clk_core);
    end
  endtask

  // one packet from the host to a random port and one from a random device to the host
  function automatic void campaign_packets(input int inject_rate);
    int lengths_down [6] = '{0, 8, 64, 200, 512, 1024};
    int lengths_up [6] = '{0, 16, 100, 256, 700, 1024};
    int serial;
    int port;
    int length;
    int endpoint;
    int inject;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [19:0] route;

    // host to device, with tier 0 of the route string naming the port
    port = $urandom_range(3);
    endpoint = $urandom_range(15);
    route = 20'($urandom);
    route[3:0] = 4'(port + 1);
    dw0 = {7'(8 * port + 1 + $urandom_range(6)), route, TYPE_TP};
    inject = 0;
    serial = new_serial();
    if ($urandom_range(99) < 35) begin
      dw1 = {6'd0, 5'd1, 5'($urandom), 3'd0, 1'b0, 4'(endpoint), 4'd0, 4'd7};
      if ($urandom_range(999) < inject_rate) begin
        inject = ($urandom_range(1) == 0) ? INJ_HEADER_CRC : INJ_FAR_CRC;
      end
      void'(add_packet(serial, HOST, port, OUT_DELIVER, dw0, dw1, 0, $urandom, inject));
    end else begin
      dw0[4:0] = TYPE_DP;
      length = lengths_down[$urandom_range(5)];
      campaign_sequence[HOST]++;
      dw1 = {16'(length), 3'd0, 1'b0, 4'(endpoint), 3'd0, 5'(campaign_sequence[HOST])};
      if ($urandom_range(999) < inject_rate) begin
        case ($urandom_range(3))
          0: inject = INJ_HEADER_CRC;
          1: inject = INJ_FAR_CRC;
          2: inject = INJ_PAYLOAD_CRC;
          default: inject = INJ_FAR_PAYLOAD;
        endcase
      end
      void'(add_packet(serial, HOST, port, OUT_MAY_NRDY, dw0, dw1, length, $urandom, inject));
    end
    list_push(tx_list(HOST), serial);

    // device to host
    port = $urandom_range(3);
    endpoint = $urandom_range(15);
    dw0 = {7'(8 * port + 1 + $urandom_range(6)), 20'd0, TYPE_TP};
    inject = 0;
    if ($urandom_range(999) < inject_rate) begin
      inject = ($urandom_range(1) == 0) ? INJ_HEADER_CRC : INJ_FAR_CRC;
    end
    serial = new_serial();
    if ($urandom_range(99) < 25) begin
      dw1 = {6'd0, 5'd1, 5'($urandom), 3'd0, 1'b1, 4'(endpoint), 4'd0, 4'd4};
      void'(add_packet(serial, port, HOST, OUT_DELIVER, dw0, dw1, 0, $urandom, inject));
    end else begin
      dw0[4:0] = TYPE_DP;
      length = lengths_up[$urandom_range(5)];
      campaign_sequence[port]++;
      dw1 = {16'(length), 3'd0, 1'b1, 4'(endpoint), 3'd0, 5'(campaign_sequence[port])};
      if (inject != 0 && length > 0 && $urandom_range(1) == 0) begin
        inject = INJ_PAYLOAD_CRC;
      end
      void'(add_packet(serial, port, HOST, OUT_DELIVER, dw0, dw1, length, $urandom, inject));
    end
    list_push(tx_list(port), serial);
  endfunction

  task automatic campaign_traffic(input longint finish, input int interval, input int inject_rate);
    while (core_cycles < finish - 2000) begin
      campaign_packets(inject_rate);
      core_wait(interval / 2 + $urandom_range(interval));
    end
  endtask

  // Each stop aims at a phase and waits a while for it, and the phase is then counted where the
  // stop lands. A stop in the release or before PhyStatus needs a restart, so it follows a
  // first stop of the same clock.
  task automatic campaign_stopper(input int side, input longint finish, input int pause_min, input int pause_max,
                                  input int pace);
    int target;
    int other;
    longint begin_cycle;
    begin_cycle = core_cycles;
    while (core_cycles < finish) begin
      core_wait(pause_min + $urandom_range(pause_max - pause_min));
      if (core_cycles >= finish || !stop_free(side)) begin
        continue;
      end
      target = $urandom_range(PHASES - 1);

      // a clock behind its pace is stopped at once
      if (stop_count[side] + 2 < pace * (core_cycles - begin_cycle) / (finish - begin_cycle)) begin
        campaign_stop(side, 0);
      end else if (target == PH_IDLE) begin
        campaign_stop(side, $urandom_range(3) == 0);
      end else if (target == PH_RELEASE || target == PH_SETTLE) begin
        campaign_stop(side, 0);
        core_wait(2);
        wait_phase(side, target, 600);
        if (target == PH_RELEASE) begin
          core_wait($urandom_range(10));
        end
        campaign_stop(side, 0);
      end else if (target == PH_DOUBLE) begin
        other = $urandom_range(SIDES - 1);
        if (other != side) begin
          campaign_stop(other, 0);
        end
        campaign_stop(side, 0);
      end else begin
        wait_phase(side, target, (target == PH_REPLAY || target == PH_NRDY_ERDY) ? 1500 : 300);
        campaign_stop(side, 0);
      end
    end
  endtask

  task automatic campaign(input int span, input int interval, input int pause_min, input int pause_max,
                          input int inject_rate, input int pace);
    longint finish;
    finish = core_cycles + span;
    fork
      campaign_traffic(finish, interval, inject_rate);
      campaign_stopper(0, finish, pause_min, pause_max, pace);
      campaign_stopper(1, finish, pause_min, pause_max, pace);
      campaign_stopper(2, finish, pause_min, pause_max, pace);
      campaign_stopper(3, finish, pause_min, pause_max, pace);
      campaign_stopper(HOST, finish, pause_min, pause_max, pace);
    join
  endtask

  // campaign results and checks
  task automatic campaign_report(input int minimum);
    int total [PHASES];
    int order [SIDES] = '{HOST, 0, 1, 2, 3};
    int side;
    string line;
    string name;
    for (int s = 0; s < SIDES; s++) begin
      session_close_request[s] = 1;
    end
    core_wait(20);
    for (int p = 0; p < PHASES; p++) begin
      total[p] = 0;
    end
    foreach (order[i]) begin
      side = order[i];
      line = $sformatf("CAMPAIGN clock=%s stops=%0d short=%0d", clock_name(side), stop_count[side], short_count[side]);
      for (int p = 0; p < PHASES; p++) begin
        line = {line, $sformatf(" %s=%0d", phase_name(p), phase_count[side][p])};
        total[p] += phase_count[side][p];
      end
      $display("%s", line);
      if (stop_count[side] < minimum) begin
        fail($sformatf("campaign: %s stopped %0d times, %0d required", clock_name(side), stop_count[side], minimum));
      end
    end
    line = "CAMPAIGN phases";
    for (int p = 0; p < PHASES; p++) begin
      line = {line, $sformatf(" %s=%0d", phase_name(p), total[p])};
    end
    $display("%s", line);
    for (int p = 0; p < REQUIRED_PHASES; p++) begin
      if (total[p] == 0) begin
        fail($sformatf("campaign: no stop landed in phase %s", phase_name(p)));
      end
    end
    for (int direction = 0; direction < 2; direction++) begin
      name = (direction == 0) ? "down" : "up";
      $display("CAMPAIGN traffic direction=%s sent=%0d checked=%0d nrdy=%0d allowed_lost=%0d lost=%0d", name,
               direction_count(direction, -1), direction_count(direction, ST_DELIVERED),
               direction_count(direction, ST_NRDYED), direction_count(direction, ST_LOST),
               direction_count(direction, ST_QUEUED));
    end
    $display("CAMPAIGN integrity losses=%0d duplicates=%0d reorders=%0d", direction_count(0, ST_QUEUED) +
             direction_count(1, ST_QUEUED), duplicate_count, reorder_count);
    $display("CAMPAIGN allowed early_ack_bad_payload=%0d", early_bad_lost);
    $display("CAMPAIGN recovered cut_down=%0d cut_up=%0d nrdy=%0d erdy=%0d", cut_tx[HOST] + cut_rx[0] + cut_rx[1] +
             cut_rx[2] + cut_rx[3], cut_rx[HOST] + cut_tx[0] + cut_tx[1] + cut_tx[2] + cut_tx[3], nrdy_seen, erdy_seen);
    foreach (order[i]) begin
      side = order[i];
      $display("CAMPAIGN credits clock=%s full=%0d restarts=%0d settled=%0d reached_full=%0d advert_min=%0d peak_min=%0d final=%0d",
               clock_name(side), cfg_full[side], credit_sessions[side], credit_settled[side], credit_reached[side],
               credit_advert_min[side], credit_peak_min[side], credits_seen[side]);
      if (credits_seen[side] != cfg_full[side]) begin
        fail($sformatf("campaign: %s ends with %0d credits, %0d expected", clock_name(side), credits_seen[side],
                       cfg_full[side]));
      end
    end
    $display("CAMPAIGN end");
  endtask

  task automatic run_phase();
    int id;
    int side;
    int offset;
    real value;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    longint start;
    id = int'(word(0)[23:16]);
    case (id)
      // print the upstream payload rate over the steady part
      1: begin
        report_rate("payload_cycles", host_data_starts, int'(word(2)), int'(word(3)), 270.0);
      end
      // ERDY latency from the freeing edge: once the NRDY is in, free one buffer and time the ERDY
      3: begin
        side = int'(word(2));
        start = core_cycles;
        while (!(pending_entries() > 0 || core_cycles - start > 20000)) begin
          @(posedge clk_core);
        end
        offset = erdy_seen;
        free_time[side] = 0;
        free_armed[side] = 1;
        cfg_hold_credits[side] = 0;
        start = core_cycles;
        while (!(erdy_seen > offset || core_cycles - start > 20000)) begin
          @(posedge clk_core);
        end
        if (erdy_seen <= offset) begin
          fail($sformatf("no ERDY after the buffer of port %0d was freed", side));
        end else if (free_time[side] == 0) begin
          fail($sformatf("the bench saw no freeing edge on port %0d", side));
        end else begin
          value = (erdy_time - free_time[side]) / 8.0;
          erdy_trials++;
          $display("erdy trial %0d: port %0d, freed at %0t ns, ERDY HPSTART at %0t ns, %0.2f cycles", erdy_trials,
                   side, free_time[side], erdy_time, value);
          if (value > erdy_worst) begin
            erdy_worst = value;
          end
          if (value > 14.0) begin
            fail($sformatf("ERDY came %0.2f core cycles after the freeing edge of port %0d, 14 allowed", value, side));
          end
          if (value < 0.0) begin
            fail($sformatf("ERDY on port %0d came before its buffer was freed", side));
          end
        end
      end
      4: begin
        $display("FIGURE erdy_cycles %0.2f", erdy_worst);
      end
      // release held LGOODs of a port at an offset to the next record
      5: begin
        side = int'(word(2));
        offset = int'($signed(word(3)));
        if (offset >= 0) begin
          cfg_hold_lgood[side] = 0;
          core_wait(offset);
        end else begin
          fork
            begin
              core_wait(-offset);
              cfg_hold_lgood[side] = 0;
            end
          join_none
        end
      end
      // stop a PCLK as soon as a packet has been acknowledged and fully sent
      6: begin
        start = core_cycles;
        while (!(pkt_acked[word(3)] || core_cycles - start > 20000)) begin
          @(posedge clk_core);
        end
        if (!pkt_acked[word(3)]) begin
          fail($sformatf("packet %0d was never acknowledged", word(3)));
        end
        core_wait(int'(word(5)));
        stop_request[word(2)] = real'(word(4)) / 1000.0;
      end
      // stop a PCLK three words into a payload whose header the device lost
      7: begin
        start = core_cycles;
        while (!(header_stop_hit || core_cycles - start > 20000)) begin
          @(posedge clk_core);
        end
        if (!header_stop_hit) begin
          fail("the device never saw the payload of the lost header");
        end
        header_stop_hit = 0;
        stop_request[word(2)] = real'(word(4)) / 1000.0;
      end
      // stop pclk_us 200 words into an upstream payload with more packets complete behind it; the
      // packet count is counted from now when word 5 is set
      8: begin
        start = core_cycles;
        offset = (word(5) != 0) ? host_rx_data_packets : 0;
        while (!((host_rx_data_packets >= offset + int'(word(2)) && host_payload_index >= int'(word(3))) || core_cycles - start > 40000)) begin
          @(posedge clk_core);
        end
        if (host_payload_index < int'(word(3))) begin
          fail("the upstream payload to cut never came");
        end
        stop_request[HOST] = real'(word(4)) / 1000.0;
      end
      // wait for an exit request to have a value
      9: begin
        side = int'(word(2));
        start = core_cycles;
        while (!(exit_value(side) === word(3)[0] || core_cycles - start > int'(word(4)))) begin
          @(posedge clk_core);
        end
        if (exit_value(side) !== word(3)[0]) begin
          fail($sformatf("exit request of side %0d is not %0d after %0d cycles", side, word(3)[0], word(4)));
        end
      end
      // exit request must hold its value for a while
      10: begin
        side = int'(word(2));
        start = core_cycles;
        while (core_cycles - start < int'(word(4))) begin
          @(posedge clk_core);
          if (exit_value(side) !== word(3)[0]) begin
            fail($sformatf("exit request of side %0d left %0d", side, word(3)[0]));
            break;
          end
        end
      end
      // stop a PCLK a number of cycles after a packet completes at a side, its own or another
      11: begin
        side = int'(word(2));
        start = core_cycles;
        offset = (word(5) != 0) ? receptions[side] : completions[side];
        while (!(((word(5) != 0) ? receptions[side] : completions[side]) != offset || core_cycles - start > 20000)) begin
          @(posedge clk_core);
        end
        core_wait(int'(word(3)));
        stop_request[(word(6) != 0) ? int'(word(6)) - 1 : side] = real'(word(4)) / 1000.0;
      end
      // read and clearing write of a counter in one cycle
      12: begin
        core_wait(int'(word(3)));
        axi_read_write(word(2)[11:0], 32'd0, collision_before, response, write_response);
        if (response !== 2'b00 || write_response !== 2'b00) begin
          fail("read and write in one cycle answered with an error");
        end
      end
      // the events before and after the clearing write add up
      13: begin
        axi_read(word(2)[11:0], data, response);
        if (collision_before + data !== word(3)) begin
          fail($sformatf("counter at %h: %0d before the clear and %0d after it, %0d events in all", word(2),
                         collision_before, data, word(3)));
        end
        axi_write(word(2)[11:0], 32'd0, 4'hF, 0, response);
        zero_tally(word(2)[11:0]);
      end
      // read and write of one register in one cycle: the read sees the old value
      14: begin
        axi_read_write(word(2)[11:0], word(3), data, response, write_response);
        if (data !== word(4) || response !== 2'b00 || write_response !== 2'b00) begin
          fail($sformatf("read in the cycle of a write to %h gave %h, %h expected", word(2), data, word(4)));
        end
      end
      // one write and one read kept waiting for their responses while more are offered
      15: begin
        outstanding(word(2)[11:0], word(3));
      end
      // random stops in the background
      16: begin
        fork
          stopper(int'(word(2)), int'(word(3)));
        join_none
      end
      // downstream rate measured on the upstream receiver
      17: begin
        report_rate("out_payload_cycles", host_send_starts, int'(word(2)), int'(word(3)), 270.0);
      end
      // advertisements after each restart counted whole
      18: begin
        for (int s = 0; s < SIDES; s++) begin
          if (restarts[s] < int'(word(2))) begin
            fail($sformatf("side %0d restarted %0d times, %0d expected", s, restarts[s], word(2)));
          end
        end
      end
      // chip reset a number of cycles after a packet completes at a side
      19: begin
        side = int'(word(2));
        start = core_cycles;
        offset = (word(5) != 0) ? receptions[side] : completions[side];
        while (!(((word(5) != 0) ? receptions[side] : completions[side]) != offset || core_cycles - start > 20000)) begin
          @(posedge clk_core);
        end
        core_wait(int'(word(3)));
        chip_reset(real'(word(4)) / 1000.0, 0);
      end
      // wait until a port has no NRDY record pending and every host packet for it is settled
      20: begin
        side = int'(word(2));
        start = core_cycles;
        forever begin
          offset = 0;
          for (int i = 0; i < 64; i++) begin
            offset += entry_pending[side * 64 + i];
          end
          for (int i = 1; i < next_serial; i++) begin
            if (pkt_state[i] == ST_QUEUED && pkt_source[i] == HOST && pkt_target[i] == side &&
                pkt_outcome[i] != OUT_DROP_ROUTE && pkt_outcome[i] != OUT_DROP_ERROR) begin
              offset++;
            end
          end
          if (offset == 0 || core_cycles - start > int'(word(3))) begin
            break;
          end
          core_wait(16);
        end
        if (offset != 0) begin
          fail($sformatf("port %0d still has NRDY records or host packets after %0d cycles", side, word(3)));
        end
      end
      // chip reset in test mode with every clock held, a number of cycles after a packet completes
      // at a side, or at once
      21: begin
        if (word(6) == 0) begin
          side = int'(word(2));
          start = core_cycles;
          offset = (word(5) != 0) ? receptions[side] : completions[side];
          while (!(((word(5) != 0) ? receptions[side] : completions[side]) != offset || core_cycles - start > 20000)) begin
            @(posedge clk_core);
          end
          core_wait(int'(word(3)));
        end
        held_reset(real'(word(4)) / 1000.0);
      end
      // stop and restart campaign, and its report
      22: begin
        campaign(int'(word(2)), int'(word(3)), int'(word(4)), int'(word(5)), int'(word(6)), int'(word(7)));
      end
      23: begin
        campaign_report(int'(word(2)));
      end
      // chip reset with PhyStatus at the earliest edge of every PCLK
      24: begin
        earliest_status_reset(real'(word(2)) / 1000.0);
      end
      // pauses of every PCLK around the stop time, with PhyStatus early in the return
      25: begin
        pause_trials(int'(word(2)), int'(word(3)), int'(word(4)), int'(word(5)));
      end
      default: fail($sformatf("case file: unknown phase %0d", id));
    endcase
  endtask

  function automatic logic exit_value(input int side);
    if (side == HOST) begin
      return link_us_exit_req;
    end
    return dn_exit_req[side];
  endfunction

  task automatic report_rate(input string name, ref realtime starts [$], input int skip_first, input int skip_last,
                             input real limit);
    real rate;
    int first;
    int last;
    first = skip_first;
    last = starts.size() - 1 - skip_last;
    if (last - first < 4) begin
      fail($sformatf("%s: only %0d packets to measure", name, starts.size()));
      return;
    end
    rate = (starts[last] - starts[first]) / (8.0 * (last - first));
    $display("FIGURE %s %0.2f", name, rate);
    if (rate > limit) begin
      fail($sformatf("%s is %0.2f, the limit is %0.0f", name, rate, limit));
    end
  endtask

  // held packets at each idle word
  // The oldest unsent packet of each port is judged by the bench convention, not only the oldest
  // of all, since a short packet can be held beside an older one whose payload still streams.
  // The check runs a nanosecond after the host's sample, once the host has taken the word.
  bit idle_named [int];

  function automatic int host_credits_held(input realtime now);
    int count;
    count = 0;
    foreach (u_host.lcrd_times[i]) begin
      if (u_host.lcrd_times[i] <= now - 8.0 * period_ns) begin
        count++;
      end
    end
    return count - u_host.used;
  endfunction

  function automatic realtime held_from(input int serial);
    realtime complete_limit;
    realtime start_limit;
    complete_limit = pkt_complete[serial] + period_ns * (cfg_upstream_allowance + 4 + payload_words(pkt_length[serial]));
    start_limit = u_host.last_start + period_ns * (20 + payload_words(pkt_length[serial]));
    return (complete_limit > start_limit) ? complete_limit : start_limit;
  endfunction

  // A data packet passed at the host by fifteen data packets of other ports may take the
  // transmit ring for its whole payload, and no other payload streams meanwhile.
  localparam int PASS_LIMIT = 15;

  function automatic bit starved_waiting();
    foreach (upstream_complete[i]) begin
      if (!pkt_started[upstream_complete[i]] && is_data(pkt_dw0[upstream_complete[i]])
          && pkt_passed[upstream_complete[i]] >= PASS_LIMIT) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(negedge pclk_us) begin
    realtime now;
    int serial;
    int credits;
    bit [3:0] seen;
    now = $realtime;
    #1.0;
    if (cfg_idle_check && reset_done && phy_u0[HOST] === 1'b1 && u_host.rx_state == 0 && pipe_us_tx_data === '0 &&
        pipe_us_tx_datak === '0 && !starved_waiting()) begin
      credits = host_credits_held(now);
      seen = '0;
      foreach (upstream_complete[i]) begin
        serial = upstream_complete[i];
        if (credits <= 0 || pkt_source[serial] >= 4 || pkt_started[serial] || pkt_state[serial] != ST_QUEUED ||
            seen[pkt_source[serial]]) begin
          continue;
        end
        seen[pkt_source[serial]] = 1'b1;
        if (now > held_from(serial) && !idle_named.exists(serial)) begin
          idle_named[serial] = 1;
          fail($sformatf("upstream transmitter idle with packet %0d of port %0d held (%0d bytes, complete at its partition since %0t ns, previous start at %0t ns) and %0d credits held",
                         serial, pkt_source[serial], pkt_length[serial], pkt_complete[serial], u_host.last_start,
                         credits));
        end
      end
    end
  end

  // covers of the directed scenes, judged at the end of a run built with the probes; one left at
  // zero fails it
  int cover_count [string];

  // the upstream header store as the decode sees it: an entry per accepted header, in order,
  // with its payload end once known (1 good, 2 bad or cut)
  int store_end [int];
  int store_accepted = 0;
  int store_ended = 0;
  int store_released = 0;
  int store_bad_most = 0;

  function automatic int store_bad_held();
    int count;
    count = 0;
    for (int n = store_released; n < store_accepted; n++) begin
      if (store_end.exists(n) && store_end[n] == 2) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk_core) begin
    if (rst_n !== 1'b1) begin
      store_end.delete();
      store_accepted = 0;
      store_ended = 0;
      store_released = 0;
    end else if (reset_acted) begin
      if (us_core_link_fold) begin
        while (store_ended < store_accepted) begin
          store_end[store_ended] = 2;
          store_ended++;
        end
      end else if (us_core_end_now) begin
        store_end[store_ended] = us_core_end_good[us_core_end_slot] ? 1 : 2;
        store_ended++;
      end
      if (us_core_acc_now) begin
        store_accepted++;
      end
      if (us_core_rx_release) begin
        store_end.delete(store_released);
        store_released++;
      end

      // bad copies held while the decode waits for an NRDY slot, seven being the store's bound
      if (sched_route_valid && !sched_route_ready && sched_nrdy_count == 3'd4) begin
        if (store_bad_held() > store_bad_most) begin
          store_bad_most = store_bad_held();
        end
      end
    end
  end

  // replay decisions that void an entry whose first copy the host accepted without its LGOOD,
  // counted when partitions are rewound together
  bit void_accepted = 0;

  always @(posedge clk_core) begin
    int serial;
    if (reset_acted && rst_n === 1'b1) begin
      // state 4 is R_VOID, which walks the held entries
      if (us_core_replay_state == 3'd4 && us_core_walk != us_core_wr && !us_core_keep_q[us_core_walk[1:0]] &&
          !us_core_void_q[us_core_walk[1:0]]) begin
        serial = serial_of(us_core_hdr_q[us_core_walk[1:0]][95:64]);
        if (serial > 0 && serial == lgood_lost_serial[HOST]) begin
          void_accepted = 1;
        end
      end
      if (us_link_rewind != 4'd0) begin
        if (void_accepted && cover_count.exists("void_accepted_two_partitions") && $countones(us_link_rewind) >= 2) begin
          cover_count["void_accepted_two_partitions"]++;
        end
        void_accepted = 0;
      end
    end
  end

  // Walks of void decisions in the scenes below: voided entries whose first copies the host holds
  // without their LGOODs, the partitions they came from, and the hub's own entries behind the
  // first of them. The scenes name the packets whose LGOODs they have the host lose.
  int held_serials [$];
  int void_held = 0;
  bit [3:0] void_held_sources = '0;
  bit void_hub_behind = 0;

  always @(posedge clk_core) begin
    int serial;
    logic [1:0] entry;
    if (reset_acted && rst_n === 1'b1) begin
      if (us_core_replay_state == 3'd4 && us_core_walk != us_core_wr) begin
        entry = us_core_walk[1:0];
        if (us_core_keep_q[entry]) begin
          void_hub_behind = void_hub_behind || void_held > 0;
        end else if (!us_core_void_q[entry]) begin
          serial = serial_of(us_core_hdr_q[entry][95:64]);
          foreach (held_serials[i]) begin
            if (serial > 0 && serial == held_serials[i]) begin
              void_held++;
              void_held_sources[pkt_source[serial]] = 1'b1;
            end
          end
        end
      end
      if (us_link_rewind != 4'd0) begin
        if (void_held >= 2 && $countones(void_held_sources) >= 2 && cover_count.exists("void_two_accepted_two_partitions")) begin
          cover_count["void_two_accepted_two_partitions"]++;
        end
        if (void_hub_behind && cover_count.exists("void_accepted_hub_entry_behind")) begin
          cover_count["void_accepted_hub_entry_behind"]++;
        end
        void_held = 0;
        void_held_sources = '0;
        void_hub_behind = 0;
      end
    end
  end

  function automatic int scene_packet(input int source, input int target, input logic [4:0] kind, input int length,
                                      input int endpoint, input int inject);
    int serial;
    int port;
    logic [31:0] dw0;
    logic [31:0] dw1;
    serial = new_serial();
    port = (source == HOST) ? target : source;
    dw0 = {7'(8 * port + 1 + endpoint % 7), 20'd0, kind};
    if (source == HOST) begin
      dw0[5 + 4 * cfg_depth +: 4] = 4'(target + 1);
    end
    if (kind == TYPE_DP) begin
      dw1 = {16'(length), 3'd0, 1'(source != HOST), 4'(endpoint), 3'd0, 5'(serial)};
    end else begin
      dw1 = {6'd0, 5'd1, 5'(serial), 3'd0, 1'(source != HOST), 4'(endpoint), 4'd0, 4'd4};
    end
    void'(add_packet(serial, source, target, (source == HOST && kind == TYPE_DP) ? OUT_MAY_NRDY : OUT_DELIVER, dw0,
                     dw1, length, $urandom, inject));
    list_push(tx_list(source), serial);
    return serial;
  endfunction

  // The host accepts a full packet of port 1 and its LGOOD is lost, and it rejects the header
  // of port 0 behind it. A short packet of port 1, taken after that header, overwrites the first
  // payload in the transmit ring, so the replay voids all three and rewinds both partitions, and
  // the first header offered again goes out under the number that the host has accepted.
  task automatic scene_void_accepted();
    int first;
    int rejected;
    longint start;
    quiet(40000);
    cover_count["void_accepted_two_partitions"] = 0;
    first = scene_packet(1, HOST, TYPE_DP, 1024, 3, 0);
    request_lose_lgood[HOST] = first;
    start = core_cycles;
    while (!pkt_started[first] && core_cycles - start < 4000) begin
      @(posedge clk_core);
    end
    rejected = scene_packet(0, HOST, TYPE_TP, 0, 5, INJ_FAR_CRC);
    while (!(us_link_hdr_take && serial_of(us_link_hdr[95:64]) == rejected) && core_cycles - start < 4000) begin
      @(posedge clk_core);
    end
    void'(scene_packet(1, HOST, TYPE_DP, 64, 4, 0));
    quiet(20000);
  endtask

  // The host accepts full packets of ports 1 and 0 and loses both LGOODs, and it rejects the
  // header of port 2 behind them. The second payload overwrites the first in the transmit ring,
  // so the replay voids all three and rewinds three partitions, and both accepted packets must go
  // out again under their own numbers.
  task automatic scene_void_two_accepted();
    int first;
    int second;
    longint start;
    quiet(40000);
    cover_count["void_two_accepted_two_partitions"] = 0;
    first = scene_packet(1, HOST, TYPE_DP, 1024, 3, 0);
    request_lose_lgood[HOST] = first;
    start = core_cycles;
    while (!pkt_started[first] && core_cycles - start < 4000) begin
      @(posedge clk_core);
    end
    second = scene_packet(0, HOST, TYPE_DP, 1024, 4, 0);
    held_serials = '{first, second};
    while (lgood_lost_serial[HOST] != first && core_cycles - start < 8000) begin
      @(posedge clk_core);
    end
    request_lose_lgood[HOST] = second;
    while (!pkt_started[second] && core_cycles - start < 8000) begin
      @(posedge clk_core);
    end
    void'(scene_packet(2, HOST, TYPE_TP, 0, 5, INJ_FAR_CRC));
    quiet(20000);
    request_lose_lgood[HOST] = -1;
    held_serials.delete();
  endtask

  // Port 2 takes no packets, so a host packet for it is answered with NRDY. The host accepts a
  // full packet of port 1 and the NRDY behind it and loses both LGOODs, and it rejects a header
  // of port 0 behind them. A short packet of port 1 then overwrites the first payload in the
  // transmit ring, so the replay voids the partitions' packets and keeps the NRDY, which must go
  // out again under its own number, after the first packet.
  task automatic scene_void_hub_behind();
    int first;
    int rejected;
    longint start;
    quiet(40000);
    cover_count["void_accepted_hub_entry_behind"] = 0;
    cfg_hold_credits[2] = 1;
    stop_request[2] = 160.0;
    core_wait(400);
    void'(scene_packet(HOST, 2, TYPE_DP, 64, 1, 0));
    void'(scene_packet(HOST, 2, TYPE_DP, 64, 2, 0));
    core_wait(300);
    first = scene_packet(1, HOST, TYPE_DP, 1024, 3, 0);
    held_serials = '{first};
    request_lose_lgood[HOST] = first;
    start = core_cycles;
    while (!pkt_started[first] && core_cycles - start < 4000) begin
      @(posedge clk_core);
    end
    request_lose_hub_lgood[HOST] = 1;
    void'(scene_packet(HOST, 2, TYPE_DP, 64, 3, 0));
    while (!(us_link_hdr_take && us_link_hdr[4:0] == TYPE_TP && us_link_hdr[35:32] == SUB_NRDY) &&
           core_cycles - start < 4000) begin
      @(posedge clk_core);
    end
    rejected = scene_packet(0, HOST, TYPE_TP, 0, 5, INJ_FAR_CRC);
    while (!(us_link_hdr_take && serial_of(us_link_hdr[95:64]) == rejected) && core_cycles - start < 4000) begin
      @(posedge clk_core);
    end
    void'(scene_packet(1, HOST, TYPE_DP, 64, 4, 0));
    core_wait(2000);
    request_lose_hub_lgood[HOST] = 0;
    cfg_hold_credits[2] = 0;
    quiet(40000);
    request_lose_lgood[HOST] = -1;
    held_serials.delete();
  endtask

  // Port 2 gives no credits and the host holds its LGOODs, so the upstream header buffer fills
  // with NRDYs. A packet for port 2 then comes seven times with a bad payload, each copy on the
  // one credit of the first, and then clean. The copies sent again are the packet answered with
  // NRDY, so they take no NRDY slot and get no second NRDY. The host sends three more packets on
  // its other credits.
  task automatic scene_bad_copies();
    longint start;
    int bad;
    quiet(40000);
    cfg_hold_credits[2] = 1;
    stop_request[2] = 160.0;
    core_wait(400);
    cfg_hold_lgood[HOST] = 1;
    void'(scene_packet(HOST, 2, TYPE_DP, 64, 1, 0));
    void'(scene_packet(HOST, 2, TYPE_DP, 64, 2, 0));
    core_wait(300);
    for (int endpoint = 3; endpoint < 7; endpoint++) begin
      void'(scene_packet(HOST, 2, TYPE_DP, 64, endpoint, 0));
    end
    start = core_cycles;
    while (us_core_used != 3'd4 && core_cycles - start < 4000) begin
      @(posedge clk_core);
    end
    request_bad_copies[HOST] = 6;
    bad = scene_packet(HOST, 2, TYPE_DP, 64, 7, INJ_PAYLOAD_CRC);
    for (int endpoint = 8; endpoint < 11; endpoint++) begin
      void'(scene_packet(HOST, 2, TYPE_DP, 64, endpoint, 0));
    end
    start = core_cycles;
    while (request_bad_copies[HOST] != 0 && core_cycles - start < 8000) begin
      @(posedge clk_core);
    end
    core_wait(1000);
    $display("bad copies scene: most bad copies held while the decode waited %0d, header store entries %0d",
             store_bad_most, store_accepted - store_released);
    cfg_hold_lgood[HOST] = 0;
    cfg_hold_credits[2] = 0;
    quiet(40000);
    if (pkt_nrdys[bad] != 1) begin
      fail($sformatf("packet %0d, sent %0d times, was answered with %0d NRDYs, want 1", bad, pkt_resent[bad] + 1,
                     pkt_nrdys[bad]));
    end
  endtask

  // upstream idle scenes
  // first core cycle at which a packet is held by the bench convention, or 0 if it starts first
  task automatic wait_held(input int serial, input int limit, output realtime held);
    longint start;
    held = 0;
    start = core_cycles;
    while (!pkt_started[serial] && core_cycles - start < limit) begin
      @(posedge clk_core);
      if (pkt_complete[serial] != 0 && $realtime > held_from(serial)) begin
        held = $realtime;
        break;
      end
    end
  endtask

  // core cycle at which the host has each watched header whole
  int watched [$];
  realtime start_seen [int];

  always @(posedge clk_core) begin
    foreach (watched[i]) begin
      if (pkt_started[watched[i]] && !start_seen.exists(watched[i])) begin
        start_seen[watched[i]] = $realtime;
      end
    end
  end

  task automatic wait_started(input int serial, input int limit);
    longint start;
    start = core_cycles;
    while (!start_seen.exists(serial) && core_cycles - start < limit) begin
      @(posedge clk_core);
    end
    if (!start_seen.exists(serial)) begin
      fail($sformatf("packet %0d never reached the host", serial));
      start_seen[serial] = 0;
    end
  endtask

  // A 739-byte packet of port 2 becomes complete at its partition just after the host starts a
  // full packet of its own. Three header packets of port 0 go out meanwhile, so their LGOODs come
  // only after the host's packet, and the header buffer holds them with port 2's entry while its
  // payload streams into the ring. A fourth header packet of port 0 then reaches the top, with
  // the last credit held.
  task automatic scene_upstream_idle_header();
    int streamed;
    int host_packet;
    int headers [4];
    bit taken;
    realtime held;
    longint start;
    quiet(40000);
    cfg_idle_check = 1;
    cover_count["upstream_idle_header_buffer_full"] = 0;

    streamed = scene_packet(2, HOST, TYPE_DP, 739, 4, 0);
    start = core_cycles;
    while (!pkt_sent[streamed] && core_cycles - start < 2000) begin
      @(posedge clk_core);
    end
    core_wait(150);
    host_packet = scene_packet(HOST, 3, TYPE_DP, 1024, 5, 0);
    while (!pkt_sent[host_packet] && core_cycles - start < 2000) begin
      @(posedge clk_core);
    end
    for (int index = 0; index < 3; index++) begin
      headers[index] = scene_packet(0, HOST, TYPE_TP, 0, 6 + index, 0);
    end

    // the fourth header reaches the top once the other three and port 2's header are taken
    taken = 0;
    while (!(pkt_started[headers[2]] && taken) && core_cycles - start < 4000) begin
      taken = taken || (us_view ? us_link_hdr_take && serial_of(us_link_hdr[95:64]) == streamed :
                        pkt_complete[streamed] != 0);
      @(posedge clk_core);
    end
    core_wait(8);
    headers[3] = scene_packet(0, HOST, TYPE_TP, 0, 9, 0);
    watched = '{headers[3], streamed};
    start = core_cycles;
    while (pkt_complete[headers[3]] == 0 && core_cycles - start < 4000) begin
      @(posedge clk_core);
    end
    core_wait(cfg_upstream_allowance + 4);
    if (us_core_used == 3'd4) begin
      cover_count["upstream_idle_header_buffer_full"]++;
    end
    for (int index = 0; index < 3; index++) begin
      if (!pkt_started[headers[index]] || pkt_host_ack[headers[index]] != 0) begin
        fail($sformatf("upstream idle header scene: packet %0d of port 0 not sent, or acknowledged, %0d cycles after packet %0d was complete",
                       headers[index], cfg_upstream_allowance + 4, headers[3]));
      end
    end
    if (host_credits_held($realtime) + int'(pkt_started[headers[3]]) != 1) begin
      fail($sformatf("upstream idle header scene: %0d credits held %0d cycles after packet %0d was complete, 1 expected",
                     host_credits_held($realtime), cfg_upstream_allowance + 4, headers[3]));
    end
    wait_held(headers[3], 4000, held);

    // with nothing else to send, the held header goes out before a payload that was not yet whole
    wait_started(headers[3], 4000);
    wait_started(streamed, 4000);
    $display("upstream idle header scene: packet %0d complete at %0t ns, held from %0t ns, started at %0t ns; packet %0d complete at %0t ns, started at %0t ns",
             headers[3], pkt_complete[headers[3]], held, start_seen[headers[3]], streamed, pkt_complete[streamed],
             start_seen[streamed]);
    if (held != 0 && start_seen[streamed] > held && start_seen[streamed] < start_seen[headers[3]]) begin
      fail($sformatf("packet %0d of port 2 started at %0t ns, ahead of packet %0d of port 0, held since %0t ns",
                     streamed, start_seen[streamed], headers[3], held));
    end
    quiet(40000);
    cfg_idle_check = 0;
  endtask

  // A short data packet of port 1 reaches the top just after a full payload of port 0 has
  // started to stream into the transmit ring, with every credit held.
  task automatic scene_upstream_idle_stream();
    int first;
    int short_packet;
    realtime held;
    longint start;
    quiet(40000);
    cfg_idle_check = 1;
    cover_count["upstream_idle_stream_taken"] = 0;

    first = scene_packet(0, HOST, TYPE_DP, 1024, 3, 0);
    start = core_cycles;
    while (!(us_view ? us_link_hdr_take && serial_of(us_link_hdr[95:64]) == first : pkt_complete[first] != 0) &&
           core_cycles - start < 2000) begin
      @(posedge clk_core);
    end
    if (us_link_hdr_take && serial_of(us_link_hdr[95:64]) == first) begin
      cover_count["upstream_idle_stream_taken"]++;
    end
    if (!us_view) begin
      core_wait(8);
    end
    short_packet = scene_packet(1, HOST, TYPE_DP, 4, 4, 0);
    watched = '{first, short_packet};
    wait_held(short_packet, 4000, held);
    wait_started(short_packet, 4000);
    wait_started(first, 4000);
    $display("upstream idle stream scene: packet %0d complete at %0t ns, held from %0t ns, started at %0t ns; packet %0d started at %0t ns",
             short_packet, pkt_complete[short_packet], held, start_seen[short_packet], first, start_seen[first]);
    quiet(40000);
    cfg_idle_check = 0;
  endtask

  // Port 2's device sends a 920-byte packet, and port 0's device a packet that reaches the top
  // while that payload streams or once it is whole. Three header packets of port 1 follow and
  // reach the host just ahead of the 920-byte packet. The host starts a full packet of its own as
  // the first of the four reaches it, so its LGOODs and LCRDs for them wait behind that packet
  // while every entry of the header buffer is taken. Port 2's device sends a packet shorter than
  // port 0's 440 cycles after the 920-byte packet, and each delay counts from that packet too.
  task automatic scene_upstream_idle_entries(input int held_length, input int next_length, input int held_delay,
                                             input int header_delay);
    int first;
    int held_packet;
    int next_packet;
    int host_packet;
    int headers [3];
    int waiting;
    bit behind;
    realtime arrival;
    realtime host_start;
    realtime host_end;
    longint start;
    quiet(40000);
    cfg_idle_check = 1;

    first = scene_packet(2, HOST, TYPE_DP, 920, 4, 0);
    core_wait(held_delay);
    held_packet = scene_packet(0, HOST, TYPE_DP, held_length, 3, 0);
    core_wait(header_delay - held_delay);
    for (int index = 0; index < 3; index++) begin
      headers[index] = scene_packet(1, HOST, TYPE_TP, 0, 6 + index, 0);
    end
    arrival = u_host.last_start;
    core_wait(440 - header_delay);
    next_packet = scene_packet(2, HOST, TYPE_DP, next_length, 5, 0);
    watched = '{first, held_packet, next_packet};

    // the host's packet starts as the first of the hub's packets reaches it
    start = core_cycles;
    while (u_host.last_start == arrival && core_cycles - start < 2000) begin
      @(posedge clk_core);
    end
    host_packet = scene_packet(HOST, 3, TYPE_DP, 1024, 5, 0);
    while (!pkt_sent[host_packet] && core_cycles - start < 2100) begin
      @(posedge clk_core);
    end
    host_start = $realtime;

    // every entry waits for an LGOOD while the host's packet is on the wire
    waiting = 0;
    while (pkt_sent[host_packet] && u_host.current_serial == host_packet && u_host.current_kind != 0 &&
           core_cycles - start < 3000) begin
      if (us_core_used == 3'd4) begin
        waiting++;
      end
      @(posedge clk_core);
    end
    host_end = $realtime;
    if (waiting > 0) begin
      cover_count["upstream_idle_entries_four_waiting"]++;
    end
    behind = pkt_started[first];
    foreach (headers[i]) begin
      behind = behind && pkt_started[headers[i]] && pkt_host_ack[headers[i]] == 0;
    end
    if (behind) begin
      cover_count["upstream_idle_entries_behind_host"]++;
    end

    wait_started(held_packet, 8000);
    wait_started(next_packet, 8000);
    $display("upstream idle entries scene: host packet from %0t ns to %0t ns, every entry waiting for %0d cycles; packet %0d of port 0 (%0d bytes) complete at %0t ns, started at %0t ns; packet %0d of port 2 (%0d bytes) complete at %0t ns, started at %0t ns",
             host_start, host_end, waiting, held_packet, held_length, pkt_complete[held_packet],
             start_seen[held_packet], next_packet, next_length, pkt_complete[next_packet], start_seen[next_packet]);
    quiet(40000);
    cfg_idle_check = 0;
  endtask

  // Port 0's packet has 256, 101, 86 or 52 payload words. The headers are sent 420 to 440 cycles
  // after the 920-byte packet, so that they reach the host just ahead of it.
  task automatic upstream_idle_entries();
    int held_lengths [4] = '{1024, 404, 344, 208};
    int next_lengths [4] = '{600, 360, 300, 192};
    int held_delays [4] = '{0, 360, 380, 400};
    int header_delays [3] = '{420, 430, 440};
    cover_count["upstream_idle_entries_four_waiting"] = 0;
    cover_count["upstream_idle_entries_behind_host"] = 0;
    foreach (header_delays[timing]) begin
      foreach (held_lengths[variant]) begin
        scene_upstream_idle_entries(held_lengths[variant], next_lengths[variant], held_delays[variant],
                                    header_delays[timing]);
      end
    end
  endtask

  // passes allowed to a long upstream packet, and the cycles it may wait once complete at its
  // partition
  localparam int MAX_PASSED = 18;
  localparam int LONG_LIMIT = 20000;

  // each other port's device keeps two data packets of 64 to 600 bytes queued
  task automatic feed_upstream(input int skipped);
    for (int port = 0; port < 4; port++) begin
      while (port != skipped && list_size(tx_list(port)) < 2) begin
        void'(scene_packet(port, HOST, TYPE_DP, 64 + $urandom_range(536), $urandom_range(15), 0));
      end
    end
  endtask

  // One port's device sends a 1,024-byte packet while the other three send shorter ones as fast as
  // their links and partitions take them. The host frees each receive entry at once.
  task automatic scene_upstream_long(input int port);
    int first;
    int long_packet;
    int passed;
    int release_min;
    int release_max;
    longint start;
    quiet(40000);
    release_min = cfg_release_min[HOST];
    release_max = cfg_release_max[HOST];
    cfg_release_min[HOST] = 0;
    cfg_release_max[HOST] = 0;
    first = next_serial;

    // the others' traffic runs a while before the long packet and until it starts
    start = core_cycles;
    while (core_cycles - start < 1000) begin
      feed_upstream(port);
      @(posedge clk_core);
    end
    long_packet = scene_packet(port, HOST, TYPE_DP, 1024, 1, 0);
    while (pkt_complete[long_packet] == 0 && core_cycles - start < 3000) begin
      feed_upstream(port);
      @(posedge clk_core);
    end
    start = core_cycles;
    while (!pkt_started[long_packet] && core_cycles - start < LONG_LIMIT) begin
      feed_upstream(port);
      @(posedge clk_core);
    end

    // packets of the other ports, complete after it, that reached the host first
    passed = 0;
    for (int serial = first; serial < next_serial; serial++) begin
      if (pkt_source[serial] < 4 && pkt_source[serial] != port && is_data(pkt_dw0[serial]) && pkt_started[serial] &&
          pkt_complete[serial] > pkt_complete[long_packet]) begin
        passed++;
      end
    end
    $display("FIGURE upstream_long_passed %0d", passed);
    $display("upstream long scene: packet %0d of port %0d complete at %0t ns, %0s after %0d cycles, passed by %0d data packets of other ports",
             long_packet, port, pkt_complete[long_packet], pkt_started[long_packet] ? "started" : "not started",
             core_cycles - start, passed);
    if (!pkt_started[long_packet]) begin
      fail($sformatf("packet %0d of port %0d (1024 bytes) did not reach the host within %0d cycles of being complete at its partition, while %0d data packets of other ports complete after it did",
                     long_packet, port, LONG_LIMIT, passed));
    end else if (passed > MAX_PASSED) begin
      fail($sformatf("packet %0d of port %0d (1024 bytes) reached the host after %0d data packets of other ports that were complete after it, %0d allowed",
                     long_packet, port, passed, MAX_PASSED));
    end

    quiet(40000);
    cfg_release_min[HOST] = release_min;
    cfg_release_max[HOST] = release_max;
  endtask

  // a second request while a response waits is not taken
  task automatic outstanding(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic [1:0] response;
    int waited;

    // first write, its response left waiting
    axi_edge();
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    for (waited = 0; (awvalid || wvalid) && waited < 1000; waited++) begin
      axi_edge();
      if (awvalid && awready_s === 1'b1) begin
        awvalid = 1'b0;
      end
      if (wvalid && wready_s === 1'b1) begin
        wvalid = 1'b0;
      end
    end
    for (waited = 0; bvalid_s !== 1'b1 && waited < 1000; waited++) begin
      axi_edge();
    end

    // a second write offered meanwhile
    awaddr = address;
    awvalid = 1'b1;
    wdata = ~data;
    wvalid = 1'b1;
    repeat (8) begin
      axi_edge();
      if (awvalid && awready_s === 1'b1) begin
        fail("a write address was taken while the previous write response waited");
        awvalid = 1'b0;
      end
      if (wvalid && wready_s === 1'b1) begin
        wvalid = 1'b0;
      end
    end
    axi_write_response(response);
    for (waited = 0; (awvalid || wvalid) && waited < 1000; waited++) begin
      axi_edge();
      if (awvalid && awready_s === 1'b1) begin
        awvalid = 1'b0;
      end
      if (wvalid && wready_s === 1'b1) begin
        wvalid = 1'b0;
      end
    end
    axi_write_response(response);
    axi_read(address, value, response);
    if (value !== ~data) begin
      fail($sformatf("write offered behind a waiting response left %h, %h expected", value, ~data));
    end

    // first read, its data left waiting, and a second read offered meanwhile
    axi_edge();
    araddr = address;
    arvalid = 1'b1;
    for (waited = 0; arvalid && waited < 1000; waited++) begin
      axi_edge();
      if (arvalid && arready_s === 1'b1) begin
        arvalid = 1'b0;
      end
    end
    for (waited = 0; rvalid_s !== 1'b1 && waited < 1000; waited++) begin
      axi_edge();
    end
    arvalid = 1'b1;
    repeat (8) begin
      axi_edge();
      if (arvalid && arready_s === 1'b1) begin
        fail("a read address was taken while the previous read data waited");
        arvalid = 1'b0;
      end
    end
    axi_read_data(value, response);
    if (value !== ~data) begin
      fail($sformatf("first read behind a second request gave %h, %h expected", value, ~data));
    end
    for (waited = 0; arvalid && waited < 1000; waited++) begin
      axi_edge();
      if (arvalid && arready_s === 1'b1) begin
        arvalid = 1'b0;
      end
    end
    axi_read_data(value, response);
    if (value !== ~data) begin
      fail($sformatf("second read gave %h, %h expected", value, ~data));
    end
  endtask

  // Directed restarts: link training at its shortest time out of U0, and the far end's
  // advertisement aimed one cycle before, at and one cycle after the release of each port reset
  // repeater. A release before the far end's first U0 cycle leaves that cycle as the earliest
  // legal one, and the advertisement goes there.
  localparam int AIM_U1 = 0;
  localparam int AIM_U2 = 1;
  localparam int AIM_STOP = 2;

  int aim_cover [3][2][2][3];
  int aim_first_u0 = 0;
  int aim_release = 0;
  int aim_cases = 0;
  int aim_status_misses = 0;
  bit aim_ran = 0;

  function automatic string aim_name(input int kind, input int who, input int repeater, input int offset);
    string side_name [2] = '{"host", "device"};
    string kind_name [3] = '{"u1", "u2", "stop"};
    string offset_name [3] = '{"before", "at", "after"};
    return $sformatf("advert_%s_%s_repeat%0d_%s", side_name[who], kind_name[kind], repeater, offset_name[offset + 1]);
  endfunction

  // a header the hub can send to the far end only after taking its advertisement
  function automatic int aim_packet(input int side);
    int serial;
    int port;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [19:0] route;
    serial = new_serial();
    if (side == HOST) begin
      port = $urandom_range(3);
      dw0 = {7'(8 * port + 1 + $urandom_range(6)), 20'd0, TYPE_TP};
      dw1 = {6'd0, 5'd1, 5'($urandom), 3'd0, 1'b1, 4'($urandom_range(15)), 4'd0, 4'd4};
      void'(add_packet(serial, port, HOST, OUT_DELIVER, dw0, dw1, 0, $urandom, 0));
      list_push(tx_list(port), serial);
    end else begin
      route = 20'($urandom);
      route[4 * cfg_depth +: 4] = 4'(side + 1);
      dw0 = {7'(8 * side + 1 + $urandom_range(6)), route, TYPE_TP};
      dw1 = {6'd0, 5'd1, 5'($urandom), 3'd0, 1'b0, 4'($urandom_range(15)), 4'd0, 4'd7};
      void'(add_packet(serial, HOST, side, OUT_DELIVER, dw0, dw1, 0, $urandom, 0));
      list_push(tx_list(HOST), serial);
    end
    return serial;
  endfunction

  task automatic wait_delivered(input int serial, input int limit);
    longint start;
    start = core_cycles;
    while (pkt_state[serial] == ST_QUEUED && core_cycles - start < limit) begin
      @(posedge clk_core);
    end
  endtask

  task automatic directed_restart(input int kind, input int who, input int side, input int repeater,
                                  input int offset);
    string name;
    int serial;
    int restarts_before;
    int first_u0;
    int release_cycle;
    int advert;
    int target;
    longint start;
    logic [31:0] status;
    logic [3:0] field;
    logic [1:0] response;
    name = aim_name(kind, who, repeater, offset);
    quiet(20000);

    // out of U0, back at the shortest time, with the advertisement armed for the return
    train_shortest[side] = 1;
    auto_exit[side] = 0;
    aim_repeater[side] = repeater;
    aim_offset[side] = offset;
    aim_armed[side] = 1;
    restarts_before = restart_serial[side];
    if (kind == AIM_STOP) begin
      stop_request[side] = 160.0 + $urandom_range(200);
    end else begin
      lp_clock_stop[side] = 0;
      lp_request[side] = (kind == AIM_U1) ? 1 : 2;
      start = core_cycles;
      while (restart_serial[side] == restarts_before && core_cycles - start < 200) begin
        @(posedge clk_core);
      end
      lp_request[side] = 0;
    end
    serial = aim_packet(side);

    // restarted as it left U0, the port reads up while the link is still in U1 or U2
    if (kind != AIM_STOP) begin
      core_wait(60);
      axi_read(12'h008, status, response);
      field = (side == HOST) ? status[31:28] : status[8 * side +: 4];
      if (response !== 2'b00 || field[2:0] !== {2'(kind + 1), 1'b1}) begin
        aim_status_misses++;
        if (aim_status_misses == 1) begin
          fail($sformatf("%s: PORT_STATUS %h (response %b) in U%0d, the port up expected", name, status, response,
                         kind + 1));
        end
      end
    end

    // the advertisement and the aimed repeater's release, in the far end's cycles
    start = core_cycles;
    while (!(restart_serial[side] != restarts_before && restart_advert[side] >= 0 && restart_release[side][repeater] >= 0) &&
           core_cycles - start < 4000) begin
      @(posedge clk_core);
    end
    train_shortest[side] = 0;
    auto_exit[side] = 1;
    aim_armed[side] = 0;
    first_u0 = restart_u0[side];
    release_cycle = restart_release[side][repeater];
    advert = restart_advert[side];
    if (restart_serial[side] == restarts_before || advert < 0 || release_cycle < 0) begin
      fail($sformatf("%s: no restart with an advertisement and a release (first U0 cycle %0d, release %0d, advertisement %0d)",
                     name, first_u0, release_cycle, advert));
      return;
    end
    target = release_cycle + offset;
    if (target < first_u0) begin
      target = first_u0;
      aim_first_u0++;
      if (release_cycle >= first_u0) begin
        fail($sformatf("%s: repeater %0d released in cycle %0d, not before the far end's first U0 cycle %0d", name,
                       repeater, release_cycle, first_u0));
      end
    end else begin
      aim_release++;
    end
    note($sformatf("%s: first U0 cycle %0d, release %0d, advertisement %0d, aimed at %0d", name, first_u0,
                   release_cycle, advert, target));
    if (advert == target) begin
      aim_cover[kind][who][repeater][offset + 1]++;
    end

    // the hub sends the held header only once it has taken the advertisement
    wait_delivered(serial, 2000);
    if (pkt_state[serial] == ST_QUEUED) begin
      fail($sformatf("%s: advertisement in cycle %0d (release %0d, first U0 cycle %0d) not taken, packet %0d still held",
                     name, advert, release_cycle, first_u0, serial));

      // a restart with the advertisement after the release frees the link for the next case
      aim_repeater[side] = 1;
      aim_offset[side] = 1;
      aim_armed[side] = 1;
      stop_request[side] = 200.0;
      wait_delivered(serial, 4000);
      aim_armed[side] = 0;
    end
  endtask

  task automatic directed_restarts();
    int side;
    aim_ran = 1;
    foreach (aim_cover[kind, who, repeater, offset]) begin
      aim_cover[kind][who][repeater][offset] = 0;
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int who = 0; who < 2; who++) begin
        for (int repeater = 0; repeater < 2; repeater++) begin
          for (int offset = -1; offset <= 1; offset++) begin
            side = (who == 0) ? HOST : aim_cases % 4;
            aim_cases++;
            for (int attempt = 0; attempt < 3 && aim_cover[kind][who][repeater][offset + 1] == 0 && errors < 40;
                 attempt++) begin
              directed_restart(kind, who, side, repeater, offset);
            end
          end
        end
      end
    end
  endtask

  // covers of the directed restarts, and the release figures of the run
  function automatic void aim_report();
    for (int kind = 0; kind < 3; kind++) begin
      for (int who = 0; who < 2; who++) begin
        for (int repeater = 0; repeater < 2; repeater++) begin
          for (int offset = -1; offset <= 1; offset++) begin
            $display("COVER %s %0d", aim_name(kind, who, repeater, offset), aim_cover[kind][who][repeater][offset + 1]);
            if (aim_cover[kind][who][repeater][offset + 1] == 0) begin
              fail($sformatf("cover %s never reached", aim_name(kind, who, repeater, offset)));
            end
          end
        end
      end
    end
    $display("directed restarts: %0d aimed at the first U0 cycle after the release, %0d at the release", aim_first_u0,
             aim_release);
    $display("release %0d to %0d cycles after a move out of U0", leave_release_min, leave_release_max);
    if (aim_status_misses > 1) begin
      $display("%0d directed restarts with the port down in U1 or U2", aim_status_misses);
    end
    $display("FIGURE release_margin_cycles %0d", release_margin_min);
    $display("FIGURE leave_to_release_cycles %0d", leave_release_max);
  endfunction

  // verdict
  task automatic finish_run();
    final_check();
    if (aim_ran) begin
      aim_report();
    end
    for (int s = 0; s < SIDES; s++) begin
      if (late_release_count[s] + status_release_count[s] + leave_release_count[s] > 1) begin
        $display("side %0d: %0d returns to U0 with the port still in reset, %0d releases off their time after PhyStatus, %0d late after a move out of U0",
                 s, late_release_count[s], status_release_count[s], leave_release_count[s]);
      end
    end
    if (lost_count != 0) begin
      $display("%0d packets lost to chip resets", lost_count);
    end
    if (!us_view && cover_count.num() != 0) begin
      $display("covers of the directed scenes left out: no probe is bound into the upstream link");
    end else begin
      foreach (cover_count[name]) begin
        $display("COVER %s %0d", name, cover_count[name]);
        if (cover_count[name] == 0) begin
          fail($sformatf("cover %s never reached", name));
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(1000.0 * limit_us);
    fail($sformatf("watchdog: the run did not end within %0d us (record %0d)", limit_us, record));
    $display("BENCH FAIL");
    $finish;
  end

  // sequencer
  initial begin
    string test;
    string path;
    bit scene_only;
    int op;
    int seed;
    int long_port;
    $timeformat(-9, 1, "", 0);
    reset_scoreboard();
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = 32'd0;
    end
    for (int s = 0; s < SIDES; s++) begin
      error_base[s] = 0;
    end
    test = "random";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("verbose=%d", verbose));

    // the upstream runs are scenes of the bench alone, with no case file
    scene_only = test == "upstream_idle_header" || test == "upstream_idle_stream" || test == "upstream_idle_entries" ||
                 test == "upstream_long";
    if (!scene_only) begin
      path = {"tests/cases/", test, ".hex"};
      $readmemh(path, case_words);
      if (case_words[0][31:24] == 8'd0 && case_words[8][31:24] == 8'd0) begin
        fail($sformatf("case file %s is missing or empty", path));
        finish_run();
      end
    end

    // packets made while running take serials above those of the case file
    for (int i = 0; i < CASE_WORDS; i += 8) begin
      if (case_words[i][31:24] == 8'(OP_PACKET) && int'(case_words[i + 4]) >= next_serial) begin
        next_serial = int'(case_words[i + 4]) + 1;
      end
    end

    // reset at its minimum length from whatever state the design starts in; the
    // falling edge comes before any clock edge, as at power-up, whatever value a
    // random start gave rst_n
    // A two-state start can leave a synchronizer's output low with no falling edge, and the
    // flops behind it then keep their random values until the first clock edge, which a
    // real asynchronous reset never does. Test mode carries rst_n to every reset net at
    // once, so that each sees this falling edge, and is left before the first clock edge.
    test_mode = 1'b1;
    rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    #0.5;
    test_mode = 1'b0;
    #100.0;
    reset_acted = 1;
    reset_done = 1;
    rst_n = 1'b1;

    // The deferral run starts with the directed restarts, once every link is in U0. They are aimed
    // at the port resets' releases, so a build without the probes leaves them out.
    if (test == "deferral" && reset_view_all()) begin
      for (int s = 0; s < SIDES; s++) begin
        wait (phy_u0[s] === 1'b1);
      end
      directed_restarts();
    end else if (test == "deferral") begin
      $display("directed restarts left out: no probe is bound into the port resets");
    end

    forever begin
      op = int'(word(0)[31:24]);
      if (word(1) != 0) begin
        core_wait(word(1));
      end
      case (op)
        OP_END: break;
        OP_PACKET: run_packet();
        OP_WAIT: begin
        end
        OP_QUIET: quiet(int'(word(2)));
        OP_WRITE: run_write();
        OP_READ: run_read();
        OP_CONFIG: run_config();
        OP_LINK: run_link();
        OP_STOP: run_stop();
        OP_PHASE: run_phase();
        OP_COUNTERS: check_counters(word(0)[23:16] != 0);
        OP_RESET: run_reset();
        default: fail($sformatf("case file: unknown operation %0d at record %0d", op, record));
      endcase
      record++;
      if (errors >= 40) begin
        break;
      end
    end
    // directed scenes after the case file
    if (test == "errors" && errors < 40) begin
      scene_void_accepted();
      scene_void_two_accepted();
      scene_void_hub_behind();
    end
    if (test == "review" && errors < 40) begin
      scene_bad_copies();
    end
    if (scene_only) begin
      for (int s = 0; s < SIDES; s++) begin
        wait (phy_u0[s] === 1'b1);
      end
      if (test == "upstream_idle_header") begin
        scene_upstream_idle_header();
      end else if (test == "upstream_idle_entries") begin
        upstream_idle_entries();
      end else if (test == "upstream_long") begin
        void'($value$plusargs("long_port=%d", long_port));
        scene_upstream_long(long_port);
      end else begin
        scene_upstream_idle_stream();
      end
    end
    finish_run();
  end

endmodule
