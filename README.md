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

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 938 ps, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | setup +22.2 ps, hold +6.6 ps, SIGNOFF PASS | P6 |
| Core clock, top | as above | T13: setup -0.9 ps (SS, 1 endpoint, `tile_tdata[81]` into a slot 1 write register), hold passes, no slew or clock-slew pin over its limit; SIGNOFF FAIL, 26 checks pass: slack open, and electrical and clocks failing only on their stale `signoff/pending` rows (removed since); not one `make signoff` run. Before, on the `make signoff` run of da1ffe3: setup -12.3 ps, 2 slew pins, 10 clock pins over 60 ps at TT | T13 (`runs/signoff_gsdf_top.txt`); da1ffe3 run |
| Core clock, flat across the levels | as above | func: setup -0.9 ps (SS), hold +7.0 ps (SS) and +3.8 ps (FF); shift passes; fails on the setup miss | T13, `make measures` |
| Partition budgets, one set for four places | flat timing in both modes | func at SS: window inputs up to 331.5 ps (`u_part1/win_data[64]`, 21 ports of three partitions), two configuration inputs at 321.5 ps and one result output at 309.1 ps against 300 ps; shift and FF pass; fails (T11: `op_last` 546.9 ps, placed apart since) | T13 with P6, `make measures` |
| No control output unknown after reset | four-state simulation (Icarus) | RTL of both levels, P6's final netlist and T13's final top: none | `make fourstate-rtl`, `fourstate-netlist` |
| Sweep, 64 waypoints of 256 spheres | at most 8,192 cycles | 8,192 | bench `workload`, RTL |
| Window refill | at most 512 cycles | 511 from command to first read | bench `workload`, RTL |
| Last sphere-table read to result | at most 34 cycles | 29, also on the top's final netlist | bench, RTL; T13 gatesim |
| Pass-through | exactly 2 cycles | 2, also on the top's final netlist (44 runs) | bench, RTL; T13 gatesim |
| Partition cells | about 28,000 (ceiling 56,000) | 28,979 at synthesis, 31,150 final | P6 |
| Top's own cells | about 13,000 (ceiling 26,000) | 19,689 at synthesis; 37,622 final with the trees, repeaters and hold buffers | T13 |
| Partition starting utilization | 52% | 52.6% at the floorplan, 54.0% final | P6, `make measure-utilization` |
| Outline | goals: partition 18,282 to 18,300 um2, top 130,066 to 130,196 um2 | top 456.408 x 285.12 um (130,131 um2, 1.60:1), partition 104.544 x 174.96 um (18,291 um2) | P6, T11 |
| Channels between partitions | at most 12 um | 12.000 um, three channels | T11, `make measure-channels` |
| SLVT share | at most 35% per level | partition 31.0%, top 14.7% | P6, T13, `make measure-slvt` |
| Static IR drop | 0.5% partition, 2.5% top grid | partition 0.30%, top 1.80% | P6, T13 |
| Port registers about the mean clock arrival | within 5% of the period (46.9 ps) | partition 28.2 ps, top 36.9 ps | P6, T13 |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 100% / 99.3% | `make ci` |
| Mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20, top 27 of 30 and 18 of 20 | `make ci` |
| CI time | about 20 minutes | 626 s, 14 of 14 steps | `make ci` on a clean clone of 84ea218, 4 cores, beside a top ECO round |

The partition's layout figures come from run P6, the partition stages of
`make signoff` on a clean clone of commit 3fc259b, signed off again in
run T13 (SIGNOFF PASS; excerpt `runs/signoff_gsdf_part.txt`, figures in
`runs/signoff.csv`). The top's figures come from run T13: `make signoff` on
a clean clone of d0e6fee, brought forward to f1b690f during its detailed
route (the commits between change the ECO stage, the bus plan and documents
only), took the top through its global route, detailed route and the ECO
stage's first round, whose verdict then stopped it; the ECO's rounds 2 and
3, the final stage, the whole `signoff` run of the top and the project's
own checks were then run by hand on that run's databases with the stages'
own commands (`runs/runs.rst`, sections "make signoff of d0e6fee and
f1b690f" and "T13"). T13 is therefore not one `make signoff` run, and the
top is not signed off. The layout picture and `runs/gsdf_top_final_timing.txt`
are T13's final top (ECO round 2). Other top figures come from run T11 (RTL
1de473f), as the table names them. The records are in `runs/runs.rst`. The
bench, coverage and mutant figures were measured by `make ci` on the commit
that carries this page.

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
four-state check of the top's RTL found them unknown after reset).

The outlines are fixed as goals:

| Level | Die width x height | Area | How it follows |
|---|---|---|---|
| `gsdf_part` | 104.544 x 174.96 um | 18,291 um2 (core 103.464 x 173.88 um) | 52% starting utilization of about 9,420 um2 of banks and cells gives a core of 18,115 um2; with the top at 1.6:1 (width 4w + 36 um, height h + 108.16 um) this gives w = 104.7 um and h = 176 um, rounded down to the 0.432 um site and M5 pitch and to eight rows (2.16 um) |
| `gsdf_top` | 456.408 x 285.12 um | 130,131 um2, 1.60:1 | four partitions and three 12 um channels across the core (454.248 um), the partition's height plus the 108.16 um band of SRAMs and stations, 1.08 um core margins |

The derivation is in the specification, section "Floorplan".

Closed:
- The partition by the committed flow: `make signoff` on a clean clone took
  it from synthesis to GDS (run P6: scan chains ending in a `scan_mode`
  gate, result outputs held 50 ps) in 45 minutes beside two top runs, and
  its whole `signoff` run says SIGNOFF PASS in `func` and `shift` at SS, TT
  and FF (`runs/signoff_gsdf_part.txt`). Its final netlist passes the
  four-state check and the scan flush of both chains.
- The partition's abstract: LEF and one Liberty view a corner, each written
  in a session of its own from an SDC without a driving cell, timed at
  100 ps of input slew, which its inputs carry as their limit.
- The partition's budgets as one table by port group and mode
  (`flow/measure/partition_budgets.tsv`, Integration notes section "Port
  budgets and insertion delay"), which the flat check reads and the
  integration notes must hold; groups that a mode does not judge are listed
  with their reason, which the check confirms pin by pin. The flat check
  now times every register in shift too.
- Checks: the four-state simulation of both levels, RTL (in CI) and final
  netlists, with its failing cases; reset tests at the 4-cycle minimum in
  mid-traffic, with an access in the first cycle after reset, from a random
  start state, and in each cycle of a control write's crossing between
  `core_clk` and `ctrl_clk` (both benches, all passing); the insertion
  delay by group; the hand-off views (`make views`) with their self-test.
- `make signoff` (alias `make results`): every stage and check in one run,
  a stage redone only when its inputs' content changes (`doc/rebuild.rst`,
  `make stage-selftest`); the top's ECO stage is part of it, in up to four
  rounds (`make top-eco`), and the top's global and detailed routes are
  stages of their own.
- CI through global placement of the partition, with the placement checks
  and `signoff --early` on that database, in about 10 minutes.
- The top's earlier results still stand as recorded: T11 is routed with no
  violation, GDS, and a whole `signoff` run (SIGNOFF OPEN, 26 checks pass,
  `runs/signoff_gsdf_top.txt`); the scan flush of its final netlist (12
  chains, 16,266 flops), its gatesim figures (pass-through 2 cycles in 44
  runs, results 29) and its own measures.

Open (each miss is a row of `signoff/pending`; the project's own under keys
without a colon):
- The top is not signed off. The last `make signoff` (clean clone of
  d0e6fee, brought forward to f1b690f before its ECO stage; `runs/runs.rst`,
  section "make signoff of d0e6fee and f1b690f") routed the top with no
  violation (global route +0.04 ps after its last setup repair; extracted
  route: setup -30.8 ps, hold -3.9 ps, 66 slew pins), and its ECO stage
  stopped after round 1 (setup -41.4 ps at SS, hold -0.7 ps at FF), whose
  verdict then failed any result worse than the round's input. The verdict
  now lets rounds before the last end worse (d511ba1); a `make signoff` on
  that commit redoes the ECO stage and everything after it.
- T13 (the run above, finished by hand): round 2 of the ECO took setup to
  -0.7 ps and hold to +7.0 ps (SS) and +2.5 ps (FF), with no slew pin and
  no clock pin over 50 ps at SS; on that database the whole `signoff` run
  of the top leaves only slack open (setup -0.88 ps on one endpoint), and
  the top's scan flush, the four-state check and the netlist simulation
  pass. Round 3, by hand on round 2's database, gave setup +11.0 ps at SS,
  hold +6.3 ps (SS) and +2.0 ps (FF), and one pin 0.9 ps over its slew
  limit (on the ECO's own extraction; no final stage or sign-off run read
  it). The stage now runs up to four rounds.
- Setup at the tile ports: every failing endpoint after round 1 is
  `tile_tdata` into the slot 1 write registers, whose clock gate clocks
  them 88 ps before the register that the port budgets count from, and
  whose port paths carry hold buffers (one HB4xp67 of 112 to 126 ps each)
  ahead of a port buffer driving 38.6 fF into the slot's channel. A clock
  levelling on the extraction in the ECO stage (the levelling of the
  global-route step, run again on the route) is the candidate; not written.
- The ECO's repair times the nets it changes on the placement estimate, and
  the route then loses 50 to 60 ps of setup in a first round and 12 to 16 ps
  in a second (the run of da1ffe3: 12.3 ps; T13: 15.8 ps); the setup margin
  of 15 ps about covers the second.
- Flat timing and the partition budgets (T13, `runs/measures/`): the
  setup miss of the top, and in func at SS 21 window inputs of three
  partitions (up to 331.5 ps), two configuration inputs (321.5 ps) and one
  result output (309.1 ps) over the budget table's 300 ps; not yet read for
  their cause.
- Hand-off: the bus plan document is now generated by `make bus-plan`,
  with the channels' tracks; `doc/bus_plan.rst`, `runs/bus_plan.txt` and the
  views' listing `runs/views.txt` are T13's, not a signed-off run's. The
  integration notes still give T11's and P5's figures. All are to be made
  again from a signed-off run, and release 1.0 waits for it.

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
bench, coverage and mutants, runs the four-state check of both levels' RTL
and the bus plan document generator's failing cases,
takes the partition through global placement with the placement checks in
both modes (and their four failing cases), runs the scan flush on that
netlist and on a copy with a cut chain (which must fail), builds the
partition abstract and synthesises the top, and runs `signoff --early` on
the placed partition and the synthesised top. The steps run in three lanes
side by side (`.ci/steps`, cores from `CI_CORES`, all by default). On a
clean clone of 84ea218 with `CI_CORES=4` beside a top ECO round it passed
14 of 14 steps in 626 s. It writes the partition abstract into `build/`, so run it in
a clean clone, not in a tree whose `build/` holds a final partition.

`make signoff` rebuilds every result from the committed files, both levels
from synthesis to GDS with the top's ECO stage, both `signoff` runs and every
check of the project's own, and writes each entry's verdict and time to
`build/signoff_run/summary.txt`; a stage whose inputs' content is unchanged
is not run again (`doc/rebuild.rst`). Its stages took, on 8 threads
(`build/signoff_run/summary.txt` of the runs on clean clones of 3fc259b,
3e540a4, da1ffe3 and T13's d0e6fee; T13's ECO rounds 2 and 3, final stage
and `signoff-top` run by hand with the stages' commands, beside other jobs):

| Stage | Time | Stage | Time |
|---|---|---|---|
| `part-synth` | 1.0 min | `top-synth` | 0.8 min |
| `part-floorplan` | 1.2 min | `top-floorplan` | 1.5 min |
| `part-place` | 24.2 min | `top-place` | 9.1 min |
| `part-cts` | 1.3 min | `top-cts` | 3.7 min |
| `part-route` | 15.4 min | `top-grt` | 96.4 min (T13) |
| `part-final` | 2.3 min | `top-route` | 66.6 min (T13) |
| `signoff-part` | 4.9 min (T13) | `top-eco` | rounds of 64.2, 40 and 53 min (T13, the third beside other jobs), up to four |
| `top-abstract` | 1.0 min | `top-final`, `signoff-top` | 4.9 min and 27 min (T13) |

Other targets:

| Target | Does |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the model |
| `make part-synth`, `part-floorplan`, `part-global-place`, `part-place`, `part-cts`, `part-route`, `part-final` | partition flow stages, in `build/gsdf_part`; each stage keeps its database |
| `make part-check`, `part-check-selftest` | placement and scan checks of a placed partition (`CHECK_STAGE=global` for a globally placed one), and their failing cases |
| `make part-pictures`, `part-report` | partition pictures and the final timing excerpt in `runs/` |
| `make top-abstract` | partition abstract (LEF, Liberty per corner, each in its own session) for the top |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | top flow stages, in `build/gsdf_top`; `top-eco` is the timing ECO on the routed top, finished by `top-final` |
| `make top-congestion` | trial global route of the placed top and its congestion map |
| `make signoff-part`, `signoff-top` | whole `signoff` runs, recorded in `runs/signoff.csv`, with excerpts in `runs/` |
| `make scan-flush`, `scan-flush-broken` | scan flush of the final netlists at 100 MHz in shift mode; the broken chain that must fail |
| `make fourstate-rtl`, `fourstate-netlist`, `fourstate-selftest` | four-state simulation (Icarus) of both levels after reset: no valid, ready, response or `scan_out` unknown; and its failing bad inputs |
| `make measures`, `measure-selftest` | the project's own measures in `runs/measures/` (flat timing and partition budgets in both modes, clock arrival, insertion delay, utilization, channels, SLVT), and their failing bad inputs |
| `make eco`, `eco-selftest` | timing ECO on any routed database (`doc/eco.rst`), and its failing bad inputs |
| `make gatesim-figures` | latency figures of the top's final-netlist simulation in `runs/gatesim_top.txt` |
| `make bus-plan`, `bus-plan-doc-check` | the bus plan figures in `runs/bus_plan.txt` and the document `doc/bus_plan.rst` made from them, after the generators' self-checks; the document generator's failing cases alone |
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
- Counter saturation at 2^32 and a clearing write that meets an increment in
  the same cycle are not tested.
- For ENABLE cleared in mid-stream, the top bench accepts any prefix of the
  results and checks only that no group issues after the write's cycle plus
  2. Groups around a mid-sweep refill are checked against their contents and
  a lower bound of their schedule, not cycle-exactly.
- Scan inputs are held at 0 in both benches, and W_ROT is tested only at its
  value of 10 at the pins (the model covers 10 to 14).
- Removing the reset of `config_done` in `u_dispatch` survives both benches,
  since `config_done` follows `config_request`, which is reset; the reset is
  redundant, and the RTL keeps it.
- The four-state check of the RTL is X-optimistic (an `if` on an unknown
  condition takes the else branch); the netlist runs are the pessimistic
  ones, and the top's final netlist of the present RTL has not been run yet.
- In both of the top's constraint modes `scan_en` and `scan_mode` are held
  constant, so their own transitions are never timed at the top.
- The flat check reads run-time copies of the kit's sequential Liberty
  files without the condition that makes OpenSTA stop a clock gate whose SE
  is held at 1; a kit whose text differs leaves the copies unchanged, and the
  check then fails on the registers left without a clock.
- The top's Liberty views in `make views` carry the tree's clock insertion as
  the timer computes it through the partitions' clock pins (minimum above
  maximum at SS), which is no basis for balancing the chip's clock; the
  integration notes give the measured arrivals instead.

