# stand-alone constraints read by OpenSTA on the level's netlist, its macros by their
# Liberty, without the sign-off's SDC helper: an error, a warning or a sourced file fails
# env: VIEWS_CHECK_LIBS, VIEWS_CHECK_NETLIST, VIEWS_CHECK_DESIGN, VIEWS_CHECK_SDC
foreach library $::env(VIEWS_CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_CHECK_NETLIST)
link_design $::env(VIEWS_CHECK_DESIGN)

# any file that the constraints source stops the read
set sdc $::env(VIEWS_CHECK_SDC)
rename source {}
proc source {args} { error "the constraints source [join $args]" }
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]

set problems [regexp -all -inline -line {^.*(?:Warning|Error).*$} $report]
if {$failed} { lappend problems $message }
if {!$failed && ![llength [all_clocks]]} { lappend problems "no clock is created" }
if {[llength $problems]} {
  puts [join $problems \n]
  puts "views: FAIL, $sdc does not stand alone on $::env(VIEWS_CHECK_DESIGN)"
  exit 1
}
puts "views: $sdc stands alone on $::env(VIEWS_CHECK_DESIGN), clocks [join [lmap clock [all_clocks] { get_name $clock }] {, }]"
