# Clock tree figures of a finished level at one corner, in a session of that corner alone:
# insertion delay and skew over the registers' clock pins, and the largest slew on the tree.

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# routed stages carry their extraction, the tree stage only the estimate from placement
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set wires "routed parasitics"
} else {
  source $::env(PARASITICS)
  estimate_parasitics -placement
  set wires "parasitics estimated from placement"
}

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

puts "clock tree $level, $corner corner, $stage, $wires"
foreach clock [all_clocks] {
  puts [format "  %-9s mean insertion delay %.1f ps over the registers" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts [format "  largest slew on the tree %.1f ps at %s, over %d pins" $worst_slew $worst_pin [llength [lsort -unique $pins]]]

# spread of the register arrivals of clk, and launch against capture on the worst setup paths
set pin_arrival [lindex [::clock_arrival::sinks clk] 1]
set sorted [lsort -real [dict values $pin_arrival]]
proc share {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts [format "  clk registers %d, arrival min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f ps" [llength $sorted] \
  [lindex $sorted 0] [share $sorted 0.05] [share $sorted 0.5] [share $sorted 0.95] [lindex $sorted end]]

# a register's clock pin, found from any of its pins
proc clock_pin_of {pin arrivals} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[dict exists $arrivals $other]} {
      return $other
    }
  }
  return ""
}

set gaps {}
puts "  worst setup paths: slack, launch minus capture clock arrival (ps), startpoint, endpoint"
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 19] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch ""
  if {[$start instance] ne "NULL"} {
    set launch [clock_pin_of $start $pin_arrival]
  }
  set capture [clock_pin_of $end $pin_arrival]
  if {$launch eq "" || $capture eq ""} {
    puts [format "    %8.1f  (a port or a slice pin at one end)  %s  %s" [get_property $path slack] \
      [get_full_name $start] [get_full_name $end]]
    continue
  }
  set gap [expr {[dict get $pin_arrival $launch] - [dict get $pin_arrival $capture]}]
  lappend gaps $gap
  puts [format "    %8.1f %8.1f  %s  %s" [get_property $path slack] $gap [get_full_name $start] [get_full_name $end]]
}
if {[llength $gaps]} {
  puts [format "  launch minus capture over %d of the 20 worst paths: mean %.1f ps, largest %.1f ps" [llength $gaps] \
    [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}] [tcl::mathfunc::max {*}$gaps]]
}

# Port registers, those that the level's clock scripts clock early, against the reference register
# of the port budgets, and the slack on paths from their inputs
source $::env(PROJECT_DIR)/flow/common/port_registers.tcl
set settings {}
set config [open $::env(PROJECT_DIR)/flow/$level/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export (CLOCK_PORT_[A-Z]+) = (.*)$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
if {![dict exists $settings CLOCK_PORT_INPUTS]} {
  puts "  no port registers set for this level"
} else {
  set reference [lindex [at_mean_arrival clk] end]
  set reference_arrival [dict get $pin_arrival $reference]
  puts [format "  reference register of the port budgets %s at %.1f ps" [get_full_name $reference] $reference_arrival]
  puts "  port registers: inputs, registers, arrival min, mean, max and latest minus reference (ps), worst hold and setup from the inputs (ps)"
  set groups {}
  foreach port [get_ports [dict get $settings CLOCK_PORT_INPUTS] -filter "direction == input"] {
    dict lappend groups [regsub {_.*} [get_full_name $port] {}] $port
  }
  foreach group [lsort -dictionary [dict keys $groups]] {
    set ports [dict get $groups $group]
    set arrivals {}
    foreach name [dict keys [port_registers ${group}_* [dict get $settings CLOCK_PORT_GATES]]] {
      set clock [get_pins -quiet $name/CLK]
      if {$clock ne "" && [dict exists $pin_arrival $clock]} {
        dict set arrivals $clock [dict get $pin_arrival $clock]
      }
    }
    set worst {}
    set ends {}
    foreach side {min max} {
      set path [lindex [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      lappend worst [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      lappend ends [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
    }
    if {![dict size $arrivals]} {
      puts [format "    %-8s %4d  no register within reach  hold %s setup %s" $group [llength $ports] {*}$worst]
      continue
    }
    set values [lsort -real [dict values $arrivals]]
    puts [format "    %-8s %4d %5d  %7.1f %7.1f %7.1f  %+6.1f  hold %s setup %s" $group [llength $ports] [llength $values] \
      [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] \
      [expr {[lindex $values end] - $reference_arrival}] {*}$worst]
    puts "             worst hold at [lindex $ends 0], worst setup at [lindex $ends 1]"
  }
}
