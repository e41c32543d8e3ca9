source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] insertion.tcl]
source [file join [file dirname [info script]] equalize.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
estimate_parasitics -placement

# the latest arrival of a clock at a pin, the slow corner's; read before the
# tree is edited, since OpenSTA reports pins of new or reconnected nets wrongly
# in this session
proc arrival {pin_name} {
  return [sta::time_sta_ui [get_property [get_pins $pin_name] arrival_max_rise]]
}

# a clock's tree nets from its port through the tree's buffers; clock gates
# end a branch
proc tree_nets {clock} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $nets
}

# a drop: a buffer midway between a tree net's driver and one clock pin, which
# it drives. New nets never share an instance's name: in a SPEF, net:node then
# reads as instance:pin, and the net loses its parasitics.
proc attach {net iterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set drop [odb::dbNet_create $block ${name}_net]
  $drop setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $drop
  $iterm connect $drop
  lassign [[driver_of $net] getAvgXY] found x y
  lassign [$iterm getAvgXY] found px py
  $buffer setLocation [expr {int(($x + $px) / 2)}] [expr {int(($y + $py) / 2)}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $buffer
}

# tree nets ranked by the estimated arrival of a drop from them at a pin:
# 20 ps for the buffer and 0.3 ps/um of wire
proc ranked {tree iterm target} {
  lassign [$iterm getAvgXY] found px py
  set ranked {}
  foreach item $tree {
    lassign $item net at x y
    if {[[driver_of $net] getInst] eq [$iterm getInst]} continue
    set guess [expr {$at + 20 + 0.3 * (abs($px - $x) + abs($py - $y)) / 1000.0}]
    lappend ranked [list [expr {abs($guess - $target)}] $net]
  }
  return [lmap item [lsort -real -index 0 $ranked] { lindex $item 1 }]
}


# core_clk's tree nets with the arrival and place of their drivers, read
# before any edit
set tree {}
foreach net [tree_nets core_clk] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found x y
  lappend tree [list $net [arrival [pin_name $driver]] $x $y]
}

# SRAM clock pins onto the leaf net of the nearest register below no clock
# gate, and on a net that feeds no gate: their load slows the net, and a gate
# behind a slow net sets the latest branch
foreach entry $::gsdf_macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_nets core_clk] {
    if {[lsearch -regexp [lmap sink [$net getITerms] { [[$sink getInst] getMaster] getName }] {^ICG}] >= 0} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock] || ![[[$sink getInst] getMaster] isSequential]} continue
      lassign [$sink getAvgXY] found sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
  }
  $iterm connect [lindex $best 1]
  puts [format "post_cts: %s/%s on %s, %.1f um away" $inst_name $pin_name [[lindex $best 1] getName] [expr {[lindex $best 0] / 1000.0}]]
}
set ::gsdf_macro_clock_pins {}
estimate_parasitics -placement

# the latest gate's registers' arrival, which all will share
set latest [lindex [register_arrivals core_clk] 1]

# partitions: each clock pin on the drop whose estimate comes nearest that
# arrival less the partition's insertion delay. The estimate leads: on run T5
# the routed drops came 60 to 110 ps early, so balance.tcl delays them after
# global route, where the wires are known
set target [expr {$latest - [insertion slow]}]
foreach entry $::gsdf_part_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [lindex [ranked $tree $iterm $target] 0]
  attach $net $iterm "${inst_name}_clock_drop"
  puts [format "post_cts: %s clock on a drop from %s, for %.1f ps at the slow corner" $inst_name [$net getName] $target]
}

foreach clock {core_clk ctrl_clk} {
  foreach pass {1 2 3} { equalize $clock $pass }
}
foreach corner {slow fast} {
  puts [format "post_cts: %s, mean register arrival %.1f ps, partition insertion %.1f ps" $corner \
    [mean_clock_arrival core_clk $corner] [insertion $corner]]
}

# ctrl_clk is core_clk divided outside with coincident rising edges, so the
# control registers are clocked with the core's: buffers at the ctrl_clk port
# delay its tree to the core tree's mean arrival at the slow corner
set target [mean_clock_arrival core_clk slow]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port [$block findBTerm ctrl_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set chain 0
while {[set late [expr {$target - [mean_clock_arrival ctrl_clk slow]}]] > 0} {
  set net [$port getNet]
  set delayed [odb::dbNet_create $block "ctrl_clk_delay_${chain}_net"]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  set buffer [odb::dbInst_create $block $chain_master "ctrl_clk_delay_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 2000 - 270 * ($chain % 4)}]
  $buffer setPlacementStatus PLACED
  incr chain
  estimate_parasitics -placement
  # stop at the buffer that brings ctrl_clk nearest the target
  set now [mean_clock_arrival ctrl_clk slow]
  if {$now > $target && $now - $target > $late} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    foreach iterm [$delayed getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $delayed
    incr chain -1
    estimate_parasitics -placement
    break
  }
  if {$chain > 40} { error "post_cts: ctrl_clk still [format %.1f $late] ps early after 40 buffers" }
}
foreach corner {slow fast} {
  puts [format "post_cts: mean clock arrival at %s, core_clk %.1f ps, ctrl_clk %.1f ps, %d delay buffers" \
    $corner [mean_clock_arrival core_clk $corner] [mean_clock_arrival ctrl_clk $corner] $chain]
}

# the SDC again with the tree's mean arrival, then timing repair
source [file join [file dirname [info script]] .. common post_cts.tcl]
