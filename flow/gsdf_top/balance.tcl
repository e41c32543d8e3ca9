# The partitions' clock drops and ctrl_clk's delay chain, set on global-route
# parasitics. The clock-tree step places them by estimate: on the routed run T5
# its drops left the partitions' registers 60 to 110 ps before the top's and
# ctrl_clk 63 ps before core_clk, at the slow corner. Here each is measured and
# delayed by whole buffers until it comes within half a buffer of its target:
#  - a partition's clock pin at the top registers' mean arrival less the
#    partition's insertion delay, plus GSDF_DROP_LAG_PS (the partition's inputs
#    from the band had less slack than its outputs on T5);
#  - ctrl_clk's registers at core_clk's mean arrival, for the synchronous crossings.
# Buffers are only added, never removed, so the clock-tree step's estimates lead.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] insertion.tcl]
source [file join [file dirname [info script]] equalize.tcl]

namespace eval balance {
  # a BUFx4 stage at the slow corner: 38 ps on T5's routed drops (three gave 116 ps)
  variable stage_ps 38.0
  variable master BUFx4_ASAP7_75t_R
  variable lag [expr {[info exists ::env(GSDF_DROP_LAG_PS)] ? $::env(GSDF_DROP_LAG_PS) : 0.0}]

  proc ps {value} { return [sta::time_sta_ui $value] }

  # the latest arrival of core_clk's rising edge at a pin, at the slow corner
  proc pin_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival core_clk slow]} { error "balance: no core_clk arrival at $pin_name" }
    return [ps [dict get $arrival core_clk slow]]
  }

  # whole buffers for a delay, rounded to the nearest. Rounded towards fewer,
  # run T11's drops ended 2 to 33 ps before their target at sign-off.
  proc count {late} {
    variable stage_ps
    return [expr {max(0, int(floor($late / $stage_ps + 0.5)))}]
  }

  # a chain of buffers between a net and all its loads, at (x, y)
  proc chain {net count name x y} {
    variable master
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    ::buffer_chain $net $loads [lrepeat $count $master] $name $x $y
  }

  proc step {round {apply 1}} {
    variable lag
    set block [ord::get_db_block]
    set core [mean_clock_arrival core_clk slow]
    set ctrl [mean_clock_arrival ctrl_clk slow]
    set target [expr {$core - [insertion slow] + $lag}]
    set added 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "gsdf_part"} continue
      set name [$inst getName]
      set iterm [$inst findITerm core_clk]
      set at [pin_arrival $name/core_clk]
      set n [count [expr {$target - $at}]]
      puts [format "balance: round %s, %s/core_clk at %.1f ps for %.1f ps, %d buffers" $round $name $at $target $n]
      if {$n == 0} continue
      # the chain goes just above the partition's clock pin, between the drop and the pin
      set feed [$iterm getNet]
      if {[llength [$feed getITerms]] != 2} { error "balance: [$feed getName] feeds more than $name/core_clk" }
      lassign [$iterm getAvgXY] found x y
      if {$apply} { chain $feed $n "${name}_clock_lag_$round" $x [expr {$y + [ord::microns_to_dbu 2]}] }
      if {$apply} { incr added $n }
    }
    set n [count [expr {$core - $ctrl}]]
    puts [format "balance: round %s, ctrl_clk mean %.1f ps, core_clk mean %.1f ps, %d buffers" $round $ctrl $core $n]
    if {$n > 0 && $apply} {
      set port [$block findBTerm ctrl_clk]
      set box [[lindex [$port getBPins] 0] getBBox]
      set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [ord::microns_to_dbu 2])}]
      chain [$port getNet] $n "ctrl_clk_lag_${round}" $x [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 3]}]
      incr added $n
    }
    return $added
  }

  # the registers' branches levelled again on the route's parasitics, before
  # the drops. The clock-tree step levels them on an estimate that puts clock
  # wires on M5; on run T6's global route the registers then spread over
  # 447-545 ps against 428-463 ps by that estimate (a few tree nets routed
  # two to four times their span), and on run T8 the gated pose-capture
  # branch came 100 ps after the others, which the hold repair answered
  # with 2,863 buffers
  # tag names the buffers and nets that a call adds: a second call under the
  # same tag makes names that exist, and odb then returns NULL
  proc registers {tag} {
    for {set pass 1} {$pass <= 3} {incr pass} {
      global_route -start_incremental
      set added 0
      foreach clock {core_clk ctrl_clk} { incr added [::equalize $clock $tag$pass {}] }
      if {$added} { detailed_placement }
      global_route -end_incremental
      estimate_parasitics -global_routing
      if {!$added} break
    }
    foreach clock {core_clk ctrl_clk} {
      lassign [::register_arrivals $clock] times latest
      set values [dict values $times]
      puts [format "balance: %s registers at %.1f-%.1f ps, mean %.1f ps, latest gate's %.1f ps" $clock \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_clock_arrival $clock slow] $latest]
    }
  }

  # rounds of measure, add, legalize and route the new nets
  # (the router follows the edits made after -start_incremental)
  proc run {tag} {
    for {set round 0} {$round < 5} {incr round} {
      global_route -start_incremental
      set added [step $tag$round]
      if {$added} { detailed_placement }
      global_route -end_incremental
      if {!$added} return
      estimate_parasitics -global_routing
    }
    step ${tag}final 0
  }
}
