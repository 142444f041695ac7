# Units are held to the place that the pipeline gives them. Each half of the strip has a hub in
# each band: the north hub holds the relays and port merges of the half's own cores, the core lanes
# of all eight cores for the half's banks, the bank arbitration with its payload selects, the
# response arbiters and the captures; the south hub holds the half's stash relay and its two stash
# lanes. Above each bank stand its request stage and response grant, below it its stash arbiter,
# and below each slice its fabric chain stage. Each core's ingress and response port register stand
# at the core's pins, and each stash ingress and its half's fill stage at the stash port. Setup,
# dueling and initialization stand at mid-strip north; the fabric arbiter, fabric ingress and the
# credit gather at mid-strip south; the ring node at the ring pins. Registers that collect from or
# serve one slice (reset synchronizers, way masks, parity, duel and stash events, the
# initialization flag) stand beside that slice with the gates in front of them, on the edge whose
# pin they meet. The placer keeps every other cell out of the regions, repeaters too, so the
# regions leave corridors free beside them.

set block [ord::get_db_block]
set core [$block getCoreArea]
proc um {value} {
  return [ord::microns_to_dbu $value]
}

# slices by index, and the banks of a slice from its ports
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cache_slice"} {
    regexp {([0-9]+)$} [$inst getName] -> index
    dict set slices $index [$inst getBBox]
    set master [$inst getMaster]
  }
}
if {[dict size $slices] == 0} {
  utl::error FLW 942 "no cache_slice instances found"
}
set banks [llength [lsearch -all -glob [lmap mterm [$master getMTerms] {$mterm getName}] core_valid*]]
set slice_bottom [[dict get $slices 0] yMin]
set slice_top [[dict get $slices 0] yMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# region boxes in database units, clear of the slices' edges, of each other and of the strip's
# middle rows, where the buses run and their repeaters stand
set boxes {}
dict for {index box} $slices {
  set width [expr {[$box dx] / $banks}]
  for {set bank 0} {$bank < $banks} {incr bank} {
    set x1 [expr {[$box xMin] + $bank * $width + $width / 5}]
    set x2 [expr {$x1 + 3 * $width / 5}]
    set number [expr {$index * $banks + $bank}]
    dict set boxes above_bank_$number [list $x1 [expr {$slice_top + [um 8]}] $x2 [expr {$slice_top + [um 28]}]]
    dict set boxes below_bank_$number [list $x1 [expr {$slice_bottom - [um 24]}] $x2 [expr {$slice_bottom - [um 8]}]]
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set boxes north_of_slice_$index [list [expr {$centre - [um 25]}] [expr {$slice_top + [um 8]}] \
    [expr {$centre + [um 25]}] [expr {$slice_top + [um 28]}]]
  dict set boxes south_of_slice_$index [list [expr {$centre - [um 25]}] [expr {$slice_bottom - [um 24]}] \
    [expr {$centre + [um 25]}] [expr {$slice_bottom - [um 8]}]]
  dict set boxes below_slice_$index [list [expr {[$box xMin] + [$box dx] / 4}] [expr {[$core yMin] + [um 2]}] \
    [expr {[$box xMax] - [$box dx] / 4}] [expr {[$core yMin] + [um 12]}]]
}
set share [expr {[$core dx] / 8}]
for {set index 0} {$index < 8} {incr index} {
  set x1 [expr {[$core xMin] + $index * $share + $share / 5}]
  dict set boxes core_$index [list $x1 [expr {[$core yMax] - [um 14]}] [expr {$x1 + 3 * $share / 5}] [expr {[$core yMax] - [um 2]}]]
}
# the hubs, each within one tap of the clock spine, the north one above the bank request stages
set hub_half_width [um 110]
foreach half {0 1} centre [list [um $::env(HUB_WEST_X)] [um $::env(HUB_EAST_X)]] {
  set x1 [expr {$centre - $hub_half_width}]
  set x2 [expr {$centre + $hub_half_width}]
  dict set boxes hub_north_$half [list $x1 [expr {$slice_top + [um 34]}] $x2 [expr {$slice_top + [um 96]}]]
  dict set boxes hub_south_$half [list $x1 [expr {[$core yMin] + [um 16]}] $x2 [expr {$slice_bottom - [um 28]}]]
}
dict set boxes north_middle [list [expr {$middle - [um 60]}] [expr {$slice_top + [um 36]}] \
  [expr {$middle + [um 60]}] [expr {$slice_top + [um 76]}]]

set south_low [expr {[$core yMin] + [um 16]}]
set south_high [expr {$slice_bottom - [um 28]}]
dict set boxes south_middle [list [expr {$middle - [um 98]}] $south_low [expr {$middle + [um 98]}] $south_high]
# each stash ingress and its half's fill stage at the stash port, reaching towards the hub
foreach port {0 1} place {0.25 0.75} outer {120 60} inner {60 120} {
  set centre [expr {[$core xMin] + int($place * [$core dx])}]
  dict set boxes stash_$port [list [expr {$centre - [um $outer]}] $south_low [expr {$centre + [um $inner]}] $south_high]
}

# the ring node beside its pins, which stand 20 to 100 um below the top edge on the west edge
set ring_y [expr {[$core yMax] - [um 60]}]
dict set boxes ring [list [expr {[$core xMin] + [um 2]}] [expr {$ring_y - [um 20]}] \
  [expr {[$core xMin] + [um 22]}] [expr {$ring_y + [um 20]}]]

# The slice that a register collects from or serves, and the edge of the slice where that pin
# stands, found through at most three gates from its data pins.
proc beside_slice {inst} {
  set seen [list $inst]
  set front {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {D Q QN}} {
      lappend front [$iterm getNet]
    }
  }
  set found {}
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
        continue
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] getName] eq "cache_slice"} {
          regexp {([0-9]+)$} [$other getName] -> index
          set pin [$iterm getBBox]
          set box [$other getBBox]
          set side [expr {[$pin yMin] + [$pin yMax] > [$box yMin] + [$box yMax] ? "north" : "south"}]
          lappend found "${side}_of_slice_$index"
          continue
        }
        if {$other in $seen || [[$other getMaster] isSequential]} {
          continue
        }
        lappend seen $other
        foreach pin [$other getITerms] {
          if {[$pin isInputSignal] || [$pin isOutputSignal]} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    if {[llength $found]} {
      break
    }
    set front $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    utl::error FLW 943 "[$inst getName] meets slice pins at [llength $found] places: $found"
  }
  return [lindex $found 0]
}

# the unit's own gates in front of a register, back to other registers or ports
proc input_cone {inst unit} {
  set cone [list $inst]
  set front {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend front [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || $driver in $cone || [[$driver getMaster] isSequential]
            || [string first "$unit." [string map {\\ {}} [$driver getName]]] != 0} {
          continue
        }
        lappend cone $driver
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal]} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set front $next
  }
  return $cone
}

# registers that collect from or serve one slice, with their unit's gates in front of them
set beside_pattern {^(u_config_registers|u_duel_selector|u_init_control|u_stash_done_gather)\.(slice_|follower_rank5)}
set beside {}
foreach inst [$block getInsts] {
  if {[regexp $beside_pattern [string map {\\ {}} [$inst getName]] -> unit]} {
    set key [beside_slice $inst]
    foreach cell [input_cone $inst $unit] {
      dict set beside $cell $key
    }
  }
}
if {[dict size $beside] == 0} {
  utl::error FLW 940 "no cells fit $beside_pattern"
}
utl::info FLW 941 "[dict size $beside] cells fit $beside_pattern and the gates in front"

# other unit cells by their instance names in the RTL; the first pattern that fits takes the cell
set patterns {
  {^gen_bank\[([0-9]+)\]\.(u_request_stage|u_response_send)\.} above_bank_%s
  {^gen_bank\[([0-9]+)\]\.u_stash_arbiter\.} below_bank_%s
  {^gen_slice_reset\[([0-9]+)\]\.u_reset_sync_north\.} north_of_slice_%s
  {^gen_slice_reset\[([0-9]+)\]\.u_reset_sync_south\.} south_of_slice_%s
  {^u_fabric_egress\.gen_stage\[([0-9]+)\]\.u_stage\.} below_slice_%s
  {^gen_core\[([0-9]+)\]\.(u_core_ingress|u_reset_sync_core)\.} core_%s
  {^gen_core\[([0-9]+)\]\.u_response_merge\.port_} core_%s
  {^gen_core\[([0-3])\]\.(u_relay|u_response_merge)\.} hub_north_0
  {^gen_core\[([4-7])\]\.(u_relay|u_response_merge)\.} hub_north_1
  {^gen_bank\[([0-5])\]\.u_bank_arbiter\.} hub_north_0
  {^gen_bank\[([0-9]+)\]\.u_bank_arbiter\.} hub_north_1
  {^gen_half\[([0-1])\]\.(gen_core_lane|u_send_track|gen_port)} hub_north_%s
  {^gen_half\[([0-1])\]\.gen_stash_lane} hub_south_%s
  {^gen_stash\[([0-1])\]\.u_relay\.} hub_south_%s
  {^u_fill_west\.} stash_0
  {^u_fill_east\.} stash_1
  {^(u_config_registers|u_config_sync|u_duel_selector|u_init_control|u_reset_sync_north_middle)\.} north_middle
  {^gen_stash\[([0-9]+)\]\.(u_stash_ingress|u_reset_sync_stash)\.} stash_%s
  {^(u_fabric_ingress|u_fabric_egress\.u_middle|u_stash_done_gather|u_reset_sync_south_middle)\.} south_middle
  {^(u_ring_node|u_reset_sync_ring)\.} ring
}
set groups {}
array set members {}
foreach inst [$block getInsts] {
  if {[dict exists $beside $inst]} {
    set key [dict get $beside $inst]
  } else {
    set name [string map {\\ {}} [$inst getName]]
    set key ""
    foreach {pattern form} $patterns {
      if {[regexp $pattern $name -> index]} {
        set key [format $form $index]
        incr members($pattern)
        break
      }
    }
    if {$key eq ""} {
      continue
    }
  }
  if {![dict exists $groups $key]} {
    set region [odb::dbRegion_create $block $key]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $boxes $key]
    dict set groups $key [odb::dbGroup_create $region $key]
  }
  [dict get $groups $key] addInst $inst
}
foreach {pattern form} $patterns {
  if {![info exists members($pattern)]} {
    utl::error FLW 940 "no cells fit $pattern"
  }
  utl::info FLW 941 "$members($pattern) cells fit $pattern"
}
foreach key [lsort -dictionary [dict keys $groups]] {
  utl::info FLW 944 "region $key: [llength [[dict get $groups $key] getInsts]] cells"
}
