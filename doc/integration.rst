Uzhhorod-OPU integration notes
==============================

Uzhhorod-OPU is a hard block of 628.3 x 116.6 um in ASAP7, clocked at 1.0 GHz. It sits between the voxelizer to the south and the NPU bridge to the north, takes voxel tiles on its south edge and returns pooled parents and level tables on its north edge. Its register port, clocks, resets and scan ports lie on the west edge. These notes give what you need to place, connect and time the block in the SoC. What each port and register does is specified in the Uzhhorod-OPU interface, and how the block is built in the Uzhhorod-OPU specification.

What you receive
----------------

You receive the same set of views for the base tape-out, A0, and for the metal-only respin, B1. Use the views of one revision together.

==============  ================================================================
View            Contents
==============  ================================================================
GDS             The layout of ``opu_top`` with both hardened partitions
LEF             The abstract, with outline, pins, routing blockages and power pins
Liberty         Timing models of ``opu_top`` at the SS, TT and FF corners
Netlist         Verilog netlists of ``opu_top``, ``opu_geometry`` and ``opu_slice``
SPEF            Parasitics of the routed block
SDC             The block's constraints, one file for each mode (func and shift)
==============  ================================================================

Place the block with its south edge facing the voxelizer and do not rotate or mirror it, since the pin sides follow the data flow.

Pins
----

================  ============================================================================
Edge              Pins
================  ============================================================================
South             ``s_vox_*``. Lane s of the features (``s_vox_tdata[64s+63:64s]``) lies under
                  slice s, and the code, ``s_vox_tvalid``, ``s_vox_tlast`` and ``s_vox_tready``
                  lie under geometry, between x = 275 and 367 um.
North             ``m_feat_*`` and ``m_geo_*``. ``m_feat_tready`` and the ``m_feat`` valid,
                  level and last pins lie between x = 309 and 329 um, each 64-bit lane of ``m_feat_tdata``
                  between x = 110 and 127, 225 and 242, 400 and 417, and 515 and 532 um (lanes 0 to 3),
                  and ``m_geo_*`` above geometry, east of the centre.
West              ``clk`` and ``rst_n`` at the south end, then the scan ports, then
                  ``csr_clk``, ``csr_rst_n`` and the register port in the northern half.
East              None.
================  ============================================================================

The pins are on M5 on the north and south edges and on M4 on the west edge. Keep the voxelizer's lane outputs under the lanes that they feed, because the block takes each lane straight north into the slice above it.

Clocks and resets
-----------------

================  ==========================  ==========================  ================================
Port              Period in func              Period in shift             Minimum reset length
================  ==========================  ==========================  ================================
``clk``           1.0 ns                      10 ns                       ``rst_n``, 32 ``clk`` cycles
``csr_clk``       5.0 ns, asynchronous        10 ns                       ``csr_rst_n``, 8 ``csr_clk``
                  to ``clk``                                              cycles
================  ==========================  ==========================  ================================

Both resets are active low and asserted asynchronously, and the block synchronizes their release, so you can drive them from any reset source. Each clock must run while its reset is asserted. A reset of one domain alone leaves the other working, and the Uzhhorod-OPU interface, Clocks and resets, gives what each reset clears and what happens to an access in flight. In test mode the resets bypass their synchronizers, so the tester controls them directly.

Streams
-------

The block accepts a tile of up to 512 voxels, one a cycle, and with both sinks always ready it takes a 512-voxel tile with fewer than 700 parents every 2,300 cycles or faster. ``s_vox_tready`` can stay low for long periods between tiles.

The two outputs are independent. You must accept ``m_feat`` without waiting for ``m_geo``, because the table entries of a tile leave only after most of its parents have left. A sink that pairs each parent with its table entry must hold the parents of a whole tile. With four levels that is at most 512 + 512 + 512 + 64 = 1,600 parents of 256 bits (50 KiB), since level 4 has at most 64 distinct codes in a tile. Bit 33 of ``m_geo_tdata`` gives the tile parity, which lets the sink check that it pairs the right tiles. Holding either ready input low eventually stops the voxel input, and no data is lost.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``csr_clk``. You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` valid and hold them until ``csr_ack`` rises, then lower ``csr_req``, and the block lowers ``csr_ack`` after it has seen ``csr_req`` low. An access takes about 8 ``csr_clk`` cycles to ``csr_ack``. The block samples the address and data when it first sees the request, so they may change once ``csr_req`` has fallen. Drive these inputs from ``csr_clk`` registers, since the block registers them at the pin. The registers and the cases in which accesses meet traffic or a reset are listed in the Uzhhorod-OPU interface, Registers and Where requests meet.

Scan
----

===========  ===========  ==============  ========================================
Mode         ``scan_en``  ``test_mode``   Use
===========  ===========  ==============  ========================================
func         0            0               Normal operation. Tie both to 0.
shift        1            1               Scan shift at 10 ns on both clocks.
===========  ===========  ==============  ========================================

The block has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, which the Uzhhorod-OPU interface, Scan, assigns to the partitions. Each chain stays in one clock domain, so chain 7, which holds the register port registers, shifts on ``csr_clk`` and the others on ``clk``. Every clock gate passes the clock in shift mode, and both clocks run at 10 ns (100 MHz).

Port budgets
------------

The block is timed against the budgets below. An input budget is the time your side may use before the pin, and an output budget the time your side needs after it, both counted from the clock edge at the block's port registers. The minimum delays are 0, the uncertainty is 30 ps for setup and 8 ps for hold, and inputs are assumed to be driven by BUFx4_ASAP7_75t_R.

====================================================  ========  ========  ========  =====
Ports                                                 Clock     Input     Output    Load
====================================================  ========  ========  ========  =====
``s_vox_tdata``, ``s_vox_tvalid``, ``s_vox_tlast``    clk       380 ps
``s_vox_tready``                                      clk                 500 ps    5 fF
``m_feat_tready``, ``m_geo_tready``                   clk       500 ps
``m_feat_*`` and ``m_geo_*`` outputs                  clk                 500 ps    10 fF
Register port inputs                                  csr_clk   2.0 ns
``csr_ack``, ``csr_rdata``                            csr_clk             2.0 ns    5 fF
====================================================  ========  ========  ========  =====

No path runs from an input to an output without a register between them. The scan ports are timed in shift mode only, with the delays that the shift SDC gives.

Routing and power
-----------------

The block uses M1 to M7. Its partitions route on M1 to M5, and the top crosses them on M6 and M7. Route your nets over the block only above M7. The power grid has straps on M6 and M7 over the whole die, and the M7 straps are the block's VDD and VSS pins, which your grid meets from above. The block's budget for static drop is 3% of 0.63 V per rail at SS, measured from its M7 straps, so the drop in your grid above them comes on top.

Differences in B1
-----------------

B1 is a metal-only respin of A0. Its GDS differs from A0 only on routing and via layers, its outline and pins are the same, and its netlist differs in the spare cells that the two changes connect. Take the Liberty, netlist, SPEF and SDC of B1 with its GDS. The ID register reads the same in both revisions.

=====================================  =============================================  ===============================================
Behaviour                              A0                                             B1
=====================================  =============================================  ===============================================
Level-1 mean (POOL_MODE bit 0 set)     Rounded to nearest, ties away from zero        Rounded toward zero
Means at levels 2 to 4                 Rounded to nearest, ties away from zero        Unchanged
STATUS bit 8                           Reserved, reads 0, writes ignored              OVERSIZE, a sticky flag
=====================================  =============================================  ===============================================

OVERSIZE is set when a voxel is dropped for an arrival index of 512 or more, and you clear it by writing 1 to STATUS bit 8. A write of 0 leaves it unchanged, and when a drop and a clear fall in the same cycle, the flag stays set. A core reset clears it. DROP_COUNT counts the same drops in both revisions.
