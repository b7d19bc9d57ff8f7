`timescale 1ns / 1ps

module hub_desc_queue_tb;
  import hub_pkg::*;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [95:0] push_header = '0;
  logic        push_payload = 1'b0;
  logic        push_buffer = 1'b0;
  logic        send_enable = 1'b0;
  logic        tx_desc_valid;
  logic        tx_desc_ready = 1'b0;
  logic [95:0] tx_desc_header;
  logic        tx_desc_payload;
  logic        tx_desc_buffer;
  logic        entry_freed;
  logic        empty;
  logic        full;

  hub_desc_queue u_dut (.*);

  always #4.0 clk_core = ~clk_core;

  int errors = 0;
  int credits = DESC_DEPTH;
  int max_count = 0;
  int pushed = 0;
  int popped = 0;
  int freed = 0;
  logic [97:0] expected [$];
  int count_model = 0;

  // stimulus mode: 0 fill, 1 drain, 2 random
  int mode = 0;
  int ready_percent = 50;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk_core) begin
    logic [97:0] head;
    if (rst_n) begin
      // flags against the model
      if (empty != (count_model == 0)) begin
        fail("empty flag");
      end
      if (full != (count_model == DESC_DEPTH)) begin
        fail("full flag");
      end
      if (tx_desc_valid != (count_model != 0 && send_enable)) begin
        fail("head valid");
      end
      if (entry_freed != (tx_desc_valid && tx_desc_ready)) begin
        fail("entry_freed differs from the pop");
      end

      // pop checks order and contents
      if (tx_desc_valid && tx_desc_ready) begin
        head = expected.pop_front();
        if ({tx_desc_header, tx_desc_payload, tx_desc_buffer} != head) begin
          fail("head entry out of order or corrupted");
        end
        popped++;
        count_model--;
      end
      if (entry_freed) begin
        freed++;
        credits++;
      end
      if (push) begin
        expected.push_back({push_header, push_payload, push_buffer});
        pushed++;
        count_model++;
      end
      if (count_model > max_count) begin
        max_count = count_model;
      end
      if (credits > DESC_DEPTH) begin
        fail("more credits returned than taken");
      end

      // next inputs, pushes only with a credit
      push <= 1'b0;
      if (credits > 0 && (mode == 0 || (mode == 2 && $urandom % 3 == 0))) begin
        push <= 1'b1;
        push_header <= {$urandom, $urandom, $urandom};
        push_payload <= 1'($urandom);
        push_buffer <= 1'($urandom);
        credits--;
      end
      tx_desc_ready <= ($urandom % 100) < ready_percent;
      if (mode == 2) begin
        send_enable <= ($urandom % 8) != 0;
      end
    end
  end

  initial begin
    #20;
    rst_n = 1'b1;

    // fill with the link stalled
    mode = 0;
    send_enable = 1'b0;
    repeat (DESC_DEPTH + 5) @(negedge clk_core);
    if (!full || count_model != DESC_DEPTH || credits != 0) begin
      fail("queue not full after DESC_DEPTH pushes");
    end
    if (tx_desc_valid) begin
      fail("head offered without send_enable");
    end

    // drain
    mode = 1;
    send_enable = 1'b1;
    ready_percent = 100;
    repeat (DESC_DEPTH + 3) @(negedge clk_core);
    if (!empty || credits != DESC_DEPTH || freed != DESC_DEPTH) begin
      fail("queue not empty or credits not back after draining");
    end

    // random
    mode = 2;
    ready_percent = 30;
    repeat (20000) @(negedge clk_core);
    ready_percent = 70;
    repeat (20000) @(negedge clk_core);
    mode = 1;
    send_enable = 1'b1;
    ready_percent = 100;
    repeat (DESC_DEPTH + 3) @(negedge clk_core);
    if (!empty || credits != DESC_DEPTH || pushed != popped || freed != popped) begin
      fail("credits or counts differ at the end");
    end
    if (max_count != DESC_DEPTH) begin
      fail("random phase never reached a full queue");
    end

    $display("queue: %0d entries pushed, %0d popped, %0d freed", pushed, popped, freed);
    if (errors == 0) begin
      $display("PASS hub_desc_queue_tb");
    end else begin
      $display("FAIL hub_desc_queue_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL hub_desc_queue_tb: watchdog");
    $finish;
  end

endmodule
