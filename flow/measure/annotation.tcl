# drivers at the command scene whose nets have loads but no or only part of their parasitics;
# drivers of unloaded nets may have none. A net that crosses into a partition is whole only
# once both levels' parasitics join at the pin, so a partly annotated driver counts as bare.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set bare {}
  set partly 0
  foreach line [split [sta::redirect_string_end] \n] {
    if {$line eq "" || [regexp {^Found \d+ unannotated drivers\.$} $line]} continue
    if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set partly 1
      continue
    }
    if {$partly && [regexp {^  \S+$} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} { error "unparsed annotation line '$line'" }
    if {$partly} {
      lappend bare $name
      continue
    }
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [concat [get_pins -of_objects $net -filter "direction == input"] \
      [get_ports -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend bare $name }
  }
  return $bare
}
