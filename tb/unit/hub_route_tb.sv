module hub_route_tb;
  import hub_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  cfg_port_enable;
  logic [2:0]  cfg_hub_depth;
  logic        dn_hdr_valid;
  logic        dn_hdr_ready;
  logic [95:0] dn_hdr;
  logic        route_valid;
  logic        route_ready;
  logic [95:0] route_header;
  logic [1:0]  route_port;
  logic        route_payload;
  logic        route_drop;
  logic        drop_event;

  always #4 clk = ~clk;

  hub_route dut (.*);

  typedef struct packed {
    logic [95:0] header;
    logic [1:0]  port;
    logic        payload;
    logic        drop;
  } expect_t;

  expect_t expected [$];
  int      errors = 0;
  int      checked = 0;
  int      drops_expected = 0;
  int      drops_seen = 0;

  // reference decode
  function automatic expect_t decode(input logic [95:0] header, input logic [2:0] depth,
                                     input logic [3:0] enable);
    expect_t result;
    int      tier_value;
    logic [4:0] header_type;
    header_type = header[4:0];
    tier_value = (depth <= 3'd4) ? int'(header[5 + 4 * depth +: 4]) : 0;
    result.header = header;
    result.payload = header_type == TYPE_DP;
    result.port = 2'(tier_value - 1);
    result.drop = header_type == TYPE_LMP || header_type == TYPE_ITP || tier_value < 1
                  || tier_value > 4 || !enable[2'(tier_value - 1)];
    return result;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (drop_event) begin
        drops_seen++;
      end
      if (route_valid && route_ready) begin
        expect_t got;
        expect_t want;
        got = '{route_header, route_port, route_payload, route_drop};
        if (expected.size() == 0) begin
          $display("ERROR: unexpected header %h", route_header);
          errors++;
        end else begin
          want = expected.pop_front();
          checked++;
          if (got.header != want.header || got.payload != want.payload || got.drop != want.drop
              || (!want.drop && got.port != want.port)) begin
            $display("ERROR: header %h got port %0d payload %0d drop %0d, want port %0d payload %0d drop %0d",
                     want.header, got.port, got.payload, got.drop, want.port, want.payload, want.drop);
            errors++;
          end
        end
      end
      if (dn_hdr_valid && dn_hdr_ready) begin
        expect_t e;
        e = decode(dn_hdr, cfg_hub_depth, cfg_port_enable);
        expected.push_back(e);
        if (e.drop) begin
          drops_expected++;
        end
      end
    end
  end

  // the header offered in the cycle just ended was taken
  logic taken_last = 1'b0;

  always @(posedge clk) begin
    taken_last <= dn_hdr_valid && dn_hdr_ready;
  end

  initial begin
    logic [4:0] types [5];
    types = '{TYPE_LMP, TYPE_TP, TYPE_DP, TYPE_ITP, 5'h10};
    cfg_port_enable = 4'hF;
    cfg_hub_depth = 3'd0;
    dn_hdr_valid = 1'b0;
    dn_hdr = '0;
    route_ready = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // every depth, tier value, type and enable pattern, with random stalls on both sides
    for (int depth = 0; depth < 8; depth++) begin
      for (int enable = 0; enable < 16; enable++) begin
        @(negedge clk);
        cfg_hub_depth = 3'(depth);
        cfg_port_enable = 4'(enable);
        for (int value = 0; value < 16; value++) begin
          for (int t = 0; t < 5; t++) begin
            logic [95:0] header;
            header = {$urandom, $urandom, $urandom};
            header[4:0] = types[t];
            if (depth <= 4) begin
              header[5 + 4 * depth +: 4] = 4'(value);
            end
            dn_hdr = header;
            dn_hdr_valid = 1'b1;
            do begin
              route_ready = ($urandom % 4) != 0;
              @(negedge clk);
            end while (!taken_last);
            dn_hdr_valid = 1'b0;
            if (($urandom % 3) == 0) begin
              route_ready = 1'b1;
              @(negedge clk);
            end
          end
        end
        // drain before the configuration moves
        route_ready = 1'b1;
        while (expected.size() != 0) begin
          @(negedge clk);
        end
      end
    end

    // full rate
    cfg_hub_depth = 3'd2;
    cfg_port_enable = 4'hF;
    route_ready = 1'b1;
    for (int i = 0; i < 64; i++) begin
      logic [95:0] header;
      header = {$urandom, $urandom, $urandom};
      header[4:0] = TYPE_TP;
      header[5 + 4 * 2 +: 4] = 4'(1 + (i % 4));
      dn_hdr = header;
      dn_hdr_valid = 1'b1;
      #1;
      if (!dn_hdr_ready) begin
        $display("ERROR: header not taken at full rate in cycle %0d", i);
        errors++;
      end
      @(negedge clk);
    end
    dn_hdr_valid = 1'b0;
    repeat (4) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d headers never left", expected.size());
      errors++;
    end
    if (drops_seen != drops_expected) begin
      $display("ERROR: %0d drop events, want %0d", drops_seen, drops_expected);
      errors++;
    end
    $display("hub_route_tb: %0d headers checked, %0d drops", checked, drops_seen);
    if (errors == 0) begin
      $display("PASS hub_route_tb");
    end else begin
      $display("FAIL hub_route_tb: %0d errors", errors);
    end
    $finish;
  end


endmodule
