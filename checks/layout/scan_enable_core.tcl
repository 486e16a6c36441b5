source [file join [file dirname [info script]] flat_session.tcl]

# SCAN ENABLE AGAINST THE CORE CLOCK
# The shift mode holds scan_en at 1 and the functional mode at 0, so its
# change is timed in neither. Here it is freed and launched by clk_core at
# the pin, where the tester gives the edge, and its paths into the flops and
# clock gates of both levels are read. SCAN_ENABLE_EARLY moves the change
# that far ahead of the edge, for the bad input.
set early [expr {[info exists ::env(SCAN_ENABLE_EARLY)] ? $::env(SCAN_ENABLE_EARLY) : 0.0}]
foreach name {SCAN_ENABLE_SETUP_MARGIN SCAN_ENABLE_HOLD_MARGIN} {
  if {![info exists ::env($name)]} {
    puts "SCAN ENABLE ERROR $label: $name is not set"
    exit 2
  }
}
unset_case_analysis [get_ports scan_en]
unset_input_delay [get_ports scan_en]
set period [get_property [get_clocks clk_core] period]
set_input_delay -clock clk_core -max [expr {0.4 * $period}] [get_ports scan_en]
set_input_delay -clock clk_core -min [expr {-$early}] [get_ports scan_en]

# ENDPOINTS BY KIND
# Every endpoint once, with its worst path
set lines {}
set verdict 0
foreach side {min max} {
  set paths [find_timing_paths -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_core] \
    -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  foreach kind {top_flops partition_flops clock_gates} {
    set count($kind) 0
    set worst($kind) ""
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set pin [get_full_name $endpoint]
    set gate 0
    foreach other [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if {[get_property $other lib_pin_name] eq "GCLK"} {
        set gate 1
      }
    }
    if {$gate} {
      set kind clock_gates
    } elseif {[string match u_pair*/* $pin]} {
      set kind partition_flops
    } else {
      set kind top_flops
    }
    set slack [get_property $path slack]
    incr count($kind)
    if {$worst($kind) eq "" || $slack < $worst($kind)} {
      set worst($kind) $slack
      set where($kind) $pin
    }
  }
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  set margin [expr {$side eq "min" ? $::env(SCAN_ENABLE_HOLD_MARGIN) : $::env(SCAN_ENABLE_SETUP_MARGIN)}]
  foreach kind {top_flops partition_flops clock_gates} {
    if {$count($kind) == 0} {
      puts "SCAN ENABLE ERROR $label: no $check path from scan_en into the $kind"
      exit 2
    }
    set line [format "SCAN ENABLE CORE %s %s %+.3f ns into %d %s, worst at %s" $label $check \
      $worst($kind) $count($kind) [string map {_ " "} $kind] $where($kind)]
    if {$worst($kind) < $margin} {
      set line "$line, under $margin ns"
      set verdict 1
    }
    puts $line
  }
}
if {$early > 0} {
  puts [format "SCAN ENABLE CORE %s changed %.3f ns ahead of the edge" $label $early]
}
exit $verdict
