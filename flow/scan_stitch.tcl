# SCAN STITCH BY LOCATION
# The scan flops are cut into as many bands of equal count as there are chains, from south to
# north, so a chain stays local and the chains are of equal length.
set block [ord::get_db_block]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# own chains: scan_out reaches no partition, and the RTL ties it low
set own_chains [own_scan_chains]
set tie_insts {}
foreach index $own_chains {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend tie_insts [$iterm getInst] }
  }
}

# Flops west to east, those behind one clock gate kept together in the order of their westmost
# flop. Neighbours in a chain then share a branch of the tree, whose small skew spares most of the
# hold buffers that links between gated branches need.
proc by_clock_gate {flops} {
  set flops [lsort -integer -index 1 $flops]
  set order {}
  foreach flop $flops {
    set clock [lindex $flop 3]
    if {![dict exists $order $clock]} {
      dict set order $clock [dict size $order]
    }
  }
  lsort -command [list apply {{order a b} {
    expr {[dict get $order [lindex $a 3]] - [dict get $order [lindex $b 3]]}
  }} $order] $flops
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $y $x $inst [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set chain_count [llength $own_chains]
set flop_count [llength $flops]

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  # out along the south half of the band and back along the north half, so that both ends of
  # the chain lie at the west edge with the scan ports
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set band [concat [by_clock_gate [lrange $band 0 [expr {$half - 1}]]] \
                   [lreverse [by_clock_gate [lrange $band $half end]]]]
  set index [lindex $own_chains $chain]
  set previous [scan_port_net $block "scan_in\[$index\]"]
  foreach entry $band {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_out getNet] ne "NULL"} { $scan_out disconnect }
  $scan_out connect $previous
  lappend lengths [llength $band]
}

# tie cells left without a load
foreach tie [lsort -unique $tie_insts] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $tie
  }
}
puts "scan stitch: $flop_count flops in $chain_count chains of [join $lengths {, }]"
