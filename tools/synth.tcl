# gatesyn script; the make include sets the variables
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# libraries, the macros' last
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $::env(DESIGN_NAME) $::env(SYNTH_SOURCES)

# registers pair with the source by name, and the flops keep the stored polarity, so that the
# sign-off rtl check and equivalence can match them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# unit borders give per-unit cell counts; logic is still optimised across them
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_stat.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/netlist.v

# cell counts by level, unit and threshold flavour
set cells 0
set registers 0
set gates 0
set area 0.0
set macros 0
array set unit_cells {}
array set unit_registers {}
array set unit_area {}
array set flavour {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  set master [get_property $cell ref_name]
  set size [get_property $cell area]
  set is_register [regexp {^(DFF|SDF|ASYNC)} $master]
  incr cells
  incr registers $is_register
  incr gates [string match ICG* $master]
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr flavour($vt)
  }
  set path [lrange [split [get_full_name $cell] /] 0 end-1]
  for {set depth 1} {$depth <= [llength $path] && $depth <= 2} {incr depth} {
    set unit [join [lrange $path 0 $depth-1] /]
    incr unit_cells($unit)
    incr unit_registers($unit) $is_register
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $size : $size}]
  }
}

set report [open $out/cell_counts.txt w]
puts $report "level $::env(DESIGN_NAME)"
puts $report [format "%-40s %8d" "standard cells" $cells]
puts $report [format "%-40s %8d" "registers" $registers]
puts $report [format "%-40s %8d" "clock gates" $gates]
puts $report [format "%-40s %8d" "macros" $macros]
puts $report [format "%-40s %8.1f" "standard cell area (um2)" $area]
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts $report [format "%-40s %8d %5.1f%%" $name $flavour($vt) [expr {100.0 * $flavour($vt) / max($cells, 1)}]]
}
puts $report ""
puts $report [format "%-40s %8s %9s %10s" unit cells registers area_um2]
# units one level down always, and larger ones a level further
foreach unit [lsort -dictionary [array names unit_cells]] {
  if {[llength [split $unit /]] > 1 && $unit_cells($unit) < 50} {
    continue
  }
  puts $report [format "%-40s %8d %9d %10.1f" $unit $unit_cells($unit) $unit_registers($unit) $unit_area($unit)]
}
close $report
