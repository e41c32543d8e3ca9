# stand-in views of gsdf_part until its abstract exists: the outline with the
# RTL's ports on the north edge, supply pins on M6, and estimated timing.
# env: TOP_PART_PORTS (a Verilog stub of the ports), TOP_PART_SIZE (width and
# height in um), TOP_STANDIN_DIR (output folder)

read_lef $::env(TECH_LEF)
read_verilog $::env(TOP_PART_PORTS)
link_design gsdf_part
set block [ord::get_db_block]
lassign $::env(TOP_PART_SIZE) width height

# estimated timing at the slow corner, in ns and pF, scaled for the others
set setup 0.060
set hold 0.030
set clock_to_output 0.200
set output_slew 0.040
set input_cap 0.0008

# ports in RTL order, grouped into buses
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  if {![dict exists $buses $base]} {
    dict set buses $base [list [string tolower [$bterm getIoType]] 0 [$bterm getSigType]]
  }
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    dict set buses $base [lreplace [dict get $buses $base] 1 1 [expr {max($bit + 1, [lindex [dict get $buses $base] 1])}]]
  }
}
set order [lmap line [split [read [open $::env(TOP_PART_PORTS)]] "\n"] {
  if {![regexp {^\s*(input|output)\s*(\[\d+:0\])?\s*(\w+)} $line -> dir range name]} continue
  set name
}]

file mkdir $::env(TOP_STANDIN_DIR)

# lef: pins every second M5 track, centred on the north edge
set pitch 0.096
set pins {}
foreach base $order {
  lassign [dict get $buses $base] dir size
  if {$size == 0} { lappend pins [list $base $dir]; continue }
  for {set bit 0} {$bit < $size} {incr bit} { lappend pins [list "$base\[$bit\]" $dir] }
}
set x [expr {round(($width - $pitch * ([llength $pins] - 1)) / 2 / 0.048) * 0.048 + 0.012}]
set lef [open $::env(TOP_STANDIN_DIR)/gsdf_part.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO gsdf_part\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN gsdf_part 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
foreach pin $pins {
  lassign $pin name dir
  puts $lef "  PIN $name\n    DIRECTION [string toupper $dir] ;\n    USE [expr {$name eq "core_clk" ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef [format "    PORT\n      LAYER M5 ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s" \
    [expr {$x - 0.012}] [expr {$height - 0.3}] [expr {$x + 0.012}] $height $name]
  set x [expr {$x + $pitch}]
}

# supply straps on M6 across the whole width, 5.4 um apart
foreach net {VDD VSS} use {POWER GROUND} offset {1.0 3.7} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + 0.3 < $height - 1.0} {set y [expr {$y + 5.4}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} { puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;" }
puts $lef "  END\nEND gsdf_part\n\nEND LIBRARY"
close $lef

# liberty: every input checked against the clock, every output launched by
# it, one view a corner with the slow estimate scaled
proc constraint {kind value} {
  return "        timing () {\n          related_pin : \"core_clk\" ;\n          timing_type : ${kind}_rising ;\n          rise_constraint (scalar) { values (\"$value\") ; }\n          fall_constraint (scalar) { values (\"$value\") ; }\n        }"
}
foreach {corner voltage temperature scale} {slow 0.63 100 1.0 typ 0.70 25 0.75 fast 0.77 0 0.6} {
  set lib [open $::env(TOP_STANDIN_DIR)/gsdf_part_$corner.lib w]
  puts $lib "library (gsdf_part_$corner) {
  comment : \"stand-in with estimated timing, not the partition's own view\" ;
  delay_model : table_lookup ;
  time_unit : \"1ns\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  leakage_power_unit : \"1uW\" ;
  capacitive_load_unit (1, pf) ;
  pulling_resistance_unit : \"1kohm\" ;
  nom_process : 1 ;
  nom_voltage : $voltage ;
  nom_temperature : $temperature ;
  operating_conditions ($corner) { process : 1 ; voltage : $voltage ; temperature : $temperature ; }
  default_operating_conditions : $corner ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;"
  foreach size [lsort -unique -integer [lmap {base info} $buses {lindex $info 1}]] {
    if {$size == 0} continue
    puts $lib "  type (bus$size) { base_type : array ; data_type : bit ; bit_width : $size ; bit_from : [expr {$size - 1}] ; bit_to : 0 ; downto : true ; }"
  }
  puts $lib "  cell (gsdf_part) {\n    area : [expr {$width * $height}] ;\n    dont_touch : true ;"
  puts $lib "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }\n    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"
  foreach base $order {
    lassign [dict get $buses $base] dir size
    set group [expr {$size ? "bus ($base)" : "pin ($base)"}]
    puts $lib "    $group {"
    if {$size} { puts $lib "      bus_type : bus$size ;" }
    puts $lib "      direction : $dir ;\n      related_power_pin : VDD ;\n      related_ground_pin : VSS ;"
    if {$base eq "core_clk"} {
      puts $lib "      clock : true ;\n      capacitance : 0.004 ;"
    } elseif {$dir eq "input"} {
      puts $lib "      capacitance : $input_cap ;\n[constraint setup [expr {$setup * $scale}]]\n[constraint hold [expr {$hold * $scale}]]"
    } else {
      puts $lib "      timing () {\n        related_pin : \"core_clk\" ;\n        timing_type : rising_edge ;"
      foreach table {cell_rise cell_fall} { puts $lib "        $table (scalar) { values (\"[expr {$clock_to_output * $scale}]\") ; }" }
      foreach table {rise_transition fall_transition} { puts $lib "        $table (scalar) { values (\"$output_slew\") ; }" }
      puts $lib "      }"
    }
    puts $lib "    }"
  }
  puts $lib "  }\n}"
  close $lib
}
