source scripts/flat_design.tcl

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set report $::env(CHECK_REPORT)
set paths [file rootname $report].paths.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths

# The figures stand for sign-off only with extracted parasitics and a propagated clock at every
# level, so anything less is a miss of its own.
set failed 0
set file [open $report w]
puts $file [join $sources \n]
foreach text $sources {
  if {![string match "*parasitics: extracted*" $text]} {
    puts $file "FAIL $mode $corner [lindex $text 0] has estimated parasitics only"
    incr failed
  }
}
if {$clock_tree_built} {
  puts $file "clock: propagated, $reference_text"
} else {
  puts $file "FAIL $mode $corner clock ideal, since not every level has its tree"
  incr failed
}
puts $file [format "%s %s setup total negative slack %.1f ps" $mode $corner $tns]
foreach {side slack} [list setup $setup hold $hold] {
  set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
  if {$slack < 0} { incr failed }
  puts $file [format "%s %s %s %s worst slack %.1f ps" $verdict $mode $corner $side $slack]
}
close $file
puts [exec cat $report]
if {$failed} { exit 1 }
