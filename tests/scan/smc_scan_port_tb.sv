// Partition scan shift bench
`timescale 1ns/1ps
module smc_scan_port_tb;

  logic       core_clk;
  logic       mc_clk;
  logic       scan_clk;
  logic       resets_released;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Toggle the functional clocks slowly and out of step with scan_clk, so
  // that a clock mux that lets them through breaks the chains.
  initial begin
    core_clk = 1'b0;
    forever #23.0 core_clk = ~core_clk;
  end
  initial begin
    mc_clk = 1'b0;
    forever #19.0 mc_clk = ~mc_clk;
  end

  smc_port dut (
    .core_clk   (core_clk),
    .core_rst_n (resets_released),
    .mc_clk     (mc_clk),
    .mc_rst_n   (resets_released),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  smc_scan_check #(
    .CHAINS (4)
  ) u_check (
    .scan_clk        (scan_clk),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .resets_released (resets_released)
  );

endmodule
