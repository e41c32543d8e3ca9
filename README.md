# Graftonite-SDF

Graftonite-SDF is the signed-distance-field collision evaluator of a
trajectory-optimization motion-planning chip, implemented in ASAP7 at
1.066 GHz (938 ps). For every body sphere at every waypoint it places the
sphere from the streamed link pose, interpolates the 16-bit distance field and
its gradient at the sphere centre, applies a weighted hinge and sums cost and
gradient per waypoint and link. The top level `gsdf_top` holds dispatch, the
tile buffer, the reduction tree, the control registers and the 288-bit
trajectory pass-through, and four copies of the hardened partition `gsdf_part`
evaluate two spheres per cycle between them.

![gsdf_top final](runs/gsdf_top_final.png)

The present RTL is laid out: run R8, one `make signoff` of commit fe77a6c
in the clone and build folder of runs R5 to R7, passed all 39 of its
entries, and `signoff` said SIGNOFF PASS for `gsdf_part` and for
`gsdf_top`, also with `--release`; R8 was release 1.2. That sign-off judged
the layout rules with the kit's DRC deck alone, which leaves out gaps at
short edges of M2 and M3 and, on a die of this size, runs on some 10 um
windows only; the top's layout of that release breaks M2.S.6 at
(221.709, 175.264) um. Both sign-off configurations now also run the
project's own deck of M2 and M3 spacing by rules S.1 to S.6 on the whole
die (`flow/drc/whole_die.drc`, self-test `make drc-selftest`). The
partition's layout has no marker of it (run R10). The top's detailed route
keeps its M1 to M3 wires 0.1 um off the partitions' cores
(`flow/gsdf_top/route_keepout.tcl`): R10's routed top has no marker at or
in a partition, and 2,563 in the top's north band; its ECO and final
stages have not been run to the end. The top's layout rules are open
(`signoff/pending`), and release 1.2's DRC verdict does not stand for them.
The present RTL differs from release
1.1 (run R2 of commit 5491557, recorded at 6a61d66) in one change (commit
4008b9b): a LINK_COUNT write while ENABLE is 1 is refused with SLVERR,
since a count changed under a running pose stream could leave dispatch
waiting for a pose that never comes (bench run `csr`, steps 8 and 9,
`runs/linkcount_bench.txt`). The figures below are R8's, at commit fe77a6c,
unless the Run column says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 938 ps, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | setup +22.2 ps, hold +6.6 ps, SIGNOFF PASS, also with `--release` | P6, signed off again in R8 |
| Core clock, top | as above | setup +5.4 ps (SS), hold +5.1 ps (FF), +16.8 ps (SS); no slew or clock-slew pin over its limit; SIGNOFF PASS, 29 checks, also with `--release` (30 checks) | R8 (`runs/signoff_gsdf_top.txt`) |
| Layout rules, M2 and M3 spacing at short edges (S.1 to S.6), whole die | no marker | partition: none; top after detailed routing with the keep-outs: none at or in a partition, 2,563 in the north band (M2.S.2 2,358, M2.S.4 99, M3.S.4 100, M2.S.6 2, M3.S.6 4); final top: not built | R10, own deck |
| Core clock, flat across the levels | as above | func: setup +11.1 ps and hold +16.8 ps (SS), hold +5.1 ps (FF); shift: setup +5,435.0 ps, hold +16.8 ps (SS) and +5.1 ps (FF) | R8, `make measures` |
| Partition budgets, one set for four places | flat timing in both modes | every judged port within its budget in both modes at SS and FF: window inputs up to 296.3 ps against 300 ps (`u_part1/win_data[110]`), result outputs' minimum down to -47.1 ps (SS, `u_part0/part_res_tag[0]`) against -50 ps, configuration inputs 279.0 ps, operand inputs 269.9 ps, result outputs' maximum 248.2 ps | R8 with P6, `make measures` |
| No control output unknown after reset | four-state simulation (Icarus) | RTL of both levels and both final netlists: none | R8, `make fourstate-rtl`, `fourstate-netlist` |
| Sweep, 64 waypoints of 256 spheres | at most 8,192 cycles | 8,192 | bench `workload`, RTL and the top's final netlist (R8) |
| Window refill | at most 512 cycles | 511 from command to first read | bench `workload`, RTL and the top's final netlist (R8) |
| Last sphere-table read to result | at most 34 cycles | 29, also on the top's final netlist | bench, RTL; R8 gatesim |
| Pass-through | exactly 2 cycles | 2, also on the top's final netlist (48 runs) | bench, RTL; R8 gatesim |
| Scan | a shift through every chain | 12 chains of the top's final netlist and both of the partition's | R8, `make scan-flush` |
| Partition cells | about 28,000 (ceiling 56,000) | 28,979 at synthesis, 31,150 final | P6 |
| Top's own cells | about 13,000 (ceiling 26,000) | 19,637 at synthesis; 37,090 final with the trees, repeaters and hold buffers | R8 |
| Partition starting utilization | 52% | 52.6% at the floorplan, 54.0% final | P6, `make measure-utilization` |
| Outline | goals: partition 18,282 to 18,300 um2, top 130,066 to 130,196 um2 | top 456.408 x 285.12 um (130,131 um2, 1.60:1), partition 104.544 x 174.96 um (18,291 um2) | R8, P6 |
| Channels between partitions | at most 12 um | 12.000 um, three channels | R8, `make measure-channels` |
| SLVT share | at most 35% per level | partition 31.0%, top 15.4% | P6, R8, `make measure-slvt` |
| Static IR drop | 0.5% partition, 2.5% top grid | partition 0.30%, top 1.80% | P6, R8 |
| Port registers about the mean clock arrival | within 5% of the period (46.9 ps) | partition 28.2 ps, top 34.9 ps | P6, R8 |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 100% / 99.3% | R8 sign-off runs |
| Mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20, top 27 of 30 and 18 of 20 | R8 sign-off runs |
| CI time | about 20 minutes | 681 s, 17 of 17 steps | `make ci` on a clean clone of 2d36437, `CI_CORES=4`, beside the top's ECO stage on 12 threads (R10) |

R8 (`runs/runs.rst`, section "R8") ran on the clone and build folder of
R5 to R7, brought to fe77a6c: the stages up to the top's ECO stage had
unchanged inputs and were skipped by their stamps (the partition's built in
R5 at a6d6f3d with P6's figures, the top's up to the detailed route in R5
at 4008b9b, the ECO stage in R7 at b80bd53), and the budget round
(`top-budget`, ECO stage document, section "Budget round") and every entry
after it ran in R8. The table, `runs/signoff.csv`, both sign-off excerpts,
the measures, the bus plan, the views listing and the layout picture come
from R8, at fe77a6c; the `--release` excerpts
(`runs/signoff_release_NAME.txt`) come from runs on R8's databases. The
partition's layout figures are those of run P6 (the partition stages of
`make signoff` on a clean clone of 3fc259b), whose databases R5 rebuilt to
the last digit and R8 signed off again.

## State

RTL freeze: the RTL was frozen at commit 62a6446. From there on an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit message. One change has been made since: reset and
configuration stations in the band, which drive the partitions' `rst_n`,
origin and margin pins from a register next to them, and a registered reset
term for the control registers' staging clock gates (reasons: the whole
sign-off of run T6, setup -41.4 ps from the origin register and `rst_n`
into `u_part3`; the flat budget check of T6, `rst_n` 470 to 508 ps against
the partitions' 300 ps; the global-route report of trial T7, `rst_n` into
the staging clock gates at -92.7 ps). The RTL was then frozen at 1de473f,
under the same rule. One change has been made since, at b41acae: the AXI4-Lite
responses `axil_bresp` and `axil_rresp` are reset to OKAY (reason: the
four-state check of the top's RTL found them unknown after reset). Another
at 4008b9b: a LINK_COUNT write while ENABLE is 1 is refused (reason: the
bench run `csr`, steps 8 "count lowered" and 9 "count raised", in which the
evaluator hung after a granted LINK_COUNT write).

The outlines are fixed as goals:

| Level | Die width x height | Area | How it follows |
|---|---|---|---|
| `gsdf_part` | 104.544 x 174.96 um | 18,291 um2 (core 103.464 x 173.88 um) | 52% starting utilization of about 9,420 um2 of banks and cells gives a core of 18,115 um2; with the top at 1.6:1 (width 4w + 36 um, height h + 108.16 um) this gives w = 104.7 um and h = 176 um, rounded down to the 0.432 um site and M5 pitch and to eight rows (2.16 um) |
| `gsdf_top` | 456.408 x 285.12 um | 130,131 um2, 1.60:1 | four partitions and three 12 um channels across the core (454.248 um), the partition's height plus the 108.16 um band of SRAMs and stations, 1.08 um core margins |

The derivation is in the specification, section "Floorplan".

Closed:
- The credit counter's full range: the bench run `credits` ends with 63
  credits returned 51 cycles after each result and one-word groups at full
  rate, about 42 credits outstanding, and the dispatch schedule check fails
  a counter that keeps 5 bits (`tests/cases/faults/credit_width.patch`,
  planted by the top's sign-off check `faults` in CI).
- The partition's layout against M2 and M3 spacing at short edges on the
  whole die: no marker of the own deck, and `signoff` on the partition,
  which runs that deck, says SIGNOFF PASS (run R10). The deck's self-test
  (`make drc-selftest`, in CI) draws 32 cases, among them one of each gap
  that the kit's deck leaves out, and fails eight broken copies of the deck.
- Release 1.2, the layout of the present RTL (run R8, one `make signoff`
  of fe77a6c, 39 of 39 entries pass; its layout rules without the own
  deck, see Open): SIGNOFF PASS for `gsdf_part` and
  `gsdf_top` (29 checks pass at each level) in `func` and `shift` at SS, TT
  and FF, and with `--release` at each level (30 and 29 checks). The top's
  ECO stage (built in R7) took setup at SS from -62.4 ps on the routed top,
  as the partitions' budget view times it, to -8.8 ps in two routing rounds
  and to +4.3 ps in the threshold voltage round, hold at FF to +5.3 ps and
  its 50 slew pins to none. The budget round that follows it swapped 21
  cells to another threshold voltage and changed no wire.
- Every check of the project's own on R8's final databases: flat timing in
  both modes at SS and FF with every judged partition port within its
  budget, the clock arrival across the levels, the scan flush of every
  chain of both levels and the broken-chain case, the four-state check of
  both levels' RTL and final netlists, the netlist simulation figures,
  utilization, channels, SLVT share, the bus plan (`doc/bus_plan.rst`,
  generated from R8) and the hand-off views (`runs/views.txt`), each with
  its failing cases.
- Release 1.1 (run R2 of 5491557, recorded at 6a61d66): both levels SIGNOFF
  PASS, with `--release` too, and every check of the project's own passed.
- The partition budgets across the levels: the top's ECO stage times the
  partitions by a budget view of the partition's slow corner
  (`make measure-budget-view`, ECO stage section "Partition budgets"), in
  which each port that the budget table judges in func is held to the time
  that the partition alone is given or must deliver by. In R1, timed by the
  abstract, the top had spent the slack inside the partition, and 23 ports
  lay over 300 ps (window inputs up to 331.5 ps). The view holds only the
  max side of the budgets, so the stage `top-budget` follows the ECO (ECO
  stage section "Budget round"): it takes each port's figure from the flat
  check and swaps threshold voltages at the top until every judged port
  lies 3 ps inside its budget on its own timing. In R7, without it, window
  inputs reached 300.4 ps and the result outputs' minimum -62.9 ps against
  -50 ps.
- The partition by the committed flow (run P6), its abstract (LEF and one
  Liberty view a corner, each in a session of its own, timed at 100 ps of
  input slew, which its inputs carry as their limit), and its budgets as one
  table by port group and mode (`flow/measure/partition_budgets.tsv`,
  Integration notes section "Port budgets and insertion delay").
- `make signoff` (alias `make results`): every stage and check in one run,
  a stage redone only when its inputs' content changes (`doc/rebuild.rst`,
  `make stage-selftest`).
- The counters' clearing rule and saturation: the bench run `clear`, written
  from the specification, passes on the 1.1 RTL (16 of 16 counts) and fails
  on a candidate change (16 mismatches), so the RTL stays at 1.1; bounded
  proofs of the counters (`make counter-proof`) run in CI, with seven bad
  copies that fail.
- A LINK_COUNT write under a running pose stream no longer hangs the
  evaluator: it is refused while ENABLE is 1 (interface, section Access
  rules). Bench run `csr`, steps 8 to 10, fails on the RTL before the change
  (10 mismatches) and passes after it (`runs/linkcount_bench.txt`).
- The partition budget table (`flow/measure/partition_budgets.tsv`) gives
  reasons that are true of the constraints, and the integration notes hold
  the table that `make measure-budget-doc` writes from it; CI runs that
  check with a copy of the notes that must fail.
- CI through global placement of the partition, with the placement checks
  and `signoff --early` on that database.

Open (`signoff/pending`):
- The top's layout rules. The own deck on R10's routed top (before the ECO
  stage) finds no marker at or in a partition, where release 1.2 broke
  M2.S.6: the keep-outs hold the top's M1 to M3 wires off the strips
  between each partition's core and its outline. It finds 2,563 markers in
  the north band of SRAMs and stations: M2.S.2 2,358, each between M2
  drawn inside a kit cell (the first one read: an `SDFHx1_ASAP7_75t_L`)
  and a routed M2 piece 18 to 24 nm away, since the technology LEF's
  end-of-line rule lets the router keep 18 nm where the rule text asks
  25 nm; and 205 more: M2.S.4 99 (27 of them at a cell's M2), M3.S.4 100,
  M2.S.6 2 and M3.S.6 4, the last 178 between routed shapes only. No repair of these has
  been run, and the ECO and final stages of this route have not been run to
  the end, so the top's `drc` item `own/whole_die/*` stays in
  `signoff/pending`.
- The kit's other rules are judged in the sign-off command's windows only
  (40 of the partition's 198 in R10, 36 or a fifth on a large die). The
  kit's deck over the partition's whole die did not end in KLayout within
  90 min in deep mode, nor within 80 min in flat mode in 20 um tiles on 3
  threads (R10), so it is not part of the own deck. M1.S.6 is left to the
  kit's cells: the sign-off command counts it as a rule that stock blocks
  break, and the partition's layout has 2,344 such markers (R9), whose
  places were not sorted.
- The change order stage (`flow/change`, change order document) is not
  part of `make signoff` and runs at commit a6d6f3d; its last run (R4)
  stopped in its scan enable step with EST-0104.
- The sign-off of the top times the partitions by their abstract. The
  budget view, which is stricter on 688 ports, is read only by the ECO
  stage and, through the flat check, by the budget round and
  `make measures`.
- The budget view is optimistic on window inputs: in R7 it read +17.2 ps of
  setup slack at `u_part1/win_data[108]`, where the flat check found the
  port 0.4 ps over its 300 ps budget. The budget round, not the view, keeps
  such ports within budget.
- The budget round works on the flat figures of the ECO's extraction; the
  final stage extracts again, and on R7's database the two differed by up
  to 0.4 ps in the flat check. Its 3 ps margin covers that. It times only
  the func mode: the shift mode is judged after it, by the top's sign-off
  and the flat check in shift, both of which pass on R8.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | the specification: formats, arithmetic, memories, pipelines, dispatch schedule, clocks |
| `doc/interface.rst` | ports, streams, control registers and what happens where requests meet |
| `doc/design_review.rst` | the review findings with their fixes and the runs that cover them |
| `doc/integration.rst` | notes for the chip integrator |
| `doc/bus_plan.rst` | the bus plan, generated by `make bus-plan`: stations, layers, repeaters and stage slack of each bus, the tracks across each SRAM column and channel |
| `doc/eco.rst` | the timing ECO stage on a routed database: its steps, the clock step, margins and trials |
| `doc/rebuild.rst` | `make signoff`: its stages, what it compares and how to force a stage |
| `rtl/` | Verilog: `part/` the partition, `top/` the top level, `common/` SRAM and clock-gate wrappers |
| `model/` | bit-exact Python model and the generators of the bench vectors |
| `tb/` | partition and top-level benches, behavioural models of the macros, `tb/scan/` the scan flush bench, `tb/fourstate/` the four-state benches |
| `tests/cases/` | bench vectors, generated by `make vectors` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and Tcl hooks: floorplan, pins, power grid, scan, clock tree; `flow/scan/` the scan flush, `flow/sim/` the four-state check, `flow/measure/` the own measures, the partition budget table and the bus plan generator, `flow/signoff/` the sign-off targets and the stage table of `make signoff`, `flow/stage.py` its stage runner, `flow/eco/` the timing ECO, `flow/views/` the hand-off views |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | pictures, report excerpts and the record of runs |

## Tools

The project needs the machine's `signoff` command, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Use

The test command of every landing is

    make ci

It runs the model's self-check, checks that the committed vectors are what
the generators write, runs `signoff` on both levels for the lock, design,
bench, coverage and mutants, runs the four-state check of both levels' RTL,
the top's planted faults (`faults`: the bench must catch each one), the
counters' bounded proofs, the self-test of the whole-die layout deck, the
bus plan document generator's failing cases and the budget table check of
the integration notes, takes the
partition through global placement with the placement checks in
both modes (and their four failing cases), runs the scan flush on that
netlist and on a copy with a cut chain (which must fail), builds the
partition abstract and synthesises the top, and runs `signoff --early` on
the placed partition and the synthesised top. The steps run in three lanes
side by side (`.ci/steps`, cores from `CI_CORES`, all by default). On a clean clone of 2d36437, with `CI_CORES=4` beside the top's ECO stage on 12 threads, it passed 17 of 17 steps in 681 s. It writes the partition
abstract into `build/`, so run it in a clean clone, not in a tree whose
`build/` holds a final partition.

`make signoff` rebuilds every result from the committed files, both levels
from synthesis to GDS with the top's ECO stage, both `signoff` runs and every
check of the project's own, and writes each entry's verdict and time to
`build/signoff_run/summary.txt`; a stage whose inputs' content is unchanged
is not run again (`doc/rebuild.rst`). Its stages took, the partition on 8
threads and the top on 12 (`build/signoff_run/summary.txt` of R8; the stages
that R8 skipped by their stamps with the time and commit of the run that
built them, R5's and R7's):

| Stage | Time | Stage | Time |
|---|---|---|---|
| `part-synth` | 1.1 min (a6d6f3d) | `top-synth` | 0.7 min (4008b9b) |
| `part-floorplan` | 1.3 min (a6d6f3d) | `top-floorplan` | 1.8 min (4008b9b) |
| `part-place` | 21.3 min (a6d6f3d) | `top-place` | 7.6 min (4008b9b) |
| `part-cts` | 1.2 min (a6d6f3d) | `top-cts` | 3.0 min (4008b9b) |
| `part-route` | 15.0 min (a6d6f3d) | `top-grt` | 78.9 min (4008b9b) |
| `part-final` | 2.2 min (a6d6f3d) | `top-route` | 50.0 min (4008b9b) |
| `top-abstract` | 0.8 min (4008b9b) | `top-eco` | 114.1 min (b80bd53): routing rounds of 62 and 46 min, the threshold voltage round 5 min |
| `signoff-part` | 4.6 min (R8) | `top-budget` | 22.8 min (R8), 13 min of it the round's own session |
| own checks after `signoff-top` | 77.5 min (R8) | `top-final`, `signoff-top` | 4.7 and 19.9 min (R8) |
| whole run from an empty build folder | about 7.2 h, by the sum | | |

Other targets:

| Target | Does |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the model |
| `make part-synth`, `part-floorplan`, `part-global-place`, `part-place`, `part-cts`, `part-route`, `part-final` | partition flow stages, in `build/gsdf_part`; each stage keeps its database |
| `make part-check`, `part-check-selftest` | placement and scan checks of a placed partition (`CHECK_STAGE=global` for a globally placed one), and their failing cases |
| `make part-pictures`, `part-report` | partition pictures and the final timing excerpt in `runs/` |
| `make top-abstract` | partition abstract (LEF, Liberty per corner, each in its own session) for the top |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-budget`, `top-final` | top flow stages, in `build/gsdf_top`; `top-grt` ends with the scan enable step (shift mode, `scan_en` free); `top-eco` is the timing ECO on the routed top, `top-budget` the threshold voltage round that holds the partition budgets as the flat check judges them, finished by `top-final` |
| `make top-congestion` | trial global route of the placed top and its congestion map |
| `make signoff-part`, `signoff-top` | whole `signoff` runs, recorded in `runs/signoff.csv`, with excerpts in `runs/` |
| `make scan-flush`, `scan-flush-broken` | scan flush of the final netlists at 100 MHz in shift mode; the broken chain that must fail |
| `make fourstate-rtl`, `fourstate-netlist`, `fourstate-selftest` | four-state simulation (Icarus) of both levels after reset: no valid, ready, response or `scan_out` unknown; and its failing bad inputs |
| `make measures`, `measure-selftest` | the project's own measures in `runs/measures/` (flat timing and partition budgets in both modes, clock arrival, insertion delay, utilization, channels, SLVT), and their failing bad inputs |
| `make measure-budget-doc`, `measure-budget-doc-check` | whether the integration notes hold the partition budget table that `flow/measure/partition_budgets.tsv` gives; with a copy of the notes that must fail (CI) |
| `make measure-budget-view` | the partition's slow view with its judged ports held to their budgets, which the top's ECO stage times the partitions by |
| `make eco`, `eco-selftest` | timing ECO on any routed database (`doc/eco.rst`), and its failing bad inputs |
| `make gatesim-figures` | latency figures of the top's final-netlist simulation in `runs/gatesim_top.txt` |
| `make bus-plan`, `bus-plan-doc-check` | the bus plan figures in `runs/bus_plan.txt` and the document `doc/bus_plan.rst` made from them, after the generators' self-checks; the document generator's failing cases alone |
| `make drc-selftest` | the whole-die layout deck (`flow/drc/whole_die.drc`) on the drawn cases of `tests/cases/drc`, which must give their markers, and eight broken copies of it that must fail |
| `make counter-proof`, `counter-proof-selftest` | bounded proofs of the miss and drop counters (smtbmc with z3), and the seven bad copies that must fail |
| `make measure-scan-enable-selftest` | the flat check's `scan_en` part in shift, and its four failing bad inputs |
| `make views`, `views-selftest` | the hand-off views in `build/views/` and their listing in `runs/views.txt`, and their failing bad inputs |
| `make signoff` (alias `make results`), `signoff-plan`, `stage-selftest` | every result above, in order, from the committed files; what it would redo and why; the self-test of its stage decisions |

## Known weaknesses of the benches

- Seven mutants survive, and no bench can catch them: the sign-off command's
  design check forbids a bench to reach inside the design, so no white-box
  check is possible, and from the pins their effect cannot be seen. Argued
  from the RTL (partition draw, then top draw):
  the partition's carried tag register, inverted on every hold cycle and
  sampled exactly two cycles after loading, so that the two inversions cancel
  (operands in back-to-back cycles would show it, and the specification
  forbids them); the partition's pose clock-gate enable held at 1 (the pose
  register reloads a value that only changes on a group's first operand);
  at the top, `u_part0.group_first` held at 1 (the top holds pose and tag
  constant for a whole group; a partition built with the same change fails
  the partition bench in its runs `random`, `pose` and `order`); the
  sphere-table read enable inverted (the read moves a cycle early, and the
  address is the same in the cycle before every read); bank lookups that
  ignore `valid_6`, the pose-buffer chip enable held at 1 and a bank chip
  enable set in reset (extra reads whose data nothing uses). They count
  against the bars, which pass: partition 28 of 30 and 20 of 20, top 27 of 30
  and 18 of 20.
- Counter saturation at 2^32 - 1 is not simulated (it needs 2^32
  increments); bounded proofs cover it instead (`make counter-proof`, depth 5
  from a free start, so each one-step property holds from every state). The
  clearing rule is decided by the bench run `clear`
  (`runs/counter_clear_bench.txt`): a clearing write of cycle X loses the
  increments of cycle X and before and counts those of cycle X + 1 on, as
  the specification's cycle numbering and the interface's access rules give
  it. The RTL of release 1.1 passes it. A candidate change that also dropped
  the increment of cycle X + 1, made on an earlier reading of the rule, fails
  it in 16 checks and was not committed.
- For ENABLE cleared in mid-stream, the top bench accepts any prefix of the
  results and checks only that no group issues after the write's cycle plus
  2. Groups around a mid-sweep refill are checked against their contents and
  a lower bound of their schedule, not cycle-exactly.
- In the top bench, a wait for results fails after a cycle limit only
  where the script gives one: steps 8 and 9 of run `csr` (3,000 cycles).
  Other waits, step 10 of `csr` among them, are bounded only by the bench's
  watchdog on the whole run (the script's cycle count), which names the
  script line it stopped at.
- Scan inputs are held at 0 in both benches, and W_ROT is tested only at its
  value of 10 at the pins (the model covers 10 to 14).
- Removing the reset of `config_done` in `u_dispatch` survives both benches,
  since `config_done` follows `config_request`, which is reset; the reset is
  redundant, and the RTL keeps it.
- The four-state check of the RTL is X-optimistic (an `if` on an unknown
  condition takes the else branch); the netlist runs are the pessimistic
  ones.
- `scan_mode` is held constant in both of the top's modes (0 in func, 1 in
  shift), so its own transition is never timed; `scan_en` is free in shift
  and timed there (integration notes, section Partition budgets).
- The flat check reads run-time copies of the kit's sequential Liberty
  files without the condition that makes OpenSTA stop a clock gate whose SE
  is held at 1; a kit whose text differs leaves the copies unchanged, and the
  check then fails on the registers left without a clock.
- The top's Liberty views are nominal delays: `write_timing_model` sets the
  constraints' derates aside, so the chip's own on-chip variation applies to
  them. Their stand-alone constraints name the reference registers that the
  final SPEF gives; sign-off's own extraction could choose others. The
  stand-alone constraints are checked by reading them into OpenSTA, not by
  comparing their timing with the committed constraints' (that was done once
  by hand, on a stand-in).

