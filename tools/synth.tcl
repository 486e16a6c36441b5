# SETTINGS
# Words on the command line are name and value pairs that override these.
set settings [dict create \
  top         "" \
  filelist    "" \
  sdc         "" \
  sdc_dir     "" \
  libs        {} \
  lefs        {} \
  blackboxes  {} \
  parameters  {} \
  dont_use    {} \
  clock_gate  "" \
  timed_resets {} \
  clock_gate_except {} \
  threads     8 \
  out         "" \
  stages      "" \
  reports     "" \
]
set settings [dict merge $settings $argv]
foreach key {top filelist sdc out} {
  if {[dict get $settings $key] eq ""} {
    error "synth.tcl: setting '$key' is missing"
  }
}
set top [dict get $settings top]
set out [dict get $settings out]
set reports [dict get $settings reports]
if {$reports eq ""} {
  set reports [file dirname $out]
}
file mkdir $reports

set_thread_count [dict get $settings threads]

# LIBRARIES
# The standard cells come first because the first Liberty file sets the units.
foreach lib [dict get $settings libs] {
  read_liberty $lib
}
foreach lef [dict get $settings lefs] {
  read_lef $lef
}
if {[llength [dict get $settings dont_use]] > 0} {
  set_dont_use [dict get $settings dont_use]
}

# SOURCES
set sources {}
set list_file [open [dict get $settings filelist]]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {//.*|#.*} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file

set read_options [list -top $top]
foreach module [dict get $settings blackboxes] {
  lappend read_options -blackbox $module
}
foreach {name value} [dict get $settings parameters] {
  lappend read_options -parameter $name=$value
}

# Registers keep their RTL names and are neither merged nor dropped, so that the
# sign-off RTL check can pair every flop with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl {*}$read_options {*}$sources
link_design $top

# CONSTRAINTS
if {[dict get $settings sdc_dir] ne ""} {
  read_sdc -read_dir [dict get $settings sdc_dir] [dict get $settings sdc]
} else {
  read_sdc [dict get $settings sdc]
}

# RESET TIMING
# Clock-gate inference keeps the multiplexer of every enable that reads a
# register whose asynchronous reset is not timed to the enable's clock, and
# it takes a delay bound from the reset port as untimed. Each reset port in
# timed_resets is therefore timed as an input of its clock here. Layout
# keeps the bound of the constraints.
foreach {port clock} [dict get $settings timed_resets] {
  unset_path_exceptions -from [get_ports $port]
  set_input_delay 0.0 -clock $clock [get_ports $port]
}

# CLOCK GATING
# Banks of eight bits or more that load on an enable get a gate of their own.
# The gate's test pin is tied low here and joins the scan enable in layout.
# Instances matching clock_gate_except keep their multiplexers.
if {[dict get $settings clock_gate] ne ""} {
  set gating_options [list -cells [dict get $settings clock_gate] -min_bits 8]
  if {[llength [dict get $settings clock_gate_except]] > 0} {
    lappend gating_options -except [dict get $settings clock_gate_except]
  }
  set_clock_gating {*}$gating_options
}

# SYNTHESIS
if {[dict get $settings stages] ne ""} {
  synthesize -stages [dict get $settings stages]
} else {
  synthesize
}

# NETLIST AND REPORTS
write_netlist $out
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
report_estimate -path_count 10 > $reports/synth_estimate.rpt
