Integration notes
=================

These notes are for the chip integrator who places ``gsdf_top`` between the
kinematics unit (west), the optimizer (east) and the memory fabric (north).
Ports and registers are specified in the Graftonite-SDF interface; formats,
latencies, floorplan, clocks and test in the Graftonite-SDF specification.

Every figure below comes from the final databases of run R8 (top) and run
P6 (partition), unless its paragraph names another source. P6 is the
partition that ``make signoff`` built on a clean clone of commit 3fc259b
(Runs, section P6). R8 is one ``make signoff`` run of commit fe77a6c, the
present RTL, in the clone and build folder of runs R5 to R7. Its stages up
to the top's ECO stage were skipped by their stamps. R5 built those up to
the top's detailed route, the partition's at a6d6f3d with P6's figures and
the top's at 4008b9b (Runs, section R5). R7 built the ECO stage at b80bd53
(Runs, section "R7: make signoff of b80bd53, two routing rounds and a
threshold voltage round"): two routing rounds from the routed top and then
one round of threshold voltage swaps alone, which swapped 141 cells and
routed no net again; it timed the partitions by their budget view (ECO
stage, section Partition budgets). The stage ``top-budget`` follows the
ECO stage (ECO stage, section Budget round). In R8 it swapped 21 cells of
the ECO's result to another threshold voltage and changed no wire, so that
every partition port that the flat check judges lies within its budget.
R8's final stage made a new final top from that database. R8 then ran the whole
sign-off run of each level and the project's own checks. The partition's
sign-off run says SIGNOFF PASS, as it did in P6. The top's says SIGNOFF PASS
with 29 checks passing: setup passes by +5.4 ps at SS and hold by +5.1 ps at
FF. Of the run's 39 entries 14 were skipped as unchanged and 25 passed;
none failed. The views were made by ``make views`` in R8 from the final
databases of both levels, and ``runs/views.txt`` lists them. The pin tables
are those that ``make views-pins`` gives on the abstracts ``gsdf_top.lef``
and ``gsdf_part.lef`` of run R2 (``make signoff`` of 5491557, release 1.1);
R8's two abstracts have the same sizes and sha256 prefixes
(``runs/views.txt``).

Hand-off views
--------------

``make views`` builds the views below into ``build/views/`` and writes their
record, ``runs/views.txt``: the target and scripts that made them, every
view with its size in bytes and a sha256 prefix, the input databases by
their paths in the repository (a link with its target), and the commit with
the state of the working tree at the start. Under ``make signoff`` that
state is the one at the start of the sign-off run; run alone, the target
takes it before it writes anything. The target fails before any work if an
input is missing or empty. It fails if the top's GDS does not hold the
partition's layout, if a SPEF leaves a net with a load without parasitics,
if a stand-alone constraints file does not read without the sign-off
command's SDC helper, or if a timing view's clock-tree values are off the
clock arrivals of its own session (section Timing views). It writes no
record if a view is missing or empty. The top's inputs are its final
databases, ``build/gsdf_top/final.odb``, ``.gds``, ``.v`` and ``.spef``,
which the stage ``top-final`` links to the final files of the flow variant
``budget``, the result of the stage ``top-budget`` that follows the ECO
stage (ECO stage, section Budget round); the partition's are
``build/gsdf_part/final.*`` and its abstract in
``build/gsdf_top/abstract/``. ``VIEWS_TOP_DIR`` and ``VIEWS_PART_DIR`` (by
default ``build/gsdf_top`` and ``build/gsdf_part``) name the folders, so
the views can be built from another run's final databases, and
``VIEWS_TOP_FINAL`` names the top's files without their extension; each
file can also be named on its own (``VIEWS_TOP_ODB``, ``VIEWS_TOP_SPEF``
and so on). Every session runs on at most 4 threads (``VIEWS_THREADS``).
``make views-selftest`` shows each of these checks fail on a bad input.

``runs/views.txt`` lists the views below, which R8 made by this target
from the final databases of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Made by
   * - ``gsdf_top.gds``
     - layout of the top, with the layout of the four partitions merged;
       the SRAM cells are empty (section Keep-outs)
     - the top's final stage (``top-final``); ``flow/views/gds_check.py``
       checks that the top places ``gsdf_part`` four times and that its
       cells, shapes and placements equal the partition's own GDS
   * - ``gsdf_top.lef``
     - abstract: outline, 1,335 signal pins, the supply pins ``VDD`` and
       ``VSS`` on M9, obstruction of the whole outline on M1 to M9
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's final
       database (``flow/views/abstract_lef.tcl``)
   * - ``gsdf_top_ss.lib``, ``gsdf_top_tt.lib``, ``gsdf_top_ff.lib``
     - Liberty timing models of the top in the functional mode, one corner
       each (section Timing views)
     - ``write_timing_model``, one OpenSTA session a mode and corner, on both
       levels' netlists and parasitics (``flow/views/timing_view.tcl``);
       ``flow/views/insertion_check.py`` checks the clock-tree values
   * - ``gsdf_top_shift_ss.lib``, ``gsdf_top_shift_tt.lib``,
       ``gsdf_top_shift_ff.lib``
     - the same in the shift mode
     - as the functional views
   * - ``gsdf_top.v``, ``gsdf_part.v``
     - final netlists; the top's instantiates ``gsdf_part`` four times and
       the six SRAM macros
     - the final stages of the partition and the top
   * - ``gsdf_top.spef``, ``gsdf_part.spef``
     - parasitics of the final routes; ASAP7 has one set of extraction rules,
       so one file serves every corner
     - the final stages of the partition and the top
   * - ``gsdf_top_func.sdc``, ``gsdf_top_shift.sdc``, ``gsdf_part_func.sdc``,
       ``gsdf_part_shift.sdc``
     - constraints of each level in the functional and the shift mode, as
       committed; they source the sign-off command's SDC helper
     - copied from ``constraints/``
   * - ``gsdf_top_func_ss.sdc`` to ``gsdf_top_func_ff.sdc``,
       ``gsdf_top_shift_ss.sdc`` to ``gsdf_top_shift_ff.sdc``,
       ``gsdf_part_func_ss.sdc`` to ``gsdf_part_func_ff.sdc``,
       ``gsdf_part_shift_ss.sdc`` to ``gsdf_part_shift_ff.sdc``
     - the same constraints standing alone, one file a level, mode and
       corner (SS, TT, FF): each names its reference registers, so it needs
       no helper
     - one OpenROAD session each (``flow/views/constraints.tcl``), read
       back by OpenSTA without the helper (``flow/views/sdc_check.tcl``)
   * - ``gsdf_part.lef``, ``gsdf_part_ss.lib``, ``gsdf_part_tt.lib``,
       ``gsdf_part_ff.lib``
     - the partition's abstract: LEF and one Liberty view a corner
     - ``make top-abstract``, one session a corner

The committed constraints take each port's reference register from the
sign-off command's SDC helper, ``at_mean_arrival``, which picks the register
nearest the clock's mean arrival at the level's own registers. The
stand-alone constraints give that register by name. Each file comes from an
OpenROAD session that reads the committed file with the helper on the
level's final database at one corner, with its SRAMs and, at the top, its
partitions as macros by their Liberty views, and with the clocks
propagated; time the files with the clocks propagated too. The session
then writes the file again without the line that sources the helper and
with each call replaced by the clock and reference pin that the call
returned, as ``[list -clock core_clk -reference_pin [get_pins {...}]]``,
and names the registers in its first lines. It writes no file if a clock
has other than one reference register or if any other use of the helper
is left. The register nearest the mean can differ from corner to corner,
so each corner has a file of its own. The sessions time the final SPEF, where the
sign-off run extracts the parasitics again. Each file is then read by
OpenSTA on the level's netlist, its macros by their Liberty views, with no
helper and with ``source`` disabled: an error, a warning (such as a pin that
is not found) or a file that the constraints source fails the target.

Outline and pins
----------------

The top is 456.408 x 285.12 um (1.60:1). Its four partitions stand in a row
along the south edge and the SRAMs along the north edge (Graftonite-SDF
specification, section Floorplan). Every signal pin is a 0.4 um shape on the
die edge. The tables in this section are generated by ``make views-pins``
(``flow/views/pin_map.py``) from ``gsdf_top.lef``, which ``make views``
writes from the top's final database, and from ``gsdf_part.lef``; a pin's
centre is the middle of its shape, in um from the die's lower left corner.

.. list-table:: Top-level signal pins, by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Centres (um)
     - Pitch (um)
     - Ports, in edge order
   * - north
     - M5
     - 114
     - x 102.060 to 123.756
     - 0.192
     - ``axil_araddr[0 to 15]``, ``axil_arready``, ``axil_arvalid``, ``axil_awaddr[0 to 15]``, ``axil_awready``, ``axil_awvalid``, ``axil_bready``, ``axil_bresp[0 to 1]``, ``axil_bvalid``, ``axil_rdata[0 to 31]``, ``axil_rready``, ``axil_rresp[0 to 1]``, ``axil_rvalid``, ``axil_wdata[0 to 31]``, ``axil_wready``, ``axil_wstrb[0 to 3]``, ``axil_wvalid``
   * - north
     - M5
     - 132
     - x 175.164 to 187.740
     - 0.096
     - ``tile_tdest``, ``tile_tlast``, ``tile_tready``, ``tile_tvalid``, ``tile_tdata[0 to 127]``
   * - north
     - M5
     - 29
     - x 225.516 to 230.892
     - 0.192
     - ``scan_in[0 to 11]``, ``rst_n``, ``scan_en``, ``core_clk``, ``ctrl_clk``, ``scan_mode``, ``scan_out[0 to 11]``
   * - north
     - M5
     - 128
     - x 268.860 to 281.052
     - 0.096
     - ``tile_tdata[128 to 255]``
   * - west
     - M4
     - 288
     - y 179.052 to 234.156
     - 0.192
     - ``traj_in[0 to 287]``
   * - west
     - M6
     - 210
     - y 241.744 to 281.872
     - 0.192
     - ``pose_data[0 to 191]``, ``pose_ready``, ``pose_tag[0 to 15]``, ``pose_valid``
   * - east
     - M4
     - 288
     - y 179.052 to 234.156
     - 0.192
     - ``traj_out[0 to 287]``
   * - east
     - M4
     - 146
     - y 240.012 to 281.772
     - 0.288
     - ``res_credit``, ``res_data[0 to 127]``, ``res_tag[0 to 15]``, ``res_valid``

``traj_in`` reaches ``traj_out`` in exactly two ``core_clk`` cycles, through
two register stations. The pass-through's 288 bits are on M4:
``traj_in[k]`` on the west edge and ``traj_out[k]`` on the east edge, both
at y = 179.052 + 0.192 k um, in bit order from south to north. A neighbour
that abuts the west or east edge therefore connects with straight M4 wires
on the same tracks. The generator fails unless every bit's two pins face
each other.

.. list-table:: Pass-through pins (first and last two bits)
   :header-rows: 1

   * - Pins
     - y (um)
   * - ``traj_in[0]``, ``traj_out[0]``
     - 179.052
   * - ``traj_in[1]``, ``traj_out[1]``
     - 179.244
   * - ``traj_in[286]``, ``traj_out[286]``
     - 233.964
   * - ``traj_in[287]``, ``traj_out[287]``
     - 234.156

The partition has all its pins on the north edge on M5, between its M5
supply straps (Graftonite-SDF specification, section Floorplan). Its pins
are spread over the free tracks, so their pitch varies.

.. list-table:: Partition signal pins, west to east
   :header-rows: 1

   * - Port
     - Bits, in edge order
     - Edge
     - Layer
     - Centres (um)
     - Pitch (um)
   * - ``win_data``
     - 0 to 63, 128 to 191
     - north
     - M5
     - x 1.068 to 18.876
     - 0.096 to 0.624
   * - ``win_valid``
     -
     - north
     - M5
     - x 18.972
     -
   * - ``win_zodd``
     -
     - north
     - M5
     - x 19.116
     -
   * - ``win_addr``
     - 0 to 7
     - north
     - M5
     - x 19.212 to 20.028
     - 0.096 to 0.144
   * - ``op_pose``
     - 0 to 191
     - north
     - M5
     - x 20.124 to 46.668
     - 0.096 to 0.624
   * - ``rst_n``
     -
     - north
     - M5
     - x 46.812
     -
   * - ``scan_en``
     -
     - north
     - M5
     - x 46.908
     -
   * - ``scan_mode``
     -
     - north
     - M5
     - x 47.052
     -
   * - ``scan_in``
     - 0 to 1
     - north
     - M5
     - x 47.148 to 47.244
     - 0.096
   * - ``core_clk``
     -
     - north
     - M5
     - x 47.388
     -
   * - ``scan_out``
     - 0 to 1
     - north
     - M5
     - x 47.484 to 47.580
     - 0.096
   * - ``op_valid``
     -
     - north
     - M5
     - x 48.204
     -
   * - ``op_last``
     -
     - north
     - M5
     - x 48.300
     -
   * - ``op_sphere``
     - 0 to 63
     - north
     - M5
     - x 48.396 to 57.036
     - 0.096 to 0.624
   * - ``op_tag``
     - 0 to 15
     - north
     - M5
     - x 57.132 to 59.340
     - 0.096 to 0.624
   * - ``cfg_origin_x``
     - 0 to 7
     - north
     - M5
     - x 59.436 to 60.252
     - 0.096 to 0.144
   * - ``cfg_origin_y``
     - 0 to 7
     - north
     - M5
     - x 60.348 to 61.644
     - 0.096 to 0.576
   * - ``cfg_origin_z``
     - 0 to 7
     - north
     - M5
     - x 61.740 to 62.556
     - 0.096 to 0.144
   * - ``cfg_margin``
     - 0 to 15
     - north
     - M5
     - x 62.652 to 64.860
     - 0.096 to 0.576
   * - ``part_res_valid``
     -
     - north
     - M5
     - x 64.956
     -
   * - ``part_res_data``
     - 0 to 127
     - north
     - M5
     - x 65.100 to 82.428
     - 0.096 to 0.624
   * - ``part_res_tag``
     - 0 to 15
     - north
     - M5
     - x 82.524 to 84.732
     - 0.096 to 0.576
   * - ``part_res_miss``
     - 0 to 6
     - north
     - M5
     - x 84.828 to 86.028
     - 0.096 to 0.624
   * - ``win_data``
     - 64 to 127, 192 to 255
     - north
     - M5
     - x 86.124 to 103.452
     - 0.096 to 0.624

Clocks and reset
----------------

``core_clk`` (938 ps) and ``ctrl_clk`` (1876 ps) enter side by side at the
centre of the north edge, on M5 at x = 228.204 and 228.396 um. They must
come from one source, with ``ctrl_clk`` made by dividing ``core_clk`` by two
so that every rising edge of ``ctrl_clk`` coincides with one of
``core_clk``. The block has no synchronizers between the two and times every
path between them as a synchronous path. Inside the block the ``ctrl_clk``
registers are levelled to the ``core_clk`` registers: in the flat measure of
R8 at SS their mean arrival is 554.3 ps against 556.1 ps
(``runs/measures/clock-ss.txt``). The constraints give both clock ports an
ideal edge at time 0, so any skew between the two pins at the boundary, and
any jitter, comes out of the 28 ps setup and 10 ps hold uncertainty of the
constraints.

Each port is timed against one clock: the AXI4-Lite ports against
``ctrl_clk`` and every other port against ``core_clk`` (section Top-level
port budgets). The clock pins load the chip's clock net with 14.4 fF
(``core_clk``) and 1.0 fF (``ctrl_clk``) at SS, as the timing views of R7
give.

``rst_n`` is active low and synchronous to ``core_clk``; both its edges are
timed against ``core_clk`` with the 375 ps input budget. It must be low for
at least 4 ``core_clk`` cycles, which covers two ``ctrl_clk`` edges. It
resets both clock domains of the block. The partitions take their reset
from registers in the band and leave reset one cycle after the top. While
``rst_n`` is low and in the first cycle after it rises, ``pose_ready``,
``tile_tready``, ``res_valid`` and every AXI4-Lite ready and valid output
are 0 (Graftonite-SDF specification, section Clocks and reset).

Top-level port budgets
----------------------

Each budget is the part of the cycle that lies outside the block. An input
budget of 420 ps means that the data may reach the pin up to 420 ps after
the clock edge at the block's reference register; an output budget of
420 ps means that the receiver needs the data 420 ps before the next edge
there. Every minimum is 0: an input must not change before the clock edge
at the reference register, and an output changes no earlier than that edge.
The reference register is the one nearest the mean arrival of the port's
clock among the block's registers (section Port budgets and insertion
delay). The budgets are those of ``constraints/gsdf_top_func.sdc``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget (ps)
     - Output budget (ps)
   * - ``pose_valid``, ``pose_data``, ``pose_tag``; ``pose_ready``
     - ``core_clk``
     - 420
     - 420
   * - ``traj_in``; ``traj_out``
     - ``core_clk``
     - 470
     - 420
   * - ``res_credit``; ``res_valid``, ``res_data``, ``res_tag``
     - ``core_clk``
     - 375
     - 375
   * - ``tile_tvalid``, ``tile_tdata``, ``tile_tlast``, ``tile_tdest``;
       ``tile_tready``
     - ``core_clk``
     - 515
     - 515
   * - AXI4-Lite inputs; AXI4-Lite outputs
     - ``ctrl_clk``
     - 750
     - 750
   * - ``rst_n``, ``scan_in``; ``scan_out``
     - ``core_clk``
     - 375
     - 375

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that
every output drives 10 fF. The timing views time each input at 100 ps of
slew and carry 100 ps as each input's slew limit (section Timing views).
In R7's SS view the inputs load their drivers with 0.6 to 36.0 fF, 4.7 fF
on average. The largest loads are on ``traj_in`` (up to 36.0 fF),
``scan_in`` (up to 19.5 fF), ``pose_tag`` (up to 18.2 fF), ``pose_data``
(up to 13.1 fF) and ``pose_valid`` (10.7 fF).

In the functional mode ``scan_en`` and ``scan_mode`` must be held at 0; the
constraints hold them there. In the shift mode (``gsdf_top_shift.sdc``) both
clocks run at 10 ns, ``scan_mode`` is 1, and every port has 2000 ps on each
side, counted from the same reference registers. ``scan_en`` is free in the
shift mode, so that its change between shift and capture is timed against
that budget (section Partition budgets, "scan_en in shift").

Port budgets and insertion delay
--------------------------------

Every port budget counts from the mean clock arrival at the block's own port
registers. The clock insertion delay from the ``core_clk`` pin to those
registers is therefore not part of a budget, and the integrator must balance
the chip's clock to it. In R8 the mean arrival that the budgets count from,
the mean over the top's registers, is 556.1 ps at SS and 336.9 ps at FF on
``core_clk``, and 554.3 ps and 305.9 ps on ``ctrl_clk``
(``make measure-clock``). By group, from the clock port's rising edge to
the clock pins, midway between early and late arrival, in flat timing of
R8 with P6's netlist and parasitics in each partition instance
(``make measure-insertion``):

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Clock pins
     - Count
     - SS (ps)
     - FF (ps)
   * - ``core_clk``, the top's registers without a clock gate
     - 3,415
     - 530.7 to 587.1, mean 554.0
     - 307.2 to 369.8, mean 334.0
   * - ``core_clk``, the top's registers behind its nine clock gates
     - 2,048
     - 541.7 to 585.9; the gates' means 544.3 to 582.6
     - 320.0 to 381.9; the gates' means 322.7 to 379.4
   * - ``core_clk``, the top's SRAM clock pins
     - 6
     - 543.5 to 630.7, mean 594.4
     - 325.5 to 400.4, mean 359.0
   * - ``core_clk``, the clock pins of ``u_part0`` to ``u_part3``, at the
       partition's two first clock buffers
     - 4 x 2
     - means 325.6, 319.1, 359.3, 331.0; each pair within 0.7
     - means 190.1, 176.7, 221.0, 216.1; each pair within 0.7
   * - ``core_clk``, the registers of ``u_part0`` to ``u_part3``
     - 4 x 2,601
     - means 546.2, 539.6, 579.9, 551.5; each spread over 49.4
     - means 321.9, 308.3, 352.7, 347.8; each spread over 38.4 to 38.5
   * - ``ctrl_clk``, registers without a clock gate
     - 146
     - 551.5 to 561.1, mean 554.5
     - 301.2 to 306.3, mean 303.6
   * - ``ctrl_clk``, registers behind the eight staging clock gates
     - 256
     - 535.6 to 589.2; the gates' means 542.1 to 574.6
     - 293.9 to 328.7; the gates' means 300.2 to 319.6

Each partition's own tree takes 220.5 to 220.7 ps at SS and 131.6 to
131.8 ps at FF from its clock pin to its registers' mean.

The partition ``gsdf_part`` is hardened once and placed four times, so one
set of port budgets must hold at all four places. The table gives them by
port group and mode, in ps from the mean clock arrival at the partition's
registers, as the partition's constraints set them
(``constraints/gsdf_part_func.sdc`` and ``gsdf_part_shift.sdc``), and says in
which mode the flat timing check judges each group.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 10 42

   * - Port group
     - Ports
     - func, max / min (ps)
     - shift, max / min (ps)
     - Judged by the flat check
   * - operand inputs
     - ``op_valid``, ``op_last``, ``op_pose``, ``op_sphere``, ``op_tag``
     - 300 / 0
     - 2000 / 0
     - in func only; in shift, ``scan_en`` is held at 1 once it has been
       timed, so every flop takes SI and ``scan_mode`` holds the clock gates
       open: no value at these pins is loaded
   * - window inputs
     - ``win_valid``, ``win_zodd``, ``win_addr``, ``win_data``
     - 300 / 0
     - 2000 / 0
     - in func only; in shift, ``scan_en`` is held at 1 once it has been
       timed, so every flop takes SI and ``scan_mode`` holds the clock gates
       open: no value at these pins is loaded
   * - configuration inputs
     - ``cfg_origin_x``, ``cfg_origin_y``, ``cfg_origin_z``, ``cfg_margin``
     - 300 / 0
     - 2000 / 0
     - in func only; in shift, ``scan_en`` is held at 1 once it has been
       timed, so every flop takes SI and ``scan_mode`` holds the clock gates
       open: no value at these pins is loaded
   * - reset
     - ``rst_n``
     - 300 / 0
     - 2000 / 0
     - in func only; in shift, ``scan_en`` is held at 1 once it has been
       timed, so every flop takes SI and ``scan_mode`` holds the clock gates
       open: no value at these pins is loaded
   * - scan enable and test mode
     - ``scan_en``, ``scan_mode``
     - 300 / 0
     - 2000 / 0
     - in neither mode; in func, held at 0 by the top's case analysis; in
       shift, ``scan_mode`` is held at 1 by the top's case analysis, and
       ``scan_en`` is timed from the top's port to every scan flop and then
       held at 1 (below)
   * - scan inputs
     - ``scan_in``
     - 300 / 0
     - 3000 / 0
     - in shift only; in func, ``scan_en`` is held at 0, so no flop loads SI;
       the pin is driven from the top's ``scan_in`` port with no register
       between, and the flat slack times that path against the port's own 375
       ps budget
   * - result outputs
     - ``part_res_valid``, ``part_res_data``, ``part_res_tag``,
       ``part_res_miss``
     - 300 / -50
     - 2000 / 0
     - in func only; in shift, ``scan_en`` is held at 1 once it has been
       timed, so the top's result station takes SI: no value at these pins is
       loaded
   * - scan outputs
     - ``scan_out``
     - 300 / 0
     - 3000 / 0
     - in shift only; in func, nothing reads the chains' outputs outside
       shift, and ``scan_out`` is 0 there (gated by ``scan_mode``); the pin
       drives the top's ``scan_out`` port with no register between, and the
       flat slack times that path against the port's own 375 ps budget

The flat timing check (``make measure-flat``) times the whole design, with
the partition's netlist and parasitics in each instance, in both modes at SS
(max and min) and FF (min). For each partition pin it finds the external
delay that the flat design amounts to, and it compares each group's worst
pin with the group's budget. It reads the figures from
``flow/measure/partition_budgets.tsv``, and cannot run when a port is in no
group or in two, or when a figure differs from the delay that the
partition's constraints set on the port; ``make measure-budget-doc`` fails
when the table above is not the one that file gives. A group that a mode
does not judge is listed in the check's output port by port with its
reason, and the check confirms the reason: each pin is held constant, or
every endpoint that its value reaches is a top port, an unconnected output,
or a flop or clock-gate input that the constant SE of its cell deselects.

scan_en in shift. The top's shift constraints leave ``scan_en`` free. The
flat check times it at 100 MHz against its port's shift budget, 2,000 ps late
and 0 ps early from the mean clock arrival, to the SE pins of every level,
and fails on a negative slack, an endpoint without a clock check, or a level
that it does not reach (``make measure-scan-enable-selftest`` shows each of
these failing); only then does it hold ``scan_en`` at 1 to judge the groups
above. The partition's own shift constraints hold ``scan_en`` at 1, so the
partition alone does not time it in shift; its views, written from its
functional constraints, carry setup and hold checks at the pin, and the
top's sign-off times the pin by them. The top's tree of 251 buffers, up to 35
deep, reaches the cells behind each partition's ``scan_en`` pin at these
arrivals, from the mean clock arrival at that partition's registers:

.. list-table::
   :header-rows: 1

   * - Partition
     - Late at SS (ps)
     - Early at SS (ps)
     - Early at FF (ps)
   * - ``u_part0``
     - 3,800.8
     - 1,441.2
     - 855.3
   * - ``u_part1``
     - 2,972.9
     - 781.5
     - 468.5
   * - ``u_part2``
     - 2,736.4
     - 588.5
     - 342.8
   * - ``u_part3``
     - 3,116.9
     - 900.2
     - 514.5

These figures come from flat timing of the top's global-route database of
run R3 (``top-grt`` of the build at d23caac, before detailed route and the
ECO stage), with the partition's final netlist and parasitics in each
instance, at 4 threads (``make measure-flat-shift-ss``, ``-ff``). That
global route had no scan enable step. They are not figures of the final
top: ``make measures`` gives those on the final layout. The late arrival
lies up to 1.8 ns beyond the shift rows' 2,000 ps, which the budget table
does not change (its figures feed the top's ECO stage); the partition's SE
pins still keep at least 5,586.7 ps of setup slack and 604.9 ps (SS) and
348.1 ps (FF) of hold. On the same database the top's own SE pins had
-6.6 ps (SS) and -25.3 ps (FF) of hold.

The scan enable step at the end of the top's global route (stage
``top-grt``, ``flow/gsdf_top/scan_enable.tcl``; Rebuild and sign-off run,
section Order) times the ``scan_en`` tree in the shift mode with
``scan_en`` free. It buffers the pins of the tree that are over their slew
limit less 10% at the slow corner, then puts ``BUFx2_ASAP7_75t_R`` delay
cells at the port until the ``scan_en`` paths hold with 20 ps at SS and FF,
with 15 ps of setup margin. Its cells are legalized and their nets routed
incrementally by the global router, and it writes its figures to
``build/gsdf_top/reports/asap7/gsdf_top/base/scan_enable.txt``. Its
variables are ``SCAN_ENABLE_*`` in ``flow/gsdf_top/config.mk``. In run R5
(``top-grt`` at 4008b9b) it found the tree of 250 buffers and inverters and
5,869 loads with no pin over its slew limit and hold at -52.7 ps (FF) on
``u_tile_fill/read_load[1]``'s SE pin, and added 7 delay cells, after which
the route's estimate reads +29.8 ps at FF and +150.1 ps at SS. On R8's
final top, which has that global route, the flat check finds a tree of 257
buffers and inverters, up to 44 between the port and a load. The
partitions' SE pins keep at least 5,435.0 ps of setup slack and 717.6 ps
(SS) and 397.3 ps (FF) of hold, and the top's own SE pins 146.3 ps (SS)
and 30.8 ps (FF) of hold. Behind the partitions' pins the late arrival at
SS is 2,856.3 to 3,956.9 ps from the mean clock arrival at the partition's
registers (``make measure-flat-shift-ss``, ``-ff``).

The scan pins in func. The top's constraints hold ``scan_en`` and
``scan_mode`` at 0 in func. Every partition flop is a scan flop whose SE
comes from ``scan_en``, so in func it loads D and never SI; ``scan_in``
reaches only SI pins, and its value is never loaded. The timer still times
setup and hold at SI, because the flops' Liberty views carry unconditional
checks there beside the conditional ones. ``scan_out`` carries nothing that
is read in func: its only load is the top's ``scan_out`` port, which nothing
reads outside shift. In T11 the pin was driven by the last flop of a chain,
a functional flop, and toggled in func; since P6 the stitch gates it with
``scan_mode``, which holds it at 0 there (Graftonite-SDF specification,
section Clocks and reset). Both pins connect straight to top ports with no
register between, so the top's own 375 ps outside its port and the top's
wires all lie outside the partition's pin, and the partition's 300 ps cannot
hold: on R8 ``scan_in`` amounts to up to 624.1 ps at SS (``u_part3``).
``scan_out`` is held at 0 in func and is not timed there; on T11, before the
gate, it amounted to up to 705.6 ps. The flat slack of these paths, against
the top's port budgets, judges them in func instead; no constraint carries
an exception for them. In shift the top keeps 2,000 ps outside its scan
ports, and its wires come on top before the partition's pins: on R8 the
scan pins amount to 2,141.5 to 2,260.7 ps at SS, against a flat setup slack
of +5,435.0 ps in shift. Their shift budget is therefore 3,000 ps.

The result outputs' minimum is -50 ps: the results must hold 50 ps after
the partition's mean clock arrival, since the top's result stations stand
right at the pins and may be clocked later than the partition's registers.
On T11 the flat check needed 39.3 ps at SS (``u_part0``) and 16.5 ps at FF
against the earlier minimum of 0, which set the -50 ps. On R8 the results
change at most 47.1 ps before the partitions' mean clock arrival at SS
(``u_part0``, ``part_res_tag[0]``) and 38.1 ps at FF (``u_part2``,
``part_res_data[109]``), so every result port that the check judges meets
the -50 ps minimum. The partition of run P6 meets the -50 ps on its own
with 20.8 ps to spare at FF and 102.4 ps at SS, timed on its final netlist
and extraction under its functional constraints.

In shift the flat check times every register, those behind clock gates
included. The kit's clock gate passes the rising edge by an unconditional
CLK to GCLK arc and the falling edge by one conditional on
(ENA) + (!ENA * SE). OpenSTA disables the unconditional arc when a constant
makes that condition true, as ``scan_mode`` at 1 does. On T11, timed with
the kit's file as it is, 2,304 of the top's 5,862 registers and 660 of each
partition's 2,601 then had no clock in shift. R8 was not timed that way. As
the sign-off command does, the check reads a run-time copy of the kit's
sequential Liberty without that condition. The constraints are unchanged and
SE stays at 1, so the check confirms the reasons as before, and the func
figures do not change. It fails when a register or SRAM of the partition
alone or of any level of the flat design takes no clock on its active edge
(``make measure-selftest`` stops one gate in ``u_part2`` and one in the
top). On R8 none is left in either mode at SS or FF: 0 of the top's 5,871
registers and SRAMs and 0 of each partition's 2,609. In shift the worse of
each partition's two ``scan_out`` pins lies at 2,141.5 to 2,260.7 ps at SS
against 3,000 ps (``make measure-flat-shift-ss``).

Result credits
--------------

The block sends a result only against a credit, and its credit counter
resets to 0. The receiver of ``res_*`` must share ``rst_n`` with the block and,
after every reset, return one ``res_credit`` pulse for each free entry of its
buffer, its whole depth included. A receiver that is not reset with the block
keeps results that the block no longer counts, and the two sides then
disagree for good.

A group of N sphere-table words issues every 2N cycles at full rate, and its
result leaves 2N - 2 + 29 cycles after its issue. A credit returned in the
cycle the result arrives lets a new group issue 3 cycles later (Graftonite-SDF
specification, section Dispatch schedule). Full rate therefore needs at least
(2N + 30 + d) / 2N credits, rounded up, where d is the number of cycles the
receiver takes from a result to its credit: with d = 0, 16 for one-word
groups and 5 for four-word groups. The counter holds at most 63 credits.

Pose stream
-----------

Poses must be sent waypoint-major and link-minor in link-table order, and the
stream must start at waypoint 0, link 0 after each reset and after each
change of ENABLE: poses before that are dropped and counted in DROP_COUNT.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V (TT)
or 0.77 V (FF). Its supply pins are M9 straps that run north-south over the
whole height of the die, 1.6 um wide, 42 of each net at a pitch of 10.8 um;
each ``VSS`` strap lies 2.0 um west of a ``VDD`` strap. Where a strap meets
the die edge the LEF also has a short pin stub: M7 and M9 on the north and
south edges, M8 on the east and west edges.

.. list-table:: Top-level supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Count
     - Width (um)
     - Centres (um)
     - Pitch (um)
   * - ``VDD``
     - M9
     - north-south
     - 42
     - 1.600
     - x 7.080 to 449.880
     - 10.800
   * - ``VDD``
     - M7, M8, M9
     - edge stubs
     - 152
     -
     -
     -
   * - ``VSS``
     - M9
     - north-south
     - 42
     - 1.600
     - x 5.080 to 447.880
     - 10.800
   * - ``VSS``
     - M7, M8, M9
     - edge stubs
     - 152
     -
     -
     -

The grid of the top (``flow/gsdf_top/pdn.tcl`` and ``flow/gsdf_top/mesh.tcl``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch of each net (um)
     - Where
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
     - the top's rows
   * - M5, M6
     - north-south, east-west
     - 0.12, 0.288
     - 5.4
     - band and channels; the SRAMs get M5 straps over their M4 pins
   * - M7
     - north-south
     - 0.544
     - 10.8
     - everywhere; feeds the partitions' M6 straps through M6-M7 vias
   * - M8
     - east-west
     - 1.6
     - 10.8
     - everywhere
   * - M9
     - north-south
     - 1.6
     - 10.8
     - everywhere; the supply pins

The M8 and M9 pitches are 21.6 um in the floorplan; ``mesh.tcl`` adds a
strap of each net midway between them after routing. The partitions' supply
pins are their M6 straps, east-west, 0.288 um wide at a pitch of 5.4 um:

.. list-table:: Partition supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Count
     - Width (um)
     - Centres (um)
     - Pitch (um)
   * - ``VDD``
     - M6
     - east-west
     - 33
     - 0.288
     - y 1.437 to 174.237
     - 5.400
   * - ``VSS``
     - M6
     - east-west
     - 33
     - 0.288
     - y 1.053 to 173.853
     - 5.400

The static drop budget is 3% of the supply: 0.5% inside each partition and
2.5% in the top grid. The sign-off run of P6 measured 0.30% (2.1 mV) in the
partition and that of R8 1.80% (12.6 mV) in the top grid. The top's figure
takes both nets as ideal over all their 84 M9 pin shapes: the chip's grid
must feed every M9 strap along its length, and the drop from the bumps to
those straps is outside the block's budget. No bump pattern has been
modelled (section Open items).

The sign-off run of R8 estimated 335.3 mW at TT with the top bench's
activity, 308.2 mW of it in the macros: each partition counts with the
62.53 mW of its own sign-off run (P6), and the SRAMs with what their Liberty
views and the sign-off configuration state (8 mW a tile SRAM, 4 mW each for
the pose buffer and the sphere table). The SRAM part is an estimate.

Keep-outs
---------

* Routing: ``gsdf_top.lef`` blocks M1 to M9 over the whole outline. The
  block routes its signals on M2 to M7 and carries its supply mesh on M8
  and M9, so the chip routes nothing across the block.
* Pins: signal pins lie on the die edge, 0.4 um deep, on M4 (pass-through
  and result stream), M5 (north edge) and M6 (pose stream). They are
  reached from outside the outline on their own layer.
* Supply straps: the M7, M8 and M9 straps reach the die edge. A neighbour
  that abuts the block must keep its own shapes on those layers at least the
  layer's spacing from the edge, or carry the same nets on the same tracks.
* SRAMs: the kit has no layout for its SRAM macros. ``gsdf_top.gds`` holds
  empty cells ``fakeram7_256x256`` (4), ``fakeram7_64x256`` (2) and, inside
  each partition, ``fakeram_256x64`` (8). The chip's layout must bring
  their layouts under these names. DRC and LVS of the block took them as
  black boxes at their LEF pins.

Scan chains and test mode
-------------------------

Full scan: every flip-flop except the SRAMs' is on one of twelve chains,
and no chain mixes clocks. Chains 2k and 2k + 1 run through ``u_partk``;
chains 8 to 10 hold the top's ``core_clk`` registers and chain 11 its
``ctrl_clk`` registers. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.
The scan flops (SDFH) have only an inverted output, so a chain may invert.
Lengths and inversions come from the scan flush of the final netlists of
R2 and P6 (``make top-scan-flush``), which shifted every chain unchanged.
The scan flush of R8's final netlists passes too (its stages
``part-scan-flush`` and ``top-scan-flush``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Output against input
   * - 0, 2, 4, 6
     - ``core_clk``
     - 1,300 each
     - the same
   * - 1, 3, 5, 7
     - ``core_clk``
     - 1,301 each
     - inverted
   * - 8, 9, 10
     - ``core_clk``
     - 1,821 each
     - inverted
   * - 11
     - ``ctrl_clk``
     - 402
     - the same

In all 16,269 flip-flops. Shift runs at 100 MHz on both clock ports with
``scan_en`` = 1 and ``scan_mode`` = 1, the two clocks with coincident
rising edges; ``scan_mode`` also opens every clock gate (``gsdf_icg``). The
SRAMs have no built-in self-test, and no test patterns are delivered.

Timing views
------------

``gsdf_top_ss.lib``, ``gsdf_top_tt.lib`` and ``gsdf_top_ff.lib`` model the
top in the functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
FF (0.77 V, 0 C). ``gsdf_top_shift_ss.lib``, ``gsdf_top_shift_tt.lib`` and
``gsdf_top_shift_ff.lib`` model it in the shift mode at the same corners, so
that the chip's scan ports can be timed at the shift clock. Each view
describes the cell ``gsdf_top`` in a library named as its file. Each was
written by ``write_timing_model`` in an OpenSTA session of its own, since
with several corners loaded the fast view gets the slow corner's delays:

* design: the top's final netlist with the partition's final netlist in
  each of ``u_part0`` to ``u_part3``, so that the partitions are timed by
  their cells and the clock trees end at registers;
* parasitics: the top's final SPEF, and the partition's final SPEF in each
  partition instance;
* constraints: the mode's stand-alone constraints at the corner (section
  Hand-off views) without their driving cell, which ``write_timing_model``
  would count into every arc;
* derates: ``write_timing_model`` sets the constraints' derates aside while
  it builds the model, so the arcs and the clock-tree values are nominal
  delays, without the 5% (10% on the SRAMs) of the constraints; the chip's
  own on-chip variation applies to them;
* clocks: propagated through the built trees, so every arc counts from the
  clock pin and holds the insertion delay;
* inputs: a single setup and a single hold value to each clock, timed at
  100 ps of input slew, with 100 ps as each input's slew limit;
* outputs: clock-to-output delay and slew as tables of the load, on the
  load axis of the cell that drives the output.

The functional views have no arcs for ``scan_en`` and ``scan_mode``, which
the functional mode holds at 0, nor for ``axil_bresp[0]`` and
``axil_rresp[0]``, which are constant, nor for ``scan_out[0]`` to
``scan_out[11]``: the chains drive these outputs through an AND gate with
``scan_mode``, inside the partitions for bits 0 to 7 and in the top for bits
8 to 11, so they are 0 in that mode. The shift views hold ``scan_mode`` at 1
and have no arcs for it nor for the two constant outputs; ``scan_en`` is
free in the shift constraints and has arcs to both clocks there.

What rests on the partition's abstract
   Every sign-off figure of the top times the four partitions by the
   partition's Liberty views, and the top's stand-alone constraints name the
   reference registers that the sign-off command's helper returns on that
   design. The timing views do not rest on the abstract: they time the
   partitions by their netlists and parasitics, as the flat measure does
   (``make measures``).

What rests on typical-only SRAM models
   The kit gives its SRAM macros one typical Liberty view, which every corner
   uses with a 10% derate. No port path of the top reaches an SRAM, so the
   views' arcs do not rest on those models. The slack of paths into and out
   of the SRAMs inside the block, and the SRAMs' part of the power and of the
   static drop, are estimates.

Clock-tree values
   Each view carries a ``min_clock_tree_path`` and a
   ``max_clock_tree_path`` on each clock pin, for the rising and the falling
   edge. They are the earliest early arrival and the latest late arrival of
   the clock from its port at the clock pins of the block's registers and
   SRAMs, the registers of the four partitions among them; clock gates pass
   the clock on and are not counted. Like the arcs, they carry no derate.
   ``make views`` checks every value against the arrivals that the session
   which wrote the view measures at those pins once the view is written,
   with the derates set aside as ``write_timing_model`` sets them
   (``flow/views/insertion_check.py``): the minimum must not lie above the
   maximum, and each value must lie within 1.0 ps of its arrival. The
   session also records the arrivals with the derates, beside those without
   (``build/views_work/arrivals_MODE_CORNER.txt``). The values bound the
   insertion delay to all the block's registers, the partitions' included.
   The port budgets count from the mean arrival at the top's own registers,
   which section Port budgets and insertion delay gives with the spread of
   each group of registers; balance the chip's clock to that mean.
   Release 1.1's views timed the partitions by their Liberty views, whose
   clock pins then counted as sinks, and their minimum lay above their
   maximum: at SS 441.9 ps against 322.9 ps for a rising edge, at FF
   276.7 against 212.8 ps (run R2).

Open items
----------

From the sign-off runs of R8: none. Both levels say SIGNOFF PASS. The top
meets setup by +5.4 ps at SS and hold by +16.8 ps at SS and +5.1 ps at FF,
and no pin is over its slew or capacitance limit. On R2 the nearest to its
slew limit, the partition input ``u_part2/win_data[190]``, had 88.9 ps of
slew at SS against 100 ps.

From the project's own measures: none. The flat timing of R8
(``make measures``) meets in func at SS (setup +11.1 ps, hold +16.8 ps)
and at FF (hold +5.1 ps), and in shift at SS (setup +5,435.0 ps, hold
+16.8 ps) and FF (hold +5.1 ps). Every partition port that the check
judges lies within its group's budget at all four places. In func at SS the
worst of each group, against 300 ps, is 296.3 ps on the window inputs
(``u_part1``, ``win_data[110]``), 279.0 ps on the configuration inputs
(``u_part1``, ``cfg_margin[1]``), 269.9 ps on the operand inputs
(``u_part3``, ``op_valid``), 264.8 ps on reset (``u_part1``) and 248.2 ps
on the result outputs (``u_part2``, ``part_res_data[42]``). Against the
-50 ps minimum the result outputs change at most 47.1 ps before the
partitions' mean clock arrival at SS (``u_part0``) and 38.1 ps at FF
(``u_part2``).

For the integrator:

* The views that ``runs/views.txt`` lists come from R8's final databases
  of both levels, by the target of section Hand-off views, and so does the
  bus plan (Bus plan), which ``make bus-plan`` made from R8's final top.
  R8's ``gsdf_top.lef`` has the same size and sha256 prefix as R2's.
* The SRAM macros have no layout and one typical Liberty view each; their
  timing, power and static drop are estimates.
* The static drop of the top grid assumes ideal supplies on every M9 pin
  shape; no bump pattern has been modelled.
* The timing views carry nominal delays, without the constraints' derates
  (section Timing views).
* The committed constraints need the sign-off command's SDC helper; the
  stand-alone constraints, one file a level, mode and corner, do not
  (section Hand-off views).
* The scan chains have been shifted in simulation only; no test patterns
  and no memory test exist.
