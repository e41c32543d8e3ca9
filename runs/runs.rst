Runs
====

Every flow run that decided something, in order. Slack is setup at the SS
corner with placement parasitics, ideal clocks, 5% OCV (10% on the SRAMs)
and 28 ps uncertainty, in the functional mode; hold is at SS and FF before
any hold repair. No run has reached the clock tree or routing, so overflow
and DRC counts are not yet measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - P1
     - partition, W_ROT 12, 98.064 x 159.84 um
     - global placement, before repair
     - -90.0
     - -1,771
     - not read
     - not run
     - not run
     - 30,095
     - 62% util.
   * - P2
     - partition, W_ROT 12, operands registered
     - placement, after repair
     - +46.9
     - 0
     - -14.7
     - not run
     - not run
     - 30,276
     - 62% util.
   * - P3
     - partition, W_ROT 10, 104.544 x 174.96 um
     - placement, after repair
     - +94.9
     - 0
     - -14.5
     - not run
     - not run
     - 28,987
     - 52.5% util.
   * - T1
     - top, 430 x 270 um, abstract of P2
     - placement, after repair
     - +14.9
     - 0
     - not read
     - not run
     - not run
     - 21,393
     - see T1

P1: the shared multiplier operand select
----------------------------------------

The first placed partition missed 938 ps by 90 ps before the flow's setup
repair, and by 1.4 ps after it. All 56 failing endpoints ran from the valid
pipeline (``stage_valid[3]``) through the operand-select multiplexers of the
transform multipliers into their product registers: the select had a fanout
of about 140 through two buffers, 280 ps, ahead of a 620 ps 12 x 16 array.
The interpolation and hinge multipliers had the same structure.

The fix registers each multiplier's operands, with the selection made a cycle
earlier, so every multiplier starts from a flip-flop. The latency stayed at 22
cycles and the flip-flop count at 2,466, because the shared pose and
difference registers became operand registers.

P2 and P3: W_ROT and the outline
--------------------------------

P2 met timing with +46.9 ps. Its outline, 98.064 x 159.84 um, came from the
plan's estimated die of 430 x 270 um and started at 62% utilization, against
the 52% that the requirements ask. P3 sizes the outline from 52% of the
placed area (cells after the scan swap, taps, eight banks) and keeps the top
at 1.6:1, and uses W_ROT = 10, whose synthesis (28,987 cells) comes nearest
the 28,000-cell estimate (30,276 at W_ROT = 12). The worst path is now a
hinge multiplier::

   u_hinge/u_mul_1/product[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  881.9  786.9   94.9 (MET)
   u_interp/u_mul_2/product[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  886.7  782.4  104.3 (MET)

The placement check reported::

   check: utilization 52.5% (cells 3835 um2, banks 5618 um2, core 17990 um2)
   check: scan chains of 1300, 1301 flops, 2601 scan flops
   check: passed

Not checked in these runs: hold after repair (no clock tree yet), routing,
and every sign-off check beyond ``--early``.

T1: the first top placement
---------------------------

T1 placed the top on the first floorplan (430 x 270 um) with the abstract of
the P2 partition. Worst setup slack was +14.9 ps, on ``scan_out[10]`` from a
reduction station; no endpoint failed. T1's outline predates P3, so the top
must be placed again on the 52% outline.
