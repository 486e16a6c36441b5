foreach name {TRIAL_DB TRIAL_DEF} {
  if {![info exists ::env($name)]} {
    error "top_trial.tcl: $name is not set"
  }
}
set here [file dirname [file normalize [info script]]]
read_db $::env(TRIAL_DB)
source [file join $here spare_cells.tcl]
source [file join $here spares_rmh_top.tcl]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] "[$inst getLocation] [$inst getOrient]"
}

set result [spare_cells $spare_groups $spare_contents {*}$spare_options]

set moved 0
set gone 0
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni [dict get $result fill]} {
      incr gone
    }
  } elseif {"[$inst getLocation] [$inst getOrient]" ne $place} {
    incr moved
  }
}
set standard 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    incr standard
  }
}
puts [format "TRIAL: %d groups, %d spare cells (%.2f%% of %d standard cells), %d tie nets, %d fill cells taken out" \
        [llength $spare_groups] [llength [dict get $result cells]] \
        [expr {100.0 * [llength [dict get $result cells]] / $standard}] $standard \
        [llength [dict get $result nets]] [llength [dict get $result fill]]]
dict for {group centre} [dict get $result centres] {
  puts [format "TRIAL: group %-4s at %8.2f %8.2f um" $group {*}$centre]
}
puts "TRIAL: old cells moved $moved, old cells gone other than the fill under the spares $gone"
write_def $::env(TRIAL_DEF)
if {$moved > 0 || $gone > 0} {
  error "top_trial.tcl: old cells moved or went"
}
