proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set left_groups [expr {$groups / 2}]
  set cut [expr {int(round([llength $sorted] * double($left_groups) / $groups))}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $left_groups] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $left_groups}]]
}

proc place_at_centre {inst group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach pattern $clone_gate_names {
    if {[string match $pattern [$inst getName]]} {
      lappend gates $inst
      break
    }
  }
}

# A gate that feeds a whole pipeline stage left the hops between two stages on clock paths that
# shared nothing below the root, and the derates took 20 to 30 ps of hold from each. Each such gate
# becomes copies of the same cell, one for every group of at most clone_gate_sinks nearby
# registers, so that the copies for the same bits of neighbouring stages share the tree to a leaf.
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $clone_gate_sinks} continue

  set groups [split_sinks $sinks [expr {int(ceil(double([llength $sinks]) / $clone_gate_sinks))}]]
  place_at_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
    # the enables are held against repair (keep_gate_enables)
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$clone findITerm $pin] connect $net
      $net setDoNotTouch $kept
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at_centre $clone $group
    incr clones
  }
}
puts "clock gate clones: $clones for [llength $gates] gates, at most $clone_gate_sinks registers each"
detailed_placement
