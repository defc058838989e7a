R40: the clean make signoff for release, and the top's clock tree stage
======================================================================

``make signoff SIGNOFF_FLAGS=--release`` started at 23:59 on commit e8b72d8 in a fresh clone, with ``build``
linked to an empty folder, at the thread counts that the level settings pin (the top at 8, make's default
of 4 and 7 elsewhere, B1's slice route at 6) and ``signoff run -j 4 --release`` for each level. The run was
not stopped or changed while it ran. The sign-off runs compare their figures with ``runs/signoff.csv`` as
committed (a release run cannot record).

The top's clock tree stage
--------------------------

Run R39 found that the top's clock tree stage does not repeat (finding D16). The stage ran twice side by side
on run R39's placed top (``build/opu_top/3_3_stitch.odb``) at 8 threads, from a copy of ``flow/cts.tcl`` that
wrote every instance's master, place and orientation and every net's pins after each step: after reading,
after the trunk and trees, after the pads, after the chains' reordering, after timing repair, after the
fences, after the last detailed placement and after mirroring. The two runs were the same at every step up to
and including the detailed placement. After mirroring (7,779 and 7,778 cells) they differed in three cells:
the spare flops ``spare_cluster_1_9_6``, ``spare_cluster_1_13_6`` and ``spare_cluster_1_19_6``, each R180 in
one run and MX in the other. Their data inputs are tied, and they share their scan-enable net and scan chain,
so both orientations give the same wire length and the step breaks the tie differently from run to run.

At the top the spare cells are now held as FIRM through the mirroring step and placed again after it
(``CTS_MIRROR_SPARES = 0``), so they keep the orientation that legalisation gave them. Three runs of the
changed stage side by side on the same input at 8 threads (24 threads on 15 cores) wrote the same
``4_cts.odb`` byte for byte, with 856 spare cells held and 7,365 cells mirrored; the spares' places and
orientations equal those after the last detailed placement. The partitions keep mirroring their spares
(``CTS_MIRROR_SPARES = 1``): their stage gave 9,410 and 7,241 mirrored cells in every build that was
compared (runs R35 and R39 and this one).

The swap list from the build
----------------------------

The swap stage found its list in a committed file whose names (``hold4065`` among them) come from the
top's hold repairs, so any change of the top's routed database could leave the file naming cells that the
build does not make. The stage now finds the list itself, on the build's filled database and the wires that
the repair stage extracted (``5_2_eco.spef``), with the pins, inputs and slack bounds in the level settings
(``FINAL_VT_SWAP_THROUGH``, ``FINAL_VT_SWAP_FROM`` and their ``_SLACK_PS``), and then applies it. Run on run
R39's filled top, it listed the same 150 swaps as the committed file, which was then removed; its before and
after figures were those of run R39 (through the AO21s: worst setup at SS +5.9 ps before and +59.6 ps after;
from the voxel inputs: +24.9 and +47.8 ps). The repair stage's SPEF holds the same parasitics as the final
stage's; only the swapped cells' names in its ``*I`` lines and the fill cells in its name map differ.

The partitions
--------------

============  ==========  ===============  ===============  ============================================
Level         Final       Detailed route   Sign-off ended   Verdict (``signoff run --release``)
============  ==========  ===============  ===============  ============================================
opu_geometry  01:45       44 min           02:20            SIGNOFF PASS, 29 passed: setup +27.5 ps,
                                                            hold +1.3 ps
opu_slice     02:23       1 h 55 min       03:08            SIGNOFF PASS, 29 passed: setup +135.2 ps,
                                                            hold +8.2 ps
============  ==========  ===============  ===============  ============================================

Both runs passed the lock item (the project's copy of the locked limits) and the record item (every figure
within 2% of ``runs/signoff.csv``). Each partition's final DEF and SPEF equal those of the signed-off
build line for line, apart from the SPEF's date; the databases differ in bytes that the DEF does not show.
The mutants check listed survivors that ``doc/verification.rst`` already explains (geometry: a level-table
bank's chip enable stuck at 1).

The top
-------

The top's synthesis, floorplan, grid, placement and scan stitching gave the same ``3_3_stitch.odb`` as the
signed-off build, byte for byte. Its clock tree stage held 856 spare cells out of mirroring and mirrored
7,366 cells, where the three test runs on that database had mirrored 7,365: the one difference is the clock
trunk pad ``clk_trunk_top_u_slice0_west_registers_pad6`` (MY here, R0 there), one of a chain of equal pads.
Every line of the two logs before the mirroring is the same. Mirroring therefore still breaks ties
differently from run to run (finding D16 stays open), and this top is not the signed-off one.

Global route with its repair ended at setup -4.1 ps and hold +10.0 ps (run R39's: -15.2 and -0.5 ps).
Detailed route ended with no marker after about 1 h 13 min at 8 threads, beside B1's slice route. The
routed-wire repair read setup +17.8 ps and hold -6.9 ps on the extracted wires, inserted 103 hold buffers
(3,247 nets changed) and routed every signal net again.

The final top
-------------

The swap stage found 186 swaps on this build's wires (150 in run R39): through the two AO21s, worst setup at
SS went from +17.4 to +44.5 ps in the flow's timing and worst hold at FF from +19.4 to +15.0 ps; the paths
from the voxel inputs had +64.6 ps before any swap. The final report read setup +44.5 ps and hold -0.4 ps
(TNS -0.9 ps) at FF, 21,964 cells, 3,492.1 um2 of cell area and 2.43% spares (run R39: +46.0 and +5.2 ps,
21,894 cells). The repair stage had aimed hold at +15 ps, and its own report after the full signal route
read setup +17.4 ps and hold -8.2 ps (run R39's: +5.9 and +5.2 ps): the route after the repair moved hold
by more than the target allows for (finding D11).

Own checks on this A0
---------------------

The SLVT share passed (slice 3.2%, geometry 5.5%, top 2.1%). Flat timing failed on func setup at SS: worst
slack -0.0 ps (negative by less than 0.05 ps) from ``m_feat_tready`` to ``m_feat_tdata[27]_reg/D`` in lane
0, with the port's budget counted from the flat netlist's mean register arrival (747.7 ps) and the capture
register clocked at 610.2 ps. The path is SLVT throughout: ``wire491`` (BUFx16f, 51.8 ps), the AO21
``_17603_`` (74.4 ps), ``place888`` (BUFx10 with 63 loads, 33.8 ps) and an OAI21 at 83.8 ps behind that
net's 59 ps slew. Func hold at FF passed (+1.9 ps), and shift setup and hold passed (+868.4 and +7.5 ps).
The top's clock tree here has 77.2 ps of skew against run R39's 60.4 ps. The fix is a structural one for
the next build (the ready net's fan-out to lane 0's 63 loads, or a setup margin for the routed repair that
covers flat timing's later port reference), and it is not made in this record.

The top's sign-off and the other own checks
------------------------------------------

``signoff run signoff/opu_top.toml --release`` on this top gave ``SIGNOFF PASS opu_top: 31 passed`` (the
lock, faults and record items among them): setup +23.4 ps at SS, hold +9.5 ps at FF, 3,430.1 um2 of cell
area, 142,233 um of wire and 163.5 mW, each within 2% of run R39's record (slacks within 2% of the period).
DRC ran on 185 of 924 windows. The scan shift passed all 8 chains, the four-state run passed its 3 runs,
and the layout check passed every level (the top: outline 5.04:1, channels 2.0 um, spares 2.43%). The
self-tests of the four-state run, the SLVT share, flat timing and the scan shift found their planted faults.

So in this one ``make signoff``, every A0 level and B1's slice gave SIGNOFF PASS with ``--release``, and
every own check passed except flat timing's func setup, which missed by less than 0.05 ps.

Not yet measured
----------------

When this record was written B1's top was being routed. B1's slice gave SIGNOFF PASS with
``--release`` (30 passed, the frozen and record items among them): setup +136.0 ps, hold +4.5 ps, as in run
R38. Since flat timing failed, this ``make signoff`` cannot end in a pass, and it takes longer than a
working session: B1's top sign-off cannot end within this one.
