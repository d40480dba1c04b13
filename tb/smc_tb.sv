// Sumas-SMC top-level testbench
module smc_tb;

  import smc_ref_pkg::*;
  import smc_core_pkg::*;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] AGE_LIMIT = 12'h008;
  localparam logic [11:0] WEIGHTS = 12'h00c;
  localparam logic [11:0] TIMING0 = 12'h010;
  localparam logic [11:0] TIMING1 = 12'h014;
  localparam logic [11:0] TIMING2 = 12'h018;
  localparam logic [11:0] TIMING3 = 12'h01c;
  localparam logic [11:0] TIMING4 = 12'h020;

  // register reset values and implemented bits
  localparam logic [31:0] TIMING0_RESET = 32'h2814_1111;
  localparam logic [31:0] TIMING1_RESET = 32'h0820_1305;
  localparam logic [31:0] TIMING2_RESET = 32'h0d24_060c;
  localparam logic [31:0] TIMING3_RESET = 32'h0e4d_0107;
  localparam logic [31:0] TIMING4_RESET = 32'h0008_0b14;
  localparam int T_REFI_RESET = 3661;

  // read workload: warm-up and recorded windows in mc_clk cycles
  localparam int LAYOUT_WARMUP = 36000;
  localparam int THROUGHPUT_WINDOW = 54000;

  // The workload run measures the layout that make throughput finds lowest,
  // so that the goal's figure is the lowest one. That target fails when
  // another layout reads lower.
  localparam int WORKLOAD_LAYOUT = 20;

  string test_name;
  int seed = 0;
  real mc_period = 1.066667;
  real core_period[8];
  real core_phase[8];
  bit core_clock_run[8];
  longint mc_cycles = 0;
  real watchdog_ns = 20000.0;
  bit resets_used = 0;
  bit finished = 0;
  int traffic_running = 0;
  bit traffic_stop = 0;

  // clocks and resets
  logic mc_clk = 0;
  logic cfg_clk = 0;
  logic scan_clk = 0;
  logic core_clk[8];
  logic mc_rst_n = 0;
  logic cfg_rst_n = 0;
  logic core_rst_n[8];

  // core buses
  logic         desc_valid[8];
  logic         desc_ready[8];
  logic [95:0]  desc_data[8];
  logic         wr_tvalid[8];
  logic         wr_tready[8];
  logic [127:0] wr_tdata[8];
  logic [3:0]   wr_tdest[8];
  logic         wr_tlast[8];
  logic         rd_tvalid[8];
  logic         rd_tready[8];
  logic [127:0] rd_tdata[8];
  logic [3:0]   rd_tdest[8];
  logic         rd_tlast[8];

  // register bus
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  // DFI
  logic         dfi_cs;
  logic [13:0]  dfi_address;
  logic         dfi_wrdata_en;
  logic [255:0] dfi_wrdata;
  logic [31:0]  dfi_wrdata_mask;
  logic         dfi_rddata_en;
  logic [255:0] dfi_rddata;
  logic         dfi_rddata_valid;
  logic         dfi_init_start;
  logic         dfi_init_complete;

  // scan held off
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  smc_top dut (
    .mc_clk            (mc_clk),
    .mc_rst_n          (mc_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .core0_clk         (core_clk[0]),
    .core0_rst_n       (core_rst_n[0]),
    .core0_desc_valid  (desc_valid[0]),
    .core0_desc_ready  (desc_ready[0]),
    .core0_desc_data   (desc_data[0]),
    .core0_wr_tvalid   (wr_tvalid[0]),
    .core0_wr_tready   (wr_tready[0]),
    .core0_wr_tdata    (wr_tdata[0]),
    .core0_wr_tdest    (wr_tdest[0]),
    .core0_wr_tlast    (wr_tlast[0]),
    .core0_rd_tvalid   (rd_tvalid[0]),
    .core0_rd_tready   (rd_tready[0]),
    .core0_rd_tdata    (rd_tdata[0]),
    .core0_rd_tdest    (rd_tdest[0]),
    .core0_rd_tlast    (rd_tlast[0]),
    .core1_clk         (core_clk[1]),
    .core1_rst_n       (core_rst_n[1]),
    .core1_desc_valid  (desc_valid[1]),
    .core1_desc_ready  (desc_ready[1]),
    .core1_desc_data   (desc_data[1]),
    .core1_wr_tvalid   (wr_tvalid[1]),
    .core1_wr_tready   (wr_tready[1]),
    .core1_wr_tdata    (wr_tdata[1]),
    .core1_wr_tdest    (wr_tdest[1]),
    .core1_wr_tlast    (wr_tlast[1]),
    .core1_rd_tvalid   (rd_tvalid[1]),
    .core1_rd_tready   (rd_tready[1]),
    .core1_rd_tdata    (rd_tdata[1]),
    .core1_rd_tdest    (rd_tdest[1]),
    .core1_rd_tlast    (rd_tlast[1]),
    .core2_clk         (core_clk[2]),
    .core2_rst_n       (core_rst_n[2]),
    .core2_desc_valid  (desc_valid[2]),
    .core2_desc_ready  (desc_ready[2]),
    .core2_desc_data   (desc_data[2]),
    .core2_wr_tvalid   (wr_tvalid[2]),
    .core2_wr_tready   (wr_tready[2]),
    .core2_wr_tdata    (wr_tdata[2]),
    .core2_wr_tdest    (wr_tdest[2]),
    .core2_wr_tlast    (wr_tlast[2]),
    .core2_rd_tvalid   (rd_tvalid[2]),
    .core2_rd_tready   (rd_tready[2]),
    .core2_rd_tdata    (rd_tdata[2]),
    .core2_rd_tdest    (rd_tdest[2]),
    .core2_rd_tlast    (rd_tlast[2]),
    .core3_clk         (core_clk[3]),
    .core3_rst_n       (core_rst_n[3]),
    .core3_desc_valid  (desc_valid[3]),
    .core3_desc_ready  (desc_ready[3]),
    .core3_desc_data   (desc_data[3]),
    .core3_wr_tvalid   (wr_tvalid[3]),
    .core3_wr_tready   (wr_tready[3]),
    .core3_wr_tdata    (wr_tdata[3]),
    .core3_wr_tdest    (wr_tdest[3]),
    .core3_wr_tlast    (wr_tlast[3]),
    .core3_rd_tvalid   (rd_tvalid[3]),
    .core3_rd_tready   (rd_tready[3]),
    .core3_rd_tdata    (rd_tdata[3]),
    .core3_rd_tdest    (rd_tdest[3]),
    .core3_rd_tlast    (rd_tlast[3]),
    .core4_clk         (core_clk[4]),
    .core4_rst_n       (core_rst_n[4]),
    .core4_desc_valid  (desc_valid[4]),
    .core4_desc_ready  (desc_ready[4]),
    .core4_desc_data   (desc_data[4]),
    .core4_wr_tvalid   (wr_tvalid[4]),
    .core4_wr_tready   (wr_tready[4]),
    .core4_wr_tdata    (wr_tdata[4]),
    .core4_wr_tdest    (wr_tdest[4]),
    .core4_wr_tlast    (wr_tlast[4]),
    .core4_rd_tvalid   (rd_tvalid[4]),
    .core4_rd_tready   (rd_tready[4]),
    .core4_rd_tdata    (rd_tdata[4]),
    .core4_rd_tdest    (rd_tdest[4]),
    .core4_rd_tlast    (rd_tlast[4]),
    .core5_clk         (core_clk[5]),
    .core5_rst_n       (core_rst_n[5]),
    .core5_desc_valid  (desc_valid[5]),
    .core5_desc_ready  (desc_ready[5]),
    .core5_desc_data   (desc_data[5]),
    .core5_wr_tvalid   (wr_tvalid[5]),
    .core5_wr_tready   (wr_tready[5]),
    .core5_wr_tdata    (wr_tdata[5]),
    .core5_wr_tdest    (wr_tdest[5]),
    .core5_wr_tlast    (wr_tlast[5]),
    .core5_rd_tvalid   (rd_tvalid[5]),
    .core5_rd_tready   (rd_tready[5]),
    .core5_rd_tdata    (rd_tdata[5]),
    .core5_rd_tdest    (rd_tdest[5]),
    .core5_rd_tlast    (rd_tlast[5]),
    .core6_clk         (core_clk[6]),
    .core6_rst_n       (core_rst_n[6]),
    .core6_desc_valid  (desc_valid[6]),
    .core6_desc_ready  (desc_ready[6]),
    .core6_desc_data   (desc_data[6]),
    .core6_wr_tvalid   (wr_tvalid[6]),
    .core6_wr_tready   (wr_tready[6]),
    .core6_wr_tdata    (wr_tdata[6]),
    .core6_wr_tdest    (wr_tdest[6]),
    .core6_wr_tlast    (wr_tlast[6]),
    .core6_rd_tvalid   (rd_tvalid[6]),
    .core6_rd_tready   (rd_tready[6]),
    .core6_rd_tdata    (rd_tdata[6]),
    .core6_rd_tdest    (rd_tdest[6]),
    .core6_rd_tlast    (rd_tlast[6]),
    .core7_clk         (core_clk[7]),
    .core7_rst_n       (core_rst_n[7]),
    .core7_desc_valid  (desc_valid[7]),
    .core7_desc_ready  (desc_ready[7]),
    .core7_desc_data   (desc_data[7]),
    .core7_wr_tvalid   (wr_tvalid[7]),
    .core7_wr_tready   (wr_tready[7]),
    .core7_wr_tdata    (wr_tdata[7]),
    .core7_wr_tdest    (wr_tdest[7]),
    .core7_wr_tlast    (wr_tlast[7]),
    .core7_rd_tvalid   (rd_tvalid[7]),
    .core7_rd_tready   (rd_tready[7]),
    .core7_rd_tdata    (rd_tdata[7]),
    .core7_rd_tdest    (rd_tdest[7]),
    .core7_rd_tlast    (rd_tlast[7]),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .dfi_cs            (dfi_cs),
    .dfi_address       (dfi_address),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  smc_dram_model u_dram (
    .mc_clk            (mc_clk),
    .mc_rst_n          (mc_rst_n),
    .dfi_cs            (dfi_cs),
    .dfi_address       (dfi_address),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete)
  );

  smc_axil_master u_axil (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  for (genvar n = 0; n < 8; n++) begin : g_core
    smc_core_model #(.PORT(n)) u_core (
      .clk        (core_clk[n]),
      .rst_n      (core_rst_n[n]),
      .mc_rst_n   (mc_rst_n),
      .desc_valid (desc_valid[n]),
      .desc_ready (desc_ready[n]),
      .desc_data  (desc_data[n]),
      .wr_tvalid  (wr_tvalid[n]),
      .wr_tready  (wr_tready[n]),
      .wr_tdata   (wr_tdata[n]),
      .wr_tdest   (wr_tdest[n]),
      .wr_tlast   (wr_tlast[n]),
      .rd_tvalid  (rd_tvalid[n]),
      .rd_tready  (rd_tready[n]),
      .rd_tdata   (rd_tdata[n]),
      .rd_tdest   (rd_tdest[n]),
      .rd_tlast   (rd_tlast[n])
    );

    // core clock, stoppable
    initial begin
      real high;
      core_clk[n] = 0;
      core_rst_n[n] = 0;
      #1;
      #(core_phase[n]);
      forever begin
        if (!core_clock_run[n]) begin
          wait (core_clock_run[n]);
        end

        // Cut the high half to a whole picosecond and give the low half the
        // rest, so each period stays within 1 ps of its value. Halves rounded
        // separately to the 1 ps step made 1.0093 ns into 1.010 ns.
        high = $floor(core_period[n] * 500.0) / 1000.0;
        #(core_period[n] - high);
        core_clk[n] = 1;
        #(high);
        core_clk[n] = 0;
      end
    end
  end

  // mc_clk with cfg_clk at half rate, rising edges together
  initial begin
    #1;
    forever begin
      #(mc_period / 2.0);
      mc_clk = 1;
      cfg_clk = ~cfg_clk;
      mc_cycles++;
      #(mc_period / 2.0);
      mc_clk = 0;
    end
  end

  initial begin
    forever begin
      #2.5;
      scan_clk = ~scan_clk;
    end
  end

  // helpers

  task automatic mc_wait(int cycles);
    repeat (cycles) @(posedge mc_clk);
  endtask

  function automatic core_control core(int port);
    return control(port);
  endfunction

  // eight asynchronous core periods
  function automatic void set_core_clocks(bit near_one_ghz);
    real fast[8] = '{1.0000, 1.0011, 1.0023, 1.0037, 1.0049, 1.0061, 1.0078, 1.0093};
    real spread[8] = '{1.0000, 1.1730, 1.3190, 1.4470, 1.6010, 1.7330, 1.8790, 2.0630};
    for (int n = 0; n < 8; n++) begin
      core_period[n] = near_one_ghz ? fast[n] : spread[n];
      core_phase[n] = real'($urandom_range(999)) / 1000.0 * core_period[n];
      core_clock_run[n] = 1;
    end
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf, int order = 0);
    logic [1:0] response;
    u_axil.write(address, data, strobe, order, response);
    if (response !== 2'b00) begin
      fail($sformatf("register write 0x%03h answered %b, expected OKAY", address, response));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axil.read(address, data, response);
    if (response !== 2'b00) begin
      fail($sformatf("register read 0x%03h answered %b, expected OKAY", address, response));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  // set the model timings from register values
  function automatic void model_timing(logic [31:0] t0, logic [31:0] t1, logic [31:0] t2, logic [31:0] t3, logic [31:0] t4);
    u_dram.t_rcd = t0[5:0];
    u_dram.t_rppb = t0[13:8];
    u_dram.t_rpab = t0[21:16];
    u_dram.t_ras = t0[29:24];
    u_dram.t_rrd = t1[3:0];
    u_dram.t_faw = t1[12:8];
    u_dram.t_wr = t1[21:16];
    u_dram.t_rtp = t1[28:24];
    u_dram.t_wtr_l = t2[4:0];
    u_dram.t_wtr_s = t2[12:8];
    u_dram.t_ccd_l = t2[19:16];
    u_dram.t_ccd_s = t2[23:20];
    u_dram.t_rtw = t2[28:24];
    u_dram.t_rfcab = t3[8:0];
    u_dram.t_refi = t3[27:16];
    u_dram.read_latency = t4[4:0];
    u_dram.write_latency = t4[12:8];
    u_dram.ref_postpone = t4[19:16];
  endfunction

  // power-on: every reset asserted, then released
  task automatic power_on(bit release_mc = 1);
    mc_rst_n = 0;
    cfg_rst_n = 0;
    for (int n = 0; n < 8; n++) begin
      core_rst_n[n] = 0;
    end
    #40;
    cfg_rst_n = 1;
    for (int n = 0; n < 8; n++) begin
      core_rst_n[n] = 1;
    end
    if (release_mc) begin
      #3.3;
      mc_rst_n = 1;
    end
    $display("[%0.1f ns] resets released", $realtime);
  endtask

  task automatic wait_startup();
    real start = $realtime;
    while (!u_dram.running()) begin
      mc_wait(8);
      if ($realtime - start > 3000.0) begin
        fail("DRAM start-up sequence did not finish within 3 us");
        return;
      end
    end
    $display("[%0.1f ns] DRAM start-up done", $realtime);
  endtask

  function automatic bit cores_idle();
    for (int n = 0; n < 8; n++) begin
      if (!core(n).idle()) return 0;
    end
    return 1;
  endfunction

  function automatic void show_state();
    for (int n = 0; n < 8; n++) begin
      core_control c = core(n);
      $display("  port %0d: %0d descriptors taken, %0d bursts sent, %0d beats received; descriptors queued %0d shown %0d, writes waiting %0d, reads outstanding %0d, writes outstanding %0d, desc_ready %0d wr_tready %0d rd_tvalid %0d rd_tready %0d",
               n, c.descriptors_accepted, c.bursts_sent, c.beats_received, c.descriptors.size(), c.showing_descriptor, c.writes_waiting(), scoreboard.reads_outstanding(n),
               scoreboard.writes_outstanding(n), desc_ready[n], wr_tready[n], rd_tvalid[n], rd_tready[n]);
    end
  endfunction

  // wait until every accepted burst has completed
  task automatic wait_quiet(string what, real timeout_ns);
    real start = $realtime;
    while (!(cores_idle() && scoreboard.outstanding() == 0)) begin
      mc_wait(16);
      if (finished) return;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: traffic did not complete within %0.0f ns", what, timeout_ns));
        show_state();
        return;
      end
    end
    $display("[%0.1f ns] %s: traffic complete", $realtime, what);
  endtask

  task automatic finish_test();
    if (finished) return;
    finished = 1;
    $display("[%0.1f ns] %0d mc_clk cycles, DRAM: %0d ACT %0d RD %0d WR %0d PRE %0d REF, %0d writes and %0d reads checked",
             $realtime, mc_cycles, u_dram.activates, u_dram.reads, u_dram.writes, u_dram.precharges, u_dram.refreshes,
             scoreboard.dram_writes, scoreboard.dram_reads);
    $display("FIGURE cycles %0d", mc_cycles);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic enable_ports();
    reg_write(CTRL, 32'h1);
  endtask

  // traffic

  // signed byte stride chosen from cases that exercise every direction
  function automatic logic [31:0] random_stride();
    int choice = $urandom_range(11);
    case (choice)
      0: return 32'd64;
      1: return -32'sd64;
      2: return 32'd128;
      3: return -32'sd192;
      4: return 32'd4096;
      5: return -32'sd4096;
      6: return 32'd65536;
      7: return -32'sd65536;
      8: return 32'd0;
      9: return 32'(($urandom_range(200) - 100) * 64);
      10: return 32'd64 + 32'($urandom_range(63));
      default: return -32'sd2048;
    endcase
  endfunction

  // each port owns 16 MB; a small shared window collects accesses of every port
  function automatic logic [31:0] random_base(int port, bit shared);
    if (shared) begin
      return 32'hf000_0000 + 32'($urandom_range(31)) * 64;
    end

    // base bits [5:0] are ignored, so some bases carry junk there
    return (32'(port) << 24) + 32'(($urandom_range(32'h3ffff)) << 6) + 32'($urandom_range(3) == 0 ? $urandom_range(63) : 0);
  endfunction

  // one random descriptor; writes stay on streams 4 to 6 so stream 7 and
  // numbers 8 and up are never write streams
  task automatic random_descriptor(int port, int max_count, int shared_pct, int raw_pct);
    core_control c = core(port);
    int kind = $urandom_range(99);
    bit shared = $urandom_range(99) < shared_pct;
    logic [31:0] base = random_base(port, shared);
    logic [31:0] stride = shared ? 32'd64 : random_stride();
    int count = $urandom_range(max_count, 1);
    if (shared && count > 8) count = 8;
    if (kind < raw_pct) begin
      int write_stream = 4 + $urandom_range(2);
      int read_stream = $urandom_range(3);
      c.push(base, stride, count, 1, write_stream);
      while (c.writes_waiting() != 0 || c.descriptors.size() != 0 || c.showing_descriptor) begin
        mc_wait(4);
        if (finished || c.voided || traffic_stop) return;
      end
      c.push(base, stride, count, 0, read_stream);
    end else if (kind < 55) begin
      c.push(base, stride, count, 0, $urandom_range(3) + (($urandom_range(3) == 0) ? 4 + $urandom_range(3) : 0));
    end else begin
      c.push(base, stride, count, 1, 4 + $urandom_range(2));
    end
  endtask

  // random traffic of one port until its budget is spent
  task automatic random_traffic(int port, int descriptors, int max_count, int shared_pct, int raw_pct);
    core_control c = core(port);
    for (int i = 0; i < descriptors; i++) begin
      while (c.descriptors.size() >= 2 || c.writes_waiting() > 24) begin
        mc_wait(4);
        if (finished || traffic_stop) return;
      end
      if (traffic_stop) return;
      random_descriptor(port, max_count, shared_pct, raw_pct);
    end
  endtask

  // random traffic on one port in the background
  task automatic spawn_traffic(int port, int descriptors, int max_count, int shared_pct, int raw_pct);
    traffic_running++;
    fork
      begin
        random_traffic(port, descriptors, max_count, shared_pct, raw_pct);
        traffic_running--;
      end
    join_none
  endtask

  task automatic wait_traffic();
    while (traffic_running > 0) begin
      mc_wait(4);
    end
    traffic_stop = 0;
  endtask

  // stop the generators; the core models keep what they queued
  task automatic stop_traffic();
    traffic_stop = 1;
    wait_traffic();
  endtask

  // streaming reads: stream s of port p walks its own array
  function automatic void queue_stream_reads(int port, logic [31:0] base0, logic [31:0] base1, int descriptors, int count);
    core_control c = core(port);
    for (int k = 0; k < descriptors; k++) begin
      c.push(base0 + 32'(k * count * 64), 32'd64, count, 0, 0);
      c.push(base1 + 32'(k * count * 64), 32'd64, count, 0, 1);
    end
  endfunction

  // stream reads on one port until the generators stop
  task automatic spawn_stream_reads(int port, logic [31:0] base0, logic [31:0] base1, int count);
    traffic_running++;
    fork
      begin
        core_control c = core(port);
        int k = 0;
        while (!traffic_stop && !finished) begin
          if (c.descriptors.size() < 4) begin
            c.push(base0 + 32'(k * count * 64), 32'd64, count, 0, 0);
            c.push(base1 + 32'(k * count * 64), 32'd64, count, 0, 1);
            k++;
          end
          mc_wait(16);
        end
        traffic_running--;
      end
    join_none
  endtask

  // Read-bus busy figure over a window of at least min_cycles. Refresh may be
  // postponed for up to REF_POSTPONE intervals, so the window also runs until
  // it holds all but one of the refreshes that its length owes.
  task automatic measure_read_bus(string figure, int min_cycles, int max_cycles, int refresh_interval, output real percent);
    u_dram.measure_start();
    mc_wait(min_cycles);
    while (u_dram.window_cycles < max_cycles && u_dram.window_refreshes + 1 < u_dram.window_cycles / refresh_interval) begin
      mc_wait(16);
    end
    u_dram.measure_stop();
    percent = 100.0 * real'(u_dram.busy_cycles) / real'(u_dram.window_cycles);
    $display("[%0.1f ns] read bus busy %0d of %0d cycles, %0d refreshes in the window",
             $realtime, u_dram.busy_cycles, u_dram.window_cycles, u_dram.window_refreshes);
    $display("FIGURE %s %0.2f", figure, percent);
  endtask

  // read bus and refreshes owed, sampled once a cycle
  bit bus_recording = 0;
  int bus_busy_total = 0;
  int bus_busy[$];
  int bus_owed[$];

  always @(negedge mc_clk) begin
    if (bus_recording) begin
      if (dfi_rddata_en) begin
        bus_busy_total++;
      end
      bus_busy.push_back(bus_busy_total);
      bus_owed.push_back(int'((u_dram.cycle - u_dram.refresh_epoch) / u_dram.t_refi - u_dram.refreshes_since_epoch));
    end
  end

  task automatic record_read_bus(int cycles);
    bus_busy.delete();
    bus_owed.delete();
    bus_busy_total = 0;
    bus_recording = 1;
    mc_wait(cycles);
    bus_recording = 0;
  endtask

  // Judge the longest recorded window whose two ends owe the same number of
  // refreshes. The window then pays every refresh that its length accrues,
  // which a fixed window does not while refresh is being postponed.
  task automatic judge_read_bus(string what, output real percent);
    int first_seen[int];
    int last_seen[int];
    int first = 0;
    int last = 0;
    foreach (bus_owed[i]) begin
      if (!first_seen.exists(bus_owed[i])) first_seen[bus_owed[i]] = i;
      last_seen[bus_owed[i]] = i;
    end
    foreach (first_seen[owed]) begin
      if (last_seen[owed] - first_seen[owed] > last - first) begin
        first = first_seen[owed];
        last = last_seen[owed];
      end
    end
    percent = last > first ? 100.0 * real'(bus_busy[last] - bus_busy[first]) / real'(last - first) : 0.0;
    $display("[%0.1f ns] %s: read bus busy %0d of %0d cycles (%0.2f%%), %0d refreshes owed at both ends of the window",
             $realtime, what, bus_busy[last] - bus_busy[first], last - first, percent, last > first ? bus_owed[first] : 0);
    if (last - first < 4 * T_REFI_RESET) begin
      fail($sformatf("%s: longest window with equal refreshes owed at both ends is %0d cycles, shorter than four T_REFI",
                     what, last - first));
    end
    if (percent < 87.5) begin
      fail($sformatf("%s: read bus busy %0.2f%%, below 87.5%%", what, percent));
    end
  endtask

  // Port n reads one stream. Layouts 0 to 15 place it at 0x1000_0000 +
  // layout x 4 KB + n x 64 KB, and later layouts at hashed random bases.
  function automatic void layout_bases(int layout, ref logic [31:0] bases[8]);
    for (int n = 0; n < 8; n++) begin
      if (layout < 16) begin
        bases[n] = 32'h1000_0000 + 32'(layout << 12) + 32'(n << 16);
      end else begin
        bases[n] = mix(32'(layout * 8 + n) ^ 32'h7a11_0000) & 32'hffff_ffc0;
      end
    end
  endfunction

  // one unit-stride read stream per port, topped up until the generators stop
  task automatic start_layout(int layout, int count);
    logic [31:0] bases[8];
    layout_bases(layout, bases);
    for (int n = 0; n < 8; n++) begin
      automatic int port = n;
      automatic logic [31:0] base = bases[n];
      $display("[%0.1f ns] layout %0d: port %0d streams from 0x%08h", $realtime, layout, port, base);
      traffic_running++;
      fork
        begin
          core_control c = core(port);
          int k = 0;
          while (!traffic_stop && !finished) begin
            if (c.descriptors.size() < 2) begin
              c.push(base + 32'(k * count * 64), 32'd64, count, 0, 0);
              k++;
            end
            mc_wait(16);
          end
          traffic_running--;
        end
      join_none
    end
  endtask

  // Stream the read workload at one layout from power-on, and judge the read
  // bus over a window after the warm-up.
  task automatic measure_layout(int layout, int window, output real percent);
    set_core_clocks(1);
    power_on();
    enable_ports();
    start_layout(layout, 8192);
    wait_startup();
    $display("[%0.1f ns] layout %0d: %0d cycles of warm-up, then %0d recorded", $realtime, layout, LAYOUT_WARMUP, window);
    mc_wait(LAYOUT_WARMUP);
    record_read_bus(window);
    judge_read_bus($sformatf("layout %0d", layout), percent);

    // Reset to end the streams, whose remaining bursts would take longer
    // than the measurement to drain.
    stop_traffic();
    stop_descriptors();
    pulse_mc_reset(8.0 * mc_period + 0.01);
    wait_startup();
  endtask

  // one layout of the throughput target
  task automatic test_throughput();
    int layout;
    real percent;
    if (!$value$plusargs("layout=%d", layout)) begin
      fail("test throughput needs +layout=N");
      return;
    end
    watchdog_ns = real'(LAYOUT_WARMUP + THROUGHPUT_WINDOW + 8000) * mc_period;
    measure_layout(layout, THROUGHPUT_WINDOW, percent);
    $display("FIGURE dfi_read_busy_pct %0.2f", percent);
  endtask

  function automatic void stop_descriptors();
    for (int n = 0; n < 8; n++) begin
      core_control c = core(n);
      c.descriptors.delete();
    end
  endfunction

  // reset stimulus

  function automatic real core_reset_minimum(int port);
    real core_length = 8.0 * core_period[port];
    real mc_length = 8.0 * mc_period;
    return (core_length > mc_length ? core_length : mc_length) + 0.01;
  endfunction

  task automatic assert_mc_reset();
    scoreboard.mc_reset();
    u_dram.reset_fall_time = $realtime;
    mc_rst_n = 0;
    resets_used = 1;
  endtask

  task automatic pulse_core_reset(int port, real length);
    resets_used = 1;
    core_rst_n[port] = 0;
    #(length);
    core_rst_n[port] = 1;
  endtask

  task automatic pulse_mc_reset(real length);
    assert_mc_reset();
    #(length);
    mc_rst_n = 1;
  endtask

  task automatic pulse_cfg_reset(real length);
    resets_used = 1;
    cfg_rst_n = 0;
    #(length);
    cfg_rst_n = 1;
  endtask

  // tests

  // eight ports stream unit-stride reads with register reset values
  task automatic test_workload();
    real percent;
    watchdog_ns = real'(LAYOUT_WARMUP + THROUGHPUT_WINDOW + 8000) * mc_period;
    measure_layout(WORKLOAD_LAYOUT, THROUGHPUT_WINDOW, percent);
    $display("FIGURE dfi_read_busy_pct %0.2f", percent);
  endtask

  // two arrays per port 64 KB apart
  task automatic test_thrash();
    real percent;
    set_core_clocks(0);
    watchdog_ns = 10000.0;
    power_on();
    enable_ports();
    for (int p = 0; p < 8; p++) begin
      queue_stream_reads(p, 32'h0010_3000 + 32'(p * 32'h2_0000), 32'h0011_3000 + 32'(p * 32'h2_0000), 8, 32);
    end
    wait_startup();
    mc_wait(1000);
    measure_read_bus("thrash_read_busy_pct", 4000, 4000, T_REFI_RESET, percent);
    stop_descriptors();
    wait_quiet("bank thrash", 6000.0);
  endtask

  // strided reads and writes, read after write, interleaved and stray write bursts
  task automatic test_mixed();
    logic [7:0] drops;
    logic [31:0] status;
    set_core_clocks(seed % 2 == 0);
    watchdog_ns = 30000.0;
    power_on();
    reg_write(WEIGHTS, {$urandom} & 32'h7777_7777);
    reg_write(AGE_LIMIT, 32'($urandom_range(200, 24)));
    enable_ports();
    for (int p = 0; p < 8; p++) begin
      core_control c = core(p);
      c.read_ready_pct = 40 + $urandom_range(60);
      c.write_valid_pct = 50 + $urandom_range(50);
      c.scramble_dest = 1;
    end
    u_dram.phy_delay = 1 + $urandom_range(3);
    u_dram.phy_gap_pct = 10;
    wait_startup();

    // stray bursts on ports 1 and 6 while their traffic runs
    for (int p = 0; p < 8; p++) begin
      spawn_traffic(p, 24, 12, 15, 25);
    end
    mc_wait(600);
    core(1).push_stray_burst(7);
    mc_wait(300);
    core(6).push_stray_burst(9);
    core(6).push_stray_burst(15);
    wait_traffic();
    wait_quiet("mixed traffic", 20000.0);

    // WR_DROP holds exactly the ports that sent stray bursts
    drops = 0;
    for (int p = 0; p < 8; p++) begin
      drops[p] = scoreboard.ports[p].drop_seen;
    end
    mc_wait(20);
    reg_expect(STATUS, {24'd1, drops}, 32'h0000_01ff);
    reg_write(STATUS, 32'h0000_0002);
    reg_expect(STATUS, {24'd1, drops & 8'hfd}, 32'h0000_01ff);
    reg_write(STATUS, 32'h0000_00ff, 4'h0);
    reg_expect(STATUS, {24'd1, drops & 8'hfd}, 32'h0000_01ff);
    reg_write(STATUS, 32'h0000_00ff, 4'h1);
    reg_expect(STATUS, 32'h0000_0100, 32'h0000_01ff);
  endtask

  // register values other than the reset ones
  task automatic test_timing();
    logic [31:0] t0 = {2'b0, 6'd43, 2'b0, 6'd23, 2'b0, 6'd18, 2'b0, 6'd19};
    logic [31:0] t1 = {3'b0, 5'd10, 2'b0, 6'd34, 3'b0, 5'd31, 4'b0, 4'd7};
    logic [31:0] t2 = {3'b0, 5'd16, 4'd3, 4'd7, 3'b0, 5'd8, 3'b0, 5'd15};
    logic [31:0] t3 = {4'b0, 12'd700, 7'b0, 9'd270};
    logic [31:0] t4 = {12'b0, 4'd1, 3'b0, 5'd13, 3'b0, 5'd23};
    set_core_clocks(0);
    watchdog_ns = 36000.0;
    power_on(0);
    reg_write(TIMING0, t0);
    reg_write(TIMING1, t1);
    reg_write(TIMING2, t2);
    reg_write(TIMING3, t3);
    reg_write(TIMING4, t4);
    reg_expect(TIMING3, t3);
    model_timing(t0, t1, t2, t3, t4);
    #3.3;
    mc_rst_n = 1;
    enable_ports();

    // page hits on every port against a refresh that may be owed once
    for (int p = 0; p < 8; p++) begin
      queue_stream_reads(p, 32'h2000_0000 + 32'((2 * p) << 16), 32'h2000_0000 + 32'((2 * p + 1) << 16), 2, 32);
    end
    wait_startup();
    begin
      int refreshes = u_dram.refreshes;
      mc_wait(4200);
      if (u_dram.refreshes - refreshes < 5) begin
        fail($sformatf("%0d refreshes in six intervals of 700 cycles", u_dram.refreshes - refreshes));
      end
    end
    wait_quiet("refresh under page hits", 12000.0);

    // one bank group: reads, writes and row changes
    for (int round = 0; round < 12; round++) begin
      for (int p = 0; p < 8; p++) begin
        logic [31:0] row = 32'h0300 + 32'($urandom_range(3));
        logic [3:0] bank = 4'($urandom_range(3)) << 2;
        logic [31:0] address = (row << 16) | (32'(bank ^ row[3:0]) << 12) | (32'($urandom_range(63)) << 6);
        core(p).push(address, 32'd64, 1 + $urandom_range(3), $urandom_range(1), $urandom_range(1) ? 4 : 0);
      end
      mc_wait(60);
    end
    wait_quiet("bank group traffic", 8000.0);
    test_expired_rows();

    // T_RAS 48 has bit 4 set, and every read asks for a new row of bank 7, so
    // each precharge waits for T_RAS rather than for T_RTP
    t0[29:24] = 6'd48;
    $display("[%0.1f ns] T_RAS 48: reads of 16 rows of bank 7", $realtime);
    reg_write(CTRL, 32'h0);
    reg_write(TIMING0, t0);
    model_timing(t0, t1, t2, t3, t4);
    enable_ports();
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < 8; p++) begin
        logic [31:0] row = 32'h0340 + 32'(2 * p + i);
        core(p).push((row << 16) | (32'(4'd7 ^ row[3:0]) << 12), 32'd64, 1, 0, 0);
      end
    end
    wait_quiet("row changes under T_RAS 48", 6000.0);
  endtask

  // writes behind stalled reads, row changes under back-to-back picks
  task automatic test_hazards();
    core_control c;
    set_core_clocks(0);
    watchdog_ns = 26000.0;
    power_on();
    reg_write(AGE_LIMIT, 32'd40);
    enable_ports();
    wait_startup();

    // a 64-burst read then a 32-burst write before any read data is taken
    c = core(2);
    c.read_hold = 1;
    c.push(32'h0200_0000, 32'd64, 64, 0, 0);
    c.push(32'h0280_0000, 32'd64, 32, 1, 5);
    begin
      real start = $realtime;
      while (scoreboard.ports[2].bursts_written < 32) begin
        mc_wait(16);
        if ($realtime - start > 3000.0) begin
          fail($sformatf("port 2: %0d of 32 writes reached DRAM while reads were held back", scoreboard.ports[2].bursts_written));
          show_state();
          break;
        end
      end
    end
    $display("[%0.1f ns] port 2 writes drained behind held reads", $realtime);
    c.read_hold = 0;
    wait_quiet("writes behind stalled reads", 4000.0);

    // write then row change in the same bank, and activates to many banks at once
    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < 8; p++) begin
        logic [31:0] row = 32'h0500 + 32'($urandom_range(7));
        logic [3:0] bank = 4'($urandom_range(p < 4 ? 3 : 15));
        logic [31:0] address = (row << 16) | (32'(bank ^ row[3:0]) << 12) | (32'($urandom_range(63)) << 6);
        if ($urandom_range(2) == 0) begin
          core(p).push(address, 32'd64, 1 + $urandom_range(2), 1, 4 + $urandom_range(1));
        end else begin
          core(p).push(address, 32'd64, 1 + $urandom_range(2), 0, $urandom_range(3));
        end
      end
      mc_wait($urandom_range(80, 10));
    end
    wait_quiet("row changes", 10000.0);

    test_stream_rules();
    test_page_hit_first();
    test_page_hit_pairs();
    test_held_row();
    test_expired_read();
    test_age_floor();
    test_expiry_order(3);
    test_expiry_order(7);
    test_one_bank_rows();
  endtask

  // wait until a core has handed over every queued descriptor
  task automatic wait_descriptors(int port, real timeout_ns);
    core_control c = core(port);
    real start = $realtime;
    while (c.descriptors.size() != 0 || c.showing_descriptor) begin
      mc_wait(4);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("port %0d: descriptors not accepted within %0.0f ns", port, timeout_ns));
        show_state();
        return;
      end
    end
  endtask

  // descriptor, turn and write FIFO rules on port 0
  task automatic test_stream_rules();
    core_control c = core(0);
    int accepted;
    int reads;
    int sent;
    real start;

    // count 0 leaves every stream free for the next descriptor
    $display("[%0.1f ns] port 0: descriptors of count 0", $realtime);
    for (int s = 0; s < STREAMS; s++) begin
      c.push(32'h0060_0000 + 32'(s << 12), 32'd64, 0, 0, s);
      c.push(32'h0061_0000 + 32'(s << 12), 32'd64, 0, 1, s);
    end
    mc_wait(100);
    for (int s = 0; s < STREAMS; s++) begin
      c.push(32'h0062_0000 + 32'(s << 12), 32'd64, 1, s % 2, s);
    end
    wait_quiet("descriptors of count 0", 4000.0);

    // stream 1 keeps bursts to request while its data is held, so its next descriptor waits
    $display("[%0.1f ns] port 0: descriptor for an active read stream", $realtime);
    c.read_hold = 1;
    accepted = c.descriptors_accepted;
    c.push(32'h0064_0000, 32'd64, 48, 0, 1);
    c.push(32'h0065_0000, 32'd64, 4, 0, 1);
    mc_wait(600);
    if (c.descriptors_accepted != accepted + 1) begin
      fail($sformatf("port 0: %0d descriptors accepted while read stream 1 still had bursts to request, expected 1",
                     c.descriptors_accepted - accepted));
    end
    c.read_hold = 0;
    wait_quiet("descriptor for an active read stream", 4000.0);

    // fill the read FIFO, then let streams 2, 3 and 10 start together
    $display("[%0.1f ns] port 0: read turns among streams 2, 3 and 10", $realtime);
    c.read_hold = 1;
    reads = u_dram.reads;
    c.push(32'h0066_0000, 32'd64, 32, 0, 0);
    start = $realtime;
    while (u_dram.reads - reads < 32) begin
      mc_wait(8);
      if ($realtime - start > 3000.0) begin
        fail("port 0: 32 reads of stream 0 not issued within 3000 ns");
        break;
      end
    end
    c.push(32'h0067_0000, 32'd64, 24, 0, 2);
    c.push(32'h0068_0000, 32'd4096, 12, 0, 3);
    c.push(32'h0069_0000, 32'd64, 24, 0, 10);
    wait_descriptors(0, 1000.0);
    mc_wait(20);
    scoreboard.watch_turns(0, STREAMS'((1 << 2) | (1 << 3) | (1 << 10)));
    c.read_hold = 0;
    wait_quiet("read turns", 4000.0);
    scoreboard.watch_turns(0, '0);

    // Moves into staging go on while the scheduler is disabled, so write
    // bursts fill the 8-burst staging ring and then the 16-burst write FIFO.
    $display("[%0.1f ns] port 0: write FIFO filled behind a disabled scheduler", $realtime);
    reg_write(CTRL, 32'h0);
    sent = c.bursts_sent;
    c.push(32'h006a_0000, 32'd64, 40, 1, 4);
    c.push(32'h006b_0000, -32'sd64, 24, 1, 5);
    mc_wait(1500);
    $display("[%0.1f ns] port 0: %0d write bursts taken, wr_tready %0d", $realtime, c.bursts_sent - sent, wr_tready[0]);
    if (c.bursts_sent - sent != 24 || wr_tready[0]) begin
      fail($sformatf("port 0: %0d write bursts taken behind a disabled scheduler, wr_tready %0d, expected 24 and wr_tready low",
                     c.bursts_sent - sent, wr_tready[0]));
    end
    reg_write(CTRL, 32'h1);
    wait_quiet("write FIFO full", 6000.0);

    // every port writes at full rate, so moves into staging fall behind the write FIFOs
    $display("[%0.1f ns] write FIFOs of every port filled faster than moved", $realtime);
    for (int p = 0; p < 8; p++) begin
      core(p).push((32'(p) << 24) + 32'h00d0_0000 + 32'(p << 12), 32'd64, 40, 1, 4);
      core(p).push((32'(p) << 24) + 32'h00d8_0000 + 32'(p << 12), 32'd128, 24, 1, 6);
    end
    wait_quiet("write FIFOs full", 8000.0);

    // send four bursts of a stream whose count needs 20 bits
    $display("[%0.1f ns] port 0: first four bursts of a write stream of 524290", $realtime);
    c.write_burst_limit = 4;
    c.push(32'h006c_0000, 32'd64, 32'h8_0002, 1, 9);
    wait_descriptors(0, 1000.0);
    c.write_burst_limit = 0;
    wait_quiet("long write stream", 4000.0);
  endtask

  // a page hit goes ahead of a row change in its bank while the row changer is young
  task automatic test_page_hit_first();
    logic [31:0] hit_address = 32'h0710_5000;
    logic [31:0] conflict_address = 32'h0711_4000;
    reg_write(AGE_LIMIT, 32'd200);
    for (int attempt = 0; attempt < 3; attempt++) begin
      int refreshes = u_dram.refreshes;
      int activates;

      // open the row, with a head of port 3 waiting 100 cycles elsewhere
      $display("[%0.1f ns] page hit on port 0 against a row change on port 3", $realtime);
      reg_write(CTRL, 32'h0);
      core(0).push(hit_address, 32'd64, 1, 0, 0);
      core(3).push(32'h0720_0000, 32'd64, 1, 0, 0);
      mc_wait(100);
      reg_write(CTRL, 32'h1);
      wait_quiet("row opened", 2000.0);

      // both heads wait 100 cycles, under the age limit
      reg_write(CTRL, 32'h0);
      activates = u_dram.activates;
      core(0).push(hit_address + 32'd64, 32'd64, 1, 0, 0);
      core(3).push(conflict_address, 32'd64, 1, 0, 0);
      mc_wait(100);
      reg_write(CTRL, 32'h1);
      wait_quiet("page hit against a row change", 2000.0);
      if (u_dram.refreshes != refreshes) begin
        $display("[%0.1f ns] a refresh closed the row, repeating", $realtime);
        continue;
      end
      if (u_dram.activates - activates != 1) begin
        fail($sformatf("%0d activates for one page hit and one row change in bank 5, expected 1", u_dram.activates - activates));
      end
      break;
    end
  endtask

  // Every ordered pair of ports takes the roles of page hit and row change in
  // bank 9, while a third port reads bank 13 of the same bank group with two
  // credits, so that its RD16 goes first. T_CCD_L then holds the page hit back
  // for a few cycles in which the row change would find its precharge ready,
  // and the open row must not change before the page hit has issued.
  task automatic test_page_hit_pairs();
    logic [31:0] rows[2] = '{32'h07c0, 32'h07c1};
    logic [31:0] read_row = 32'h07c2;
    bit rows_open = 0;
    int open = 0;
    int passed = 0;
    watchdog_ns += 16000.0;
    reg_write(AGE_LIMIT, 32'd200);
    $display("[%0.1f ns] page hit against a row change in bank 9 for every pair of ports", $realtime);
    for (int hit_port = 0; hit_port < 8; hit_port++) begin
      for (int row_port = 0; row_port < 8; row_port++) begin
        int reader;
        if (row_port == hit_port) continue;
        reader = 0;
        while (reader == hit_port || reader == row_port) reader++;
        for (int attempt = 0; attempt < 3; attempt++) begin
          int refreshes = u_dram.refreshes;
          int activates;
          logic [31:0] hit_address = (rows[open] << 16) | (32'(4'd9 ^ rows[open][3:0]) << 12);
          logic [31:0] change_address = (rows[1 - open] << 16) | (32'(4'd9 ^ rows[1 - open][3:0]) << 12);
          logic [31:0] read_address = (read_row << 16) | (32'(4'd13 ^ read_row[3:0]) << 12);

          // open the hit row in bank 9 and the reader's row in bank 13
          if (!rows_open) begin
            core(hit_port).push(hit_address + 32'h40, 32'd64, 1, 0, 0);
            core(reader).push(read_address + 32'h40, 32'd64, 1, 0, 0);
            wait_quiet("rows opened", 2000.0);
          end

          // three heads wait together, under the age limit
          reg_write(CTRL, 32'h0);
          reg_write(WEIGHTS, 32'h1111_1111 + (32'h1 << (4 * reader)));
          activates = u_dram.activates;
          core(reader).push(read_address + 32'h80, 32'd64, 1, 0, 0);
          core(hit_port).push(hit_address + 32'h80, 32'd64, 1, 0, 0);
          core(row_port).push(change_address + 32'h80, 32'd64, 1, 0, 0);
          mc_wait(60);
          reg_write(CTRL, 32'h1);
          wait_quiet("page hit against a row change", 2000.0);

          // a refresh closes both rows, so the pair is tried again
          if (u_dram.refreshes != refreshes) begin
            rows_open = 0;
            continue;
          end
          rows_open = 1;
          open = 1 - open;
          if (u_dram.activates - activates != 1) begin
            fail($sformatf("page hit of port %0d against a row change of port %0d: %0d activates in bank 9, expected 1",
                           hit_port, row_port, u_dram.activates - activates));
          end
          passed++;
          break;
        end
      end
    end
    reg_write(WEIGHTS, 32'h1111_1111);
    $display("[%0.1f ns] %0d of 56 port pairs judged", $realtime, passed);
    if (passed != 56) begin
      fail($sformatf("page hit against a row change: only %0d of 56 port pairs judged between refreshes", passed));
    end
  endtask

  // Port 2's expired read opens row 0x07d1 of bank 11, which has row bit 0
  // set, and the seven bursts behind it are page hits that arrive after it.
  // Port 5 expires later and waits for row 0x07d2 of the same bank. The row
  // is held for port 2 for the 100 cycles of the age limit after its first
  // RD16, so all eight reads must come before the row change.
  task automatic test_held_row();
    logic [31:0] held_address = (32'h07d1 << 16) | (32'(4'd11 ^ 4'd1) << 12);
    logic [31:0] change_address = (32'h07d2 << 16) | (32'(4'd11 ^ 4'd2) << 12);
    reg_write(AGE_LIMIT, 32'd100);
    for (int attempt = 0; attempt < 3; attempt++) begin
      int refreshes = u_dram.refreshes;
      int activates;

      // both heads wait past the age limit, port 2 first
      $display("[%0.1f ns] row of bank 11 held for the expired read of port 2 against port 5", $realtime);
      reg_write(CTRL, 32'h0);
      activates = u_dram.activates;
      core(2).push(held_address, 32'd64, 8, 0, 0);
      mc_wait(40);
      core(5).push(change_address, 32'd64, 1, 0, 0);
      mc_wait(160);
      reg_write(CTRL, 32'h1);
      wait_quiet("held row", 2000.0);
      if (u_dram.refreshes != refreshes) begin
        $display("[%0.1f ns] a refresh closed the row, repeating", $realtime);
        continue;
      end
      if (u_dram.activates - activates != 2) begin
        fail($sformatf("%0d activates in bank 11 for eight reads of a held row and one row change, expected 2",
                       u_dram.activates - activates));
      end
      break;
    end
  endtask

  // RD16 cycles of the addresses of one port, from the DRAM model's log
  function automatic void port_read_cycles(burst_addr_t first, int bursts, ref longint cycles[$]);
    cycles.delete();
    foreach (u_dram.read_log_address[i]) begin
      if (u_dram.read_log_address[i] >= first && u_dram.read_log_address[i] < first + burst_addr_t'(bursts)) begin
        cycles.push_back(u_dram.read_log_cycle[i]);
      end
    end
  endfunction

  // An expired read waits for younger page-hit writes to its bank only until
  // the write-to-read time after its expiry. The bound allows the descriptor's
  // way to the head, the age limit, WL + BL + 1 + T_WTR_L from the last write,
  // the 7-cycle command latency and one refresh.
  task automatic test_expired_read();
    logic [31:0] row_base = 32'h0740_6000;
    logic [31:0] read_address = row_base + 32'(63 * 64);
    int age_limit = 40;
    int refreshes;
    longint pushed;
    longint issued[$];
    int bound;
    reg_write(AGE_LIMIT, 32'(age_limit));

    // stream page-hit writes from ports 1 to 3 to bank 6, row 0x0740
    $display("[%0.1f ns] expired read on port 0 against page-hit writes of ports 1 to 3", $realtime);
    refreshes = u_dram.refreshes;
    for (int p = 1; p <= 3; p++) begin
      for (int k = 0; k < 5; k++) begin
        core(p).push(row_base + 32'((p - 1) * 16 * 64), 32'd64, 16, 1, 4);
      end
    end
    mc_wait(150);

    // push one read of the same row while the writes go on
    u_dram.read_log_cycle.delete();
    u_dram.read_log_address.delete();
    u_dram.log_reads = 1;
    pushed = u_dram.cycle;
    core(0).push(read_address, 32'd64, 1, 0, 0);
    wait_quiet("expired read against page-hit writes", 6000.0);
    u_dram.log_reads = 0;

    // judge the read against the bound
    port_read_cycles(read_address[31:6], 1, issued);
    bound = 30 + age_limit + u_dram.write_latency + 3 + u_dram.t_wtr_l + 7;
    if (u_dram.refreshes != refreshes) begin
      bound += u_dram.t_rpab + u_dram.t_rfcab;
    end
    if (issued.size() != 1) begin
      fail($sformatf("expired read: %0d RD16 of 0x%08h, expected 1", issued.size(), read_address));
      return;
    end
    $display("[%0.1f ns] expired read issued %0d cycles after its push, bound %0d", $realtime, issued[0] - pushed, bound);
    if (issued[0] - pushed > bound) begin
      fail($sformatf("expired read of 0x%08h issued %0d cycles after its push under younger page-hit writes, bound %0d",
                     read_address, issued[0] - pushed, bound));
    end
  endtask

  // AGE_LIMIT 4 lies below its floor of WL + BL + T_WTR_L - 3, which the
  // scheduler must use instead. Without the floor each write of port 1 expires
  // before the expired read has waited out its write-to-read time, so the two
  // take turns until the writes run out. The bound allows the descriptor's way
  // to the head, the floor, WL + BL + 1 + T_WTR_L from the last write, the
  // 7-cycle command latency and each refresh with the activate after it.
  task automatic test_age_floor();
    logic [31:0] row_base = 32'h0780_a000;
    logic [31:0] read_address = row_base + 32'(63 * 64);
    int age_limit = 4;
    int age_floor = u_dram.write_latency + 2 + u_dram.t_wtr_l - 3;
    int bound = 30 + age_floor + u_dram.write_latency + 3 + u_dram.t_wtr_l + 7;
    int refreshes;
    longint pushed;
    longint issued[$];
    reg_write(AGE_LIMIT, 32'(age_limit));
    reg_expect(AGE_LIMIT, 32'(age_limit));

    // stream page-hit writes from port 1 to bank 10, row 0x0780
    $display("[%0.1f ns] AGE_LIMIT %0d: read on port 0 against expired page-hit writes of port 1", $realtime, age_limit);
    for (int k = 0; k < 3; k++) begin
      core(1).push(row_base, 32'd64, 48, 1, 4 + k % 2);
    end
    mc_wait(150);

    // push one read of the same row while the writes go on, outside a refresh
    while (u_dram.cycle - u_dram.last_ref <= u_dram.t_rfcab) begin
      mc_wait(1);
    end
    u_dram.read_log_cycle.delete();
    u_dram.read_log_address.delete();
    u_dram.log_reads = 1;
    refreshes = u_dram.refreshes;
    pushed = u_dram.cycle;
    core(0).push(read_address, 32'd64, 1, 0, 0);

    // wait for its RD16 until the bound has passed
    while (issued.size() == 0 && u_dram.cycle - pushed <= bound) begin
      mc_wait(1);
      if (u_dram.refreshes != refreshes) begin
        bound += u_dram.t_rpab + u_dram.t_rfcab + u_dram.t_rcd;
        refreshes = u_dram.refreshes;
      end
      port_read_cycles(read_address[31:6], 1, issued);
    end
    if (issued.size() == 0) begin
      fail($sformatf("read of 0x%08h not issued within %0d cycles of its push against expired writes, AGE_LIMIT %0d",
                     read_address, bound, age_limit));
      show_state();
    end
    wait_quiet("read against expired writes", 8000.0);
    u_dram.log_reads = 0;

    // report the wait, also when it broke the bound
    port_read_cycles(read_address[31:6], 1, issued);
    if (issued.size() != 1) begin
      fail($sformatf("read against expired writes: %0d RD16 of 0x%08h, expected 1", issued.size(), read_address));
      return;
    end
    $display("[%0.1f ns] read under AGE_LIMIT %0d issued %0d cycles after its push, bound %0d",
             $realtime, age_limit, issued[0] - pushed, bound);
  endtask

  // Several ports stream page-hit writes to the row of one read on port 0,
  // with AGE_LIMIT 4. The age floor alone does not protect the read here. The
  // head of another writing port was loaded before the last write issued, so
  // it expires before the read is ready and can win by round robin. Only the
  // write heads that expired ahead of the read, at most one per writing port,
  // may issue before it.
  task automatic test_expiry_order(int writers);
    logic [31:0] row_base = 32'h07a0_c000;
    logic [31:0] read_address = row_base + 32'(63 * 64);
    int age_limit = 4;
    int age_floor = u_dram.write_latency + 2 + u_dram.t_wtr_l - 3;
    int age_in_use = age_limit > age_floor ? age_limit : age_floor;
    // allow the way to the head (30), the age limit in use, T_CCD_L per writing port, WL + BL + 1 + T_WTR_L and the command latency (7)
    int bound = 30 + age_in_use + writers * u_dram.t_ccd_l + u_dram.write_latency + 3 + u_dram.t_wtr_l + 7;
    int refreshes;
    longint pushed;
    longint issued[$];
    reg_write(AGE_LIMIT, 32'(age_limit));

    // stream page-hit writes from ports 1 to writers to bank 12, row 0x07a0
    $display("[%0.1f ns] AGE_LIMIT %0d: read on port 0 against page-hit writes of ports 1 to %0d", $realtime, age_limit, writers);
    for (int p = 1; p <= writers; p++) begin
      for (int k = 0; k < 28 / writers; k++) begin
        core(p).push(row_base + 32'((p - 1) * 8 * 64), 32'd64, 8, 1, 4 + k % 2);
      end
    end
    mc_wait(150);

    // push one read of the same row while the writes go on, outside a refresh
    while (u_dram.cycle - u_dram.last_ref <= u_dram.t_rfcab) begin
      mc_wait(1);
    end
    u_dram.read_log_cycle.delete();
    u_dram.read_log_address.delete();
    u_dram.log_reads = 1;
    refreshes = u_dram.refreshes;
    pushed = u_dram.cycle;
    core(0).push(read_address, 32'd64, 1, 0, 0);

    // wait for its RD16 until the bound has passed
    while (issued.size() == 0 && u_dram.cycle - pushed <= bound) begin
      mc_wait(1);
      if (u_dram.refreshes != refreshes) begin
        bound += u_dram.t_rpab + u_dram.t_rfcab + u_dram.t_rcd;
        refreshes = u_dram.refreshes;
      end
      port_read_cycles(read_address[31:6], 1, issued);
    end
    if (issued.size() == 0) begin
      fail($sformatf("read of 0x%08h not issued within %0d cycles of its push against page-hit writes of %0d ports, AGE_LIMIT %0d",
                     read_address, bound, writers, age_limit));
      show_state();
    end
    wait_quiet($sformatf("read against writes of %0d ports", writers), 8000.0);
    u_dram.log_reads = 0;

    // report the wait, also when it broke the bound
    port_read_cycles(read_address[31:6], 1, issued);
    if (issued.size() != 1) begin
      fail($sformatf("read against writes of %0d ports: %0d RD16 of 0x%08h, expected 1", writers, issued.size(), read_address));
      return;
    end
    $display("[%0.1f ns] read against writes of %0d ports issued %0d cycles after its push, bound %0d",
             $realtime, writers, issued[0] - pushed, bound);
  endtask

  // Two pairs of ports read two rows of one bank, with a low age limit and
  // refresh every 700 cycles. Every port must see each of its reads within a
  // bound of the one before: the descriptor's way to the head, its age limit,
  // one row cycle for each of the four ports, the command latency and one
  // refresh.
  task automatic test_expired_rows();
    logic [31:0] bases[4] = '{32'h0760_9000, 32'h0760_9800, 32'h0761_8000, 32'h0761_8800};
    int age_limit = 24;
    longint pushed;
    longint worst = 0;
    int bound;
    reg_write(AGE_LIMIT, 32'(age_limit));
    $display("[%0.1f ns] ports 0 to 3 alternate rows 0x0760 and 0x0761 of bank 9", $realtime);
    u_dram.read_log_cycle.delete();
    u_dram.read_log_address.delete();
    u_dram.log_reads = 1;
    pushed = u_dram.cycle;
    for (int p = 0; p < 4; p++) begin
      core(p).push(bases[p], 32'd64, 32, 0, 0);
      core(p).push(bases[p], 32'd64, 32, 0, 1);
    end
    wait_quiet("alternating rows", 20000.0);
    u_dram.log_reads = 0;
    bound = 30 + age_limit + 4 * (u_dram.t_ras + u_dram.t_rppb + 2) + u_dram.t_rcd + 7 + u_dram.t_rpab + u_dram.t_rfcab;
    for (int p = 0; p < 4; p++) begin
      longint issued[$];
      longint previous = pushed;
      port_read_cycles(bases[p][31:6], 32, issued);
      if (issued.size() != 64) begin
        fail($sformatf("port %0d: %0d RD16 in its alternating-row reads, expected 64", p, issued.size()));
      end
      foreach (issued[i]) begin
        if (issued[i] - previous > worst) worst = issued[i] - previous;
        if (issued[i] - previous > bound) begin
          fail($sformatf("port %0d: read %0d issued %0d cycles after the one before, bound %0d", p, i, issued[i] - previous, bound));
          break;
        end
        previous = issued[i];
      end
    end
    $display("[%0.1f ns] longest wait between reads of one port %0d cycles, bound %0d", $realtime, worst, bound);
  endtask

  // Eight ports read 64 bursts each of their own row, and all eight rows lie
  // in bank 3, with AGE_LIMIT at its reset value. Every head soon waits past
  // the age limit, which allows a row change but must not lead to one per
  // burst. The limits allow one activate per eight reads. 512 reads at
  // T_CCD_L and 64 row cycles of T_RAS + T_RPPB take about 5,700 cycles, and
  // the rest covers two refreshes and the way in and out.
  task automatic test_one_bank_rows();
    int activate_limit = 64;
    int cycle_limit = 8000;
    real saved_period[8] = core_period;
    int activates;
    longint start;
    longint taken;
    bit complete;
    reg_write(AGE_LIMIT, 32'd256);
    set_core_clocks(1);
    if (watchdog_ns < $realtime + 20000.0) watchdog_ns = $realtime + 20000.0;

    $display("[%0.1f ns] AGE_LIMIT 256: eight ports read 64 bursts each of eight rows of bank 3", $realtime);
    u_dram.read_log_cycle.delete();
    u_dram.read_log_address.delete();
    u_dram.log_reads = 1;
    activates = u_dram.activates;
    start = u_dram.cycle;
    for (int p = 0; p < 8; p++) begin
      core(p).push(32'h0a00_0000 + 32'(p << 16) + 32'((3 ^ p) << 12), 32'd64, 64, 0, 0);
    end

    // wait for every burst to reach its core, up to the limit
    while (!(cores_idle() && scoreboard.outstanding() == 0) && u_dram.cycle - start < cycle_limit) begin
      mc_wait(1);
    end
    complete = cores_idle() && scoreboard.outstanding() == 0;
    taken = u_dram.cycle - start;
    activates = u_dram.activates - activates;
    u_dram.log_reads = 0;
    $display("[%0.1f ns] one-bank rows: %0d RD16, %0d activates in %0d cycles, limits %0d and %0d",
             $realtime, u_dram.read_log_address.size(), activates, taken, activate_limit, cycle_limit);

    if (activates > activate_limit) begin
      fail($sformatf("one-bank rows: %0d activates for %0d reads of eight rows, limit %0d",
                     activates, u_dram.read_log_address.size(), activate_limit));
    end

    // An mc_clk reset ends the reads that are left, which would take tens of
    // thousands of cycles on a scheduler that changes row for every burst.
    if (!complete) begin
      fail($sformatf("one-bank rows: %0d of 512 reads issued and %0d bursts outstanding after %0d cycles",
                     u_dram.read_log_address.size(), scoreboard.outstanding(), cycle_limit));
      show_state();
      pulse_mc_reset(8.0 * mc_period + 0.01);
      wait_startup();
    end
    core_period = saved_period;
  endtask

  // core reset alone in mid-traffic, with staged writes and returning reads
  task automatic test_core_reset();
    set_core_clocks(0);
    watchdog_ns = 40000.0;
    power_on();
    enable_ports();
    wait_startup();
    for (int iteration = 0; iteration < 8; iteration++) begin
      int victim = iteration;
      core_control c = core(victim);
      real length = (iteration % 2 == 0) ? core_reset_minimum(victim) : 60.0 + real'($urandom_range(200));
      logic [31:0] region = (32'(victim) << 24) + 32'(iteration << 18);
      $display("[%0.1f ns] core reset %0d on port %0d, %0.2f ns", $realtime, iteration, victim, length);

      // background on the other ports
      for (int p = 0; p < 8; p++) begin
        automatic int port = p;
        if (port != victim) begin
          spawn_traffic(port, 3, 8, 10, 20);
        end
      end

      // writes staged behind a disabled scheduler, reads held in the return path
      if (iteration % 3 == 0) begin
        reg_write(CTRL, 32'h0);
      end
      c.read_hold = (iteration % 3 == 1);
      c.push(region, 32'd64, 24, 0, 1);
      c.push(region + 32'h1_0000, 32'd64, 12, 1, 4);
      c.push(region + 32'h2_0000, -32'sd64, 6, 1, 5);
      mc_wait(150 + $urandom_range(200));

      // the next traffic waits in the core model to go out in the first cycle
      pulse_core_reset(victim, length);
      c.read_hold = 0;
      c.push(region + 32'h3_0000, 32'd64, 8, 1, 4);
      c.push(region + 32'h1_0000, 32'd64, 12, 0, 2);
      c.push(region + 32'h3_0000, 32'd64, 8, 0, 3);
      if (iteration % 3 == 0) begin
        mc_wait(100);
        reg_write(CTRL, 32'h1);
      end
      wait_traffic();
      wait_quiet($sformatf("after core reset of port %0d", victim), 8000.0);
    end

    test_move_flush();
    test_slow_core_reset();
  endtask

  // A core reset lands 0 to 15 mc_clk cycles after the last beat of a write
  // burst, so it meets the move request before its grant, the grant itself
  // and the beats of the move. The write and read of the same address that
  // follow must see only the new burst.
  task automatic test_move_flush();
    int victim = 4;
    core_control c = core(victim);
    for (int delay = 0; delay < 16; delay++) begin
      logic [31:0] address = 32'h04c0_0000 + 32'(delay << 12);
      burst_addr_t burst = address[31:6];
      int sent;
      write_record last;

      // send the burst ahead of the reset
      c.push(address, 32'd64, 1, 1, 4);
      sent = c.bursts_sent;
      for (int guard = 0; guard < 400 && c.bursts_sent == sent; guard++) begin
        @(posedge core_clk[victim]);
      end
      if (c.bursts_sent == sent) begin
        fail($sformatf("port %0d: write burst to 0x%08h not taken", victim, address));
        return;
      end
      mc_wait(delay);
      $display("[%0.1f ns] core reset of port %0d %0d cycles after the last write beat", $realtime, victim, delay);
      pulse_core_reset(victim, core_reset_minimum(victim));

      // write and read the same burst after the flush
      c.push(address, 32'd64, 1, 1, 5);
      c.push(address, 32'd64, 1, 0, 2);
      wait_quiet($sformatf("write and read after a flush %0d cycles into a move", delay), 4000.0);

      // check that the burst written after the reset is the final content
      if (!scoreboard.memory.exists(burst) || scoreboard.memory[burst].accepted.size() == 0 || !u_dram.memory.exists(burst)) begin
        fail($sformatf("port %0d: write to 0x%08h after the flush never reached DRAM", victim, address));
        continue;
      end
      last = scoreboard.memory[burst].accepted[$];
      if (last.voided || u_dram.memory[burst] !== last.data) begin
        fail($sformatf("port %0d: 0x%08h holds word0 %08h after a flush %0d cycles into a move, expected the burst written after it (word0 %08h)",
                       victim, address, u_dram.memory[burst][31:0], delay, last.data[31:0]));
      end
    end

    // reset the port twice, 0 to 31 mc_clk cycles apart
    for (int gap = 0; gap < 32; gap++) begin
      logic [31:0] address = 32'h04d0_0000 + 32'(gap << 12);
      $display("[%0.1f ns] two core resets of port %0d, %0d cycles apart", $realtime, victim, gap);
      c.push(address, 32'd64, 2, 1, 4);
      mc_wait(20);
      pulse_core_reset(victim, core_reset_minimum(victim));
      mc_wait(gap);
      pulse_core_reset(victim, core_reset_minimum(victim));
      c.push(address, 32'd64, 2, 1, 5);
      c.push(address, 32'd64, 2, 0, 2);
      wait_quiet($sformatf("write and read after two core resets %0d cycles apart", gap), 4000.0);
    end

    test_flush_slow_return();
  endtask

  // The PHY returns read data 60 cycles late, which the interface allows, so
  // a minimum-length core reset ends while reads of the port are still on
  // their way. The flush must outlast them and the staged writes. Beats that
  // reach the port after it runs again would show as reads nobody asked for.
  task automatic test_flush_slow_return();
    int victim = 6;
    core_control c = core(victim);
    int saved_delay = u_dram.phy_delay;
    u_dram.phy_delay = 60;
    for (int round = 0; round < 4; round++) begin
      logic [31:0] region = 32'h06a0_0000 + 32'(round << 16);
      int reads = u_dram.reads;
      int writes = u_dram.writes;
      real start = $realtime;

      // reads and writes under way when the reset lands
      $display("[%0.1f ns] port %0d: core reset %0d with read data held in the PHY", $realtime, victim, round);
      c.push(region, 32'd64, 16, 0, 1);
      c.push(region + 32'h8000, 32'd64, 8, 1, 4);
      while (u_dram.reads - reads < 4 + 2 * round || u_dram.writes - writes < round) begin
        mc_wait(1);
        if ($realtime - start > 2000.0) begin
          fail($sformatf("port %0d: reads not issued within 2000 ns", victim));
          break;
        end
      end
      pulse_core_reset(victim, core_reset_minimum(victim));

      // new traffic on the same streams and addresses
      c.push(region + 32'h8000, 32'd64, 8, 1, 4);
      c.push(region, 32'd64, 8, 0, 1);
      c.push(region + 32'h8000, 32'd64, 8, 0, 2);
      wait_quiet($sformatf("traffic after core reset %0d with slow read return", round), 6000.0);
    end
    u_dram.phy_delay = saved_delay;
  endtask

  // Core clocks of 6 to 20 ns, which the interface allows. The memory side
  // then sees each heartbeat level for several mc_clk cycles and must count
  // only real changes. A port that leaves hold before its core side has seen
  // the hold never runs again, which the traffic after each reset shows.
  task automatic test_slow_core_reset();
    for (int p = 0; p < 8; p++) begin
      core_control c = core(p);
      real saved_period = core_period[p];
      logic [31:0] region = (32'(p) << 24) + 32'h00b0_0000;
      core_period[p] = 6.0 + 2.0 * real'(p);
      repeat (2) @(posedge core_clk[p]);

      // reset with nothing of the port in flight, so the flush is short
      $display("[%0.1f ns] port %0d: idle core reset at a core period of %0.1f ns", $realtime, p, core_period[p]);
      pulse_core_reset(p, core_reset_minimum(p));
      c.push(region, 32'd64, 2, 1, 4);
      c.push(region, 32'd64, 2, 0, 1);
      wait_quiet($sformatf("port %0d after an idle core reset at %0.1f ns", p, core_period[p]), 4000.0);

      // reset with writes and reads of the port in flight
      $display("[%0.1f ns] port %0d: core reset in mid-traffic at a core period of %0.1f ns", $realtime, p, core_period[p]);
      c.push(region + 32'h1_0000, 32'd64, 6, 0, 2);
      c.push(region + 32'h2_0000, 32'd64, 3, 1, 5);
      mc_wait(60 + $urandom_range(60));
      pulse_core_reset(p, core_reset_minimum(p));
      c.push(region + 32'h2_0000, 32'd64, 2, 1, 6);
      c.push(region + 32'h2_0000, 32'd64, 2, 0, 3);
      wait_quiet($sformatf("port %0d after a core reset in mid-traffic at %0.1f ns", p, core_period[p]), 6000.0);
      core_period[p] = saved_period;
    end
  endtask

  // mc_clk reset in mid-traffic, and with one core clock stopped
  task automatic test_mc_reset();
    set_core_clocks(0);
    watchdog_ns = 30000.0;
    power_on();
    enable_ports();
    wait_startup();

    for (int iteration = 0; iteration < 3; iteration++) begin
      for (int p = 0; p < 8; p++) begin
        automatic int port = p;
        spawn_traffic(port, 6, 10, 10, 20);
      end
      mc_wait(300 + $urandom_range(300));
      $display("[%0.1f ns] mc_clk reset in mid-traffic", $realtime);
      stop_traffic();
      pulse_mc_reset(iteration == 0 ? 8.0 * mc_period + 0.01 : 40.0);
      for (int p = 0; p < 8; p++) begin
        core(p).push((32'(p) << 24) + 32'h00f0_0000, 32'd64, 4, 1, 4);
        core(p).push((32'(p) << 24) + 32'h00f0_0000, 32'd64, 4, 0, 0);
      end
      wait_quiet("after mc_clk reset", 8000.0);
    end

    // core 3 stopped with write data in its FIFO
    $display("[%0.1f ns] stopping core 3 clock", $realtime);
    core(3).push(32'h0330_0000, 32'd64, 9, 1, 4);
    core(3).push(32'h0331_0000, 32'd64, 16, 0, 1);
    mc_wait(120);
    core_clock_run[3] = 0;
    mc_wait(20);
    pulse_mc_reset(30.0);
    for (int p = 0; p < 8; p++) begin
      automatic int port = p;
      if (port != 3) begin
        spawn_traffic(port, 4, 8, 0, 20);
      end
    end
    mc_wait(20);
    wait_traffic();
    begin
      real start = $realtime;
      while (!(cores_idle() || (!core(3).idle() && scoreboard.outstanding() == scoreboard.reads_outstanding(3) + scoreboard.writes_outstanding(3)))) begin
        mc_wait(16);
        if ($realtime - start > 8000.0) begin
          fail("other ports did not complete while core 3 was stopped");
          show_state();
          break;
        end
      end
    end
    $display("[%0.1f ns] restarting core 3 clock", $realtime);
    core_clock_run[3] = 1;
    repeat (4) @(posedge core_clk[3]);
    core(3).push(32'h0332_0000, 32'd64, 8, 1, 6);
    core(3).push(32'h0330_0000, 32'd64, 9, 0, 2);
    core(3).push(32'h0332_0000, 32'd64, 8, 0, 3);
    wait_quiet("after core 3 restarted", 8000.0);
    test_offer_through_mc_reset();
  endtask

  // Each port has its own watch block, because concurrent calls of a task
  // that waits on core_clk[variable] share one frame in Verilator.
  typedef enum logic [1:0] {OFFER_IDLE, OFFER_ARMED, OFFER_DESCRIPTOR, OFFER_SHOWN} offer_t;
  offer_t offer_state[8] = '{default: OFFER_IDLE};
  bit offer_shown[8];
  real offer_fall = 0.0;
  int offer_lead = 1;

  function automatic bit offers_open();
    foreach (offer_state[p]) begin
      if (offer_state[p] != OFFER_IDLE) return 1;
    end
    return 0;
  endfunction

  for (genvar n = 0; n < 8; n++) begin : g_offer
    core_control offer_core;
    real last_edge = 0.0;
    bit after = 0;

    always @(posedge core_clk[n]) begin
      bit show_descriptor;
      bit show_beat;

      // show the descriptor offer_lead edges and the beat one edge before the fall
      show_descriptor = 0;
      show_beat = 0;
      if (offer_state[n] == OFFER_ARMED && $realtime + real'(offer_lead + 1) * core_period[n] > offer_fall) begin
        show_descriptor = 1;
        offer_state[n] = OFFER_DESCRIPTOR;
      end
      if (offer_state[n] == OFFER_DESCRIPTOR && $realtime + 2.0 * core_period[n] > offer_fall) begin
        show_beat = 1;
        offer_state[n] = OFFER_SHOWN;
        offer_shown[n] = 0;
        after = 0;
        last_edge = $realtime;
      end else if (offer_state[n] == OFFER_SHOWN && $realtime <= offer_fall) begin
        last_edge = $realtime;
      end else if (offer_state[n] == OFFER_SHOWN) begin
        // sample the ready outputs at every edge after the fall
        if (!after) begin
          after = 1;
          offer_shown[n] = desc_valid[n] && wr_tvalid[n];
          $display("[%0.3f ns] port %0d: first core edge %0.3f ns after the fall, %0.2f of a period, descriptor and beat %s",
                   $realtime, n, $realtime - offer_fall, (offer_fall - last_edge) / core_period[n],
                   offer_shown[n] ? "offered" : "not offered");
        end
        if (mc_rst_n && (desc_ready[n] || wr_tready[n])) begin
          offer_state[n] = OFFER_IDLE;
        end else if (desc_ready[n] || wr_tready[n]) begin
          fail($sformatf("port %0d: desc_ready %0d wr_tready %0d (desc_valid %0d wr_tvalid %0d) at a core edge %0.3f ns after mc_rst_n fell",
                         n, desc_ready[n], wr_tready[n], desc_valid[n], wr_tvalid[n], $realtime - offer_fall));
          offer_state[n] = OFFER_IDLE;
        end
      end

      // change the core's traffic between edges
      if (show_descriptor || show_beat) begin
        #(0.01);
        offer_core = core(n);
        if (show_descriptor) begin
          offer_core.push((32'(n) << 24) + 32'h00c0_0000 + 32'(n << 12), 32'd64, 2, 0, 2);
        end
        if (show_beat) begin
          offer_core.write_hold = 0;
        end
      end
    end
  end

  // Each core shows a read descriptor for an idle stream one or two edges
  // before mc_rst_n falls and the first beat of a write burst at its last
  // edge before the fall, and keeps both offered. No port may take either at
  // a core edge after the fall while mc_rst_n is low. Once the port runs again
  // both are taken. The reset closed the burst's write stream, so the burst
  // is dropped.
  task automatic test_offer_through_mc_reset();
    real phases[5] = '{0.04, 0.5, 0.96, 0.27, 0.73};
    watchdog_ns += 8000.0;
    for (int round = 0; round < 5; round++) begin
      int target = (3 * round + 1) % 8;
      bit [7:0] shown;

      // open a write stream on every port, its burst held back
      reg_write(STATUS, 32'h0000_00ff);
      for (int p = 0; p < 8; p++) begin
        core(p).offer_through_mc_reset = 1;
        core(p).write_hold = 1;
        core(p).push((32'(p) << 24) + 32'h00c8_0000 + 32'(round << 12), 32'd64, 1, 1, 4);
      end
      for (int p = 0; p < 8; p++) begin
        wait_descriptors(p, 2000.0);
      end

      // place the fall at a chosen phase of one core clock
      @(posedge core_clk[target]);
      offer_fall = $realtime + ($ceil(40.0 / core_period[target]) + phases[round]) * core_period[target];
      offer_fall = $floor(offer_fall * 1000.0 + 0.5) / 1000.0;
      $display("[%0.1f ns] mc_rst_n falls at %0.3f ns, %0.2f of a period after an edge of core %0d, descriptors shown %0d edges before",
               $realtime, offer_fall, phases[round], target, 1 + round % 2);
      offer_lead = 1 + round % 2;
      for (int p = 0; p < 8; p++) begin
        offer_state[p] = OFFER_ARMED;
      end
      // An edge in the time step of the fall may see either reset value, so
      // the watch starts with the edges after it.
      #(offer_fall - $realtime);
      offer_fall = $realtime;
      pulse_mc_reset(8.0 * mc_period + 0.01);
      for (int guard = 0; guard < 2000 && offers_open(); guard++) begin
        mc_wait(1);
      end
      shown = '0;
      for (int p = 0; p < 8; p++) begin
        shown[p] = offer_shown[p];
        if (offer_state[p] != OFFER_IDLE) begin
          fail($sformatf("port %0d: not running 2000 cycles after mc_rst_n fell", p));
          offer_state[p] = OFFER_IDLE;
        end
      end
      if (!shown[target]) begin
        fail($sformatf("port %0d: no descriptor and write beat offered at the mc_rst_n fall", target));
      end

      // the taken descriptor runs, the taken burst is dropped
      wait_quiet($sformatf("transfers held through mc_clk reset %0d", round), 8000.0);
      mc_wait(20);
      reg_expect(STATUS, {24'd0, shown}, 32'h0000_00ff);
    end
    reg_write(STATUS, 32'h0000_00ff);
    for (int p = 0; p < 8; p++) begin
      core(p).offer_through_mc_reset = 0;
      core(p).write_hold = 0;
    end
  endtask

  // cfg_clk reset held longer than T_REFI
  task automatic test_cfg_reset();
    int refreshes;
    logic [1:0] response;
    logic [31:0] data;
    set_core_clocks(0);
    watchdog_ns = 24000.0;
    power_on();
    enable_ports();
    wait_startup();
    for (int p = 0; p < 8; p++) begin
      automatic int port = p;
      spawn_traffic(port, 10, 10, 10, 20);
    end
    mc_wait(500);
    $display("[%0.1f ns] cfg_clk reset held for 1.5 T_REFI", $realtime);
    refreshes = u_dram.refreshes;
    resets_used = 1;
    progress_check = 0;
    cfg_rst_n = 0;
    mc_wait(150);
    u_dram.port_commands_forbidden = 1;
    mc_wait(T_REFI_RESET * 3 / 2 - 150);

    // a read waits to go out in the first cycle after the reset
    fork
      begin
        #(1.0);
        cfg_rst_n = 1;
      end
    join_none
    u_axil.read(CTRL, data, response);
    if (response !== 2'b00 || data !== 32'h0) begin
      fail($sformatf("first read after cfg_clk reset: CTRL %08h response %b, expected 0 and OKAY", data, response));
    end
    if (u_dram.refreshes - refreshes < 1) begin
      fail("no refresh while cfg_rst_n was held for 1.5 T_REFI");
    end
    $display("[%0.1f ns] %0d refreshes during the cfg_clk reset", $realtime, u_dram.refreshes - refreshes);
    reg_expect(TIMING3, TIMING3_RESET);
    reg_expect(AGE_LIMIT, 32'd256);
    u_dram.port_commands_forbidden = 0;
    progress_check = 1;
    enable_ports();
    wait_traffic();
    wait_quiet("after cfg_clk reset", 10000.0);
    test_cfg_reset_latency();
  endtask

  // wait for a WR16 or RD16 on DFI
  task automatic wait_column(bit write, output bit seen);
    seen = 0;
    for (int guard = 0; guard < 4000 && !seen; guard++) begin
      @(posedge mc_clk);
      seen = dfi_cs && dfi_address[2:0] == (write ? 3'b110 : 3'b001);
    end
    if (!seen) begin
      fail($sformatf("no %s on DFI within 4000 cycles", write ? "WR16" : "RD16"));
    end
  endtask

  // cfg_rst_n at its minimum length, a given number of cycles after a column
  // command, then the same TIMING4 again and the ports enabled
  task automatic cfg_reset_after_column(bit write, int delay, logic [31:0] timing4);
    bit seen;
    wait_column(write, seen);
    if (!seen) return;
    mc_wait(delay);
    #(0.1 + 0.3 * real'(delay % 3));
    u_dram.begin_change();
    $display("[%0.1f ns] cfg_rst_n falls %0d cycles after a %s, %0d data beats due", $realtime, delay,
             write ? "WR16" : "RD16", u_dram.change_pending());
    pulse_cfg_reset(16.0 * mc_period + 0.01);
    reg_write(TIMING4, timing4);
    u_dram.end_change();
    enable_ports();
  endtask

  // Each command in flight across the resets must have kept its RL or WL.
  function automatic void check_change_tally(string what, bit need_writes, bit need_reads);
    $display("[%0.1f ns] %s: %0d WR16 and %0d RD16 in flight, %0d to %0d cycles from the change, %0d data beats wrong",
             $realtime, what, u_dram.change_writes, u_dram.change_reads, u_dram.change_earliest, u_dram.change_latest,
             u_dram.change_missed);
    if (u_dram.change_missed != 0) begin
      fail($sformatf("%s: %0d data beats of commands in flight not at their own RL or WL", what, u_dram.change_missed));
    end
    if (need_writes && u_dram.change_writes == 0) begin
      fail($sformatf("%s: no WR16 in flight", what));
    end
    if (need_reads && u_dram.change_reads == 0) begin
      fail($sformatf("%s: no RD16 in flight", what));
    end
  endfunction

  // cfg_rst_n falls at each cycle of the pipeline around a WR16 or RD16,
  // with RL and WL other than their reset values. The DRAM keeps its RL and
  // WL, so every command picked before the fall must keep them too.
  task automatic test_cfg_reset_latency();
    logic [31:0] long_latency = {12'b0, 4'd8, 3'b0, 5'd26, 3'b0, 5'd24};
    logic [31:0] short_read = {12'b0, 4'd8, 3'b0, 5'd11, 3'b0, 5'd13};

    // RL 24 and WL 26, mixed traffic on every port
    watchdog_ns += 16000.0;
    $display("[%0.1f ns] cfg_clk resets under RL 24 and WL 26", $realtime);
    reg_write(CTRL, 32'h0);
    reg_write(TIMING4, long_latency);
    u_dram.read_latency = 24;
    u_dram.write_latency = 26;
    u_dram.clear_change_tally();
    enable_ports();
    for (int p = 0; p < 8; p++) begin
      spawn_traffic(p, 200, 4, 10, 20);
    end
    for (int delay = 0; delay < 28; delay++) begin
      cfg_reset_after_column(1, delay, long_latency);
    end
    for (int delay = 0; delay < 8; delay++) begin
      cfg_reset_after_column(0, delay, long_latency);
    end
    stop_traffic();
    wait_quiet("cfg_clk resets under RL 24 and WL 26", 10000.0);
    check_change_tally("cfg_clk resets under RL 24 and WL 26", 1, 1);

    // RL 13 with reads streaming on every port
    $display("[%0.1f ns] cfg_clk resets under RL 13", $realtime);
    reg_write(CTRL, 32'h0);
    reg_write(TIMING4, short_read);
    u_dram.read_latency = 13;
    u_dram.write_latency = 11;
    u_dram.clear_change_tally();
    enable_ports();
    for (int p = 0; p < 8; p++) begin
      spawn_stream_reads(p, 32'h6000_0000 + 32'((2 * p) << 16), 32'h6000_0000 + 32'((2 * p + 1) << 16), 16);
    end
    core(2).push(32'h0268_0000, 32'd64, 24, 1, 4);
    core(5).push(32'h0568_0000, 32'd64, 24, 1, 4);
    for (int delay = 0; delay < 12; delay++) begin
      cfg_reset_after_column(0, delay, short_read);
    end
    stop_traffic();
    stop_descriptors();
    wait_quiet("cfg_clk resets under RL 13", 10000.0);
    check_change_tally("cfg_clk resets under RL 13", 0, 1);
  endtask

  // minimum-length resets alone and together, swept across crossings
  task automatic test_reset_sweep();
    set_core_clocks(0);
    watchdog_ns = 36000.0;
    power_on();
    enable_ports();
    wait_startup();
    for (int iteration = 0; iteration < 18; iteration++) begin
      int kind = iteration % 6;
      int victim = $urandom_range(7);
      real offset = real'(iteration / 6) * mc_period / 3.0 + real'($urandom_range(5)) * mc_period;
      real length;
      bit cfg_hit = 0;

      for (int p = 0; p < 8; p++) begin
        automatic int port = p;
        core(port).read_ready_pct = 50 + $urandom_range(50);
        spawn_traffic(port, 2 + $urandom_range(3), 10, 10, 20);
      end
      mc_wait(100 + $urandom_range(400));

      // align to a transfer on the victim port, then step into the crossing
      for (int guard = 0; guard < 200; guard++) begin
        @(posedge core_clk[victim]);
        if ((desc_valid[victim] && desc_ready[victim]) || (wr_tvalid[victim] && wr_tready[victim])) break;
      end
      if (kind == 1 || kind == 4) begin
        @(posedge mc_clk);
        #(mc_period - 0.02);
      end else begin
        #(offset);
      end
      $display("[%0.1f ns] reset sweep %0d: kind %0d port %0d", $realtime, iteration, kind, victim);
      traffic_stop = 1;

      case (kind)
        0: begin
          pulse_core_reset(victim, core_reset_minimum(victim));
        end
        1: begin
          // core reset just before an mc_clk edge while heads are shown
          pulse_core_reset(victim, core_reset_minimum(victim));
        end
        2: begin
          pulse_mc_reset(8.0 * mc_period + 0.01);
        end
        3: begin
          cfg_hit = 1;
          pulse_cfg_reset(16.0 * mc_period + 0.01);
        end
        4: begin
          // mc_clk reset just before an mc_clk edge, with a core reset overlapping
          fork
            pulse_mc_reset(8.0 * mc_period + 0.01);
            begin
              #(real'($urandom_range(4)) * 1.3);
              pulse_core_reset(victim, core_reset_minimum(victim));
            end
          join
        end
        default: begin
          cfg_hit = 1;
          fork
            pulse_mc_reset(8.0 * mc_period + 0.01);
            pulse_cfg_reset(16.0 * mc_period + 0.01);
            pulse_core_reset(victim, core_reset_minimum(victim));
            pulse_core_reset((victim + 3) % 8, core_reset_minimum((victim + 3) % 8));
          join
        end
      endcase

      // an access in the first cycle after the reset
      core(victim).push((32'(victim) << 24) + 32'h00e0_0000 + 32'(iteration << 12), 32'd64, 2, 1, 6);
      core(victim).push((32'(victim) << 24) + 32'h00e0_0000 + 32'(iteration << 12), 32'd64, 2, 0, 3);
      wait_traffic();
      if (cfg_hit) begin
        enable_ports();
      end
      wait_quiet($sformatf("reset sweep %0d", iteration), 8000.0);
    end
  endtask

  // register reset values, strobes, errors and status
  task automatic test_registers();
    logic [11:0] addresses[9] = '{CTRL, STATUS, AGE_LIMIT, WEIGHTS, TIMING0, TIMING1, TIMING2, TIMING3, TIMING4};
    logic [31:0] masks[9] = '{32'h1, 32'h0, 32'hfff, 32'hffff_ffff, 32'h3f3f_3f3f, 32'h1f3f_1f0f, 32'h1fff_1f1f, 32'h0fff_01ff, 32'h000f_1f1f};
    logic [31:0] resets[9] = '{32'h0, 32'h0, 32'd256, 32'h1111_1111, TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, TIMING3_RESET, TIMING4_RESET};
    logic [31:0] image[9];
    logic [11:0] unlisted[6] = '{12'h024, 12'h028, 12'h040, 12'h400, 12'h7fc, 12'hffc};
    logic [1:0] response;
    logic [31:0] data;
    set_core_clocks(0);
    watchdog_ns = 16000.0;
    power_on(0);

    // reset values, every bit readable as written
    $display("[%0.1f ns] register reset values", $realtime);
    for (int i = 0; i < 9; i++) begin
      reg_expect(addresses[i], resets[i]);
      image[i] = resets[i];
    end
    for (int i = 0; i < 9; i++) begin
      if (i == 1) continue;
      reg_write(addresses[i], 32'hffff_ffff, 4'hf, i % 3);
      reg_expect(addresses[i], masks[i]);
      reg_write(addresses[i], 32'h0, 4'hf, (i + 1) % 3);
      reg_expect(addresses[i], 32'h0);
    end

    // byte strobes
    $display("[%0.1f ns] register byte strobes", $realtime);
    for (int i = 0; i < 9; i++) begin
      logic [31:0] value;
      if (i == 1) continue;
      image[i] = 0;
      for (int strobe = 1; strobe < 16; strobe += 1 + $urandom_range(2)) begin
        value = $urandom;
        reg_write(addresses[i], value, 4'(strobe), $urandom_range(2));
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) image[i][8*b +: 8] = value[8*b +: 8];
        end
        reg_expect(addresses[i], image[i] & masks[i]);
      end
    end

    // unlisted addresses answer SLVERR and change nothing
    $display("[%0.1f ns] unlisted addresses", $realtime);
    foreach (unlisted[u]) begin
      u_axil.write(unlisted[u], 32'hffff_ffff, 4'hf, u % 3, response);
      if (response !== 2'b10) fail($sformatf("write to 0x%03h answered %b, expected SLVERR", unlisted[u], response));
      u_axil.read(unlisted[u], data, response);
      if (response !== 2'b10) fail($sformatf("read of 0x%03h answered %b, expected SLVERR", unlisted[u], response));
    end
    for (int i = 0; i < 9; i++) begin
      if (i == 1) continue;
      reg_expect(addresses[i], image[i] & masks[i]);
    end

    // back to reset values, then start the DRAM
    for (int i = 0; i < 9; i++) begin
      if (i == 1) continue;
      reg_write(addresses[i], resets[i]);
    end
    reg_expect(STATUS, 32'h0);
    #3.3;
    mc_rst_n = 1;
    $display("[%0.1f ns] INIT_DONE follows the start-up refresh", $realtime);
    while (!u_dram.running()) begin
      reg_read(STATUS, data);
      if (data[8] && !u_dram.running()) fail("STATUS.INIT_DONE set before the start-up refresh");
    end
    mc_wait(40);
    reg_expect(STATUS, 32'h100);

    // weights of 0 count as 1; stray bursts set WR_DROP
    reg_write(WEIGHTS, 32'h0f03_0021);
    enable_ports();
    for (int p = 0; p < 8; p++) begin
      queue_stream_reads(p, 32'h5000_0000 + 32'((2 * p) << 16), 32'h5000_0000 + 32'((2 * p + 1) << 16), 1, 16);
    end
    core(0).push(32'h0072_0000, 32'd64, 4, 1, 4);
    core(5).push_stray_burst(12);
    mc_wait(200);
    core(0).push_stray_burst(4);
    wait_quiet("register traffic", 6000.0);
    mc_wait(20);
    reg_expect(STATUS, 32'h0000_0121);
    reg_write(STATUS, 32'h0000_0020, 4'h1, 2);
    reg_expect(STATUS, 32'h0000_0101);
    reg_write(STATUS, 32'hffff_ffff);
    reg_expect(STATUS, 32'h0000_0100);

    // run traffic with short latencies and the smallest column spacings
    begin
      logic [31:0] t2 = {3'b0, 5'd3, 4'd1, 4'd1, TIMING2_RESET[15:0]};
      logic [31:0] t4 = {12'b0, 4'd8, 3'b0, 5'd5, 3'b0, 5'd5};
      $display("[%0.1f ns] RL and WL 5, T_CCD_L and T_CCD_S 1, T_RTW 3", $realtime);
      reg_write(CTRL, 32'h0);
      reg_write(TIMING2, t2);
      reg_write(TIMING4, t4);
      model_timing(TIMING0_RESET, TIMING1_RESET, t2, TIMING3_RESET, t4);
      mc_wait(20);
      enable_ports();
      for (int p = 0; p < 8; p++) begin
        automatic int port = p;
        spawn_traffic(port, 4, 8, 20, 30);
      end
      wait_traffic();
      wait_quiet("short timings", 6000.0);
    end
    test_latency_change();
    test_weight_shares();
  endtask

  // CTRL.ENABLE is cleared and TIMING4 written right after it while writes
  // are in flight. Commands picked before keep their RL and WL, which the
  // DRAM model holds until the ports are enabled again.
  task automatic test_latency_change();
    int read_latency[8] = '{24, 13, 24, 13, 20, 24, 13, 20};
    int write_latency[8] = '{20, 16, 20, 16, 11, 20, 16, 11};

    // reset timings with nothing in flight
    reg_write(CTRL, 32'h0);
    reg_write(TIMING2, TIMING2_RESET);
    reg_write(TIMING4, TIMING4_RESET);
    model_timing(TIMING0_RESET, TIMING1_RESET, TIMING2_RESET, TIMING3_RESET, TIMING4_RESET);
    u_dram.clear_change_tally();
    enable_ports();
    for (int p = 0; p < 8; p++) begin
      spawn_traffic(p, 200, 4, 10, 20);
    end

    for (int step = 0; step < 8; step++) begin
      logic [31:0] timing4 = {12'b0, 4'd8, 3'b0, 5'(write_latency[step]), 3'b0, 5'(read_latency[step])};
      bit seen;
      wait_column(1, seen);
      mc_wait(step % 4);
      $display("[%0.1f ns] RL %0d WL %0d to RL %0d WL %0d with writes in flight", $realtime,
               u_dram.read_latency, u_dram.write_latency, read_latency[step], write_latency[step]);
      reg_write(CTRL, 32'h0);
      u_dram.begin_change();
      reg_write(TIMING4, timing4);
      mc_wait(8);
      u_dram.read_latency = read_latency[step];
      u_dram.write_latency = write_latency[step];
      u_dram.end_change();
      enable_ports();
      mc_wait(40);
    end
    stop_traffic();
    wait_quiet("RL and WL changes", 8000.0);
    check_change_tally("RL and WL changes", 1, 0);
  endtask

  // stride-0 reads of one port, topped up until the generators stop
  task automatic spawn_fixed_reads(int port, logic [31:0] address, int count);
    traffic_running++;
    fork
      begin
        core_control c = core(port);
        while (!traffic_stop && !finished) begin
          if (c.descriptors.size() < 2) begin
            c.push(address, 32'd0, count, 0, 0);
          end
          mc_wait(16);
        end
        traffic_running--;
      end
    join_none
  endtask

  // RD16 of each port over a window, one burst address per port
  task automatic count_port_reads(logic [31:0] addresses[8], int window, output int count[8], output int total);
    u_dram.read_log_cycle.delete();
    u_dram.read_log_address.delete();
    u_dram.log_reads = 1;
    mc_wait(window);
    u_dram.log_reads = 0;
    total = 0;
    for (int p = 0; p < 8; p++) begin
      longint issued[$];
      port_read_cycles(addresses[p][31:6], 1, issued);
      count[p] = issued.size();
      total += count[p];
    end
  endtask

  // Each port streams page-hit reads to a bank of its own, so the eight heads
  // are equals and always wait. T_CCD_L 2 takes the bank groups out of the
  // count, and T_REFI 4095 with REF_POSTPONE 15 keeps refresh out of it. A
  // port's share of the RD16 in 6,000 cycles must be max(w, 1) over the sum
  // of the weights, within 10% of that share. The window cuts at most one
  // round at each end, which is under 1% of a port's count here, and the
  // rest leaves room for a credit lost now and then to a head that arrives
  // late. A heavy port held to the share of a weight-1 port misses by about
  // 20% or more in every set below.
  task automatic test_weight_shares();
    logic [31:0] sets[4] = '{32'h1111_1211, 32'h1131_1111, 32'h1111_1114, 32'h0111_2234};
    logic [31:0] t2 = {TIMING2_RESET[31:20], 4'd2, TIMING2_RESET[15:0]};
    logic [31:0] t3 = {4'b0, 12'd4095, TIMING3_RESET[15:0]};
    logic [31:0] t4 = {12'b0, 4'd15, TIMING4_RESET[15:0]};
    int window = 6000;
    logic [31:0] addresses[8];
    string misses;

    // page-hit timings, cores at 1 GHz
    $display("[%0.1f ns] T_CCD_L 2, T_REFI 4095, REF_POSTPONE 15: weighted shares of page-hit reads", $realtime);
    reg_write(CTRL, 32'h0);
    reg_write(TIMING2, t2);
    reg_write(TIMING3, t3);
    reg_write(TIMING4, t4);
    model_timing(TIMING0_RESET, TIMING1_RESET, t2, t3, t4);
    set_core_clocks(1);
    if (watchdog_ns < $realtime + 40000.0) watchdog_ns = $realtime + 40000.0;
    mc_wait(20);
    reg_write(WEIGHTS, sets[0]);
    enable_ports();

    // one stride-0 stream per port on bank n
    for (int p = 0; p < 8; p++) begin
      addresses[p] = 32'h0900_0000 + 32'(p << 12);
      spawn_fixed_reads(p, addresses[p], 64);
    end
    mc_wait(300);

    foreach (sets[s]) begin
      int weight_sum = 0;
      int total;
      int count[8];
      reg_write(WEIGHTS, sets[s]);
      mc_wait(200);
      count_port_reads(addresses, window, count, total);
      for (int p = 0; p < 8; p++) begin
        weight_sum += sets[s][4*p +: 4] == 0 ? 1 : int'(sets[s][4*p +: 4]);
      end

      // Judge each share against max(w, 1). Eight waiting page-hit heads
      // give far more than one RD16 in 8 cycles, so a smaller total means the
      // count saw no contention.
      if (total < window / 8) begin
        fail($sformatf("WEIGHTS %08h: only %0d RD16 of eight waiting ports in %0d cycles", sets[s], total, window));
      end
      misses = "";
      for (int p = 0; p < 8; p++) begin
        int weight = sets[s][4*p +: 4] == 0 ? 1 : int'(sets[s][4*p +: 4]);
        real expected = real'(total) * real'(weight) / real'(weight_sum);
        $display("[%0.1f ns] WEIGHTS %08h: port %0d weight %0d, %0d of %0d RD16, expected %0.1f",
                 $realtime, sets[s], p, sets[s][4*p +: 4], count[p], total, expected);
        if (real'(count[p]) < 0.9 * expected || real'(count[p]) > 1.1 * expected) begin
          misses = {misses, $sformatf(" port %0d %0d (expected %0.1f)", p, count[p], expected)};
        end
      end
      if (misses != "") begin
        fail($sformatf("WEIGHTS %08h: RD16 of %0d in %0d cycles off the weighted share by more than 10%%:%s",
                       sets[s], total, window, misses));
      end
    end

    stop_traffic();
    stop_descriptors();
    wait_quiet("weighted shares", 8000.0);

    // Ports 2 and 3 read rows 0x0901 and 0x0902 of bank 9, and the other six
    // keep their banks, with ports 0 and 1 at weight 4. At AGE_LIMIT 256 the
    // row of bank 9 is held 256 cycles for the port that opened it on expiry,
    // so it changes about every 290 cycles, 13 times in a window of 4,000
    // cycles. One of ports 2 and 3 always waits for its row and stays out of
    // the round, which then holds 13 credits, so a heavy port takes 4/13 of the
    // RD16. Only the cycles around each row change differ. From PRE to ACT
    // neither port has a page hit (4/12), and for T_RCD after the ACT the new
    // head holds the round open while it is not ready, so the six ready ports
    // share those 9 column slots by round robin (1/6 at worst). That moves a
    // heavy port's count by at most 3% below or 1% above its share, and the 10%
    // of the first case leaves the rest for credits lost to late heads. A round
    // held open through the whole wait gives a heavy port about half its share.
    begin
      logic [31:0] weights = 32'h1111_1144;
      int weight_sum = 0;
      int total;
      int count[8];
      int row_changes = 0;
      int shared_window = 4000;
      int row_change_minimum = shared_window / 600;
      real expected;

      $display("[%0.1f ns] WEIGHTS %08h, AGE_LIMIT 256: ports 2 and 3 share bank 9", $realtime, weights);
      if (watchdog_ns < $realtime + 12000.0) watchdog_ns = $realtime + 12000.0;
      reg_write(AGE_LIMIT, 32'd256);
      reg_write(WEIGHTS, weights);
      addresses[2] = 32'h0901_8000;
      addresses[3] = 32'h0902_b000;
      for (int p = 0; p < 8; p++) begin
        spawn_fixed_reads(p, addresses[p], 16);
      end
      mc_wait(800);

      // count the RD16 and the ACT-1 to bank 9, whose bank field is BA0, BA1, BG0, BG1
      fork
        count_port_reads(addresses, shared_window, count, total);
        repeat (shared_window) begin
          @(posedge mc_clk);
          if (dfi_cs && dfi_address[2:0] == 3'b111 && {dfi_address[8], dfi_address[7], dfi_address[10], dfi_address[9]} == 4'd9) begin
            row_changes++;
          end
        end
      join

      // the round counts one of ports 2 and 3
      for (int p = 0; p < 8; p++) begin
        if (p != 3) weight_sum += weights[4*p +: 4] == 0 ? 1 : int'(weights[4*p +: 4]);
      end
      expected = real'(total) * real'(weights[3:0]) / real'(weight_sum);
      for (int p = 0; p < 8; p++) begin
        $display("[%0.1f ns] WEIGHTS %08h, bank 9 shared: port %0d weight %0d, %0d of %0d RD16",
                 $realtime, weights, p, weights[4*p +: 4], count[p], total);
      end
      $display("[%0.1f ns] bank 9 shared: %0d row changes in %0d cycles, ports 0 and 1 expected %0.1f RD16 each (%0d/%0d)",
               $realtime, row_changes, shared_window, expected, weights[3:0], weight_sum);

      // Judge the row changes as well as the shares. With ports 2 and 3 on
      // banks of their own the heavy share is 4/14, inside the band, so the
      // window must also hold one row change of bank 9 per 600 cycles, about
      // half the rate of the held row.
      if (row_changes < row_change_minimum) begin
        fail($sformatf("bank 9 shared: %0d row changes in %0d cycles, expected %0d or more", row_changes, shared_window, row_change_minimum));
      end
      if (total < shared_window / 8) begin
        fail($sformatf("bank 9 shared: only %0d RD16 of eight waiting ports in %0d cycles", total, shared_window));
      end
      misses = "";
      for (int p = 0; p < 2; p++) begin
        if (real'(count[p]) < 0.9 * expected || real'(count[p]) > 1.1 * expected) begin
          misses = {misses, $sformatf(" port %0d %0d (expected %0.1f)", p, count[p], expected)};
        end
      end
      if (misses != "") begin
        fail($sformatf("WEIGHTS %08h, bank 9 shared: RD16 of %0d in %0d cycles off the weighted share by more than 10%%:%s",
                       weights, total, shared_window, misses));
      end

      stop_traffic();
      stop_descriptors();
      wait_quiet("bank 9 shared", 8000.0);
    end
  endtask

  // run control

  initial begin
    for (int n = 0; n < 8; n++) begin
      core_period[n] = 1.0;
      core_phase[n] = 0.0;
      core_clock_run[n] = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", mc_period)) begin
      $display("mc_clk period %0.6f ns", mc_period);
    end
    void'($urandom(seed));
    data_seed = $urandom;
    $display("test %s seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "thrash": test_thrash();
      "throughput": test_throughput();
      "mixed": test_mixed();
      "timing": test_timing();
      "hazards": test_hazards();
      "core_reset": test_core_reset();
      "mc_reset": test_mc_reset();
      "cfg_reset": test_cfg_reset();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    mc_wait(50);
    scoreboard.check_complete(!resets_used);
    finish_test();
  end

  // watchdog and error limit
  initial begin
    #1;
    #(watchdog_ns);
    while ($realtime < watchdog_ns) begin
      #(watchdog_ns - $realtime + 1.0);
    end
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    show_state();
    finish_test();
  end

  // RL or WL change
  // A TIMING4 write changes RL or WL at the edge at which its axil_bvalid
  // rises, and no RD16 or WR16 may follow within 36 cycles of that edge. Both
  // edges are seen one cycle late, so the difference holds.
  logic [31:0] timing4_value = TIMING4_RESET;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  bit bvalid_seen = 0;
  bit latency_watch = 0;
  longint latency_change_cycle = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      timing4_value = TIMING4_RESET;
    end
    if (axil_awvalid && axil_awready) write_address = axil_awaddr;
    if (axil_wvalid && axil_wready) begin
      write_data = axil_wdata;
      write_strobe = axil_wstrb;
    end
  end

  always @(posedge mc_clk) begin
    if (axil_bvalid && !bvalid_seen && write_address == TIMING4 && cfg_rst_n) begin
      logic [31:0] value = timing4_value;
      for (int b = 0; b < 4; b++) begin
        if (write_strobe[b]) value[8*b +: 8] = write_data[8*b +: 8];
      end
      value &= 32'h000f_1f1f;
      if (value[12:0] != timing4_value[12:0]) begin
        latency_watch = 1;
        latency_change_cycle = mc_cycles;
      end
      timing4_value = value;
    end
    bvalid_seen = axil_bvalid;

    if (!mc_rst_n) begin
      latency_watch = 0;
    end else if (latency_watch && dfi_cs && (dfi_address[2:0] == 3'b001 || dfi_address[2:0] == 3'b110)) begin
      $display("[%0.1f ns] first %s after the RL or WL change, %0d cycles after it", $realtime,
               dfi_address[2:0] == 3'b001 ? "RD16" : "WR16", mc_cycles - latency_change_cycle);
      if (mc_cycles - latency_change_cycle < 36) begin
        fail($sformatf("%s %0d cycles after a change of RL or WL, expected 36 or more",
                       dfi_address[2:0] == 3'b001 ? "RD16" : "WR16", mc_cycles - latency_change_cycle));
      end
      latency_watch = 0;
    end
  end

  // progress: some column command while bursts are outstanding
  int idle_cycles = 0;
  int last_columns = 0;
  bit progress_check = 1;

  always @(posedge mc_clk) begin
    if (u_dram.reads + u_dram.writes != last_columns || scoreboard.outstanding() == 0 || !progress_check || !mc_rst_n) begin
      last_columns = u_dram.reads + u_dram.writes;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles == 4000 && !finished) begin
      fail($sformatf("no column command for 4000 cycles with %0d bursts outstanding", scoreboard.outstanding()));
      show_state();
      finish_test();
    end
  end

  always @(posedge mc_clk) begin
    if (error_count >= error_limit && !finished) begin
      $display("stopping after %0d errors", error_count);
      finish_test();
    end
  end

endmodule
