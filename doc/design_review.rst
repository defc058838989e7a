Uzhhorod-OPU design review
==========================

The architecture plan was reviewed before design work began. Concrete cases were worked through it step by step, its budgets were recomputed, and only faults that could be shown with a failing case were kept. The plan was then fixed, and the Uzhhorod-OPU specification and the Uzhhorod-OPU interface carry the fixes. The first table keeps the findings of the design review of the architecture plan, and the second those of a later review of the fixed plan. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.

A high finding breaks the function or a target in ordinary operation, a medium one does so in a corner case or breaks a rule of the flow, and a low one costs margin.

Review of the architecture plan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - 512 keys with codes 0 to 255 and then 4096 + 64j for j = 0 to 255 give 586 parents, 548 of them in the second half. Held back by the slices' credits and small level queues, the segmenter keeps key buffer B until about cycle 790, and the tile period grows to about 2,380 cycles.
     - high
     - A command queue in geometry, between the segmenter and the broadcast, lets the segmenter release B within its window. The reference model sized it at 256 entries (finding T2 below).
     - The testbench's sustained workload, which contains such tiles under 700 parents and whose tile period must stay at or below 2,300 cycles.
   * - R2
     - Only key buffer B was interlocked. A one-voxel tile after a full tile with 420 level-1 parents, or ``m_geo_tready`` held low after a sparse tile, lets the next segmenter write entry 0 of a level table before the drain has sent it, and the single-port macro is then read and written at once. With ``m_feat_tready`` low, tile n+2 loads into the gather buffer that queued commands of tile n still read.
     - high
     - The next segmenter starts only after the drain has ended. Each gather buffer stays busy until all four slices have sent the tile's last parent, and ``s_vox_tready`` stays low while the buffer to be filled is busy.
     - Testbench runs with long stalls on ``m_geo`` and on ``m_feat`` across tile ends, a one-voxel tile after a full one, and back-to-back short tiles, all compared with the reference model.
   * - R3
     - The reciprocal table was to be proved for rounding to nearest only. 14-bit reciprocals rounded to nearest give 255 wrong means when truncated, all with three children (three children of 1 give 3 x 5461 = 16,383, which truncates to 0), so B1 would need a new table.
     - high
     - Ceiling reciprocals, ceil(2^14 / n), which are exact for both roundings, so B1 changes only the rounding term.
     - The reference model's exhaustive check over every sum and every count from 1 to 8 for both roundings, and the B1 testbench run that checks level-1 means rounded toward zero.
   * - R4
     - The first outlines counted only logic cells and macros. With 3% spares, taps and about five hold buffers on each macro input, a slice reached 55.3% and geometry 54.5%, above the 53% and 52% targets.
     - high
     - The outlines are sized from cells, spares, taps, buffers and macros together, at 107.5 x 106 um for a slice, 130 x 106 um for geometry and 582 x 116 um for the die.
     - The floorplan check in CI, which measures utilization as the sign-off does. The outline is recomputed from the first synthesis and from the first full pass.
   * - R5
     - The duplicate rule and the run-end rule disagreed. For sorted keys (0x00, index 3), (0x00, index 7) and 0x08, slices that skip the dropped key lose its run end, two level-1 parents merge and the two streams no longer pair. Applying the run end to every key instead adds an empty parent with no children.
     - medium
     - A key is dropped when its code equals that of the key before it. Every key, dropped or not, ends runs by comparison with the next key. The segmenter sends one command for each code, from the last key of that code, with the kept key's index and the last key's run ends, so a slice adds the kept key once and closes every run.
     - Testbench cases with a duplicate at a run end, a duplicate as the last key of a tile, a tile of two equal codes and a tile of one code throughout.
   * - R6
     - ``m_geo`` of a tile starts only after its segmenter ends, and that needs most of the tile's parents accepted on ``m_feat``. A sink that accepts a parent only together with its table entry deadlocks on any tile with more than a few tens of parents.
     - medium
     - ``m_feat`` never waits for ``m_geo``, and it must be accepted without waiting for ``m_geo``. The interface states this rule and the buffer that a pairing sink needs, the parents of a whole tile.
     - A testbench run that holds ``m_geo_tready`` low for a whole tile while ``m_feat`` is accepted.
   * - R7
     - The top could not meet both spare rules. Its strips and channels met about 66 squares of 25 um, which need 41 to 48 um² of spares, while 3% of its 1,170 um² of cells is 35 um².
     - medium
     - The top has rows only in its three strips and the channels carry routing only, which leaves 53 squares and spares of about 2.9%. A measured share over 3% stands as an open miss with its figure.
     - The spare density script, which reports the share and the squares of each level.
   * - R8
     - The cell ceilings of 46,000, 37,000 and 18,000 in the limits admit netlists of up to three times each estimate, since sign-off allows 1.5 times the ceiling.
     - medium
     - No change. Each ceiling is twice the level's estimate because synthesis settings alone move the count by half. The estimates stay at 23,000, 18,500 and 9,000, and the utilization targets and the die area goal bound the area.
     - The cell count of each level, recorded against LEVELS at the first synthesis in the run table.
   * - R9
     - A split at the die centre lies west of the centre of the partition row, because the west strip lies on one side only. With the split at x = 289 um, the branches to slices 0 and 3 (220 and 237 um) differ by 17 um, as do those to slices 1 and 2 (111 and 128 um).
     - low
     - The split buffer sits in the south strip below the centre of the partition row, x = 298 um, where both pairs match (230.25 and 120.75 um).
     - The flat timing run, which reports the clock latency at the registers of every partition and of the top.

Second review of the plan
-------------------------

A second review of the plan found four more faults, and all of them are fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Registered at its pin, ``m_feat_tready`` reaches the output register a cycle late, so the block presents an accepted beat again and a sink that stays ready takes it twice. Used without a register, it had to control four output lanes spread over 570 um within one cycle.
     - high
     - Only the output register slice uses ``m_feat_tready``, without a register. Its pin stands at the centre of the north edge, each lane's data pins at the end of its slice nearest the centre, and the lane's data flops between the two, so the ready net runs at most about 177 um to each side (Uzhhorod-OPU specification, Output merge).
     - Placed and routed timing of the ``m_feat_tready`` path in func mode, and the testbench's AXI4-Stream stability checks on every cycle.
   * - S2
     - The slices read POOL_MODE directly when they reduced a tile, about 1,600 cycles after its last voxel was accepted, so a write between two tiles changed a tile that had already been taken in.
     - medium
     - POOL_MODE is sampled with each tile's first voxel and carried in every command of that tile.
     - A testbench register run that writes POOL_MODE as a tile starts and in the middle of a tile.
   * - S3
     - With ``m_feat_tready`` low for 200 cycles and two one-voxel tiles in a row, the level merge could send a parent of the second tile before the ``tlast`` beat of the first.
     - high
     - The first command of a tile leaves geometry's command queue only after every slice has sent the last parent of the previous tile.
     - A testbench backpressure run with exactly this case.
   * - S4
     - A core reset while an access was acknowledged let the core repeat the access after the reset. By then the master could have started its next access, and the repeat used the new address and data.
     - medium
     - The ``csr_clk`` side latches the address and data when a request starts, drops its internal request once the access is acknowledged, and holds ``csr_ack`` until ``csr_req`` falls. The core reset minimum of 32 cycles covers the round trip of this handshake, so a repeated access uses the same address and data.
     - A testbench reset run that resets the core during an acknowledged access and changes the address and data right after.

Review of changes after the trial synthesis
-------------------------------------------

The first synthesis and the reference model's budget search changed three sizes of the plan. Each change was worked through the same way as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - A private multiply, round and sign unit in every level lane synthesized to 39,176 cells for a slice, against a plan of 23,000. Sharing one unit per channel between the levels lets two levels close a run in the same cycle, for example a key that ends runs at levels 1 and 2 issued four cycles after another that ends a run at level 2 only.
     - high
     - One mean unit per channel, shared by the levels. A command books the cycle in which each level that it closes uses the unit, 4(L-1) cycles after level 1, and is issued only when all of those cycles are free. The slice then synthesizes to about 18,600 cells. The level-1 rounding term stays in its own flip-flop, ``round_up_q``, for B1.
     - The testbench's modes case (every POOL_MODE of max and mean at every level) and its random and shapes cases, whose means come out wrong if two levels use the unit in the same cycle.
   * - T2
     - The 128-entry command queue covered the dense-then-sparse tile of R1 but not a tile whose parents crowd into its first part. A tile of 698 parents, 198 keys each alone at level 3 followed by 314 consecutive codes, holds the segmenter for 833 cycles, and the period reaches 2,425.
     - high
     - The queue has 256 entries. The reference model's budget search, with level queues of 8 entries and the slot booking of T1, finds that the worst tile under 700 parents needs exactly 256.
     - The model's queue sizing test, which fails when the package's depth is below the required one, and the testbench's sustained workload, which contains both tiles.
   * - T3
     - The top synthesizes to about 10,800 cells and 2,100 to 2,400 um², because its FIFOs and register slices are mostly flip-flops. The planned spare set of 0.63 um² in each of 53 squares is then about 1.5% of the top's cell area, below the 2% minimum.
     - medium
     - The top's spare set grows to about 0.9 um² a square, so its share stays between 2 and 3%. The lane FIFOs set most of the top's area and stay at eight entries, the slice's parent credits.
     - The spare density script, which reports the share and the squares of each level.


Review of changes after the first full pass
-------------------------------------------

The first pass through routing (runs R11 to R18) changed the geometry floorplan, the macros' heights and the top's clock tree.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - U1
     - Geometry's level tables stood in two islands of two-high stacks, 84 um tall. The macros block M1 to M4, so the only east-west wiring past an island was a 22 um band above it, and global route overflowed by 13,230 with any router or placer setting (run R12).
     - high
     - The level tables hang from geometry's north edge one macro high, each level's two banks back to back, in four pairs with 13.16 um channels between them. The east-west band along the south edge is then 63 um tall.
     - Global route overflow of geometry at every run, which the flow reports and the detailed route needs at zero.
   * - U2
     - The macros stood at the core's first row (0.270 um), which put their M4 pins 0.018 um off the M4 tracks. The slice's detailed route left 1,479 shorts and end-of-line markers at the pin edges after four iterations (run R14).
     - high
     - Each stack moves to the nearest height at which its pins lie on the M4 tracks, 0.018 um from the core edge. The next route (run R24) left 12 markers: two where the upper macro of a stack sits on the lower one, now 0.192 um apart, and ten where pins on M5 lay beside an M5 power strap at the die edge, now kept 0.15 um clear of the straps.
     - Router markers of each partition's detailed route, and the floorplan check, which fails a stack that stands more than one M4 pitch from its edge.
   * - U3
     - The stock tree builder at the top balanced the partitions' clock pins with the top's registers and gave 3.05 ns of latency, and 673 ps when the partitions' insertion delay was left out (run R18).
     - high
     - The top's clock runs on a designed trunk: repeaters every 70 um from the west edge along the south strip to a split below the centre of the partition row, and from the split one branch to each partition's clock pin, every branch as long as the longest and with as many repeaters. The top's registers hang on taps by partition and strip, fed like the branch's last repeater, and the tree builder makes the trees below them. BUFx12f pads match each strip's mean register arrival to the partition's pin arrival plus its own insertion delay, and then every branch to the latest. The arrivals match within 33 ps at SS but spread further at FF, which costs hold buffers (run R30).
     - The flat timing script, which reports the latency of every partition's and the top's registers, and sign-off's port skew at the top.

Review of the first full pass
-----------------------------

The first full pass (runs R28 to R32) was read from its run records and reports. C1 and C2 change the architecture. Before the second floorplan of the top was built, its plan was checked for faults against the requirements and the specification (wiring budget, pin sides, timing across the strips, clock, power and spares), on a trial build of that floorplan over the partitions' floorplan views (run R34); findings C1.1 to C1.8 come from that check, and each was fixed before the top's second pass.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The top's wiring did not fit its strips. R30's global route left 29,385 of overflow, 8,434 of its 9,139 congested gcells over the partitions next to the 5.1 um strips, and R32 ended with 25,194 markers and 26 LVS shorts. Each lane's output data registers stood between its slice's pins and the ``m_feat_tready`` pin above geometry, so near x = 250 and 390 um the north strip carried two 64-bit buses out and back.
     - high
     - Strips of 11.88 um (44 rows, one left empty against each partition edge, see C1.3), a die of 655.8 x 130.1 um (85,343 um², aspect 5.04). Each lane's FIFO, output registers and the gates that feed only them are fenced in the north strip above their own slice, so only the ready net travels from the centre. Routes must end without overflow, and the top's clocks keep their rule on M4 to M7.
     - Global route of the top with no overflow and setup nearly met before detailed route, and the run record with overflow by layer.
   * - C2
     - The top's registers arrived between 491 and 919 ps at SS and the partitions' between 554 and 769 ps; port skew 226 ps at 518 of 583 port registers, hold -0.254 ns at FF after 6,220 hold buffers.
     - high
     - Both partitions pad their trees to one insertion delay, so the trunk's branches, alike in cells, length and layers, carry no pads for them. The top's sinks hang on taps by partition, strip and kind (clock gates apart from registers), each tap matched on the mean of its port registers, with pads of the trunk's own cell.
     - Sign-off's clocks check at the top (port skew at SS, TT and FF), the flat timing script's latency table, and the hold buffers of each level in the run table.
   * - C3
     - The top's chain 6 was stitched in bands across the die and ran 600 um from the east end of the south strip to the reset stage in the west strip: setup -1.343 ns.
     - medium
     - Each strip is stitched in order of position, out and back, so that the chain crosses between strips only at the west end; after the tree the chain is ordered by clock leaf within that order.
     - The scan shift simulation and the longest hop in the run record.
   * - C4
     - Geometry's clock-pin slew was 127.5 ps against 60 ps at TT at 54 pins: the tree builder drove ten segmenter registers from a buffer on the far side of a level-table pair, and the route ran round the pair.
     - medium
     - The clock tree stage gives the sinks that a macro hides from their driver a buffer of their own at the macro's open edge (13 nets in geometry).
     - Geometry's sign-off clocks check.
   * - C5
     - The partitions stood at 55.17% and 55.19% against 53% and 52%, with 2,908 and 5,119 hold buffers. Nine in ten of them sat on scan hops, not on the memories' inputs: a chain stitched by location steps between clock leaves at almost every hop.
     - medium
     - The chains are ordered by clock leaf after the tree, and hold repair may use the kit's delay cells; 731 and 1,070 hold buffers remain at the clock tree stage. The outlines grew to the die goals (12,444 and 17,342 um²).
     - The layout check's utilization and spare share, and sign-off slack.
   * - C6
     - The RTL's internal assertions had been deleted because they fired before reset in the gate-level runs.
     - medium
     - Restored, each armed after its own level's reset has been high for 15 cycles and kept out of synthesis (the netlists are unchanged).
     - The bench at every level, and a planted fault that only an assertion catches (sign-off's fault check).
   * - C7
     - R32 was built over stale stages and ``make signoff`` had not run end to end.
     - high
     - The closure ends on one ``make signoff`` from a clean checkout.
     - The run record of that build with its wall time and commit.
   * - C1.1
     - ``m_feat_tready`` enabled the clock gate of each lane's 64 output data flops. After the 500 ps outside delay, the uncertainty, the gate's 66 to 88 ps setup and its clock 86 to 111 ps ahead of its flops, about 155 ps were left for a wire of up to 215 um: -51.8 ps at global route of the trial.
     - high
     - The output data flops load through an enable instead of the clock gate (an RTL change in ``opu_top_output_lane``).
     - Setup at SS at the top's global route and in sign-off.
   * - C1.2
     - The trunk padded each tap to the mean of all its registers; plain port flops sat 80 to 113 ps ahead of a mean that the gated registers pulled late, outside the 50 ps port skew window.
     - high
     - Taps by kind (clock gates apart), each matched on its port registers where it has any.
     - Sign-off's port skew at SS, TT and FF.
   * - C1.3
     - The rail on each strip's row against a partition edge had 5 vias over the die against 122 on every other rail, since the strips' straps stop short of the partition: 2.46% drop in the trial, and the cause of R32's 28.7%.
     - high
     - No row against a partition edge; the rail is not drawn.
     - Sign-off's IR drop check at the top.
   * - C1.4
     - Geometry's supply dropped 1.74% from the top's straps in the trial against the top's share of 1.0%.
     - high
     - M6 straps 0.576 um wide and M7 straps every 5.4 um (0.62% in a trial build).
     - Sign-off's IR drop check at the top.
   * - C1.5
     - The fences were made before the scan flops replaced the plain ones, so only the clock gates stayed fenced, and the pattern missed the output data registers and the gates without a module name.
     - medium
     - Fences are made at global placement, with the registers of each lane's output ports and the gates that feed only fenced cells.
     - The fence counts in the global placement log and the layout picture.
   * - C1.6
     - Registers in the north strip's first row were filed into a west group, and their taps stood over the partitions.
     - low
     - The group test counts a row at the partition's north edge as north, and no row stands there any more.
     - The trunk's group list in the clock tree log.
   * - C1.7
     - The spare share fell from 2.48% at placement to 2.08% after the clock tree, near the floor of 2%.
     - low
     - The top places 3.0% at the spare stage.
     - The layout check's spare share at the top.
   * - C1.8
     - The strip budget's track and demand counts were wrong on both sides (617 and 643 free tracks; 157 and 244 nets at a cut) and predicted nothing, since R30's strips should have fit by the same count.
     - low
     - The specification gives the global route's figures instead, and zero overflow stays the gate.
     - Global route of the top.

Review of the second full pass
------------------------------

The clean build R35 and the repair run R36 were read from their run records, the router's marker lists and sign-off's reports. Each finding below was traced to its cause in the flow before it was fixed; the runs that cover them are in run R37's record.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The top's route ended with 32 markers at the partitions' south edges, 7 of them shorts of partition-pin nets to VDD on M5 at y = 12.04 um. The strips' M3 straps end at the partition edge, and wherever an M6 strap crosses them there, pdngen stacks vias from M3 to M6 whose M4 and M5 pads lie beside the partition's M5 pins.
     - high
     - The top's grid stage takes off every via stack from the strips' straps upward, with its pads, within 1 um of a partition's south or north edge (1,170 vias and pads); the rails keep their vias to the M3 straps, and each net stays whole.
     - The top's router markers and sign-off's routing check.
   * - D2
     - Sign-off's LVS at the top did not trace the connections: ``opu_geometry is not drawn as in its library``. Streaming added each partition's GDS into the kit's cells of the same names, so every kit cell in the top's GDS was drawn two or three times over.
     - high
     - Cleared cells are ghosts that the first file fills, and a cell already drawn is skipped. Streamed again from R35's DEF, both partitions' cells match their own GDS in every layer's shape count.
     - Sign-off's LVS check at the top.
   * - D3
     - VSS dropped 1.19% (7.47 mV) at geometry against the top's 1.0%. Sign-off's analysis injects each partition's current on its M5 pins at its middle row, and the nearest VSS crossing on M6 lay 0.55 um from it along a 0.12 um strap.
     - medium
     - Each M6 pair, VSS then VDD, is centred on the partitions' middle row at the same 5.4 um pitch: 0.83% VDD and 0.74% VSS in an own analysis of the grid alone, which gave 0.62% and 1.19% for R35's grid. The figure rests on sign-off's model of a partition's current.
     - Sign-off's IR drop check at the top.
   * - D4
     - One clock pin at the top saw 76.4 ps of slew at TT against 60: the tree builder put a register 105 um east of the rest of its leaf cluster, under a tap at the strip's west end.
     - low
     - The strips' leaf clusters are at most 40 um wide.
     - Sign-off's clocks check at the top.
   * - D5
     - The routed-wire repair (R36) extracted the wires in its own session, which drops their patches, and a detailed route over those wires left over a million markers; routing the whole level again instead left 2 markers at a memory pin that three more rounds did not mend.
     - medium
     - The repair extracts in a session of its own and routes again only the nets whose pins it changed: on geometry, 14 nets, no marker, 20 minutes.
     - Geometry's sign-off routing check.
   * - D6
     - A partition built from the top's make started detailed route with an empty thread count and ran nothing, since the clearing of inherited settings also cleared ``ROUTE_THREADS``; a clean ``make signoff`` would have stopped there.
     - medium
     - The default comes after the clearing.
     - The clean build's log.
   * - D7
     - B1's route stage over A0's routed and filled slice left 230 markers in its first pass and 221 in its second, and then stopped on a pin without access (DRT-1231), 45 minutes in; the same came with the fill cells taken off. A route among its own wires took over 25 minutes a pass here, against 4 in geometry.
     - medium
     - The fill cells come off before the route and go back in A0's places, and on DRT-1231 the stage takes the wires off the nets on the pins that the router names, gives them guides and routes again; that did not converge on the slice (run R37). The stage now keeps only A0's clock wires and routes every signal net again (``ECO_ROUTE_KEEP_WIRES = clock``), so the clock tree's latencies stay as A0's (run R38).
     - The B1 slice's route log and its sign-off.
   * - D8
     - The top's routed-wire repair (9 hold buffers, 134 nets changed) routed among its own wires left 388 and then 306 markers, all M1 and M2 spacing, after 50 minutes, and stopped on DRT-1231.
     - medium
     - The top routes every signal net again after its repair (``ROUTE_ECO_REROUTE = all``), as its own detailed route did clean in 63 minutes; the partitions keep the route of the changed nets alone.
     - The top's router markers and sign-off's routing check (run R37).
   * - D9
     - After D2, sign-off's LVS at the top still stopped on ``opu_geometry is not drawn as in its library``: the top's DEF and geometry's layout each hold a via cell ``VIA_VIA23_1_2_36_36``, drawn differently, and the merged top drew geometry with the top's.
     - high
     - The stream compares each incoming cell with one already drawn under its name; the level's own via cell takes the level's name as a prefix, and any other clash stops the stream.
     - Sign-off's LVS check at the top.
   * - D10
     - With leaf clusters bounded (D4), one spare flop's clock pin in the south strip, ``spare_south_16_0_6/CLK``, saw 67.6 ps of slew at TT against 60 (run R37).
     - low
     - After the tree is built, each spare flop whose leaf buffer stands further away than another leaf buffer of its clock (none below a clock gate) moves to that leaf: 58 spare flops at the top (run R38).
     - Sign-off's clocks check at the top.
   * - D11
     - The top misses hold on ``m_feat_tready`` into the lanes' registered ready: its capture registers in the north strip above slices 0 and 1 are clocked 66 to 81 ps after the port's mean, and the ready net's delay moves by up to 20 ps from one route to the next. The routed repair met its 5 ps margin on R37's first route, and the full route after the repair left -8.5 ps at FF (sign-off).
     - medium
     - Global route repairs hold again while its incremental route leaves hold missed (``ROUTE_REPAIR = 3`` at the top); the routed repair aims 15 ps above the point where it starts (``ROUTE_ECO_HOLD_TARGET``), and the full route after it keeps the clock nets' wires (run R38).
     - Sign-off's slack check at the top and flat timing.
   * - D12
     - Sign-off's DRC at the top found 469 markers of M4.W.2 (M4 at most 480 nm tall) in 185 of its 924 windows, at (1.57, 59.33) um and every 5.4 um: the strips' via stacks from M3 to M6 take M4 and M5 pads as tall as the 576 nm M6 straps (run R37).
     - medium
     - The strips' M3 to M6 stacks take at most 8 rows of cuts (``GRID_CONNECTIONS``), which gives M4 pads 452 nm tall (run R38).
     - Sign-off's DRC check at the top.
   * - D13
     - With hold repaired to +15 ps after the route (D11), the top misses setup by 2.9 ps at SS at 6 endpoints (sign-off; -25.8 ps in flat timing): ``m_feat_tready`` through lane 1's ready logic into its output data registers ``m_feat_tdata[66]`` to ``[82]``. Each path carries two hold buffers (about 116 ps at SS) that hold repair put on those registers' inputs, and an AO21x1 that drives 12 loads at 176 ps of slew. The flow's final report read +5.9 ps against sign-off's -2.9 ps, so the routed repair's 5 ps setup margin did not start a setup repair (run R38).
     - medium
     - A stage after fill swaps cells to faster flavours of the same size and pins, so that no wire moves (``flow/swap.tcl``, ``FINAL_VT_SWAP_THROUGH``): the AO21 and the gates and buffers on those paths under 45 ps to SLVT and their RVT hold buffers to LVT, and the same on lane 0's paths, which B1's full signal route left 1.1 ps short: 127 cells listed by ``flow/vt_swap_list.tcl``. In the flow's extracted timing of A0, setup through the two AO21s goes from +5.9 to +59.6 ps and hold at FF from +31.2 to +25.9 ps (run R38). Flat timing then misses by 6.8 ps at SS on two voxel inputs into lane 1 (``s_vox_tdata[111]`` and ``[89]``), since its port budgets count from the mean arrival of every register of the flat netlist, partitions' included, 23 ps later at SS than sign-off's (740.7 against 717.8 ps). Those paths are mostly RVT hold buffers with 93 ps of hold slack at FF, so the list goes on from the voxel inputs under 45 ps in the same way: 23 more cells, 150 in all. Sign-off's setup at the top then reads +37.2 ps and flat timing's +14.3 ps, and hold is unchanged (run R39). For the next full build: a setup margin for the routed repair that covers the flow's 9 ps of optimism against sign-off and flat timing's later mean.
     - Sign-off's slack check at the top and flat timing.
   * - D14
     - The top's stages and routes in run R38 ran at 8 threads and B1's slice route at 6, against make's defaults of 4 and 7. A router's result depends on its thread count, and the top's swap list names cells that its repairs made (``hold4065`` among them), so a clean ``make signoff`` at the defaults would not reproduce the signed-off top, and its swap stage would stop on a missing instance.
     - high
     - The level settings name the counts: 8 for every stage of the top (``flow/opu_top.mk``) and 6 for B1's slice route (``B1_ROUTE_THREADS``).
     - The clean ``make signoff``.
   * - D15
     - B1's route stage on the swapped top stopped after its route, since the fill cells that it placed again differed from A0's: the filler placer gives each fill cell its neighbours' flavour, and 1,157 of A0's fill cells kept the flavour of the cells before the swaps (run R39). B1's fill would otherwise differ from A0's below M1.
     - high
     - The swap stage places the fill cells again after its swaps, in the same places (``flow/swap.tcl``).
     - B1's route stage, which requires A0's fill, and the B1 layer check.
   * - D16
     - The clean-build trial's top clock tree stage, from a placed database byte for byte the same as the signed-off top's, with the same scripts and 8 threads, mirrored 7,780 cells where the signed-off run mirrored 7,779; every other line of the two logs is the same (run R39). Every later stage of the top then differs, so the committed swap list may name cells that the clean build does not make, and sign-off's record item compares the top's figures with the recorded ones within 2%. Two runs of the stage side by side on one input at 8 threads, with the placement written out after each step, were the same up to and after the last detailed placement, and differed after mirroring in three cells only: spare flops of one chain (``spare_cluster_1_9_6`` among them), whose tied inputs give both orientations the same wire length (run R40).
     - high
     - At the top the spare cells are held out of mirroring (``CTS_MIRROR_SPARES = 0``) and keep the orientation that legalisation gave them: three runs of the stage side by side then wrote the same database byte for byte, with 7,365 cells mirrored. The partitions keep mirroring their spares, which gave the same result in every build of them. The swap stage finds its list on each build's own routed wires (``flow/vt_swap_list.tcl``), so that no committed file names cells that the repairs made; on run R39's database it found the same 150 swaps as the list that it replaces. Not closed: in the clean ``make signoff`` of run R40 the changed stage, on the same placed database and with a log equal line for line up to the mirroring, mirrored 7,366 cells where the three test runs mirrored 7,365: one pad of the clock trunk (``clk_trunk_top_u_slice0_west_registers_pad6``, MY against R0), whose chain of equal pads gives another tie. Mirroring still breaks ties differently from run to run, so a rebuilt top is not the same byte for byte; the flow no longer depends on it (the swap list), and sign-off's record item holds a rebuilt top's figures within 2% of the recorded ones. A stage that repeats would need mirroring without ties, or none (mirroring shortens the top's wires by 1.7%).
     - The clean ``make signoff`` (run R40).
   * - D17
     - In the clean release run (run R40) the rebuilt top signed off (setup +23.4 ps), but flat timing missed func setup at SS by less than 0.05 ps from ``m_feat_tready`` to ``m_feat_tdata[27]_reg/D`` in lane 0. The path is SLVT after 186 swaps; ``place888`` (BUFx10) drives 63 loads at 59 ps of slew, and the OAI21 behind it takes 83.8 ps. Flat timing counts the port's budget from the flat netlist's mean register arrival (747.7 ps at SS), and the capture register is clocked at 610.2 ps; the top's clock skew was 77.2 ps against run R39's 60.4 ps, so the path's margin in flat timing moves with each rebuild of the tree (D16).
     - medium
     - On run R40's routed top, the flow's own timing put the port's reference at 698.9 ps, 48.8 ps before flat timing's, and gave the path +17.8 ps before the swap stage. A setup margin for the routed repair could not be tried: the repair stopped on a net to a partition's pins when it built that net's tree from the global routes (RSZ-0074), with or without buffering, and with estimates from placement instead its cell swap crashed the router's callback. The repair stage now splits wide nets first (``flow/split_loads.tcl``; at the top ``ROUTE_ECO_SPLIT_FANOUT = 8`` on setup paths under 60 ps): each net with more than 8 loads on such a path is cut by position into groups of at most 8, each behind a BUFx6f at its centre. On run R40's routed top this split 8 nets with 32 buffers (``place888``'s 63 loads among them), and the flow's worst setup before any swap went from +17.8 to +41.3 ps (lane 0's path to +59.6 ps), new wires estimated from their placement; hold did not move. The nets are found by timing, not by name.
     - Flat timing at SS on the top rebuilt from its repair stage (run R41), and sign-off's slack check.
   * - D18
     - The hold mending after the clock tree and global route repairs (``mend_hold`` in ``flow/clock.tcl``) asks for the paths under its margin in seconds (``CTS_HOLD_MARGIN`` times 1e-12), while the constraints set the commands' time unit to ps, so it mends only the pins whose hold slack is below about 0 ps, not those under the margin. The load splitting of D17 asked the same way at first and found no path.
     - low
     - None in A0: the fix changes every level's clock tree stage, and the routed repair and sign-off judge hold on the extracted wires. ``flow/split_loads.tcl`` converts with ``sta::time_sta_ui``.
     - Sign-off's hold check at every level.
   * - D19
     - When the swap stage began finding its list on each build's own wires (D16), its stamp and list session took the repair stage's SPEF, which B1 does not make, since B1 starts from A0's final database and has no repair stage. Run R40's B1 top never reached the stage; in run R41 B1's top stopped there after its route, with no marker.
     - medium
     - B1's swap stage applies A0's list (``SWAP_LIST_SOURCE`` in the Makefile), which finds every cell swapped already and leaves B1's routed database as it is, as in run R39.
     - B1's top in run R41 and the B1 layer check.
   * - D20
     - B1's top built from run R41's A0 top failed sign-off's clocks check: 65.3 ps of clock-pin slew at TT at ``u_credit_return.done_stage1[3]_reg/CLK``, 1 of 5,614 pins, against the limit of 60 ps. A0's top has 58.0 ps at the same pin, which is A0's worst, and run R39's B1 top had 58.6 ps. B1's route keeps A0's clock wires but routes every signal net again (D7), so the wires beside that leaf change and load it: the leaf net (``clknet_3_5__leaf_clk_trunk_top_u_slice2_north_registers_clk``, 10 clock pins) has 17.25 fF in B1's extracted wires against 16.37 fF in A0's, with 86 coupling entries against 84.
     - medium
     - The tree builder had hung the failing register on a leaf buffer 95.8 um to its west, beyond the widest leaf cluster (40 um), while the leaf's eight other registers lie within 20.1 um of it. After the trees are built, every register of the core clock more than 45 um from its leaf buffer (``CTS_SINK_REACH``) moves to the nearest ungated leaf buffer of that clock, as the spare flops already did (D10). On run R43's placed top this moved 4 registers (55 to 96 um from their leaf buffers, 22 to 40 um after), and the worst clock-pin slew estimated from placement at SS went from 74.2 to 63.7 ps. B1's top built from run R44's A0, with this stage, passes sign-off's clocks check with at most 52.8 ps of clock-pin slew at TT (its sign-off fails only the record item, whose setup figure dates from run R39).
     - Sign-off's clocks check on B1's top.
   * - D21
     - The top rebuilt in run R43 misses hold at one endpoint in sign-off: -8.1 ps at SS, -4.1 ps at TT and -6.1 ps at FF from ``m_feat_tready`` to ``u_output_merge.gen_lane[3].u_lane.ready_q_reg/D`` (flat timing: -3.6 ps at FF). It is finding D11's path: the register is clocked 64.1 ps after the port's reference at FF. The routed repair started from -12.3 ps, inserted 477 hold buffers (run R41: 104) and aimed 15 ps above its start, and the full signal route after it left the path at -13.5 ps in the flow's timing. The repair gives up on that endpoint when run again on the routed top (RSZ-0064).
     - medium
     - After its hold repair, the top's repair stage puts a delay cell (``HB2xp67_ASAP7_75t_R``) at the pin of each endpoint that the repair leaves under 10 ps and whose setup slack exceeds 150 ps, before the full signal route (``ROUTE_ECO_MEND_*``). The repair had given up on this endpoint because it places its cells at the driver of the 214 um ready net, and every other endpoint came within 1 ps of its target. Swapping the threshold voltage of the ready input's buffers, or moving the capture clock earlier, moved setup and hold together on a window of about 45 ps, so neither served. The delay cell changes the ready net, which the incremental global route then took on a slower route: the first build (run R44) left lane 3's output data registers 16.5 ps short of setup. So the stage now repairs setup again after the delay cells, keeping every buffer, and the swap stage takes lane 3's ready AO21 with lanes 0 and 1. Run R44's top: the flow's hold +7.4 ps at FF and setup +45.6 ps at SS, and lane 3's registered ready at hold +56.4 ps; flat timing func hold +1.9 ps, setup +22.8 ps.
     - Sign-off's slack check at the top and flat timing's hold at FF.
