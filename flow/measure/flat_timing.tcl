set script [info script]
source [file join [file dirname $script] common.tcl]
source [file join [file dirname $script] budgets.tcl]

set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set checks [expr {$corner eq "ss" ? {max min} : {min}}]
set check_name {max setup min hold}

# the worst path that the search arguments find, as {slack startpoint endpoint}; path objects
# last only until the next search, so names are kept
proc worst_path {check args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# times at a level's ports, in ps from the mean early or late clock arrival at its registers:
# arrival at the pins that each input drives, and required time at each output's driver, by
# pin name within the level: {input|output port max min}, empty where untimed. The timer finds
# required times only on request.
proc port_times {prefix checks} {
  lassign [level_clock [clock_arrivals] [expr {$prefix eq "" ? "top" : $prefix}]] early late
  set skip [expr {$prefix eq "" ? 0 : [string length $prefix] + 1}]
  set times {}
  foreach port [level_ports $prefix input] {
    set port_name [string range [get_full_name $port] $skip end]
    foreach load [net_pins $port input] {
      set arrival_max {}
      set arrival_min {}
      foreach edge {rise fall} {
        set value [get_property $load arrival_max_$edge]
        if {"max" in $checks && $value > -1e20} { lappend arrival_max [expr {$value - $late}] }
        set value [get_property $load arrival_min_$edge]
        if {$value < 1e20} { lappend arrival_min [expr {$value - $early}] }
      }
      dict set times [string range [get_full_name $load] $skip end] [list input $port_name \
        [expr {[llength $arrival_max] ? [tcl::mathfunc::max {*}$arrival_max] : ""}] \
        [expr {[llength $arrival_min] ? [tcl::mathfunc::min {*}$arrival_min] : ""}]]
    }
  }
  sta::find_requireds
  foreach port [level_ports $prefix output] {
    set port_name [string range [get_full_name $port] $skip end]
    set driver [net_pins $port output]
    if {[llength $driver] != 1} { error "[get_full_name $port] has [llength $driver] drivers" }
    set required {max {} min {}}
    foreach check $checks {
      set path [sta::vertex_worst_slack_path [lindex [$driver vertices] 0] $check]
      if {$path eq "NULL"} continue
      set time [ps [$path required]]
      if {abs($time) > 1e20} continue
      dict set required $check [expr {$time - ($check eq "max" ? $late : $early)}]
    }
    dict set times [string range [get_full_name $driver] $skip end] [list output $port_name {*}[dict values $required]]
  }
  return $times
}

# the delays that the constraints set on each port, in ps by port name: {max delay min delay}
proc port_delays {files} {
  set ::port_delays {}
  foreach kind {input output} {
    rename ::set_${kind}_delay ::recorded_set_${kind}_delay
    proc ::set_${kind}_delay {args} [format {
      record_port_delay $args
      uplevel 1 [list ::recorded_set_%s_delay {*}$args]
    } $kind]
  }
  set status [catch {read_constraints $files} message options]
  foreach kind {input output} {
    rename ::set_${kind}_delay {}
    rename ::recorded_set_${kind}_delay ::set_${kind}_delay
  }
  if {$status} { return -options $options $message }
  return $::port_delays
}

# the sides, delay and ports of one set_input_delay or set_output_delay
proc record_port_delay {words} {
  set sides {}
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    # a negative delay is a value, not an option
    if {[string is double -strict $word]} {
      lappend values $word
      continue
    }
    switch -glob -- $word {
      -clock - -reference_pin { incr index }
      -max - -min { lappend sides [string range $word 1 end] }
      -* {}
      default { lappend values $word }
    }
  }
  lassign $values delay objects
  foreach object $objects {
    foreach side [expr {[llength $sides] ? $sides : {max min}}] {
      dict set ::port_delays [get_full_name $object] $side $delay
    }
  }
}

# the group of each partition port, by port name; every port must be in exactly one group, every
# group must hold a port, and the table's figures must be those that the constraints set. The
# table's brackets stand for themselves.
proc port_groups {budgets mode constrained} {
  set group_of {}
  foreach direction {input output} {
    foreach port [level_ports "" $direction] {
      set name [get_full_name $port]
      set found {}
      foreach group $budgets {
        foreach pattern [dict get $group ports] {
          if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            lappend found $group
            break
          }
        }
      }
      if {[llength $found] != 1} {
        error "port $name is in [llength $found] groups of the budget table, one expected"
      }
      set group [lindex $found 0]
      foreach side {max min} {
        set table [dict get $group $mode $side]
        if {![dict exists $constrained $name $side]} {
          error "the partition's constraints set no $side delay on $name"
        }
        set constraint [dict get $constrained $name $side]
        if {$constraint != $table} {
          error "the budget table gives $table ps $side for $name in $mode, the partition's constraints $constraint ps"
        }
      }
      dict set group_of $name [dict get $group name]
    }
  }
  foreach group $budgets {
    if {[dict get $group name] ni [dict values $group_of]} {
      error "group '[dict get $group name]' of the budget table holds no port"
    }
  }
  return $group_of
}

# port names with their bits gathered into ranges, e.g. op_pose[4:0]
proc bus_names {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } else {
      dict set bits $name {}
    }
  }
  set found {}
  dict for {base indices} $bits {
    if {![llength $indices]} {
      lappend found $base
      continue
    }
    set ranges {}
    set indices [lsort -integer -decreasing -unique $indices]
    set high [lindex $indices 0]
    set low $high
    foreach bit [lrange $indices 1 end] {
      if {$bit == $low - 1} {
        set low $bit
        continue
      }
      lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
      set high $bit
      set low $bit
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    lappend found "$base\[[join $ranges ,]\]"
  }
  return [join $found " "]
}

# where the value at a pin goes in this mode: {kind count}, and the endpoints that load it. A
# constant pin goes nowhere; otherwise each endpoint it reaches is a top port, an unconnected
# output, an input that the constant SE of its cell deselects (SI while SE is 0, the data or
# clock-gate enable while SE is 1), or an input that loads the value.
proc pin_reach {pin} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} { return [list [list "pins held at $value" 1] {}] }
  set kinds {}
  set loads {}
  foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
    if {[get_property $end is_port]} {
      dict incr kinds "top ports"
      continue
    }
    if {[get_property $end direction] eq "output"} {
      dict incr kinds "unconnected outputs"
      continue
    }
    set name [get_property $end lib_pin_name]
    set enable [get_pins -quiet [get_full_name [$end instance]]/SE]
    set enable_value [expr {[llength $enable] ? [sta::pin_sim_logic_value $enable] : "none"}]
    if {$name eq "SI" && $enable_value eq "0"} {
      dict incr kinds "SI pins with SE at 0"
    } elseif {$name ni {SI SE} && $enable_value eq "1"} {
      dict incr kinds "$name pins with SE at 1"
    } else {
      dict incr kinds "$name pins that load it"
      lappend loads [get_full_name $end]
    }
  }
  return [list $kinds $loads]
}

# where the values at some ports of an instance go, summed over the ports: {kind count}, and
# {port endpoint} of each endpoint that loads a value
proc reach {partition ports} {
  set kinds {}
  set loads {}
  foreach port $ports {
    set pin [get_pins $partition/$port]
    foreach source [net_pins $pin [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]] {
      lassign [pin_reach $source] pin_kinds pin_loads
      dict for {kind count} $pin_kinds { dict incr kinds $kind $count }
      foreach load $pin_loads { lappend loads [list $partition/$port $load] }
    }
  }
  return [list $kinds $loads]
}

proc describe_reach {kinds} {
  if {![dict size $kinds]} { return "nowhere" }
  return [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] {, }]
}

# a pin's property in ps, or "" where the timer has no finite value (a check without a clock,
# a pin that no path reaches)
proc finite {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# the largest (max) or smallest (min) finite rise or fall value of a pin property over some pins
proc extreme {side property pins} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [finite $pin ${property}_$edge]
      if {$value ne ""} { lappend values $value }
    }
  }
  if {![llength $values]} { error "no finite $property at [get_full_name [lindex $pins 0]] or [llength $pins] pins with it" }
  return [tcl::mathfunc::$side {*}$values]
}

# the buffers and inverters of the top's scan_en tree, from the port on: their number and the
# largest number of them between the port and a load
proc scan_enable_tree {port} {
  set cells 0
  set depth 0
  set drivers [list $port]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set loads [expr {$driver eq $port ? [net_pins $port input] :
        [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]}]
      foreach load $loads {
        if {[get_property $load is_hierarchical]} continue
        set cell [get_property [$load instance] liberty_cell]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        lappend next {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
      }
    }
    if {![llength $next]} break
    incr cells [llength $next]
    incr depth
    set drivers $next
  }
  return [list $cells $depth]
}

# scan_en in shift, from the top's port to the endpoints of each level: their number by pin,
# worst slack and slew there, and in each partition instance the arrival at the cells behind
# its pin, in ps from the mean early or late clock arrival at the instance's registers. It
# fails where scan_en is held, where a slack is negative, or where an endpoint has no clock.
proc time_scan_enable {} {
  set port [get_ports scan_en]
  set value [sta::pin_sim_logic_value [lindex [net_pins $port input] 0]]
  if {$value in {0 1}} {
    fail "scan_en is held at $value in shift, so its change between shift and capture is timed nowhere"
    return
  }
  set ends {}
  foreach end [get_fanout -from $port -endpoints_only -flat -trace_arcs timing] {
    dict lappend ends [level_of [get_full_name $end]] $end
  }
  set arrivals [clock_arrivals]
  lassign [scan_enable_tree $port] cells depth
  say "\nscan_en in shift, free in the constraints: endpoints by level, worst slack and slew there, and each\
    partition's arrival behind its pin from the mean clock arrival at its registers"
  say [format "top's tree: %d buffers and inverters, up to %d between the port and a load; slew at the port's\
    loads up to %.1f ps" $cells $depth [extreme max slew_max [lmap pin [net_pins $port input] {
      if {[get_property $pin is_hierarchical]} continue; set pin }]]]
  foreach level [concat top $::partitions] {
    if {![dict exists $ends $level]} {
      fail "scan_en reaches no endpoint in $level"
      continue
    }
    set pins [dict get $ends $level]
    set names {}
    foreach pin $pins { dict incr names [get_property $pin lib_pin_name] }
    set line [format "%-8s %s" $level [join [lmap {name count} $names { format "%d %s" $count $name }] {, }]]
    foreach check $::checks {
      set name [dict get $::check_name $check]
      set unclocked {}
      set worst {}
      foreach pin $pins {
        set slack [finite $pin slack_$check]
        if {$slack eq ""} {
          lappend unclocked [get_full_name $pin]
        } elseif {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name $pin]]
        }
      }
      if {[llength $unclocked]} {
        fail [format "%d of %d scan_en endpoints in %s have no %s check in shift, e.g. %s" [llength $unclocked] \
          [llength $pins] $level $name [join [lrange $unclocked 0 2] {, }]]
      }
      if {$worst eq ""} continue
      append line [format ", %s %.1f ps at %s" $name {*}$worst]
      if {[lindex $worst 0] < 0} { fail [format "scan_en %s slack in %s is negative, %.1f ps at %s" $name $level {*}$worst] }
    }
    append line [format ", slew up to %.1f ps" [extreme max slew_max $pins]]
    if {$level ne "top"} {
      lassign [level_clock $arrivals $level] early late
      set loads [net_pins [get_pins $level/scan_en] input]
      append line [format "; behind the pin: slew up to %.1f ps" [extreme max slew_max $loads]]
      if {"max" in $::checks} {
        append line [format ", arrival late %.1f ps" [expr {[extreme max arrival_max $loads] - $late}]]
      }
      append line [format ", early %.1f ps" [expr {[extreme min arrival_min $loads] - $early}]]
    }
    say $line
  }
}

# the worst equivalent external delay of each port of one instance against its group's budget
proc judge_partition {partition times} {
  set figures {}
  dict for {name values} $times {
    lassign $values direction port flat_max flat_min
    if {![dict exists $::allowed $name]} { error "$partition/$name has no counterpart in the partition alone" }
    lassign [dict get $::allowed $name] - - alone_max alone_min
    if {($flat_max ne "" && $alone_max eq "") || ($flat_min ne "" && $alone_min eq "")} {
      error "$partition/$name is timed flat but not in the partition alone"
    }
    set group [dict get $::group_table [dict get $::group_of $port]]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    foreach {check flat alone} [list max $flat_max $alone_max min $flat_min $alone_min] {
      if {$flat eq ""} continue
      set delay [expr {[dict get $group $::mode $check] + $sign * ($flat - $alone)}]
      if {[dict exists $figures $port $check]} { set delay [tcl::mathfunc::$check $delay [dict get $figures $port $check]] }
      dict set figures $port $check $delay
    }
  }
  # every port's figures, for the top's budget round (flow/eco/budget.tcl), when asked for
  if {$::port_figures ne ""} {
    dict for {port values} $figures {
      set group [dict get $::group_table [dict get $::group_of $port]]
      set judged [expr {[dict get $group $::mode judged] eq "yes" ? "judged" : "not"}]
      dict for {check delay} $values {
        puts $::port_figures [join [list $partition $port $check [format %.3f $delay] [dict get $group $::mode $check] $judged] \t]
      }
    }
  }

  foreach group $::budgets {
    set group_name [dict get $group name]
    set ports [lmap {port name} $::group_of { if {$name ne $group_name} continue; set port }]
    set judgement [dict get $group $::mode judged]
    set timed [lmap port $ports { if {![dict exists $figures $port]} continue; set port }]
    set untimed [lmap port $ports { if {[dict exists $figures $port]} continue; set port }]
    if {$judgement eq "yes"} {
      foreach check $::checks {
        set budget [dict get $group $::mode $check]
        set rows [lmap port $timed { if {![dict exists $figures $port $check]} continue; list $port [dict get $figures $port $check] }]
        if {![llength $rows]} continue
        set rows [lsort -real -index 1 [expr {$check eq "max" ? "-decreasing" : "-increasing"}] $rows]
        set outside [lmap row $rows {
          if {$check eq "max" ? [lindex $row 1] <= $budget : [lindex $row 1] >= $budget} continue
          set row
        }]
        lassign [lindex $rows 0] port delay
        say [format "%-8s %-26s %s %8.1f ps at %-20s budget %s ps, %d of %d ports outside" $partition $group_name $check \
          $delay $port $budget [llength $outside] [llength $rows]]
        if {[llength $outside]} {
          fail [format "%s %s %s %.1f ps at %s is %s %s ps (%d of %d ports)" $partition $group_name $check $delay $port \
            [expr {$check eq "max" ? "above" : "below"}] $budget [llength $outside] [llength $rows]]
          say "  outside: [join [lmap row [lrange $outside 0 9] { format {%s %.1f} {*}$row }] {, }][expr {[llength $outside] > 10 ? ", ..." : ""}]"
        }
      }
      # ports that nothing times are fine only where their values reach nothing that reads them
      if {[llength $untimed]} {
        lassign [reach $partition $untimed] kinds loads
        say [format "%-8s %-26s untimed here: %s" $partition $group_name [bus_names $untimed]]
        say "  where their values go: [describe_reach $kinds]"
        if {[llength $loads] || [dict exists $kinds "top ports"]} {
          fail "$partition $group_name untimed in $::mode, yet read ([describe_reach $kinds]): [bus_names $untimed]"
        }
      }
      continue
    }

    # a group not judged in this mode: its ports by name, their figures for the record, and what
    # their values reach
    say [format "%-8s %-26s not judged in %s: %s" $partition $group_name $::mode $judgement]
    say "  ports: [bus_names $ports]"
    foreach check $::checks {
      set rows [lmap port $timed { if {![dict exists $figures $port $check]} continue; list $port [dict get $figures $port $check] }]
      if {![llength $rows]} continue
      lassign [lindex [lsort -real -index 1 [expr {$check eq "max" ? "-decreasing" : "-increasing"}] $rows] 0] port delay
      say [format "  for the record: %s %.1f ps at %s against %s ps" $check $delay $port [dict get $group $::mode $check]]
    }
    lassign [reach $partition $ports] kinds loads
    say "  where their values go: [describe_reach $kinds]"
    if {[llength $loads]} {
      lassign [lindex $loads 0] pin end
      error "$pin reaches $end, which loads its value in $::mode, where the budget table does not judge its group"
    }
  }
}

measure "flat timing $mode $corner" {
  source [file join [file dirname $::script] flat_load.tcl]
  set budgets [read_budgets [require_file $::env(MEASURE_BUDGETS)]]
  set group_table [dict create]
  foreach group $budgets { dict set group_table [dict get $group name] $group }

  # the partition alone, under its own constraints, gives the times at its ports that the
  # budgets allow. Flat times no worse than those keep each port within its budget; the
  # difference is the delay inside the partition between its pins and the points measured.
  link_netlists gsdf_part
  if {$::env(MEASURE_PARASITICS) eq "spef"} {
    read_spef [require_file $::env(MEASURE_PART_SPEF)]
    check_annotation
  }
  set constrained [port_delays $::env(MEASURE_PART_SDC)]
  say "partition alone under [join $::env(MEASURE_PART_SDC) {, }]"
  check_clocks gsdf_part
  set group_of [port_groups $budgets $mode $constrained]
  say "budget table $::env(MEASURE_BUDGETS): [llength $budgets] groups, [dict size $group_of] ports, each with the\
    figures that the partition's constraints set"
  set allowed [port_times "" $checks]

  load_flat
  check_clocks top

  # slack of the whole design
  foreach check $checks {
    set wns [ps [sta::worst_slack_cmd $check]]
    set tns [ps [sta::total_negative_slack_cmd $check]]
    say [format "%s WNS %.1f ps, TNS %.1f ps" [dict get $check_name $check] $wns $tns]
    if {$wns < 0} { fail "[dict get $check_name $check] slack is negative" }
  }

  # the shift constraints leave scan_en free, so that its change between shift and capture is
  # timed. The partition's shift constraints and the budget table's shift rows take the shift
  # cycles, with scan_en at 1, so the check holds it there once it has been timed
  if {$mode eq "shift"} {
    time_scan_enable
    set_case_analysis 1 [get_ports scan_en]
    say "scan_en held at 1 from here on, as the partition's shift constraints and the budget table's shift\
      rows take it"
  }

  # worst paths inside each partition instance, from its registers to its registers, to compare
  # with the partition's own sign-off, and worst paths into and out of it
  set registers {}
  dict for {pin values} [clock_arrivals] {
    dict lappend registers [lindex $values 1] [get_cells [file dirname $pin]]
  }
  say "\nworst paths of each partition instance (slack, startpoint, endpoint)"
  set worst {}
  foreach check $checks {
    foreach partition $partitions {
      set inside [dict get $registers $partition]
      foreach direction {inside input output} {
        set path [expr {$direction eq "inside" ? [worst_path $check -from $inside -to $inside] :
          [worst_path $check -through [level_ports $partition $direction]]}]
        if {$path eq ""} {
          say [format "%-5s %-8s %-6s no path" [dict get $check_name $check] $partition $direction]
          continue
        }
        say [format "%-5s %-8s %-6s %8.1f ps  %s -> %s" [dict get $check_name $check] $partition $direction {*}$path]
        if {$direction eq "inside"} continue
        if {![dict exists $worst $check] || [lindex $path 0] < [lindex [dict get $worst $check] 0]} {
          dict set worst $check $path
        }
      }
    }
  }
  dict for {check path} $worst {
    sta::redirect_string_begin
    report_checks -path_delay $check -through [pin_or_port [lindex $path 1]] -to [pin_or_port [lindex $path 2]] \
      -format full_clock_expanded -digits 1
    say "\nworst [dict get $check_name $check] path across a partition boundary\n[sta::redirect_string_end]"
  }

  # budgets: each port's equivalent external delay, the budget moved by how much later (inputs)
  # or earlier (outputs) the flat design needs it than the partition alone, worst port of each group
  say "\npartition port budgets in $mode: equivalent external delay in ps from the mean clock arrival at\
    each instance's registers, worst port of each group, and the ports outside the group's budget"
  set ::port_figures ""
  if {[info exists ::env(MEASURE_PORT_FIGURES)] && $::env(MEASURE_PORT_FIGURES) ne ""} {
    set ::port_figures [open $::env(MEASURE_PORT_FIGURES) w]
    puts $::port_figures "# [file tail $::script]: each port's equivalent external delay in ps, mode $mode, corner $corner\n#\
      instance, port, check, figure, budget, judged or not"
  }
  foreach partition $partitions {
    judge_partition $partition [port_times $partition $checks]
  }
  if {$::port_figures ne ""} {
    puts $::port_figures "# complete"
    close $::port_figures
  }
}
