Uzhhorod-OPU verification
=========================

The block is verified against the Uzhhorod-OPU interface at its ports. A Python reference model implements the specification and writes the expected streams of every test case, and a self-checking testbench of ``opu_top`` replays the cases and checks every beat, every register access and every reset outcome. The partitions are tested where they stand, through the bench's instances ``dut.u_slice0`` to ``dut.u_slice3`` and ``dut.u_geometry``.

Reference model
---------------

The model (``model/``) sorts, segments and pools a tile exactly as the specification says, and it writes the vectors in ``tests/cases`` with fixed seeds (``python3 -m model.cases --out tests/cases``). Its tests (``tests/test_model.py``) check the stable radix sort against a plain stable sort, the segmenter against a brute-force definition of the parents, the committed vectors against a fresh generation, and two proofs.

* The rounded mean with R(n) = ceil(2^14 / n) is exact for rounding to nearest with ties away from zero and for rounding toward zero, over all 9,188 pairs of count and reachable sum. Reciprocals of 14 bits rounded to nearest fail toward zero 255 times, all with three children.
* The command queue must hold 256 entries. A search over tiles under 700 parents, with the slices' level queues, merge order and mean-unit booking as built, finds a tile of 699 parents whose period reaches exactly 2,300 cycles at that depth.

Testbench runs
--------------

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. All twelve together take about 45 s under Verilator, building included.

================================  ================================================================================
Run                               What it checks
================================  ================================================================================
``+test=workload``                The sustained case (8 tiles of 512 voxels under 700 parents, including the dense-then-sparse and sparse-then-dense tiles) with both sinks ready. Prints ``FIGURE tile_cycles``.
``+test=cases`` (2 seeds)         Every case (sustained, random, oversize, duplicates, shapes, modes) with random voxel gaps and sink stalls, DROP_COUNT and VOXEL_COUNT.
``+test=stall`` (2 seeds)         Long stalls on both sinks across tile ends, ``m_geo_tready`` low for a whole tile, ``m_feat_tready`` low for 200 cycles over two one-voxel tiles, a one-voxel tile after a full one, short tiles back to back, both sinks held low.
``+test=registers`` (2 seeds)     Reset values of all 64 addresses, access types, walking ones, POOL_MODE written around a tile start and within a tile, counter and STATUS reads while tiles flow, requests during a core reset, reads with both sinks stalled.
``+test=reset`` (3 seeds)         Each reset alone and both together at their minimum lengths in mid-traffic, with a register access and a voxel in the first cycle after the reset, and the outputs during and after the reset.
``+test=sweep`` (2 seeds)         Each reset and both together placed in every ``csr_clk`` cycle of a write and of a read, and a core reset during an acknowledged write with ``csr_req`` held, followed by a new address and data.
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

The workload measures 2,297 cycles a tile against the specification's 2,300.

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

Sign-off runs the bench on each level's synthesized and final netlists from three random starts and from all ones, with the other levels as RTL. The RTL first carried internal assertions, and these fired from random starts in the first cycles, before the reset had passed the top's distribution registers, so every gate-level run failed. The RTL therefore has no internal assertions, and the testbench checks the same rules at the ports. On that RTL, all twelve runs pass on the synthesized netlists of every level and on the slice's routed netlist, from every start. The four-state Icarus run (``make check-fourstate``) also finds no unknown control output after reset on the RTL and on the synthesized netlists.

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
                            session and times setup at SS and hold at FF in both modes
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
