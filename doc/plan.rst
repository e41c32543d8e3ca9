Graftonite-SDF specification
============================

Graftonite-SDF is the signed-distance-field collision evaluator of a
trajectory-optimization motion-planning chip. For every body sphere at every
waypoint it places the sphere from the streamed link pose, interpolates the
distance field and its gradient at the sphere centre, applies a weighted hinge
and sums cost and gradient per waypoint and link. The top level ``gsdf_top``
holds dispatch, the tile buffer, the reduction tree and the control registers,
and four copies of the hardened partition ``gsdf_part`` (``u_part0`` to
``u_part3``, west to east) do the per-sphere work.

The block is implemented in ASAP7 at 1.066 GHz (938 ps) on ``core_clk``. The
control registers run on ``ctrl_clk`` (1876 ps), which is made outside the
block by dividing ``core_clk`` by two, so that every rising edge of
``ctrl_clk`` coincides with one of ``core_clk``. Ports and registers are
specified in the interface specification (Graftonite-SDF interface, all
sections).

Throughput is two sphere evaluations per cycle. Each partition takes one
sphere every two cycles, and the four partitions work in parallel on the four
records of one sphere-table word. A full sphere table (64 words, 256 sphere
slots) takes 128 cycles per waypoint and 8,192 cycles for 64 waypoints.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
   * - Length at ports and in memories (centre, translation, distance)
     - signed Q8.8, voxel units, range -128 to +128 voxels
     - 16
   * - Rotation coefficient at the port
     - signed Q2.14
     - 16
   * - Rotation coefficient in the partition
     - signed Q2.(W_ROT-2)
     - ``W_ROT``
   * - World centre p, window position q, hinge excess e
     - signed Q10.8 (q is carried with one more integer bit, see below)
     - 18
   * - Sphere radius
     - unsigned Q4.4
     - 8
   * - Sphere weight
     - unsigned integer, 0 is an empty slot
     - 8
   * - Hinge margin
     - signed Q8.8
     - 16
   * - Window origin
     - signed integer voxels, per axis
     - 8
   * - Cost sum
     - unsigned, LSB 2^-8
     - 32
   * - Gradient sum
     - signed, LSB 2^-8
     - 32

``W_ROT`` is a parameter of ``gsdf_part``; 10 to 14 are supported and it is
not overridden at the top. Its value is 10, the width whose partition comes
nearest the 28,000-cell estimate: at the first synthesis (ORFS, ASAP7) the
partition had 30,276 cells with W_ROT = 12 and 28,987 with W_ROT = 10. A
coefficient of W_ROT = 10 bits resolves 1/256, which moves a sphere centre by
at most 3 x 128 / 512 = 0.75 voxel at the edge of the range.

Pose word (192 bits, fields LSB first, 16 bits each): r00, r01, r02, r10, r11,
r12, r20, r21, r22 (signed Q2.14), tx, ty, tz (signed Q8.8, world frame). Field
k occupies bits [16k+15:16k].

Pose tag (16 bits): [15:10] waypoint, [9:6] link, [5:0] iteration. The tag is
echoed on the result.

Sphere record (64 bits): [15:0] cx, [31:16] cy, [47:32] cz (signed Q8.8, link
frame), [55:48] radius (unsigned Q4.4), [63:56] weight. A sphere-table word
holds four records, record k in bits [64k+63:64k], and record k goes to
partition k. A link's spheres are padded with empty slots (weight 0) to a
multiple of four, so 64 words hold 256 sphere slots whatever the number of
links.

Result (128 bits): [31:0] cost (unsigned), [63:32] gx, [95:64] gy, [127:96] gz
(signed). All four fields have an LSB of 2^-8 in units of weight times voxels
(cost) and weight times Q8.8 distance per voxel (gradient).

Arithmetic
----------

Every step below is exact in the stated width, and the reference model
(``model/gsdf.py``) computes the same bits. ``>>>`` is an arithmetic shift to
the right, which rounds toward minus infinity.

Coefficient rounding
   With S = 16 - W_ROT, each coefficient is r' = (r + 2^(S-1)) >>> S,
   saturated to the signed W_ROT-bit range. Only r = 0x7FFF and its
   neighbours reach the saturation.

Transform
   For each axis i, acc_i = r'_i0 * cx + r'_i1 * cy + r'_i2 * cz (exact).
   p_i = ((acc_i + 2^(W_ROT-3)) >>> (W_ROT-2)) + t_i, saturated to 18 bits
   signed. p is Q10.8.

Window position
   q_i = p_i - (origin_i * 256), exact in 19 bits. The base cell is
   b_i = q_i >>> 8 and the fraction is f_i = q_i[7:0] (unsigned, value
   f_i / 256).

Range check
   The sphere lies in the window when 0 <= bx <= 30, 0 <= by <= 14 and
   0 <= bz <= 14. A sphere outside the window contributes nothing. If its
   weight is not 0 it is counted as a miss. A sphere of weight 0 is never
   counted.

Corners
   V[dz][dy][dx], each 0 or 1, is the window voxel (bx+dx, by+dy, bz+dz),
   signed Q8.8.

Interpolation (eleven products)
   For each (dz, dy):
   d[dz][dy] = V[dz][dy][1] - V[dz][dy][0] (17 bits) and
   a[dz][dy] = V[dz][dy][0] + ((d[dz][dy] * fx) >>> 8) (16 bits).

   For each dz:
   b[dz] = a[dz][0] + (((a[dz][1] - a[dz][0]) * fy) >>> 8) (16 bits),
   gxz[dz] = d[dz][0] + (((d[dz][1] - d[dz][0]) * fy) >>> 8) (17 bits),
   gyz[dz] = a[dz][1] - a[dz][0] (17 bits).

   D = b[0] + (((b[1] - b[0]) * fz) >>> 8) (16 bits),
   Gx = gxz[0] + (((gxz[1] - gxz[0]) * fz) >>> 8),
   Gy = gyz[0] + (((gyz[1] - gyz[0]) * fz) >>> 8),
   Gz = b[1] - b[0] (each 17 bits).

   Each lerp result lies between its two inputs, because the fraction is
   below one and the shift rounds down, so the widths above hold for every
   input and no step saturates.

Hinge (four products)
   e = radius * 16 + margin - D, exact in 18 bits: its range is -65,535 to
   +69,615, inside Q10.8, so e cannot wrap. The sphere is active when it is
   in the window, its weight is not 0 and e > 0. Then
   cost = weight * e (25 bits unsigned) and g_axis = -(weight * G_axis)
   (26 bits signed). Otherwise all four are 0.

Partial sums
   Each partition sums cost and g over the spheres of one group (one link at
   one waypoint). A group has at most 64 spheres per partition, so a partial
   cost is below 1,136,116,801 and a partial gradient is within
   +-1,069,531,200. Both fit in 32 bits without saturation, and the partition
   sums exactly.

Reduction
   The top adds the four partial sums as (P0 + P1) + (P2 + P3). The first
   level is exact in 32 bits (cost below 2^32, gradient within +-2^31 - 1).
   The second level saturates: cost to 0 to 2^32 - 1, each gradient to
   -2^31 to 2^31 - 1. The miss counts of the four partitions are added to the
   MISS_COUNT register (interface specification, control registers).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents and address
   * - Window bank
     - ``fakeram_256x64``
     - 8 per partition
     - bank (px, py, pz) holds voxels (2i+px, 2j+py, 2k+pz); word
       {k[2:0], j[2:0], a[1:0]} holds i = 4a to 4a+3, voxel i[1:0] in bits
       [16m+15:16m] with m = i[1:0]
   * - Tile
     - ``fakeram7_256x256``
     - 4
     - tiles T0, T1 form window slot A, T2, T3 slot B; the second tile of a
       slot covers x + 16
   * - Sphere table
     - ``fakeram7_64x256``
     - 1
     - word w holds four sphere records
   * - Pose buffer
     - ``fakeram7_64x256``
     - 1
     - address {waypoint[1:0], link[3:0]}; bits [191:0] pose, [207:192] tag

Every macro sits behind a wrapper (``gsdf_sram_256x64``,
``gsdf_sram_256x256``, ``gsdf_sram_64x256``). The macros are single-ported;
a read returns the word stored before a write in the same cycle, with the
read data valid in the cycle after the address.

Window voxel (x, y, z), with x in 0 to 31 and y, z in 0 to 15, is in bank
(x[0], y[0], z[0]) at address {z[3:1], y[3:1], x[4:3]}, lane x[2:1].

A lookup with base cell (bx, by, bz) reads all eight banks at once. Bank
(px, py, pz) supplies the corner whose coordinate has parity px in x, and so
on: its x index is i = (bx >>> 1) + (bx[0] & ~px), and likewise in y and z.
The eight corners of a cell therefore always fall in eight different banks.

Tile word n of a slot (n = 0 to 511) holds 16 voxels of one z plane: tile
t = n[8], z = n[7:4], j = n[3:1], h = n[0]. Voxel (x = 16t + 8h + u,
y = 2j + v, z), with u in 0 to 7 and v in 0 to 1, is in bits
[16(8v+u)+15 : 16(8v+u)]. A slot is filled from the stream and broadcast to
the partitions in this order.

Window broadcast
   Beat n of a broadcast writes four banks of every partition at one address.
   The window bus carries ``win_zodd`` = z[0], ``win_addr`` =
   {z[3:1], j, 2t + h} and ``win_data``, where bank word (px, py) is in
   bits [64(2py+px)+63 : 64(2py+px)] and its lane m holds tile voxel
   u = 2m + px, v = py.

Partition
---------

The partition takes one operand every two cycles at most. An operand is a
sphere record with the group's pose and tag (``op_*`` ports). Operands of one
group arrive in sphere-table order, and ``op_last`` marks the group's last
operand. The top holds the pose and tag constant on the bus for the whole
group, and the partition takes them with the group's first operand only.

The partition result (``part_res_valid``, ``part_res_data``,
``part_res_tag``, ``part_res_miss``) is valid for one cycle exactly
L_PART = 22 cycles after the cycle in which the group's last operand is at
the partition pins. ``part_res_miss`` is the number of the group's spheres in
this partition that were out of the window with a weight that is not 0.

Pipeline (cycle 0 is the cycle in which the operand is at the pins; a
register named ``*_sN`` in the RTL is loaded at the edge that ends cycle N).
The multipliers are shared by the two cycles of each operand:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - operand capture; the pose and tag load on the group's first operand
   * - 1
     - coefficient rounding and saturation into the transform multipliers'
       operand registers (first products), translation into the pose
       register; the second products' operands load in cycle 2
   * - 2 to 4
     - transform: 9 products on 5 multipliers over cycles 2 and 3, sums in
       cycles 3 and 4
   * - 5
     - saturation of p, window offset, range check, fractions, miss flag
   * - 6
     - bank addresses with the parity carry, formed beside each bank; a
       window beat takes priority
   * - 7
     - bank read
   * - 8
     - lane select beside each bank
   * - 9
     - corner select, three swap stages on bx[0], by[0], bz[0]
   * - 10 to 18
     - interpolation: x differences in cycles 10 and 11, 11 products on 6
       multipliers in cycles 11 to 17, D in cycle 18; every multiplier starts
       from registered operands
   * - 19 to 20
     - hinge: e and its sign in cycle 19; weight times Gx and Gz in cycle 19,
       weight times e and Gy in cycle 20
   * - 20 to 21
     - link accumulator; the partial-sum registers drive the result pins
   * - 22
     - result at the pins

The stage table gives the schedule the RTL is built to. Only L_PART and the
lookup rule below are visible at the partition pins.

Window writes and lookups
   Each window beat carries its own bank address, and the partition writes
   it to its four banks whatever the order of the beats. Addresses that no
   beat writes keep their contents. A window beat at the pins in cycle t is
   written to its banks at the clock edge that ends cycle t + 1. An operand at
   the pins in cycle t reads the banks at the edge that ends cycle t + 7, so
   it sees every window beat at the pins up to cycle t + 5 and none from
   t + 7 on. A beat at the pins in cycle t + 6 takes that lookup's bank
   address: the beat is written and the lookup reads undefined data, so the
   top never sends one there.

Top level
---------

Units: ``pose_in`` (west stream into the pose buffer), ``sph_tab`` (sphere
table), ``dispatch`` (sequencer and link table), ``tile_fill`` (stream into
the tile SRAMs), ``win_bcast`` (tile SRAM to the partitions), ``op_bcast``
(operand bus and its stations), ``reduce`` (four-input tree), ``res_out``
(output register and credit counter), ``traj_pipe`` (pass-through) and ``csr``
(AXI4-Lite on ``ctrl_clk``).

Cycle numbering: an event "in cycle t" is sampled by the ``core_clk`` rising
edge that ends cycle t. An AXI4-Lite write takes effect in the core cycle
whose ending edge is the ``ctrl_clk`` edge at which both its address and its
data have been accepted. That cycle is called the write's cycle below.

Dispatch schedule
~~~~~~~~~~~~~~~~~

Groups are taken in order: for waypoint w = 0 to 63, and again from 0, for
link l = 0 to LINK_COUNT - 1, the group (w, l) covers sphere-table words
LINK[l].FIRST to LINK[l].LAST, N = LAST - FIRST + 1 words. A group reads its
words in consecutive even offsets: word k of the group is read in cycle
I + 2k, where I is the group's issue cycle. The group's last read is in cycle
I + 2N - 2.

Group g (counted from 0 since reset) issues in the earliest cycle I(g) that
satisfies all of:

* I(g) >= I(g-1) + 2 N(g-1), the previous group has read all its words;
* I(g) >= A(g) + 6, where A(g) is the cycle in which its pose was accepted at
  the west port;
* I(g) >= K(g) + 3, where K(g) is the cycle of the (g+1)-th ``res_credit``
  pulse since reset;
* I(g) >= E + 3, where E is the cycle of the CTRL write that set ENABLE (for
  the first group after it), and the enable has not been cleared by a write
  in a cycle before I(g) - 2;
* the window is valid (below), and no configuration write is being
  performed (interface specification, access rules).

The pose of each group is read from the pose buffer in cycle I(g) - 1.

Operand path
   The sphere-table word read in cycle R is at every partition's pins in
   cycle R + 3 (SRAM read, operand assembly register, one station).

Result path
   A partition result in cycle T is at the east port in cycle T + 4 (result
   station, two reduction levels, output register). The result of group g
   therefore leaves in cycle I(g) + 2N(g) - 2 + L_TOP, with
   L_TOP = 3 + L_PART + 4 = 29 cycles, within the 34 cycles that the
   requirements allow.

Busy
   The evaluator is busy from the cycle after a group issues until the cycle
   in which the last issued group's partial results are at the partitions'
   pins (cycle R_last + 3 + L_PART).

Refill
   A refill command accepted in cycle C while the evaluator is not busy reads
   beat 0 from the tile SRAMs in cycle B0 = C + 2 and beat n in cycle B0 + n.
   If the evaluator is busy, B0 is two cycles after busy ends. The
   window-valid condition of an issue in cycle I is WIN_VALID in cycle I - 2.
   WIN_VALID is 0 from cycle C + 2 of an accepted refill command and 1 again
   from B0 + 507. A group can therefore still issue in cycle C + 2; the
   evaluator is then busy, and B0 follows the end of busy. Beat n is at
   the partition pins in cycle B0 + n + 3 and written at the edge ending
   B0 + n + 4. The window becomes valid for dispatch in cycle B0 + 509, so the
   first group after a refill issues no earlier than B0 + 509. Its first
   lookup is no earlier than the edge ending B0 + 509 + 3 + 7 = B0 + 519,
   after the last write at the edge ending B0 + 515. From the command to the
   first read of the new window takes 511 cycles when the pipeline is idle.
   The new origin leaves the window root in cycle B0 and reaches the
   partitions' ``cfg_origin_*`` pins through the configuration stations in
   cycle B0 + 1, before any lookup in the new window.

Latency budget
~~~~~~~~~~~~~~

From the sphere-table read of a group's last word to its result at the east
port, without backpressure:

.. list-table::
   :header-rows: 1

   * - Segment
     - Cycles
   * - SRAM read, operand assembly, operand station
     - 3
   * - partition, pins to pins
     - 22
   * - result station, two reduction levels, output register
     - 4
   * - total (limit 34)
     - 29

Pass-through
~~~~~~~~~~~~

``traj_in`` passes through two register stations, the first about a third of
the way across the band and the second about two thirds, to ``traj_out``.
A value on ``traj_in`` in cycle t is on ``traj_out`` in cycle t + 2. The
stations have no reset and no clock gate and are scan-chained like any other
register. ``traj_in[k]`` and ``traj_out[k]`` sit at the same y position on
the west and east edges.

Floorplan
---------

The top die is a rectangle of 1.6:1 with the four partitions in a row along
its south edge and a band across its north edge that holds the SRAMs, dispatch,
the stations, the reduction tree and the control registers.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Derivation
   * - ``gsdf_part``
     - 104.544
     - 174.96
     - 52% starting utilization and the top's 1.6:1, below
   * - ``gsdf_top``
     - 456.408
     - 285.12
     - four partitions and three 12 um channels in the core; partition
       height plus a 108 um band; 1.08 um core margins

The partition's starting area is about 9,420 um2: 5,618 um2 of banks
(8 x 16.72 x 42.0 um) and about 3,800 um2 of cells after the scan swap, with
taps. That figure is the first placement's 9,546 um2 at W_ROT = 12 less the
126 um2 that W_ROT = 10 saved in synthesis (run P2 and the synthesis of P3 in
the run record).
At 52% its core must be 18,115 um2. The top's width is 4w + 36 um and its
height h + 108.16 um, where the band holds the 84 um tile SRAMs flush with the
north edge, 2.16 um of margin and 22 um of station rows. Setting the ratio to
1.6 and the core, with a 0.54 um margin on each side, to 18,115 um2 gives
w = 104.7 um and h = 176 um. The outline is rounded down to the site and M5
pitch (0.432 um) in width and to eight rows (2.16 um) in height, which gives
52.4% by the estimate and 52.5% measured after placement and repair (run P3).
The top's core is then 454.248 um wide and its die 456.408 x 285.12 um,
1.60:1.

Partition
   Pins on the north edge only, on M5 between the M5 power straps. The eight
   banks stand in two rows of four along the south edge as facing pairs: bank
   (px, py, pz) is in gather channel px and row py, the bank with pz = 0 west
   of the channel and mirrored, so that the pin edges of each pair face the
   channel, which holds the bank address registers and the lane selects. The
   datapath fills the area north of the banks. Routing uses M2 to M6.

Top
   The pose and sphere-table SRAMs stand as a facing pair around dispatch near
   the west edge; the tile SRAMs stand as two facing pairs (T0 and T1, T2 and
   T3) around channels of about 20 um. Each channel holds its slot's write
   register and its registered 2:1 read multiplexer, so one 256-bit bus
   leaves each channel toward the window root. Every SRAM is flush with the north edge, and its data
   stays in its channel. The operand root sits beside the pose and sphere-table
   pair; the west and east stations of the operand, window and result buses,
   and of reset and configuration, sit in the band above partitions 0 and 1
   and 2 and 3. ``traj_in`` pins are on the
   west edge and ``traj_out`` pins on the east edge at the same y positions, in
   the same order, with the two stations about a third and two thirds of the
   way across. ``core_clk`` and ``ctrl_clk`` enter at the centre of the north
   edge. The partitions own M1 to M6, so the top crosses them on M7 only;
   west-to-east buses run in the band on M4 and M6, and on M6 over the SRAMs.

Power
   The partition has M1 and M2 rails, M5 straps (2.7 um pitch) and M6 straps
   (5.4 um pitch), which are its supply pins. The top adds M7 straps and an
   M8/M9 mesh fed from the chip's bumps. The static drop budget is 0.5% inside
   the partition and 2.5% in the top grid.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 938 ps
     - port, pin at the centre of the north edge
   * - ``ctrl_clk``
     - 1876 ps
     - port, divided from ``core_clk`` outside, rising edges coincident
   * - both, mode ``shift``
     - 10 ns
     - ports, ``scan_mode`` = 1; ``scan_en`` = 1 in the partition's
       constraints, free in the top's, where its change between shift and
       capture is timed against its port's shift budget

Setup uncertainty is 28 ps and hold uncertainty 10 ps. Timing is signed off
at the SS corner (0.63 V, 100 C) for setup and at SS and FF for hold.

``rst_n`` is active low and synchronous to ``core_clk``. It resets both
domains; there is no reset of one domain alone. Every register that holds
control state has a synchronous reset; datapath registers that are qualified
by a valid bit have none. The minimum reset pulse is 4 ``core_clk`` cycles,
which covers two ``ctrl_clk`` edges, so that both domains see it.

The partitions take their reset, the window origin and the hinge margin from
two configuration stations, registers in the band above partitions 0 and 1
(west) and 2 and 3 (east), so that these pins, like every other partition
input, are driven from a register next to them within the partitions' 300 ps
input budget. The partitions are therefore in reset from one cycle after the
top to one cycle after it; a partition in its last reset cycle receives no
operand or window beat, since the top's stations leave reset with their valid
bits at 0. The sphere-table staging words of the control registers are reset
through their clock gates, which sit near the root of the ``ctrl_clk`` tree;
their reset term is ``rst_n`` registered on ``ctrl_clk``, one control cycle
later, and the 4-cycle minimum still resets them at two control edges. No
staging word can be written in that cycle, because the AXI4-Lite ready
outputs are 0 until the first ``ctrl_clk`` edge that samples ``rst_n`` high.
The first cycle after reset is the first cycle whose ending edge samples
``rst_n`` high. From the first edge of their own clock that samples
``rst_n`` low, ``pose_ready``, ``tile_tready`` and ``res_valid`` are 0 up to
and in the first cycle after reset, and every AXI4-Lite ready and valid
output is 0 until the first ``ctrl_clk`` edge that samples ``rst_n`` high;
the AXI4-Lite outputs change on ``ctrl_clk`` edges only. A reset leaves the
window banks' contents as they are, so a window is loaded again after it. A
reset keeps the contents of the sphere table and of the tile slots; the
slots' valid bits, the staging words and every register take their reset
values. The write and read responses ``axil_bresp`` and ``axil_rresp`` are reset to
OKAY, and each ``scan_out`` is 0 while ``scan_mode`` is 0, so that no control
output is unknown after reset.

Test
----

Full scan with clock gating. Every flip-flop but the SRAMs' is on a chain.
Clock gates use the ICG wrapper ``gsdf_icg``, whose test enable is
``scan_mode``. The partition has two chains (``scan_in[1:0]``,
``scan_out[1:0]``). The top has twelve: chains 2k and 2k+1 are those of
``u_partk``, chains 8 to 10 are the top's ``core_clk`` registers and chain 11
its ``ctrl_clk`` registers, so that no chain mixes clocks. Shift runs at
100 MHz on both clock ports.
