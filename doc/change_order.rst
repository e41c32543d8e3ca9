Change order
============

This document describes the change order stage ``top-change`` and its
self-test ``change-selftest`` as they stand at commit a6d6f3d. The stage
runs at that commit, where the ``Makefile`` includes
``flow/change/change.mk``; ``flow/change`` stays in the tree. It is not part
of ``make signoff`` or CI. The top's layout is built from synthesis of the
present RTL, and the scan enable step runs at the end of the top's global
route, in ``flow/gsdf_top/post_grt.tcl`` (stage ``top-grt``; Rebuild and
sign-off run, section Order), from ``flow/gsdf_top/scan_enable.tcl`` with
its variables ``SCAN_ENABLE_*`` and a hold margin of 20 ps. The files,
variables and stage dependencies below are those of commit a6d6f3d.

At that commit, ``make top-change`` is the change order on the signed-off
top: an engineering change order on the final layout of release 1.1. It is
the stage ``top-change`` of that commit's ``make signoff``, after
``top-final``, in the flow variant ``change``, with its scripts in
``flow/change`` and its variables named ``CHANGE_``. Its start
(``CHANGE_START``) is the 1.1 final database that ``top-final`` links,
``build/gsdf_top/final.odb``. The base stages build that layout, and the
change order writes nothing that they write or hash: only its own folder
``build/gsdf_top/change``, the flow variant ``change`` under
``build/gsdf_top`` and the generated except list
``signoff/gsdf_top_frozen.toml``.

The RTL stays at release 1.1
----------------------------

The change order was planned for a change of the counters' clearing rule in
``gsdf_reduce`` and ``gsdf_pose_in``. The top bench's run ``clear``
(``runs/counter_clear_bench.txt``) decided the rule against the
specification's cycle numbering and the interface's rule (Graftonite-SDF
interface, section Access rules): a clearing write taken in cycle X loses the
increments of cycle X and before, and those of cycle X + 1 on are counted.
The RTL of release 1.1 passes the run. The candidate change, in which the
clearing write also wins over the increment of cycle X + 1, fails it with 16
mismatches, each the increment of cycle X + 1. The RTL of 1.1 therefore
already follows the specification, and the RTL does not change: at commit
a6d6f3d the units in ``rtl/top`` equal the 1.1 copies in ``rtl/base``. The
change order carries no functional patch, and sign-off's ``files.synth``
stays the synthesis netlist of the 1.1 RTL, ``build/gsdf_top/synth.v``.

What the change order does instead
----------------------------------

It repairs the ``scan_en`` tree in the shift mode. The 1.1 layout was timed
with ``scan_en`` held at 1 in shift, so its transitions were never timed at
the top (README, section Known weaknesses of the benches). The shift
constraints now leave ``scan_en`` free. The stage runs these steps:

1. Start. The check session (step 3) extracts the start with the kit's
   rules and times it in shift; the scan session reads that extraction.
   Extraction rewrites the routed wires in the database, and the router then
   finds routed nets broken, so the session that routes cannot extract
   (ECO stage, section Constraints and parasitics).

2. Scan enable step and route, one OpenROAD session
   (``flow/change/scan.tcl``):

   a. the start is read with the timer's Liberty copies (below), and the
      start's extraction over the placement's estimate, so that the nets
      that the step adds or changes get the estimate; the fillers are taken
      out and the global router's incremental mode is started;
   b. the scan enable step, ``CHANGE_SCAN_ENABLE``
      (``flow/change/scan_enable.tcl``), is sourced. It reads the shift
      constraints (``CHANGE_SHIFT_SDC``, ``constraints/gsdf_top_shift.sdc``,
      passed as ``CHANGE_SCAN_SDC``), buffers the loads of the ``scan_en``
      tree that are over their slew limit less ``CHANGE_SCAN_SLEW_MARGIN``
      (10%) with ``CHANGE_SCAN_BUFFER`` (``BUFx4_ASAP7_75t_R``), and puts a chain of
      ``CHANGE_SCAN_DELAY`` cells (``BUFx2_ASAP7_75t_R``) at the port until the
      ``scan_en`` paths hold with ``CHANGE_SCAN_HOLD_MARGIN`` ps (10 ps),
      while setup keeps ``CHANGE_SCAN_SETUP_MARGIN`` ps (15 ps). It adds
      placed cells on free sites, moves none, and reads the func constraints
      (``CHANGE_SDC``) again at its end;
   c. the new cells are legalized while every cell of the start is locked;
      the session fails if a cell of the start was removed, moved or given
      another master;
   d. the nets whose pins changed lose their wires; the global router routes
      them, and one incremental pass of the detailed router over the die
      routes the nets without wires, followed by up to
      ``CHANGE_ROUTE_PASSES`` (28) repair passes where violations are left,
      as in the ECO stage's route step;
   e. the fillers are placed again, and the database is written
      (``build/gsdf_top/change/scan/scan.odb``). The session fails on a
      routing violation or an open net. When the step adds no cell, nothing
      is routed.

3. Check. ``flow/change/check.tcl`` times the routed database on its
   extraction at the slow and fast corners, in func and in shift, one
   session a mode, with the partitions timed by the budget view of the
   base's ECO stage (ECO stage, section Partition budgets). Its verdict is
   "clean" when no corner has negative setup or hold slack and no pin is
   over its slew limit, and "not clean" with what failed otherwise. It fails
   when a register's or clock gate's clock pin, or a macro's input on a
   clock net, has no clock, when a side of a corner times no path, when the
   extraction writes nothing, or when a file is missing.

4. ECO rounds, only where the check needs them. When func is not clean, a
   round of the ECO stage (``make eco``, ``flow/eco``) runs on the last
   database with the base's margins (setup 15 ps, hold 5 ps, slew 10%) and
   the repairs ``design hold setup``; the check then runs again, up to
   ``CHANGE_ECO_ROUNDS`` rounds (two). The clock step of the base's ECO is
   left out, since the clock tree is frozen. The ECO stage times func only,
   so a shift that is not clean stops the stage at once, as does func after
   the last round.

5. Finish. The last database is written as ``5_route.odb`` (with the base
   route's SDC) of the flow variant ``change``, and ORFS's ``do-finish``
   and ``do-gds`` make its final database, netlist, SPEF and GDS, linked as
   ``build/gsdf_top/change/final.{odb,gds,v,spef}``. The final report reads
   the stage's own hook, ``flow/change/pre_final_report.tcl``, which sets
   the M8 and M9 resistances for the supply drop analysis as the base's hook
   does but leaves out the mesh that the base's hook doubles: the start is a
   final database whose mesh is doubled already, and doubling it again would
   add straps to the supply pins.

6. Comparison with the start (``flow/change/frozen.tcl``): the except list
   of the frozen check and the stage's figures (below).

Timer's Liberty
~~~~~~~~~~~~~~~

The kit's clock gates pass the rising edge by an unconditional arc and the
falling edge by one conditional on ``(ENA) + (!ENA * SE)``. Where a constant
makes that condition true, as ``scan_mode`` does in shift, OpenSTA disables
the unconditional arc too, and the registers behind the gate lose their
clock. The sessions therefore read run-time copies of the kit's Liberty
without that condition, as the flat check does, in
``build/gsdf_top/change/liberty``; a session that mends no arc fails.

Sign-off as a change
--------------------

At commit a6d6f3d, sign-off reads the patched top: in
``signoff/gsdf_top.toml``, ``files.odb`` and ``files.gds`` name
``build/gsdf_top/change/final.odb`` and ``.gds``, and ``files.synth`` stays
the 1.1 synthesis netlist. Its ``[frozen]`` section compares the patched
top with the 1.1 final database:

.. code-block:: toml

   [frozen]
   start = "build/gsdf_top/final.odb"
   keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
   reason = "..."

``logic`` holds because the stage adds only buffers and delay cells and the
ECO rounds only size cells and add buffers. The ``except`` list is in
``signoff/gsdf_top_frozen.toml``, which the configuration includes. The stage
writes it from the start and the patched final database, with names as the
frozen check prints them (hierarchy by a dot, no escapes). It lists the
cells that an ECO round resized and its legalization moved. Fillers are not
listed: the stage takes them out and places them again around the new cells
(under the same names where a gap is unchanged), and the frozen check counts
no filler: on trial S1 (below) it failed a list of the six removed fillers
with "frozen.except names that match no change", and passed every item with
an empty list.

The session fails when a cell of the start other than a filler was removed,
or moved without being resized, or when a cell that drives a clock net of
the start (a clock buffer, inverter or gate) was moved or resized. The copy
of the list committed at a6d6f3d was written before the stage had run on
the 1.1 final layout and lists no cell; each run of the stage writes it
again.

The same session writes the stage's figures against the start into
``build/gsdf_top/change/frozen.txt``: cells added (by master), removed,
resized and moved, each with the fillers counted apart, and nets rerouted
(nets of the start whose wire differs, and new nets). They are the stage's
own count; on trial S1 they equal the frozen check's figures after the scan
enable step, and after the ECO round all but nets rerouted (102 against
100).

Checks after the sign-off
-------------------------

At commit a6d6f3d, the checks that follow the top's sign-off read the
patched top, and their entries in that commit's ``make signoff`` need
``top-change``: the top's scan flush (``SCAN_TOP_NETLIST``), the four-state
check of the final netlist (``FOURSTATE_TOP_NETLIST``), the measures
(``MEASURE_TOP_NETLIST``, ``MEASURE_TOP_SPEF``, ``MEASURE_TOP_FINAL``; the
budget view's variables are unchanged), the bus plan (``BUS_ODB``), the
gate-level simulation and its figures, which follow sign-off's ``[files]``,
and the hand-off views. ``top-report`` and ``top-images`` read the patched
top too (``TOP_FINAL_VARIANT=change``,
``TOP_FINAL_ODB=$(CHANGE_OUT)/final.odb``).

Self-test
---------

``make change-selftest`` runs each session of the stage on a bad input,
which must fail with its line:

* ``scan_missing_step``: the scan session without its step's script;
* ``scan_swapping_step``: the scan session with a step that swaps a NAND2
  gate of the start to another threshold voltage
  (``tests/cases/change/swapping_step.tcl``);
* ``check_missing_odb``: the check on a missing database;
* ``check_unclocked``: the check with every clock gate's arcs disabled
  (``tests/cases/change/unclocked.sdc``), so that registers have no clock;
* ``check_tight``: the check with a setup uncertainty of 2 ns
  (``tests/cases/change/tight.sdc``), whose verdict must be "not clean";
* ``frozen_moved_cell``: the comparison with a copy of the start in which
  one NAND2 gate is moved by a site (``tests/cases/change/moved_cell.tcl``);
* ``frozen_missing``: the comparison with a missing database.

The cases read the start and, for the check, its extraction
(``CHANGE_SELFTEST_SPEF``, by default the start's SPEF beside it).

Trials on stand-ins
-------------------

The 1.1 final database was not yet built when the stage was written, so the
stage was tried on databases of run R3 (run record: the stages of
``make signoff`` up to ``top-final`` from an empty build folder, d23caac,
8 threads), copied into a folder of their own, with 4
threads; the stage's parts were run with its own scripts and variables.

Trial S1, the partition after its detailed route (``5_route.odb`` of that
run) as the start, with the partition's configuration, its shift
constraints without their ``scan_en`` case, and margins raised so that the
step has work (slew 20%, hold 30 ps). The check of the start in shift read
hold +19.1 ps at SS and +6.6 ps at FF, and no slew violation. The step added
3 ``BUFx6f`` and 1 ``HB4xp67`` and moved no cell; 8 nets had other pins. The
router's incremental pass left 107 violations, and its repair passes 1 to 3
left 17, 13 and 0; the detailed route took 1,177 s and the session 20.8 min.
The check in shift then read setup +6,664.2 ps at SS and hold +19.0 ps at
SS and +6.6 ps at FF, clean. In func, setup at SS went from +22.5 to
-15.1 ps, on the path from ``scan_en`` through the new delay cell: the
partition's func constraints time ``scan_en``, where the top's hold it at 0.
The stage's figures: 4 cells added and 8 fillers, no cell removed (6
fillers), none resized (3 fillers), none moved, 57 nets rerouted (53 of the
start's, 4 new). Sign-off's frozen check alone (``--only frozen``, on a copy
of the partition's configuration with that ``[frozen]`` section) passed all
7 items, with the same figures. One ECO round (``make eco`` with the
change's repairs and margins, partition timed in func) then ran on that
result in 17 min: it added 4 ``BUFx12f`` and swapped 2 cells to another
threshold voltage, moved no cell, and routed 65 nets again (91 violations
after the incremental pass, 0 after three repair passes). Func setup at SS
went to +16.8 ps, hold to +19.2 ps at SS and +6.8 ps at FF. The check then
read func and shift clean. The stage's figures against the start: 8 cells
added and 14 fillers, none removed (13 fillers), 2 resized (17 fillers), none
moved, 102 nets rerouted (94 of the start's, 8 new); the except list was
empty. Sign-off's frozen check alone passed all 7 items, with 8 cells
added, 0 removed, 2 resized, 0 moved and 100 nets rerouted. No round moved a
cell, so the names of the list were tried on a copy of that result in which
one register, ``u_xform/centre_0[0]``, was resized to ``SDFHx2`` and moved a
site east by hand: the list named it ``u_xform.centre_0[0]$_DFF_P_``, and the
frozen check passed all 8 items, placement by that exception (3 cells
resized and 1 moved, as the stage counted).

Trial S2, the top after its clock tree (``4_cts.odb``), unrouted, with the
placement's estimate written as SPEF in place of an extraction. The check
in shift read hold -31.8 ps at SS and -41.1 ps at FF on the start. The step
added 2 ``HB4xp67`` at the port (hold then +98.8 ps at SS and +25.7 ps at
FF on its estimate) and no buffer; 3 nets had other pins. The route was left
out, since the start had none. ``make change-selftest`` on that database,
with the estimate as ``CHANGE_SELFTEST_SPEF``, passed its seven cases, each
failing with its line.

The trials S1 and S2 ran with ``BUFx6f`` as the slew buffer, ``HB4xp67``
as the delay cell and a hold margin of 5 ps. The stage uses
``BUFx4_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R`` and 10 ps, the cells and margin
with which the scan enable step was tried on its own (on the top after the
clock tree: 5 delay cells, hold from -45.5 to +11.4 ps at FF; after global
route: 3, from -23.7 to +10.3 ps): the flow's ``DONT_USE_CELLS`` bars
``HB4xp67`` by its ``*xp*`` pattern.

Trial S3, ``make top-change`` on the top after its detailed route
(``5_route.odb`` of that run, before its ECO stage) as the start, with the
stage's defaults (``BUFx4_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``, 10 ps),
4 threads, no ECO round (``CHANGE_ECO_ROUNDS=0``, since the start misses
setup in func before the ECO stage) and its own except file. The check of
the start in shift, on its extraction, read setup +5,655.5 ps and hold
-12.7 ps at SS, setup +6,572.4 ps and hold -28.8 ps at FF, all at
``u_tile_fill/read_load[1]`` (SE), and 66 slew pins (those that the ECO
stage repairs in func; the 1.1 final has none). The step found no pin of
the ``scan_en`` tree over its slew limit less 10% (worst 99.3 ps) and added
4 ``BUFx2_ASAP7_75t_R`` at the port: hold on its estimate +87.5 ps at SS
and +16.9 ps at FF, setup +5,541.8 ps; no cell of the start moved, and 5
nets had other pins. The router's incremental pass over the die took
25.6 min and left 151 violations, and its first repair pass ended with 0;
the detailed route took 4,523 s (75.4 min) in all, with no open net. A route
this slow for five nets is a risk to the stage's time on the 1.1 final. The
check after it, on its extraction, read in shift hold -4.3 ps at SS and
+4.0 ps at FF (the worst FF path now a ``tile_tdata`` input, no longer
``scan_en``), setup +5,541.8 ps, and the start's 66 slew pins; in func it
was not clean either (setup, hold at SS and the slew pins, which the base
ECO stage repairs on this start). The stage then stopped, as written, on
"shift not clean, which the ECO rounds in func do not repair" (66 min in
all). The start of the real stage, the 1.1 final, has neither the slew pins
nor the func misses.

A separate finish of that start (``do-finish do-gds`` in the variant
``change`` with the stage's hook, 5 min) and the comparison with the start
(``flow/change/frozen.tcl``) gave a GDS and no cell or net changed: the
finish adds nothing that the frozen check would count.

Not tried: the whole stage on a routed top. No routed top of that run
existed while the stage was written, so the scan session's route, the check
on an extraction, an ECO round, the finish with the stage's hook and the GDS
have not run on the top; the route on the partition (trial S1) took 1,177 s
for a core one seventh of the top's. Run R4 (run record, section R4) ran the
stage on the 1.1 final: its check of the start read hold -12.8 ps at FF on
the ``scan_en`` path, and the scan session stopped after 3.5 min inside the
scan enable step with ``EST-0104 inconsistent parasitics state``.
