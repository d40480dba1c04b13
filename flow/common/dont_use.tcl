# Cells kept out of repair

# Give the combinational cells of one threshold flavour, taps apart.
proc logic_cells {flavour} {
  set cells {}
  foreach cell [get_lib_cells *_ASAP7_75t_$flavour] {
    if {![regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL)} [get_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# Keep flops, clock gates and latches on RVT, and leave out the cells that the
# kit bars for congestion and DFFHQx4, which has no scan twin.
set_dont_use [get_lib_cells {*x1p*_ASAP7_* *xp*_ASAP7_* DFFHQx4_* DFFLQ* SDF* ICG*_L ICG*_SL DFF*_L DFF*_SL DHL*_L DHL*_SL DLL*_L DLL*_SL}]
