# Scheduler pick loop synthesis
yosys -import

set rtl $::env(RTL_DIR)
set out $::env(LOOP_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out/lib

# find the package and the other sources
if {![file isdirectory $rtl]} {
  error "FAIL scheduler loop: no RTL folder $rtl"
}
set package [glob -nocomplain $rtl/smc_pkg.sv $rtl/*/smc_pkg.sv]
if {[llength $package] != 1} {
  error "FAIL scheduler loop: expected one smc_pkg.sv in $rtl, found [llength $package]"
}
set sources [concat $package [lsort [lsearch -all -inline -not -exact [glob -nocomplain $rtl/*.sv $rtl/*/*.sv] $package]]]
puts "Reading [llength $sources] files from $rtl"

# Unpack the slow-corner views that ABC and dfflibmap read, since neither takes gzip.
proc slow_view {name} {
  global platform out
  set packed $platform/lib/NLDM/$name.gz
  set plain $out/lib/$name
  if {[file exists $packed]} {
    exec gzip -dc $packed > $plain
  } else {
    file copy -force $platform/lib/NLDM/$name $plain
  }
  return $plain
}

set logic_libs {}
foreach group {AO OA SIMPLE INVBUF} {
  set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
  lappend logic_libs [slow_view asap7sc7p5t_${group}_LVT_SS_nldm_${stamp}.lib]
}
set flop_lib [slow_view asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

# read cells as black boxes
foreach lib [concat $logic_libs [list $flop_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the scheduler alone
read_slang --top smc_scheduler {*}$sources
setattr -unset init
hierarchy -check -top smc_scheduler

# coarse synthesis, flat
puts "Synthesizing smc_scheduler"
synth -flatten -top smc_scheduler -run :fine
opt -purge

# fine synthesis without ABC
synth -top smc_scheduler -run fine:check -noabc
opt_clean -purge

# keep register names
yosys rename -wire {t:$_*DFF*}

# map flip-flops onto RVT cells
puts "Mapping flip-flops and logic"
dfflibmap -liberty $flop_lib {*}[concat {*}[lmap cell $::env(DFF_DONT_USE) {list -dont_use $cell}]]
opt

# map logic onto LVT cells
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $::env(LOOP_DELAY_PS) -constr $out/abc.constr \
  -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}[concat {*}[lmap lib $logic_libs {list -liberty $lib}]] \
  {*}[concat {*}[lmap cell $::env(LOGIC_DONT_USE) {list -dont_use $cell}]]
splitnets
opt_clean -purge

# tie cells and feedthrough buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# check and write
tee -o $out/synth_check.txt check -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/smc_scheduler.v
puts "Wrote $out/smc_scheduler.v"
