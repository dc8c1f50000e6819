source flow/common.tcl

load_kit SS
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# PARTITION CHAINS
# traced before this level
set partition_chains {}
foreach partition $::env(FLOW_PARTITIONS) {
  set file [open [file dirname $::env(CHECK_OUT)]/$partition.chains]
  foreach line [split [read -nonewline $file] \n] {
    lassign $line index length inverted
    dict set partition_chains $partition $index [list $length $inverted]
  }
  close $file
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# TRACE
set failures 0
set on_chain {}
set lines {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set length 0
  set inverted 0
  set net [$bterm getNet]
  set start ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[$driver getTypeName] eq "dbBTerm"} {
      set start [$driver getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set inverted [expr {!$inverted}]
      dict set on_chain [$inst getName] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[dict exists $partition_chains $master] && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
      lassign [dict get $partition_chains $master $inner] inner_length inner_inverted
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      set start "[$inst getName] ($master)"
      break
    }
  }
  if {$start ne "scan_in\[$index\]"} {
    puts "FAIL chain $index starts at '$start', not at scan_in\[$index\]"
    incr failures
  }
  lappend lines [list $index $length $inverted]
}

# every scan flop of the level's own logic on some chain
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    if {[incr loose] <= 5} { puts "FAIL scan flop [$inst getName] is on no chain" }
  }
}
if {$loose} {
  puts "FAIL $loose scan flops are on no chain"
  incr failures
}

# one line per chain: index, flops, odd number of inversions
set file [open $::env(CHECK_OUT) w]
foreach line [lsort -integer -index 0 $lines] {
  puts $file $line
}
close $file
puts "$level scan chains: [llength $lines], flops on them [dict size $on_chain], lengths [lsort -unique -integer [lmap line $lines {lindex $line 1}]]"
if {$failures} { exit 1 }
