ECO stage
=========

``make eco`` is the flow's timing ECO on a routed database: the stage that
fixes the last violations of a routed run without routing it again. On the
top it is the stage ``top-eco`` of ``make signoff``: up to
``TOP_ECO_ROUNDS`` routing rounds (two), each on the last one's result, until
one leaves no negative slack and no slew violation, then one round of
threshold voltage swaps alone (``ECO_REPAIR=vt``, section Threshold voltage
round), which keeps every wire. The stage ``top-budget`` follows (section
Budget round): threshold voltage swaps alone that bring each partition port
within its budget as the flat check judges it; ``top-final`` then streams
its database.

``make eco`` repairs timing on a routed database and routes
again only the nets whose connections change. ``ECO_DESIGN`` names the
configuration, ``ECO_ODB`` the routed database, ``ECO_SDC`` the constraints
and ``ECO_OUT`` the output folder. The top reads the partition's abstract
views, as its flow does; ``top-eco`` gives it the budget view of the
partition's slow corner (section Partition budgets). The ECO runs three
OpenROAD sessions.

1. Before. The session extracts the routed database with the kit's RCX rules
   and times both corners.
2. Repair. The resizer works on the parasitics extracted in step 1; a net
   that it changes gets the placement estimate, while every other net keeps
   its extracted values. ``repair_design`` buffers by the wire values of the
   tile channels (see below). The first repair runs
   the clock step (below), ``repair_design`` with the wire step (below),
   ``repair_timing -hold``,
   ``repair_timing -setup`` and ``repair_timing -hold`` again, as
   ``ECO_REPAIR`` selects; the second hold
   pass undoes hold violations that the setup repair makes. Only new cells
   and cells resized to another layout are legalized; every other cell is
   locked in place. The changed nets are then global-routed, and a second
   ``repair_design`` and hold repair run on one SPEF per corner that joins
   the extraction of the unchanged nets to the global route's estimate of the
   changed ones. Setup repair runs in the first repair only: in the second,
   each cell it swaps moves a routed net onto the estimate, and on T6 its own
   worst slack went from -29.3 to -38.4 ps. The clock step, too, runs in the
   first repair only, on the extraction: the global route's estimate of a
   clock net is not what the route makes of it.
3. Route. One incremental pass of the detailed router over the die routes the
   nets without wires. Up to ``ECO_ROUTE_PASSES`` repair passes then work where
   violations are left. The session places the fillers again, writes the
   database, netlist and DEF, then extracts and times the result.

A net loses its wires in step 2 when it connects a new cell, a cell resized to
another layout or a cell that legalization moved, or when a pin moved to it or
from it. A threshold voltage swap keeps the cell's outline, pins and
obstructions, so its nets keep their wires. A cell whose pins all keep their
nets and whose place is unchanged leaves its nets alone.

The ECO fails when the router leaves a violation, when a net stays open, or
when the worst slack of a corner, or of the max slew checks, is negative and
worse than before: before the round, or before the first round that
``ECO_BASELINE`` names. ``ECO_ALLOW_WORSE=1`` lets a worse slack through
with a note. The top's rounds all compare with the routed top before the
first round, and every round but the last may end worse than it, since the
next round starts from its result: in the ``make signoff`` run of d0e6fee
(brought forward to f1b690f before its ECO stage) the first round took setup
at SS from -30.8 to -41.4 ps and hold at FF from +4.1 to -0.7 ps, and its
verdict stopped the stage.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC sets the port budgets against the register nearest the mean clock
arrival at the time it is read. The ECO therefore reads it after the
parasitics, as the final report does. Read before them, the budgets move: on
T6 the setup TNS at SS then reads -132.6 ps and not the -360.5 ps of the final
report.

Extraction rewrites the routed wires in the database. The router then finds
routed nets broken, so the routing session writes the database before it
extracts.

``repair_timing -setup`` runs with ``-skip_buffer_removal``, since buffer
removal stops with a segmentation fault in the resizer when the nets carry
extracted parasitics and no estimate, and with ``-skip_gate_cloning``, since
clones are connected to nets that are left alone (ODB-0373), and with
``-skip_buffering``: the resizer times changed nets of the routed design on
the global route kept in the database, which misses pins of some nets, and
buffering along it stops (RSZ-0074). The setup repair therefore sizes cells
and swaps threshold voltages and pins only. It used to buffer whenever a step
before it in the same repair had added a cell, since the design then no
longer counts as routed. On run R5 that stopped round 4 with RSZ-0074 (net
``u_reduce/_0877_``) after the hold step had added one buffer; rounds 2 and 3
had inserted 1 and 6 buffers and ended at -24.4 ps on the resizer's estimate.
In a trial session on round 3's result, the setup repair with buffering
stopped with RSZ-0074 too, and without it left every endpoint at +14.6 ps or more on that
estimate except a port feedthrough already at its fastest cells (+3.3 ps).

``read_spef`` replaces all parasitics of a corner, so the extraction and the
global route's estimate cannot be read one after the other; the repair step
writes the joined file itself, in the extraction's units.

Slew. A first version timed the nets it changed without wires. On T6 its
``repair_design`` put a buffer beside the driver of a net in ``u_tile_fill``
that is 85 um long and has 32 loads; routed again, the net had 756 ps of slew
at its far end, against 347 ps before, and the verdict failed it. The
placement estimate gives that wire about 15.5 fF, the global route's estimate
38.3 fF and 11 kOhm (831 ps of slew), and the new route came to 41.6 fF and
9.2 kOhm. Even on the global route's estimate ``repair_design`` inserts no
buffer there, as its buffering model uses the wire values of ``set_wire_rc``.
``repair_design`` therefore buffers by ``ECO_WIRE_RES`` and ``ECO_WIRE_CAP``
(0.110 kOhm/um and 0.20 fF/um, the M2 and M3 wires of the tile channels on
run T11's extraction), and the timing repairs by the platform's values. One
round on T11 took the slew violations from 20 to 1.

Clock slew
~~~~~~~~~~

Sign-off holds every register's clock pin to 60 ps of slew at TT. The clock
step (``clock`` in ``ECO_REPAIR``) finds the clock pins of registers, SRAMs
and clock gates over
``ECO_CLOCK_SLEW`` ps at the slow corner (50 ps on the top) on the
extraction. On each of their nets it groups the loads that lie more than
``ECO_CLOCK_REACH`` um (15 um) from the driver, a load joining a group when
it lies within that distance of one of the group's loads, and puts each
group that holds a pin over the limit or an SRAM's clock pin behind a new
``ECO_CLOCK_BUFFER`` (BUFx12) at the group's centre. The timing repairs that
follow see the clock that it moves.

On the routed top of the ``make signoff`` run of da1ffe3 sign-off read 10
register clock pins over 60 ps at TT, the worst
``u_win_bcast/read_data_beat[6]`` at 164.1 ps. The extraction shows the
cause: the clock-tree step and its balance chains left a driver's registers
close to it and some loads 30 to 90 um away. The last stage of four balance
chains (a BUFx24) drives a register group and one or two SRAM clock pins at
the band's north edge; one leaf buffer drives a register 60 um away
(``u_win_bcast/root_slot``); and one control staging group sits 45 um from
its leaf buffer. On that database the step found 54 pins over 50 ps at SS on
9 nets and added 11 buffers.

A trial of one round on that routed top, outside ``make signoff`` (4
threads, the first version of the step, which looked at registers and SRAMs
only), took the worst register clock pin from 169.9 to 43.8 ps at SS on the
round's extraction; the clock gate ``u_tile_fill/g_slot[1].u_read_gate``,
55 um from its leaf buffer, stayed at 71.2 ps, and clock gates are searched
since. Setup at SS went from -88.1 to -47.9 ps (the round without the clock
step and margins: -55.7 ps), hold to +5.4 ps at SS and +3.4 ps at FF, and one
pin was left over its slew limit. 4,562 nets were routed again, and the
router took 91 minutes. The worst setup path after it runs from
``tile_tdata[41]`` through two hold buffers and the port buffer, which drives
38.7 fF at 176.7 ps of slew, into the slot 1 write register: the repair had
timed that changed net on the placement estimate. The top's ECO therefore
runs up to three rounds, and since run T13 four: there rounds 1 to 3 gave
-41.4, -0.7 and +11.0 ps of setup at SS, and round 3 left one pin 0.9 ps
over its slew limit.

Partition budgets
~~~~~~~~~~~~~~~~~

The top times its partitions by the abstract, whose setup constraints and
clock-to-output delays are the partition's own paths. The top may therefore
spend slack inside the partition and still pass, while the flat check holds
each port to its budget (integration notes, section Port budgets and
insertion delay). On the final top of T13 the flat check found window inputs
at up to 331.5 ps against 300 ps on paths with 330 ps of slack: the window
station's data leave through two ``BUFx2`` placement buffers, the first
driving 26.4 fF at 176.8 ps of slew.

The top's ECO therefore times the partitions by a budget view
(``make measure-budget-view``, ``flow/measure/budget_view.tcl``), made at the
start of ``top-eco`` from the abstract's slow view. For each port of a group
that the budget table judges in func, the partition alone is timed under its
own constraints with its netlist and extraction. An input's setup constraint
is raised to the period less the setup uncertainty less the arrival that the
partition alone is given at its first load, so the top must bring the data
to the pin no later than the budget allows. An output's clock-to-output
delay is raised to the required time at the port in the partition alone,
divided by the 5% late derate that the top's constraints put on it. Neither
is ever lowered, and inputs that reach no register (45 unused operand bits)
keep their values. On P6 the view raises 688 of 733 judged ports.

A trial of one round with the budget view on the database after T13's third
ECO round (4 threads, outside ``make signoff``; run record, section "Trial B")
read -40.9 ps of setup at SS on the view before it and +10.2 ps after it on
its extraction, with hold +7.1 ps at SS and +3.8 ps at FF. The flat check on
that extraction passes in func at SS and FF (setup +13.8 ps, hold +7.1 and
+3.8 ps), and every port lies within its budget: the worst window input is
283.2 ps (``u_part2``), against 331.5 ps before.

Run R2 (``make signoff`` of 5491557; run record, section "R2") made the
stage's four rounds with the view from the routed top. On the view that top
read -40.4 ps of setup at SS, where the abstract reads -30.8 ps. The rounds
gave -40.8, -15.8, -1.6 and +14.8 ps at SS and +3.2 ps of hold at FF after
the last; the fourth round was clean. The sign-off of that top, which reads
the abstract, gave setup +15.8 ps at SS and hold +3.1 ps at FF, and the flat
check found every port within its budget: window inputs 294.0 ps at worst
(``u_part1/win_data[106]``), configuration inputs 274.1 ps and result
outputs 267.9 ps.

Wire slew
~~~~~~~~~

``repair_design`` judges a net by its wire model and not by the extraction.
After T13's third round one pin stayed 0.9 ps over its slew limit, and after
Trial B 1.2 ps: ``u_win_bcast/_0769_/B``, 78.7 um from its driver on a wire
of 34.1 fF and 7.1 kOhm that the model puts at about 15.7 fF and 8.7 kOhm.
The same pin was 1.1 ps over the limit at the sign-off of the run of
da1ffe3. The wire step after ``repair_design`` finds every signal load
over ``ECO_WIRE_SLEW`` (288 ps at SS, 10% under the kit's 320 ps) and puts
the loads of its net that lie nearer the worst load than the driver behind
a new ``ECO_WIRE_BUFFER`` (``BUFx6f``) halfway between the driver and their
centre. On Trial B's database it buffered that net and one scan output net
(304.7 ps), and the resizer's estimate then read no slew violation. In
run R2 it buffered 36 loads in round 1 (32 before the second repair, 4 after
it) and none in rounds 2 to 4; the final top's worst slew slack on the ECO's
extraction was 10.3 ps, and sign-off read no pin over its limit.

Margins
~~~~~~~

The top's ECO repairs setup to ``TOP_ECO_SETUP_MARGIN`` (15 ps) and hold to
``TOP_ECO_HOLD_MARGIN`` (5 ps), and ``repair_design`` keeps
``TOP_ECO_SLEW_MARGIN`` (10%) of each slew limit free. On the run of
da1ffe3 the second round lost 12.3 ps between the repair's estimate and the
extraction (+0.3 to -12.0 ps), and sign-off read two pins over their slew
limit where the ECO had read 0.0 ps of slack (321.1 ps against 320 ps, and a
partition input at 100 ps against 100 ps).

Convergence
~~~~~~~~~~~

On the top of the present RTL the routing rounds do not converge. Run R6
(2935c3c, four routing rounds, ``runs/runs.rst``), timed on the partitions'
budget view:

============  ==============  ============  ==================
Round         Setup WNS, SS   Hold WNS, FF  Nets routed again
============  ==============  ============  ==================
before 1      -62.4 ps        +5.5 ps       --
1             -33.7 ps        +5.4 ps       6,396
2             -8.8 ps         -0.3 ps       3,924
3             -13.3 ps        -4.0 ps       2,117
4             -21.4 ps        -7.0 ps       1,052
============  ==============  ============  ==================

In each round the repair leaves the paths it times at or above its margins
on its estimate, apart from port feedthroughs already at their fastest
cells, and the route then moves other paths. In R6's rounds 2 and 3 the
worst endpoints after the route were ones that the repair had not changed:
``u_part1/scan_in[1]`` (a feedthrough from the ``scan_in[3]`` port, +1.7 ps
or more after round 2, -13.3 ps after round 3) and the hold path from
``tile_tdata[71]`` into ``u_tile_fill`` (-0.3, then -4.0 ps at FF). A round
re-routes 8 to 11 times as many nets as its repair changes (round 3: 2,117
nets for 243 changed), since the router's repair passes move the wires of
neighbouring nets as well. The top therefore runs two routing rounds and
ends with the threshold voltage round.

Threshold voltage round
~~~~~~~~~~~~~~~~~~~~~~~

With ``ECO_REPAIR=vt`` the round changes nothing but the threshold voltage
of cells, between twins of the same outline, pins and obstructions (``_R``,
``_L`` and ``_SL``). No wire changes, so the extraction of the round's input
times the result exactly; the route step routes nothing and keeps the fill.
The repair step, on that extraction:

1. Setup. For each endpoint under ``ECO_SETUP_MARGIN``, the data cells of its
   worst path (the launching register included, clock cells and partitions
   not) go one step faster, each only where its endpoint gains and the cell's
   own hold slack stays at ``ECO_HOLD_MARGIN`` or more. Up to five passes.
2. Hold. For each endpoint under ``ECO_HOLD_MARGIN``, the cells of its worst
   hold path go one step slower, each only where its endpoint gains and the
   cell's setup slack stays at ``ECO_SETUP_MARGIN`` or more. Then step 1
   again.
3. Clock. For each endpoint still under the setup margin, the leaf driver of
   its launching register's clock goes one step faster, and that of its
   capturing register one step slower, each only where its endpoint gains
   and neither the design's worst setup slack (below the margin) nor its
   worst hold slack (below the hold margin) gets worse.

The swaps use ``replace_cell`` and run inside an open incremental global
route: without it the first swap stops with signal 11 in the global
router's callback, and closing it routes the swapped cells' nets globally
and takes their detailed wires (on the first trial, 283 nets lost them and
the verdict failed with open nets and hold at FF at -59.2 ps). The ECO's
cells to avoid do not bind a swap between twins of a cell already in place
(the hold buffers ``HB4xp67`` are among them). The repair fails if anything
but such a swap changed; the verdict fails if any net's wire changed, was
added or was lost.

``repair_timing -setup -sequence vt_swap`` was tried in place of steps 1 and
3 on R6's round 2 and not kept: besides 125 threshold swaps it resized 3
cells to another layout and swapped pins on 3, which needs routing, and it
left hold at -20.1 ps at FF.

A trial of the round on R6's round 2 (the stage's arguments, 8 threads,
outside ``make signoff``) took setup at SS from -8.8 to +4.3 ps and hold at
FF from -0.3 to +5.3 ps on its extraction, with 141 cells swapped in 57 s
and no wire changed; three of the swaps were leaf clock buffers, one of
which took ``u_part1/win_data[200]`` from -2.3 to +4.3 ps.

In run R7 (``make signoff`` of b80bd53, run record, section "R7") the stage
gave the same figures: its two routing rounds repeated R6's rounds 1 and 2
line for line, and the threshold voltage round swapped 141 cells in
64 s and ended at +4.3 ps at SS and +5.3 ps hold at FF. The top's sign-off,
which times the partitions by their abstract, read setup +7.0 ps at SS and
hold +5.5 ps at FF on the final top.

Results
~~~~~~~

ECO on T6 took the routed top of run T6 with ``ECO_REPAIR="design hold
setup"`` and 4 threads; its report is ``runs/eco_t6.txt``.

=======================================  ==================  ==================
Figure                                   T6                  ECO on T6
=======================================  ==================  ==================
setup WNS / TNS at SS (ps)               -42.3 / -360.5      -27.6 / -149.7
setup WNS at FF (ps)                     128.3               140.2
hold WNS at SS / FF (ps)                 7.8 / 0.3           8.3 / 0.2
pins over the 320 ps max slew at SS      78                  78
worst slew at SS (ps)                    491.0               491.0
routed wire length (um)                  979,874.0           979,863.3
=======================================  ==================  ==================

20 nets that failed the slew check and their 183 cells were left alone. The
first repair resized 3 cells to another layout and swapped 11 to another
threshold voltage; it added no buffer, and the second repair changed
nothing. 624 nets were routed again, none new. The incremental router pass
left 552 violations, and repair passes 1 to 5 left 223, 11, 4, 4 and 0. The
repair took 117 s, the detailed route 3,958 s and the whole ECO 70.5 min on
4 threads; peak memory was 17.6 GiB. The verdict is PASS. The paths from
``rst_n`` into ``u_part3`` and the control clock gates, which the ECO could
not fix on T6, are removed from the design by the reset and configuration
stations (specification, section Clocks and reset).

Trial on the partition
~~~~~~~~~~~~~~~~~~~~~~

An earlier version of the script (before the constraints were read after the
parasitics and before the second hold pass) ran on a copy of the routed
partition of run P5, with setup uncertainty raised to 68 ps and hold to 30 ps
by a test SDC: setup WNS at SS went from -16.3 to -0.7 ps and hold WNS at FF
from -10.6 to -8.9 ps; 1,121 of 32,155 nets were routed again, and the route
ended with 0 violations in 20 minutes on 4 threads. It was not run again with
the present script.

Budget round
~~~~~~~~~~~~

The budget view that the ECO times the partitions by (section Partition
budgets) holds only the max side of the budgets, and times an input's
setup at one slew. In run R7 the flat check (``make measures``) then found
window inputs at up to 300.4 ps against 300 ps, where the view read 17.2 ps
of slack on the same path (``u_part1/win_data[108]``), and result outputs of
``u_part0`` and ``u_part2`` down to -62.9 ps against the -50 ps minimum: their
result stations are clocked through balance chains of ``BUFx4`` cells in RVT,
63 ps after ``u_part0``'s registers at SS. No ECO round can see the minimum.

The stage ``top-budget`` (``flow/gsdf_top/top.mk``, ``flow/eco/budget.tcl``)
runs on the ECO's result:

1. The ECO's own session ``before`` (``ECO_STEP=before``, ``ECO_REPAIR=vt``)
   extracts the database and records its wires and worst slacks.
2. The flat check in func at SS and at FF, on that extraction and the ECO's
   netlist, writes each port's figure, its equivalent external delay, by
   instance, check and corner (``MEASURE_PORT_FIGURES``); a file that does
   not end as the check writes it stops the round.
3. The round's own session. For each judged figure, the top alone gives the
   port a time of its own: the arrival at an input pin, the required time at
   an output pin, each from the clock's arrival at the instance's clock pin.
   The difference to the flat figure lies inside the partition, which a swap
   at the top leaves alone; the buffers on the instances' own clock paths
   are never swapped, so that their clock pins keep their arrivals. A figure
   within ``TOP_BUDGET_MARGIN`` (3 ps) of its budget is a target. For each
   target, the top's data cells on its worst path go one step faster or
   slower, and then the buffers on the clock path of the register at the
   path's other end (leaf first), so that the port gets the earlier or later
   arrival or required time that it needs. A swap stands only if the target
   gains, no figure within ``TOP_BUDGET_WATCH`` (20 ps) of its budget ends
   below the margin unless it was below it before and gets no worse, and
   neither the design's worst setup slack nor its worst hold slack falls
   below the smaller of its value before and the ECO's margin (15 and 5 ps).
   Up to four passes; the twins, the swap and the test for a clock cell are
   the vt round's own procedures, read from ``flow/eco/eco.tcl``. The session
   fails if anything but a swap to a twin of the same layout changed, or if
   a figure stays outside its budget on its own timing.
4. The ECO's session ``route`` with ``ECO_REPAIR=vt`` writes the database,
   extracts it and gives the verdict: it fails if any wire changed, was
   added or was lost, or if a corner's worst slack ends negative and worse
   than in step 1.

``top-final`` finishes the result as the flow variant ``budget``.

A trial of the round on R7's ECO result (its vt round's database and
extraction, 8 threads, outside ``make signoff``) swapped leaf and balance
buffers of the result stations' clocks from ``_R`` to ``_L`` and from ``_L``
to ``_SL`` (``core_clk_balance_1_46_*`` took ``u_part0/part_res_tag[11]``
from 12.9 ps outside to 8.1 ps inside), and the last buffers before the
partition pins of the three window inputs outside from ``_R`` to ``_L``
(``wire11769`` took ``u_part1/win_data[108]`` from 0.5 ps outside to
17.2 ps inside). The trial's one pass had 61 targets and 288 figures
watched; it swapped 21 cells in 565 s and left every judged figure inside
its budget on its own timing (least room 3.1 ps, ``u_part0/part_res_tag[0]``
at SS), with worst setup +4.3 ps and worst hold +5.1 ps over both corners.
Four of the swaps tried were refused, one for a watched figure and three
for hold at FF. In run R8 (``make signoff`` of fe77a6c, run record,
section "R8") the stage gave the same swaps and figures in 22.8 min; the
ECO's session ``route`` routed no net again and read setup +4.3 ps at SS and
hold +5.1 ps at FF. On the final top the flat check passes with every
judged port within its budget (window inputs up to 296.3 ps, result
outputs' minimum down to -47.1 ps), and the top's sign-off reads setup
+5.4 ps at SS and hold +5.1 ps at FF.

Self-test
~~~~~~~~~

``make eco-selftest`` runs the ECO on a missing database and on a missing
constraint file; both must fail with "eco could not run". The ECO's own
verdict was seen to fail on a real result: the second run of ECO on T6 ended
with ``FAIL worst slack max slew from -171.0 to -436.2 ps`` (the first
version of the repair step), and the first round of the ``make signoff``
run of f1b690f with ``FAIL worst slack slow max from -30.8 to -41.4 ps;
worst slack fast min from 4.1 to -0.7 ps``. The exit for router violations
left has not been seen to fire. The exits for an open net and for a vt round
that changed wires fired on a copy of the script that closes the
incremental global route after the swaps (outside the repository, 3 threads,
on R6's round 2): ``FAIL nets left open; the vt round changed the wires of
283 nets; worst slack slow min from -0.4 to -47.1 ps; worst slack fast min
from 5.5 to -59.2 ps``. The vt repair's own exit for a change other than a
swap has not been seen to fire. ``ECO_ALLOW_WORSE`` let
round 1 through in runs R1 (-30.8 to -41.4 ps at SS, +4.1 to -0.7 ps at FF)
and R2 (-40.4 to -40.8 ps, +4.1 to -3.4 ps), and the later rounds repaired
both.

The budget round's exit for a figures file that does not end as the flat
check writes it fired on a copy of R7's SS figures cut to its first 100
lines (outside the repository, 2 threads): ``budget round: ... is
incomplete``. Its exits for an unparsed line, for a change other than a swap
and for a figure left outside its budget have not been seen to fire.
