# ==========================================================================
# report_timing.tcl: slack by corner and by path class
# ==========================================================================

set report_file $build_dir/reports/${stage}_timing.rpt

proc query {words} {
  if {[llength $words] == 0} {
    return {}
  }
  return [eval $words]
}

report_worst_slack -max -digits 1  > $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -digits 1              >> $report_file

# Worst and total slack of each kind and corner, one line each, for the
# flow check
set slack_file [open $build_dir/reports/${stage}_slack.txt w]
foreach timing_corner $corners {
  set scene_option {}
  if {[llength $corners] > 1} {
    set scene_option [list -corner $timing_corner]
  }
  foreach {kind side} {setup -max hold -min} {
    set worst [worst_slack $side {*}$scene_option]
    set total [total_negative_slack $side {*}$scene_option]
    set line [format "%-5s %-3s worst %8.1f total %10.1f" $kind $timing_corner $worst $total]
    puts $slack_file $line
    puts "slack: $line"
  }
}
close $slack_file

set summary {}
foreach {name from through to} $timing_classes {
  set options {}
  foreach {option objects} [list -from [query $from] -through [query $through] -to [query $to]] {
    if {[llength $objects] > 0} {
      lappend options $option $objects
    }
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    lappend summary [format "%-16s %10s" $name "no path"]
    continue
  }
  lappend summary [format "%-16s %10.1f" $name [get_property [lindex $paths 0] slack]]
  set channel [open $report_file a]
  puts $channel "\n==== $name"
  close $channel
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -digits 1 -fields {fanout cap slew} {*}$options >> $report_file
}

set channel [open $report_file a]
puts $channel "\n==== Worst setup slack by class (ps)"
foreach line $summary {
  puts $channel $line
  puts "timing: $line"
}
close $channel
