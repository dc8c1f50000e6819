# SCAN ORDER BY CLOCK LEAF
# Each chain keeps its flops and its ends, and its flops are taken leaf by leaf of the built tree:
# the leaves in the order that the chain first reaches them, the flops of a leaf in chain order.
# A link between two flops of one leaf has no skew, so it needs no hold cells. The last flop stays
# last: the cells between it and scan_out may also drive logic (the read address of the register
# files once lost a load when the tail was moved).
set block [ord::get_db_block]

proc is_scan_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The flop or scan_in port behind a net, through buffers, hold cells and pairs of inverters.
proc scan_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inverted} {
          error "scan reorder: odd count of inverters behind [$bterm getName]"
        }
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$inverted} {
        error "scan reorder: odd count of inverters behind [$inst getName]"
      }
      return $inst
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    if {![is_scan_repeater $inst]} {
      error "scan reorder: [$inst getName] ([[$inst getMaster] getName]) in a scan link"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan reorder: scan link over 20 cells"
}

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

# CHAINS AS STITCHED
set next [dict create]
set first [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} continue
  if {[string match scan_in* $source]} {
    dict set first $source $inst
  } else {
    dict set next [$source getName] $inst
  }
}

set relinked 0
set chain_lengths {}
dict for {port head} $first {
  set chain {}
  for {set inst $head} {$inst ne ""} {} {
    lappend chain $inst
    set name [$inst getName]
    set inst [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
  }
  regexp {\[(\d+)\]} $port -> index
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  if {[scan_source $out_net] ne [lindex $chain end]} {
    error "scan reorder: chain $index does not end at scan_out\[$index\]"
  }

  # LEAF ORDER
  set leaves [dict create]
  foreach inst $chain {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $leaves]]
  set last [lindex $chain end]
  set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]

  # LINKS
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    set previous [lindex $order [expr {$position - 1}]]
    set si [$inst findITerm SI]
    if {[scan_source [$si getNet]] eq $previous} continue
    $si disconnect
    $si connect [qn_net $previous]
    incr relinked
  }
  lappend chain_lengths [llength $order]
}

# LINK CELLS LEFT WITHOUT A LOAD
set removed 0
for {set found 1} {$found} {} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_scan_repeater $inst]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan reorder: [llength $chain_lengths] chains of [join $chain_lengths {, }], $relinked links changed, $removed link cells removed"
