namespace eval ::handoff_sdc {
  variable task $::env(HANDOFF_SDC_TASK)

  # The commands that set constraints, which the writer records
  variable constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero
    set_logic_one set_logic_dc set_input_delay set_output_delay set_driving_cell set_drive
    set_input_transition set_load set_fanout_load set_port_fanout_number set_timing_derate
    set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing group_path
    set_max_transition set_max_capacitance set_min_capacitance set_max_fanout set_max_area
    set_max_time_borrow set_min_pulse_width set_clock_gating_check set_data_check set_ideal_network
    set_ideal_latency set_ideal_transition set_units set_operating_conditions set_wire_load_model
    set_wire_load_mode set_wire_load_selection_group set_resistance set_voltage current_design
    unset_case_analysis unset_propagated_clock remove_clock_latency remove_clock_uncertainty
    remove_input_delay remove_output_delay remove_clock_groups remove_disable_timing reset_path
  }
  # The queries whose result a constraint names; the writer keeps the query
  # where the set is still the same when the constraint takes it.
  variable query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers
  }
  variable recording 0
  variable depth 0
  variable records {}
  variable queries {}
  variable inline_files {}
  variable mode_scenes {}
}

proc ::handoff_sdc::need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "handoff_sdc.tcl: $name is not set"
    }
  }
}

::handoff_sdc::need {HANDOFF_SDC_TASK HANDOFF_LEVEL HANDOFF_DB HANDOFF_CORNERS HANDOFF_MODES}
foreach corner $::env(HANDOFF_CORNERS) {
  ::handoff_sdc::need [list HANDOFF_LIBS_$corner HANDOFF_SPEF_$corner]
}
foreach mode $::env(HANDOFF_MODES) {
  ::handoff_sdc::need [list HANDOFF_PROJECT_SDC_$mode HANDOFF_DELIVERED_SDC_$mode]
}

# SESSION
# The mode's SDC is read as the sign-off reads it, with the tree built and the
# layout flow's FREE_TEST_PINS unset.
unset -nocomplain ::env(FREE_TEST_PINS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -name $corner $::env(HANDOFF_SPEF_$corner)
}
set ::clock_tree_built 1

proc ::handoff_sdc::define_mode {mode} {
  variable mode_scenes
  set_mode $mode
  foreach corner $::env(HANDOFF_CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(HANDOFF_LIBS_$corner) -spef $corner
    dict lappend mode_scenes $mode ${mode}_$corner
  }
}

# at_mean_arrival ranks the registers at every scene of the session. While a
# mode's SDC is read, the session shows it only that mode's scenes, so that
# the reference it gets is the one that a session of that mode alone gives,
# whichever modes were read before.
proc ::handoff_sdc::read_in_mode {mode script} {
  variable mode_scenes
  set_mode $mode
  rename ::sta::scenes ::handoff_sdc::all_scenes
  proc ::sta::scenes {} [list ::handoff_sdc::scenes_of $mode]
  set code [catch {uplevel 1 $script} result options]
  rename ::sta::scenes {}
  rename ::handoff_sdc::all_scenes ::sta::scenes
  return -options $options $result
}

proc ::handoff_sdc::scenes_of {mode} {
  variable mode_scenes
  set names [dict get $mode_scenes $mode]
  set found {}
  foreach scene [::handoff_sdc::all_scenes] {
    if {[$scene name] in $names} {
      lappend found $scene
    }
  }
  return $found
}

# OBJECTS AS TEXT
proc ::handoff_sdc::object_type {value} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $value -> type]} {
    return $type
  }
  return ""
}

proc ::handoff_sdc::object_name {object type} {
  switch $type {
    Clock { return [get_name $object] }
    LibertyCell { return [get_name [$object liberty_library]]/[get_name $object] }
    LibertyLibrary { return [get_name $object] }
    default { return [get_full_name $object] }
  }
}

# {type {names}} of a list of objects in their order, or "" if any element
# is no object
proc ::handoff_sdc::object_groups {value} {
  if {[catch {llength $value} count] || $count == 0} {
    return ""
  }
  set groups {}
  foreach element $value {
    set type [object_type $element]
    if {$type eq ""} {
      return ""
    }
    dict lappend groups $type [object_name $element $type]
  }
  return $groups
}

proc ::handoff_sdc::same_set {a b} {
  expr {[lsort $a] eq [lsort $b]}
}

# One argument as the timer took it, written back as a word of SDC
proc ::handoff_sdc::word {value} {
  variable queries
  set groups [object_groups $value]
  if {$groups ne ""} {
    # The query that gave this set, if it still gives it
    foreach {result text} [lreverse_pairs $queries] {
      if {[same_set $result $value]} {
        set again [run_quietly [string range $text 1 end-1]]
        if {[same_set $again $value]} {
          return $text
        }
      }
    }
    set parts {}
    dict for {type names} $groups {
      set command [dict get {
        Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
        LibertyCell get_lib_cells LibertyPort get_lib_pins LibertyLibrary get_libs
      } $type]
      lappend parts "\[$command \{[join [lmap name $names {name_word $name}] { }]\}\]"
    }
    if {[llength $parts] == 1} {
      return [lindex $parts 0]
    }
    return "\[concat [join $parts { }]\]"
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [format %.9g $value]
  }
  return [list $value]
}

# A query's argument: a list of plain names or patterns goes in one pair of
# braces, as the SDC's author would write it
proc ::handoff_sdc::pattern_word {value} {
  if {[object_groups $value] eq "" && ![catch {llength $value} count] && $count > 1} {
    set names [lmap name $value {name_word $name}]
    if {[lsearch -regexp $names {^\{}] < 0} {
      return "\{[join $names { }]\}"
    }
  }
  return [word $value]
}

# A name inside the braces of a query: as it is, unless it needs quoting
proc ::handoff_sdc::name_word {name} {
  if {[regexp {[\s{}\\]} $name] || $name eq ""} {
    return [list $name]
  }
  return $name
}

proc ::handoff_sdc::lreverse_pairs {pairs} {
  set reversed {}
  foreach {a b} $pairs {
    set reversed [linsert $reversed 0 $a $b]
  }
  return $reversed
}

# A query run again with recording held off
proc ::handoff_sdc::run_quietly {command} {
  variable depth
  incr depth
  set code [catch {uplevel #0 $command} result]
  incr depth -1
  return [expr {$code ? "" : $result}]
}

# The innermost line of an inlined file that the current command runs from
proc ::handoff_sdc::source_line {} {
  variable inline_files
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file normalize [dict get $frame file]] in $inline_files} {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  return {}
}

# RECORDING
proc ::handoff_sdc::wrap {commands kind} {
  foreach command $commands {
    if {[info commands ::$command] eq ""} {
      continue
    }
    rename ::$command ::handoff_sdc::real::$command
    proc ::$command {args} [format {
      if {$::handoff_sdc::recording && $::handoff_sdc::depth == 0} {
        return [::handoff_sdc::%s %s $args]
      }
      tailcall ::handoff_sdc::real::%s {*}$args
    } $kind $command $command]
  }
}

proc ::handoff_sdc::unwrap {commands} {
  foreach command $commands {
    if {[info commands ::handoff_sdc::real::$command] ne ""} {
      rename ::$command {}
      rename ::handoff_sdc::real::$command ::$command
    }
  }
}

namespace eval ::handoff_sdc::real {}

proc ::handoff_sdc::constraint {command arguments} {
  variable depth
  variable records
  set text [join [concat [list $command] [lmap argument $arguments {word $argument}]] " "]
  set where [source_line]
  incr depth
  set code [catch {uplevel 2 [list ::handoff_sdc::real::$command {*}$arguments]} result options]
  incr depth -1
  if {!$code} {
    lappend records [list $text {*}$where]
  }
  return -options $options $result
}

proc ::handoff_sdc::query {command arguments} {
  variable depth
  variable queries
  incr depth
  set code [catch {uplevel 2 [list ::handoff_sdc::real::$command {*}$arguments]} result options]
  set text "\[[join [concat [list $command] [lmap argument $arguments {pattern_word $argument}]] { }]\]"
  incr depth -1
  # Only the SDC's own queries, not those inside the sign-off's helper
  set frame [info frame -2]
  if {!$code && $result ne "" && [dict get $frame type] eq "source"
      && [dict exists $frame file] && [file normalize [dict get $frame file]] in $::handoff_sdc::inline_files} {
    lappend queries $result $text
  }
  return -options $options $result
}

# COMMENTS
# The comment block that a command follows: the nearest comment lines above
# it, past the code and blank lines between
proc ::handoff_sdc::file_lines {file} {
  variable lines
  if {![info exists lines($file)]} {
    set handle [open $file]
    set lines($file) [split [read $handle] "\n"]
    close $handle
  }
  return $lines($file)
}

proc ::handoff_sdc::comment_block {file line} {
  set lines [file_lines $file]
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    if {[string match "#*" [string trim [lindex $lines $at]]]} {
      set end $at
      while {$at >= 0 && [string match "#*" [string trim [lindex $lines $at]]]} {
        incr at -1
      }
      set block [lmap text [lrange $lines [expr {$at + 1}] $end] {string trim $text}]
      return [list "$file:[expr {$at + 2}]" $block]
    }
  }
  return [list "$file:0" {}]
}

proc ::handoff_sdc::trailing_comment {file line} {
  set text [lindex [file_lines $file] [expr {$line - 1}]]
  if {[regexp {;\s*(#.*)$} $text -> comment]} {
    return "  ;$comment"
  }
  return ""
}

proc ::handoff_sdc::write_records {mode sdc out} {
  variable records
  variable inline_files
  set root [file dirname [file normalize [file dirname $sdc]]]
  set names [lmap file $inline_files {
    expr {[string first $root/ $file] == 0 ? [string range $file [string length $root/] end] : $file}
  }]
  set corners $::env(HANDOFF_CORNERS)
  set lines [list \
    "# $::env(HANDOFF_LEVEL), mode $mode: the delivered constraints" \
    "#" \
    "# Written by flow/common/handoff_sdc.tcl from the project's [lindex $names 0]" \
    "# and the files it sources ([join [lrange $names 1 end] {, }]), read in a timing session on" \
    "# the final database named in ../source.sha1, with the built clock tree and the level's" \
    "# SPEF at the corners [join $corners {, }]. Each command is one that ran there, with the" \
    "# values it took: variables, loops and branches are written out and no file is sourced." \
    "# A port delay's -reference_pin is the register clock pin that the sign-off's" \
    "# at_mean_arrival gave, the one nearest the registers' mean clock arrival at every corner."]
  set previous ""
  set shown {}
  foreach record $records {
    lassign $record text file line
    if {$file eq ""} {
      set key ""
      set block {}
      set tail ""
    } else {
      lassign [comment_block $file $line] key block
      set tail [trailing_comment $file $line]
    }
    if {$key ne $previous} {
      lappend lines ""
      if {$key ni $shown} {
        lappend lines {*}$block
        lappend shown $key
      }
      set previous $key
    }
    lappend lines "$text$tail"
  }
  set handle [open $out w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "HANDOFF-SDC wrote $out: [llength $records] constraints from [join $names {, }]"
}

# The files that the SDC sources are inlined, and any other sourced file
# must set no constraint: its commands would have no place to come from.
proc ::handoff_sdc::record_mode {mode sdc out} {
  variable records {}
  variable queries {}
  variable inline_files [list [file normalize $sdc]]
  variable recording 1
  variable constraint_commands
  variable query_commands
  rename ::source ::handoff_sdc::real_source
  proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {[file extension $file] eq ".sdc" && $file ni $::handoff_sdc::inline_files} {
      lappend ::handoff_sdc::inline_files $file
    }
    tailcall ::handoff_sdc::real_source {*}$args
  }
  wrap $constraint_commands constraint
  wrap $query_commands query
  set code [catch {read_in_mode $mode [list ::source $sdc]} result options]
  unwrap [concat $constraint_commands $query_commands]
  rename ::source {}
  rename ::handoff_sdc::real_source ::source
  set recording 0
  if {$code} {
    return -options $options $result
  }
  write_records $mode $sdc $out
}

# CHECK
proc ::handoff_sdc::worst {scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return [list "" "-"]
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# The source commands of a file's text, outside comments
proc ::handoff_sdc::source_commands {file} {
  set count 0
  foreach text [file_lines $file] {
    set text [string trim $text]
    if {[string match "#*" $text]} {
      continue
    }
    incr count [regexp -all "(?:^|\[;\\\[\\\{\])\\s*source\\s" $text]
  }
  return $count
}

# The delivered SDC is read as an integrator reads it, with read_sdc. Every
# query that finds nothing counts, and so does each file it sources.
proc ::handoff_sdc::read_delivered {label mode sdc} {
  variable problems
  variable query_commands
  variable sourced {}
  variable empty {}
  rename ::source ::handoff_sdc::real_source
  proc ::source {args} {
    lappend ::handoff_sdc::sourced [file normalize [lindex $args end]]
    tailcall ::handoff_sdc::real_source {*}$args
  }
  foreach command $query_commands {
    if {[info commands ::$command] eq ""} {
      continue
    }
    rename ::$command ::handoff_sdc::real::$command
    proc ::$command {args} [format {
      set result [uplevel 1 [list ::handoff_sdc::real::%1$s {*}$args]]
      if {$result eq "" && "-quiet" ni $args} {
        lappend ::handoff_sdc::empty [concat %1$s $args]
      }
      return $result
    } $command]
  }
  puts "HANDOFF-SDC BEGIN delivered $label: $sdc"
  utl::redirectStringBegin
  set code [catch {read_in_mode $mode [list read_sdc -mode $mode $sdc]} result]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  puts "HANDOFF-SDC END delivered $label"
  unwrap $query_commands
  rename ::source {}
  rename ::handoff_sdc::real_source ::source
  if {$code} {
    lappend problems "$label: the delivered SDC stops with an error: $result"
  }
  # Every warning counts but the session's own, that a mode of several
  # scenes takes the first where a command names none.
  foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-\d+)\]} $line -> kind id] && $id ne "STA-1556"} {
      lappend problems "$label: reading the delivered SDC gives $line"
    }
  }
  foreach query $empty {
    lappend problems "$label: the delivered SDC names nothing with '$query'"
  }
  set views [file normalize $::env(HANDOFF_VIEWS)]
  foreach file $sourced {
    if {[string first $views/ $file] != 0} {
      lappend problems "$label: the delivered SDC sources $file, outside the views in $views"
    }
  }
  set written [source_commands $sdc]
  if {$written > [llength $sourced]} {
    lappend problems "$label: the delivered SDC holds [expr {$written - [llength $sourced]}] source command(s) that the timer did not run"
  }
}

proc ::handoff_sdc::lines_missing {lines others} {
  set seen {}
  foreach line $others {
    dict set seen $line 1
  }
  set missing {}
  foreach line $lines {
    if {![dict exists $seen $line]} {
      lappend missing $line
    }
  }
  return $missing
}

# The constraints as the timer holds them, written by itself for each mode
# and compared line for line
proc ::handoff_sdc::compare_written {label} {
  variable problems
  set folder $::env(HANDOFF_SDC_WORK)
  file mkdir $folder
  set texts {}
  foreach which {project delivered} {
    set file $folder/${which}_$label.sdc
    write_sdc -mode ${which}_$label -no_timestamp -digits 6 $file
    set handle [open $file]
    set kept [lmap line [split [read $handle] "\n"] {
      if {[string match "#*" $line] || [string match "current_design *" $line]} continue
      set line
    }]
    close $handle
    dict set texts $which $kept
  }
  set only_project [lines_missing [dict get $texts project] [dict get $texts delivered]]
  set only_delivered [lines_missing [dict get $texts delivered] [dict get $texts project]]
  set count [expr {[llength $only_project] + [llength $only_delivered]}]
  if {$count || [dict get $texts project] ne [dict get $texts delivered]} {
    lappend problems "$label: the timer writes the two constraint sets differently, [llength $only_project] line(s) only from the project's SDC, [llength $only_delivered] only from the delivered one; see $folder"
    foreach line [lrange $only_project 0 2] { puts "HANDOFF-SDC only project $label: $line" }
    foreach line [lrange $only_delivered 0 2] { puts "HANDOFF-SDC only delivered $label: $line" }
  }
  return [llength [dict get $texts project]]
}

proc ::handoff_sdc::shown {slack} {
  if {$slack eq ""} {
    return "-"
  }
  return [format %.6f $slack]
}

proc ::handoff_sdc::check {} {
  variable problems {}
  foreach mode $::env(HANDOFF_MODES) {
    define_mode project_$mode
    define_mode delivered_$mode
  }
  # The delivered SDCs come first, while the session has none of the
  # procedures that the project's SDCs bring, such as the sign-off helper's.
  foreach mode $::env(HANDOFF_MODES) {
    read_delivered $mode delivered_$mode $::env(HANDOFF_DELIVERED_SDC_$mode)
  }
  foreach mode $::env(HANDOFF_MODES) {
    puts "HANDOFF-SDC BEGIN project $mode"
    read_in_mode project_$mode [list read_sdc -mode project_$mode $::env(HANDOFF_PROJECT_SDC_$mode)]
    puts "HANDOFF-SDC END project $mode"
  }
  # The SPEF is read again once every SDC is in, because a load set after
  # the timer has reduced the nets reaches the delays only then.
  foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -name $corner $::env(HANDOFF_SPEF_$corner)
  }
  set tolerance 0.0005
  set lines [list [format "%-14s %-6s %-6s %-5s %12s %12s %9s  %s" level mode corner check project delivered "diff ps" "worst end (project / delivered)"]]
  foreach mode $::env(HANDOFF_MODES) {
    foreach corner $::env(HANDOFF_CORNERS) {
      foreach side {max min} check {setup hold} {
        lassign [worst project_${mode}_$corner $side] project project_end
        lassign [worst delivered_${mode}_$corner $side] delivered delivered_end
        if {$project eq "" || $delivered eq ""} {
          set diff "-"
          if {$project ne $delivered} {
            lappend problems "$mode $corner $check: only one SDC has a path (project '$project', delivered '$delivered')"
          }
        } else {
          set diff [format %.3f [expr {($delivered - $project) * 1000}]]
          if {abs($delivered - $project) >= $tolerance} {
            lappend problems "$mode $corner $check: project [format %.6f $project] ns, delivered [format %.6f $delivered] ns, $diff ps apart"
          }
        }
        set ends [expr {$project_end eq $delivered_end ? $project_end : "$project_end / $delivered_end"}]
        lappend lines [format "%-14s %-6s %-6s %-5s %12s %12s %9s  %s" $::env(HANDOFF_LEVEL) $mode $corner $check \
          [shown $project] [shown $delivered] $diff $ends]
      }
    }
  }
  foreach mode $::env(HANDOFF_MODES) {
    set count [compare_written $mode]
    lappend lines "$::env(HANDOFF_LEVEL) $mode: the timer writes $count constraint lines from each SDC"
  }
  foreach problem $problems {
    lappend lines "FAIL $problem"
  }
  lappend lines [expr {[llength $problems] ? "HANDOFF-SDC FAIL $::env(HANDOFF_LEVEL): [llength $problems] problem(s)" : "HANDOFF-SDC PASS $::env(HANDOFF_LEVEL)"}]
  set report [join $lines "\n"]
  puts $report
  if {[info exists ::env(HANDOFF_SDC_REPORT)]} {
    set handle [open $::env(HANDOFF_SDC_REPORT) w]
    puts $handle $report
    close $handle
  }
  return [llength $problems]
}

# TASKS
switch $::handoff_sdc::task {
  write {
    foreach mode $::env(HANDOFF_MODES) {
      ::handoff_sdc::define_mode $mode
      ::handoff_sdc::record_mode $mode $::env(HANDOFF_PROJECT_SDC_$mode) $::env(HANDOFF_DELIVERED_SDC_$mode)
    }
  }
  check {
    ::handoff_sdc::need {HANDOFF_VIEWS HANDOFF_SDC_WORK}
    if {[::handoff_sdc::check]} {
      exit 1
    }
  }
  default {
    error "handoff_sdc.tcl: HANDOFF_SDC_TASK is write or check, not $::handoff_sdc::task"
  }
}
