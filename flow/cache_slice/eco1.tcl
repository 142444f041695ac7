# First functional change on the routed slice: the patch that the cone comparison wrote is placed
# into the base database, and only its own cells are placed and only the nets it touches routed.
source $::env(LAYOUT_HOOKS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_RESULTS)/6_final.odb

# The base's constraints bound the recency loop 100 ps inside the period, so that repair aims the
# patch at the base's own bound and the loop keeps as much of its room as it can.
read_sdc $::env(BASE_RESULTS)/6_final.sdc
source $::env(PARASITICS)
set block [ord::get_db_block]
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# the recency loop's ends, which the constraints bound 100 ps inside the period
proc loop_slack {} {
  set pins [get_pins -hierarchical {*u_recency.update_word*/D *u_recency.write_word*/D}]
  set worst ""
  foreach path [find_timing_paths -to $pins -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  return [format "%.1f ps at %s" $worst $end]
}

extract_for_timing $extract_args
puts "eco loop before: [loop_slack]"

remove_fillers
global_route -start_incremental

# placement status and cell of every instance, kept to find what the edit changed
set status {}
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# new cells and their nets
source $::env(ECO_PATCH)
set touched [dict create]

proc patch_net {name kind} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      error "eco: the base has no net $name"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: the base already has a cell $name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}

foreach pin $eco_pins {
  lassign $pin inst_name pin_name net_name kind
  set net [patch_net $net_name $kind]
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
  dict set touched [$net getName] $net
}

# the changed registers take their data from the patch
set old_drivers {}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin_name net_name kind
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  dict set touched [$old getName] $old
  foreach driver [$old getITerms] {
    if {[$driver isOutputSignal]} {
      lappend old_drivers [[$driver getInst] getName]
    }
  }
  $iterm disconnect
  set net [patch_net $net_name $kind]
  $iterm connect $net
  dict set touched [$net getName] $net
}

# Gates whose outputs no longer drive anything are removed, back from the old data of the changed
# registers. Registers and memories stay, so that the sweep never removes state.
proc is_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set removed 0
while {[llength $old_drivers] > 0} {
  set inst [$block findInst [lindex $old_drivers 0]]
  set old_drivers [lrange $old_drivers 1 end]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential]
      || [[$inst getMaster] isBlock] || ![is_dead $inst]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [$driver getInst] ne $inst} {
          lappend old_drivers [[$driver getInst] getName]
        }
      }
    }
  }
  dict unset status [$inst getName]
  dict unset masters [$inst getName]
  odb::dbInst_destroy $inst
  incr removed
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco patch: [llength $added] cells added, $removed removed, [dict size $touched] nets touched"

# Each new cell starts at the centre of the cells that drive its inputs and that its output drives;
# a cell that connects only to new cells waits until those have a place.
proc centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]
          || [$other isOutputSignal] == $output} {
        continue
      }
      set box [$neighbour getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed $status
set waiting $added
while {[llength $waiting] > 0} {
  set later {}
  foreach inst $waiting {
    set point [centre $inst $placed]
    if {$point eq {}} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] PLACED
  }
  if {[llength $later] == [llength $waiting]} {
    error "eco: [llength $later] new cells connect to no placed cell"
  }
  set waiting $later
}

# then each new cell moves to the centre of all its neighbours, new ones included, a few times over,
# which spreads a chain of new gates evenly along its way
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    $inst setLocation {*}[centre $inst $placed]
  }
}

# Repair sizes and buffers the patch for the recency loop, and may size base cells where they stand.
# It moves no cell, leaves the clock tree alone and pads hold only where an end misses its margin.
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_edit $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells may move: every other base cell is locked for the legalizer. A base
# cell that repair or the legalizer moved takes back its old cell and place, and the rest are
# legalized again around it, until no base cell has moved.
set reverted 0
for {set round 0} {$round < 10} {incr round} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  dict for {name state} $status {
    if {$state eq "PLACED" && ![dict exists $changed $name]} {
      [$block findInst $name] setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved] == 0} {
    break
  }
  foreach name $moved {
    set inst [$block findInst $name]
    lassign [dict get $places $name] x y orient
    $inst setPlacementStatus PLACED
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr reverted
  }
}
puts "eco legalized: $reverted base cells taken back to their old cell and place"
dict for {name state} $status {
  if {$state eq "PLACED"} {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
check_placement

# nets of the new and resized cells
dict for {name flag} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco placed: [dict size $changed] cells new or resized, [dict size $touched] nets to route"

# the touched nets lose their wires and are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_for_timing $extract_args
puts "eco loop after: [loop_slack]"

write_db $::env(RESULTS_DIR)/5_route.odb

# the edited slice's constraints: the base's, with the recency loop timed against the clock
unset_path_exceptions -to [get_pins -hierarchical {*u_recency.update_word*/D *u_recency.write_word*/D}]
write_sdc $::env(RESULTS_DIR)/5_route.sdc
