# the partition's slow Liberty view with every port that the budget table judges in func held to
# its budget, for the top's timing ECO. The abstract times a port by the partition's own paths,
# so the top may spend the slack inside the partition and break the budget that the flat check
# holds it to: on run T13, window inputs reached 331.5 ps against 300 ps with 330 ps of slack.
# Here an input's setup constraint is raised so that the data must reach the pin no later than
# the partition alone is given it under its constraints, and an output's clock-to-output delay
# is raised to the time by which the partition alone must deliver it. Neither is lowered.
# env: MEASURE_PART_NETLIST, MEASURE_PART_SPEF, MEASURE_PART_SDC, MEASURE_BUDGETS, MEASURE_LIBS,
# MEASURE_VIEW_IN (the abstract's slow view), MEASURE_VIEW_OUT, and those of common.tcl
set script [info script]
source [file join [file dirname $script] common.tcl]
source [file join [file dirname $script] budgets.tcl]

# time at the port of the worst path of one edge through it: arrival at an input as reports
# show it, at the first load, so with its driving cell's delay; required time at an output
proc port_time {port edge kind} {
  set direction [expr {$kind eq "required" ? "to" : "from"}]
  set paths [find_timing_paths -${edge}_$direction $port -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "no $edge path $direction [get_full_name $port]" }
  set path [lindex $paths 0]
  set points [get_property $path points]
  if {$kind eq "required"} {
    return [expr {[get_property [lindex $points end] arrival] + [get_property $path slack]}]
  }
  if {[get_property [lindex $points 0] pin] ne [sta::get_port_pin $port] || [llength $points] < 2} {
    error "the path from [get_full_name $port] does not start at its pin"
  }
  return [get_property [lindex $points 1] arrival]
}

# each value of a list attribute of one group in the text raised to at least a floor
proc raise_values {text attribute floor} {
  set pattern [format {%s\([^)]*\) \{[^\}]*values\("([^"]*)"\)} $attribute]
  if {![regexp -indices $pattern $text -> range]} {
    error "no $attribute values"
  }
  lassign $range first last
  set values [lmap value [split [string range $text $first $last] ,] {
    format %.5f [expr {max([string trim $value], $floor)}]
  }]
  return [string replace $text $first $last [join $values ,]]
}

measure "budget view" {
  source [file join [file dirname $::script] flat_load.tcl]
  read_verilog [require_file $::env(MEASURE_PART_NETLIST)]
  link_design gsdf_part
  read_spef [require_file $::env(MEASURE_PART_SPEF)]
  check_annotation

  # the setup uncertainty, which the top's check takes again
  set ::uncertainty ""
  rename ::set_clock_uncertainty ::recorded_set_clock_uncertainty
  proc ::set_clock_uncertainty {args} {
    if {[lindex $args 0] eq "-setup"} { set ::uncertainty [lindex $args 1] }
    uplevel 1 [list ::recorded_set_clock_uncertainty {*}$args]
  }
  read_constraints $::env(MEASURE_PART_SDC)
  rename ::set_clock_uncertainty {}
  rename ::recorded_set_clock_uncertainty ::set_clock_uncertainty
  if {$::uncertainty eq ""} { error "the partition's constraints set no setup uncertainty" }
  set clock [get_clocks core_clk]
  set period [get_property $clock period]
  say "partition alone under $::env(MEASURE_PART_SDC): period $period ps, setup uncertainty $::uncertainty ps"

  # the top's constraints derate the view's arcs as cells, so a raised delay is set that much lower
  set derate 1.05

  set channel [open [require_file $::env(MEASURE_VIEW_IN)]]
  set text [read $channel]
  close $channel
  set budgets [read_budgets [require_file $::env(MEASURE_BUDGETS)]]
  set raised 0
  set judged 0
  set unused 0
  foreach group $budgets {
    if {[dict get $group func judged] ne "yes"} continue
    foreach pattern [dict get $group ports] {
      foreach port [get_ports -quiet $pattern] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        incr judged

        # the pin's group in the view: from its header to the next pin's
        set first [string first "pin(\"$name\") \{" $text]
        if {$first < 0} { error "no pin $name in $::env(MEASURE_VIEW_IN)" }
        set last [string first "\n    pin(" $text [expr {$first + 1}]]
        if {$last < 0} { set last [string first "\n  \}" $text $first] }
        set block [string range $text $first [expr {$last - 1}]]

        # an input that reaches no register, as unused operand bits, has no constraint to raise
        if {$direction eq "input" && ![llength [find_timing_paths -from $port -path_delay max]]} {
          incr unused
          continue
        }
        if {$direction eq "input"} {
          if {![regexp -indices {timing_type : setup_rising;.*?\n      \}} $block setup]} {
            error "no setup constraint on $name in $::env(MEASURE_VIEW_IN)"
          }
          lassign $setup from to
          set check [string range $block $from $to]
          foreach edge {rise fall} {
            set floor [expr {$period - $::uncertainty - [port_time $port $edge arrival]}]
            set check [raise_values $check ${edge}_constraint $floor]
          }
          set block [string replace $block $from $to $check]
        } else {
          set floor [expr {[port_time $port rise required] / $derate}]
          foreach attribute {cell_rise cell_fall} {
            set block [raise_values $block $attribute $floor]
          }
        }
        if {$block ne [string range $text $first [expr {$last - 1}]]} { incr raised }
        set text [string replace $text $first [expr {$last - 1}] $block]
      }
    }
  }
  if {!$judged} { error "the budget table judges no port in func" }
  set channel [open $::env(MEASURE_VIEW_OUT) w]
  puts -nonewline $channel $text
  close $channel
  say "budget view $::env(MEASURE_VIEW_OUT): $raised of $judged judged ports held to their budget,\
    $unused inputs that reach no register left as they were"
}
