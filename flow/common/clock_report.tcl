# Clock tree figures of a finished level at one corner, in a session of that corner alone:
# insertion delay and skew over the registers' clock pins, and the largest slew on the tree.

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# every pin of the tree, traced from the clock ports through buffers, inverters and clock gates
set block [ord::get_db_block]
set pins {}
set frontier {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
        lappend pins "[$inst getName]/[[$output getMTerm] getName]"
      }
    }
  }
}

set worst_slew 0.0
set worst_pin ""
foreach name [lsort -unique $pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  with_output_to_variable text {report_slews -digits 2 $pin}
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin $name
    }
  }
}

puts "clock tree $level, $corner corner, routed parasitics"
foreach clock [all_clocks] {
  puts [format "  %-9s mean insertion delay %.1f ps over the registers" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts [format "  largest slew on the tree %.1f ps at %s, over %d pins" $worst_slew $worst_pin [llength [lsort -unique $pins]]]
