Rebuild and sign-off run
========================

``make signoff`` rebuilds both levels from the committed files to GDS, the
top's ECO included, and then runs the sign-off command and the project's own
checks on the results. ``make results`` is the same target. One run gives
every verdict: a failed check does not stop the checks after it, and the
target exits with a non-zero status if any stage or check failed. A run from
a clean build takes hours, so it is not part of ``make ci``.

The run is ``flow/stage.py`` with the table ``flow/signoff/stages.py``. The
table lists the stages and checks in the order in which they run. A stage
makes files that later stages read and is redone only when the content of
its inputs changes. A check makes a verdict and runs every time.

Order
-----

.. list-table::
   :header-rows: 1

   * - Entry
     - Kind
     - What it does
   * - ``vectors``
     - runs every time
     - reference vectors from the model (``model/cases_part.py``,
       ``model/cases_top.py``)
   * - ``part-synth`` to ``part-final``
     - six stages
     - ORFS synthesis, floorplan, placement, clock tree, routing and finish
       of ``gsdf_part``
   * - ``signoff-part``, ``part-pictures``, ``part-report``
     - checks
     - the partition's whole sign-off run, its pictures and timing excerpt
       in ``runs/``
   * - ``top-abstract``
     - stage
     - the partition's LEF, its Liberty views at three corners and its GDS
       for the top
   * - ``top-synth`` to ``top-cts``
     - four stages
     - ORFS synthesis of the present RTL (``rtl/top``, ``rtl/common``),
       floorplan, placement and clock trees of ``gsdf_top``
   * - ``top-grt``
     - stage
     - ORFS global route of ``gsdf_top``, the clocks balanced and the repairs
       on the route (``flow/gsdf_top/post_grt.tcl``), then the scan enable
       step (``flow/gsdf_top/scan_enable.tcl``): in the shift mode with
       ``scan_en`` free, buffers where a pin of the ``scan_en`` tree is over
       its slew limit less 10% at the slow corner, then ``BUFx2_ASAP7_75t_R``
       delay cells at the port until the ``scan_en`` paths hold with 20 ps
       at both corners and keep 15 ps of setup; its cells are legalized and
       their nets routed incrementally by the global router. Its figures are
       in ``build/gsdf_top/reports/asap7/gsdf_top/base/scan_enable.txt``,
       its variables ``SCAN_ENABLE_*`` in ``flow/gsdf_top/config.mk``
   * - ``top-route``
     - stage
     - ORFS detailed route of ``gsdf_top``
   * - ``top-eco``
     - stage
     - the timing ECO on the routed top (ECO stage)
   * - ``top-budget``
     - stage
     - threshold voltage swaps alone on the ECO's result that bring each
       partition port within its budget as the flat check judges it (ECO
       stage, section Budget round)
   * - ``top-final``
     - stage
     - fill, final report and GDS of the budget round's database
   * - ``top-report``, ``top-images``, ``signoff-top``, ``gatesim-figures``
     - checks
     - the final top's timing excerpt and pictures, its whole sign-off run
       and the latency figures of its netlist simulation, on
       ``build/gsdf_top/final.odb``, ``.gds``, ``.v`` and ``.spef``
   * - ``part-scan-flush``, ``top-scan-flush``, ``scan-flush-broken``
     - checks
     - the scan flush of every chain, and a cut chain that must fail
   * - ``fourstate-rtl``, ``fourstate-netlist``, ``fourstate-selftest``
     - checks
     - the four-state simulation after reset, on the RTL and the final
       netlists
   * - ``counter-proof``, ``counter-proof-selftest``
     - checks
     - bounded proofs of the miss and drop counters, and the bad copies that
       must fail
   * - ``measures``, ``measure-selftest``, ``measure-scan-enable-selftest``,
       ``bus-plan``, ``views``, ``views-selftest``
     - checks
     - flat timing in both modes at SS and FF, utilization, channels, SLVT
       share, clock arrival, ``scan_en`` in shift, the bus plan and the
       hand-off views, on the final top
   * - ``stage-selftest``
     - check
     - the self-test of ``flow/stage.py`` (below)

A stage that fails stops every entry that needs it, and those entries are
listed as not run; a check that cannot run counts as failed. The top's
stages need ``part-final``; the checks need the final stage of the level
they read (``signoff-part`` needs ``part-final``, ``signoff-top`` needs
``top-final``). ``vectors``, ``fourstate-rtl`` and ``stage-selftest`` need
no stage.

Each entry is one ``make`` of its target. Earlier stages are given to that
``make`` with ``-o``, so that a stage target does not run the recipes of
the stage targets it depends on; their files are then up to date by date
(below). Variables on the command line of ``make signoff`` reach every stage
and check.

What is compared
----------------

A stage's hash covers:

* the content of the repository files that the stage reads: its design's
  ``config.mk`` and functional SDC, the scripts that the configuration names
  for this stage, and the RTL for synthesis;
* every Tcl file that one of those scripts sources, found by
  ``flow/stage.py`` in the scripts themselves (for example
  ``flow/gsdf_top/post_grt.tcl`` sources ``balance.tcl``, which sources
  ``insertion.tcl``, ``equalize.tcl`` and ``/opt/signoff/sdc.tcl``);
* the text of the stage's rule in ``Makefile`` or ``flow/gsdf_top/top.mk``;
* the values of the make variables that the rule passes on: ``ORFS_PART``
  and ``TOP_ORFS`` hold the ORFS command with its thread count, the
  ``DONT_USE_CELLS`` list, the work folder and the partition's views;
  ``top-abstract`` has its own; ``top-eco`` has every ``ECO_*`` and
  ``TOP_ECO_*`` variable, ``top-budget`` every ``TOP_BUDGET_*`` and
  ``TOP_ECO_*`` variable;
* the ORFS installation: the content of ``$FLOW_HOME/Makefile``, of
  ``scripts/``, ``util/`` and ``platforms/asap7/``, and of the ``openroad``,
  ``yosys`` and ``klayout`` programs, with the binaries that their wrapper
  scripts start;
* the content of the previous stage's outputs.

.. list-table:: Files each stage reads, besides its configuration, SDC, rule, variables and ORFS
   :header-rows: 1

   * - Stage
     - Files
   * - ``part-synth``
     - ``rtl/part/*.v``, ``rtl/common/*.v``
   * - ``part-floorplan``
     - ``flow/gsdf_part/pins.tcl``, ``macros.tcl``, ``pdn.tcl``,
       ``flow/common/scan_swap.tcl``
   * - ``part-place``
     - ``flow/common/scan_stitch.tcl``, ``post_place.tcl``
   * - ``part-cts``
     - ``flow/common/pre_cts.tcl``, ``post_cts.tcl``
   * - ``part-route``
     - ``flow/common/post_grt.tcl``
   * - ``part-final``
     - none
   * - ``top-abstract``
     - ``flow/gsdf_top/abstract.tcl``, ``constraints/gsdf_part_func.sdc``,
       the platform
   * - ``top-synth``
     - ``rtl/top/*.v``, ``rtl/common/*.v``, ``flow/gsdf_top/synth_keep.tcl``
   * - ``top-floorplan``
     - ``flow/gsdf_top/floorplan.tcl``, ``pdn.tcl``, ``stations.tcl``,
       ``scan_swap.tcl``
   * - ``top-place``
     - ``flow/gsdf_top/global_place.tcl`` (and ``scan_stitch.tcl``, which it
       sources), ``pre_resize.tcl``, ``place_repair.tcl``
   * - ``top-cts``
     - ``flow/gsdf_top/pre_cts.tcl``, ``post_cts.tcl`` (and
       ``insertion.tcl``, ``equalize.tcl``, ``flow/common/post_cts.tcl``,
       ``/opt/signoff/sdc.tcl``)
   * - ``top-grt``
     - ``flow/gsdf_top/global_route.tcl``, ``post_grt.tcl``,
       ``balance.tcl``, ``scan_enable.tcl``,
       ``constraints/gsdf_top_shift.sdc`` (and ``insertion.tcl``,
       ``equalize.tcl``, ``/opt/signoff/sdc.tcl``)
   * - ``top-route``
     - none
   * - ``top-eco``
     - ``flow/eco/eco.mk``, ``eco.tcl``, ``constraints/gsdf_part_func.sdc``,
       ``flow/measure/partition_budgets.tsv`` and the budget view's scripts
       (``flow/measure/budget_view.tcl``, ``common.tcl``, ``budgets.tcl``,
       ``flat_load.tcl``, ``annotation.tcl``)
   * - ``top-budget``
     - ``flow/eco/budget.tcl``, ``eco.tcl``, ``flow/measure/flat_timing.tcl``,
       ``constraints/gsdf_part_func.sdc``, ``flow/measure/partition_budgets.tsv``
       and the budget view's scripts, as ``top-eco``
   * - ``top-final``
     - ``flow/gsdf_top/pre_final_report.tcl`` (and ``mesh.tcl``)

A stage's outputs are the files that ORFS's rules name for it, in the order
in which they are made (for the floorplan ``2_1_floorplan.odb`` and
``.sdc``, ``2_2_floorplan_macro.odb``, ``2_3_floorplan_tapcell.odb``,
``2_4_floorplan_pdn.odb``, ``2_floorplan.odb`` and ``2_floorplan.sdc``; for
the finish also ``logs/.../6_report.log``). For ``top-abstract`` they are the
eight views in ``build/gsdf_top/abstract``, for ``top-eco`` the ECO's
database and netlist in ``build/gsdf_top/eco``, for ``top-budget`` the
round's database and netlist in ``build/gsdf_top/budget``, and for
``top-final`` the
files that ``build/gsdf_top/final.odb``, ``.gds``, ``.v`` and ``.spef`` link
to.

After a stage passes, ``build/stamps/STAGE`` records every input's hash, the
hash of its outputs, its wall time and the commit. At the start of the next
run a stage is unchanged when all its inputs hash as recorded and its
outputs are still the recorded ones; a stage after a changed stage is
changed too. Then, before anything runs:

* the outputs of the unchanged stages get new dates, a microsecond apart in
  stage order, so that ORFS's rules, which compare dates, find them newer
  than the freshly checked-out sources and up to date;
* the outputs of the changed stages are dated to 1970 and their stamps
  removed, so that ORFS makes them again even when only a file that its
  rules do not name has changed (a ``config.mk`` or a hook script);
* unchanged stages are listed as ``SKIPPED-unchanged`` and not run.

``make signoff-plan`` prints the same decision without running or dating
anything, with the reason for each stage, such as
``redo: flow/gsdf_part/pins.tcl changed``.

To force a stage, delete ``build/stamps/STAGE``: that stage and every stage
after it are made again. Deleting ``build/stamps`` rebuilds everything.

Summary
-------

``build/signoff_run/summary.txt`` has one line for each stage and check:
its name, ``PASS``, ``FAIL``, ``NOT-RUN`` or ``SKIPPED-unchanged``, its wall
time in minutes, and a note: the reason a stage was redone, the log of a
failure, or, for a skipped stage, the time it took when it was built and
that run's commit. The last lines give the commit at the start of the run,
whether the tree was clean, and the verdict. The file is rewritten after
each entry. Each entry's output is in ``build/signoff_run/logs/ENTRY.log``.
The stage times that the README gives come from this file; no complete run
has been made with this target yet.

Self-test
---------

``make stage-selftest`` runs ``flow/stage.py`` on a fake flow
(``tests/cases/stage``): three stages whose rules compare dates as ORFS's
do, and two checks, in a scratch checkout under ``build/stage_selftest``.
Each of its 13 cases runs the flow and compares the steps that ran, each
entry's result and the exit status with the expected ones. The cases cover a
first run, a new checkout in which every source has a new date (no step
runs), a one-byte change in one input (that stage and the next run, the
first does not), a change in a file that no rule names, in a sourced Tcl
file, in a variable on the command line and in one matched by a pattern, a
failed stage (its check is not run, the other check runs, the run fails), an
output changed in place, a deleted stamp and a failed check.

Three copies of ``flow/stage.py`` must fail it: one that does not date the
outputs of unchanged stages (the first stage runs again after the one-byte
change), one whose hashes leave out file content (the change is not seen)
and one that does not date the outputs of changed stages to 1970 (a changed
output of the first stage is not made again). On ``make stage-selftest``
all 13 cases pass with ``flow/stage.py`` and each copy fails its case; the
whole target takes about 7 s.

Limits
------

* A file that a variable names, such as ``PART_RTL`` or ``TOP_RTL_FILES``
  on the command line, counts by its name only; the table hashes the
  committed RTL.
* The variables hold absolute paths, so a checkout in another folder
  rebuilds every stage.
* A script that a configuration names for the first time must be added to
  its stage in ``flow/signoff/stages.py``; the Tcl files it sources need
  not be.
* A stage must not change an earlier stage's outputs in place: the earlier
  stage would then count as changed at the next run.
