Uzhhorod-OPU specification
==========================

Uzhhorod-OPU pools the occupied voxels of one lidar tile into an octree. A tile of up to 512 voxels arrives one voxel per cycle. The geometry partition sorts the voxel keys by Morton code, marks the parent runs at each pooling level and writes the level tables. Four identical feature slices gather the features in sorted order and reduce them level by level. The block is built in ASAP7 at 1.0 GHz with about 120,000 placed cells and 28 SRAM macros. What the ports and registers do is specified in the interface document; this document specifies how the block is built.

Levels of the hierarchy
-----------------------

==================  ======================  ==================================================
Module              Placed                  Contents
==================  ======================  ==================================================
``opu_top``         once                    Input stage, fill and command broadcast, credit return, output merge, register port, resets, the five partitions
``opu_geometry``    once, hardened          Key buffers A and B, sort engine, segmenter, level tables, command queue, table drain
``opu_slice``       four times, hardened    Gather buffers 0 and 1, reducer cascade, level queues, level merge
==================  ======================  ==================================================

Instances in ``opu_top`` are ``u_slice0`` to ``u_slice3`` and ``u_geometry``. LEVELS, the pooling depth, is set in ``opu_pkg`` and is 4. Every module takes its sizes from that package, so the partitions are instantiated without parameter overrides.

Data flow
---------

The input stage registers every voxel port at the pin, assigns the arrival index and applies the drop rule: a voxel with an arrival index of 512 or more raises ``voxel_overflow`` and is dropped, and the 512th voxel ends the tile for the partitions whatever ``tlast`` says. For each kept voxel it sends the key {code, index} to geometry and features 64s+63:64s (channels 8s to 8s+7) to slice s. The first voxel of a tile samples POOL_MODE, and the tile carries that value to the slices in every command.

Geometry sorts with a stable least-significant-digit radix sort in three 6-bit passes between key buffer A and key buffer B.

========================  =====================  ===============================================================
Phase                     Cycles for 512 keys    Work
========================  =====================  ===============================================================
Load                      512                    keys into A at the arrival index, histogram of code[5:0]
Prefix                    16                     exclusive prefix of the 64-bucket histogram, four buckets a cycle
Pass 1                    520                    A into B by code[5:0], histogram of code[11:6]
Prefix, pass 2            16 + 520               B into A by code[11:6], histogram of code[17:12]
Prefix, pass 3            16 + 520               A into B by code[17:12]
Total                     2,120                  the tile period when the segmenter keeps up
========================  =====================  ===============================================================

After pass 3, key buffer A is free and geometry returns a load credit to the input stage, which starts the next tile. The segmenter reads B in order while the next tile loads, and pass 1 of the next tile waits until the segmenter has released B.

The scatter unit reads, increments and writes back one bucket pointer per key. The pointer path is split into a table read stage from a registered digit and an increment stage with a one-deep same-bucket bypass, so the loop that closes in one cycle is a 9-bit increment and a 2:1 select. Pointers and counters count modulo 512, which is exact, because a bucket that holds all 512 keys leaves every other bucket empty. The histogram counters use the same structure.

The segmenter compares key i with keys i-1 and i+1 in sorted order. Key i is dropped when its code equals that of key i-1, so the earliest arrival of each code is kept. Key i, dropped or not, ends a run at level L when ``code >> 3L`` differs for key i+1 or when key i is the last key of the tile. For each parent the segmenter writes the occupancy byte, the first-child pointer and the parent code into that level's table. For each distinct code it pushes one command into the command queue, from the last key of the code: the arrival index of the kept key, the gather buffer, the run-end bits of every level, the tile end and the tile's POOL_MODE bits. Every key reserves a queue entry when it is read, and a key that pushes no command returns its entry at the segment stage, so duplicates take no room in the queue. The queue holds 256 commands, so the segmenter releases B within its window even when the slices are held up by dense parent runs. After the tile, the drain unit sends the level tables on ``m_geo``, level 1 first. The segmenter of the next tile starts only after the drain has read the last table entry, so no table entry is overwritten before it is sent.

The first command of a tile leaves the command queue only after every slice has sent the last parent of the previous tile. The level merge therefore never holds parents of two tiles, and ``m_feat_tlast`` separates tiles exactly.

Each slice reads its gather buffer at the arrival index and feeds a cascade of streaming reducers, one stage per level with eight channel lanes. A lane keeps the running maximum and the 11-bit signed sum of at most eight children. Every command adds its voxel as a level-1 child and then closes the runs that its run-end bits mark. At a run end the lane emits the maximum or the rounded mean, chosen per level by the tile's POOL_MODE bit. The result of level L is a child of level L+1.

The multiply, round and sign path of the mean is shared by the four levels, one unit per channel, because a private unit in every level lane would nearly double the slice. Level L closes its runs 4(L-1) cycles after level 1 in the cascade, so a command books the cycles in which each level that it closes will use the shared unit, and it is issued only when all of them are free. Only one level closes in any cycle, and the booking costs a few cycles on the densest tiles. Each level has a result queue of 8 entries, and the level merge sends one parent per cycle, taking the lowest level that has a result ready. All four slices receive the same commands through pipelines of equal depth and the same parent credits, so they run in lockstep and send their parents in the same order.

Rounded mean
------------

The mean of n children (1 to 8) with sum s is computed from the magnitude of s and a 15-bit reciprocal R(n) = ceil(2^14 / n):

* p = \|s\| x R(n)
* q = (p >> 14) + r, where the rounding term r is bit 13 of p
* the mean is q with the sign of s

This is exact for rounding to nearest with ties away from zero. With r forced to 0 it is exact for rounding toward zero, which the B1 respin needs at level 1. The reference model checks both roundings over every sum and count. In every channel's mean unit, r of a level-1 result is held in its own flip-flop, ``round_up_q``, and r of the higher levels in another, so that B1 can change level 1 alone.

Partition interfaces
--------------------

Every partition has ``clk``, ``rst`` (active high, synchronous), ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. ``rst`` comes from a register in the top and is registered once more inside the partition before use; the top's own logic uses a reset of the same depth, so every core register leaves reset in the same cycle. All signals below are registered at the sending side unless noted.

``opu_geometry`` inputs from the input stage:

=====================  ======  ===============================================================
Signal                 Width   Description
=====================  ======  ===============================================================
``key_valid``          1       A kept voxel's key, at most one a cycle, never while no load credit is held
``key_code``           18      Morton code
``key_index``          9       Arrival index
``key_last``           1       Last key of the tile (``tlast``, or arrival index 511)
``key_buffer``         1       Gather buffer of the tile
``key_mean``           LEVELS  POOL_MODE sampled at the tile's first voxel
=====================  ======  ===============================================================

``opu_geometry`` outputs and returns:

=====================  =========  ===============================================================
Signal                 Width      Description
=====================  =========  ===============================================================
``load_credit``        1 (out)    Pulse when key buffer A is free for one more tile. The input stage leaves reset holding one credit.
``cmd_valid``          1 (out)    One command
``cmd_index``          9 (out)    Arrival index of the kept key of one code
``cmd_buffer``         1 (out)    Gather buffer
``cmd_run_end``        LEVELS     Bit L-1: the key ends a run at level L
``cmd_drop``           1 (out)    Always 0, since every command carries a kept key
``cmd_tile_end``       1 (out)    Last key of the tile
``cmd_mean``           LEVELS     POOL_MODE of the tile
``cmd_credit``         1 (in)     Pulse when every slice has freed one command slot. Geometry leaves reset holding CMD_CREDITS credits.
``feat_tile_done``     1 (in)     Pulse when every slice has sent the last parent of a tile
``geo_valid``          1 (out)    Table entry valid
``geo_ready``          1 (in)     Entry taken; from a register in the top's output slice
``geo_data``           34 (out)   Entry, laid out as on ``m_geo_tdata``
``geo_level``          3 (out)    Level, 1 to LEVELS
``geo_last``           1 (out)    Last entry of the tile
=====================  =========  ===============================================================

``opu_slice`` ports:

=====================  =========  ===============================================================
Signal                 Width      Description
=====================  =========  ===============================================================
``fill_valid``         1 (in)     Write one voxel's lane into a gather buffer
``fill_buffer``        1 (in)     Gather buffer
``fill_index``         9 (in)     Arrival index
``fill_data``          64 (in)    Channels 8s to 8s+7
``cmd_*``              (in)       The command fields above, after BCAST_STAGES registers in the top
``cmd_credit``         1 (out)    Pulse when a command leaves the slice's command FIFO (CMD_CREDITS deep)
``par_valid``          1 (out)    One parent lane, only while the slice holds a parent credit
``par_data``           64 (out)   Channels 8s to 8s+7 of the parent
``par_level``          3 (out)    Level, 1 to LEVELS
``par_last``           1 (out)    Last parent of the tile
``par_credit``         1 (in)     Pulse when the top's lane FIFO frees an entry. The slice leaves reset holding PARENT_CREDITS credits.
=====================  =========  ===============================================================

A slice issues a command from its FIFO into the gather read only when every level queue has room for the result that the command can close, so the reducer pipeline never stalls once a command has entered it.

The top passes commands and fills through BCAST_STAGES (3) registers to every slice and returns ``cmd_credit`` through the same number, so all slices see the same cycle. It returns one credit to geometry when all four slices have returned one, and ``feat_tile_done`` when all four have sent ``par_last``. The same event clears the busy flag of the tile's gather buffer.

Output merge
------------

``m_feat_tready`` is used directly, without a register, only by the output register slice: each lane's 64 data flops and the shared valid, level and last flops load when the beat is taken or the output is empty. The skid register behind them and everything further in see a registered ready. The ready pin stands on the north edge above the centre of geometry and each lane's data pins at the end of its slice nearest the centre. Each lane, with its FIFO, its output flops and the gates that feed only them, is fenced in the north strip above its own slice, between the slice's parent pins and the lane's data pins, so that only the ready net travels from the centre. The output data flops load through an enable and not a clock gate, because the gate's enable would have to settle a gate setup ahead of a clock that reaches the gate 90 to 110 ps before its flops. Each lane has a FIFO of PARENT_CREDITS entries above its slice, which returns a parent credit to the slice on every pop. ``m_geo`` leaves through a register slice with a skid buffer above geometry.

Register port
-------------

The ``csr_clk`` side registers the pins, latches ``csr_write``, ``csr_addr`` and ``csr_wdata`` when it first sees ``csr_req`` high, and raises an internal request level. The core side sees that level through a two-flop synchronizer, performs the access once on its rising edge and raises an internal acknowledge level, which returns through a two-flop synchronizer. The ``csr_clk`` side then drops the internal request and raises ``csr_ack`` with the read data, and holds ``csr_ack`` until ``csr_req`` falls and the internal acknowledge has fallen. The latched address and data are therefore stable whenever the core can sample them, including the repeated access after a core reset. The register file, the counters and the read data register live in the core domain, and every bit of the read data register is live in A0 because the counters use all 32 bits.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer (``opu_reset_sync``) in the west strip. The synchronized core reset then passes three register stages to every core register, as a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. In test mode the pin drives the reset directly. The minimum lengths and what each reset does are given in the interface document.

Memories
--------

==================  ===================  =====  ===========================================================
Level               Macro                Count  Use
==================  ===================  =====  ===========================================================
``opu_slice``       fakeram_256x64       4      gather buffers 0 and 1, 512 x 64 bits each
``opu_geometry``    fakeram7_256x32      4      key buffers A and B, 512 keys of 27 bits each
``opu_geometry``    fakeram7_256x34      8      level tables, 512 entries for each of the four levels
==================  ===================  =====  ===========================================================

Every macro is single-port and is used through a wrapper (``opu_sram_256x64``, ``opu_sram_256x32``, ``opu_sram_256x34``), two of which form a 512-entry buffer (``opu_gather_buffer``, ``opu_key_buffer``, ``opu_level_table``). A read returns data in the next cycle only, and the output is undefined after a cycle without a read, so every reader registers the data in the cycle after the read. The macros have typical timing views only, so every timing figure that rests on them is an estimate.

Rate and queue sizes
--------------------

The sort sets the tile period. A prefix covers 64 buckets at four a cycle (16 cycles), and a pass reads 512 keys and takes 8 more cycles to empty its pipeline (520 cycles), so a tile of 512 keys takes 512 + 3 x (16 + 520) = 2,120 cycles. Against the specification's 2,300 cycles that leaves 180 cycles, or 7.8%.

The segmenter reads key buffer B while the next tile loads into A and runs its first prefix, and pass 1 of that tile needs B back. The segmenter therefore has 512 + 16 = 528 cycles before it delays the next tile, and 528 + 180 = 708 cycles before the period passes 2,300. When it never waits for the slices it needs about 520 cycles.

A slice sends one parent a cycle, so a tile whose parents crowd into one part of it holds the slices up, and without a queue the segmenter would wait for them. The design review of the architecture plan worked the case of 512 keys with codes 0 to 255 followed by 4096 + 64j for j = 0 to 255:

=======  ===========================  ===========================
Level    Parents of the first 256     Parents of the last 256
=======  ===========================  ===========================
1        256 / 8 = 32                 256
2        256 / 64 = 4                 256
3        1                            256 / 8 = 32
4        1                            256 / 64 = 4
Total    38                           548
=======  ===========================  ===========================

The tile has 586 parents, fewer than 700, but its last 256 keys close 548 of them, about 2.1 a key. The slices need about 256 + 548 = 804 cycles for it. A segmenter held back only by the 16 command credits would end at about cycle 790, 82 cycles past its window, and the period would grow to about 2,120 + 790 - 528 = 2,382 cycles.

The command queue in geometry takes up the difference. While the segmenter writes the last 256 commands at one a cycle, the slices take about 256 x 256 / 548 = 120 of them, so about 136 are waiting when the segmenter ends, within the queue's reach, and B is released after about 520 cycles.

That tile is not the worst. When the parents crowd into the first part of the tile, the slices fall behind from the start. The reference model's budget search starts from a tile of 699 parents whose first 201 keys are each alone at level 3, spread over 50 level-4 parents, followed by 311 consecutive codes. With 128 entries its segmenter takes 835 cycles and the period reaches 2,427. With level queues of 8 entries and the slices' booking of the shared mean unit, the model's search finds that the worst such tile (699 parents) needs 256 entries to hold the period at 2,300, so the queue has 256 entries (CMD_QUEUE_DEPTH). Level queues of 4 entries would need 305, and entries in the four slices cost four times as much as entries in geometry.

Duplicate codes take no queue entry, because the segmenter pushes one command per distinct code. A tile can therefore put its 699 parents into 212 codes and fill the rest with 300 duplicates of the last code without filling the queue, and with 256 entries that tile runs at 2,124 cycles in the model. The search covers tiles with duplicates after, before and between crowded codes, tiles of paired codes, and tiles in which its random steps turn some codes of the worst tiles into duplicates. The worst tile with duplicates that it finds (699 parents, 6 duplicate keys) reaches 2,300 cycles with 256 entries, as does the worst tile of distinct codes. The testbench's sustained workload contains the review's tile, the sparse-then-dense tile and two copies of the tile with 300 duplicates, and its tile period must stay at or below 2,300 cycles.

The drain of a tile must end before the next tile's segmenter starts, about 2,120 - 520 = 1,600 cycles after its own segmenter ends. A tile with fewer than 700 parents drains in fewer than 700 cycles, so this rule costs a sustained tile nothing. The slices finish the review's tile about 810 cycles after its segmenter starts, long before the next tile's commands arrive, so holding a tile's first command until the slices have sent the previous tile's last parent costs nothing either.

Floorplan
---------

The die is 655.8 x 130.1 um (85,343 um², within the specification's goal of 85,500 um²), an aspect ratio of 5.04, with the voxelizer to the south and the NPU bridge to the north. The five partitions stand in one row between a south strip and a north strip, each 11.88 um tall (44 rows of 0.27 um above or below the core's 0.27 um margin), and a west strip 12 um wide holds the register port and the clock, reset and scan entry. The row of each strip against the partition row stays empty: the rail on it would lie on the partitions' edge, where the strips' M3 straps stop short, and in the trial of this floorplan it had 5 vias over the whole die against 122 on every other rail. Channels 2 um wide carry routing only and separate the west strip and the partitions, and slice 3 ends at the east edge. The partitions span x = 14.3 to 655.5 um, centred on geometry at x = 334.9 um.

==================  ======================  ================  ======================
Region              x (um)                  y (um)            Size (um)
==================  ======================  ================  ======================
South strip         0 to 655.8              0 to 12.15        655.8 x 12.15
West strip          0 to 12.3               12.15 to 117.99   12.3 x 105.84
North strip         0 to 655.8              117.99 to 130.14  655.8 x 12.15
``u_slice0``        14.3 to 131.7           12.15 to 117.99   117.40 x 105.84
``u_slice1``        133.7 to 251.1          12.15 to 117.99   117.40 x 105.84
``u_geometry``      253.1 to 416.7          12.15 to 117.99   163.57 x 105.84
``u_slice2``        418.7 to 536.1          12.15 to 117.99   117.40 x 105.84, MY
``u_slice3``        538.1 to 655.5          12.15 to 117.99   117.40 x 105.84, MY
==================  ======================  ================  ======================

The first floorplan had strips of 5.4 um, and its global route left 29,385 of overflow, nearly all over the partitions next to the strips (runs R30 and R32). A count of the east-west signals that cross each strip segment against the strip's tracks did not explain it, since by the same count the narrow strips would have fitted; the strips were sized instead from the die goal and judged at global route. With strips of 11.88 um the top's global route ends without overflow, with M2 to M4 at 15 to 17% and M6 and M7 under 3% of their capacity (run R34).

The first cut of the plan had slices of 107.5 um and geometry of 130 um. The first synthesis (run R05) needed more: the slice's 3,860 flops take 1,407 um² as scan flops, and geometry's 256-entry command queue alone holds 3,904 of its 5,985 flops. The scripts size each partition from its synthesized netlist (``make outline``) and snap every edge to the 0.27 um rows, the 0.054 um sites and the 0.048 um M5 tracks. Slices 0 and 1 are placed in R0 and slices 2 and 3 mirrored (MY), so that the parent pins of every slice lie at its end nearest the centre.

Utilization
~~~~~~~~~~~

The outlines are sized for 53% utilization in a slice and 52% in geometry, counting cells, spares, taps, hold and repair buffers and macros against the outline, and each die stays within the specification's goal: 12,450 um² for a slice and 17,350 um² for geometry. The first outlines (112.86 x 105.84 and 154.39 x 105.84 um) planned five hold buffers on each macro input. The first full pass (runs R28 and R29) ended at 55.17% and 55.19%, with 2,908 and 5,119 hold buffers, and nine in ten of them sat on scan hops, not on macro inputs: a chain stitched by location steps between flops of different clock leaves at almost every hop, and the skew between leaves then needs a hold buffer. The chains are therefore ordered by clock leaf once the tree is built (see Scan), which leaves about 730 and 1,070 hold buffers, and the outlines grew to their goals.

===========================  ===============================  ===============================
Item                         ``opu_slice`` (um²)              ``opu_geometry`` (um²)
===========================  ===============================  ===============================
Outline (die)                117.4 x 106 = 12,444             163.6 x 106 = 17,342
Core                         116.86 x 105.46 = 12,316         163.06 x 105.46 = 17,178
Macros                       4 x 702.2 = 2,809                4 x 351.1 + 8 x 375.1 = 4,405
Cells after routing          3,494 (run R33)                  see run R33
Utilization after routing    51.17% (run R33)                 see run R33
Target                       53%                              52%
===========================  ===============================  ===============================

With the chains ordered by clock leaf, both partitions land below their targets at the goal outlines. Shrinking each outline to its target needs another pass of both partitions through routing and is an open item.

Macros
~~~~~~

=====================  ==============  =============  ======================  ==================
Macro                  Size (um)       Area (um²)     Signal pins             Placed
=====================  ==============  =============  ======================  ==================
fakeram_256x64         16.72 x 42.0    702.2          75 in, 64 out           4 in each slice
fakeram7_256x32        8.36 x 42.0     351.1          43 in, 32 out           4 in geometry
fakeram7_256x34        8.93 x 42.0     375.1          45 in, 34 out           8 in geometry
=====================  ==============  =============  ======================  ==================

Every signal pin lies on the macro's left edge on M4, and the macro's power stripes cross it on M4. The macros block M1 to M4, so partition wires pass over a macro only north to south on M5, and east to west they go around it through the rows. The pins stand 0.060 um above a multiple of 0.288 um from the macro's origin, so a macro's origin must lie on a multiple of the 0.048 um M4 pitch for its pins to meet the M4 tracks (offset 0.012 um). The floorplan script moves each stack up from the south edge, or down from the north edge, to the nearest such height, which leaves 0.018 um between the core edge and the macro. The two macros of a stack stand 0.192 um apart (four M4 pitches), because the lowest pin of the upper macro, 0.048 um above its edge, is otherwise too close to the lower macro's obstruction for an M4 wire.

Each macro stands at a partition edge, because short rows beside a macro get no taps, and faces its pin edge toward the logic that uses it. Its back lies against the partition edge or against the back of another macro. In R0 the pins face west, and mirrored about the y axis (MY) they face east. Both orientations keep the M4 power stripes horizontal, so the partition's M5 straps cross them. Two macros stacked one above the other form one 512-entry buffer 84 um tall. Positions below are the macros' origins as placed, in the partition's own coordinates.

=================================  =================================  ======  =========
``opu_slice``                      Origin (um)                        Orient  Pins face
=================================  =================================  ======  =========
Gather buffer 0, banks 0 and 1     x = 0.22, y = 0.29 and 42.48       MY      east
Gather buffer 1, banks 0 and 1     x = 95.92, y = 0.29 and 42.48      R0      west
=================================  =================================  ======  =========

The slice's macros stand on its south edge. Features and commands enter from the south, so level 1 and the gather reads fill the 79 um between the stacks near that edge, and the higher levels, the level queues and the level merge lie in the 22 um band above the stacks, next to the north edge where parents leave.

=================================  =================================  ======  =========
``opu_geometry``                   Origin (um)                        Orient  Pins face
=================================  =================================  ======  =========
Key buffer A, banks 0 and 1        x = 0.22, y = 0.29 and 42.48       MY      east
Level table 1, bank 0              x = 21.74, y = 63.55               R0      west
Level table 1, bank 1              x = 30.67, y = 63.55               MY      east
Level table 2, bank 0              x = 52.76, y = 63.55               R0      west
Level table 2, bank 1              x = 61.69, y = 63.55               MY      east
Level table 3, bank 0              x = 83.78, y = 63.55               R0      west
Level table 3, bank 1              x = 92.71, y = 63.55               MY      east
Level table 4, bank 0              x = 114.80, y = 63.55              R0      west
Level table 4, bank 1              x = 123.73, y = 63.55              MY      east
Key buffer B, banks 0 and 1        x = 145.81, y = 0.29 and 42.48     R0      west
=================================  =================================  ======  =========

The key buffers stand on geometry's south edge as two-high stacks. The level tables hang from the north edge one macro high, each level's two banks back to back, with channels of 13.16 um between the pairs and between the outer pairs and the key buffers. This leaves a band of 63 um along the south edge, across which every east-west wire of the sort engine, the segmenter, the command queue and the drain runs on M2 and M4. The sort engine lies next to A and the key pins, the queue's output register at the command pins in the middle of the south edge, and the drain's output register at the north edge, where the 40 drain signals leave on M5 above tables 2 and 3. An earlier floorplan with the tables in two-high islands of 84 um left only a 22 um band for those wires and overflowed at global route (see the design review, finding U1).

Pins
~~~~

Pins on M5 keep 0.15 um clear of the level's own M5 power straps, which run to the die edge, so that a pin's wire never lies next to a strap. The top's pins follow the data. They lie on M5 on the north and south edges and on M4 on the west edge, and the east edge has none.

===========  ==================================================  =====================================================
Edge         Pins                                                Position
===========  ==================================================  =====================================================
South        ``s_vox_tdata[64s+63:64s]``                         spread under slice s, bit 64s at the west end
South        ``s_vox_tdata[287:256]``, ``s_vox_tvalid``,         under geometry, centred at x = 334.9 um
             ``s_vox_tlast``, ``s_vox_tready``
North        ``m_feat_tready``, ``m_feat_tvalid``,               above the centre of geometry, x = 334.9 um
             ``m_feat_tuser``, ``m_feat_tlast``
North        ``m_feat_tdata[64s+63:64s]``                        at the end of slice s nearest the centre, within
                                                                 about 17 um of x = 127.1, 242.0, 400.4 and 515.2 um
North        ``m_geo_*``                                         above geometry, east of the ``m_feat`` control pins
West         ``clk``, ``rst_n``                                  at the south end, level with the south strip
West         ``scan_en``, ``test_mode``, ``scan_in``,            above the core clock and reset
             ``scan_out``
West         ``csr_clk``, ``csr_rst_n``, register port           the northern half
===========  ==================================================  =====================================================

Each feature lane enters under the slice that it feeds, so its fill path runs straight north through the south strip. The code and the controls enter under geometry, where the input stage control forms keys and sends the fill controls through equal pipelines to all four slices. On the north edge, the pins follow the Output merge section. The ``m_feat_tready`` net runs up to about 215 um to the lanes of slices 0 and 3 and about 85 um to those of slices 1 and 2, and the lanes' data wires stay above their own slice.

A slice has its fill, command, credit, clock, reset and scan pins at the middle of its south edge, and its parent and parent credit pins at the east end of its north edge, which the mirrored slices 2 and 3 turn toward the centre. The lane FIFO stands above those pins. Geometry has its key pins on its south edge west of the centre, its command, credit, clock, reset and scan pins at the centre of that edge, and its drain pins at the centre of its north edge.

Port budgets
------------

Every output leaves from a register, and every input lands on a register at the pin except the two ready inputs, which only their output register slices use, as the Output merge section describes for ``m_feat_tready``. A budget counts from the mean clock arrival at the port registers, so the insertion delay of the tree takes nothing from it. After the 30 ps setup uncertainty, the part of the cycle left for the first register stage inside the block is as follows. The 5% late derate applies to that part. The minimum delays are 0, so each inside path must also cover the register's hold time and the 8 ps hold uncertainty.

===================================================  ==========  ========  ===========  ==============================
Ports                                                Direction   Clock     Outside      Left inside
===================================================  ==========  ========  ===========  ==============================
``s_vox_tdata``, ``s_vox_tvalid``, ``s_vox_tlast``   in          clk       380 ps       1,000 - 380 - 30 = 590 ps
``m_feat_tready``, ``m_geo_tready``                  in          clk       500 ps       1,000 - 500 - 30 = 470 ps
``s_vox_tready``                                     out         clk       500 ps       470 ps, into 5 fF
``m_feat_t*``, ``m_geo_t*`` outputs                  out         clk       500 ps       470 ps, into 10 fF
``csr_req``, ``csr_write``, ``csr_addr``,            in          csr_clk   2.0 ns       5.0 - 2.0 - 0.03 = 2.97 ns
``csr_wdata``
``csr_ack``, ``csr_rdata``                           out         csr_clk   2.0 ns       2.97 ns, into 5 fF
===================================================  ==========  ========  ===========  ==============================

Inputs are driven by BUFx4_ASAP7_75t_R. The voxel inputs need only their pin wire and the flop's setup, because the first input stage captures every cycle without an enable and stands next to its pins. The ready inputs are the tight case. ``m_feat_tready`` drives the load enable of about 260 flops (four lanes of 64 data flops and the shared valid, level and last flops) up to about 215 um from its pin, through a buffer tree of about four stages, and the enable must settle before the flops' setup within 470 ps, less the 5% derate on the clock's latency on each side, about 70 ps at the top. The outputs leave from flops next to their pins. The register port has more than 2.9 ns for short paths inside the west strip.

Partition budgets
-----------------

Every partition port is registered on the far side, in the top's south or north strip, within a few micrometres of the partition edge, because the input lanes, the broadcast pipeline and the output lanes sit under or over the partition that they serve. The budget at a partition port is therefore the time that the top needs for one register, one buffer and a short wire, plus the latency difference that the clock tree may leave between the top's registers and the partition's registers. The figures are for the SS corner in LVT.

=====================================  ==========  ===============================================
Term                                   Time (ps)   Source
=====================================  ==========  ===============================================
SDFHx2 clock to QN, 6 to 12 fF         77 to 95    SEQ LVT SS Liberty, clock slew 20 to 40 ps
BUFx4 in the strip                     25 to 30    INVBUF LVT SS Liberty
Wire of 40 um on M2 to M4              5           platform wire model
SDFH setup                             22 to 27    data slew 20 to 40 ps
Latency difference, top to partition   30          the specification's port skew limit
=====================================  ==========  ===============================================

An input path spends about 95 + 30 + 5 = 130 ps in the top, 140 ps with the 5% derate, and the partition's registers may be clocked up to 30 ps earlier, which makes 170 ps. An output path spends about 5 + 30 + 27 = 62 ps in the top, 95 ps with the derate and the latency difference. Both are rounded up to 200 ps, a fifth of the period, which leaves the partition 770 ps after the 30 ps setup uncertainty. The hold side is 0 ps, since the earliest top arrival (clock to QN at FF, about 20 ps) roughly cancels the latency difference. In shift mode the same fraction of the 10 ns period gives 2,000 ps.

==================  ======  =========  ==========  =======================  ======
Partition ports     Mode    Input      Output      Driver                   Load
==================  ======  =========  ==========  =======================  ======
all but ``clk``     func    0 / 200    0 / 200     BUFx4_ASAP7_75t_R        5 fF
all but ``clk``     shift   0 / 2000   0 / 2000    BUFx4_ASAP7_75t_R        5 fF
==================  ======  =========  ==========  =======================  ======

Input and output figures are the minimum and maximum delays in ps, counted from the partition's mean clock arrival. They hold for both partitions on both edges.

Clock tree
----------

The core clock enters at the south end of the west edge. A root buffer in the west strip drives a spine of BUFx12f repeaters, one every 70 um or less, east along the south strip to a split at x = 334.9 um. That point lies below the centre of geometry, which is also the centre of the partition row, and not below the die centre at 327.9 um, because the west strip lies on one side only. From the split one branch runs to each partition's clock pin in the middle of its south edge, with its own driver at the split. Every branch is as long as the longest, 264.2 um, and has as many repeaters (four): a branch to a nearer pin runs past it and turns back, so that the branches match at every corner and not only at the one where pads would be tuned. Each partition builds its own tree from that pin. The positions below are those of the clock tree log of the top's build in run R35.

=================  ======================  ====================  =====================
Branch             Partition pin x (um)    From the split (um)   Turns at x (um)
=================  ======================  ====================  =====================
``u_geometry``     328.4                   6.5                   199.5
Slices 1 and 2     190.1 and 479.7         144.8                 130.4 and 539.4
Slices 0 and 3     70.7 and 599.1          264.2                 at the pin
=================  ======================  ====================  =====================

The top's registers hang on taps by partition and strip: one in the south strip beside each partition pin, one in the north strip above it, and one in the west strip for slice 0, each fed from the input of that branch's last repeater. Each register goes to the tap of the partition whose column it lies in or nearest, in its own strip, and the tree builder makes the tree below each tap and below each of the top's clock gates, with leaf clusters at most 40 um wide (``CTS_CLUSTER_DIAMETER``): unbounded, one cluster under a strip's west tap took in a register 105 um east of the rest, whose clock pin then saw 76 ps of slew at TT. The trunk script then pads with BUFx12f buffers, the trunk's own cell. A pad at a tap, or before a branch's last repeater, matches the mean arrival at each strip's registers to the partition's pin arrival plus the partition's own insertion delay (its mean register latency at SS, written with its views). Pads at the split then bring every branch to the latest one. The pad delay is measured once, and the script pads in up to three rounds until the arrivals lie within twice the tolerance (``CTS_TRUNK_TOLERANCE``). The partitions' insertion delays include the macros' clock pins, whose views are typical only, so the tuned tap delays are estimates until sign-off timing confirms them. Each group's target is the mean arrival of its registers on the top's port paths where it has any, since sign-off holds those within 5% of the period of their mean at every corner, and plain port flops sat 80 to 110 ps ahead of a mean that the gated registers pulled late. The partitions pad their own trees to the same mean register arrival, 300 ps at SS as the placement estimate reads it (``CTS_INSERTION_PS``), so the branches reach them alike and carry no pads for them. The flat timing script reports the latency at the registers of every partition and of the top.

Inside a partition the tree builder ignores the macros. In geometry it drove ten segmenter registers from a buffer on the far side of a level-table pair, and the route ran round the pair: 127.5 ps of slew at TT against the limit of 60 ps (run R29). The clock tree stage therefore gives the sinks that a macro hides from their driver a buffer of their own at the macro's open edge below them (``CTS_DETOURS``).

``csr_clk`` enters on the west edge beside the register port pins and stays in the west strip. It clocks only the ``csr_clk`` side of the register port, which is asynchronous to the core clock, so its tree is balanced only within itself.

Power grid
----------

Each partition has M1 and M2 rails and M5 straps, which cross the macros' M4 stripes and serve as the partition's power pins. The top has M6 straps 0.576 um wide and M7 straps 0.544 um wide, both every 5.4 um, over the whole die, which meet the partitions' M5 straps, and its own rails and M3 straps in the strips. Straps half as wide on M6 and every 10.8 um on M7 left geometry 1.74% below the top's supply in the trial of the second floorplan, against the top's share of 1.0%. The strips' straps are on M3 and not M5, because an M5 strap in the south or north strip would lie across a partition's M5 pins on the strip edge, and the partitions stand at offsets that no one strap pitch could clear. For the same reason no via stack rises from the strips' M3 straps to M6 within 1 um of a partition's south or north edge: the stacks' M4 and M5 pads stood beside the partitions' pins there and took 7 shorts and 25 spacing markers in the top's route of run R35. The M6 pairs, VSS then VDD, are centred on the partitions' middle row, where sign-off's drop analysis injects each partition's current on its M5 pins; a pair 0.55 um off that row left VSS 1.19% below the top's supply at geometry in run R35. Static drop adds from level to level, so the specification's 3% per rail at 0.63 V (18.9 mV) is shared as 2.0% inside each partition, from its M5 pins to its cells and macros, and 1.0% in the top, from its M7 straps down to the partition pins and its own rails.

===================  ===========  ==========  ========================================  =========================
Level                Share        Drop (mV)   Macros at SS                              Macro power
===================  ===========  ==========  ========================================  =========================
``opu_slice``        2.0%         12.6        4 x fakeram_256x64 at 2.5 mW              10.0 mW
``opu_geometry``     2.0%         12.6        12 smaller macros at 1.5 mW               18.0 mW
``opu_top``          1.0%         6.3         carries all 28 through its straps         4 x 10.0 + 18.0 = 58.0 mW
===================  ===========  ==========  ========================================  =========================

The macro power of the whole block draws about 92 mA at 0.63 V. The logic power comes from the activity of the testbench's sustained workload once a netlist exists.

Spare cells
-----------

The spares are 2 to 3% of each level's cell area, and every 25 um square of a level's placement area holds at least six gates and one scan flop that is clocked and on a chain. You count the squares on a 25 um grid from the south-west corner of each outline, and in the top along each strip from its own end. A square that lies wholly under a macro has no rows and needs no spares. The smallest set, six INVx1 and one SDFHx1, is 0.63 um². The partitions use two NAND2xp33, two NOR2xp33, one AOI21xp33, one INVx1 and the SDFHx1, which is 0.71 um².

==================  =====================  =========  =====================  ====================  ========================
Level               Squares                With rows  One set a square       2 to 3% of cells      Planned
==================  =====================  =========  =====================  ====================  ========================
``opu_slice``       5 x 5 = 25             22         22 x 0.71 = 15.7 um²   59.8 to 89.7 um²      74.8 um², 2.5%
``opu_geometry``    7 x 5 = 35             32         32 x 0.71 = 22.7 um²   48.1 to 72.2 um²      about 60 um², 2.5%
``opu_top``         26 + 26 + 5 = 57       57         57 x 0.73 = 41.6 um²   44 to 66 um²          about 60 um², 2.5%
==================  =====================  =========  =====================  ====================  ========================

The partitions plan 2.5%, so that their cell area can grow by a quarter or shrink by a sixth before the share leaves the range. In a slice, gather buffer 1 covers the last column of squares up to y = 75 um, which removes three squares. Geometry's core is 153.95 um wide, so its grid has seven columns, the last 3.95 um wide, and key buffer B and the narrow last column leave 32 squares with rows. The grid follows the slice's own outline, so the mirrored slices count alike.

The top has rows only in its three strips, which keeps its squares to 57. Its cells came to about 2,200 um² at the first synthesis (13,600 cells, mostly the flops of the lane FIFOs and register slices), not the 1,170 um² of the first plan, so one set of 0.63 um² a square would be only 1.6%. The top therefore uses a set of two INVx1, two NAND2xp33, two NOR2xp33 and the SDFHx1 with its tie cell (0.73 um²) in every square, and puts the balance up to 2.5% in clusters of XOR2xp5, AOI22xp33, OAI22xp33, NAND2xp33, NOR2xp33, INVx1 and SDFHx1 at the input stage and the register file. If the measured share leaves the range of 2 to 3%, it stands as an open miss with its figure.

The spares cluster where the B1 changes land:

* In each slice, the balance above one set a square (about 59 um²) lies in the squares over the level-1 reducer lanes, in the middle of the slice near its south edge, with XOR2, AOI22 and OAI22 gates among them. Change 1 gives the readers of each of the eight level-1 lanes' ``round_up_q`` a constant that equals the flop loading 0 (its inverted output held high by a spare inverter with its input tied low), so that the level-1 mean rounds toward zero. The flop stays on its scan chain.
* In the top, the clusters hold the input stage control in the south strip below the centre of geometry and the register file in the west strip. Change 2 takes the flag's flop from the register file's cluster, sets it from the registered drop (``voxel_dropped_q``), clears it on a write of 1 to bit 8 of STATUS, and feeds bit 8 of the read data register. It uses one spare flop and 22 spare gates, six of them inverters that delay the flag into the read data register for hold.
* Geometry takes no change, and its spares spread evenly at four sets a square.

Scan
----

The block has eight scan chains, as the interface document lists (Uzhhorod-OPU interface, Scan). Each partition's chains are stitched inside the partition, and the top connects them to ``scan_in`` and ``scan_out`` on the west edge through the south strip. Every chain stays in one clock domain, so no chain needs a lockup element. In shift mode both clocks run at 10 ns (100 MHz), the resets bypass their synchronizers, and every clock gate (``opu_clock_gate``) passes the clock because its test enable is high. The synchronizer stages stay plain flops and are on no chain. Every spare flop is on the chain of its level, so the B1 changes keep the scan order.

A chain is first stitched by location before the clock tree, and ordered again once the tree is built, within the same flops: the flops of one clock leaf follow one another, from the flop nearest the last one, and the leaves follow the stitching order by their centre. Only the steps between leaves then see the tree's skew. In a partition the stitching order runs in bands of 5.4 um from south to north, alternately west to east and back. At the top each strip is stitched in order of position: the south strip out to the east in its lower half and back in its upper half, the west strip northward, and the north strip out and back, so that the chain crosses between strips only at the west end. In the first pass the top's chain, stitched in bands across the die, ran 600 um from the east end of the south strip to the west strip (run R32).
