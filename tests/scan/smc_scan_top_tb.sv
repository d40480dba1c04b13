// Top-level scan shift bench
`timescale 1ns/1ps
module smc_scan_top_tb;

  logic        mc_clk;
  logic        cfg_clk;
  logic [7:0]  core_clk;
  logic        scan_clk;
  logic        resets_released;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // Toggle the functional clocks slowly and out of step with scan_clk, so
  // that a clock mux that lets them through breaks the chains.
  initial begin
    mc_clk = 1'b0;
    forever #19.0 mc_clk = ~mc_clk;
  end
  initial begin
    cfg_clk = 1'b0;
    forever #38.0 cfg_clk = ~cfg_clk;
  end
  for (genvar core = 0; core < 8; core++) begin : g_core
    initial begin
      core_clk[core] = 1'b0;
      forever #(23.0 + 2.0 * core) core_clk[core] = ~core_clk[core];
    end
  end

  smc_top dut (
    .mc_clk      (mc_clk),
    .mc_rst_n    (resets_released),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (resets_released),
    .core0_clk   (core_clk[0]),
    .core0_rst_n (resets_released),
    .core1_clk   (core_clk[1]),
    .core1_rst_n (resets_released),
    .core2_clk   (core_clk[2]),
    .core2_rst_n (resets_released),
    .core3_clk   (core_clk[3]),
    .core3_rst_n (resets_released),
    .core4_clk   (core_clk[4]),
    .core4_rst_n (resets_released),
    .core5_clk   (core_clk[5]),
    .core5_rst_n (resets_released),
    .core6_clk   (core_clk[6]),
    .core6_rst_n (resets_released),
    .core7_clk   (core_clk[7]),
    .core7_rst_n (resets_released),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  smc_scan_check #(
    .CHAINS    (36),
    .PORT_BASE (4)
  ) u_check (
    .scan_clk        (scan_clk),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .resets_released (resets_released)
  );

endmodule
