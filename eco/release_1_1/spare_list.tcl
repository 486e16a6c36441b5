foreach name {SPARE_DB SPARE_CSV} {
  if {![info exists ::env($name)]} {
    error "spare_list.tcl: $name is not set"
  }
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
set faults {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([A-Za-z0-9]+)_} $name -> group]} {
    continue
  }
  incr count
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend faults "$name is not placed"
  }
  set tie [string match *tie* [$master getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$tie} {
        # A tie cell's net reaches spares of its own group only
        if {$net eq "NULL"} {
          lappend faults "$name drives nothing"
          continue
        }
        foreach load [$net getITerms] {
          set other [[$load getInst] getName]
          if {$other ne $name && ![string match "spare_${group}_*" $other]} {
            lappend faults "$name drives $other/[[$load getMTerm] getName]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend faults "$name drives a port"
        }
      } elseif {$net ne "NULL"} {
        lappend faults "$name/$pin is connected to [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend faults "$name/$pin is open"
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    if {![string match "spare_${group}_tie*" $driver]} {
      lappend faults "$name/$pin is on [$net getName], not on a tie of its group"
    }
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%s,%s,%s,%.3f,%.3f,%s" $name [$master getName] $group \
                  [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
}
if {$count == 0} {
  lappend faults "no spare cells in $::env(SPARE_DB)"
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL $fault"
  }
  error "spare_list.tcl: [llength $faults] faults in the spare cells"
}

set file [open $::env(SPARE_CSV) w]
puts $file "name,cell,group,x_um,y_um,orientation"
puts $file [join [lsort $rows] "\n"]
close $file
puts "SPARE LIST: $count spare cells in $::env(SPARE_CSV)"
