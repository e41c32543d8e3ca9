# The change order's timing check (flow/change/change.mk) of a routed database in one mode, on
# its extraction, at both corners. env: CHANGE_ODB (the database), CHANGE_MODE (the mode's name)
# and CHANGE_SDC (its constraint files, in order), CHANGE_SPEF (the extraction: read when it
# exists, else made and written there), CHANGE_CHECK (output folder), and those of common.tcl.
# It writes CHANGE_CHECK/MODE.txt and the verdict MODE.verdict, "clean" or "not clean: ..."
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] common.tcl]

set out $::env(CHANGE_CHECK)
set mode $::env(CHANGE_MODE)
set spef $::env(CHANGE_SPEF)
require "change check" [concat $::env(CHANGE_ODB) $::env(CHANGE_SDC)]
file mkdir $out
file delete $out/$mode.verdict
set change_report [open $out/$mode.txt w]
note "[file tail $::env(CHANGE_ODB)] in $mode under [join [lmap sdc $::env(CHANGE_SDC) { file tail $sdc }] {, }]"

read_db $::env(CHANGE_ODB)
set block [ord::get_db_block]
read_timer_liberty
source $::env(PLATFORM_DIR)/setRC.tcl
rename_clashing_nets $block
if {[file exists $spef]} {
  note "parasitics: [file tail $spef], read"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if {![file exists $spef]} { error "change check: the extraction wrote no parasitics; is [file tail $::env(CHANGE_ODB)] routed?" }
  note "parasitics: extracted with the kit's rules into [file tail $spef]"
}
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
constrain $::env(CHANGE_SDC)

# a register, clock gate, SRAM or partition whose clock pin no clock reaches would pass untimed:
# the registers' clock pins, and the macros' inputs on the database's clock nets
set unclocked {}
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach pin $clock_pins {
  if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
}
if {![llength $clock_pins]} { error "change check: no register clock pin found" }
if {[llength $unclocked]} {
  error "change check: [llength $unclocked] of [llength $clock_pins] register and macro clock pins have no clock,\
 e.g. [lrange $unclocked 0 2]"
}
note "clocks: every one of [llength $clock_pins] register and macro clock pins has a clock"

proc ps {value} { format %.1f [sta::time_sta_ui $value] }
note [format {  %-6s %10s %10s %10s %10s} corner {setup WNS} {setup TNS} {hold WNS} {hold TNS}]
set negative {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set row [list $corner]
  foreach side {max min} {
    set worst [sta::worst_slack_scene $scene $side]
    if {$worst > 1e20} { error "change check: no $side path timed at $corner" }
    lappend row [ps $worst] [ps [sta::total_negative_slack_scene_cmd $scene $side]]
    if {$worst < 0} { lappend negative "$corner [expr {$side eq {max} ? {setup} : {hold}}]" }
  }
  note [format {  %-6s %10s %10s %10s %10s} {*}$row]
}
set slew [sta::max_slew_check_slack]
set slew_count [sta::max_slew_violation_count]
note "  max slew violations $slew_count (worst slack [format %.1f $slew] ps),\
 max capacitance violations [sta::max_capacitance_violation_count]"
if {$slew_count > 0 || $slew < 0} { lappend negative "max slew" }

# the worst path of each side
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $out/${mode}_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $out/${mode}_hold.txt

set verdict [open $out/$mode.verdict w]
if {[llength $negative]} {
  note "not clean: [join $negative {, }]"
  puts $verdict "not clean: [join $negative {, }]"
} else {
  note "clean: no negative slack and no slew violation"
  puts $verdict "clean"
}
close $verdict
close $change_report
