# The registers' clock branches levelled by buffer chains, on whatever
# parasitics the session has: the clock-tree step's estimate (post_cts.tcl)
# and the global route's (balance.tcl). Sourced by both.
source /opt/signoff/sdc.tcl

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
# a chain of buffers, one master a stage, between a net and some of its
# loads, all at (x, y); new nets never share an instance's name
proc buffer_chain {net iterms masters name x y} {
  set block [ord::get_db_block]
  set input $net
  set stage 0
  foreach master $masters {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_$stage"]
    set output [odb::dbNet_create $block "${name}_${stage}_net"]
    # odb returns NULL for a name that exists
    if {$buffer eq "NULL" || $output eq "NULL"} { error "buffer_chain: ${name}_$stage or its net exists already" }
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
    incr stage
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
}

# a chain of buffers between a net and some of its loads, placed at the
# loads' centre
proc delay_loads {net iterms count name} {
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  # the last stage drives the registers and any SRAM clock pin: on run T5 a BUFx4 there
  # gave 250 ps of slew into two SRAMs and ten registers, and on run T6 a BUFx12 still
  # gave 64.2 ps at TT against 60 ps
  set last BUFx12_ASAP7_75t_L
  foreach iterm $iterms {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} { set last BUFx24_ASAP7_75t_L }
  }
  set masters [lrepeat [expr {$count - 1}] BUFx4_ASAP7_75t_R]
  lappend masters $last
  buffer_chain $net $iterms $masters $name $x $y
}

# each register clock pin's arrival at the slow corner, each clock gate's
# pin given its registers' mean, and the latest gate's mean
proc register_arrivals {clock} {
  sta::worst_slack_cmd max
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set times {}
  set branches {}
  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    set time [sta::time_sta_ui [dict get $corners slow]]
    dict set times [pin_name $iterm] $time
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      if {[regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        dict lappend branches [[$driver getInst] getName]/CLK $time
        break
      }
      # a driver without an input A (a register or a macro) ends the walk
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set latest 0
  dict for {pin values} $branches {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set times $pin $mean
    set latest [expr {max($latest, $mean)}]
  }
  return [list $times $latest]
}

# buffers that bring a set of pins to the target: 38 ps each at the slow
# corner, as measured on this tree, rounded towards fewer so that a later pass
# adds what is missing
proc stages {pins times target} {
  if {![llength $pins]} { return 0 }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { dict get $times $pin }]] / [llength $pins]}]
  return [expr {int(floor(($target - $mean) / 38.0 + 0.3))}]
}

# registers are delayed to the latest clock gate's registers. The tree builder
# puts each clock gate at the depth of the registers, so a gate's own delay and
# subtree make its registers 100 to 160 ps later than the others. A chain goes
# at the root of each subtree that feeds no gate, ahead of the registers on a
# net that also feeds a gate, and ahead of each earlier gate. The parasitics
# are estimated again afterwards by the given estimate, or by the caller if
# it is empty. Returns the buffers added.
proc equalize {clock pass {estimate -placement}} {
  set block [ord::get_db_block]
  lassign [register_arrivals $clock] times target
  if {$target == 0} { return 0 }

  # depth first from the port: which nets feed a gate, and the registers below each
  set order {}
  set queue [list [[$block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend order $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^BUF} $master]} continue
      set child [[[$iterm getInst] findITerm Y] getNet]
      if {$child ne "NULL"} { lappend queue $child }
    }
  }
  set feeds_gate {}
  set below {}
  foreach net [lreverse $order] {
    set gate 0
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set gate 1
      } elseif {[regexp {^BUF} $master]} {
        set child [[$inst findITerm Y] getNet]
        if {$child eq "NULL"} continue
        if {[dict get $feeds_gate $child]} { set gate 1 }
        lappend pins {*}[dict get $below $child]
      } elseif {[dict exists $times [pin_name $iterm]]} {
        lappend pins [pin_name $iterm]
      }
    }
    dict set feeds_gate $net $gate
    dict set below $net $pins
  }

  set chains 0
  set buffers 0
  foreach net $order {
    if {![dict get $feeds_gate $net]} continue
    set registers {}
    set srams {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set child [[$inst findITerm Y] getNet]
        if {$child eq "NULL" || [dict get $feeds_gate $child]} continue
        set count [stages [dict get $below $child] $times $target]
        if {$count < 1} continue
        set loads [lmap iterm [$child getITerms] {
          if {[$iterm isOutputSignal] || [string match *_clock_drop [[$iterm getInst] getName]]} continue
          set iterm
        }]
        delay_loads $child $loads $count \
          "${clock}_balance_${pass}_$chains"
        incr chains
        incr buffers $count
      } elseif {[regexp {^ICG} $master]} {
        set count [stages [list [pin_name $iterm]] $times $target]
        if {$count < 1} continue
        delay_loads $net [list $iterm] $count "${clock}_balance_${pass}_$chains"
        incr chains
        incr buffers $count
      } elseif {[dict exists $times [pin_name $iterm]]} {
        lappend registers $iterm
      } elseif {[string match fakeram* $master]} {
        lappend srams $iterm
      }
    }
    set count [stages [lmap iterm $registers { pin_name $iterm }] $times $target]
    if {$count >= 1} {
      delay_loads $net [concat $registers $srams] $count "${clock}_balance_${pass}_$chains"
      incr chains
      incr buffers $count
    }
  }
  if {[llength $estimate]} {
    estimate_parasitics {*}$estimate
    puts [format "equalize: %s pass %s, latest gate's registers at %.1f ps, %d chains of %d buffers, mean now %.1f ps" \
      $clock $pass $target $chains $buffers [mean_clock_arrival $clock slow]]
  } else {
    puts [format "equalize: %s pass %s, latest gate's registers at %.1f ps, %d chains of %d buffers" \
      $clock $pass $target $chains $buffers]
  }
  return $buffers
}
