Uzhhorod-OPU interface
======================

Uzhhorod-OPU takes tiles of occupied lidar voxels on one AXI4-Stream input and returns, for every tile, an octree of pooled parents on two AXI4-Stream outputs: the pooled features on ``m_feat`` and the level tables (occupancy, first child, code) on ``m_geo``. A register port on its own clock holds the pooling settings and the status. This document gives everything that is visible at the ports of ``opu_top``, so that you can build a model or a testbench from it.

Clocks and resets
-----------------

=============  ===========  =======================================================
Port           Direction    Description
=============  ===========  =======================================================
``clk``        input        Core clock, 1.0 ns. Every stream port is timed to it.
``rst_n``      input        Core reset, active low, asynchronous assertion.
``csr_clk``    input        Register port clock, 5.0 ns, asynchronous to ``clk``.
``csr_rst_n``  input        Register port reset, active low, asynchronous assertion.
=============  ===========  =======================================================

Both clocks must run while their reset is asserted. You may stop ``csr_clk`` while ``csr_req`` and ``csr_ack`` are both low. A reset must be held for at least its minimum length:

=============  ===========================  ===============================================
Reset          Minimum length               What it clears
=============  ===========================  ===============================================
``rst_n``      32 ``clk`` cycles            Everything in the core domain: the input stage,
                                            geometry, the four slices, the output streams,
                                            the registers and the counters.
``csr_rst_n``  8 ``csr_clk`` cycles         The register port interface only.
=============  ===========================  ===============================================

The core minimum covers the two-flop synchronizer, three registered distribution stages and a complete round trip of the register port handshake, so a core reset always leaves that handshake in a defined state.

**Core reset alone.** From the fourth rising edge of ``clk`` after ``rst_n`` falls, ``s_vox_tready``, ``m_feat_tvalid`` and ``m_geo_tvalid`` are low, and they stay low while ``rst_n`` is low. Tiles in flight are discarded without a ``tlast``. All registers return to their reset values. After ``rst_n`` rises, ``s_vox_tready`` rises within 16 ``clk`` cycles, and the first voxel presented starts a new tile with arrival index 0. A register request that is pending or raised during a core reset waits and is performed after the reset. ``csr_ack`` then rises no later than 6 ``csr_clk`` cycles after ``rst_n`` rises or after ``csr_req`` rises, whichever is later. If the core is reset while the register port is waiting for the end of an acknowledged access, the core can perform that same access once more after the reset; because every write is idempotent and no read has a side effect, the registers end in the same state.

**Register port reset alone.** From the first ``csr_clk`` edge after ``csr_rst_n`` falls until it rises, ``csr_ack`` is low, and ``csr_req`` starts no access. An access in flight when ``csr_rst_n`` falls may or may not be performed, exactly once at most. A requester that is not reset with the port may keep ``csr_req`` high across the reset. ``csr_ack`` then rises after ``csr_rst_n`` rises, the access is still performed at most once, and a read returns the register's value. A requester that is reset with the port must drive ``csr_req`` low for at least one ``csr_clk`` edge while ``csr_rst_n`` is low, at power-up and at every later reset, because the port clears its access state only then. The stream ports and the core registers are not affected. After ``csr_rst_n`` rises, the next request is performed normally.

**Both resets together.** The outcome is that of the core reset and the register port reset, each as above.

Voxel input
-----------

=================  =========  ======  ==================================================
Port               Direction  Width   Description
=================  =========  ======  ==================================================
``s_vox_tvalid``   input      1       A voxel is presented.
``s_vox_tready``   output     1       The voxel is accepted in this cycle.
``s_vox_tdata``    input      288     The voxel (layout below).
``s_vox_tlast``    input      1       Last voxel of the tile.
=================  =========  ======  ==================================================

=================  ==========================================================
Bits of tdata      Field
=================  ==========================================================
255:0              32 signed INT8 features, channel c in bits 8c+7:8c
273:256            18-bit Morton code, local to the tile
287:274            reserved, ignored
=================  ==========================================================

A tile is the sequence of voxels up to and including the one with ``s_vox_tlast`` set. The arrival index of a voxel is its position in the tile, starting at 0. The first 512 voxels of a tile are kept. Voxels with an arrival index of 512 or more are accepted and dropped, and the tile ends at the voxel with ``tlast`` as usual. The tile is then processed as if its 512th voxel had carried ``tlast``.

``s_vox_tready`` is a registered output, so the block learns that a tile has ended only after it has accepted up to two voxels of the next tile. If the sort engine or the feature buffer for that tile is still busy, ``s_vox_tready`` then stays low for a long time (up to a tile period) after the first or second voxel of the tile. From the third voxel on it is never low for more than 8 cycles in a row within a tile. Codes need not be distinct or ordered.

Pooling
-------

The kept voxels are sorted by code, and the sort is stable. A voxel whose code equals that of the voxel before it in sorted order is a duplicate and is dropped, so the earliest arrival of each code is kept. Level 0 is the list of kept voxels in code order. For level L from 1 to LEVELS (4 in this revision), a level-L parent is a run of level L-1 entries whose voxel codes agree after a right shift by 3L. Each parent has one to eight children, and parents appear in code order.

For every parent the block emits one table entry on ``m_geo`` and one feature vector on ``m_feat``.

The feature vector of a level-1 parent is computed per channel over its kept voxels, and that of a level-L parent over the feature vectors of its level L-1 children. ``POOL_MODE`` selects per level either the maximum or the mean. The mean of n children whose features sum to s is s/n rounded to the nearest integer, with ties rounded away from zero. It always lies in the INT8 range.

Parent features
---------------

==================  =========  ======  ==================================================
Port                Direction  Width   Description
==================  =========  ======  ==================================================
``m_feat_tvalid``   output     1       A parent is presented.
``m_feat_tready``   input      1       The sink accepts it in this cycle.
``m_feat_tdata``    output     256     32 signed INT8 features, channel c in bits 8c+7:8c.
``m_feat_tuser``    output     3       Level of the parent, 1 to LEVELS.
``m_feat_tlast``    output     1       Last parent of the tile.
==================  =========  ======  ==================================================

Within a tile the parents of each level leave in code order. Parents of different levels interleave in an order that the block chooses; use ``m_feat_tuser`` to separate them. Every parent of a tile leaves before any parent of the next tile, and the last one carries ``tlast``. The k-th level-L parent of a tile on ``m_feat`` belongs to the k-th level-L entry of the same tile on ``m_geo``.

Level tables
------------

=================  =========  ======  ==================================================
Port               Direction  Width   Description
=================  =========  ======  ==================================================
``m_geo_tvalid``   output     1       A table entry is presented.
``m_geo_tready``   input      1       The sink accepts it in this cycle.
``m_geo_tdata``    output     34      The entry (layout below).
``m_geo_tuser``    output     3       Level of the entry, 1 to LEVELS.
``m_geo_tlast``    output     1       Last entry of the tile.
=================  =========  ======  ==================================================

=================  ==========================================================
Bits of tdata      Field
=================  ==========================================================
8:0                First child: index of the parent's first child in the level below (level 0 counts kept voxels in code order)
16:9               Occupancy: bit c is set when a child with octant c is present
31:17              Code of the parent, ``code >> 3L``, zero-extended to 15 bits
32                 Last entry of this level in the tile
33                 Tile parity: 0 for the first tile after a core reset, then alternating
=================  ==========================================================

The octant of a child at level L-1 is bits 2:0 of its code shifted right by 3(L-1). All entries of a tile leave after the tile has been segmented, level 1 first, then level 2 and so on, each in code order.

``m_feat`` never waits for ``m_geo``, but the entries of a tile can wait until most of its parents have left on ``m_feat``, so you must accept ``m_feat`` without waiting for ``m_geo``. A sink that pairs parents with entries must buffer the parents of a whole tile (at most 512 per level). Holding ``m_feat_tready`` low eventually stops ``s_vox_tready`` and ``m_geo``. Holding ``m_geo_tready`` low eventually stops ``s_vox_tready``, never ``m_feat``.

Both outputs follow AXI4-Stream rules: once ``tvalid`` is high, it stays high, and ``tdata``, ``tuser`` and ``tlast`` stay stable, until the beat is accepted.

Rate
----

With both sinks always ready and voxels always presented, 512-voxel tiles whose levels hold fewer than 700 parents in total are accepted at one tile per 2,300 cycles or faster, measured between the first accepted voxels of consecutive tiles.

Register port
-------------

=================  =========  ======  ==================================================
Port               Direction  Width   Description
=================  =========  ======  ==================================================
``csr_req``        input      1       Request, held until ``csr_ack`` is seen.
``csr_write``      input      1       1 for a write, 0 for a read.
``csr_addr``       input      6       Word address.
``csr_wdata``      input      32      Write data.
``csr_ack``        output     1       The access is done.
``csr_rdata``      output     32      Read data, valid while ``csr_ack`` is high after a read.
=================  =========  ======  ==================================================

All register port signals are timed to ``csr_clk``. An access is a four-phase handshake:

1. You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` valid. ``csr_req`` must be low, and ``csr_ack`` low, before a new access starts.
2. The block samples the address and data in the first ``csr_clk`` cycle in which it sees ``csr_req`` high, performs the access in the core domain and raises ``csr_ack``. For a read, ``csr_rdata`` holds the value while ``csr_ack`` is high.
3. You lower ``csr_req``. The address and data may change from this point on.
4. The block lowers ``csr_ack`` within 4 ``csr_clk`` cycles after ``csr_req`` falls. Outside a register port reset, ``csr_ack`` never falls while ``csr_req`` is high.

An access takes 5 to 6 ``csr_clk`` cycles from ``csr_req`` to ``csr_ack``. Addresses that are not listed read 0 and ignore writes.

Registers
---------

======  ===============  ======  ==========  ======================================================
Addr    Name             Access  Reset       Description
======  ===============  ======  ==========  ======================================================
0x00    ID               RO      0x4F500004  Bits 7:0 give LEVELS.
0x01    POOL_MODE        RW      0x00000000  Bit L-1 selects the mean (1) or the maximum (0) at level L. Bits 31:LEVELS read 0.
0x02    STATUS           RO      0x00000000  Bit 0 TILE_ACTIVE, bit 1 GATHER0_BUSY, bit 2 GATHER1_BUSY. Bit 8 reads 0 in A0 and is OVERSIZE in B1, which a write of 1 to the bit clears (see Revision B1). Other bits read 0.
0x03    TILE_COUNT       RO      0x00000000  Tiles whose ``m_feat`` beat with ``tlast`` has been accepted, modulo 2^32.
0x04    VOXEL_COUNT      RO      0x00000000  Voxels accepted with an arrival index below 512, duplicates included, modulo 2^32.
0x05    DROP_COUNT       RO      0x00000000  Voxels accepted and dropped for an arrival index of 512 or more, modulo 2^32.
0x06    PARENT_COUNT     RO      0x00000000  ``m_feat`` beats accepted, modulo 2^32.
0x07    SCRATCH          RW      0x00000000  No effect on the block.
======  ===============  ======  ==========  ======================================================

TILE_ACTIVE is set while any accepted voxel belongs to a tile whose ``m_feat`` tlast beat or ``m_geo`` tlast beat has not yet been accepted. GATHER0_BUSY and GATHER1_BUSY show the two feature buffers of each slice. A buffer becomes busy when the first voxel of a tile is written into it, which is no later than the acceptance of the tile's third voxel or, in a tile of one or two voxels, before its first parent leaves on ``m_feat``, and it becomes free when every slice has sent the tile's last parent, which is no later than 16 cycles after the tile's ``m_feat`` tlast beat is accepted. Tiles use the buffers alternately, starting with buffer 0 after a core reset.

Where requests meet
-------------------

The block resolves every case in which two requests meet on one register or resource as follows.

==========================================================  ==============================================================
Case                                                        Outcome
==========================================================  ==============================================================
POOL_MODE written while tiles are in flight                 Each tile uses the POOL_MODE value that is in force when its first voxel is taken in. A write whose ``csr_ack`` rose before the first voxel of a tile was presented applies to that tile. A write whose ``csr_req`` rose after the first voxel of a tile was accepted applies from a later tile on. For a write between those two points either outcome is allowed. A write never splits one tile between two settings.
POOL_MODE written in the cycle a tile starts                As above: either the old or the new value, the same for the whole tile.
Counter read while it counts                                The value lies between the counter's value when ``csr_req`` rose and its value when ``csr_ack`` rose.
STATUS read while a tile starts or ends                     Each bit reads a value that it held between the rise of ``csr_req`` and the rise of ``csr_ack``.
Request raised during a core reset                          The request waits and is performed after the reset. A request raised before ``rst_n`` falls may instead be performed before the reset, whose register values the reset then clears.
Core reset during an acknowledged access                    The same access can be performed once more after the reset, with the same address and data. ``csr_ack`` stays high until ``csr_req`` falls.
Register port reset during an access                        The access is performed at most once.
Both stream sinks stall                                     Each output holds its beat. Input stops once internal buffers are full; no data is lost and the outputs resume in order.
``m_geo_tready`` held low for a whole tile                  ``m_feat`` of that tile still leaves in full.
``m_feat_tready`` held low across a tile end                No parent of the next tile leaves before the ``tlast`` of this one. The next tile's voxels are taken in only while a feature buffer is free.
A tile of more than 512 voxels                              Voxels 512 and later are accepted, dropped and counted in DROP_COUNT.
==========================================================  ==============================================================

Revision B1
-----------

B1 is a metal-only respin of A0 and differs at the ports in two ways only.

* The level-1 mean rounds toward zero (s/n with the fraction dropped), so a mean of -1.5 becomes -1 and one of 2.5 becomes 2. Levels 2 and up still round to nearest with ties away from zero.
* STATUS (address 0x02) bit 8 is OVERSIZE, a sticky flag with a reset value of 0. It is set when a voxel is dropped for an arrival index of 512 or more, and it stays set over later tiles until you write 1 to bit 8 of STATUS. Writing 0 to the bit has no effect, and the other bits of STATUS still ignore writes. A core reset clears it, and a register port reset alone leaves it.

A drop and a clearing write that take effect in the same ``clk`` cycle leave OVERSIZE set. OVERSIZE takes a drop in the same cycle in which DROP_COUNT counts it, which fixes the outcome at the ports. The write clears the bit when the last drop was accepted before its ``csr_req`` rose, and a drop accepted after its ``csr_ack`` rises sets the bit again. When the last drop falls in between, the bit stays set exactly when a read of DROP_COUNT, raised at the same point of both clocks as the write, would not include that drop.

Scan
----

==============  =========  ======  ==================================================
Port            Direction  Width   Description
==============  =========  ======  ==================================================
``scan_en``     input      1       Scan shift enable. Tie to 0 in functional mode.
``test_mode``   input      1       Test mode. Tie to 0 in functional mode.
``scan_in``     input      8       Chain inputs.
``scan_out``    output     8       Chain outputs.
==============  =========  ======  ==================================================

Chains 0 to 3 run through slices 0 to 3, chains 4 and 5 through geometry, chain 6 through the top's core-domain registers and chain 7 through the register port registers. In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 10 ns, and the resets bypass their synchronizers.
