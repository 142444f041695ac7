# Each clock gate starts early on a line of its own and gets delay cells in front of its clock pin
# until its registers meet the mean arrival of the free registers of its band. The tree builder
# balances a tree behind a gate apart from the rest, so in Run 8 the gated registers came 130 to
# 170 ps after the free ones, and the delay to add differs from gate to gate with its tree.

set block [ord::get_db_block]
set delay_master $::env(CLOCK_GATE_DELAY_BUFFER)
set sample 24

# clock arrival at a pin at the slow corner, midway between the early and the late edge
set ::balance_scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} {
    set ::balance_scene slow
  }
}
proc clock_arrival_at {pin_name} {
  with_output_to_variable text {report_arrival -scene $::balance_scene [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# register clock pins below a clock net, through tree buffers, up to a count
proc registers_below {net limit} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] && [llength $found] < $limit} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return [lrange $found 0 [expr {$limit - 1}]]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival_at $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# the band of a net on the spine's lines, from the name of the line that drives it
proc line_band {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_spine_.*_(north|south)_} [$driver getName] -> band]} {
      return $band
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# targets: the free registers at the ends of the register lines
set free_pins [dict create north {} south {}]
foreach inst [$block getInsts] {
  if {![regexp {^clock_spine_.*_(north|south)_delay_[0-9]+$} [$inst getName] -> band]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set line_end 1
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match clock_spine_* [[$iterm getInst] getName]]} {
      set line_end 0
    }
  }
  if {!$line_end} {
    continue
  }
  set registers [registers_below $output 200]
  if {[llength $registers]} {
    dict lappend free_pins $band {*}$registers
  }
}
set targets [dict create]
foreach band {north south} {
  dict set targets $band [mean_arrival [dict get $free_pins $band]]
  utl::info FLW 960 "clock gates: free registers of the $band band at [format %.1f [dict get $targets $band]] ps"
}

# gates, their band and a sample of their registers
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set band [line_band [[$inst findITerm CLK] getNet]]
  set registers [registers_below [[$inst findITerm GCLK] getNet] $sample]
  if {$band eq "" || ![llength $registers]} {
    continue
  }
  lappend gates [list $inst $band $registers]
}

# Three rounds, each adding the cells that a 25 ps step allows, so that no gate goes past its
# target; a cell takes about 20 ps at the slow corner.
set added 0
set late 0
for {set round 1} {$round <= 3} {incr round} {
  set round_added 0
  set late 0
  foreach gate $gates {
    lassign $gate inst band registers
    set behind [expr {[dict get $targets $band] - [mean_arrival $registers]}]
    if {$behind < 0} {
      incr late
      continue
    }
    set count [expr {int($behind / 25.0)}]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set clock_pin [get_pins "[$inst getName]/CLK"]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $delay_master -load_pins $clock_pin -location $location \
        -buffer_name clock_gate_delay -net_name clock_gate_delay_net]
      set_dont_touch $buffer
      incr round_added
    }
  }
  incr added $round_added
  if {$round_added == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 961 "clock gates: $added delay cells before [llength $gates] gates, $late gates still after their band's free registers"
detailed_placement
estimate_parasitics -placement
