source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
# The routed bank of release 1.2, as make rebuilds it from the frozen scripts.
load_kit_corners
read_db $::env(ECO_START)
set clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# PORT SLACKS OF THE START
# The ECO's routes can push the release's wires aside, and a port's path with them. The setup
# slack of every port is written down here, so that the timing stage can mend the ports that lose.
read_spef [file rootname $::env(ECO_START)].spef
set slacks [open $build/start_port_slacks.txt w]
foreach port [get_ports *] {
  set slack [get_property $port slack_max]
  if {[string is double -strict $slack]} {
    puts $slacks "[get_full_name $port] $slack"
  }
}
close $slacks

# PATCH LIST
# eco/cones.py lists the valid registers, the new fan-in cones from the patched netlist and the
# register pins that the cones read.
set registers {}
set cells {}
set inputs {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 end] }
    cell     { lappend cells [lrange $fields 1 end] }
    input    { lappend inputs [lrange $fields 1 end] }
    default  { error "patch list: unknown line '$line'" }
  }
}
close $patch
puts "patch: [llength $registers] registers, [llength $cells] cells, [llength $inputs] inputs"

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

# Fillers make room for the new cells, and the nets that the edits touch are routed again.
remove_fillers
global_route -start_incremental

# NETS THAT THE CONES READ
# Each is the net on the same register pin in the layout; an unused output gets a net of its own.
set net_of [dict create]
set changed_nets {}
foreach entry $inputs {
  lassign $entry name kind owner pin
  if {$kind ne "pin"} {
    error "patch input $name is a $kind; the cones may read only register pins"
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    error "patch input $name: no instance $owner in the layout"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_net_[dict size $net_of]]
    $iterm connect $net
  }
  dict set net_of $name $net
  lappend changed_nets $net
}

# NEW CELLS
set new_insts {}
foreach entry $cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch cell $name: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_[regsub -all {[^A-Za-z0-9_]} $name {}]]
  if {$inst eq "NULL"} {
    error "patch cell $name: the name is taken"
  }
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block eco_net_[dict size $net_of]]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net_name]
  }
  lappend new_insts $inst
}

# REGISTER DATA INPUTS
# Each valid register leaves its old data net for the new cone; the old cone is swept below.
set old_nets {}
foreach entry $registers {
  lassign $entry name net_name
  set iterm [[$block findInst $name] findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $net_name]
}

# DEAD CELLS
# A cell whose outputs no longer reach a load is removed, and its inputs are looked at in turn.
# Registers, macros and clock gates stay.
set removed {}
set checked {}
while {[llength $old_nets]} {
  set net [lindex $old_nets end]
  set old_nets [lrange $old_nets 0 end-1]
  if {[dict exists $checked $net]} continue
  dict set checked $net 1
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set dead 0
      }
    }
    if {!$dead} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
set checked {}
puts "old cone: [llength $removed] cells removed"
set removed_file [open $build/patch.removed.txt w]
puts $removed_file [join $removed \n]
close $removed_file

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the cells it connects to, a few rounds over the cone, and the
# placer then spreads them with every start cell locked. Averaging alone heaped the cones between
# the two groups of valid registers, where global routing was left with 13,685 tracks of overflow
# and the router gave up; spread, 67 tracks were left.
proc connected_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      set box [$neighbour getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed $start_insts
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set centre [connected_centre $inst $placed]
    if {$centre eq {}} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "new cell [$inst getName] reaches no placed cell"
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -incremental -skip_initial_place -routability_driven -density $place_density
detailed_placement
check_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_insts $name]
  }
}

# ROUTING
# The nets that gained loads lose their wires and are routed again with the new ones.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/patch.congestion.rpt
detailed_route -output_drc $build/patch.drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Rerouted nets can break the antenna rules again: repair and route once more while any is left.
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets"
  if {!$violations} break
  repair_antennas
  detailed_route -output_drc $build/patch.drc.rpt -droute_end_iter 64 -verbose 1
}

# FILL
filler_placement $filler_cells
global_connect
check_placement

save_stage patch
