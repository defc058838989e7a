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

The scatter unit reads, increments and writes back one bucket pointer per key. The pointer path is split into a table read stage from a registered digit and an increment stage with a one-deep same-bucket bypass, so the loop that closes in one cycle is a 10-bit increment and a 2:1 select. The histogram counters use the same structure.

The segmenter compares key i with keys i-1 and i+1 in sorted order. Key i is dropped when its code equals that of key i-1. Key i, dropped or not, ends a run at level L when ``code >> 3L`` differs for key i+1 or when key i is the last key of the tile. For each parent the segmenter writes the occupancy byte, the first-child pointer and the parent code into that level's table, and for each key it pushes one command into the command queue: the arrival index, the gather buffer, the run-end bits of every level, the drop flag, the tile end and the tile's POOL_MODE bits. The queue holds 128 commands, so the segmenter releases B after about 520 cycles even when the slices are held up by dense parent runs. After the tile, the drain unit sends the level tables on ``m_geo``, level 1 first. The segmenter of the next tile starts only after this drain has ended, so no table entry is overwritten before it is sent.

The first command of a tile leaves the command queue only after every slice has sent the last parent of the previous tile. The level merge therefore never holds parents of two tiles, and ``m_feat_tlast`` separates tiles exactly.

Each slice reads its gather buffer at the arrival index and feeds a cascade of streaming reducers, one stage per level with eight channel lanes. A lane keeps the running maximum and the 11-bit signed sum of at most eight children. A dropped key adds no child but still closes the runs that its command ends. At a run end the lane emits the maximum or the rounded mean, chosen per level by the tile's POOL_MODE bit. The result of level L is a child of level L+1. Each level has a result queue, and the level merge sends one parent per cycle. All four slices receive the same commands through pipelines of equal depth and the same parent credits, so they run in lockstep and send their parents in the same order.

Rounded mean
------------

The mean of n children (1 to 8) with sum s is computed from the magnitude of s and a 15-bit reciprocal R(n) = ceil(2^14 / n):

* p = \|s\| x R(n)
* q = (p >> 14) + r, where the rounding term r is bit 13 of p
* the mean is q with the sign of s

This is exact for rounding to nearest with ties away from zero. With r forced to 0 it is exact for rounding toward zero, which the B1 respin needs at level 1. The reference model checks both roundings over every sum and count. In every level-1 lane r is held in its own flip-flop, ``round_up_q``, so that B1 can change it alone.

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
``cmd_index``          9 (out)    Arrival index of the key
``cmd_buffer``         1 (out)    Gather buffer
``cmd_run_end``        LEVELS     Bit L-1: the key ends a run at level L
``cmd_drop``           1 (out)    Duplicate key, adds no child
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

``m_feat_tready`` is used directly, without a register, only by the output register slice: each lane's 64 data flops and the shared valid, level and last flops load when the beat is taken or the output is empty. The skid register behind them and everything further in see a registered ready. The ready pin stands at the centre of the north edge above geometry, each lane's data pins at the end of its slice nearest the centre, and each lane's data flops between the two, so the ready net and the data paths share the distance. Each lane has a FIFO of PARENT_CREDITS entries above its slice, which returns a parent credit to the slice on every pop. ``m_geo`` leaves through a register slice with a skid buffer above geometry.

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
