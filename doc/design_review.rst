Design review
=============

The plan was reviewed by reading, against the requirements, before design
work started. Each finding below gives its failing case, its severity, the fix
that the specification now carries, and the bench run or flow run that covers
it. A second reading of the plan added the cases SR-1 to SR-4, and a reading
of the plan for the change order after release 1.1 (the counter clearing
rule, the hand-off views and the timing of ``scan_en``) added CR-1 to CR-5. The bench runs
are those of the top-level bench (``+test=NAME``). "RTL passes" means that the
run passes on the RTL in ``make ci``. "Final netlist passes" means that the
sign-off's gatesim check ran the top bench's eleven tests on the final netlist
of run T11, from three random starts and from all ones, and all 44 runs passed
(run record, T11); the same check ran the partition bench on the synthesised
and final netlists of run P5 (run record, P5). "Open" means that the run or
report does not exist yet or has not passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Q8.8 lengths wrap: e = 130.0 wraps to -126.0, so the deepest
       penetration costs nothing; p.x = -126.0 with origin 100 gives
       q.x = -226.0, stored as +30.0 and accepted
     - high
     - p and e in Q10.8, q in 19 bits, range check before the index is cut.
       The specification derives that e cannot leave Q10.8 and that the
       partial sums cannot overflow 32 bits; only the final reduction level
       saturates
     - bench ``extremes``; partition bench ``extremes`` and ``wrot``; model
       self-check
     - RTL passes; final netlists pass (T11, P5)
   * - DR-2
     - ``tile_tready`` decided from this beat's ``tile_tdest`` has -120 ps of
       slack; ``pose_ready`` decided from ``pose_tag`` has 70 ps
     - high
     - both ready outputs come from registers, with holding registers;
       ``pose_ready`` is predicted from the next expected pose
     - bench ``fill_stall`` and ``stalls`` (ready probed against the offered
       beat); port timing report (ready paths start at a register, open)
     - RTL passes; final netlist passes (T11). The sign-off run of T11
       misses setup only inside the reduction, so ``pose_ready`` and
       ``tile_tready`` meet their 420 and 515 ps output budgets; no report
       shows where their paths start (open)
   * - DR-3
     - a refill started when dispatch stops issuing meets the last group's
       bank reads; a sphere-table commit meets a dispatch read; link and
       configuration writes had no guard
     - high
     - busy until the partial results leave the partitions; configuration
       writes granted only while not busy, else SLVERR; refill waits for not
       busy; disable stops at a group boundary
     - bench ``refill``
     - RTL passes; final netlist passes (T11)
   * - DR-4
     - a pose that dispatch never takes (stray link, late duplicate) blocks
       the pose stream for good
     - high
     - every pose is accepted; stray, duplicate and late ones are dropped and
       counted; disable empties the buffer
     - bench ``poses``
     - RTL passes; final netlist passes (T11)
   * - DR-5
     - a reset of the block alone loses the receiver's credits, so results
       stop for good
     - high
     - the receiver shares ``rst_n`` and returns its whole depth after reset;
       stated in the integration notes
     - bench ``reset``
     - RTL passes; final netlist passes (T11)
   * - DR-6
     - 256 spheres fit in 64 words only when every link is padded to a
       multiple of four; padded slots outside the window were counted
     - medium
     - padding rule stated; only spheres of weight not 0 are counted
     - bench ``miss``
     - RTL passes; final netlist passes (T11)
   * - DR-7
     - abutted tile SRAMs cannot reach their pins, which all lie on one M4
       edge
     - high
     - facing pairs, one of each mirrored, around channels of about 20 um
     - top floorplan and global route, layout picture in runs/
     - done: the global routes of runs T5, T6, T10 and T11 have no overflow,
       their detailed routes end with no violation, and T11's layout is
       ``runs/gsdf_top_final.png``
   * - DR-8
     - horizontal tracks across a tile SRAM column overflow (2,360 wires
       against 1,690 tracks)
     - high
     - SRAM data and ``tile_tdata`` stay in the channels; the operand root
       sits beside the pose and sphere-table pair
     - bus plan crossing count; global-route congestion map of the band
     - done: the global routes of runs T5, T6, T10 and T11 have no overflow,
       after the stations, the operand root and the tile slots' registers
       were placed by hand and M4 to M7 were reserved for the band's buses
       (3,444 units in T4, about 15,000 in T1); the bus plan of T13 finds
       no SRAM column that carries more crossing or used tracks than it has
       free tracks
   * - DR-9
     - a result buffer per group in flight brings the top to 14,000 to
       16,000 cells against 13,000
     - medium
     - dispatch reserves a credit at issue, so a result never waits and the
       top holds only the output register
     - bench ``credits``; top cell count at the first synthesis
     - RTL passes; final netlist passes (T11). The top has 19,794 cells at
       the synthesis that runs T8 to T11 share, against the estimate of
       13,000 (ceiling 26,000)
   * - DR-10
     - claim that balancing the top to the partitions' insertion delay
       leaves no room in the output budgets
     - none (plan kept)
     - budgets count from the mean clock arrival at the port registers; the
       port registers are kept within the allowed spread
     - signoff timing at each level; flat timing run
     - closed on run R8, the layout of the present RTL. Partition: port
       registers within 28.2 ps of their mean arrival against 46.9 ps (run
       P6, sign-off check ``clocks``); top: within 34.9 ps at SS (run R8).
       Across the levels each partition's registers lie -16.4 to +23.8 ps
       after the top's mean at SS (run R8, ``make measure-clock``). The flat
       budget check of R8 (``make measure-flat``), by port group and mode
       (Integration notes, section Port budgets and insertion delay), passes
       in both modes at SS and FF: window inputs reach 296.3 ps against
       300 ps, and the result outputs' minimum -47.1 ps against -50 ps. On R7
       it had failed in func at SS (window inputs 300.4 ps, result outputs
       -62.9 ps), since the ECO's budget view holds only the max side of the
       budgets; the budget round (ECO stage, section Budget round) now
       follows the ECO. In R1, before the top's ECO stage timed the
       partitions by their budgets (ECO stage, section Partition budgets),
       23 ports lay over 300 ps, up to 331.5 ps
   * - SR-1
     - the origin can only be written in a gap of about 480 ns during a
       refill, otherwise buffered groups use the new field with the old
       origin, with no error
     - high
     - ORIGIN is a next-origin register, writable at any time; an accepted
       refill captures it and drives it to the partitions after the drain,
       before the first beat
     - bench ``refill`` (ORIGIN written while busy)
     - RTL passes; final netlist passes (T11)
   * - SR-2
     - a fill can overwrite the slot while an accepted refill waits for the
       drain, so the broadcast sends a mix of new and old words
     - high
     - the command checks and locks its slot in one step; fills into a
       locked slot wait until its last broadcast read; the command is refused
       if a fill into it has begun
     - bench ``refill`` (refill during a fill, fill into a locked slot)
     - RTL passes; final netlist passes (T11)
   * - SR-3
     - a configuration write accepted while idle reaches the SRAM one
       control cycle later and can meet a group that issued in between
     - high
     - configuration writes are requested from dispatch in the core domain
       and granted only while not busy; no group issues until the write is
       done; refused writes return SLVERR
     - bench ``refill`` (writes while busy, writes that meet an issue)
     - RTL passes; final netlist passes (T11)
   * - SR-4
     - enabling in mid-stream evaluates poses of the previous iteration for
       waypoints 2 and 3 and drops the right ones
     - medium
     - after reset or enable, poses are dropped and counted until waypoint 0
       of link 0 arrives
     - bench ``poses``
     - RTL passes; final netlist passes (T11)
   * - CR-1
     - the stamps hold the checkout's absolute paths, so a clone in another
       folder finds no stamp, and by R2's stage times the base stages take
       about 8.7 h before the change order starts
     - high
     - stamps keep the checkout's folder as ``.``; ``make signoff-plan`` is
       read before each commit that touches a base stage's input; a run
       that must redo the base stages resumes by its stamps after a stop
     - ``make stage-selftest`` (case "moved checkout", which a copy of the
       stage script without the change fails); ``make signoff-plan`` in a
       second clone reads the stamps of the run in the first
     - stamps closed: ``make stage-selftest`` passes; the plan of a second
       clone (``make signoff-plan``) read run R3's stamps as unchanged for
       every stage that R3 had built, with this commit's changes in place.
       R3, the base from an empty build folder, had not reached
       ``top-final`` at this commit (run record, R3)
   * - CR-2
     - an edit of the RTL redoes every top stage through ``top-eco``
       (about 388 min), since ``top-synth`` hashes ``rtl/top/*.v``; a 1.1
       copy of a unit beside the new file, with the same module name, stops
       Yosys; leaving ``rtl/`` at 1.1 makes the ``rtl`` check compare the
       patched netlist with the old RTL and fail
     - high
     - ``rtl/`` and ``design.json`` carry the new RTL; the 1.1 units of
       ``gsdf_reduce`` and ``gsdf_pose_in`` stay in ``rtl/base``, read only
       by the base synthesis in their places in its file list; the rebuilt
       1.1 final is compared with R2's
     - base synthesis netlist equal to the one from ``rtl/top`` apart from
       its source paths; the base run's final against R2's figures
     - does not apply: there is no ``rtl/base`` and no patched netlist.
       The top's synthesis reads ``rtl/top`` and ``rtl/common``, and
       ``make signoff`` builds the top's layout from it, so an edit of the
       RTL redoes every top stage. The bench run ``clear`` passes on the 1.1
       RTL. R3 and R4 rebuilt the 1.1 final, with R2's ECO figures round by
       round (run record, R4)
   * - CR-3
     - ``top-final`` finishes the ECO variant's ``5_route.odb`` into
       ``6_final.odb``; a change order written there redoes ``top-eco``
       (209.5 min) at the next run, and ``[frozen] start`` then names the
       patch itself
     - high
     - ``top-eco`` and ``top-final`` unchanged, building the 1.1 final; the
       change order is a stage of its own after them, with its own flow
       variant, files and variable prefix; ``signoff-top`` reads the patched
       top
     - ``make signoff-plan`` after the change order's commits: the base
       stages unchanged
     - does not apply: ``make signoff`` has no change order stage. The
       scan enable step runs at the end of ``top-grt``, before ``top-eco``
       and ``top-final``; ``signoff-top`` and the checks after it read the
       final top, ``build/gsdf_top/final.*``, and need ``top-final``. The
       stage ``top-change`` (``flow/change``) runs at commit a6d6f3d (change
       order); in R4 it stopped in its scan enable step (run record, R4)
   * - CR-4
     - freeing ``scan_en`` in shift collides with the partition budget
       table, whose shift rows give "scan_en is held at 1" as their reason;
       the flat check compares each figure with the partition's SDC, and an
       edit of the table redoes ``top-eco``
     - medium
     - the specification's shift budget (at least 2,000 ps late, at most
       0 ps early) on ``scan_en``; the partitions' ``scan_en`` arrival is
       given as a measured figure beside the table
     - signoff timing of the top in ``shift``; flat timing in shift
     - partly closed: ``scan_en`` is free in the top's shift constraints,
       and the scan enable step at the end of ``top-grt`` repairs its slew
       and hold in shift; the budget table's figures are unchanged, its
       shift reasons say that ``scan_en`` is held at 1 once it has been
       timed, and the flat check holds ``scan_en`` at 1 for its judgement
       only after timing it; the integration notes hold the table as
       ``make measure-budget-doc`` gives it, which CI checks
       (``make measure-budget-doc-check``); the partitions' arrival is given
       beside the table (integration notes), measured on R3's global-route
       database; ``make measure-scan-enable-selftest`` fails its four bad
       inputs (on R3's clock-tree database). Open: the timing of a top built
       with the scan enable step
   * - CR-5
     - a views self-test that compares unlike arrivals fails a correct
       view: written without a driving cell and with the 5% early derate, a
       correct SS minimum lies near 455 ps, below the 479.5 ps that the flat
       measure gives (BUFx4-driven, midway arrivals)
     - medium
     - compare each view's insertion values with the early and late
       arrivals measured in the timer run that writes it, under the view's
       own constraints, within a stated tolerance
     - ``make views-selftest``
     - partly closed: ``make views-selftest`` fails a view whose minimum
       lies above its maximum (release 1.1's values) and one whose maximum
       is 1.5 ps off its session's latest arrival (tolerance 1.0 ps), on
       stand-ins of R3's top. Open: the views of a top built with the scan
       enable step
