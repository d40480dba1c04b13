# Project checks of the targets that signoff does not measure

STA ?= sta
CHECKS_DIR := build/checks
PORT_DESIGN := smc_port
TOP_DESIGN := smc_top
CHECK_OPENROAD = $(OPENROAD) -exit -no_init -no_splash
CHECK_STA = $(STA) -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: own-checks own-checks-place

# Run one check script with a level's settings, keep its log and add its
# verdict to the folder's list. A check that cannot run fails.
# $(1) level, $(2) folder, $(3) log name, $(4) command, $(5) more settings
define run_check
	@echo "Running $(3) for $($(1)_DESIGN)"
	@mkdir -p $(2)
	@if env $($(1)_SETTINGS) $(5) $(4) > $(2)/$($(1)_DESIGN)_$(3).log 2>&1; then echo PASS; else echo FAIL; fi \
	  | sed 's/$$/ $($(1)_DESIGN) $(3)/' | tee -a $(2)/verdicts.txt
	@grep -hE "^(FIGURE|FAIL)" $(2)/$($(1)_DESIGN)_$(3).log | sed "s/^/  /"
endef

# Run the database checks of one level on one database.
# $(1) level, $(2) folder, $(3) database
define database_checks
$(call run_check,$(1),$(2),utilization,$(CHECK_OPENROAD) flow/checks/utilization.tcl,CHECK_ODB=$(3))
$(call run_check,$(1),$(2),slvt_share,$(CHECK_OPENROAD) flow/checks/slvt_share.tcl,CHECK_ODB=$(3))
$(call run_check,$(1),$(2),hold_buffers,$(CHECK_OPENROAD) flow/checks/hold_buffers.tcl,CHECK_ODB=$(3))
endef

# Run the timing checks of one level on its final netlist and parasitics,
# one corner and mode per session.
# $(1) level, $(2) folder
define level_timing_checks
$(foreach corner,SS FF,$(foreach mode,func shift,$(call run_check,$(1),$(2),timing_$(corner)_$(mode),\
  $(CHECK_STA) flow/checks/level_timing.tcl,FLOW_CORNER=$(corner) CHECK_MODE=$(mode) \
  CHECK_NETLIST=$($(1)_DIR)/9_final.v CHECK_SPEF=$($(1)_DIR)/9_final.spef)
))
$(foreach corner,SS TT FF,$(call run_check,$(1),$(2),clock_tree_$(corner),\
  $(CHECK_STA) flow/checks/clock_tree.tcl,FLOW_CORNER=$(corner) \
  CHECK_NETLIST=$($(1)_DIR)/9_final.v CHECK_SPEF=$($(1)_DIR)/9_final.spef)
)
endef

# Run the flat timing of the top with its partitions, one corner and mode per
# session.
# $(1) folder
define flat_checks
$(foreach corner,SS FF,$(foreach mode,func shift,$(call run_check,TOP,$(1),flat_$(corner)_$(mode),\
  $(CHECK_STA) flow/checks/flat_timing.tcl,FLOW_CORNER=$(corner) CHECK_MODE=$(mode) \
  TOP_NETLIST=$(TOP_DIR)/9_final.v TOP_SPEF=$(TOP_DIR)/9_final.spef \
  PORT_NETLIST=$(PORT_DIR)/9_final.v PORT_SPEF=$(PORT_DIR)/9_final.spef)
))
endef

# Give the verdict of a folder's checks.
define check_verdicts
	@echo "$$(grep -c ^PASS $(1)/verdicts.txt) passed, $$(grep -c ^FAIL $(1)/verdicts.txt) failed"
	@! grep -q ^FAIL $(1)/verdicts.txt
endef

own-checks-place:
	@rm -f $(CHECKS_DIR)/place/verdicts.txt
	$(call database_checks,PORT,$(CHECKS_DIR)/place,$(PORT_DIR)/4_place.odb)
	$(call database_checks,TOP,$(CHECKS_DIR)/place,$(TOP_DIR)/4_place.odb)
	$(call run_check,TOP,$(CHECKS_DIR)/place,channels,$(CHECK_OPENROAD) flow/checks/channels.tcl,CHECK_ODB=$(TOP_DIR)/4_place.odb)
	$(call check_verdicts,$(CHECKS_DIR)/place)

own-checks:
	@rm -f $(CHECKS_DIR)/final/verdicts.txt
	$(call database_checks,PORT,$(CHECKS_DIR)/final,$(PORT_DIR)/9_final.odb)
	$(call database_checks,TOP,$(CHECKS_DIR)/final,$(TOP_DIR)/9_final.odb)
	$(call run_check,TOP,$(CHECKS_DIR)/final,channels,$(CHECK_OPENROAD) flow/checks/channels.tcl,CHECK_ODB=$(TOP_DIR)/9_final.odb)
	$(call run_check,TOP,$(CHECKS_DIR)/final,ir_drop,$(CHECK_OPENROAD) flow/checks/ir_drop.tcl,FLOW_CORNER=TT \
	  CHECK_ODB=$(TOP_DIR)/9_final.odb CHECK_SPEF=$(TOP_DIR)/9_final.spef \
	  CHECK_PORT_REPORT=build/signoff/$(PORT_DESIGN)/report.json CHECK_OUT=$(CHECKS_DIR)/final)
	$(call level_timing_checks,PORT,$(CHECKS_DIR)/final)
	$(call level_timing_checks,TOP,$(CHECKS_DIR)/final)
	$(call flat_checks,$(CHECKS_DIR)/final)
	$(call check_verdicts,$(CHECKS_DIR)/final)

# Pick loop of the scheduler alone, from the RTL in RTL_DIR, to compare RTL
# versions. It runs outside CI.
RTL_DIR ?= rtl
LOOP_DIR := build/scheduler_loop
LOOP_DELAY_PS := 1066
LOOP_CLOCK_PS := 1066.7

.PHONY: scheduler-loop
scheduler-loop:
	@test -d "$(RTL_DIR)" || (echo "FAIL scheduler loop: no RTL folder $(RTL_DIR)"; exit 1)
	@rm -rf $(LOOP_DIR)
	@mkdir -p $(LOOP_DIR)
	@echo "Synthesizing smc_scheduler from $(RTL_DIR)"
	@env $(SYNTH_SETTINGS) RTL_DIR="$(RTL_DIR)" LOOP_DIR=$(LOOP_DIR) LOOP_DELAY_PS=$(LOOP_DELAY_PS) \
	  $(YOSYS) -q -l $(LOOP_DIR)/synth.log -c flow/checks/scheduler_loop.tcl || (tail -20 $(LOOP_DIR)/synth.log; exit 1)
	@echo "Timing smc_scheduler"
	@env LOOP_DIR=$(LOOP_DIR) LOOP_CLOCK_PS=$(LOOP_CLOCK_PS) $(CHECK_STA) flow/checks/scheduler_loop_timing.tcl \
	  > $(LOOP_DIR)/timing.log 2>&1; status=$$?; cat $(LOOP_DIR)/timing.log; \
	  grep -q "^FIGURE scheduler_loop_wns_ps" $(LOOP_DIR)/timing.log || status=1; exit $$status
