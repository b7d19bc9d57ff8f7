`timescale 1ns/1ps

// Sampling starts once rst_n has been low and risen again. rst_n asserts every reset
// without a clock, so each domain's reset has acted by then.
module hub_port_xcheck (
  input logic       clk_core,
  input logic       pclk_dn,
  input logic       rst_n,
  input logic       down_valid,
  input logic       down_ready,
  input logic       up_valid,
  input logic       up_ready,
  input logic       link_exit_req,
  input logic [3:0] pipe_tx_datak
);

  bit released = 0;
  longint samples = 0;
  int unknowns = 0;

  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    released = 1;
  end

  always @(posedge clk_core) begin
    if (released) begin
      samples++;
      if ($isunknown({down_valid, down_ready, up_valid, up_ready, link_exit_req})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("xcheck %m: unknown control output on clk_core at %0t: down_valid %b down_ready %b up_valid %b up_ready %b link_exit_req %b",
                 $time, down_valid, down_ready, up_valid, up_ready, link_exit_req);
        end
      end
    end
  end

  always @(posedge pclk_dn) begin
    if (released) begin
      samples++;
      if ($isunknown(pipe_tx_datak)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("xcheck %m: unknown control output on pclk_dn at %0t: pipe_tx_datak %b", $time, pipe_tx_datak);
        end
      end
    end
  end

  final begin
    $display("xcheck %m: %0d samples, %0d unknown", samples, unknowns);
  end

endmodule

module hub_top_xcheck (
  input logic       clk_core,
  input logic       aclk,
  input logic       pclk_us,
  input logic       pclk_dn0,
  input logic       pclk_dn1,
  input logic       pclk_dn2,
  input logic       pclk_dn3,
  input logic       rst_n,
  input logic       link_us_exit_req,
  input logic       link_dn0_exit_req,
  input logic       link_dn1_exit_req,
  input logic       link_dn2_exit_req,
  input logic       link_dn3_exit_req,
  input logic       s_axi_awready,
  input logic       s_axi_wready,
  input logic       s_axi_arready,
  input logic       s_axi_bvalid,
  input logic [1:0] s_axi_bresp,
  input logic       s_axi_rvalid,
  input logic [1:0] s_axi_rresp,
  input logic [3:0] pipe_us_tx_datak,
  input logic [3:0] pipe_dn0_tx_datak,
  input logic [3:0] pipe_dn1_tx_datak,
  input logic [3:0] pipe_dn2_tx_datak,
  input logic [3:0] pipe_dn3_tx_datak
);

  bit released = 0;
  longint samples = 0;
  int unknowns = 0;

  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    released = 1;
  end

  function automatic void sample(string clock, string name, logic [3:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("xcheck %m: unknown control output on %s at %0t: %s %b", clock, $time, name, value);
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (released) begin
      sample("clk_core", "link_us_exit_req", 4'(link_us_exit_req));
      sample("clk_core", "link_dn_exit_req", {link_dn3_exit_req, link_dn2_exit_req, link_dn1_exit_req, link_dn0_exit_req});
    end
  end

  always @(posedge aclk) begin
    if (released) begin
      sample("aclk", "s_axi_awready", 4'(s_axi_awready));
      sample("aclk", "s_axi_wready", 4'(s_axi_wready));
      sample("aclk", "s_axi_arready", 4'(s_axi_arready));
      sample("aclk", "s_axi_bvalid", 4'(s_axi_bvalid));
      sample("aclk", "s_axi_bresp", 4'(s_axi_bresp));
      sample("aclk", "s_axi_rvalid", 4'(s_axi_rvalid));
      sample("aclk", "s_axi_rresp", 4'(s_axi_rresp));
    end
  end

  always @(posedge pclk_us) begin
    if (released) begin
      sample("pclk_us", "pipe_us_tx_datak", pipe_us_tx_datak);
    end
  end

  always @(posedge pclk_dn0) begin
    if (released) begin
      sample("pclk_dn0", "pipe_dn0_tx_datak", pipe_dn0_tx_datak);
    end
  end

  always @(posedge pclk_dn1) begin
    if (released) begin
      sample("pclk_dn1", "pipe_dn1_tx_datak", pipe_dn1_tx_datak);
    end
  end

  always @(posedge pclk_dn2) begin
    if (released) begin
      sample("pclk_dn2", "pipe_dn2_tx_datak", pipe_dn2_tx_datak);
    end
  end

  always @(posedge pclk_dn3) begin
    if (released) begin
      sample("pclk_dn3", "pipe_dn3_tx_datak", pipe_dn3_tx_datak);
    end
  end

  final begin
    $display("xcheck %m: %0d samples, %0d unknown", samples, unknowns);
  end

endmodule

bind hub_port hub_port_xcheck u_xcheck (.*);
bind hub_top hub_top_xcheck u_xcheck (.*);
