Integration notes
=================

These notes are for the chip integrator who places ``gsdf_top`` between the
kinematics unit (west), the optimizer (east) and the memory fabric (north).
Ports and registers are specified in the Graftonite-SDF interface.

Clocks and reset
----------------

``core_clk`` (938 ps) and ``ctrl_clk`` (1876 ps) must come from one source,
with ``ctrl_clk`` made by dividing ``core_clk`` by two so that their rising
edges coincide. The block has no synchronizers between them and times every
path between the two clocks as a synchronous path.

``rst_n`` is synchronous to ``core_clk`` and must be low for at least 4
``core_clk`` cycles. It resets both clock domains of the block.

Result credits
--------------

The block sends a result only against a credit, and its credit counter
resets to 0. The receiver of ``res_*`` must share ``rst_n`` with the block and,
after every reset, return one ``res_credit`` pulse for each free entry of its
buffer, its whole depth included. A receiver that is not reset with the block
keeps results that the block no longer counts, and the two sides then
disagree for good.

Full rate with one-word groups needs as many credits as groups in flight.
With a latency of 29 cycles from a group's last sphere-table read to its
result and one group every 2 cycles, the receiver needs at least 16 entries;
with the usual four-word groups, 4. The counter holds at most 63 credits.

Pose stream
-----------

Poses must be sent waypoint-major and link-minor in link-table order, and the
stream must start at waypoint 0, link 0 after each reset and after each
enable: poses before that are dropped and counted in DROP_COUNT.

Pass-through
------------

``traj_in`` reaches ``traj_out`` in exactly two ``core_clk`` cycles. Bit k of
both buses sits at the same y position on the west and east edges, so the
neighbours abut with straight wires. The input budget is 470 ps and the
output budget 420 ps, counted from the mean clock arrival at the block's port
registers.

Port budgets and insertion delay
--------------------------------

Every port budget counts from the mean clock arrival at the block's own port
registers. The clock insertion delay from the ``core_clk`` pin to those
registers is therefore not part of a budget, and the integrator must balance
the chip's clock to it. The measured insertion delay is given in the sign-off
records once the clock tree is built.
