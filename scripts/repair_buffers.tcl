source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

set stages {place cts route eco final}
set report_path $::env(CHECK_REPORT)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]

# A report cut short is taken away, so that no partial count stands for a whole one.
proc fail {message} {
  global report_path
  catch {close $::out}
  file delete -force $report_path
  puts stderr "FAIL repair buffers: $message"
  puts "FAIL repair buffers: $message"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

# Bus and generate indices read as [*], so the bits of one signal form one group.
proc group_of {name} {
  regsub -all {\[\d+\]} [plain $name] {[*]} name
  regsub {\$.*$} $name {} name
  return $name
}

proc module_of {name} {
  set name [group_of $name]
  set dot [string last . $name]
  expr {$dot < 0 ? "(own)" : [string range $name 0 [expr {$dot - 1}]]}
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} { return "-" }
  format %.1f $value
}

proc um2 {value} { format %.1f $value }

# STAGE DATABASES
# Every stage writes its DEF beside its database; the components of each are compared by name.
# The floorplan holds the synthesized netlist, so a cell it lacks was added by the layout.
proc def_components {path} {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
  set stream [open $path]
  set expected -1
  set count 0
  set ended 0
  set cells {}
  while {[gets $stream line] >= 0} {
    if {$expected < 0} {
      regexp {^COMPONENTS (\d+) ;} $line -> expected
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      set ended 1
      break
    }
    if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
      incr count
      if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        dict set cells [plain $name] $master
      }
    } elseif {[string trim $line] ne "" && ![regexp {^\s*\+} $line]} {
      close $stream
      fail "$path: unread component line: $line"
    }
  }
  close $stream
  if {$expected < 0 || !$ended} {
    fail "$path: no complete COMPONENTS section"
  }
  if {$count != $expected} {
    fail "$path: COMPONENTS gives $expected cells, the section holds $count"
  }
  return $cells
}

set synthesized [def_components $build/floorplan.def]
foreach stage $stages {
  set stage_cells($stage) [def_components $build/$stage.def]
}

# DESIGN
load_kit SS
read_db $database
set clock_tree_built 1
load_constraints
apply_flow_budgets
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

if {![regexp -line {^set_wire_rc -signal .*-capacitance\s+(\S+)} [read [open $platform/setRC.tcl]] -> wire_cap]} {
  fail "$platform/setRC.tcl gives no signal wire capacitance"
}

# CELLS THE LAYOUT ADDED
# The name that the layout tool gave a cell tells the repair behind it, except for its general
# buffering (rebuffer and kin), which serves setup as well as slew, load and fanout limits. Those
# are judged below from their nets.
set name_rules {
  {^hold}                              hold
  {^(input|output|port_buffer)\d}      port
  {^load_slew\d}                       slew
  {^(rebuffer|split|wire|max_length)\d} judged
  {^clkbuf|_(clk|rclk|wclk)_buffer$}   clock
  {^remap\d}                           logic
}
set causes {slew capacitance fanout {long wire} setup {no limit or miss} hold port}
set others {clock logic tie}

proc cell_area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}
}

proc first_stage {name} {
  global stages stage_cells
  foreach stage $stages {
    if {[dict exists $stage_cells($stage) $name]} { return $stage }
  }
  fail "$name is in the database but in none of the stage DEFs"
}

array set kind {}
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} continue
  set name [plain [$inst getName]]
  if {[dict exists $synthesized $name]} continue
  set found ""
  foreach {pattern category} $name_rules {
    if {[regexp $pattern $name]} {
      set found $category
      break
    }
  }
  if {$found eq "" && [string match TIE* $master_name]} {
    set found tie
  }
  if {$found eq ""} {
    fail "no rule for the added cell $name ($master_name)"
  }
  if {$found in {judged hold port slew} && ![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
    fail "$name ($master_name) is named as a buffer but is none"
  }
  set kind($name) $found
  set stage_of($name) [first_stage $name]
  set area_of($name) [cell_area $master]
  set master_of($name) $master_name
  lappend added $inst
}

# BUFFER TREES
# A tree starts at the net whose driver is no judged buffer and takes in every judged buffer
# behind it. Its leaves are the other pins on its nets.
proc judged {inst} {
  global kind
  set name [plain [$inst getName]]
  expr {[info exists kind($name)] && $kind($name) eq "judged"}
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  fail "[plain [$inst getName]] has no connected input"
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  fail "[plain [$inst getName]] has no connected output"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / $dbu}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

set trees {}
foreach inst $added {
  if {![judged $inst]} continue
  set net [[input_term $inst] getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    fail "the net [$net getName] before [plain [$inst getName]] has no driver"
  }
  if {[string match *dbITerm* $driver] && [judged [$driver getInst]]} continue
  set root [$net getName]
  if {[dict exists $trees $root]} continue
  set buffers {}
  set leaves {}
  set nets [list $net]
  set wire 0.0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    set wire [expr {$wire + [wire_length $current]}]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[judged [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
        lappend nets [[output_term [$iterm getInst]] getNet]
      } else {
        lappend leaves $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend leaves $bterm }
    }
  }
  if {[string match *dbITerm* $driver]} {
    set source "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])"
    set source_inst [plain [[$driver getInst] getName]]
  } else {
    set source "port [$driver getName]"
    set source_inst [$driver getName]
  }
  dict set trees $root [dict create net $net driver $driver source $source source_inst $source_inst \
    buffers $buffers names [lmap buffer $buffers { plain [$buffer getName] }] leaves $leaves \
    nets [lrange $nets 1 end] wire $wire]
}

proc leaf_pin {leaf} {
  if {[string match *dbBTerm* $leaf]} {
    return [get_ports -quiet [$leaf getName]]
  }
  set pin [sta::find_pin [$leaf getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "timing has no pin [plain [$leaf getName]]"
  }
  return $pin
}

proc worst_setup {leaves} {
  set worst 1e30
  foreach leaf $leaves {
    set slack [get_property [leaf_pin $leaf] slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# LIMIT CHECKS
# report_check_types lists failing pins by limit; every line of it must be read.
proc limit_violations {path} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $path
  set found {}
  set limit ""
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit} $line]} continue
    switch -regexp -matchvar match -- $line {
      {^max (slew|capacitance|fanout)$} { set limit [lindex $match 1] }
      {^(\S+)\s+\S+\s+\S+\s+-?[\d.]+\s+\(VIOLATED\)$} {
        if {$limit eq ""} { fail "$path: a violation before any limit heading" }
        lappend found [list [lindex $match 1] $limit]
      }
      default { fail "$path: unread line: $line" }
    }
  }
  close $stream
  return $found
}

estimate_parasitics -placement
set before_violations {}
foreach violation [limit_violations [file rootname $report_path].limits_before.txt] {
  dict set before_violations [join $violation " "] 1
}
dict for {root tree} $trees {
  dict set trees $root slack_buffered [worst_setup [dict get $tree leaves]]
}

# Input slews of the drivers as buffered, so that each tree is judged on a fair input and not on
# the slew of another unbuffered net ahead of it.
set driver_slews {}
dict for {root tree} $trees {
  set driver [dict get $tree driver]
  if {![string match *dbITerm* $driver]} continue
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$iterm getName]]
    lappend driver_slews $pin [get_property $pin slew_max]
  }
}

# UNBUFFERED NETS
# Each tree is taken out in this session alone, and its leaves are tied to its root net, so that
# the limits and the setup slack read as if the repair had not buffered the net. Polarity is lost
# where the tree holds inverters, which changes no limit. All trees go at once, so a path through
# several of them reads each one's loss.
array set root_of {}
dict for {root tree} $trees {
  set net [dict get $tree net]
  foreach leaf [dict get $tree leaves] {
    $leaf disconnect
    $leaf connect $net
  }
  foreach buffer [dict get $tree buffers] {
    odb::dbInst_destroy $buffer
  }
  foreach other [dict get $tree nets] {
    odb::dbNet_destroy $other
  }
  set root_of([plain $root]) $root
}
foreach {pin slew} $driver_slews {
  set_assigned_transition -rise -fall $slew $pin
}
estimate_parasitics -placement

proc lib_pin_cap {leaf} {
  global pin_cap_cache
  if {[string match *dbBTerm* $leaf]} {
    return [expr {[get_property [get_ports [$leaf getName]] capacitance] + 0.0}]
  }
  set key "[[[$leaf getInst] getMaster] getName]/[[$leaf getMTerm] getName]"
  if {![info exists pin_cap_cache($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$lib_pin eq ""} { fail "no library pin $key" }
    set pin_cap_cache($key) [get_property $lib_pin capacitance]
  }
  return $pin_cap_cache($key)
}

set unbuffered_limits {}
set unmapped_violations 0
foreach violation [limit_violations [file rootname $report_path].limits_after.txt] {
  if {[dict exists $before_violations [join $violation " "]]} continue
  lassign $violation pin limit
  if {[string first / $pin] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
  } else {
    set net [get_nets -quiet -of_objects [get_ports $pin]]
  }
  set net_name [expr {$net eq "" ? "" : [plain [get_full_name $net]]}]
  if {[info exists root_of($net_name)]} {
    dict lappend unbuffered_limits $root_of($net_name) $limit
  } else {
    incr unmapped_violations
  }
}

# CAUSES
# A tree whose net breaks a limit without it was made for that limit: fanout before load, and
# load before slew. Where the wire's capacitance outweighs the pins' the cause is the long wire.
# A tree whose net breaks none is for setup if its leaves miss without it.
dict for {root tree} $trees {
  set unbuffered [worst_setup [dict get $tree leaves]]
  dict set trees $root slack_unbuffered $unbuffered
  set limits [expr {[dict exists $unbuffered_limits $root] ? [dict get $unbuffered_limits $root] : {}}]
  set pins 0.0
  foreach leaf [dict get $tree leaves] {
    set pins [expr {$pins + [lib_pin_cap $leaf]}]
  }
  set wire_load [expr {[dict get $tree wire] * $wire_cap}]
  if {"fanout" in $limits} {
    set cause fanout
  } elseif {[llength $limits] && $wire_load > $pins} {
    set cause {long wire}
  } elseif {"capacitance" in $limits} {
    set cause capacitance
  } elseif {"slew" in $limits} {
    set cause slew
  } elseif {$unbuffered < $setup_margin} {
    set cause setup
  } else {
    set cause {no limit or miss}
  }
  dict set trees $root cause $cause
  dict set trees $root pin_cap $pins
  dict set trees $root wire_cap $wire_load
  foreach name [dict get $tree names] {
    set cause_of($name) $cause
  }
}

foreach name [array names kind] {
  switch -- $kind($name) {
    judged {
      if {![info exists cause_of($name)]} { fail "$name belongs to no tree" }
      set final_cause($name) $cause_of($name)
    }
    slew - hold - port { set final_cause($name) $kind($name) }
    default { set final_cause($name) $kind($name) }
  }
}

# TABLES
proc table {header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set lines {}
  foreach row [concat [list $header] $rows] {
    set cells {}
    set index 0
    foreach value $row {
      set width [lindex $widths $index]
      lappend cells [expr {$index == 0 ? [format "%-*s" $width $value] : [format "%*s" $width $value]}]
      incr index
    }
    lappend lines [join $cells "  "]
  }
  join $lines \n
}

proc masters_text {names {pattern {^([A-Z]+)}}} {
  global master_of
  set counts {}
  foreach name $names {
    regexp $pattern $master_of($name) -> family
    dict incr counts $family
  }
  set parts {}
  foreach {family count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend parts "$family $count"
  }
  join $parts ", "
}

set out [open $report_path w]
puts $out "$level repair buffers, [file tail $database] of $build"
puts $out ""

set rows {}
set total_cells 0
set total_area 0.0
foreach cause [concat $causes $others] {
  set names {}
  set area 0.0
  foreach name [array names final_cause] {
    if {$final_cause($name) ne $cause} continue
    lappend names $name
    set area [expr {$area + $area_of($name)}]
  }
  set row [list $cause [llength $names] [um2 $area]]
  foreach stage $stages {
    set count 0
    set stage_area 0.0
    foreach name $names {
      if {$stage_of($name) eq $stage} {
        incr count
        set stage_area [expr {$stage_area + $area_of($name)}]
      }
    }
    lappend row "$count / [um2 $stage_area]"
  }
  lappend row [masters_text $names]
  lappend rows $row
  if {$cause in $causes} {
    incr total_cells [llength $names]
    set total_area [expr {$total_area + $area}]
  }
}
set header [concat {cause cells um2} [lmap stage $stages { string cat $stage " cells / um2" }] masters]
puts $out [table $header $rows]
puts $out ""
puts $out "repair buffers: $total_cells cells, [um2 $total_area] um2 (rows slew to port)"
puts $out "trees of general buffering: [dict size $trees]; limit failures without them on no tree's net: $unmapped_violations"
puts $out ""

# Cells of the layout present at each stage, and synthesized cells the stage took out.
set rows {}
foreach stage $stages {
  set counts {}
  dict for {name master} $stage_cells($stage) {
    if {[info exists kind($name)]} { dict incr counts $kind($name) }
  }
  set dropped 0
  dict for {name master} $synthesized {
    if {![dict exists $stage_cells($stage) $name] && [regexp {^(BUF|INV)} $master]} { incr dropped }
  }
  set row [list $stage]
  foreach category {judged slew port hold clock} {
    lappend row [expr {[dict exists $counts $category] ? [dict get $counts $category] : 0}]
  }
  lappend row $dropped
  lappend rows $row
}
puts $out "cells of the final layout present at each stage"
puts $out [table {stage general load_slew port hold clock {synthesized buffers gone}} $rows]
puts $out ""

# REPAIR SUMMARIES OF THE STAGE LOGS
puts $out "repair summaries of the stage logs"
set summary_codes {GPL-0107 GPL-1013 RSZ-0027 RSZ-0028 RSZ-0038 RSZ-0039 RSZ-0040 RSZ-0059 RSZ-0032 RSZ-9912 RSZ-0098}
foreach stage [lrange $stages 0 3] {
  set path $build/$stage.log
  if {![file readable $path]} { fail "$path cannot be read" }
  set stream [open $path]
  set lines {}
  while {[gets $stream line] >= 0} {
    foreach code $summary_codes {
      if {[string first "$code\]" $line] >= 0} { lappend lines "  [string trim $line]" }
    }
  }
  close $stream
  if {![llength $lines]} { fail "$path holds no repair summary" }
  puts $out "$stage:"
  puts $out [join $lines \n]
}
puts $out ""

# GROUPS OF NETS
# Trees are grouped by the signal they carry (the root net, else the register or port behind it,
# else the module of the driver).
proc tree_group {tree} {
  set net [plain [[dict get $tree net] getName]]
  if {![regexp {^(_\d+_|net\d+|rebuffer|input|output|load_slew|hold)} $net]} {
    return [group_of $net]
  }
  set source [dict get $tree source_inst]
  if {![anonymous $source]} {
    return [group_of $source]
  }
  return "logic into [leaf_module $tree]"
}

# An unnamed leaf takes the module of the named cells that it feeds, one step on.
proc anonymous {name} {
  regexp {^(_\d+_|rebuffer|input|output|load_slew|hold|remap|split|wire|port_buffer)} [plain $name]
}

proc cell_module {inst} {
  if {![anonymous [$inst getName]]} {
    return [module_of [$inst getName]]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![anonymous [[$load getInst] getName]]} {
        return [module_of [[$load getInst] getName]]
      }
    }
  }
  return "(unnamed logic)"
}

proc leaf_module {tree} {
  set counts {}
  foreach leaf [dict get $tree leaves] {
    if {[string match *dbBTerm* $leaf]} {
      dict incr counts ports
    } else {
      dict incr counts [cell_module [$leaf getInst]]
    }
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

set groups {}
dict for {root tree} $trees {
  set key [list [tree_group $tree] [dict get $tree cause]]
  set area 0.0
  set stage_list {}
  foreach name [dict get $tree names] {
    set area [expr {$area + $area_of($name)}]
    dict incr stage_list $stage_of($name)
  }
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create trees 0 buffers 0 names {} area 0.0 leaves 0 wire 0.0 stages {} \
      buffered 1e30 unbuffered 1e30 source [dict get $tree source] leaf_module [leaf_module $tree]]
  }
  set group [dict get $groups $key]
  dict incr group trees
  dict incr group buffers [llength [dict get $tree names]]
  dict set group names [concat [dict get $group names] [dict get $tree names]]
  dict set group area [expr {[dict get $group area] + $area}]
  dict incr group leaves [llength [dict get $tree leaves]]
  dict set group wire [expr {[dict get $group wire] + [dict get $tree wire]}]
  set stages_seen [dict get $group stages]
  foreach stage [dict keys $stage_list] {
    if {$stage ni $stages_seen} { lappend stages_seen $stage }
  }
  dict set group stages [lmap stage $stages { expr {$stage in $stages_seen ? $stage : [continue]} }]
  dict set group buffered [expr {min([dict get $group buffered], [dict get $tree slack_buffered])}]
  dict set group unbuffered [expr {min([dict get $group unbuffered], [dict get $tree slack_unbuffered])}]
  dict set groups $key $group
}

set rows {}
foreach key [lsort -command {apply {{a b} {
    global groups
    expr {[dict get $groups $b area] > [dict get $groups $a area] ? 1 : -1}
  }}} [dict keys $groups]] {
  set group [dict get $groups $key]
  lassign $key name cause
  set source [expr {[dict get $group trees] == 1 ? [dict get $group source] : "[dict get $group trees] drivers"}]
  lappend rows [list $name $cause [dict get $group buffers] [um2 [dict get $group area]] \
    [join [dict get $group stages] ,] $source [dict get $group leaf_module] [dict get $group leaves] \
    [format %.0f [dict get $group wire]] [ps [dict get $group buffered]] [ps [dict get $group unbuffered]] \
    [masters_text [dict get $group names] {^([A-Za-z0-9]+)_ASAP7}]]
}
puts $out "general buffering by net group, largest first (slack: worst setup at the leaves, ps)"
puts $out [table {group cause buffers um2 stages driver {leaf module} fanout {wire um} {slack} {slack unbuffered} masters} $rows]
puts $out ""

# Modules of the drivers, or of the leaves where the driver is unnamed logic.
set modules {}
set module_area {}
dict for {root tree} $trees {
  set source [dict get $tree source_inst]
  set module [expr {[anonymous $source] ? "into [leaf_module $tree]" : [module_of $source]}]
  set area 0.0
  foreach name [dict get $tree names] {
    set area [expr {$area + $area_of($name)}]
  }
  dict incr modules $module [llength [dict get $tree names]]
  dict set module_area $module [expr {([dict exists $module_area $module] ? [dict get $module_area $module] : 0.0) + $area}]
}
set rows {}
foreach module [lsort -command {apply {{a b} {
    global module_area
    expr {[dict get $module_area $b] > [dict get $module_area $a] ? 1 : -1}
  }}} [dict keys $modules]] {
  lappend rows [list $module [dict get $modules $module] [um2 [dict get $module_area $module]]]
}
puts $out "general buffering by module of the driver"
puts $out [table {module buffers um2} $rows]
close $out
puts "repair buffers: $total_cells cells, [um2 $total_area] um2, [dict size $trees] trees; report $report_path"
