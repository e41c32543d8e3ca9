# procedures of the change order's sessions (flow/change/change.mk): inputs, report lines, the
# timer's Liberty and the layout's cells and wires. env: CHANGE_LIBERTY (folder of the timer's
# copies of the Liberty files), CORNERS and their *_LIB_FILES from the flow
proc require {label files} {
  foreach file $files {
    if {![file readable $file]} { error "$label could not run: no readable file $file" }
  }
}

# a line in the session's report and in its log
proc note {line} {
  puts $::change_report $line
  flush $::change_report
  puts "change: $line"
}

# The kit's clock gates pass the rising edge by an unconditional CLK to GCLK arc and the falling
# edge by one conditional on (ENA) + (!ENA * SE). Where a constant makes that condition true, as
# scan_mode does in shift, OpenSTA disables the unconditional arc too and the gate passes no
# rising edge. The timer reads copies without the condition, as the flat check does; a kit whose
# text differs leaves no arc mended, and the session fails
# (a copy of flow/measure/flat_load.tcl's timer_view: flat_load.tcl is an input of the base ECO
# stage, whose stamp a shared file would change)
proc timer_view {library} {
  set channel [open $library rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $library]} { set text [zlib gunzip $text] }
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$mended} { return [list $library 0] }
  set copy [file join $::env(CHANGE_LIBERTY) [regsub {\.gz$} [file tail $library] {}]]
  file mkdir [file dirname $copy]
  set channel [open $copy.[pid] wb]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return [list $copy $mended]
}
proc read_timer_liberty {} {
  define_corners {*}$::env(CORNERS)
  set mended 0
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      require "liberty" [list $library]
      lassign [timer_view $library] view count
      read_liberty -corner $corner $view
      incr mended $count
    }
  }
  if {!$mended} { error "change: no clock gate's falling CLK to GCLK arc found to read without its condition" }
  note "clock gates: $mended falling CLK to GCLK arcs read without their condition, as at sign-off"
}

# the constraints of a mode, read once the parasitics are in: they set the ports' delays against
# the register nearest the mean clock arrival when they are read
proc constrain {files} {
  set ::clock_tree_built 1
  foreach sdc $files { uplevel #0 [list source $sdc] }
  set_propagated_clock [all_clocks]
}

# a net named like an instance loses its parasitics in the SPEF, where net:node reads as
# instance:pin; such nets are renamed, as in the ECO
proc rename_clashing_nets {block} {
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_out" }
  }
}

# each cell's master, place, orientation and master type
proc cell_table {block} {
  set result {}
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getType]]
  }
  return $result
}

# each signal net's pins, and with wires 1 its wire as a string to compare
proc net_table {block {wires 0}} {
  set result {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    set data {}
    set wire [$net getWire]
    if {$wires && $wire ne "NULL"} {
      for {set i 0} {$i < [$wire length]} {incr i} { lappend data [$wire getOpcode $i] [$wire getData $i] }
    }
    dict set result [$net getName] [list [lsort $pins] $data]
  }
  return $result
}
