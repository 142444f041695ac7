# Registers that the input ports matching the patterns feed through at most gates logic cells,
# buffers and inverters not counted: a dict of instance names. Clock gates are left out; their
# registers decide for them.
proc port_registers {patterns gates} {
  set ports [get_ports -quiet $patterns -filter "direction == input"]
  if {![llength $ports]} {
    utl::error FLW 990 "no input port matches $patterns"
  }
  set frontier {}
  foreach port $ports {
    lappend frontier [list [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] 0]
  }
  set found [dict create]
  set seen [dict create]
  set steps [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net depth
    if {$net eq "NULL" || ([dict exists $seen $net] && [dict get $seen $net] <= $depth)} {
      continue
    }
    dict set seen $net $depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]] \
            && [[$iterm getMTerm] getName] ne "CLK"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      set name [$master getName]
      if {![dict exists $steps $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set steps $name [expr {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
      }
      set next [expr {$depth + [dict get $steps $name]}]
      if {$next > $gates} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] $next]
        }
      }
    }
  }
  return $found
}
