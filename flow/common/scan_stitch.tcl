# Chains are stitched by location after the first global placement, each clock domain on chains
# of its own so that no chain needs a lockup latch. The flops of a domain are cut into strips by x,
# one strip a chain; a chain climbs the west half of its strip and comes back down the east half,
# so that both of its pins sit on the south edge below the strip. SDFH has only QN, so every
# chain inverts at each flop.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first $::env(SCAN_FIRST_CHAIN)

# the port that a clock pin's net comes from, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# scan flops by clock domain
array set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 920 "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend domains($source) [list $x $y $inst]
}

# chains shared out by flop count, at least one for each domain, the rest to the largest
set total 0
set ranked {}
foreach source [array names domains] {
  set count [llength $domains($source)]
  incr total $count
  lappend ranked [list $count $source]
}
set sources [lmap entry [lsort -integer -decreasing -index 0 $ranked] {lindex $entry 1}]
set given 0
foreach source $sources {
  set share($source) [expr {max(1, int(round(double($chains) * [llength $domains($source)] / $total)))}]
  incr given $share($source)
}
set largest [lindex $sources 0]
set share($largest) [expr {$share($largest) + $chains - $given}]

# order: strips by x, west half up and east half down
set chain $first
foreach source $sources {
  set flops [lsort -integer -index 0 $domains($source)]
  set per_chain [expr {int(ceil(double([llength $flops]) / $share($source)))}]
  for {set part 0} {$part < $share($source)} {incr part} {
    set strip [lrange $flops [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [lmap flop [concat $up $down] {lindex $flop 2}]

    # scan_in to the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set previous $in_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the last flop to scan_out, in place of the RTL's constant
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
    utl::info FLW 921 "chain $chain: $source, [llength $order] flops"
    incr chain
  }
}
if {$chain != $first + $chains} {
  utl::error FLW 922 "[expr {$chain - $first}] chains stitched, $chains expected"
}
