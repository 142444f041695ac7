# Registers keep their names from one synthesis to the next and gates and nets do not, so the
# cones that the new netlist changes are copied in by register, and everything else is found by
# query on whatever base the script is given.
source $::env(LAYOUT_HOOKS)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/stash_cache_func.sdc
set_propagated_clock [all_clocks]
source $::env(PARASITICS)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco2

# the incremental session follows every edit below
global_route -start_incremental

# cone file
set registers {}
set cells {}
set anchors {}
set ends {}
set file [open $::env(ECO_CONES)]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  set words [lmap word $words {string trimleft $word "\\"}]
  switch [lindex $words 0] {
    register {
      dict set registers [lindex $words 1] master [lindex $words 2]
    }
    input - output {
      dict set registers [lindex $words 1] [lindex $words 0] [lindex $words 2] [lrange $words 3 end]
    }
    clock {
      if {[lindex $words 3] ne "port"} {
        utl::error FLW 969 "the clock of [lindex $words 1] does not come from a port: $line"
      }
      dict set registers [lindex $words 1] clock [lindex $words 4]
    }
    cell {
      dict set cells [lindex $words 1] master [lindex $words 2]
      dict set cells [lindex $words 1] anchor [lindex $words 3]
    }
    anchor {
      dict lappend anchors [lindex $words 1] [lindex $words 2]
    }
    pin {
      dict set cells [lindex $words 1] pins [lindex $words 2] [lrange $words 3 end]
    }
    end {
      lappend ends [lrange $words 1 end]
    }
    default {
      utl::error FLW 950 "unread line in the cone file: $line"
    }
  }
}
close $file
utl::info FLW 951 "[dict size $registers] new registers, [dict size $cells] cells, [llength $ends] changed ends"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 953 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mark every net whose wires must be routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ne ""} {
    dict set touched [$net getName] $net
  }
}

# new registers as scan flops, as the base's were swapped after the floorplan
set new_insts {}
set new_nets {}
set new_nets_by_name {}
dict for {name fields} $registers {
  set master [dict get $fields master]
  if {![regsub {^DFFHQNx([123])_} $master {SDFHx\1_} twin]} {
    utl::error FLW 954 "new register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict set new_insts $name $inst
}

dict for {name fields} $cells {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $fields master]] ${prefix}_$name]
  dict set new_insts $name $inst
}

# boundary signal of the cone file as a database net
proc boundary_net {words} {
  global new_insts new_nets block prefix
  lassign $words kind first second
  switch $kind {
    net {
      if {![dict exists $new_nets $first]} {
        dict set new_nets $first [odb::dbNet_create $block ${prefix}_$first]
      }
      return [dict get $new_nets $first]
    }
    new {
      set iterm [find_iterm [dict get $new_insts $first] $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_[string map {. _ [ _ ] _ $ _} $first]_$second]
        $iterm connect $net
        dict set new_nets $first.$second $net
      }
      return $net
    }
    reg {
      set net [[find_iterm [find_inst $first] $second] getNet]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        utl::error FLW 955 "no port $first"
      }
      set net [$bterm getNet]
    }
    default {
      utl::error FLW 956 "the script does not join a cone to a $kind ($words)"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 957 "$words drives no net in the database"
  }
  return $net
}

# the net and its copies behind buffers and inverters, each with its driver's place and polarity
proc signal_copies {net} {
  set copies {}
  set seen {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend copies [list $net {*}[pin_point $driver] $inverted]
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
        continue
      }
      set output [[find_iterm $inst Y] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
        lappend frontier [list $output [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
  }
  return $copies
}

# the copy of one polarity nearest a point, as {distance net}
proc nearest_copy {copies inverted x y} {
  set best ""
  foreach copy $copies {
    lassign $copy net cx cy polarity
    if {$polarity != $inverted} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return $best
}

# cells: internal nets now, boundary signals once the cells have a place
set boundary_pins {}
dict for {name fields} $cells {
  set inst [dict get $new_insts $name]
  dict for {pin words} [dict get $fields pins] {
    set iterm [find_iterm $inst $pin]
    if {[lindex $words 0] in {net new}} {
      $iterm connect [boundary_net $words]
    } else {
      lappend boundary_pins [list $iterm [boundary_net $words]]
    }
  }
}
dict for {name fields} $registers {
  set inst [dict get $new_insts $name]
  foreach direction {input output} {
    if {![dict exists $fields $direction]} {
      continue
    }
    foreach {pin words} [dict get $fields $direction] {
      if {$direction eq "output"} {
        boundary_net [list new $name $pin]
      } elseif {[lindex $words 0] in {net new}} {
        [find_iterm $inst $pin] connect [boundary_net $words]
      } else {
        lappend boundary_pins [list [find_iterm $inst $pin] [boundary_net $words]]
      }
    }
  }
}

# Changed ends: the new cone takes the place of the old one in front of any buffers that stand
# alone before the end, so that the base's hold and repeater buffers stay.
set swept_from {}
foreach end $ends {
  lassign $end kind name pin
  if {$kind ne "reg"} {
    utl::error FLW 958 "the script changes only register ends, not $end"
  }
  set iterm [find_iterm [find_inst $name] $pin]
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [loads_of $net]] != 1
      || [llength [$net getBTerms]] > 0} {
      break
    }
    set iterm [find_iterm [$driver getInst] A]
  }
  set old [$iterm getNet]
  $iterm disconnect
  set words [lrange $end 3 end]
  if {[lindex $words 0] in {net new}} {
    $iterm connect [boundary_net $words]
  } else {
    lappend boundary_pins [list $iterm [boundary_net $words]]
  }
  lappend swept_from $old
  touch $old
}

# sweep the gates that now drive nothing
# A net can reach the frontier twice, through two gates that it fed, so destroyed nets are noted.
set removed 0
set frontier $swept_from
set destroyed {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $destroyed $net]} {
    continue
  }
  if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        $iterm disconnect
        lappend frontier $input
        touch $input
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  dict set destroyed $net 1
}
utl::info FLW 959 "$removed cells swept"

# First places: a new register at the mean of the registers that its cones meet, and each cone's
# gates beside the register that the cone feeds.
set position {}
dict for {name fields} $registers {
  set x 0
  set y 0
  foreach anchor [dict get $anchors $name] {
    lassign [pin_point [find_iterm [find_inst $anchor] CLK]] ax ay
    set x [expr {$x + $ax}]
    set y [expr {$y + $ay}]
  }
  set count [llength [dict get $anchors $name]]
  dict set position $name [list [expr {$x / $count}] [expr {$y / $count}]]
}
dict for {name fields} $cells {
  set anchor [dict get $fields anchor]
  if {[dict exists $position $anchor]} {
    set point [dict get $position $anchor]
  } else {
    set point [pin_point [find_iterm [find_inst $anchor] CLK]]
  }
  dict set position [[dict get $new_insts $name] getName] $point
}

# Each boundary pin takes the copy of its signal nearest to it. A new inverter whose input is a
# boundary signal gives way to an inverted copy of that signal where one stands nearer.
set dropped 0
set grown_nets {}
foreach pair $boundary_pins {
  lassign $pair iterm net
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $position $name]} {
    lassign [dict get $position $name] x y
  } else {
    lassign [pin_point $iterm] x y
  }
  set copies [signal_copies $net]
  set same [nearest_copy $copies 0 $x $y]
  set other [nearest_copy $copies 1 $x $y]
  if {[string match INV* [[$inst getMaster] getName]] && [dict exists $position $name] && $other ne ""
      && [lindex $other 0] < [lindex $same 0]} {
    set output [[find_iterm $inst Y] getNet]
    foreach load [loads_of $output] {
      $load disconnect
      $load connect [lindex $other 1]
    }
    foreach key [dict keys $new_nets] {
      if {[dict get $new_nets $key] eq $output} {
        dict unset new_nets $key
      }
    }
    dict for {key value} $new_insts {
      if {$value eq $inst} {
        dict unset new_insts $key
      }
    }
    dict unset position $name
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    touch [lindex $other 1]
    lappend grown_nets [lindex $other 1]
    incr dropped
    continue
  }
  $iterm connect [lindex $same 1]
  touch [lindex $same 1]
  lappend grown_nets [lindex $same 1]
}
utl::info FLW 967 "$dropped new inverters replaced by inverted copies of their input"

# new registers join the nearest leaf of their clock that no clock gate feeds, and the scan chain
# of a flop on that leaf
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[find_iterm $inst A] getNet]
  }
  return ""
}

proc next_in_chain {net} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[is_buffer $inst]} {
        lappend frontier [[find_iterm $inst Y] getNet]
      }
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_insts [$inst getName]]} {
    lappend flops $inst
  }
}

dict for {name fields} $registers {
  set inst [dict get $new_insts $name]
  set port [dict get $fields clock]
  lassign [dict get $position $name] x y
  set ranked {}
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set chosen ""
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 49] {
    set flop [lindex $candidate 1]
    set leaf [[find_iterm $flop CLK] getNet]
    if {[clock_port_of $leaf] ne $port} {
      continue
    }
    set next [next_in_chain [[find_iterm $flop QN] getNet]]
    if {$next eq "" || [[find_iterm [$next getInst] CLK] getNet] ne $leaf} {
      continue
    }
    set chosen $flop
    break
  }
  if {$chosen eq ""} {
    utl::error FLW 960 "no flop on a free leaf of $port with a chain successor on its leaf near $name"
  }
  set leaf [[find_iterm $chosen CLK] getNet]
  [find_iterm $inst CLK] connect $leaf
  [find_iterm $inst SE] connect [[find_iterm $chosen SE] getNet]
  set shift_net [$next getNet]
  $next disconnect
  [find_iterm $inst SI] connect $shift_net
  $next connect [[find_iterm $inst QN] getNet]
  foreach net [list $leaf [[find_iterm $chosen SE] getNet] $shift_net] {
    touch $net
  }
  utl::info FLW 961 "$name on clock leaf [$leaf getName], in the chain after [$chosen getName] and before [[$next getInst] getName]"
}

# supplies and first places
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {name inst} $new_insts {
  [find_iterm $inst VDD] connect [$block findNet VDD]
  [find_iterm $inst VSS] connect [$block findNet VSS]
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# New nets along the strip get repeaters by plan, as the base's long wires did: a repeater beside
# the driver, then a line each way with a repeater every LONG_WIRE_STEP um, each load on the last
# repeater before it. Loads within one step stay on the driver. The repairs that follow leave the
# repeaters as they are.
set span_limit [ord::microns_to_dbu $::env(LONG_WIRE_SPAN)]
set step [ord::microns_to_dbu $::env(LONG_WIRE_STEP)]
set repeater_master [$db findMaster $::env(LONG_WIRE_BUFFER)]
set repeaters 0
set trunk_nets {}

# A trunk on the clock spine's line runs beside the spine's wires for hundreds of microns and adds
# to their load, which delays the launch of the paths between the hubs (2.6 ps at SS in Run 42).
# Trunks therefore keep 6 um clear of the spine's row.
set spine_root [$block findInst clock_spine_root]
if {$spine_root eq "NULL"} {
  utl::error FLW 974 "no clock_spine_root to keep the trunks clear of"
}
set spine_y [lindex [$spine_root getLocation] 1]
set spine_clearance [ord::microns_to_dbu 6]
proc repeater {input x y} {
  global block prefix repeaters repeater_master new_insts new_nets site_width row_height trunk_nets
  set name ${prefix}_repeater_[incr repeaters]
  set inst [odb::dbInst_create $block $repeater_master $name]
  [find_iterm $inst A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [find_iterm $inst Y] connect $output
  [find_iterm $inst VDD] connect [$block findNet VDD]
  [find_iterm $inst VSS] connect [$block findNet VSS]
  $inst setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
  dict set new_insts $name $inst
  dict set new_nets $name $output
  lappend trunk_nets $output
  return $output
}

foreach net [dict values $new_nets] {
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set xs [lmap iterm [$net getITerms] {lindex [pin_point $iterm] 0}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span_limit} {
    continue
  }
  lassign [pin_point $driver] driver_x driver_y
  if {abs($driver_y - $spine_y) < $spine_clearance} {
    set driver_y [expr {$spine_y + $spine_clearance}]
  }
  set head ""
  foreach direction {-1 1} {
    set side {}
    foreach iterm [loads_of $net] {
      set reach [expr {$direction * ([lindex [pin_point $iterm] 0] - $driver_x)}]
      if {$reach >= $step} {
        lappend side [list $reach $iterm]
      }
    }
    if {![llength $side]} {
      continue
    }
    if {$head eq ""} {
      set head [repeater $net $driver_x $driver_y]
    }
    set side [lsort -integer -index 0 $side]
    set far [lindex $side end 0]
    set feed $head
    set next $step
    foreach load $side {
      lassign $load reach iterm
      while {$reach >= $next && $next <= $far - $step / 4} {
        set feed [repeater $feed [expr {$driver_x + $direction * $next}] $driver_y]
        set next [expr {$next + $step}]
      }
      $iterm disconnect
      $iterm connect $feed
    }
  }
}
utl::info FLW 968 "$repeaters repeaters on the new nets along the strip"

# Repair of the new nets and of the base's nets that feed new cells: every other net and every cell
# of the base is held, and the base's cells are LOCKED, so that the repair and the placement move
# only what the ECO adds.
dict for {key net} $new_nets {
  if {$net ni $trunk_nets} {
    dict set new_nets_by_name [$net getName] 1
  }
}
foreach net $grown_nets {
  dict set new_nets_by_name [$net getName] 1
}
set new_names {}
dict for {name inst} $new_insts {
  dict set new_names [$inst getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_nets_by_name [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status ne "PLACED"} {
    dict set statuses [$inst getName] $status
  }
  if {$status ne "FIRM" && $status ne "COVER"} {
    $inst setPlacementStatus LOCKED
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
dict for {name inst} $new_insts {
  if {[string match ${prefix}_repeater_* $name]} {
    $inst setDoNotTouch 1
  }
}
set before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design

# The changed ends along the strip are timed with the new logic cells alone open to the repair.
# The repeaters keep their planned size: on placement estimates the repair had sized four of them
# down to BUFx4f and BUFx5, and the routed line from force_mru to slice 5's follower register then
# missed by 44.2 ps at sign-off (Run 38).
dict for {name inst} $new_insts {
  if {![string match ${prefix}_repeater_* $name]} {
    $inst setDoNotTouch 0
  }
}
repair_setup_in_place 10

# A changed end that reads under the margin takes the LVT twin of each RVT logic cell on its worst
# path, new or base, registers apart. The repair above judges by the whole design's slack, which the
# base's paths set, so it leaves such an end alone. The margin covers the gap between this session's
# estimates and sign-off on the selector's lines: slice 5's follower register read +69.3 ps here
# and -9.7 ps at sign-off, slice 0's +200.1 and +60.6 ps (Run 38). A twin has the cell's footprint
# and pins, so no cell moves and no wire changes, and a base cell that takes one counts as resized.
set setup_margin 100
set swapped 0
foreach end $ends {
  set end_pin [get_pins [lindex $end 1]/[lindex $end 2]]
  set slack [get_property $end_pin slack_max]
  utl::info FLW 972 "[lindex $end 1] reads [format %.1f $slack] ps on placement estimates"
  if {$slack >= $setup_margin} {
    continue
  }
  foreach path [find_timing_paths -to $end_pin -path_delay max] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ${prefix}_repeater_* [$inst getName]]
          || ![regsub {_R$} [$master getName] {_L} twin]} {
        continue
      }
      set held [$inst isDoNotTouch]
      if {$held && [lsearch -exact $held_insts $inst] < 0} {
        continue
      }
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $twin]
      $inst setDoNotTouch $held
      incr swapped
      utl::info FLW 970 "[$inst getName] from [$master getName] to $twin for [lindex $end 1]"
    }
  }
}
utl::info FLW 971 "$swapped cells on changed ends under the margin take their LVT twin"
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
utl::info FLW 962 "repair of the new nets added [expr {[llength [$block getInsts]] - $before}] cells"

# cells to place: the new ones and the repair's
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER FIXED}} {
    lappend moving $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
# A new cell whose first place lies in a region joins that region's group, because the regions
# keep every other cell out.
set region_boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}
set joined 0
foreach inst $moving {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region_box $region_boxes {
    lassign $region_box x1 y1 x2 y2 group
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::info FLW 966 "$joined new cells join the groups of the regions where they stand"

# Room for the new cells: each takes the run of fill cells nearest its first place that is wide
# enough, and just those fill cells are removed.
set rows_wanted {}
foreach inst $moving {
  set row [expr {[lindex [$inst getLocation] 1] / $row_height}]
  for {set offset -3} {$offset <= 3} {incr offset} {
    dict set rows_wanted [expr {$row + $offset}] 1
  }
}
set fill {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  if {[dict exists $rows_wanted $row]} {
    dict lappend fill $row [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {row cells_in_row} $fill {
  dict set fill $row [lsort -integer -index 0 $cells_in_row]
}

proc fill_runs {cells_in_row} {
  set runs {}
  set run {}
  foreach cell $cells_in_row {
    if {[llength $run] && [lindex $run end 1] != [lindex $cell 0]} {
      lappend runs $run
      set run {}
    }
    lappend run $cell
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}

set fill_removed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $moving] {
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  set best ""
  for {set offset -3} {$offset <= 3} {incr offset} {
    set candidate_row [expr {$row + $offset}]
    if {![dict exists $fill $candidate_row]} {
      continue
    }
    foreach run [fill_runs [dict get $fill $candidate_row]] {
      set low [lindex $run 0 0]
      set high [lindex $run end 1]
      if {$high - $low < $width} {
        continue
      }
      set start [expr {min(max($x, $low), $high - $width)}]
      set start [expr {$low + ($start - $low) / $site_width * $site_width}]
      set distance [expr {abs($start - $x) + abs($offset) * $row_height}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate_row $start $run]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "no run of fill cells near [$inst getName] takes it"
  }
  lassign $best distance candidate_row start run
  set taken {}
  foreach cell $run {
    lassign $cell low high
    if {$high > $start && $low < $start + $width} {
      lappend taken $cell
    }
  }
  foreach cell $taken {
    odb::dbInst_destroy [lindex $cell 2]
    incr fill_removed
  }
  set left {}
  foreach cell [dict get $fill $candidate_row] {
    if {$cell ni $taken} {
      lappend left $cell
    }
  }
  dict set fill $candidate_row $left
  set place_row [lindex [$block getRows] 0]
  foreach block_row [$block getRows] {
    if {[[$block_row getBBox] yMin] == $candidate_row * $row_height} {
      set place_row $block_row
      break
    }
  }
  $inst setOrient [$place_row getOrient]
  $inst setLocation $start [expr {$candidate_row * $row_height}]
}
utl::info FLW 963 "[llength $moving] cells to place, $fill_removed fill cells removed"

detailed_placement
check_placement

# the base's cells back to their own status
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    set name [$inst getName]
    $inst setPlacementStatus [expr {[dict exists $statuses $name] ? [dict get $statuses $name] : "PLACED"}]
  }
}

# only the touched nets are routed again
set rerouted 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 964 "$rerouted nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/eco2_route_drc.rpt -verbose 1

filler_placement -prefix ${prefix}_FILLER_ $::env(FILL_CELLS)
check_placement

# slack of the changed ends on the router's extraction
extract_for_timing [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
foreach end $ends {
  set pin [lindex $end 1]/[lindex $end 2]
  report_checks -through [get_pins $pin] -format end -path_delay max
  report_checks -through [get_pins $pin] -format end -path_delay min
}
dict for {name fields} $registers {
  report_checks -from [get_cells $name] -format end -path_delay max
  report_checks -to [get_cells $name] -format end -path_delay max
}

write_db $::env(ECO_RESULTS)/5_route.odb
