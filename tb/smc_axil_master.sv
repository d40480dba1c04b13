// AXI4-Lite master model
module smc_axil_master (
  input  logic        clk,
  input  logic        rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import smc_ref_pkg::fail;

  // request posted by a task
  bit request = 0;
  bit request_write = 0;
  logic [11:0] request_address = 0;
  logic [31:0] request_data = 0;
  logic [3:0] request_strobe = 0;
  int request_order = 0;

  // result for the task
  bit done = 0;
  logic [31:0] result_data = 0;
  logic [1:0] result_response = 0;

  // transfer in progress
  bit busy = 0;
  bit address_done = 0;
  bit data_done = 0;
  int data_delay = 0;
  int reset_edges = 0;
  bit released = 0;
  int ready_pct = 70;
  int accesses = 0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output logic [1:0] response);
    request_write = 1;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_order = order;
    done = 0;
    request = 1;
    wait (done);
    response = result_response;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    request_write = 0;
    request_address = address;
    done = 0;
    request = 1;
    wait (done);
    data = result_data;
    response = result_response;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;

      // judge the power-on reset only after its minimum length
      if (reset_edges >= (released ? 2 : 8) && (awready || wready || bvalid || arready || rvalid)) begin
        fail("AXI4-Lite slave shows ready or valid while cfg_rst_n is asserted");
      end
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready <= 0;
      rready <= 0;
      if (busy) begin
        busy = 0;
        result_response = 2'bxx;
        result_data = 'x;
        done = 1;
      end
    end else begin
      reset_edges = 0;
      released = 1;

      // responses with no request outstanding
      if (bvalid && !(busy && request_write && address_done && data_done)) begin
        fail("AXI4-Lite bvalid without an outstanding write");
      end
      if (rvalid && !(busy && !request_write && address_done)) begin
        fail("AXI4-Lite rvalid without an outstanding read");
      end

      if (busy) begin
        if (request_write) begin
          if (awvalid && awready) begin
            address_done = 1;
          end
          if (wvalid && wready) begin
            data_done = 1;
          end
          if (bvalid && bready) begin
            result_response = bresp;
            busy = 0;
            done = 1;
          end
        end else begin
          if (arvalid && arready) begin
            address_done = 1;
          end
          if (rvalid && rready) begin
            result_response = rresp;
            result_data = rdata;
            busy = 0;
            done = 1;
          end
        end
      end

      // start a transfer
      if (!busy && request) begin
        request = 0;
        busy = 1;
        address_done = 0;
        data_done = 0;
        accesses++;
        data_delay = (request_order == 0) ? 0 : 2;
        awaddr <= request_address;
        araddr <= request_address;
        wdata <= request_data;
        wstrb <= request_strobe;
      end

      // drive the channels
      if (busy && request_write) begin
        logic show_address;
        logic show_data;
        show_address = !address_done && (request_order != 2 || data_done || data_delay == 0);
        show_data = !data_done && (request_order != 1 || address_done || data_delay == 0);
        if (data_delay > 0) begin
          data_delay--;
        end
        awvalid <= show_address;
        wvalid <= show_data;
        arvalid <= 0;
        bready <= address_done && data_done ? ($urandom_range(99) < ready_pct) : 1'b0;
        rready <= 0;
      end else if (busy) begin
        awvalid <= 0;
        wvalid <= 0;
        arvalid <= !address_done;
        rready <= address_done ? ($urandom_range(99) < ready_pct) : 1'b0;
        bready <= 0;
      end else begin
        awvalid <= 0;
        wvalid <= 0;
        arvalid <= 0;
        bready <= 0;
        rready <= 0;
      end
    end
  end

endmodule
