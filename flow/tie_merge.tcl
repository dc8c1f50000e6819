# TIES OF MACRO PINS
# Placement repair gives every tied pin of a register file a tie cell of its own: in
# the finish partition 542 cells for the eight write masks, 23.7 um2. After the last repair, one
# tie of each kind drives a macro's tied pins. Merged at placement, they changed the placement
# enough that the hold cells rose from 335 to 479 um2.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend macros [expr {[[[$iterm getInst] getMaster] isBlock] ? [[$iterm getInst] getName] : ""}]
  }
  set macros [lsort -unique $macros]
  if {[llength $macros] != 1 || [lindex $macros 0] eq ""} continue
  dict lappend groups "[lindex $macros 0] $master" [list $inst $net]
}
set merged 0
dict for {key ties} $groups {
  lassign [lindex $ties 0] kept kept_net
  foreach tie [lrange $ties 1 end] {
    lassign $tie inst net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $kept_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr merged
  }
  $kept_net setDoNotTouch 1
  $kept setDoNotTouch 1
}
puts "macro ties: [dict size $groups] kept, $merged merged into them"
