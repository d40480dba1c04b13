# Flop library views
#
# The kit's clock gates carry a condition on ENA and SE on the falling arc from
# CLK to GCLK, and OpenSTA then passes no clock through a gate once SE is held
# at 1 in shift mode. Every register behind a gate would drop out of the shift
# mode's hold repair and of the mean clock arrival that the port budgets count
# from, while sign-off times them. The flow therefore reads a copy of each flop
# library without that condition, written again under build/lib by each run.
proc flop_view {vt corner} {
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set copy build/lib/$name

  # Drop the condition line that follows each falling clock arc.
  set source [open $::env(PLATFORM_DIR)/lib/NLDM/$name]
  set text [read $source]
  close $source
  set count [regsub -all -line {^(\s*timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {!$count} {
    error "flop_view: no conditional clock gate arc found in $name"
  }

  # Write under a temporary name, since parallel stages may write the same view.
  file mkdir build/lib
  set temporary $copy.[pid]
  set target [open $temporary w]
  puts -nonewline $target $text
  close $target
  file rename -force $temporary $copy
  puts "Wrote $copy without the condition of $count clock gate arcs"
  return $copy
}
