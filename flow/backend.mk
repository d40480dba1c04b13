# Implementation flow from scan to layout

# scan chains by functional clock, ordered in tiles of this size
PORT_CHAIN_CLOCKS := core_clk core_clk mc_clk mc_clk
TOP_CHAIN_CLOCKS := mc_clk mc_clk mc_clk cfg_clk
SCAN_TILE_UM := 10

# Clock routing from this layer up. The top's clock nets cross the die, and
# on M4 to M7 the global route's detours slowed them by up to 260 ps against
# the tree's estimate; on M6 and M7 hold at global route read -71.8 ps against
# -185.5 ps.
PORT_CLOCK_MIN_LAYER := M4
TOP_CLOCK_MIN_LAYER := M6

# Stages after placement, alike at both levels. Each keeps a digest of its
# inputs and saves its database.
define backend
$$($(1)_DIR)/5_cts.digest: $$($(1)_DIR)/4_place.odb flow/cts.tcl $(CORNERS_TCL) constraints/$(2)/func.sdc $(3) FORCE
	$$(call digest,$$($(1)_SETTINGS))
$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/5_cts.digest
	$$(call openroad_stage,$(1),5_cts,cts.tcl)

# Stitch the chains leaf by leaf of the built trees, then repair timing in
# the functional mode and hold in shift.
$$($(1)_DIR)/6_hold.digest: $$($(1)_DIR)/5_cts.odb flow/scan.tcl flow/repair.tcl flow/shift_hold.tcl $(VIEWS_TCL) \
  $(CORNERS_TCL) constraints/$(2)/func.sdc constraints/$(2)/shift.sdc $(3) FORCE
	$$(call digest,$$($(1)_SETTINGS))
$$($(1)_DIR)/6_hold.odb: $$($(1)_DIR)/6_hold.digest
	$$(call openroad_stage,$(1),6_scan,scan.tcl)
	$$(call openroad_stage,$(1),6_repair,repair.tcl)
	$$(call openroad_stage,$(1),6_shift_hold,shift_hold.tcl)

$$($(1)_DIR)/7_grt.digest: $$($(1)_DIR)/6_hold.odb flow/grt.tcl $(CORNERS_TCL) constraints/$(2)/func.sdc FORCE
	$$(call digest,$$($(1)_SETTINGS))
$$($(1)_DIR)/7_grt.odb: $$($(1)_DIR)/7_grt.digest
	$$(call openroad_stage,$(1),7_grt,grt.tcl)

$$($(1)_DIR)/8_route.digest: $$($(1)_DIR)/7_grt.odb flow/route.tcl FORCE
	$$(call digest,$$($(1)_SETTINGS))
$$($(1)_DIR)/8_route.odb: $$($(1)_DIR)/8_route.digest
	$$(call openroad_stage,$(1),8_route,route.tcl)

# Repair the last timing misses on the extracted routed layout and route the
# touched nets again.
$$($(1)_DIR)/8_eco.digest: $$($(1)_DIR)/8_route.odb flow/extract.tcl flow/eco.tcl $(CORNERS_TCL) \
  constraints/$(2)/func.sdc $(3) FORCE
	$$(call digest,$$($(1)_SETTINGS))
$$($(1)_DIR)/8_eco.odb: $$($(1)_DIR)/8_eco.digest
	$$(call openroad_stage,$(1),8_extract,extract.tcl)
	$$(call openroad_stage,$(1),8_eco,eco.tcl)

# Repair hold in scan shift on the extracted layout of the functional ECO, and
# route the touched nets again. The shift mode's port budgets need a session
# of their own, so a functional session first lists the nets that the repair
# must leave alone and the functional setup slack at each input pin. The routed wires and the functional ECO took more than
# the placement stage's margin of 10 ps (port-r13: -5.0 ps at FF).
$$($(1)_DIR)/8_shift.digest: $$($(1)_DIR)/8_eco.odb flow/extract.tcl flow/shift_guard.tcl flow/shift_eco.tcl \
  $(VIEWS_TCL) $(CORNERS_TCL) constraints/$(2)/func.sdc constraints/$(2)/shift.sdc $(3) FORCE
	$$(call digest,$$($(1)_SETTINGS))
$$($(1)_DIR)/8_shift.odb: $$($(1)_DIR)/8_shift.digest
	$$(call openroad_stage,$(1),8_shift_extract,extract.tcl,EXTRACT_STAGE=8_eco)
	$$(call openroad_stage,$(1),8_shift_guard,shift_guard.tcl)
	$$(call openroad_stage,$(1),8_shift_eco,shift_eco.tcl)

$$($(1)_DIR)/9_final.digest: $$($(1)_DIR)/$$($(1)_ROUTED).odb flow/final.tcl $(VIEWS_TCL) constraints/$(2)/func.sdc FORCE
	$$(call digest,$$($(1)_SETTINGS))
$$($(1)_DIR)/9_final.odb $$($(1)_DIR)/9_final.def $$($(1)_DIR)/9_final.v $$($(1)_DIR)/9_final.spef \
  $$($(1)_DIR)/9_final.pins $$($(1)_DIR)/9_final_clocks.rpt &: $$($(1)_DIR)/9_final.digest
	$$(call openroad_stage,$(1),9_final,final.tcl,FINAL_INPUT=$$($(1)_ROUTED))

# Stream the layout with the kit's cell layouts. The layer file names its LEFs
# by absolute path, since KLayout counts relative ones from the DEF's folder.
$$($(1)_DIR)/9_final.gds: $$($(1)_DIR)/9_final.def $(4)
	@echo "Streaming $(2)"
	@$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(abspath $$($(1)_DIR))/klayout.lyt --reference-dir $$(abspath $$($(1)_DIR)) \
	  --lef-files $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(CELL_LEFS) $(5) \
	  > $$($(1)_DIR)/logs/9_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(2) -rd in_def=$$($(1)_DIR)/9_final.def \
	  -rd in_files="$$(CELL_GDS) $(4)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$$(abspath $$($(1)_DIR))/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py >> $$($(1)_DIR)/logs/9_gds.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/9_gds.log; exit 1)
endef

# The last routed stage of each level
PORT_ROUTED := 8_shift
TOP_ROUTED := 8_shift

PYTHON_EXE ?= python3
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(eval $(call backend,PORT,smc_port,,,$(MACRO_LEFS)))
$(eval $(call backend,TOP,smc_top,$(PORT_DIR)/smc_port_ss.lib $(PORT_DIR)/smc_port_ff.lib $(PORT_DIR)/smc_port_arrival.tcl flow/dfi_ports.tcl flow/top_port_clock.tcl flow/top_port_eco.tcl flow/top_register_tree.tcl,$(PORT_DIR)/9_final.gds,$(MACRO_LEFS) $(abspath $(PORT_DIR))/smc_port.lef))

.PHONY: port-cts port-repair port-grt port-route port-eco port-shift port-final port-gds top-cts top-repair top-grt top-route top-eco top-shift top-final top-gds
port-cts: $(PORT_DIR)/5_cts.odb
port-repair: $(PORT_DIR)/6_hold.odb
port-grt: $(PORT_DIR)/7_grt.odb
port-route: $(PORT_DIR)/8_route.odb
port-eco: $(PORT_DIR)/8_eco.odb
port-shift: $(PORT_DIR)/8_shift.odb
port-final: $(PORT_DIR)/9_final.odb
port-gds: $(PORT_DIR)/9_final.gds
top-cts: $(TOP_DIR)/5_cts.odb
top-repair: $(TOP_DIR)/6_hold.odb
top-grt: $(TOP_DIR)/7_grt.odb
top-route: $(TOP_DIR)/8_route.odb
top-eco: $(TOP_DIR)/8_eco.odb
top-shift: $(TOP_DIR)/8_shift.odb
top-final: $(TOP_DIR)/9_final.odb
top-gds: $(TOP_DIR)/9_final.gds
