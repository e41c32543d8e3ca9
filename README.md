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
| Core clock, top | as above | setup -34.9 ps (SS, 6 endpoints), hold -11.1 ps (SS, 1 endpoint) and -0.1 ps (FF); SIGNOFF OPEN. After one ECO round: setup -2.4 ps (SS, 2 endpoints), hold +5.2 ps. Present RTL and flow (`make signoff` of da1ffe3, its two ECO rounds, whole `signoff` run): setup -12.3 ps (SS, 3 endpoints), hold passes, 2 slew pins, 10 clock pins over 60 ps at TT (worst 164.1 ps); SIGNOFF OPEN, 26 checks pass | T11; T11 ECO (slack, clocks and electrical only); `make signoff` of da1ffe3 (`runs/signoff_gsdf_top.txt`) |
| Core clock, flat across the levels | as above | setup -34.9 ps (SS), hold -11.1 ps (SS) and -0.1 ps (FF); fails | T11, `make measure-flat` |
| Partition budgets, one set for four places | flat timing in both modes | func: `op_last` 546.9 ps and `op_valid` 429.0 ps against 300 ps (`u_part3`; the merged control registers, placed apart since), result outputs' minimum -39.3 ps against -50 ps; shift: scan pins up to 2,330.6 ps against 3,000 ps; fails | T11 with P5, `make measure-flat` |
| No control output unknown after reset | four-state simulation (Icarus) | RTL of both levels, P6's final netlist and the final top of the `make signoff` run of da1ffe3: none (T11's final netlist: `scan_out` and one response bit, fixed since) | `make fourstate-rtl`, `fourstate-netlist` |
| Sweep, 64 waypoints of 256 spheres | at most 8,192 cycles | 8,192 | bench `workload`, RTL |
| Window refill | at most 512 cycles | 511 from command to first read | bench `workload`, RTL |
| Last sphere-table read to result | at most 34 cycles | 29, also on the top's final netlist | bench, RTL; T11 gatesim |
| Pass-through | exactly 2 cycles | 2, also on the top's final netlist (44 runs) | bench, RTL; T11 gatesim |
| Partition cells | about 28,000 (ceiling 56,000) | 28,979 at synthesis, 31,150 final | P6 |
| Top's own cells | about 13,000 (ceiling 26,000) | 19,794 at synthesis; 34,317 final with the trees, repeaters and hold buffers | T11 |
| Partition starting utilization | 52% | 52.6% at the floorplan, 54.0% final | P6, `make measure-utilization` |
| Outline | goals: partition 18,282 to 18,300 um2, top 130,066 to 130,196 um2 | top 456.408 x 285.12 um (130,131 um2, 1.60:1), partition 104.544 x 174.96 um (18,291 um2) | P6, T11 |
| Channels between partitions | at most 12 um | 12.000 um, three channels | T11, `make measure-channels` |
| SLVT share | at most 35% per level | partition 31.0%, top 13.1% | P6, T11 ECO, `make measure-slvt` |
| Static IR drop | 0.5% partition, 2.5% top grid | partition 0.30%, top 1.80% | P6, T11 |
| Port registers about the mean clock arrival | within 5% of the period (46.9 ps) | partition 28.2 ps, top 41.6 ps | P6, T11 |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 100% / 99.3% | `make ci` |
| Mutants | 26 of 30 and 14 of 20 | partition 28 of 30 and 20 of 20, top 27 of 30 and 18 of 20 | `make ci` |
| CI time | about 20 minutes | 504 s, 13 of 13 steps | `make ci` on a clean clone of facc633, 4 cores, beside a top run |

The partition's layout figures come from run P6, the partition stages of
`make signoff` on a clean clone of commit 3fc259b, signed off again at
172383b (excerpt `runs/signoff_gsdf_part.txt`, figures in
`runs/signoff.csv`). The top's figures of the present RTL and flow come
from the `make signoff` run of commit da1ffe3 on a clean clone: it routed
the top with no violation (global route: setup -74.7 ps, hold -4.6 ps;
detailed route, extracted: setup -88.1 ps, hold -3.9 ps, 74 slew pins;
after the ECO stage -12.0 ps and +6.4 ps), and its whole `signoff` run of
the top says SIGNOFF OPEN (excerpt `runs/signoff_gsdf_top.txt`, figures in
`runs/signoff.csv`); the layout picture and `runs/gsdf_top_final_timing.txt`
are that run's final top. The other top figures come from run T11 (RTL
1de473f, the flow of commit c2eac69, own measures in `runs/measures/`), as
the table names them. The bus plan in `runs/bus_plan.txt` and
`doc/bus_plan.rst` is T10's. The records are in `runs/runs.rst`. The bench, coverage and mutant figures were measured by
`make ci` on the commit that carries this page.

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
  `make stage-selftest`); the top's ECO stage is part of it, in up to two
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
- The top is not signed off. The last whole `signoff` run of the top is
  T11's (setup -34.9 ps, hold -11.1 ps, 19 slew pins, one clock pin at
  99.4 ps). One ECO round on T11 took setup to -2.4 ps and hold to +5.2 ps,
  and left one pin 0.9 ps over its slew limit and the clock pin as it was;
  no top of the present RTL and flow has been routed yet.
- The `make signoff` run on a clean clone (8 threads) has finished and
  signed off the partition (P6). Its first top placement (commit 172383b)
  converged further than T12's and spread the band's cells and the placer's
  timing-driven buffers (repair after placement -259.6 ps, against no
  violation on T12); the top's global placement now stops at 20% overflow,
  which gave +2.9 ps on the same input (commit 3e540a4, `runs/runs.rst`).
  Twice its global-route step stopped in the second levelling of the clocks
  ("invalid command name NULL"): the second call made buffers under the
  first call's names, which odb refuses. The calls are named apart since
  da1ffe3, and on that commit the step ran through in 80.4 min: no overflow,
  setup +0.03 ps after the last setup repair and -74.7 ps once its 539 hold
  buffers were routed, hold -4.6 ps, 6,185 hold buffers in the database
  (3,707 from the clock-tree step). The detailed route took 51.7 min to 0
  violations; extracted, the routed top reads setup -88.1 ps, hold -3.9 ps
  and 74 pins over their slew limit. The ECO stage's two rounds (77.4 min)
  took that to setup -55.7 and then -12.0 ps (TNS -13.2 ps), hold +6.4 ps
  (SS) and +7.1 ps (FF), no slew pin, 0 router violations. Its whole
  `signoff` run of the top: SIGNOFF OPEN, 26 checks pass; open are slack
  (setup -12.3 ps on 3 endpoints), electrical (2 pins) and clocks (10
  clock pins over 60 ps at TT, worst 164.1 ps), each a row of
  `signoff/pending`. The run's checks after the sign-off were stopped by
  this landing.
- Setup lost to hold buffers: on this run's databases the worst paths carry
  hold buffers put in before the clocks were levelled again (13 on one tile
  SRAM's chip enable, which then has 111 ps of hold slack at FF), and the
  tile write gate's registers are clocked 84 ps before the reference
  register of the port budgets on a route made again in a session of its
  own. The global-route step now repairs setup once more after the last
  hold repair's buffers are routed: on the same clock-tree database the
  step then ends at +0.04 ps instead of -74.7 ps (trial A, not routed).
- The clocks on the route: extracted, the routed top's registers sit 34 ps
  earlier than the global route's estimate put them, unevenly by gate, and
  the partitions are clocked 24 to 52 ps late against them; about 450 ps of
  unshared clock path on each side of a path between branches costs some
  45 ps of derating. Not changed yet (closure items 5 and 6).
- Trial T12 (the stations' control registers and the reduction levels placed
  with their stations) reached -29.1 ps of setup on the global route after
  the last repair; the whole-design route moved the clocks, which the
  global-route step now levels and balances again (not yet run).
- The clock slew of the balance chains (item 5 of the closure plan) and the
  insertion delay (item 6): measured by group (`make measure-insertion`,
  integration notes), not changed. The top's registers sit at about 493 ps
  at SS; T12's hold repair needed 540 and 515 buffers, against 1,498 and
  149 on T10 and T11.
- Flat timing and the partition budgets (T11): `op_last` and `op_valid` of
  `u_part3` over 300 ps, the setup and hold misses of the top.
- The bus plan is T10's; the views, the integration notes' figures and the
  bus plan are to be made again from the signed-off run.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | the specification: formats, arithmetic, memories, pipelines, dispatch schedule, clocks |
| `doc/interface.rst` | ports, streams, control registers and what happens where requests meet |
| `doc/design_review.rst` | the review findings with their fixes and the runs that cover them |
| `doc/integration.rst` | notes for the chip integrator |
| `doc/bus_plan.rst` | the bus plan draft: stations, layers, repeaters and stage slack of each bus |
| `doc/eco.rst` | the timing ECO stage on a routed database and its trial on run T6 |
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
takes the partition through global placement with the placement checks in
both modes (and their four failing cases), runs the scan flush on that
netlist and on a copy with a cut chain (which must fail), builds the
partition abstract and synthesises the top, and runs `signoff --early` on
the placed partition and the synthesised top. The steps run in three lanes
side by side (`.ci/steps`, cores from `CI_CORES`, all by default). On a
clean clone of facc633 with `CI_CORES=4` beside a top run it passed 13 of
13 steps in 504 s. It writes the partition abstract into `build/`, so run it in
a clean clone, not in a tree whose `build/` holds a final partition.

`make signoff` rebuilds every result from the committed files, both levels
from synthesis to GDS with the top's ECO stage, both `signoff` runs and every
check of the project's own, and writes each entry's verdict and time to
`build/signoff_run/summary.txt`; a stage whose inputs' content is unchanged
is not run again (`doc/rebuild.rst`). Its stages took, on 8 threads
(`build/signoff_run/summary.txt` of the runs on clean clones of 3fc259b,
3e540a4 and da1ffe3; the ECO round from its files' times; the top's final
stage and checks from T11, since this flow has not reached them yet):

| Stage | Time | Stage | Time |
|---|---|---|---|
| `part-synth` | 1.0 min | `top-synth` | 0.8 min |
| `part-floorplan` | 1.2 min | `top-floorplan` | 1.5 min |
| `part-place` | 24.2 min | `top-place` | 9.1 min |
| `part-cts` | 1.3 min | `top-cts` | 3.7 min |
| `part-route` | 15.4 min | `top-grt` | 80.4 min (89.3 with the setup repair of facc633, trial A) |
| `part-final` | 2.3 min | `top-route` | 52.0 min |
| `signoff-part` | 4.1 min | `top-eco` | 45 min a round, up to two |
| `top-abstract` | 1.0 min | `top-final`, `signoff-top` | about 6 and 16 min (T11) |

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
| `make bus-plan` | the bus plan figures in `runs/bus_plan.txt`, after its generator's self-check |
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

