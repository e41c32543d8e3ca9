# Liberty timing view of the top in one mode and corner, in a session of its own: with
# several corners loaded the fast view gets the slow corner's delays. The partitions are
# timed by their netlists and parasitics, so that the clock tree's sinks are registers.
# env: VIEWS_SDC, VIEWS_PIN_SLEW, VIEWS_WORK, VIEWS_LIB, VIEWS_ARRIVALS and the MEASURE_
# variables of the flat design (flow/measure/flat_load.tcl)
set measure [file join [file dirname [info script]] .. measure]
set script [file join $measure flat_load.tcl]
source [file join $measure common.tcl]
source [file join $measure flat_load.tcl]

# the stand-alone constraints without their driving cell, which
# write_timing_model would count into every arc
set name [file rootname [file tail $::env(VIEWS_LIB)]]
set source [open [require_file $::env(VIEWS_SDC)]]
set text [regsub -all -line {^\s*set_driving_cell.*$} [read $source] ""]
close $source
if {[string first set_driving_cell $text] >= 0} { error "views: a driving cell is left in the constraints" }
set sdc [file join $::env(VIEWS_WORK) $name.sdc]
set sink [open $sdc w]
puts $sink $text
close $sink

# both levels' netlists and parasitics, every loaded net annotated
set env(MEASURE_SDC) $sdc
load_flat
set_clock_latency -source 0 [all_clocks]

# setup and hold are single values timed at one input slew, as in the
# partition's abstract: the slew that each input then carries as its limit
set pin_slew $::env(VIEWS_PIN_SLEW)
set_input_transition $pin_slew [all_inputs -no_clocks]

set lib $::env(VIEWS_LIB)
write_timing_model -library_name $name -cell_name gsdf_top $lib

# the limit on every input that is not a clock
set file [open $lib]
set text [read $file]
close $file
set limited 0
foreach port [all_inputs -no_clocks] {
  set pattern "pin(\"[get_name $port]\") \{\n      direction : input;\n"
  set at [string first $pattern $text]
  if {$at < 0} { error "views: no input pin [get_name $port] in $lib" }
  set end [expr {$at + [string length $pattern]}]
  set text "[string range $text 0 [expr {$end - 1}]]      max_transition : $pin_slew;\n[string range $text $end end]"
  incr limited
}
set file [open $lib w]
puts -nonewline $file $text
close $file
say "views: $name, $limited input pins limited to $pin_slew ps of slew, in $lib"

# early and late clock arrival at the register and SRAM clock pins, by clock, source edge and
# the pin's edge. write_timing_model sets the derates aside while it builds the model, so the
# view's clock-tree values are compared with the arrivals without them; the derated ones are
# for the record. Clock gates pass the clock on and are no sinks.
source /opt/signoff/sdc.tcl
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  set count {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq ""} continue
    foreach edge {rise fall} {
      foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
          lassign $key clock corner source
          set time [ps $time]
          set at [list $clock $source $edge $side]
          dict set found $at [expr {[dict exists $found $at] ? [tcl::mathfunc::$side $time [dict get $found $at]] : $time}]
          dict incr count $at
        }
      }
    }
  }
  return [dict map {at time} $found { list $time [dict get $count $at] }]
}

set derated [sink_arrivals]
unset_timing_derate
set arrivals [sink_arrivals]
set file [open $::env(VIEWS_ARRIVALS) w]
puts $file "# arrivals in ps at the clock pins of registers and SRAMs, in the session that wrote [file tail $lib]"
puts $file "# clock, source edge, pin edge, early or late, without derates, with derates, pins"
dict for {at values} $arrivals {
  lassign $at clock source edge side
  lassign $values time count
  set with [lindex [dict get $derated $at] 0]
  puts $file [format "%s %s %s %s %.3f %.3f %d" $clock $source $edge [expr {$side eq "min" ? "early" : "late"}] $time $with $count]
}
close $file
say "views: clock arrivals of [file tail $lib] in $::env(VIEWS_ARRIVALS)"
close $::results
