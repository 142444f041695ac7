# Core requests, responses and the slice's status pins are on the north edge, stash, fill and
# fabric pins and the scan pins on the south edge. Each bank's pins stay over its own half.

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set width [ord::dbu_to_microns [$core dx]]
set middle [expr {$left + $width / 2.0}]

# the pins of a port, lowest bit first
proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string first "$port\[" $name] == 0} {
      lappend bits $name
    }
  }
  return [lsort -dictionary $bits]
}

# bank b's field of each flat port vector, [b*W +: W]
set ::banks [llength [port_bits core_valid]]
proc bank_pins {ports bank} {
  set names {}
  foreach port $ports {
    set bits [port_bits $port]
    set field [expr {[llength $bits] / $::banks}]
    lappend names {*}[lrange $bits [expr {$bank * $field}] [expr {($bank + 1) * $field - 1}]]
  }
  return $names
}

# clk at the middle of the north edge
set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
place_pin -pin_name clk -layer M5 -location [list $middle $top] -force_to_die_boundary

# north edge
set north_bank {core_valid core_addr core_beat core_write core_data core_id core_port core_free
  rsp_valid rsp_id rsp_port rsp_data rsp_send rsp_ahead duel_mru_miss duel_alt_miss parity_error}
set south_bank {stash_valid stash_addr stash_port stash_data stash_last stash_free stash_done
  fabric_valid fabric_ready fabric_kind fabric_addr fabric_id fabric_data fabric_last}
for {set bank 0} {$bank < $::banks} {incr bank} {
  set from [expr {$left + $bank * $width / $::banks}]
  set to [expr {$from + $width / $::banks}]
  set_io_pin_constraint -pin_names [bank_pins $north_bank $bank] -region top:$from-$to
  set_io_pin_constraint -pin_names [bank_pins $south_bank $bank] -region bottom:$from-$to
}
set control [concat rst_n init_done follower_rank5 [port_bits slice_id] [port_bits core_way_mask] \
  [port_bits stash_way_mask]]
set_io_pin_constraint -pin_names $control -region top:[expr {$middle - 40}]-[expr {$middle + 40}]

# fills come from the middle of the strip's south band
set_io_pin_constraint -pin_names [concat fill_valid [port_bits fill_id] [port_bits fill_data]] \
  -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}]

# scan: each chain's pins below the strip of flops that it stitches
set strip [expr {$width / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set from [expr {$left + $chain * $strip}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region bottom:$from-[expr {$from + $strip}]
}
set_io_pin_constraint -pin_names scan_en -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}]

# No pin stands over a data stack. Its wire would have to run along the die's edge on M6 to reach
# a channel, and those edge rows overflowed at the slice's middle (Run 22). place_pins, which the
# flow calls after this script, takes the stretches in PLACE_PINS_ARGS.
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend stacks [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set exclusions {}
set span {}
foreach stack [lsort -real -index 0 -unique $stacks] {
  lassign $stack x0 x1
  if {[llength $span] && $x0 - [lindex $span 1] < 1.0} {
    lset span 1 $x1
    continue
  }
  if {[llength $span]} {
    lappend exclusions $span
  }
  set span [list $x0 $x1]
}
lappend exclusions $span
set ::env(PLACE_PINS_ARGS) {}
foreach span $exclusions {
  lassign $span x0 x1
  foreach edge {top bottom} {
    lappend ::env(PLACE_PINS_ARGS) -exclude [format "%s:%.3f-%.3f" $edge $x0 $x1]
  }
}
