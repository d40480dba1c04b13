# Timing views of one corner
set platform $::env(PLATFORM_DIR)
source flow/common/flop_views.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
suppress_message STA 1212

# standard cells in three threshold flavours, read first so that ps and fF are the units
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty [flop_view $vt $corner]
}

# register file macros, typical view only
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# partition timing model at the top
if {$::env(DESIGN) eq "smc_top"} {
  read_liberty $::env(PORT_DIR)/smc_port_[string tolower $corner].lib
}
