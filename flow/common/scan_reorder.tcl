# Chains are ordered again once the clock tree stands. Each chain keeps its flops and its pins, but
# the flops that share a leaf of the tree now follow one another, in the chain's old order, and
# the leaves follow the chain's old path. A shift path between two flops of one leaf sees almost
# no skew, so it needs no hold buffers; the stitch by location alone gave the slice 7,000.

set block [ord::get_db_block]

# The scan flop whose scan input a net reaches, directly or through buffers and pairs of
# inverters: repair may have moved a scan input onto a copy of its net.
proc next_in_chain {net} {
  set frontier [list [list $net 0]]
  set found {}
  set seen {}
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master -> kind]} {
        lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV $kind]}]]
      }
    }
  }
  return $found
}

# whether a net reaches a port's net through buffers and inverters
proc reaches_port {net port_net} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq $port_net} {
      return 1
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set reordered 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set in_net [$bterm getNet]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_net eq "NULL" || $out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    continue
  }

  # the chain as stitched
  set order {}
  set next [next_in_chain $in_net]
  while {[llength $next] == 1} {
    set flop [lindex $next 0]
    lappend order $flop
    set next [next_in_chain [[$flop findITerm QN] getNet]]
    if {[llength $order] > 200000} {
      utl::error FLW 951 "chain $chain does not end"
    }
  }
  if {[llength $next] > 1} {
    utl::error FLW 952 "chain $chain forks after [llength $order] flops"
  }
  if {[llength $order] == 0} {
    continue
  }
  if {![reaches_port [[[lindex $order end] findITerm QN] getNet] [$out_port getNet]]} {
    utl::error FLW 953 "chain $chain ends at [[lindex $order end] getName], which does not reach its scan_out"
  }

  # the net on which the first flop's scan input sits, behind the port's buffer
  set first_net [[[lindex $order 0] findITerm SI] getNet]

  # leaves in the order of their mean place along the chain
  set members [dict create]
  set index 0
  foreach flop $order {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set leaves {}
  dict for {leaf entries} $members {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend leaves [list [expr {double($sum) / [llength $entries]}] $leaf]
  }
  set new_order {}
  foreach leaf [lsort -real -index 0 $leaves] {
    foreach entry [dict get $members [lindex $leaf 1]] {
      lappend new_order [lindex $entry 1]
    }
  }

  # stitched again: scan input pins off their old nets, each onto its new predecessor's output
  set previous $first_net
  foreach flop $new_order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # The old last flop may reach scan_out through cells that also drive logic, so scan_out gets a
  # buffer of its own from the new last flop; what fed it alone goes with the idle buffers.
  set port_net [odb::dbNet_create $block "scan_out_${chain}_reordered"]
  $out_port disconnect
  $out_port connect $port_net
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_${chain}_buffer"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm Y] connect $port_net
  set pin_box [lindex [$out_port getBPins] 0]
  set box [$pin_box getBBox]
  $port_buffer setLocation [$box xMin] [$box yMin]
  $port_buffer setPlacementStatus PLACED
  incr reordered [llength $new_order]
  incr chain_count
  utl::info FLW 954 "chain $chain: [llength $order] flops on [llength $leaves] clock leaves"
}

# buffers that fed only scan inputs now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
}
utl::info FLW 955 "$chain_count chains ordered by clock leaf, $reordered flops, $removed idle buffers removed"
