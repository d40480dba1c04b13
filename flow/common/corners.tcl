# Slow and fast corners for repair
set platform $::env(PLATFORM_DIR)
source flow/common/flop_views.tcl
suppress_message STA 1212
define_corners ss ff

# standard cells in three threshold flavours at each corner
foreach {corner stamp} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${stamp}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner [flop_view $vt $stamp]
  }

  # The register files have a typical view only, which the SDC derates by 10%.
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib

  # partition timing model at the top
  if {$::env(DESIGN) eq "smc_top"} {
    read_liberty -corner $corner $::env(PORT_DIR)/smc_port_[string tolower $stamp].lib
  }
}
