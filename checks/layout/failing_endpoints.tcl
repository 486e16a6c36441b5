# SESSION
foreach lib $::env(ENDPOINT_LIBS) {
  read_liberty $lib
}
read_db $::env(ENDPOINT_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ENDPOINT_SPEF)] 1]
read_spef $::env(ENDPOINT_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)

# ENDPOINTS
# One line for the worst path to each endpoint with less than the given
# slack, setup and hold, with its check, start and slack.
set file [open $::env(ENDPOINT_TSV) w]
puts $file "delay\tslack\tcheck\tstartpoint\tendpoint"
set count 0
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ENDPOINT_SLACK)]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "%s\t%.4f\t%s\t%s\t%s" $delay [get_property $path slack] \
      [get_name [get_property $path endpoint_clock]] $start $end]
    incr count
  }
}
close $file
puts "FAILING ENDPOINTS $::env(ENDPOINT_LABEL): $count below $::env(ENDPOINT_SLACK) ns"
