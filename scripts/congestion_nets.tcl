# Which units' connections run through the overflowing gcells of a window of the global route.
# Reads a routed-stage database and the router's congestion report, takes every net that the report
# names in a gcell of the window, follows it through buffers to the cells at its ends, and counts
# the pairs of units that it joins, weighted by the gcells' overflow. A unit is the instance path
# up to its last u_ name, with the half of the strip for cores and halves (gen_half[east].u_send_track);
# a slice pin counts as slice, a top port as port.
#   DB=...odb REPORT=congestion.rpt WINDOW="x1 y1 x2 y2" (um) OUT=file, in a layout session

foreach name {DB REPORT WINDOW OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "congestion_nets: $name is not set"
    exit 1
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
lassign $::env(WINDOW) wx1 wy1 wx2 wy2

# nets of the window's gcells, with the overflow of each gcell that names them
set weight [dict create]
set gcells 0
set file [open $::env(REPORT)]
set srcs {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*srcs: (.*)$} $line -> list]} {
    set srcs $list
  } elseif {[regexp {congestion:([0-9]+)} $line -> over]} {
    set congestion $over
  } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
    if {$x >= $wx1 && $x <= $wx2 && $y >= $wy1 && $y <= $wy2} {
      incr gcells
      foreach item $srcs {
        if {[regexp {^net:(.*)$} $item -> net]} {
          dict incr weight $net $congestion
        }
      }
    }
  }
}
close $file
if {$gcells == 0} {
  puts stderr "congestion_nets: no overflowing gcell in the window"
  exit 1
}

# cores 0 to 3 and half 0 are the west half of the strip
proc unit_of {inst_name} {
  set name [string map {\\ {}} $inst_name]
  if {[regexp {^(.*\.u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    set unit [regsub -all {gen_core\[[0-3]\]} $unit {gen_core[west]}]
    set unit [regsub -all {gen_core\[[4-7]\]} $unit {gen_core[east]}]
    set unit [regsub -all {gen_half\[0\]} $unit {gen_half[west]}]
    set unit [regsub -all {gen_half\[1\]} $unit {gen_half[east]}]
    return [regsub -all {\[[0-9]+\]} $unit {[]}]
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return "top"
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|HB[0-9]|INV)} $master]
}

# the ends of a net other than buffers and inverters, through their chains in both directions
proc ends_of {net} {
  set seen [dict create [$net getName] 1]
  set front [list $net]
  set ends {}
  while {[llength $front]} {
    set next {}
    foreach n $front {
      foreach iterm [$n getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "cache_slice"} {
          lappend ends "slice"
          continue
        }
        if {[$master isBlock]} {
          lappend ends "macro"
          continue
        }
        if {[is_buffer $inst]} {
          foreach other [$inst getITerms] {
            set on [$other getNet]
            if {$on ne "NULL" && ![dict exists $seen [$on getName]] && [$on getSigType] eq "SIGNAL"} {
              dict set seen [$on getName] 1
              lappend next $on
            }
          }
          continue
        }
        lappend ends [unit_of [$inst getName]]
      }
      if {[llength [$n getBTerms]]} {
        lappend ends "port"
      }
    }
    set front $next
  }
  return [lsort -unique $ends]
}

set pairs [dict create]
set total 0
dict for {name w} $weight {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    dict incr pairs "(net not found)" $w
    continue
  }
  set ends [ends_of $net]
  dict incr pairs [join $ends " + "] $w
  incr total $w
}

set out [open $::env(OUT) w]
puts $out "window $::env(WINDOW) um: $gcells overflowing gcells, [dict size $weight] nets, weight $total"
set rows {}
dict for {key w} $pairs {
  lappend rows [list $w $key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts $out [format "%7d  %s" {*}$row]
}
close $out
puts "congestion_nets: wrote $::env(OUT)"
