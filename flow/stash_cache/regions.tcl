# Units are held to the place that the pipeline gives them. Each bank's arbiter and the response
# grant registered near it stand in the north band above the bank, its stash arbiter in the south
# band below it, each slice's fabric chain stage below the slice, each core's ingress and response
# port register at the core's pins and each stash ingress at its port. The request lanes, the
# response arbiters, the fill register and the fabric arbiter stand near mid-strip, so that no wire
# from them runs much over 1,000 um. The placer keeps every other cell out of the regions,
# repeaters too, so the regions leave corridors free beside them.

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
  dict set boxes below_slice_$index [list [expr {[$box xMin] + [$box dx] / 4}] [expr {[$core yMin] + [um 2]}] \
    [expr {[$box xMax] - [$box dx] / 4}] [expr {[$core yMin] + [um 12]}]]
}
set share [expr {[$core dx] / 8}]
for {set index 0} {$index < 8} {incr index} {
  set x1 [expr {[$core xMin] + $index * $share + $share / 5}]
  dict set boxes core_$index [list $x1 [expr {[$core yMax] - [um 14]}] [expr {$x1 + 3 * $share / 5}] [expr {[$core yMax] - [um 2]}]]
}
dict set boxes north_middle [list [expr {$middle - [um 200]}] [expr {$slice_top + [um 36]}] \
  [expr {$middle + [um 200]}] [expr {[$core yMax] - [um 22]}]]
set south_low [expr {[$core yMin] + [um 16]}]
set south_high [expr {$slice_bottom - [um 28]}]
dict set boxes south_middle [list [expr {$middle - [um 200]}] $south_low [expr {$middle + [um 200]}] $south_high]
foreach port {0 1} place {0.25 0.75} {
  set centre [expr {[$core xMin] + int($place * [$core dx])}]
  dict set boxes stash_$port [list [expr {$centre - [um 200]}] $south_low [expr {$centre + [um 200]}] $south_high]
}

# unit cells by their instance names in the RTL; the first pattern that fits takes the cell
set patterns {
  {^gen_bank\[([0-9]+)\]\.u_bank_arbiter\.} above_bank_%s
  {^gen_response\[[0-9]+\]\.u_response_return\.grant_near\[([0-9]+)\]} above_bank_%s
  {^gen_bank\[([0-9]+)\]\.u_stash_arbiter\.} below_bank_%s
  {^u_fabric_egress\.gen_stage\[([0-9]+)\]\.u_stage\.} below_slice_%s
  {^gen_core\[([0-9]+)\]\.u_core_ingress\.} core_%s
  {^gen_response\[([0-9]+)\]\.u_response_return\.port_} core_%s
  {^gen_core\[[0-9]+\]\.u_lane\.} north_middle
  {^gen_response\[[0-9]+\]\.u_response_return\.} north_middle
  {^gen_stash\[([0-9]+)\]\.u_stash_ingress\.} stash_%s
  {^gen_stash\[[0-9]+\]\.u_lane\.} south_middle
  {^u_fabric_ingress\.} south_middle
  {^u_fabric_egress\.u_middle\.} south_middle
}
set groups {}
array set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern key} $patterns {
    if {![regexp $pattern $name -> index]} {
      continue
    }
    set key [format $key $index]
    if {![dict exists $groups $key]} {
      set region [odb::dbRegion_create $block $key]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region {*}[dict get $boxes $key]
      dict set groups $key [odb::dbGroup_create $region $key]
    }
    [dict get $groups $key] addInst $inst
    incr members($pattern)
    break
  }
}
foreach {pattern key} $patterns {
  if {![info exists members($pattern)]} {
    utl::error FLW 940 "no cells fit $pattern"
  }
  utl::info FLW 941 "$members($pattern) cells fit $pattern"
}
