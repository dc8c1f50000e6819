# VIEWS
# Missing views are named in the report before the design is read, which would stop on them with an
# error of its own.
set report [open $::env(CHECK_REPORT) w]
set missing {}
foreach name {hau_bank hau_finish hau_top} {
  foreach suffix {v spef source} {
    set file $::env(CHECK_VIEWS)/$name.$suffix
    if {![file isfile $file] || [file size $file] == 0} { lappend missing $file }
  }
}
if {[llength $missing]} {
  puts $report "FAIL $::env(CHECK_CORNER) views missing: [join $missing {, }]"
  close $report
  exit 1
}

source scripts/flat_design.tcl

set failed 0
puts $report [join $sources \n]
foreach text $sources {
  if {![string match "*parasitics: extracted*" $text]} {
    puts $report "FAIL $corner [lindex $text 0] has estimated parasitics only"
    incr failed
  }
}
if {$clock_tree_built} {
  puts $report "clock: propagated"
} else {
  puts $report "FAIL $corner clock ideal, since not every level has its tree"
  incr failed
}

# BUDGETS
set budget {driver 230 channel 200 receiver 230}
set period_budget 660
# On a hop that the top launches, its register, logic and wire to the partition pin are all the
# top's, so driver and channel share 430 ps. On a hop that the top captures, channel and receiver.
set top_budget 430

# LINKS
# Every hop of a bus from one register stage to the next: bus, driving side, receiving side and the
# partition pins that the hop crosses, those of the receiving partition or, where the top's own
# registers receive, of the driving one. A strip stands for the top's own registers in it.
set links {
  {hit, north row} {west strip} u_bank0 {u_bank0/hit_w_in[*]}
  {hit, north row} u_bank0 u_bank1 {u_bank1/hit_w_in[*]}
  {hit, south row} {west strip} u_bank2 {u_bank2/hit_w_in[*]}
  {hit, south row} u_bank2 u_bank3 {u_bank3/hit_w_in[*]}
  {hit credits, north row} u_bank1 u_bank0 u_bank0/hitcr_e_in
  {hit credits, north row} u_bank0 {west strip} {u_bank0/hitcr_w_out[*]}
  {hit credits, south row} u_bank3 u_bank2 u_bank2/hitcr_e_in
  {hit credits, south row} u_bank2 {west strip} {u_bank2/hitcr_w_out[*]}
  {park lane A} {west strip} u_bank0 {u_bank0/park_w_in[*]}
  {park lane A} u_bank0 u_bank1 {u_bank1/park_w_in[*]}
  {park lane A} u_bank1 u_finish {u_finish/park_a_in[*]}
  {park lane B} {west strip} u_bank2 {u_bank2/park_w_in[*]}
  {park lane B} u_bank2 u_bank3 {u_bank3/park_w_in[*]}
  {park lane B} u_bank3 u_finish {u_finish/park_b_in[*]}
  {result of u_bank0} u_bank0 u_bank1 {u_bank1/res_w_in[*]}
  {result of u_bank0} u_bank1 u_finish {u_finish/bres0_in[*]}
  {result of u_bank2} u_bank2 u_bank3 {u_bank3/res_w_in[*]}
  {result of u_bank2} u_bank3 u_finish {u_finish/bres2_in[*]}
  {result of u_bank1} u_bank1 u_finish {u_finish/bres1_in[*]}
  {result of u_bank3} u_bank3 u_finish {u_finish/bres3_in[*]}
  {result credits, north row} u_finish u_bank1 {u_bank1/rescr_e_in[*]}
  {result credits, north row} u_bank1 u_bank0 {u_bank0/rescr_e_in[*]}
  {result credits, south row} u_finish u_bank3 {u_bank3/rescr_e_in[*]}
  {result credits, south row} u_bank3 u_bank2 {u_bank2/rescr_e_in[*]}
  {fill} {north strip} u_bank0 {u_bank0/fill_n_in[*]}
  {fill} {north strip} u_bank1 {u_bank1/fill_n_in[*]}
  {fill} u_bank0 u_bank2 {u_bank2/fill_n_in[*]}
  {fill} u_bank1 u_bank3 {u_bank3/fill_n_in[*]}
  {line request, west column} u_bank2 u_bank0 {u_bank0/req_s_in[*]}
  {line request, west column} u_bank0 {north strip} {u_bank0/req_n_own_out[*] u_bank0/req_n_fwd_out[*]}
  {line request, east column} u_bank3 u_bank1 {u_bank1/req_s_in[*]}
  {line request, east column} u_bank1 {north strip} {u_bank1/req_n_own_out[*] u_bank1/req_n_fwd_out[*]}
  {request credits, west column} {north strip} u_bank0 {u_bank0/reqcr_n_in[*]}
  {request credits, west column} u_bank0 u_bank2 {u_bank2/reqcr_n_in[*]}
  {request credits, east column} {north strip} u_bank1 {u_bank1/reqcr_n_in[*]}
  {request credits, east column} u_bank1 u_bank3 {u_bank3/reqcr_n_in[*]}
  {slot release} u_finish u_bank1 {u_bank1/rel_e_in[*]}
  {slot release} u_bank1 u_bank0 {u_bank0/rel_e_in[*]}
  {slot release} u_bank0 {west strip} {u_bank0/rel_w_out[*]}
}

# PATH POINTS
proc level_of {pin} {
  if {[regexp {^(u_bank\d|u_finish)/} [get_full_name $pin] -> partition]} { return $partition }
  return top
}

# A repeater has exactly one input and one output: buffers, inverters and hold cells.
proc is_repeater {pin} {
  global repeater_cells
  set instance [get_property $pin instance]
  if {$instance eq ""} { return 0 }
  set cell [get_property $instance ref_name]
  if {![info exists repeater_cells($cell)]} {
    set inputs [llength [get_pins -of_objects $instance -filter "direction == input"]]
    set outputs [llength [get_pins -of_objects $instance -filter "direction == output"]]
    set repeater_cells($cell) [expr {$inputs == 1 && $outputs == 1}]
  }
  return $repeater_cells($cell)
}

# SPLIT
# Returns {driver wire skew receiver} in ps, or an error that says why the path can't be split.
# A partition's side ends at its last cell before the pin and starts at its first cell after it,
# since a hierarchical pin has no timing node: the few microns of wire from the port cells to the
# pins fall into the channel. The top's side is its own logic (its register and any gate that is
# not a repeater), so the buffers and inverters in the strips count as channel.
proc split_path {path_end driver_level receiver_level} {
  set pins {}
  set arrivals {}
  foreach point [get_property $path_end points] {
    lappend pins [get_property $point pin]
    lappend arrivals [get_property $point arrival]
  }
  set count [llength $pins]
  if {$count < 2} { error "path of $count points" }
  foreach arrival $arrivals {
    if {![string is double -strict $arrival]} { error "arrival '$arrival' on the path" }
  }
  set levels [lmap pin $pins { level_of $pin }]
  if {[lindex $levels 0] ne $driver_level || [lindex $levels end] ne $receiver_level} {
    error "worst path runs from [lindex $levels 0] to [lindex $levels end]"
  }

  set first_receiver [lsearch -exact $levels $receiver_level]
  if {$driver_level eq "top"} {
    set driver_end 0
    for {set i 0} {$i < $first_receiver} {incr i} {
      set pin [lindex $pins $i]
      if {[get_property $pin direction] eq "output" && ![is_repeater $pin]} { set driver_end $i }
    }
  } else {
    set driver_end [expr {[lsearch -not -exact $levels $driver_level] - 1}]
  }
  if {$receiver_level eq "top"} {
    set receiver_start [expr {$count - 1}]
    for {set i [expr {$driver_end + 1}]} {$i < $count} {incr i} {
      set pin [lindex $pins $i]
      if {[lindex $levels $i] eq "top" && [get_property $pin direction] eq "input" && ![is_repeater $pin]} {
        set receiver_start $i
        break
      }
    }
  } else {
    set receiver_start $first_receiver
  }
  for {set i [expr {$driver_end + 1}]} {$i < $receiver_start} {incr i} {
    if {[lindex $levels $i] ne "top"} { error "path passes through [lindex $levels $i]" }
  }
  foreach level [lrange $levels $receiver_start end] {
    if {$level ne $receiver_level} { error "path leaves $receiver_level again for $level" }
  }

  # The launch clock is the late arrival at the start register's clock pin. The capture clock is
  # the early one plus the common path credit, as the check takes it, and the path end gives its
  # clock figures in seconds.
  set start [get_property [lindex $pins 0] instance]
  set clock_pin [get_pins -of_objects $start -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} { error "start [get_full_name [lindex $pins 0]] has no single clock pin" }
  set launch [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $launch]} { error "no clock arrival at [get_full_name $clock_pin]" }
  set capture [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time] + [$path_end check_crpr]) * 1e12}]
  set setup [expr {[$path_end margin] * 1e12}]

  set driver_arrival [lindex $arrivals $driver_end]
  set receiver_arrival [lindex $arrivals $receiver_start]
  list [expr {$driver_arrival - $launch}] \
    [expr {$receiver_arrival - $driver_arrival}] \
    [expr {$launch - $capture}] \
    [expr {[lindex $arrivals end] - $receiver_arrival + $setup}]
}

# SETUP AND HOLD
# Setup is judged at both corners, hold at FF only, where it is shortest.
set sides [expr {$corner eq "FF" ? {max min} : {max}}]
foreach {bus driver receiver patterns} $links {
  set link "$bus: $driver to $receiver"
  set driver_level [expr {[string match "* strip" $driver] ? "top" : $driver}]
  set receiver_level [expr {[string match "* strip" $receiver] ? "top" : $receiver}]
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    puts $report "FAIL $corner $link, no pins match $patterns"
    incr failed
    continue
  }

  foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set path_end [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1] 0]
    if {$path_end eq "" || ![$path_end is_check]} {
      puts $report "FAIL $corner $check $link, no register-to-register path through [llength $pins] pins"
      incr failed
      continue
    }
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]

    if {$check eq "hold"} {
      set result [expr {$slack < 0 ? "FAIL" : "pass"}]
      if {$result eq "FAIL"} { incr failed }
      puts $report [format "%s %s hold %s, slack %.1f ps, from %s to %s" $result $corner $link $slack $start $end]
      continue
    }

    if {[catch {split_path $path_end $driver_level $receiver_level} split]} {
      puts $report "FAIL $corner setup $link, path not split: $split"
      incr failed
      continue
    }
    lassign $split driver wire skew receiver
    set channel [expr {$wire + $skew}]
    set detail [format " (wire %.1f, skew %.1f)" $wire $skew]
    if {$driver_level eq "top"} {
      set parts [list "driver and channel" [expr {$driver + $channel}] $top_budget \
        [format " (driver %.1f, channel %.1f%s)" $driver $channel $detail] \
        receiver $receiver [dict get $budget receiver] ""]
    } elseif {$receiver_level eq "top"} {
      set parts [list driver $driver [dict get $budget driver] "" \
        "channel and receiver" [expr {$channel + $receiver}] $top_budget \
        [format " (channel %.1f%s, receiver %.1f)" $channel $detail $receiver]]
    } else {
      set parts [list driver $driver [dict get $budget driver] "" \
        channel $channel [dict get $budget channel] $detail \
        receiver $receiver [dict get $budget receiver] ""]
    }
    foreach {segment figure limit text} $parts {
      set result [expr {$figure > $limit ? "FAIL" : "pass"}]
      if {$result eq "FAIL"} { incr failed }
      puts $report [format "%s %s setup %s, %s %.1f ps%s, budget %d, margin %.1f" \
        $result $corner $link $segment $figure $text $limit [expr {$limit - $figure}]]
    }

    # The three parts and the slack must add up to the period less the uncertainty that the
    # budgets assume. An exception or another uncertainty on the path would show here.
    set total [expr {$driver + $channel + $receiver}]
    set result [expr {abs($total + $slack - $period_budget) > 0.05 || $slack < 0 ? "FAIL" : "pass"}]
    if {$result eq "FAIL"} { incr failed }
    puts $report [format "%s %s setup %s, path %.1f ps, budget %d, slack %.1f, from %s to %s" \
      $result $corner $link $total $period_budget $slack $start $end]
  }
}

close $report
puts [exec cat $::env(CHECK_REPORT)]
if {$failed} { exit 1 }
