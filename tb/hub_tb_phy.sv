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
  // the 16 quiet core cycles of a stop, except the pauses of 129 to 148 ns that a run asks for
  // with pause_status_edge, which the hub may or may not take as a stop
  localparam real STOP_GAP = 160.0;

  // shortest Recovery or Polling: 8 TS1, 16 TS2 and 16 Idle Symbols, four symbols a cycle
  localparam int TRAIN_CYCLES = 100;
  localparam int TRAIN_EXTRA = 8;

  real ideal = 0;
  real last_rise = 0;
  real spread_phase = 0;
  int settle = 0;
  int pulse = 0;
  bit need_status = 1;
  bit hold = 0;
  bit up_next = 0;

  // rising edges of this PCLK, their count when rst_n rose or the last gap ended, and the first
  // edge that may sample U0 on the way back
  int edges = 0;
  int edges_at_rise = 0;
  bit returning = 0;
  int earliest_u0 = 0;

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

  function automatic int train_time();
    return TRAIN_CYCLES + (train_shortest[SIDE] ? 0 : $urandom_range(TRAIN_EXTRA));
  endfunction

  function automatic void go_down();
    restart_paused[SIDE] = 0;
    up = 0;
    up_next = 0;
    epoch++;
    need_status = 1;
    pulse = 0;
    phy_status = 1'b0;
  endfunction

  // A move of link_state at a clk_core edge would race with the synchronizer in the simulator,
  // and the crossing checks could take another sample than the design. Such a move waits 20 ps.
  task automatic move_link(input logic [1:0] state);
    real phase;
    if (core_period > 0) begin
      phase = $realtime - core_rise;
      phase = phase - core_period * $floor(phase / core_period);
      if (phase < 0.01 || phase > core_period - 0.01) begin
        #0.02;
      end
    end
    link_state = state;
  endtask

  // A stop takes link training through Recovery or Polling. The link leaves U0 at a random point
  // of the stop, so that either the hold or the stop flag ends the session, and it returns only
  // after the new PhyStatus.
  task automatic train_again();
    in_u0 = 0;
    if (link_state == 2'd0) begin
      returning = 1;
      move_link(2'd3);
    end
  endtask

  // one cycle: rising edge, PhyStatus, falling edge
  task automatic cycle(input real length);
    int train;
    edges++;
    if (up_next) begin
      up_next = 0;
      up = 1;
      status_capture[SIDE] = $realtime;
      status_edge[SIDE] = edges - edges_at_rise;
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
    end else if (need_status && rst_n === 1'b1 && !hold && !(status_earliest[SIDE] && edges == edges_at_rise)) begin
      if (settle > 0) begin
        settle--;
      end else begin
        need_status = 0;
        pulse = status_earliest[SIDE] ? 1 : 1 + $urandom_range(phy_pulse_max - 1);
        phy_status = 1'b1;
        up_next = 1;
        train = edges + 1 + train_time();
        if (train > earliest_u0) begin
          earliest_u0 = train;
        end
      end
    end

    // back in U0 from the next edge on, for the hub and for the far end alike
    if (returning && up && edges + 1 >= earliest_u0) begin
      returning = 0;
      move_link(2'd0);
      in_u0 = 1;
    end
    half(length / 2.0);
  endtask

  initial begin
    real gap;
    int unstable;
    int status_at;
    pclk = 1'b0;
    phy_status = 1'b0;
    link_state = 2'd3;
    returning = 1;
    up = 1'b0;
    in_u0 = 1'b0;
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
        status_at = pause_status_edge[SIDE];
        pause_status_edge[SIDE] = 0;
        stop_landed(SIDE, gap >= STOP_GAP || status_at > 0);
        if (gap >= STOP_GAP || status_at > 0) begin
          go_down();
          restart_paused[SIDE] = gap < STOP_GAP;
          settle = (status_at > 0) ? status_at - 2 : settle_min + $urandom_range(settle_max - settle_min);
          stopped_until($realtime + (last_rise + gap - $realtime) * $urandom_range(1000) / 1000.0);
          train_again();
        end
        stopped_until(last_rise + gap);
        edges_at_rise = edges;
        stop_ended(SIDE);
        for (int i = 0; i < unstable; i++) begin
          cycle(4.0 + $urandom_range(8000) / 1000.0);
        end
      end else if (phy_freeze) begin
        go_down();
        wait (!phy_freeze);
        ideal = $realtime;
        train_again();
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

  // a chip reset restarts link training, whatever its state, and asks for a new PhyStatus
  always @(negedge rst_n) begin
    go_down();
    reset_epoch = epoch;
    settle = status_earliest[SIDE] ? 0 : settle_min + $urandom_range(settle_max - settle_min);
    train_again();
    returning = 1;
  end

  always @(posedge rst_n) begin
    edges_at_rise = edges;
  end

  // U1, U2 or U3 from U0 restarts the link at once
  task automatic enter_low_power(input logic [1:0] state);
    bit leaving;
    leaving = link_state == 2'd0;
    returning = 0;
    if (leaving) begin
      in_u0 = 0;
      epoch++;
    end
    move_link(state);
    if (leaving) begin
      earliest_u0 = edges + 1 + train_time();
    end
  endtask

  // the exit: the clock restarts if it was held, and Recovery ends no sooner than its shortest
  // time after the move out of U0 and after the new PhyStatus
  function automatic void leave_low_power();
    hold = 0;
    if (link_state != 2'd0) begin
      returning = 1;
    end
  endfunction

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
          enter_low_power(2'(target));
          if (target == 3 || (target == 2 && lp_clock_stop[SIDE])) begin
            #64;
            hold = 1;
          end
        end
      end else if (link_state != 2'd0 && !returning && auto_exit[SIDE] &&
                   (exit_req === 1'b1 || list_size(tx_list(SIDE)) > 0)) begin
        delay = exit_delay[SIDE];
        #(8.0 * delay);
        leave_low_power();
      end
    end
  end

endmodule
