# Scan shift simulation of the final netlists

.PHONY: scan-sim-port scan-sim-top

SCAN_OUT := build/scan
SCAN_PORT_NETLIST ?= build/smc_port/9_final.v
SCAN_PORT_CHAINS ?= build/smc_port/6_scan_chains.txt
SCAN_TOP_NETLIST ?= build/smc_top/9_final.v
SCAN_TOP_CHAINS ?= build/smc_top/6_scan_chains.txt
SCAN_TIMEOUT_S ?= 900

# kit cell models, read in place
SCAN_CELL_DIR := $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)/verilog/stdcell
SCAN_CELLS := $(SCAN_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
              $(SCAN_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v \
              $(SCAN_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              $(SCAN_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
              $(SCAN_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(SCAN_CELL_DIR)/empty.v
SCAN_BENCH := tests/scan/smc_scan_cells.v tests/scan/smc_scan_check.sv $(wildcard macros/*.v)

# The kit has behavioural models for RVT only, and the three threshold
# flavours of a cell share one function, so LVT and SLVT cells are simulated as
# RVT. Flops take the delayed wrappers of smc_scan_cells.v.
SCAN_NETLIST_MAP := -e 's/^( [A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' \
                    -e 's/^ (SDFHx[1-4]|DFFASRHQNx1)_ASAP7_75t_R / \1_delayed /'

# partition, 4 chains
scan-sim-port:
	@test -f $(SCAN_PORT_NETLIST) || { echo "SCAN FAIL: no netlist $(SCAN_PORT_NETLIST)"; exit 1; }
	@test -f $(SCAN_PORT_CHAINS) || { echo "SCAN FAIL: no chain file $(SCAN_PORT_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_OUT)/port
	sed -E $(SCAN_NETLIST_MAP) $(SCAN_PORT_NETLIST) > $(SCAN_OUT)/port/smc_port.v
	iverilog -g2012 -s smc_scan_port_tb -o $(SCAN_OUT)/port/bench.vvp tests/scan/smc_scan_port_tb.sv $(SCAN_BENCH) \
	  $(SCAN_OUT)/port/smc_port.v $(SCAN_CELLS) > $(SCAN_OUT)/port/compile.log 2>&1 || { tail -20 $(SCAN_OUT)/port/compile.log; exit 1; }
	(timeout $(SCAN_TIMEOUT_S) vvp -n $(SCAN_OUT)/port/bench.vvp +chains=$(SCAN_PORT_CHAINS); \
	  [ $$? -ne 124 ] || echo "SCAN FAIL: time-out after $(SCAN_TIMEOUT_S) s") | tee $(SCAN_OUT)/port/run.log
	@grep -q '^SCAN PASS' $(SCAN_OUT)/port/run.log || { echo "SCAN FAIL: see $(SCAN_OUT)/port/run.log"; exit 1; }

# top with its eight partitions, 36 chains
scan-sim-top:
	@test -f $(SCAN_TOP_NETLIST) || { echo "SCAN FAIL: no netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@test -f $(SCAN_TOP_CHAINS) || { echo "SCAN FAIL: no chain file $(SCAN_TOP_CHAINS)"; exit 1; }
	@test -f $(SCAN_PORT_NETLIST) || { echo "SCAN FAIL: no netlist $(SCAN_PORT_NETLIST)"; exit 1; }
	@test -f $(SCAN_PORT_CHAINS) || { echo "SCAN FAIL: no chain file $(SCAN_PORT_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_OUT)/top
	sed -E $(SCAN_NETLIST_MAP) $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST) > $(SCAN_OUT)/top/smc_top.v
	iverilog -g2012 -s smc_scan_top_tb -o $(SCAN_OUT)/top/bench.vvp tests/scan/smc_scan_top_tb.sv $(SCAN_BENCH) \
	  $(SCAN_OUT)/top/smc_top.v $(SCAN_CELLS) > $(SCAN_OUT)/top/compile.log 2>&1 || { tail -20 $(SCAN_OUT)/top/compile.log; exit 1; }
	(timeout $(SCAN_TIMEOUT_S) vvp -n $(SCAN_OUT)/top/bench.vvp +chains=$(SCAN_TOP_CHAINS) +port_chains=$(SCAN_PORT_CHAINS); \
	  [ $$? -ne 124 ] || echo "SCAN FAIL: time-out after $(SCAN_TIMEOUT_S) s") | tee $(SCAN_OUT)/top/run.log
	@grep -q '^SCAN PASS' $(SCAN_OUT)/top/run.log || { echo "SCAN FAIL: see $(SCAN_OUT)/top/run.log"; exit 1; }
