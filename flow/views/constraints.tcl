# constraints of one level, mode and corner that stand alone: the committed SDC read with the
# sign-off command's helper on the level's final database, its macros by their Liberty and its
# clocks propagated, then written again with the reference registers that the helper returned
# in place of its calls
# env: VIEWS_ODB, VIEWS_SPEF, VIEWS_SDC, VIEWS_STANDALONE and the MEASURE_ variables of the
# libraries (flow/measure/flat_load.tcl)
set measure [file join [file dirname [info script]] .. measure]
set script [file join $measure flat_load.tcl]
source [file join $measure common.tcl]

# cells with the clock gates' arcs mended as at sign-off, then the layout and its extraction
source [file join $measure flat_load.tcl]
read_db [require_file $::env(VIEWS_ODB)]
read_spef [require_file $::env(VIEWS_SPEF)]
set bare [unannotated_drivers]
if {[llength $bare]} { error "views: [llength $bare] loaded nets without parasitics, first [lrange $bare 0 4]" }

# the committed constraints, which source the helper, after the tree
set committed [require_file $::env(VIEWS_SDC)]
set clock_tree_built 1
read_sdc $committed

# each call of the helper becomes the reference that it returned in this session
set file [open $committed]
set text [read $file]
close $file
set text [regsub -all -line {^[ \t]*source[ \t]+\S*/signoff/sdc\.tcl[ \t]*\n} $text ""]
set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} { error "views: [llength $chosen] reference registers of $clock, one expected" }
  set pin [sta::get_full_name $::clock_arrival::chosen([lindex $chosen 0])]
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  lappend references "$clock from $pin"
}
if {![llength $references]} { error "views: $committed calls at_mean_arrival nowhere" }
if {[regexp {/signoff/|at_mean_arrival|mean_clock_arrival|::clock_arrival} $text word]} {
  error "views: '$word' is left in the constraints from $committed"
}

set standalone $::env(VIEWS_STANDALONE)
set file [open $standalone w]
puts $file "# written by make views (flow/views/constraints.tcl) from $committed, with the reference register"
puts $file "# that the sign-off command's at_mean_arrival returns for each clock on the level's final database at"
puts $file "# [string toupper $::env(MEASURE_CORNER)]: [join $references {, }]. The reference was found with the clocks propagated"
puts $file "# through the built trees (set_propagated_clock \[all_clocks\]), and the file is meant to be timed so."
puts -nonewline $file $text
close $file
say "views: [file tail $standalone], [join $references {, }]"
close $::results
