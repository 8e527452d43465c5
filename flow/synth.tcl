# Synthesis
yosys -import

set top $::env(LEVEL)
set out $::env(LEVEL_DIR)
set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)

# Collect slow-corner libraries, first flavour first
set vt_list $::env(SYNTH_VT)
set libs {}
foreach vt $vt_list {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] 0]
  }
}
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_*.lib] 0]
set vt_tag [dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]]

# Bar small drives, scan, gating, latch, negative-edge and reset flops, and
# DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Read cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# Elaborate
set slang_args [list --top $top]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis without the built-in adder and ABC mapping
synth -top $top -flatten -noabc

# Name every register after its output
splitnets
yosys rename -wire t:*DFF*

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# Map logic for delay at the slow corner
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $file "set_load 3.9"
close $file
abc -D $::env(ABC_DELAY_PS) -script $::env(FLOW_DIR)/abc_delay.script \
  {*}$lib_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# Drop parameters that slang leaves on black-box instances
# They come from generate variables inside the partitions, which declare no
# parameters, and would make the netlist disagree with the partitions' views.
foreach module $::env(BLACKBOX_MODULES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Tidy the netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y
check -assert -mapped -allow-tbuf

# Report cells by flavour
tee -o $out/synth_stat.txt stat {*}$lib_args
set cells [tee -q -s result.string select -count t:*_ASAP7_75t_*]
regexp {(\d+)} $cells -> cells
set flops [tee -q -s result.string select -count t:DFF*]
regexp {(\d+)} $flops -> flops
set report [open $out/synth_cells.txt w]
puts $report "cells $cells"
puts $report "flops $flops"
foreach tag {L R SL} {
  set count [tee -q -s result.string select -count t:*_ASAP7_75t_$tag]
  regexp {(\d+)} $count -> count
  puts $report "flavour_$tag $count [format %.1f [expr {100.0 * $count / max($cells, 1)}]]%"
}
close $report
puts "SUMMARY synth $top: [exec cat $out/synth_cells.txt | tr \n { }]"

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
