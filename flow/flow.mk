# Implementation flow through placement

FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PORT_DIR := build/smc_port
TOP_DIR := build/smc_top

# sources
RTL_COMMON := rtl/common/smc_pkg.sv $(filter-out rtl/common/smc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PORT_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL := $(PORT_RTL) $(sort $(wildcard rtl/top/*.sv))
VIEWS_TCL := flow/common/views.tcl flow/common/flop_views.tcl flow/common/dont_use.tcl
CORNERS_TCL := flow/common/corners.tcl flow/common/flop_views.tcl flow/common/dont_use.tcl

# synthesis
SYNTH_PERIOD_PS := 1000
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_R
DFF_DONT_USE := DFFHQx4_ASAP7_75t_R DFFLQNx1_ASAP7_75t_R DFFLQNx2_ASAP7_75t_R DFFLQNx3_ASAP7_75t_R DFFLQx4_ASAP7_75t_R
LOGIC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*

# floorplan, with the core outlines of RTL freeze
PORT_CORE_UM := 52.920 105.840
TOP_CORE_UM := 380.916 292.950
PORT_UTILIZATION := 0.54
PORT_ASPECT := 2.0
TOP_UTILIZATION := 0.50
TOP_ASPECT := 0.769
PLL_KEEPOUT_UM := 50
CHANNEL_UM := 10
MAX_CHANNEL_UM := 12
SOUTH_BAND_UM := 55
NORTH_BAND_UM := 8
MACRO_ROW_UM := 12
CENTRE_UM := 80
DFI_PIN_GAP_UM := 10

# The partition's views come from its final database. CI, which stops at
# placement, sets 4_place.
ABSTRACT_STAGE ?= 9_final

# routing layers
PORT_MAX_LAYER := M5
TOP_MAX_LAYER := M7

# scan chains of each level's own flops
PORT_SCAN_CHAINS := 4
TOP_SCAN_CHAINS := 4

# Placement density. The top's channels carry the partitions' pin escapes and
# feedthroughs, and its own cells have room in the bands, so it packs lighter.
PORT_PLACE_DENSITY := 0.65
TOP_PLACE_DENSITY := 0.45

SYNTH_SETTINGS = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp \
  SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
  DFF_DONT_USE="$(DFF_DONT_USE)" LOGIC_DONT_USE="$(LOGIC_DONT_USE)"
FLOW_SETTINGS = $(SYNTH_SETTINGS) PLACE_DENSITY=$(PORT_PLACE_DENSITY) SCAN_TILE_UM=$(SCAN_TILE_UM) \
  PORT_DIR=$(PORT_DIR) PORT_SCAN_CHAINS=$(PORT_SCAN_CHAINS) TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS)
PORT_SETTINGS = $(FLOW_SETTINGS) DESIGN=smc_port STAGE_DIR=$(PORT_DIR) RTL_FILES="$(PORT_RTL)" SYNTH_BLACKBOXES= \
  FLOW_UTILIZATION=$(PORT_UTILIZATION) FLOW_ASPECT=$(PORT_ASPECT) FLOW_CORE_UM="$(PORT_CORE_UM)" PLL_KEEPOUT_UM=0 MAX_LAYER=$(PORT_MAX_LAYER) \
  SCAN_CHAIN_CLOCKS="$(PORT_CHAIN_CLOCKS)" CLOCK_MIN_LAYER=$(PORT_CLOCK_MIN_LAYER) CLOCK_RC_LAYER=M5
TOP_SETTINGS = $(FLOW_SETTINGS) DESIGN=smc_top STAGE_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=smc_port \
  FLOW_UTILIZATION=$(TOP_UTILIZATION) FLOW_ASPECT=$(TOP_ASPECT) FLOW_CORE_UM="$(TOP_CORE_UM)" PLL_KEEPOUT_UM=$(PLL_KEEPOUT_UM) MAX_LAYER=$(TOP_MAX_LAYER) \
  SCAN_CHAIN_CLOCKS="$(TOP_CHAIN_CLOCKS)" CLOCK_MIN_LAYER=$(TOP_CLOCK_MIN_LAYER) CLOCK_RC_LAYER=M6 \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) CHANNEL_UM=$(CHANNEL_UM) MAX_CHANNEL_UM=$(MAX_CHANNEL_UM) SOUTH_BAND_UM=$(SOUTH_BAND_UM) \
  NORTH_BAND_UM=$(NORTH_BAND_UM) MACRO_ROW_UM=$(MACRO_ROW_UM) CENTRE_UM=$(CENTRE_UM) DFI_PIN_GAP_UM=$(DFI_PIN_GAP_UM)

# Keep a digest of a stage's inputs and settings, and rewrite it only when they
# change, so that a stage reruns on new content and never on a new date alone.
# The build folders are left out, so that a level built in another folder
# keeps its digests when it is moved.
define digest
	@mkdir -p $(@D)/logs
	@(sha256sum $(filter-out FORCE,$^) | sed 's|  .*/|  |'; echo '$(filter-out STAGE_DIR=% PORT_DIR=%,$(1))') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

# Run a copy of one stage script with a level's settings, beside its log under
# logs/, since OpenROAD reads a script as it runs and an edit would reach a run.
define yosys_stage
	@echo "Running $(2) for $(1)"
	@env $($(1)_SETTINGS) $(YOSYS) -q -l $($(1)_DIR)/logs/$(2).log -c flow/$(3) > /dev/null || (tail -20 $($(1)_DIR)/logs/$(2).log; exit 1)
endef
define openroad_stage
	@echo "Running $(2) for $(1)"
	@cp flow/$(3) $($(1)_DIR)/logs/$(2).tcl
	@env $($(1)_SETTINGS) $(4) $(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_THREADS) $($(1)_DIR)/logs/$(2).tcl \
	  > $($(1)_DIR)/logs/$(2).log 2>&1 || (tail -20 $($(1)_DIR)/logs/$(2).log; exit 1)
endef

.PHONY: FORCE check-floorplan port-synth port-floorplan port-pdn port-place port-abstract port-report port-check-floorplan \
  top-synth top-floorplan top-pdn top-place top-report top-check-floorplan
FORCE:

# partition stages
port-synth: $(PORT_DIR)/1_synth.v
port-floorplan: $(PORT_DIR)/2_floorplan.odb
port-pdn: $(PORT_DIR)/3_pdn.odb
port-place: $(PORT_DIR)/4_place.odb
port-abstract: $(PORT_DIR)/smc_port.lef

$(PORT_DIR)/1_synth.digest: $(PORT_RTL) flow/synth.tcl FORCE
	$(call digest,$(SYNTH_SETTINGS) $(PORT_RTL))
$(PORT_DIR)/1_synth.v: $(PORT_DIR)/1_synth.digest
	$(call yosys_stage,PORT,1_synth,synth.tcl)

$(PORT_DIR)/2_floorplan.digest: $(PORT_DIR)/1_synth.v flow/floorplan.tcl $(VIEWS_TCL) constraints/smc_port/func.sdc FORCE
	$(call digest,$(PORT_SETTINGS))
$(PORT_DIR)/2_floorplan.odb: $(PORT_DIR)/2_floorplan.digest
	$(call openroad_stage,PORT,2_floorplan,floorplan.tcl)

$(PORT_DIR)/3_pdn.digest: $(PORT_DIR)/2_floorplan.odb flow/pdn.tcl FORCE
	$(call digest,$(PORT_SETTINGS))
$(PORT_DIR)/3_pdn.odb: $(PORT_DIR)/3_pdn.digest
	$(call openroad_stage,PORT,3_pdn,pdn.tcl)

$(PORT_DIR)/4_place.digest: $(PORT_DIR)/3_pdn.odb flow/place.tcl $(VIEWS_TCL) constraints/smc_port/func.sdc FORCE
	$(call digest,$(PORT_SETTINGS))
$(PORT_DIR)/4_place.odb: $(PORT_DIR)/4_place.digest
	$(call openroad_stage,PORT,4_place,place.tcl)

# Write the abstract and each timing view in a session of its own, with one
# corner loaded, since a view written with both gets the slow clock-to-output.
$(PORT_DIR)/5_abstract.digest: $(PORT_DIR)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $(VIEWS_TCL) constraints/smc_port/func.sdc FORCE
	$(call digest,$(PORT_SETTINGS))
$(PORT_DIR)/smc_port.lef $(PORT_DIR)/smc_port_ss.lib $(PORT_DIR)/smc_port_tt.lib $(PORT_DIR)/smc_port_ff.lib \
  $(PORT_DIR)/smc_port_arrival.tcl &: $(PORT_DIR)/5_abstract.digest
	$(call openroad_stage,PORT,5_abstract_ss,abstract.tcl,FLOW_CORNER=SS ABSTRACT_STAGE=$(ABSTRACT_STAGE))
	$(call openroad_stage,PORT,5_abstract_tt,abstract.tcl,FLOW_CORNER=TT ABSTRACT_STAGE=$(ABSTRACT_STAGE))
	$(call openroad_stage,PORT,5_abstract_ff,abstract.tcl,FLOW_CORNER=FF ABSTRACT_STAGE=$(ABSTRACT_STAGE))
	@(echo "# smc_port mean clock arrival at its registers from each clock pin, in ps"; \
	  echo "# Generated by flow/abstract.tcl from the $(ABSTRACT_STAGE) database; do not edit."; \
	  cat $(PORT_DIR)/smc_port_ss_arrival.tcl $(PORT_DIR)/smc_port_tt_arrival.tcl $(PORT_DIR)/smc_port_ff_arrival.tcl) \
	  > $(PORT_DIR)/smc_port_arrival.tcl

port-report: $(PORT_DIR)/4_place_congestion.rpt
$(PORT_DIR)/4_report.digest: $(PORT_DIR)/4_place.odb flow/report.tcl FORCE
	$(call digest,$(PORT_SETTINGS))
$(PORT_DIR)/4_place_congestion.rpt: $(PORT_DIR)/4_report.digest
	$(call openroad_stage,PORT,4_report,report.tcl)

# CI places the partition only, so its check is the one that CI runs.
check-floorplan: port-check-floorplan

port-check-floorplan: $(PORT_DIR)/4_place.odb
	@env $(PORT_SETTINGS) $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl

# top stages, placed with the partition's abstract and timing views
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb

$(TOP_DIR)/1_synth.digest: $(TOP_RTL) flow/synth.tcl FORCE
	$(call digest,$(SYNTH_SETTINGS) $(TOP_RTL))
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.digest
	$(call yosys_stage,TOP,1_synth,synth.tcl)

$(TOP_DIR)/2_floorplan.digest: $(TOP_DIR)/1_synth.v $(PORT_DIR)/smc_port.lef \
  flow/floorplan.tcl $(VIEWS_TCL) constraints/smc_top/func.sdc $(PORT_DIR)/smc_port_arrival.tcl FORCE
	$(call digest,$(TOP_SETTINGS))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.digest
	$(call openroad_stage,TOP,2_floorplan,floorplan.tcl)

$(TOP_DIR)/3_pdn.digest: $(TOP_DIR)/2_floorplan.odb flow/pdn.tcl FORCE
	$(call digest,$(TOP_SETTINGS))
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.digest
	$(call openroad_stage,TOP,3_pdn,pdn.tcl)

$(TOP_DIR)/4_place.digest: $(TOP_DIR)/3_pdn.odb $(PORT_DIR)/smc_port_ss.lib flow/place.tcl flow/top_scheduler_region.tcl \
  $(VIEWS_TCL) constraints/smc_top/func.sdc $(PORT_DIR)/smc_port_arrival.tcl FORCE
	$(call digest,$(TOP_SETTINGS))
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.digest
	$(call openroad_stage,TOP,4_place,place.tcl)

top-report: $(TOP_DIR)/4_place_congestion.rpt
$(TOP_DIR)/4_report.digest: $(TOP_DIR)/4_place.odb flow/report.tcl FORCE
	$(call digest,$(TOP_SETTINGS))
$(TOP_DIR)/4_place_congestion.rpt: $(TOP_DIR)/4_report.digest
	$(call openroad_stage,TOP,4_report,report.tcl)

top-check-floorplan: $(TOP_DIR)/4_place.odb
	@env $(TOP_SETTINGS) $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl

