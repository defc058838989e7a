Uzhhorod-OPU integration notes
==============================

Uzhhorod-OPU is a hard block of 655.8 x 130.1 um (85,343 um²) in ASAP7, clocked at 1.0 GHz. It sits between the voxelizer to the south and the NPU bridge to the north, takes voxel tiles on its south edge and returns pooled parents and level tables on its north edge. Its register port, clocks, resets and scan ports lie on the west edge. These notes give what you need to place, connect and time the block in the SoC. What each port and register does is specified in the Uzhhorod-OPU interface, and how the block is built in the Uzhhorod-OPU specification.

Every level of both revisions is signed off, and release 1.0 passed the release bars. The Open items section lists what is still open.

Views
-----

``make handoff`` writes the views of both revisions, ``make handoff-a0`` and ``make handoff-b1`` one each. A0 goes to ``build/handoff/A0/`` and B1 to ``build/handoff/B1/``, with the same file names in both. The target packs the routed levels that the flow has built (``make final-all`` for A0, then ``make b1-all`` for B1) and stops with the name of any file that is missing. Use the views of one revision together.

========================  ================================================================================
File                      Contents
========================  ================================================================================
``opu_top.gds``           The layout of ``opu_top`` with the layouts of ``opu_slice`` and ``opu_geometry`` merged in
``opu_top.lef``           The abstract, with the outline, signal pins, power pins and routing obstructions
``opu_top_SS.lib``        Timing model of ``opu_top`` at SS (0.63 V, 100 C)
``opu_top_TT.lib``        Timing model at TT
``opu_top_FF.lib``        Timing model at FF
``opu_top.v``             Verilog netlist of the top, with ``u_slice0`` to ``u_slice3`` and ``u_geometry`` as instances
``opu_slice.v``           Verilog netlist of ``opu_slice``
``opu_geometry.v``        Verilog netlist of ``opu_geometry``
``opu_top.spef``          Extracted parasitics of the top's own nets
``opu_slice.spef``        Extracted parasitics of one slice, for each of its four instances
``opu_geometry.spef``     Extracted parasitics of geometry
``opu_top.func.sdc``      Constraints of the functional mode
``opu_top.shift.sdc``     Constraints of the scan shift mode
``manifest.sha256``       The SHA-256 of every file above, in the form that ``sha256sum -c`` reads
========================  ================================================================================

The GDS is the one that the flow streams from the routed top, and the target checks that it holds four instances of ``opu_slice`` and one of ``opu_geometry``, each with its own wiring and cells. The memory macros are the kit's fakeram models, which have no layout, so their cells are empty in the GDS. The netlists leave out the fill and tap cells, which carry no logic.

Each Liberty file is written by OpenSTA's ``write_timing_model`` from the routed top with its extracted wires and the functional constraints, in a session that loads that corner alone, so that no arc takes the delay of another corner. The input drivers that the SDC sets are left out of the model, because your own drivers replace them. For shift mode, time the netlists with the SPEF and the shift SDC.

The kit's extraction rules hold a single RC model, and the flow extracts each level once with it. There is therefore one SPEF for each level, and you use the same file with the SS, TT and FF views. A copy under each corner's name would suggest corner extractions that do not exist. Read ``opu_top.spef`` for the top and the partition files for each instance, as in ``read_spef -path u_slice0 opu_slice.spef``.

Each SDC is written by OpenSTA's ``write_sdc`` after the project's constraints for that mode have been read on the routed top. The project's constraints call a helper of the sign-off tools to find the port registers, and the written file holds the result as plain SDC and sources nothing. The target reads each file back alone on the netlists and fails on any warning. The port delays count from the clock arrival at a port register, which the SDC names with ``-reference_pin``, so you need the netlists to read it. The clocks are propagated.

Placement and pins
------------------

Place the block with its south edge facing the voxelizer and do not rotate or mirror it, since the pin sides follow the data flow. The five partitions stand in one row between a south strip and a north strip, each 11.88 um tall, and a west strip 12 um wide holds the register port and the clock, reset and scan entry. The east edge has no pins.

The pins are on M5 on the north and south edges and on M4 on the west edge. The positions below are the ranges that the floorplan gives each group, measured from the south-west corner of the block. The pin placer packs each group within its range, so take the exact positions from the LEF of the revision.

=======  ====================================================  ==============================
Edge     Pins                                                  Range (um)
=======  ====================================================  ==============================
South    ``s_vox_tdata[63:0]``, under slice 0                  x = 20.2 to 125.8
South    ``s_vox_tdata[127:64]``, under slice 1                x = 139.6 to 245.2
South    ``s_vox_tdata[287:256]``, ``s_vox_tvalid``,           x = 285.8 to 384.0
         ``s_vox_tlast``, ``s_vox_tready``, under geometry
South    ``s_vox_tdata[191:128]``, under slice 2               x = 424.6 to 530.2
South    ``s_vox_tdata[255:192]``, under slice 3               x = 544.0 to 649.6
North    ``m_feat_tdata[63:0]``, above slice 0                 x = 114.1 to 131.7
North    ``m_feat_tdata[127:64]``, above slice 1               x = 233.5 to 251.1
North    ``m_feat_tready``, ``m_feat_tvalid``,                 x = 321.8 to 343.1
         ``m_feat_tuser``, ``m_feat_tlast``
North    ``m_geo_*``                                           x = 343.1 to 392.2
North    ``m_feat_tdata[191:128]``, above slice 2              x = 418.7 to 436.3
North    ``m_feat_tdata[255:192]``, above slice 3              x = 538.1 to 555.7
West     ``clk``, ``rst_n``                                    y = 0 to 10.4
West     ``scan_en``, ``test_mode``, ``scan_in``,              y = 13.0 to 58.6
         ``scan_out``
West     ``csr_clk``, ``csr_rst_n``, register port             y = 65.1 to 123.6
=======  ====================================================  ==============================

Keep the voxelizer's lane outputs under the lanes that they feed, because the block takes each lane straight north into the slice above it. On the north edge, each 64-bit lane of ``m_feat_tdata`` leaves from the end of its slice nearest the centre, while ``m_feat_tready`` and the shared controls stand above geometry.

Clocks and resets
-----------------

================  ==========================  ==========================  ================================
Port              Period in func              Period in shift             Minimum reset length
================  ==========================  ==========================  ================================
``clk``           1.0 ns                      10 ns                       ``rst_n``, 32 ``clk`` cycles
``csr_clk``       5.0 ns, asynchronous        10 ns                       ``csr_rst_n``, 8 ``csr_clk``
                  to ``clk``                                              cycles
================  ==========================  ==========================  ================================

``clk`` enters at the south end of the west edge. A root buffer in the west strip drives a spine of repeaters east along the south strip to a split below the centre of the partition row, and from there branches of equal length and equal repeater count reach each partition's clock pin. The top's own registers hang on taps of the same branches, padded so that they see the latency of the partitions' registers. ``csr_clk`` enters on the west edge beside the register port pins and stays in the west strip. It clocks only the ``csr_clk`` side of the register port.

Both resets are active low and asserted asynchronously, and the block synchronizes their release, so you can drive them from any reset source. Each clock must run while its reset is asserted. The core minimum covers the two-flop synchronizer, the three registered stages that distribute the core reset and a complete round trip of the register port handshake. A reset of one domain alone leaves the other working, and the Uzhhorod-OPU interface, Clocks and resets, gives what each reset clears and what happens to an access in flight. In test mode the resets bypass their synchronizers, so the tester controls them directly.

Power
-----

Every level has M1 and M2 rails in its rows. Each partition has M5 straps over its area, which cross the macros' M4 stripes. The top has M6 straps 0.576 um wide and M7 straps 0.544 um wide, a VDD and VSS pair every 5.4 um on each layer over the whole die, which meet the partitions' M5 straps, and its own rails and M3 straps in the strips. The M7 straps are the block's VDD and VSS pins, and your grid meets them from above. The abstract also shows the ends of the M3 and M6 straps where they reach the die edge, but your grid should connect to the M7 straps only.

The block routes on M1 to M7. Its partitions route on M1 to M5, and the top crosses them on M6 and M7. Route your own nets over the block on M8 and M9 only.

The specification allows a static drop of 3% of 0.63 V per rail at SS, shared as 2.0% inside each partition and 1.0% in the top, measured from the M7 straps, so any drop in your grid above them comes on top. The drop is computed with the specification's 2.5 mW in each of the 16 fakeram_256x64 macros and 1.5 mW in each of the 12 smaller macros (58.0 mW, about 92 mA at 0.63 V), on top of the logic power from the activity of the testbench's sustained workload.

Streams
-------

The block accepts a tile of up to 512 voxels, one a cycle, and with both sinks always ready it takes a 512-voxel tile with fewer than 700 parents every 2,300 cycles or faster. ``s_vox_tready`` can stay low for long periods between tiles.

``m_feat`` never waits for ``m_geo``, but the table entries of a tile can wait until most of its parents have left on ``m_feat``, so you must accept ``m_feat`` without waiting for ``m_geo``. A sink that pairs each parent with its table entry must hold the parents of a whole tile. With four levels that is at most 512 + 512 + 512 + 64 = 1,600 parents of 256 bits (50 KiB), since level 4 has at most 64 distinct codes in a tile. Bit 33 of ``m_geo_tdata`` gives the tile parity, which lets the sink check that it pairs the right tiles. Holding either ready input low eventually stops the voxel input, and no data is lost.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``csr_clk``. You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` valid and hold them until ``csr_ack`` rises, then lower ``csr_req``, and the block lowers ``csr_ack`` after it has seen ``csr_req`` low. Drive these inputs from ``csr_clk`` registers, since the block registers them at the pin.

An access takes 5 to 6 ``csr_clk`` cycles from ``csr_req`` to ``csr_ack``, as the Uzhhorod-OPU interface, Register port, specifies. The block registers ``csr_req`` at the pin and raises its internal request at the next edge. The core side sees the request through a two-flop synchronizer and performs the access within a few ``clk`` cycles, and its acknowledge returns through a two-flop synchronizer. At the nominal clocks ``csr_ack`` therefore rises at the fifth ``csr_clk`` edge after the one that launched ``csr_req``, and the sixth covers a synchronizer that resolves a cycle late. The block samples the address and data when it first sees the request, so they may change once ``csr_req`` has fallen. The registers and the cases in which accesses meet traffic or a reset are listed in the Uzhhorod-OPU interface, Registers and Where requests meet.

Scan
----

===========  ===========  ==============  ========================================
Mode         ``scan_en``  ``test_mode``   Use
===========  ===========  ==============  ========================================
func         0            0               Normal operation. Tie both to 0.
shift        1            1               Scan shift at 10 ns on both clocks.
===========  ===========  ==============  ========================================

The block has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 3 run through slices 0 to 3, chains 4 and 5 through geometry, chain 6 through the top's core registers and chain 7 through the register port registers. Each chain stays in one clock domain, so chain 7 shifts on ``csr_clk`` and the others on ``clk``, and no chain needs a lockup element. Every clock gate passes the clock in shift mode, and both clocks run at 10 ns (100 MHz).

Port budgets
------------

The block is timed against the budgets below. An input budget is the time your side may use before the pin, and an output budget the time your side needs after it, both counted from the clock arrival at the block's port registers. The minimum delays are 0, the uncertainty is 30 ps for setup and 8 ps for hold, and inputs are assumed to be driven by BUFx4_ASAP7_75t_R.

====================================================  ========  ========  ========  =====
Ports                                                 Clock     Input     Output    Load
====================================================  ========  ========  ========  =====
``s_vox_tdata``, ``s_vox_tvalid``, ``s_vox_tlast``    clk       380 ps
``s_vox_tready``                                      clk                 500 ps    5 fF
``m_feat_tready``, ``m_geo_tready``                   clk       500 ps
``m_feat_*`` and ``m_geo_*`` outputs                  clk                 500 ps    10 fF
Register port inputs                                  csr_clk   2.0 ns
``csr_ack``, ``csr_rdata``                            csr_clk             2.0 ns    5 fF
``scan_in``, ``scan_out`` in shift mode               clk or    2.0 ns    2.0 ns    5 fF
                                                      csr_clk
====================================================  ========  ========  ========  =====

No path runs from an input to an output without a register between them. In functional mode the scan ports are checked for hold only, since ``scan_en`` at 0 selects every flop's functional input.

Estimates
---------

The memory macros have typical timing and power views only. The block's timing therefore takes the macros' typical delays, derated by 10% each way at every corner, and every timing figure, power figure and drop figure of the block rests on them and is an estimate. This holds for the SS, TT and FF Liberty views, for any timing that you run on the netlists and SPEF, and for the figures in the README. The margin you keep on paths through the block should allow for it.

Differences in B1
-----------------

B1 is a metal-only respin of A0. Each of its two changes is made by a script on A0's routed database that may use spare cells only. No base cell is added, moved or resized, the clock tree and scan order stay as they are, and nothing changes below M1. Its GDS is built to differ from A0's only on routing and via layers (``make check-b1-layers`` compares the two layer by layer), and its outline and pins are the same. Take every view of B1 together.

=====================================  =============================================  ===============================================
Behaviour                              A0                                             B1
=====================================  =============================================  ===============================================
Level-1 mean (POOL_MODE bit 0 set)     Rounded to nearest, ties away from zero        Rounded toward zero
Means at levels 2 to 4                 Rounded to nearest, ties away from zero        Unchanged
STATUS bit 8                           Reserved, reads 0, writes ignored              OVERSIZE, a sticky flag
=====================================  =============================================  ===============================================

OVERSIZE is set when a voxel is dropped for an arrival index of 512 or more, and you clear it by writing 1 to STATUS bit 8. A write of 0 leaves it unchanged, and when a drop and a clear fall in the same cycle, the flag stays set. A core reset clears it, and a register port reset alone leaves it. DROP_COUNT counts the same drops in both revisions, and the ID register reads the same.

The first change lands in every slice and the second in the top, so ``opu_slice.v``, ``opu_top.v`` and their SPEF differ between the revisions. Geometry takes no change, and B1's ``opu_geometry.v`` and ``opu_geometry.spef`` are A0's files, with the same hashes in both manifests.

Open items
----------

Every level of both revisions passes sign-off in run R48, which built them all from RTL in an empty build folder with one ``make signoff``; ``signoff/pending`` holds no row. Run R48's build passed sign-off's release bars at every level of both revisions, as did release 1.0 on run R47's build. The project's own checks pass on A0's final databases and netlists, and flat timing passes on B1's too. The README's Status section lists every open item with its figure and the run that measured it. Check it before you rely on a figure from these views.

No open item changes the interface. The tightest port paths are on ``m_feat_tready``: sign-off's worst setup at the top is +39.9 ps at SS in A0, into ``m_feat_tuser[0]_reg``, and +29.3 ps in B1, into ``m_feat_tdata[249]_reg``. Its worst hold is inside the top's input lanes and output merge, +8.8 ps at FF in A0 and +10.2 ps in B1 (+28.2 ps and +27.4 ps at SS). Flat timing, with port budgets counted from the mean arrival of every register of the flat netlist, partitions' included, gives (run R48):

========  ========  ===========  ===========  ===========
Revision  Mode      Setup at SS  Hold at SS   Hold at FF
========  ========  ===========  ===========  ===========
A0        func      +25.8 ps     +16.6 ps     +0.8 ps
A0        shift     +794.2 ps    +19.6 ps     +0.8 ps
B1        func      +12.7 ps     +14.9 ps     +0.8 ps
B1        shift     +795.1 ps    +19.6 ps     +0.8 ps
========  ========  ===========  ===========  ===========

Timing, power and IR drop rest on the SRAM macros' typical-only views and are estimates.
