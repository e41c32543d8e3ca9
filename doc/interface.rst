Graftonite-SDF interface
========================

This is what is seen at the ports and registers of ``gsdf_top`` and
``gsdf_part``. Cycle numbers, formats and the dispatch schedule are those of
the Graftonite-SDF specification (sections Number formats, Arithmetic and
Top level).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - core clock, 938 ps
   * - ``ctrl_clk``
     - in
     - 1
     - north
     -
     - control clock, 1876 ps, rising edges on ``core_clk`` rising edges
   * - ``rst_n``
     - in
     - 1
     - north
     - core
     - synchronous reset, active low, at least 4 cycles
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - north
     -
     - scan shift enable, test mode (0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - north
     -
     - scan chains
   * - ``pose_valid``, ``pose_ready``
     - in, out
     - 1
     - west
     - core
     - pose stream handshake
   * - ``pose_data``
     - in
     - 192
     - west
     - core
     - pose word
   * - ``pose_tag``
     - in
     - 16
     - west
     - core
     - waypoint, link, iteration
   * - ``traj_in``
     - in
     - 288
     - west
     - core
     - trajectory pass-through in
   * - ``traj_out``
     - out
     - 288
     - east
     - core
     - trajectory pass-through out, two cycles later
   * - ``res_valid``
     - out
     - 1
     - east
     - core
     - result valid, one cycle per result
   * - ``res_data``, ``res_tag``
     - out
     - 128, 16
     - east
     - core
     - result and the pose tag of its group
   * - ``res_credit``
     - in
     - 1
     - east
     - core
     - one pulse per free receiver entry
   * - ``tile_tvalid``, ``tile_tready``
     - in, out
     - 1
     - north
     - core
     - AXI4-Stream tile fill handshake
   * - ``tile_tdata``
     - in
     - 256
     - north
     - core
     - tile word
   * - ``tile_tlast``, ``tile_tdest``
     - in
     - 1, 1
     - north
     - core
     - last beat of a fill, destination slot (0 = A, 1 = B)
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 16
     - north
     - ctrl
     - write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - north
     - ctrl
     - write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - north
     - ctrl
     - write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 16
     - north
     - ctrl
     - read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - north
     - ctrl
     - read data

Partition ports
---------------

All partition ports are on its north edge and on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan
   * - ``op_valid``, ``op_last``
     - in
     - 1
     - operand valid, last operand of the group
   * - ``op_pose``, ``op_sphere``, ``op_tag``
     - in
     - 192, 64, 16
     - pose, sphere record, tag; pose and tag are taken with the group's
       first operand and ignored on its later ones
   * - ``win_valid``, ``win_zodd``, ``win_addr``, ``win_data``
     - in
     - 1, 1, 8, 256
     - window beat: z parity, bank address, four bank words
   * - ``cfg_origin_x``, ``cfg_origin_y``, ``cfg_origin_z``
     - in
     - 8 each
     - window origin, static while busy
   * - ``cfg_margin``
     - in
     - 16
     - hinge margin, static while busy
   * - ``part_res_valid``
     - out
     - 1
     - partial result valid, one cycle
   * - ``part_res_data``, ``part_res_tag``, ``part_res_miss``
     - out
     - 128, 16, 7
     - partial sums, tag, miss count of the group; ``part_res_data`` has
       the layout of the result: cost [31:0], gx [63:32], gy [95:64],
       gz [127:96]

Streams
-------

Pose stream (west)
~~~~~~~~~~~~~~~~~~

A pose is accepted in every cycle in which ``pose_valid`` and ``pose_ready``
are both 1. ``pose_ready`` comes from a register and never depends on the
pose offered in the same cycle, so a source may change or withdraw an
offered pose before it is accepted (the stream is not AXI4-Stream). The
source sends poses waypoint-major and link-minor in link-table order:
(w, 0), (w, 1) ... (w, LINK_COUNT - 1), then waypoint w + 1, wrapping from 63
to 0.

The pose buffer holds four waypoint slots. The awaited waypoints are the
waypoint that dispatch is working on and the three after it (modulo 64).
A pose accepted in cycle A is judged in cycle A + 1 against the waypoints
awaited in that cycle. Dispatch moves to the next waypoint, and frees the
slot of the one it leaves, in the pose-read cycle (I - 1) of that waypoint's
last group. Every accepted pose is either stored or dropped:

* It is stored when its waypoint is awaited, its link is below LINK_COUNT,
  no pose for that waypoint and link has been stored since the slot was last
  freed, and the buffer is synchronised (below).
* Otherwise it is dropped and DROP_COUNT is incremented. This covers stray
  links, waypoints outside the four awaited, duplicates and late copies of
  poses already evaluated.

After reset, and after every CTRL write that changes ENABLE, the buffer is
empty and not synchronised: poses are dropped and counted until a pose for
waypoint 0 and link 0 arrives, which is stored and synchronises the buffer.
A group that issues in cycle X + 2 or earlier, X being the write's cycle,
keeps its pose and completes; the other poses accepted in cycle X or before
are discarded with the buffer. Whether DROP_COUNT counts such a discarded
pose is not defined. Dispatch restarts at waypoint 0, link 0. While ENABLE
is 0 the buffer still synchronises and stores poses, but dispatch issues
nothing. A CTRL write that leaves ENABLE unchanged does nothing.

``pose_ready`` is 0 in a cycle when the next expected pose (the one after the
last stored pose in stream order, by the LINK_COUNT that stands) belongs to a
waypoint 4 to 31 ahead of the one dispatch is working on (modulo 64), so that
a source that runs ahead waits rather than losing poses. A next expected
pose behind dispatch (1 to 32 waypoints behind) counts as awaited here, so
that ``pose_ready`` does not stay 0 once the stream falls behind dispatch. It
is also 0 from reset up to and in the first cycle after it (the first
cycle whose ending edge samples ``rst_n`` high), and while the buffer's write
queue is full. Because ``pose_ready`` for a cycle is decided before the pose
accepted in the cycle before it has been classified, it is also 0, while the
buffer is synchronised, for one cycle after any accepted pose for the last
table link of the waypoint three or four ahead of dispatch, even one that is
then dropped.
The queue is a capture register and one write register. They accept two
poses in three cycles when no dispatch read meets a write; fewer while groups
issue, still enough for one-word groups at full rate. A write into the pose
buffer that meets a dispatch read of it waits one cycle; the read is
performed first. The pose is usable by dispatch in the cycle that the
dispatch schedule gives (A + 6) in every case.

Tile stream (north)
~~~~~~~~~~~~~~~~~~~

A beat is accepted in every cycle in which ``tile_tvalid`` and
``tile_tready`` are both 1. ``tile_tready`` comes from a register. A beat
accepted in cycle t is written at the edge that ends cycle t + 1, unless it
is held. A fill is
512 beats into the slot named by ``tile_tdest`` of its first beat, in the
order of the specification (section Memories), with ``tile_tlast`` on beat
511 only. ``tile_tdest`` of later beats is ignored.

* The slot's valid bit is cleared when the first beat of a fill is written,
  and set when beat 511 with ``tile_tlast`` = 1 is written.
* A fill whose ``tile_tlast`` comes before beat 511, or is 0 on beat 511,
  ends there: the slot stays invalid and ERROR.FILL is set. The next beat
  starts a new fill. A clearing write of cycle X clears FILL set by a fill
  that ended with a beat accepted in cycle X - 1 or before; a fill that ends
  with a beat accepted from cycle X on sets it again.
* A fill into a slot that is locked by an accepted refill command waits
  (``tile_tready`` 0 once the beat is held) until the slot's last broadcast
  read. A fill into the other slot runs at full rate during a broadcast.

Results (east)
~~~~~~~~~~~~~~

``res_valid`` is 1 for one cycle per result, with ``res_data`` and
``res_tag``. Results leave in group order. There is no ready: the block sends
a result only against a credit. The credit counter resets to 0 and counts up
by one for each cycle in which ``res_credit`` is 1, and down by one when a
group issues (the credit is reserved for the group's result). It holds up to
63 credits; the receiver must not return more than 63 beyond those used. The
receiver shares ``rst_n`` and returns one pulse per free entry after reset,
its whole depth included. A credit pulse in the same cycle as a group's issue
is counted, and the count changes by zero.

Full rate with one-word groups needs as many credits as groups in flight:
with L_TOP = 29 cycles and a group every 2 cycles, at least 16 credits.

Control registers
-----------------

AXI4-Lite on ``ctrl_clk``, 16-bit byte address, 32-bit data. Only aligned
full-word accesses are defined: a write with ``axil_wstrb`` other than 4'hF
returns SLVERR and changes nothing. An address outside the map returns
SLVERR (reads return 0). One read and one write can be outstanding at a time;
the address and data of a write may arrive in either order. Bits outside a
register's fields are ignored on writes and read as 0. A read returns the
values that the registers hold in the core cycle that ends at the
``ctrl_clk`` edge accepting its address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x47534446
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x0008
     - CMD
     - WO
     - 0
     - [0] REFILL, [1] SLOT (0 = A, 1 = B); reads return 0
   * - 0x000C
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] WIN_VALID, [2] SLOT_A_VALID, [3] SLOT_B_VALID,
       [4] REFILL_PENDING, [5] SYNCED
   * - 0x0010
     - ERROR
     - RW1C
     - 0
     - [0] FILL (a fill with the wrong beat count)
   * - 0x0014
     - MARGIN
     - RW
     - 0
     - [15:0] hinge margin, signed Q8.8
   * - 0x0018
     - ORIGIN
     - RW
     - 0
     - [7:0] x, [15:8] y, [23:16] z: origin for the next refill
   * - 0x001C
     - ORIGIN_ACTIVE
     - RO
     - 0
     - origin of the window being broadcast or in the partitions, same fields;
       a refill's origin from cycle B0
   * - 0x0020
     - LINK_COUNT
     - RW
     - 0
     - [4:0] number of links in the table, 0 to 16; written only while
       ENABLE is 0
   * - 0x0024
     - MISS_COUNT
     - RW
     - 0
     - spheres out of the window with weight not 0; a write clears it;
       saturates at 2^32 - 1
   * - 0x0028
     - DROP_COUNT
     - RW
     - 0
     - dropped poses; a write clears it; saturates at 2^32 - 1
   * - 0x0040 + 4l
     - LINK[l], l = 0 to 15
     - RW
     - 0
     - [5:0] FIRST, [13:8] LAST sphere-table word
   * - 0x0080 + 4k
     - SPH_DATA[k], k = 0 to 7
     - RW
     - 0
     - staging word, bits [32k+31:32k] of a sphere-table word
   * - 0x00A0
     - SPH_COMMIT
     - WO
     - 0
     - [5:0] word address: writes the staging word into the sphere table

Access rules
~~~~~~~~~~~~

* Configuration writes are those to MARGIN, LINK_COUNT, LINK[l] and
  SPH_COMMIT. Each is passed to dispatch in the core domain, which grants it
  only while the evaluator is not busy and issues no group until the write
  has been performed. A granted write returns OKAY; a refused one returns
  SLVERR and changes nothing. So a write either lands while no group is in
  flight or has no effect.
* A LINK_COUNT write while ENABLE is 1 returns SLVERR and changes nothing.
  The count changes only with the stream stopped; setting ENABLE then
  restarts the buffer, dispatch and the stream at waypoint 0, link 0.
* A LINK[l] write with LAST < FIRST returns SLVERR and changes nothing.
* CTRL, ORIGIN, SPH_DATA, ERROR, MISS_COUNT and DROP_COUNT can be written at
  any time.
* A CMD write with REFILL = 1 is checked and, if accepted, locks its slot in
  one step. It is refused with SLVERR when the slot is not valid, a fill into
  it has begun, or a refill is already pending. An accepted command captures
  ORIGIN, clears WIN_VALID (dispatch issues no new group), waits until the
  evaluator is not busy, drives the captured origin to the partitions,
  broadcasts the slot and sets WIN_VALID (timing in the specification,
  section Dispatch schedule). The slot is unlocked after its last broadcast
  read. A CMD write with REFILL = 0 does nothing and returns OKAY.
* Clearing ENABLE stops dispatch at the next group boundary: the group being
  issued completes, and its result is sent. The pose buffer is emptied.
* A group's misses are added to MISS_COUNT in the cycle before its result
  is at the east port, and a dropped pose is counted in the cycle after it
  was accepted. A clearing write and an increment in the same cycle: the
  write wins, and the increment of that cycle is lost. So a clearing write of
  cycle X loses the increments of cycle X and before, and those of cycle
  X + 1 on are counted.
* A configuration write of cycle X is granted in cycle X + 1 only when no
  group is in flight, which is from the cycle before a group's issue (its
  pose read) to 25 cycles after its last sphere-table read, and a LINK_COUNT
  write only while ENABLE is 0. A granted write is performed at the edge ending X + 1
  (a sphere-table commit by an SRAM write in cycle X + 2), and no group
  issues in cycle X + 3.
* A CMD write of cycle C is checked in cycle C + 1. Whether accepted or
  refused, no group issues in cycle C + 3. An accepted command clears
  WIN_VALID from cycle C + 2, and REFILL_PENDING and the slot's lock last
  from C + 2 to the last broadcast read in cycle B0 + 511.
* A first tile beat accepted while its slot is locked, or while a CMD write
  is being checked, drops ``tile_tready`` for one cycle.
* Writes to ID, STATUS and ORIGIN_ACTIVE return SLVERR. Reads of CMD and
  SPH_COMMIT return 0 with OKAY. An address that is not a multiple of 4 is
  outside the map.
* A configuration write with all four strobes and valid fields, and a CMD
  write with REFILL = 1, respond in cycle X + 3. Every other write (other
  strobes, a CMD write with REFILL = 0, a LINK write with LAST < FIRST, a
  LINK_COUNT write whose field [4:0] is above 16) responds in the next
  ``ctrl_clk`` cycle, does not reach the core domain and holds back no issue.
  A LINK_COUNT write is judged by its field [4:0]: SLVERR when that field is
  above 16.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Pose buffer write and dispatch pose read, one cycle
     - the read is performed; the write follows in the next cycle; dispatch
       timing is unchanged (A + 6)
   * - Sphere-table commit and dispatch read
     - cannot meet: the commit is granted only while not busy, and blocks
       issue until done
   * - Tile fill and broadcast, same slot
     - the fill waits until the slot's last broadcast read
   * - Tile fill and broadcast, other slot
     - both at full rate
   * - Window write and bank lookup in a partition
     - cannot meet: the broadcast starts only when not busy, and lookups of
       the first group after it come after the last write
   * - Credit return and group issue, one cycle
     - both counted, the count is unchanged
   * - Stray, duplicate or late pose
     - accepted, dropped and counted; the stream continues
   * - Two writes to the same pose slot and link
     - the first is stored; the second is dropped and counted
   * - CMD refill and a fill into the same slot
     - the check of a CMD write of cycle C sees the beats accepted in cycle
       C - 1 or before as written, and a first beat accepted in cycle C as
       begun: a fill whose first beat is accepted in C or before and whose
       last is not accepted by C - 1 refuses the command; a fill whose first
       beat is accepted from C + 1 on waits
