`timescale 1ns/1ps

// PHY clock, PhyStatus and link training of one port
module hub_tb_phy
  import hub_tb_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic       rst_n,
  input  logic       exit_req,
  output logic       pclk,
  output logic       phy_status,
  output logic [1:0] link_state,
  output logic       up,
  output logic       in_u0,
  output int         epoch,
  output int         reset_epoch
);

  // a gap this long is a stop that the hub must see; the runs keep shorter ones to 124 ns, below
  // the 16 quiet core cycles of a stop
  localparam real STOP_GAP = 160.0;

  real ideal = 0;
  real last_rise = 0;
  real spread_phase = 0;
  int settle = 0;
  int pulse = 0;
  bit need_status = 1;
  bit hold = 0;
  bit up_next = 0;
  bit resume = 0;

  function automatic real period_now();
    real position;
    real triangle;
    if (!phy_spread[SIDE]) begin
      return phy_period[SIDE];
    end
    position = ($realtime / 33000.0) + spread_phase;
    position = position - $floor(position);
    triangle = (position < 0.5) ? 2.0 * position : 2.0 - 2.0 * position;
    return phy_period[SIDE] * (1.0 + 0.005 * triangle);
  endfunction

  task automatic half(input real length);
    ideal = ideal + length;
    if (ideal > $realtime) begin
      #(ideal - $realtime);
    end
  endtask

  // the clock reaches its low phase and waits there
  task automatic stopped_until(input real restart);
    if (restart > $realtime) begin
      #(restart - $realtime);
    end
    ideal = $realtime;
  endtask

  function automatic void go_down();
    up = 0;
    up_next = 0;
    epoch++;
    need_status = 1;
    pulse = 0;
    phy_status = 1'b0;
  endfunction

  // one cycle: rising edge, PhyStatus, falling edge
  task automatic cycle(input real length);
    if (resume) begin
      resume = 0;
      up_next = 1;
      phy_resumed[SIDE] = 1;
    end else if (up_next) begin
      up_next = 0;
      up = 1;
      if (link_state == 2'd0) begin
        in_u0 = 1;
      end
    end
    last_rise = $realtime;
    pclk = 1'b1;
    half(length / 2.0);
    pclk = 1'b0;

    // PhyStatus changes in the low phase, for the hub to capture at the next rising edge
    if (pulse > 0) begin
      pulse--;
      if (pulse == 0) begin
        phy_status = 1'b0;
      end
    end else if (need_status && rst_n === 1'b1 && !hold) begin
      if (settle > 0) begin
        settle--;
      end else begin
        need_status = 0;
        pulse = 1 + $urandom_range(phy_pulse_max - 1);
        phy_status = 1'b1;
        up_next = 1;
        phy_resumed[SIDE] = 0;
      end
    end
    half(length / 2.0);
  endtask

  initial begin
    real gap;
    int unstable;
    pclk = 1'b0;
    phy_status = 1'b0;
    link_state = 2'd0;
    up = 1'b0;
    in_u0 = 1'b1;
    epoch = 0;
    reset_epoch = 0;
    #(0.01 + $urandom_range(8000) / 1000.0);
    spread_phase = $urandom_range(1000) / 1000.0;
    settle = settle_min + $urandom_range(settle_max - settle_min);
    ideal = $realtime;
    forever begin
      if (stop_request[SIDE] > 0) begin
        gap = stop_request[SIDE];
        stop_request[SIDE] = 0;
        unstable = unstable_request[SIDE];
        unstable_request[SIDE] = 0;
        stop_landed(SIDE, gap >= STOP_GAP);
        if (gap >= STOP_GAP) begin
          go_down();
          settle = settle_min + $urandom_range(settle_max - settle_min);
        end
        stopped_until(last_rise + gap);
        stop_ended(SIDE);
        for (int i = 0; i < unstable; i++) begin
          cycle(4.0 + $urandom_range(8000) / 1000.0);
        end
      end else if (phy_freeze) begin
        go_down();
        wait (!phy_freeze);
        ideal = $realtime;
      end else if (hold) begin
        go_down();
        phy_held[SIDE] = 1;
        wait (!hold);
        ideal = $realtime;
        phy_held[SIDE] = 0;
        settle = settle_min + $urandom_range(settle_max - settle_min);
      end
      cycle(period_now());
    end
  end

  // a chip reset restarts the link and asks for a new PhyStatus
  always @(negedge rst_n) begin
    go_down();
    reset_epoch = epoch;
    settle = settle_min + $urandom_range(settle_max - settle_min);
  end

  // every return to U0 restarts the link; after a stopped clock in_u0 follows with PhyStatus
  task automatic leave_low_power();
    link_state = 2'd0;
    if (hold) begin
      hold = 0;
    end else begin
      resume = 1;
    end
  endtask

  // link training: low-power states on request, exit on the hub's request or the partner's
  initial begin
    int target;
    int delay;
    forever begin
      #16;
      if (lp_request[SIDE] >= 0) begin
        target = lp_request[SIDE];
        lp_request[SIDE] = -1;
        if (target == 0) begin
          leave_low_power();
        end else begin
          link_state = 2'(target);
          in_u0 = 0;
          up = 0;
          up_next = 0;
          epoch++;
          if (target == 3 || (target == 2 && lp_clock_stop[SIDE])) begin
            #64;
            hold = 1;
          end
        end
      end else if (link_state != 2'd0 && auto_exit[SIDE] && (exit_req === 1'b1 || list_size(tx_list(SIDE)) > 0)) begin
        delay = exit_delay[SIDE];
        #(8.0 * delay);
        leave_low_power();
      end
    end
  end

endmodule
