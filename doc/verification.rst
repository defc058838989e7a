Uzhhorod-OPU verification
=========================

The block is verified against the Uzhhorod-OPU interface at its ports. A Python reference model implements the specification and writes the expected streams of every test case, and a self-checking testbench of ``opu_top`` replays the cases and checks every beat, every register access and every reset outcome. The partitions are tested where they stand, through the bench's instances ``dut.u_slice0`` to ``dut.u_slice3`` and ``dut.u_geometry``.

Reference model
---------------

The model (``model/``) sorts, segments and pools a tile exactly as the specification says, and it writes the vectors in ``tests/cases`` with fixed seeds (``python3 -m model.cases --out tests/cases``). Its tests (``tests/test_model.py``) check the stable radix sort against a plain stable sort, the segmenter against a brute-force definition of the parents, its one command per distinct code, the committed vectors against a fresh generation, and two proofs.

* The rounded mean with R(n) = ceil(2^14 / n) is exact for rounding to nearest with ties away from zero and for rounding toward zero, over all 9,188 pairs of count and reachable sum. Reciprocals of 14 bits rounded to nearest fail toward zero 255 times, all with three children.
* The command queue must hold 256 entries. A search over tiles under 700 parents, of distinct codes and with duplicate codes, with the slices' level queues, merge order and mean-unit booking as built, finds tiles of 699 parents whose period reaches exactly 2,300 cycles at that depth, one with 6 duplicate keys and one without.

Testbench runs
--------------

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. All twelve together take about 45 s under Verilator, building included.

================================  ================================================================================
Run                               What it checks
================================  ================================================================================
``+test=workload``                The sustained case with both sinks ready: 10 tiles of 512 voxels under 700 parents, which are the dense-then-sparse and sparse-then-dense tiles, two copies of a tile of 212 codes in 699 parents followed by 300 duplicates, and six street scenes. Prints ``FIGURE tile_cycles``, the largest interval between the first accepted voxels of consecutive tiles.
``+test=cases`` (2 seeds)         Every case (sustained, random, oversize, duplicates, shapes, modes) with random voxel gaps and sink stalls, DROP_COUNT and VOXEL_COUNT.
``+test=stall`` (2 seeds)         Long stalls on both sinks across tile ends, ``m_geo_tready`` low for a whole tile, ``m_feat_tready`` low for 200 cycles over two one-voxel tiles, a one-voxel tile after a full one, short tiles back to back, both sinks held low.
``+test=registers`` (2 seeds)     Reset values of all 64 addresses, access types, walking ones, POOL_MODE written around a tile start and within a tile, counter and STATUS reads while tiles flow, requests during a core reset, reads with both sinks stalled.
``+test=reset`` (3 seeds)         Each reset alone and both together at their minimum lengths in mid-traffic, with a register access and a voxel in the first cycle after the reset, and the outputs during and after the reset.
``+test=sweep`` (2 seeds)         Each reset and both together placed in every ``csr_clk`` cycle of a write and of a read, a core reset during an acknowledged write with ``csr_req`` held, followed by a new address and data, and a write and a read whose ``csr_req`` stays high through a register port reset that starts before or after ``csr_ack`` rises. The held write must not be performed again after the release.
================================  ================================================================================

AXI stability on both outputs and the pairing of the k-th parent of a level with its k-th table entry are checked in every cycle of every run. Parents of different levels are compared per level, because the interface leaves their interleaving to the block.

Results
-------

The figures below come from ``signoff run --only lock,design,bench,mutants,coverage`` at commit 707a19c.

=================  ========  ============  ==============  ================  ===================
Level              Bench     Lines         Branches        Mutants caught    Control mutants
=================  ========  ============  ==============  ================  ===================
``opu_top``        12 of 12  99.8%         99.5%           30 of 30          19 of 20
``opu_slice``      12 of 12  100%          100%            28 of 30          18 of 20
``opu_geometry``   12 of 12  99.5%         99.5%           29 of 30          20 of 20
=================  ========  ============  ==============  ================  ===================

The workload measures 2,297 cycles a tile against the specification's 2,300. A tile that holds key buffer B too long lengthens the interval that starts two tiles after it, so the two copies with duplicates stand ahead of the street scenes, and those intervals are 2,121 cycles.

Surviving mutants
-----------------

Every surviving mutant was examined. None of them changes a port of ``opu_top`` for any input sequence that the interface allows, so no better test can catch them. They stay listed here.

=========  ======================================================================  ===============================================================
Level      Mutant                                                                  Why no port shows it
=========  ======================================================================  ===============================================================
slice      ``u_product_rows.step1[90]`` inverted in a mean unit                     The bit is always 0 and adds 4 to the product. Over every count and reachable sum, p + 4 never crosses a multiple of 2^13, so the mean never changes (checked exhaustively).
slice      bit 10 of the mean-unit booking stuck at 1                               It delays some commands by a few cycles. Only the tile period shows it, which stays under 2,300 cycles.
slice      the parent level register loads without a send                          The top reads ``par_level`` only with ``par_valid``.
slice      ``fill_valid_q`` reset to 1                                             One write into a gather buffer during reset, to an entry that every tile writes before it reads it.
geometry   chip enable of one level-table bank stuck at 1                          The bank is also written when its neighbour is, but every entry that a tile reads was written by that tile after the stray write.
top        chip enable of one gather-buffer bank stuck at 1                        Same as above, for a gather buffer.
=========  ======================================================================  ===============================================================

Gate-level runs
---------------

Sign-off runs the bench on each level's synthesized and final netlists from three random starts and from all ones, with the other levels as RTL. The RTL's internal assertions wait for their own level's reset (see Internal assertions below), since from random starts they would fire in the first cycles, before the reset has passed the top's distribution registers. All twelve runs pass on the synthesized netlists of every level and on the slice's routed netlist, from every start. The four-state Icarus run (``make check-fourstate``) also finds no unknown control output after reset on the RTL and on the synthesized netlists.

Internal assertions
-------------------

Fourteen RTL files check rules of their own, which the ports show late or not at all.

=============================  ===========================================================================
File                           What its assertions check
=============================  ===========================================================================
``opu_geo_sort``               Keys arrive only in the load phase and never with a read in flight, and no key
                               buffer is read and written in the same cycle.
``opu_geo_command_queue``      No command enters the full queue, no tile's settings enter their full queue,
                               and no command credit returns while every credit is held.
``opu_geo_drain``              The reservation keeps the three-entry buffer from overflowing.
``opu_slice``                  No gather buffer is filled and read in the same cycle, a tile end ends the runs
                               of every level, and a run end at a level comes with one at every level below.
``opu_slice_command_fifo``     No command is stored while the rows are full.
``opu_slice_cascade``          At most one level closes a run in a cycle, because the levels share the mean
                               units.
``opu_slice_queue``            No result enters a full level queue, and none leaves an empty one.
``opu_slice_merge``            No parent credit returns while every credit is held.
``opu_top_input_stage``        No voxel enters the full skid buffer, no load credit arrives while one is held,
                               and no tile end arrives for a free gather buffer.
``opu_top_credit_return``      The four slices return command credits and tile ends in the same cycle.
``opu_top_output_lane``        The output valid equals the one rebuilt from registered state, and no parent
                               enters the full FIFO.
``opu_top_output_merge``       The slices send valid, level and last in lockstep, and the four data lanes
                               agree with the control lane on valid, taken beats and credits.
``opu_top_geo_output``         No entry enters the full two-entry buffer.
``opu_top_registers``          The counts of pending tiles never wrap.
=============================  ===========================================================================

Each file holds its checks until its own reset has been high for 15 cycles, and after that it skips them only while that reset is high. Gate-level runs start every register at random and the four-state run at X, and the reset distribution stages hold junk for the first few cycles, so a flag or counter made of registers could start armed. The count of reset cycles is therefore a SystemVerilog queue, which starts empty in Verilator and in Icarus.

Synthesis reads the RTL with ``read_slang --ignore-assertions``, which drops each assertion together with its action but elaborates everything else. A register that feeds only a check, or a new ``always_ff`` block that holds nothing but an assertion, is removed again, yet the mapped netlist still changes (20,744 cells instead of 20,681 in the slice with such registers). The checks and the updates of the queue therefore sit inside an existing ``always_ff`` block of each file, the queue changes only in the action of an assertion that always passes, and the output merge reads the lanes' open outputs by hierarchical name. The synthesized netlists of all three levels are the same, byte for byte, with and without the checks.

With the checks, the twelve runs pass at RTL for every level, and on the synthesized and final netlists of every level from all four starts. The four-state run reports no assertion on the RTL.

The patch ``tests/cases/assertions/load_credit_at_reset.patch`` plants a fault that only a check can see. The sort leaves reset with its load credit raised, so the input stage receives a second load credit in the first cycle after every core reset, while it still holds the credit that the reset gives it. The input stage keeps a single credit flag, so no port changes.

=============================================  ===========================================================
Bench on the RTL with the fault                Result
=============================================  ===========================================================
With the checks                                12 of 12 runs fail, each on the credit check of
                                               ``opu_top_input_stage`` in the first cycle after the reset
With the input stage's credit check removed    12 of 12 runs pass
=============================================  ===========================================================

In the four-state run, the same check fires once on the faulty RTL, at the end of the first reset.

Project checks
--------------

Sign-off does not measure a few targets, and the project's own scripts cover them. Each fails when it can't run, and each has a self-test in ``make own-checks-selftest`` that plants a fault and expects the failure.

==========================  ==================================================================  ===============================================
Check                       What it does                                                        Self-test
==========================  ==================================================================  ===============================================
``make check-fourstate``    Icarus run of the RTL, the synthesized and the final netlists with  RTL with one reset removed must show an
                            X on every register at start; no control output may be unknown      unknown ``m_geo_tvalid``
                            after reset
``make check-slvt-share``   counts SLVT cells of each level's newest database (at most 32%)     a netlist over the limit
``make check-flat-timing``  reads every level's final netlist and SPEF into one ``sta``          geometry's SPEF with one net in fifty removed
                            session and times setup at SS and hold at SS and FF in both modes;
                            ``make check-flat-timing-b1`` does the same with B1's slice and top
``make check-scan-shift``   shifts random patterns through every chain of the top's final       a broken chain and a flop held in capture
                            netlist with the partitions' netlists linked
``make check-layout``       partition sizes against the floorplan table, the top's outline      a database with deleted spares, a widened
                            and channels, utilization, spare share and the spares in every      channel, a row in a channel, a changed die and
                            25 um square                                                        extra cells
``make check-floorplan``    settings, macros, keep-outs, pin sides and scan flops against the   a turned macro, a lifted stack, a moved pin, a
                            specification on the placed database (in CI)                        cell in a keep-out and a plain flop
==========================  ==================================================================  ===============================================

The constraints set no slew limit on clock paths (``set_max_transition -clock_path``), so no own clock slew script is needed. Sign-off's clock check measures the clock-pin slew against 60 ps at TT.

Results on the final databases of runs R28, R29 and R32: the four-state run passes on the RTL, the synthesized netlists and the final netlists, and the SLVT share is 2.9% in the slice, 4.7% in geometry and 0.9% in the top. The layout check passes sizes, spare share, chains and squares at both partitions but fails utilization (55.17% against 53%, 55.19% against 52%), and at the top it passes the outline and the channels but fails the spare share (1.76%) and two squares. Flat timing fails (func setup -1,343 ps at SS, hold -258 ps at FF in both modes) on the top's congested route. The scan shift passes all eight chains of the top's final netlist with the partitions' final netlists linked (3,882 flops in each slice's chain, 3,056 and 3,057 in geometry's, 5,476 and 114 in the top's); it is a zero-delay simulation of the shift, and shift timing is sign-off's shift mode. The self-tests of the layout check were run by hand on both partitions' final databases, and each planted fault was reported.

Not covered
-----------

The bench does not exercise the scan ports or test mode, counter wrap at 2^32, or the B1 rounding. It does not check whether a repeated write after a core reset was performed once or twice, because every write is idempotent. It checks the gather buffer flags only outside the window that the interface leaves open around each tile's start and end. ``m_geo_tready`` held low alone is exercised, but its effect on ``s_vox_tready`` is not asserted.

Revision B1 bench
-----------------

The B1 sources are the frozen sources with the patches in ``eco/`` applied to a copy. ``make b1-tree`` copies ``rtl``, ``tb``, ``model``, ``tests``, ``designs``, ``constraints`` and ``signoff`` to ``build/b1/tree``, applies ``eco/b1_rtl.patch`` and ``eco/b1_bench.patch``, and stops if a hunk does not match its context exactly. It then writes the B1 vectors there with the model's level-1 round toward zero (``--toward-zero-levels 1``, the default in the tree). ``make b1-test`` runs the model's tests in the tree and sign-off's design and bench checks on the B1 RTL, as ``build/b1/tree/designs/opu_top_b1.json`` describes it. It takes about 90 s.

The B1 bench keeps the twelve runs of A0, and every run checks B1's behaviour. Parents are compared with the B1 vectors, and every STATUS read checks OVERSIZE against a model at the ports: a drop sets the bit, a write of 1 clears it when its ``csr_ack`` rises, and a clearing write that met a drop leaves either value until the next read shows which. Two directed sequences join existing runs, so the count stays at twelve.

======================  =======================================================================================
Sequence                Contents
======================  =======================================================================================
``rounding`` case       In ``+test=cases``, or alone with ``+test=rounding``. One tile of 177 voxels in 36
                        level-1 parents of 2 to 8 children, under POOL_MODE 15, 1 and 14. Every channel of
                        every level-1 parent has a sum whose mean rounds one way to nearest and another toward
                        zero, among them exact halves (-1.5 to -1, 2.5 to 2, -127.5 to -127, 126.5 to 126) and
                        other fractions of both signs. Under POOL_MODE 15 and 14 the means above level 1 round
                        differently under the two rules in every slice, so they show a change that reaches the
                        higher levels.
OVERSIZE sequence       At the end of ``+test=registers``, or alone with ``+test=oversize``. A write of 1
                        clears the bit, a tile of 513 voxels sets it, and two later tiles, a write of 0 to bit 8
                        with 1 in every other bit, a write of 0 and a register port reset leave it set. A write
                        of 1 clears it, a tile of exactly 512 voxels leaves it clear, and a core reset clears
                        it. Then three bursts of dropped voxels end one cycle before, in and one cycle after the
                        cycle in which a clearing write takes effect. Last, a clearing write is held through a
                        register port reset that starts before or after ``csr_ack`` rises, with drops inside the
                        reset, and the bit must read 1 afterwards.
======================  =======================================================================================

The bench finds that cycle at the ports. During each burst it reads DROP_COUNT, and the first drop that the read misses is the one that reaches the core in the cycle of the access. Its distance from ``csr_req`` places the last drop of the burst for a clearing write that follows. Both accesses start from a ``csr_clk`` edge between 0.2 and 0.8 of a ``clk`` period after a ``clk`` edge, so that they meet the core after the same number of cycles although the two clocks drift. The method rests on OVERSIZE and DROP_COUNT taking a drop in the same cycle, as the interface states for B1.

The directed runs were also made on their own (``+test=rounding`` with seeds 1 and 2, ``+test=oversize`` with seeds 5 and 11), on the A0 RTL and on the B1 RTL, with the B1 bench.

===========================================  ==============================  ==============================
Check                                        A0 RTL                          B1 RTL
===========================================  ==============================  ==============================
The twelve runs                              12 fail                         12 pass, 2,297 cycles a tile
``rounding``, POOL_MODE 15 and 1             fail, both seeds                pass
``rounding``, POOL_MODE 14                   pass (level 1 takes the max)    pass
OVERSIZE steps that must read 1 (7 of 11)    fail, both seeds                pass
OVERSIZE steps that must read 0 (4 of 11)    pass                            pass
Last drop one cycle before the clear         pass                            pass
Last drop in and one cycle after the clear   fail, both seeds                pass
===========================================  ==============================  ==============================

The A0 bench still passes its twelve runs on the A0 RTL. Two altered B1 designs show that the directed checks find the faults that they are meant for. With a clear that wins over a drop in the same cycle, only the burst that ends in the cycle of the clear fails, in both seeds. With every level rounding toward zero, the POOL_MODE 15 and 14 tiles fail at level 2. On the B1 RTL, coverage reaches 99.8% of lines and 99.5% of branches, and the bench catches 30 of 30 mutants and 18 of 20 control mutants; the two survivors are a gather-buffer bank's chip enable stuck at 1, as in the table of surviving mutants, and ``~head_drop`` stuck at 1 in a slice, which adds a gather read for a dropped key whose data nothing uses. The model's tests pass in the tree (13 of 13), among them one that checks the contents of the rounding case, and ``test_level1_rounding_option`` checks the model's level-1 option over every count from 1 to 8 and every reachable sum under both roundings, with the higher levels still rounding to nearest.

Gate-level runs of the B1 bench need the B1 netlists from the ECO stages and have not been made.
