# Holds a placed layout to the floorplan and scan targets of its level.
# usage: openroad -exit -no_init scripts/check_floorplan.tcl with env LEVEL, DEF, LEFS (space separated),
# and optionally CONFIG (the level's flow settings)

set level $::env(LEVEL)
set failures 0
set checks 0

proc result {name ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "%-28s PASS  %s" $name $text]
  } else {
    incr failures
    puts [format "%-28s FAIL  %s" $name $text]
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

# core area: the rows and the macros that stand in it, since rows stop at a macro on the core's edge
set core_x0 1e12
set core_y0 1e12
set core_x1 -1e12
set core_y1 -1e12
set boxes {}
foreach row [$block getRows] {
  lappend boxes [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[string match "BLOCK*" [[$inst getMaster] getType]] && [$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach box $boxes {
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}
result rows [expr {[llength [$block getRows]] > 0}] "[llength [$block getRows]] rows"
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) / double($dbu) / $dbu}]

# instance areas by kind
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set type [$master getType]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match "BLOCK*" $type]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[string match "CORE_SPACER" $type] || [string match "*FILL*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match "*TAPCELL*" [$master getName]]} {
    incr cells
    if {[string match "*_SL" [$master getName]]} {
      incr slvt_cells
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "die %.2f x %.2f um, core %.1f um2, cells %d, cell area %.1f um2, macro area %.1f um2" \
  $die_width $die_height $core_area $cells $cell_area $macro_area]
result placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# share of SLVT cells
set slvt_pct [expr {$cells ? 100.0 * $slvt_cells / $cells : 0.0}]
result slvt_share [expr {$cells > 0 && $slvt_pct <= 25.0}] [format "%.1f%% of %d cells (limit 25%%)" $slvt_pct $cells]

# the side of the die that a port's first pin faces
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list \
        [expr {[$die yMax] - $y}] north \
        [expr {$y - [$die yMin]}] south \
        [expr {$x - [$die xMin]}] west \
        [expr {[$die xMax] - $x}] east]
      set best ""
      set least 1e18
      foreach {gap side} $gaps {
        if {$gap < $least} {
          set least $gap
          set best $side
        }
      }
      return [list $best $x $y]
    }
  }
  return [list none 0 0]
}

# ports whose name matches a pattern must all lie on one side
proc ports_on_side {name patterns side} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    if {[lindex [pin_side $bterm] 0] ne $side} {
      lappend wrong [$bterm getName]
    }
  }
  result $name [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count ports $patterns on $side, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# mean x of the ports matching a pattern, as a fraction of the die width
proc ports_mean_x {pattern} {
  global block
  set die [$block getDieArea]
  set sum 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set sum [expr {$sum + [lindex [pin_side $bterm] 1]}]
      incr count
    }
  }
  if {$count == 0} {
    return -1
  }
  expr {($sum / $count - [$die xMin]) / double([$die xMax] - [$die xMin])}
}

# macro orientation: every macro's pin edge faces logic (R0 or MY)
set bad_orient {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName]:[$inst getOrient]"
  }
}
if {[llength $macros]} {
  result macro_orientation [expr {[llength $bad_orient] == 0}] "[llength $macros] macros, [llength $bad_orient] not R0 or MY [lrange $bad_orient 0 3]"
}

# macros overlap no standard cell (keep-outs hold)
set overlaps 0
if {[llength $macros]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "BLOCK*" [$master getType]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMin] < [$mbox xMax] && [$box xMax] > [$mbox xMin] && [$box yMin] < [$mbox yMax] && [$box yMax] > [$mbox yMin]} {
        incr overlaps
      }
    }
  }
  result macro_keepout [expr {$overlaps == 0}] "$overlaps standard cells over a macro"
}

if {$level eq "cache_slice"} {
  result utilization [expr {$utilization >= 50.0 && $utilization <= 60.0}] [format "%.1f%% (start at 55%%)" $utilization]
  result macro_count [expr {[llength $macros] == 34}] "[llength $macros] macros (34 planned)"
  ports_on_side core_ports_north "core_*" north
  ports_on_side response_ports_north "rsp_*" north
  ports_on_side stash_ports_south {stash_valid* stash_addr* stash_port* stash_data* stash_last* stash_free* stash_done*} south
  ports_on_side fill_ports_south "fill_*" south
  ports_on_side fabric_ports_south "fabric_*" south
  ports_on_side clock_north clk north
  ports_on_side scan_south "scan_*" south
  set clock_x [ports_mean_x clk]
  result clock_middle [expr {abs($clock_x - 0.5) < 0.1}] [format "clk at %.2f of the width" $clock_x]
} else {
  result utilization [expr {$utilization > 0.0 && $utilization <= 100.0}] [format "%.1f%%" $utilization]
  result aspect_ratio [expr {$die_width / $die_height >= 5.5 && $die_width / $die_height <= 6.5}] \
    [format "%.2f to one (5.5 to 6.5)" [expr {$die_width / $die_height}]]
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cache_slice"} {
      lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
    }
  }
  result slice_count [expr {[llength $slices] == 6}] "[llength $slices] slices"
  set slices [lsort -integer -index 0 $slices]
  set widest 0.0
  set row_spread 0.0
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set gap [expr {([lindex $slices $index 0] - [lindex $slices [expr {$index - 1}] 1]) / double($dbu)}]
    set widest [expr {max($widest, $gap)}]
    set row_spread [expr {max($row_spread, abs([lindex $slices $index 2] - [lindex $slices 0 2]) / double($dbu))}]
  }
  result slice_channels [expr {[llength $slices] == 6 && $widest <= 10.0 && $widest >= 0.0}] [format "widest channel %.2f um (limit 10)" $widest]
  result slice_row [expr {$row_spread < 1.0}] [format "slices in one row within %.2f um" $row_spread]
  for {set core 0} {$core < 8} {incr core} {
    ports_on_side core${core}_north "core${core}_*" north
  }
  set order_ok 1
  set previous -1.0
  for {set core 0} {$core < 8} {incr core} {
    set x [ports_mean_x "core${core}_*"]
    if {$x <= $previous} {
      set order_ok 0
    }
    set previous $x
  }
  result core_order $order_ok "core ports west to east in core order"
  ports_on_side stash0_south "stash0_*" south
  ports_on_side stash1_south "stash1_*" south
  set stash0_x [ports_mean_x "stash0_*"]
  set stash1_x [ports_mean_x "stash1_*"]
  result stash_places [expr {abs($stash0_x - 0.25) < 0.1 && abs($stash1_x - 0.75) < 0.1}] \
    [format "stash0 at %.2f, stash1 at %.2f of the width" $stash0_x $stash1_x]
  ports_on_side fabric_south "fabric_*" south
  set fabric_x [ports_mean_x "fabric_*"]
  result fabric_middle [expr {abs($fabric_x - 0.5) < 0.1}] [format "fabric ports at %.2f of the width" $fabric_x]
  ports_on_side ring_west "ring_*" west
  ports_on_side clock_north clk north
  ports_on_side reset_north rst_n north
  ports_on_side scan_south "scan_*" south
}

# routing layers from the flow's settings
if {[info exists ::env(CONFIG)]} {
  set top_layer ""
  set file [open $::env(CONFIG)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> value]} {
      set top_layer $value
    }
  }
  close $file
  set wanted [expr {$level eq "cache_slice" ? "M6" : "M7"}]
  result routing_layers [expr {$top_layer eq $wanted}] "top routing layer '$top_layer' (wanted $wanted)"
}

# The stops of a chain that a net reaches through buffers and inverters: a flop's scan input, a
# slice's scan_in pin or a scan_out port. Other loads of a flop's output are its function.
proc scan_stops {net} {
  set stops {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[string match "BLOCK*" [$master getType]] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend stops [list slice $inst $index]
      } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

# The net that a chain goes on from after a stop: a flop's QN, or the slice's scan_out pin of the
# same index, whose own chain the slice's check walks.
proc scan_next {kind object index} {
  if {$kind eq "flop"} {
    set iterm [$object findITerm QN]
  } else {
    set iterm [$object findITerm "scan_out\[$index\]"]
  }
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# scan chains: each scan_in pin reaches its own scan_out pin through scan flops and, at the top,
# through the slices
set chains [expr {$level eq "cache_slice" ? 8 : 52}]
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr scan_ports
  }
}
set chained [dict create]
set passed [dict create]
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    puts "scan chain $chain has no scan_in port"
    lappend broken $chain
    continue
  }
  set net [$bterm getNet]
  set where "scan_in\[$chain\]"
  set stopped ""
  while {$stopped eq ""} {
    if {$net eq "NULL"} {
      set stopped "at $where, which has no net"
      break
    }
    set stops [scan_stops $net]
    if {[llength $stops] == 0} {
      set stopped "after $where, whose net reaches no scan input"
      break
    }
    if {[llength $stops] > 1} {
      set stopped "after $where, which forks to [llength $stops] scan inputs or ports"
      break
    }
    lassign [lindex $stops 0] kind object index
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set stopped "at $object after $where"
      }
      break
    }
    set name [$object getName]
    if {$kind eq "flop"} {
      if {[dict exists $chained $name]} {
        set stopped "at $name, already on chain [dict get $chained $name]"
        break
      }
      dict set chained $name $chain
      set where "$name/QN"
    } else {
      set where "$name/scan_out\[$index\]"
      if {[dict exists $passed $where]} {
        set stopped "at $where, already on chain [dict get $passed $where]"
        break
      }
      dict set passed $where $chain
    }
    set net [scan_next $kind $object $index]
  }
  if {$stopped ne ""} {
    puts "scan chain $chain stops $stopped"
    lappend broken $chain
  }
}
if {[llength $broken]} {
  set broken_text "[llength $broken] broken: [lrange $broken 0 7]"
} else {
  set broken_text "none broken"
}
result scan_chains [expr {[llength $broken] == 0 && $scan_ports == $chains}] \
  "$chains chains ($scan_ports scan_in ports), [dict size $chained] flops, [dict size $passed] slice passes, $broken_text"

# full scan: every scan flop lies on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
result scan_flops [expr {$scan_flops > 0 && [dict size $chained] == $scan_flops}] \
  "[dict size $chained] of $scan_flops scan flops on a chain"

puts "$checks checks, $failures failed"
if {$failures} {
  exit 1
}
