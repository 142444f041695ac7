# Plain flops become scan flops of the same drive and flavour. ASAP7's SDFH has the QN output of
# DFFHQN, so the function is unchanged. Synchronizer flops stay plain and join no chain.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan_en drives nothing"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    continue
  }
  if {[regexp {(^|[./])u_(sync|reset_sync)} [$inst getName]]} {
    incr kept
    continue
  }

  # the twin has two pins more, so the flop is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 912 "$swapped flops swapped for scan flops, $kept synchronizer flops kept plain"
