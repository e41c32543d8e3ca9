Bus plan (draft)
================

This draft gives, for each bus of ``gsdf_top``, its width, source and sinks,
its register stages (stations) and where they are, the layers its wires use,
the repeaters on it, and the worst setup and hold slack of each stage. It
also counts the wires that cross each SRAM column of the band against the
free tracks there (design review, DR-8). The buses and their latencies are
those of the Graftonite-SDF specification (sections Top level and Floorplan)
and the Graftonite-SDF interface (section Partition ports).

Every figure below comes from one run of ``make bus-plan``
(``flow/measure/bus_plan.tcl``, as of commit a9e11b4) on run T10, whose
output is ``runs/bus_plan.txt``, unless its paragraph names another source.
The run read the routed and final top of run T10 (Runs, section T10: the
registers levelled again on the global route), ``build/gsdf_top/final.odb``,
written at 06:41 UTC. That top has the RTL of commit 1de473f, with the reset
and configuration stations ``u_cfg_station_west`` and
``u_cfg_station_east``. It was synthesized, placed and given its clock tree
in run T8 (Runs, section T8); T10 levelled the registers' clock branches on
the global route, repaired the design and routed it with 0 violations. So:

* wire lengths by layer and the wires across each column come from the
  detailed routes of the database;
* the generator extracts parasitics from those routes in its own session,
  with the platform's RC rules (one set of rules for both corners), and
  gives them to the timer at both corners;
* clocks are propagated through the built tree;
* setup is read at the SS corner and hold at the FF corner, with the
  functional constraints of the top and the partition's Liberty views.

Earlier drafts described run T6 and were timed without wire delay: the
generator extracted parasitics but never gave them to the timer. Commit
a9e11b4 fixed this (Method, Timing). No slack of those drafts holds.

None of the slacks is a sign-off figure. The whole sign-off run of T10
finds setup -48.3 ps at SS on 60 endpoints, worst ``tile_tdata[36]`` into
``u_tile_fill/g_slot[1].write_data[36]``, output setup -67.3 ps on
``scan_out[1]``, hold -17.2 ps at FF on the tile SRAMs' address, and 149
pins over their slew limit at SS (Runs, section T10;
``runs/signoff_gsdf_top.txt``). Where the bus plan's own reading disagrees
with it, the open points say so.

Method
------

Stage count
   The generator traces every sink pin of a bus back through the netlist of
   the database. A flip-flop on the way adds one cycle and logic adds none;
   the search ends at the bus's sources. An SRAM source adds its own read
   cycle, because the specification counts the read (the data is valid in
   the cycle after the address). The shortest path from a sink to a source
   gives the sink's latency. Every sink must reach a source within two
   cycles more than the specification's latency, every source must be
   reached, and every latency must equal the specification's; otherwise the
   generator exits with an error and writes no report. A register counts as
   one cycle, which holds for every register of these buses: each loads in
   the cycle its data arrives (the clock-gated operand root and tile read
   registers included).

Stations and stages
   The registers on the shortest paths, grouped by their RTL name, are the
   stations. A stage is the set of nets that one cycle's stations (or the
   sources) drive, up to the next stations (or the sinks). Stage t+n carries
   in cycle t+n what the source held or read in cycle t.

Wires
   On a routed database the generator reads each net's detailed route and
   adds its segments by layer. Nothing is written back to the database.
   This path was first run on a trial detailed route of ``gsdf_part``
   (written at 11:14 UTC, not recorded as a run), where its per-layer
   lengths came within 0.1% of the detailed router's own figures on 3,000
   nets (the router also counts wire end extensions).

Timing
   The generator extracts parasitics from the routes, writes them to a SPEF
   and reads that SPEF for the slow and the fast corner, as the flow's final
   report does. At each corner it then checks that every net with a load
   has all its parasitics (``flow/measure/annotation.tcl``, the check of the
   flat measure), and stops with an error if one has not. It then marks the
   clock tree as built (``::clock_tree_built``), reads
   ``constraints/gsdf_top_func.sdc`` and sets every clock propagated, so
   that the port budgets count from the mean clock arrival, as the
   Integration notes give (section Port budgets and insertion delay). The
   partitions are timed by their Liberty views, as in the sign-off run. A
   stage's setup and hold are the worst slack of the paths from its
   stations (or sources) to the next stations' data pins (or the sinks),
   setup at SS and hold at FF.

   Before commit a9e11b4 the extraction never reached the timer (33,264
   drivers unannotated on T6), so every stage was timed without wire delay.
   Two readings of T6 were made that way. The first had also not marked the
   clock tree as built, so the port budgets counted from the ideal clock
   edge; the second marked it. Neither had parasitics in the timer. With the
   fix, T6's pass-through first stage reads +3.6 ps hold at FF instead of
   -29.4 ps, and the four other stages that read negative hold read +26.8
   to +110.5 ps (commit a9e11b4).

Repeaters
   Buffers and inverters (``BUF*``, ``INV*``, ``HB*``) on a stage's nets,
   by kind, and how many of them the flow added (the rest came from
   synthesis: each station flip-flop has an inverting output and its own
   inverter).

Columns
   Each macro flush with the core's north edge is a column, from the macro
   below it (a partition) to the north edge: y 176.1 to 284.0 um. A wire
   crosses a column when the horizontal segments of one net cover the
   column's whole width; a repeater inside the column therefore splits a
   wire into two nets, neither of which crosses. "Used" is the horizontal
   wire length inside the column divided by its width, which also counts
   wires that end inside it. A track is free when a minimum-width wire on it
   can run across the column at minimum spacing from every SRAM obstruction,
   supply wire and routing blockage. Over a tile SRAM only M6 is free; M2
   and M4 are free only in the 24 um below it, where the station rows are.

Buses
-----

.. list-table:: Buses, sources and latency (run T10)
   :header-rows: 1

   * - Bus
     - Width at each sink
     - Source
     - Sink
     - Latency (cycles), specification
     - Measured
   * - operand
     - 274: pose 192, tag 16, sphere 64, valid, last
     - sphere-table and pose SRAMs (read cycle counted), dispatch
       ``word_read`` and ``word_last``
     - ``op_*`` of ``u_part0`` to ``u_part3`` (1,096 pins)
     - 3 (Operand path: SRAM read, operand assembly, station)
     - 3
   * - window
     - 266: valid, z parity, address 8, data 256
     - the four tile SRAMs (read cycle counted), ``tile_read`` and
       ``tile_read_beat``
     - ``win_*`` of the four partitions (1,064 pins)
     - 3 (Refill: beat n read in B0 + n, at the pins in B0 + n + 3)
     - 3
   * - result0
     - 145: data 128, tag 16, valid
     - ``part_res_*`` of ``u_part0``
     - ``res_data``, ``res_tag``, ``res_valid`` at the east edge
     - 4 (Result path: station, two levels, output register)
     - 4
   * - result1 to result3
     - 128: data
     - ``part_res_data`` of ``u_part1`` to ``u_part3``
     - ``res_data``
     - 4
     - 4
   * - traj
     - 288
     - ``traj_in`` (west edge)
     - ``traj_out`` (east edge)
     - 2 (Pass-through)
     - 2

All seven buses have the register stages that the specification gives: for
each of them ``runs/bus_plan.txt`` states "latency: N cycles from every
source to every sink, as the specification gives", with N = 3 for the
operand and window buses, 4 for the four result buses and 2 for the
pass-through, and the generator writes no report when a latency differs.

The stations of the operand, window and result buses, the operand root and
the tile slots' read registers are placed by hand since run T5
(``flow/gsdf_top/stations.tcl``); since T8 the same script also places the
reset and configuration stations, which carry none of these buses and are
not traced here. In T10's final database the partitions span x 1.2 to
105.7, 117.7 to 222.2, 234.2 to 338.8 and 350.8 to 455.3 um
(``runs/measures/channels.txt``); the tile SRAMs are the columns T0 to T3
below.

Operand bus
~~~~~~~~~~~

.. list-table:: Operand stations (um, run T10)
   :header-rows: 1

   * - Cycle
     - Registers
     - Count
     - Centre x, y
     - Extent x
   * - t+1
     - ``read_data_valid``, ``read_data_last``
     - 2
     - 93.6, 248.8 and 105.2, 247.7
     - 92.9 to 105.8
   * - t+2
     - root: ``root_pose``
     - 208
     - 47.0, 228.5
     - 36.3 to 57.9
   * - t+2
     - root: ``root_sphere``
     - 256
     - 71.2, 228.5
     - 57.9 to 84.8
   * - t+2
     - ``root_valid``, ``root_last``
     - 2
     - 99.0, 234.8 and 104.7, 243.1
     - 98.3 to 105.4
   * - t+3
     - west station ``u_station_west``
     - 336
     - 110.2, 206.3
     - 100.4 to 120.0
   * - t+3
     - east station ``u_station_east``
     - 336
     - 342.9, 206.2
     - 333.4 to 352.4
   * - t+3
     - ``east_valid``, ``east_last``
     - 2
     - 100.3, 182.1 and 106.5, 237.2
     - 99.6 to 107.1

.. list-table:: Operand stages (wire length in um, run T10)
   :header-rows: 1

   * - Stage
     - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Repeaters (added by the flow)
     - Setup (ps)
     - Hold (ps)
   * - t+1: SRAMs to root
     - 470
     - 1,192
     - 3,038
     - 4,441
     - 3,134
     - 1,963
     - 626
     - 2 (0)
     - +568.1
     - +29.4
   * - t+2: root to stations
     - 1,875
     - 24,572
     - 19,586
     - 36,273
     - 13,723
     - 40,823
     - 4,706
     - 1,407 (941)
     - +246.8
     - +17.4
   * - t+3: stations to partitions
     - 2,295
     - 24,069
     - 24,666
     - 27,746
     - 12,554
     - 13,113
     - 1,337
     - 1,621 (947)
     - +3.0
     - +78.7

The valid and last bits also have a stage t+0 (dispatch to ``read_data_*``,
8 nets, 4 repeaters of which the flow added 2, +571.1 ps setup, +44.5 ps
hold). Synthesis merged the RTL's ``west_valid`` and ``west_last`` into
``east_valid`` and ``east_last``, which drive all four partitions; they are
not part of the hand-placed stations. The placer put ``east_valid`` at
y 182.1 um, just above partition 0, and ``east_last`` beside the root's
valid and last registers (x 99.6 to 107.1 um for the pair).

Window bus
~~~~~~~~~~

.. list-table:: Window stations (um, run T10)
   :header-rows: 1

   * - Cycle
     - Registers
     - Count
     - Centre x, y
     - Extent x
   * - t+1
     - ``read_data_beat``
     - 9
     - 183.2, 246.4
     - 177.0 to 187.4
   * - t+1
     - ``read_data_valid``
     - 1
     - 184.1, 270.7
     - 183.4 to 184.8
   * - t+2
     - slot A read register ``g_slot[0].read_data``
     - 256
     - 181.4, 218.4
     - 178.6 to 184.4
   * - t+2
     - slot B read register ``g_slot[1].read_data``
     - 256
     - 274.7, 218.4
     - 272.0 to 277.8
   * - t+2
     - ``root_beat``
     - 9
     - 183.7, 223.1
     - 177.6 to 188.0
   * - t+2
     - ``root_valid``
     - 1
     - 185.4, 269.9
     - 184.7 to 186.0
   * - t+3
     - west station ``u_station_west``
     - 265
     - 110.9, 217.8
     - 101.1 to 120.6
   * - t+3
     - east station ``u_station_east``
     - 265
     - 342.9, 217.8
     - 333.4 to 352.4
   * - t+3
     - ``east_valid``
     - 1
     - 184.2, 180.2
     - 183.5 to 184.9

.. list-table:: Window stages (wire length in um, run T10)
   :header-rows: 1

   * - Stage
     - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Repeaters (added by the flow)
     - Setup (ps)
     - Hold (ps)
   * - t+1: tile SRAMs to slot read registers
     - 2,070
     - 2,318
     - 759
     - 8,216
     - 62
     - 32
     - 0
     - 11 (1)
     - +521.2
     - +3.6
   * - t+2: read registers to stations
     - 2,562
     - 19,205
     - 19,564
     - 16,896
     - 22,831
     - 50,132
     - 3,945
     - 1,527 (1,005)
     - +153.0
     - +44.1
   * - t+3: stations to partitions
     - 2,677
     - 30,168
     - 17,506
     - 22,321
     - 15,324
     - 12,142
     - 2,505
     - 2,146 (1,615)
     - +10.4
     - +60.5

Stage t+1 holds the slots' 2:1 read multiplexers (1,025 logic cells) and
stage t+2 the slot select and the bank lane order (513 logic cells). The
address and valid bits have a stage t+0 (``tile_read_beat`` to
``read_data_beat``, 33 nets, 22 repeaters of which the flow added 12,
+506.6 ps setup, +54.4 ps hold). As on the operand bus, ``west_valid`` was
merged into ``east_valid``, which drives all four partitions from x 184.2,
y 180.2 um.

Result buses
~~~~~~~~~~~~

.. list-table:: Result stations (um, run T10)
   :header-rows: 1

   * - Cycle
     - Registers
     - Count
     - Centre x, y
     - Extent x
   * - t+1
     - west station ``u_reduce/u_station_west``, partition 0 bits (data
       and tag)
     - 144
     - 106.3, 228.2
     - 101.5 to 112.5
   * - t+1
     - west station, partition 1 bits
     - 128
     - 115.4, 228.7
     - 109.0 to 120.6
   * - t+1
     - east station ``u_reduce/u_station_east``, partition 2 bits
     - 128
     - 338.6, 228.0
     - 334.8 to 345.6
   * - t+1
     - east station, partition 3 bits
     - 128
     - 348.0, 228.4
     - 342.8 to 353.7
   * - t+1
     - ``station_valid``
     - 1
     - 98.8, 249.1
     - 98.1 to 99.5
   * - t+2
     - first level ``west_cost``, ``west_gx``, ``west_gy``, ``west_gz``
     - 128
     - x 223.9 to 278.5, y 228.7 to 235.9
     - 103.2 to 363.4
   * - t+2
     - first level ``east_cost``, ``east_gx``, ``east_gy``, ``east_gz``
     - 128
     - x 328.5 to 359.7, y 229.2 to 236.7
     - 322.5 to 363.5
   * - t+2
     - ``level_tag``, ``level_valid``
     - 17
     - 269.2, 250.7 (tag); 100.1, 250.7 (valid)
     - 99.4 to 370.0
   * - t+3
     - second level ``sum_cost``, ``sum_gx``, ``sum_gy``, ``sum_gz``
     - 132
     - x 342.6 to 364.6, y 233.6 to 241.6
     - 326.3 to 371.0
   * - t+3
     - ``sum_tag``, ``sum_valid``
     - 17
     - 333.9, 256.3 (tag); 99.9, 251.2 (valid)
     - 99.2 to 397.3
   * - t+4
     - output register ``res_data``
     - 128
     - 369.7, 245.8
     - 335.1 to 450.3
   * - t+4
     - ``res_tag``, ``res_valid``
     - 17
     - 448.8, 263.1 (tag); 348.5, 271.2 (valid)
     - 347.9 to 450.6

The centres of the first and second levels are those of their four field
groups. The first and second levels are left to the placer: the west first
level spreads over 260 um of the band, and its centres lie 108 to 172 um
east of the west station's. The tag registers have their centres at
x 269.2, 333.9 and 448.8 um in cycles t+2 to t+4, and those of cycles t+2
and t+3 spread over 192 and 215 um (x 178.5 to 370.0 and 181.9 to
397.3 um). The valid registers of the reduction sit near x 99 to 100 um,
and the valid bit travels to ``res_valid`` (x 348.5 um) in stage t+3. The
result stations also hold each partition's 7-bit miss count
(``part_res_miss``), which goes to MISS_COUNT and is not part of these
buses; the generator does not count it.

.. list-table:: Result stages (wire length in um, run T10)
   :header-rows: 1

   * - Stage
     - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Repeaters (added by the flow)
     - Setup (ps)
     - Hold (ps)
   * - t+0: partition 0 to west station
     - 147
     - 561
     - 1,617
     - 2,994
     - 6,000
     - 796
     - 1
     - 1 (1)
     - +452.7
     - +57.2
   * - t+0: partition 1 to west station
     - 263
     - 3,348
     - 3,879
     - 3,083
     - 4,515
     - 3,414
     - 1,639
     - 135 (135)
     - +365.2
     - +87.1
   * - t+0: partition 2 to east station
     - 154
     - 1,141
     - 2,769
     - 1,128
     - 5,380
     - 1,617
     - 2,666
     - 26 (26)
     - +394.3
     - +61.3
   * - t+0: partition 3 to east station
     - 256
     - 3,236
     - 5,958
     - 6,369
     - 721
     - 290
     - 61
     - 128 (128)
     - +399.1
     - +95.2
   * - t+1: west station to first level (result0, with tag and valid)
     - 1,266
     - 3,463
     - 7,069
     - 4,335
     - 8,926
     - 13,437
     - 1,304
     - 459 (307)
     - -41.7
     - -9.8
   * - t+1: west station to first level (result1)
     - 1,208
     - 3,246
     - 6,401
     - 3,330
     - 7,918
     - 11,414
     - 1,081
     - 419 (283)
     - -40.7
     - +26.7
   * - t+1: east station to first level (result2)
     - 933
     - 937
     - 1,261
     - 937
     - 19
     - 28
     - 0
     - 137 (1)
     - +158.3
     - +12.4
   * - t+1: east station to first level (result3)
     - 932
     - 920
     - 1,284
     - 1,108
     - 14
     - 18
     - 0
     - 136 (0)
     - +305.9
     - +2.2
   * - t+2: first to second level (result0)
     - 1,092
     - 2,491
     - 4,722
     - 2,021
     - 5,048
     - 9,975
     - 840
     - 245 (206)
     - -37.7
     - +11.6
   * - t+2: first to second level (result1)
     - 1,042
     - 2,281
     - 4,544
     - 1,855
     - 4,845
     - 9,276
     - 840
     - 213 (190)
     - -37.7
     - +23.0
   * - t+2: first to second level (result2, result3)
     - 855
     - 886
     - 1,122
     - 608
     - 17
     - 240
     - 0
     - 27 (3)
     - +296.3
     - +11.3
   * - t+3: second level to output register (result0)
     - 613
     - 3,239
     - 1,501
     - 771
     - 130
     - 457
     - 0
     - 332 (180)
     - +317.5
     - +0.8
   * - t+3: second level to output register (result1 to result3)
     - 551
     - 1,636
     - 1,099
     - 632
     - 0
     - 0
     - 0
     - 288 (153)
     - +390.0
     - +0.8
   * - t+4: output register to ports (result0)
     - 541
     - 7,527
     - 2,007
     - 3,787
     - 0
     - 0
     - 0
     - 396 (251)
     - +245.3
     - +51.1
   * - t+4: output register to ports (result1 to result3)
     - 489
     - 7,321
     - 1,714
     - 3,763
     - 0
     - 0
     - 0
     - 361 (233)
     - +245.3
     - +51.1

The logic of stages t+1 to t+3 is the reduction adders (131 to 702 logic
cells a stage and bus). ``runs/bus_plan.txt`` gives each bus's stages in
full; rows that are the same for several buses are merged above. The t+0
setup slacks lie between +365.2 and +452.7 ps, within the 938 ps period.
The west half of the reduction fails setup: the t+1 and t+2 stages of
result0 and result1 read -37.7 to -41.7 ps, while the east half's read
+158.3 ps at least. The t+4 stage ends at output ports, whose budgets count
from the mean clock arrival.

Pass-through
~~~~~~~~~~~~

.. list-table:: Pass-through stations and stages (wire length in um, run T10)
   :header-rows: 1

   * - Stage
     - Stations at its end, centre x, y (um)
     - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Repeaters (added by the flow)
     - Setup (ps)
     - Hold (ps)
   * - t+0: ``traj_in`` to west station
     - ``u_station_west``, 288 registers, 128.1, 186.8
     - 870
     - 16,516
     - 4,539
     - 11,967
     - 2,507
     - 8,188
     - 103
     - 582 (582)
     - +145.0
     - -2.6
   * - t+1: west to east station
     - ``u_station_east``, 288 registers, 326.3, 186.8
     - 869
     - 11,543
     - 2,678
     - 23,724
     - 1,539
     - 21,718
     - 86
     - 581 (293)
     - +438.4
     - +64.1
   * - t+2: east station to ``traj_out``
     - ports on the east edge
     - 1,152
     - 19,274
     - 5,568
     - 12,083
     - 1,787
     - 6,166
     - 114
     - 864 (576)
     - +126.4
     - +89.4

The stations are placed by hand in 14 um wide blocks (x 121.5 to 135.8 um
and 320.2 to 332.4 um) just west and just east of the tile row, 0.28 and
0.72 of the way across the core (``flow/gsdf_top/stations.tcl``, which
moved them there because at a third and two thirds they stood under tiles
T0 and T3). The specification asks for about a third and two thirds. The
last stage meets the 420 ps output budget by 126.4 ps: each bit runs about
130 um from the east station to its port through three repeaters (864 on
288 bits), 156 um of wire a bit on average. The first stage meets setup by
145.0 ps and fails hold at FF by 2.6 ps; see the open points.

SRAM columns
------------

.. list-table:: Wires across each SRAM column (y 176.1 to 284.0 um, run T10)
   :header-rows: 1

   * - Column
     - x (um)
     - Crossing M2 / M4 / M6
     - Crossing, any mix
     - Used tracks M2 / M4 / M6
     - Free tracks M2 / M4 / M6
     - Crossing wires by bus
   * - pose buffer
     - 1.1 to 34.3
     - 1 / 2 / 73
     - 76
     - 302 / 158 / 123
     - 1,372 / 1,273 / 1,446
     - traj 3, other 73
   * - sphere table
     - 54.3 to 87.6
     - 174 / 235 / 302
     - 833
     - 433 / 576 / 408
     - 1,372 / 1,273 / 1,446
     - operand 305, traj 283, window 92, other 153
   * - T0
     - 138.2 to 171.5
     - 89 / 108 / 724
     - 1,285
     - 335 / 348 / 867
     - 546 / 498 / 1,446
     - operand 338, window 331, traj 288, result 236 (result0 127,
       result1 109), other 92
   * - T1
     - 191.5 to 224.7
     - 73 / 40 / 664
     - 1,215
     - 353 / 361 / 978
     - 539 / 498 / 1,446
     - window 453, operand 279, result0 119, traj 43, other 321
   * - T2
     - 231.7 to 265.0
     - 103 / 76 / 742
     - 1,473
     - 357 / 359 / 981
     - 539 / 498 / 1,446
     - window 453, operand 292, traj 278, result0 122, other 328
   * - T3
     - 285.0 to 318.2
     - 91 / 78 / 649
     - 1,278
     - 344 / 352 / 840
     - 546 / 498 / 1,446
     - operand 477, window 346, traj 282, result0 123, other 50

T0 to T3 are ``u_tile_fill/g_slot[s].g_tile[k]``: T0 and T1 are slot A, T2
and T3 slot B. Each column has 2,800 M2, 2,250 M4 and 1,687 M6 tracks; the
M6 supply straps leave 1,446 of the M6 tracks free. A wire that crosses on
one layer and changes layer inside the column counts under "any mix" only.
A net of several buses counts under the first in the order of the tables
above.

No column has more crossing or used tracks than free tracks on any layer.
DR-8 counted 2,360 wires against 1,690 tracks for a tile column. On the
routed top of T10 the worst tile column (T2) has 1,473 crossing wires
against 2,483 free tracks on M2, M4 and M6, and 742 crossing wires on M6
against 1,446 free M6 tracks; its used M6 tracks, 981, are 68% of the free
ones. The most used layer below the tile SRAMs is M4 in T1: 361 of 498
free tracks (72%). The detailed route of T10 fits these wires with 0
violations (Runs, section T10: the registers levelled again on the global
route).

Self-test
---------

``make bus-plan-check``, which ``make bus-plan`` runs first, gives the
generator four bad inputs and passes only when each run fails with its own
message:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - a database that does not exist
     - ``bus plan: no database ...``
   * - a bus whose sinks match no pin, and a source that no sink reaches
       (test case ``unmatched``)
     - ``bus operand: no sink matches u_part*/op_operand*`` and
       ``bus traj: no sink reaches source tile_tdata*``
   * - the operand bus with a latency of 4 (test case ``wrong_latency``)
     - ``bus operand: 1096 of 1096 sinks are 3 cycles from their sources,
       the specification gives 4 (first u_part0/op_last)``
   * - the top's database with the wires of the four operand nets into
       ``u_part1/op_tag[3:0]`` removed (test case ``unrouted_nets``)
     - ``bus plan: 4 nets with loads have no parasitics ...``

All four failed as expected in the run that wrote ``runs/bus_plan.txt``
for T10, in about 2 min 20 s, and none wrote a report. The ``unmatched``
case also printed ``bus operand: no sink reaches source
u_sph_tab/u_sram/u_macro``, since its operand bus has no sinks; the check
does not look for that line. The ``unrouted_nets`` case stopped at the slow
corner. If the top's database is missing,
the check fails too, because the second case then stops with the database
message.

Findings
--------

* The stage counts of all seven buses match the specification.
* The operand, window and result stations sit where the specification puts
  them (section Floorplan): the west stations have their centres at x 106.3
  to 115.4 um, above partitions 0 and 1 (x 1.2 to 222.2 um), and the east
  stations at x 338.6 to 348.0 um, above partitions 2 and 3 (x 234.2 to
  455.3 um). The operand root sits below dispatch and the sphere table,
  beside the pose buffer (x 36.3 to 84.8 um), and each slot's read register
  in its channel (x 178.6 to 184.4 and 272.0 to 277.8 um). The reduction
  levels and the merged valid and last registers are left to the placer.
* The operand and window buses cross every tile column (279 to 477
  operand and 331 to 453 window wires a column): the operand root and the
  slot read registers lie west of or between the tile SRAMs, and the east
  stations east of them.
* The specification runs west-to-east buses in the band on M4 and M6, and
  on M6 over the SRAMs. The stages from the operand root and the slot read
  registers to the stations use M6 for 40.8 and 50.1 mm and M4 for 36.3 and
  16.9 mm, but also M2 for 24.6 and 19.2 mm. The window's stage from its
  stations to the partitions uses M2 most: 30.2 mm, against 22.3 mm of M4
  and 12.1 mm of M6. The pass-through uses M2 more than M4 and M6 in two of
  its three stages: 16.5 mm of M2 against 12.0 mm of M4 and 8.2 mm of M6
  into the west station, and 19.3 mm of M2 against 12.1 and 6.2 mm to the
  ports. M5 includes the drops to the partitions' M5 pins; M7, the only
  layer the top may use over the partitions, carries at most 4.7 mm a
  stage.
* Setup at SS: four stages fail, all in the west half of the reduction:
  result0 and result1 from the west station to the first level (-41.7 and
  -40.7 ps) and from the first to the second level (-37.7 ps each). The
  sign-off run's setup report at SS has the same two figures on
  ``u_reduce/u_station_west/q[6]`` to ``u_reduce/west_cost[17]`` (-41.7 ps)
  and ``u_reduce/west_gy[10]`` to ``u_reduce/sum_gy[26]`` (-37.7 ps). Every
  other stage meets setup. Into the partitions the operand stage has
  +3.0 ps and the window stage +10.4 ps; between other registers of the top
  the least is +153.0 ps (the window's read registers to its stations); at
  the ports +126.4 ps (pass-through output).
* Hold at FF: two stages fail: result0 from the west station to the first
  level (-9.8 ps) and the pass-through's first stage (-2.6 ps). The sign-off
  run's hold report at FF has the first on ``u_reduce/u_station_west/q[272]``
  to ``u_reduce/level_tag[2]`` at -9.8 ps. Three more stages have less than
  +4 ps: the second level to the output register on all four result buses
  (+0.8 ps), result3 from the east station to the first level (+2.2 ps)
  and the window's tile SRAMs to the slot read registers (+3.6 ps). Every
  other stage has at least +11.3 ps.

Open points
-----------

* The west first level of the reduction (``west_cost``, ``west_gx``,
  ``west_gy``, ``west_gz``) is left to the placer, which spreads it over
  x 103.2 to 363.4 um with its field centres at x 223.9 to 278.5 um, 108 to
  172 um east of the west station's, on the way to the second level
  (x 326.3 to 371.0 um). The stages on
  either side of it fail setup by 37.7 to 41.7 ps. Whether placing that
  level by hand beside the west station closes them was not tried. T11
  repaired T10's global route and was routed in detail (Runs, section T11);
  its final report's worst setup path, -34.9 ps at SS, is again one of
  these, ``u_reduce/u_station_west/q[5]`` to ``u_reduce/west_cost[12]``.
  The bus plan was not made on T11.
* The pass-through's first stage reads -2.6 ps hold at FF. The sign-off run
  of T10 finds hold on this stage at SS (-0.3 ps, ``traj_in[1]`` into
  ``u_traj_pipe/u_station_west/q[1]``, ``runs/signoff_gsdf_top.txt``), and
  the flat measure reads the same -0.3 ps hold at SS
  (``runs/measures/flat-func-ss.txt``) on a path it does not name.
  At FF the sign-off run's five worst hold paths of ``core_clk`` go down to
  -2.3 ps and none is on the pass-through. Why the bus plan reads 2.6 ps of
  failure at FF on this stage was not found.
* The flat measure of T10 finds the paths across the partition boundaries
  met at SS (``runs/measures/flat-func-ss.txt``): +10.4 ps at least, from
  ``u_win_bcast/east_valid`` to the window write clock gate in ``u_part3``,
  the figure the bus plan reads on the window's stage into the partitions.
  The bus plan reads +3.0 ps on the operand's stage into the partitions,
  where the flat measure's worst input path of each partition is not an
  operand path. The bus plan ends at the partition pins, under the Liberty
  views' constraints, and the flat measure at the registers inside; which
  operand pin has +3.0 ps was not traced. Hold across the boundaries is met
  flat at FF (``runs/measures/flat-func-ff.txt``: +39.7 ps at worst, into
  ``u_part3``); its worst hold at FF, -17.2 ps with -61.9 ps in all, is not
  across a boundary and equals the sign-off run's, which is on the tile
  SRAMs' address.
* The bus plan does not read slew. The sign-off run of T10 finds 149 pins
  over their slew limit at SS, worst ``place13612/A`` at 615 ps and
  ``u_reduce/place18656/A`` at 580.6 ps (``runs/signoff_gsdf_top.txt``);
  which stage each of these two pins is on was not traced. In the sign-off
  run's slew report at SS, 63 of the 149 are partition input pins, held to
  100 ps (worst ``u_part0/win_valid`` at 228.5 ps), and 29 are in
  ``u_win_bcast``, among them data pins of ``u_win_bcast/u_station_east``
  that end the window's t+2 stage (``q[5]`` at 429.2 ps).
* The worst failing paths of the T10 sign-off run are not on these buses:
  setup -48.3 ps from ``tile_tdata[36]`` into the slot B write register
  ``u_tile_fill/g_slot[1].write_data[36]`` (the tile stream's write side),
  output setup -67.3 ps on ``scan_out[1]`` from ``u_part0``, and hold
  -17.2 ps at FF from ``u_tile_fill/write_beat`` into the address of tile
  SRAM T3 (Runs, section T10). The flat measure's worst setup, -77.5 ps in
  the functional mode, is also on ``scan_out[1]``
  (``runs/measures/flat-func-ss.txt``).
* The pass-through stations stand at 0.28 and 0.72 of the core width
  against the specification's about a third and two thirds, and the
  pass-through runs mostly on M2 in its first and last stages.
* Only 43 pass-through wires cross column T1, against 278 to 288 in T0, T2
  and T3. Repeaters inside T1 would split the wires there; this was not
  traced.
