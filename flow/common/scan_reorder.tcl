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
      } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
        lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# the pin that first leads from a net toward a port's net, through buffers and inverters
proc feed_toward {net port_net} {
  if {$net eq $port_net} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq $port_net || [feed_toward $output $port_net] ne ""} {
      return $iterm
    }
  }
  return ""
}

set reordered 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set in_net [$bterm getNet]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_net eq "NULL" || $out_port eq "NULL"} {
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
  # what the last flop feeds toward scan_out: the port itself, or the input of its buffer
  set last_net [[[lindex $order end] findITerm QN] getNet]
  if {[$out_port getNet] eq $last_net} {
    set port_feed $out_port
  } else {
    set port_feed [feed_toward $last_net [$out_port getNet]]
  }
  if {$port_feed eq ""} {
    utl::error FLW 953 "chain $chain ends at [[lindex $order end] getName], not at its scan_out"
  }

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
  set previous $in_net
  foreach flop $new_order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $port_feed disconnect
  $port_feed connect $previous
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
    if {![string match BUF* [[$inst getMaster] getName]]} {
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
