# Core ports on the north edge in core order, core 0 at the west end; stash ports on the south edge
# at a quarter and three quarters of the length, fabric ports in the middle of it; the ring on the
# west edge; clk and rst_n in the middle of the north edge; each slice's scan pins below it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set length [ord::dbu_to_microns [$core dx]]
set middle [expr {$left + $length / 2.0}]

# the pins of a port, lowest bit first
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

# clk at the middle of the north edge, rst_n beside it
set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
place_pin -pin_name clk -layer M5 -location [list $middle $top] -force_to_die_boundary
set_io_pin_constraint -pin_names rst_n -region top:[expr {$middle - 20}]-[expr {$middle + 20}]

# cores
set share [expr {$length / 8.0}]
for {set core_index 0} {$core_index < 8} {incr core_index} {
  set from [expr {$left + $core_index * $share}]
  set_io_pin_constraint -pin_names [port_bits core${core_index}_*] -region top:$from-[expr {$from + $share}]
}

# stash and fabric
foreach port {0 1} place {0.25 0.75} {
  set centre [expr {$left + $place * $length}]
  set_io_pin_constraint -pin_names [port_bits stash${port}_*] \
    -region bottom:[expr {$centre - 80}]-[expr {$centre + 80}]
}
set_io_pin_constraint -pin_names [port_bits fabric_*] -region bottom:[expr {$middle - 120}]-[expr {$middle + 120}]

# ring, on the west edge beside the north band
set north [expr {[ord::dbu_to_microns [$core yMax]] - 100}]
set_io_pin_constraint -pin_names [port_bits ring_*] -region left:$north-[expr {$north + 80}]

# scan: each slice's eight chains below that slice, the top's own four where their flops are
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cache_slice"} {
    continue
  }
  regexp {([0-9]+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set from [ord::dbu_to_microns [$box xMin]]
  set to [ord::dbu_to_microns [$box xMax]]
  set chains {}
  for {set chain [expr {8 * $index}]} {$chain < 8 * $index + 8} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names $chains -region bottom:$from-$to
}
set own {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set pin [expr {$::env(SCAN_FIRST_CHAIN) + $chain}]
  lappend own "scan_in\[$pin\]" "scan_out\[$pin\]"
}
set_io_pin_constraint -pin_names $own -region bottom:*
set_io_pin_constraint -pin_names scan_en -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}]
