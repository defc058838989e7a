R48: every level of both revisions built from an empty build folder and signed off
=====================================================================================

Run R48 is ``make signoff SIGNOFF_FLAGS=--record`` in an empty build folder, from commit c0098fa on the same
machine (15 cores). A commit that changed only the interface, the integration notes and the README landed
while it ran; no build input changed. The one command built the slice, geometry, the top, B1's slice and
B1's top from RTL, signed off all five levels, ran the own checks with their self-tests, the B1 layer check
and the hand-off, and ended without a failed target. It took 3 hours 52 minutes: the partitions 62
minutes side by side, the top 75 minutes, and the sign-off runs, own checks and B1's top the rest.

The partitions
--------------

The slice and geometry came out byte for byte the same as run R46's builds: the same synthesized netlist,
final netlist and final DEF. Their sign-off figures equal run R47's (the slice +135.2 ps setup and +8.2 ps
hold, geometry +99.4 ps and +0.8 ps).

The top
-------

The top's synthesized netlist and scan chains equal run R47's. Its clock tree stage mirrored 7,327 cells,
one more than in run R47 (D16), and from there the layout differs slightly:

=========================================  ===============  ===============
The top, flow figures                       Run R47          Run R48
=========================================  ===============  ===============
Mirrored cells in the clock tree stage      7,326            7,327
Setup at SS / hold at FF, global route      -3.0 / +9.4 ps   -3.0 / +9.4 ps
Routed, before the repair                   +32.4 / -9.4 ps  +42.4 / -9.7 ps
Hold buffers in the repair stage            460              387
Split buffers                               8                8
After the repair (extracted)                +48.3 / +9.5 ps  +47.8 / +10.5 ps
Setup at SS, final (flow)                   +50.3 ps         +50.7 ps
Hold at FF, final (flow)                    +8.1 ps          +8.8 ps
Cells, cell area (um²)                      21,685, 3,471.4  21,664, 3,469.9
Clock skew (clk, flow)                      57.8 ps          57.4 ps
Router markers                              0                0
=========================================  ===============  ===============

The detailed route took 27 minutes at 12 threads. The swap stage found its three AO21s already SLVT and
swapped no cell. B1's top, from the new A0 top, ended the flow at +37.5 ps setup and +10.2 ps hold.

Sign-off
--------

=============  ======================  =========================================================================
Level          Sign-off                Figures
=============  ======================  =========================================================================
opu_slice      SIGNOFF PASS, 28 passed setup +135.2 ps, hold +8.2 ps at FF
opu_geometry   SIGNOFF PASS, 28 passed setup +99.4 ps, hold +0.8 ps at FF (+19.6 ps at SS)
opu_slice_b1   SIGNOFF PASS, 29 passed setup +136.0 ps, hold +4.5 ps at FF
opu_top        SIGNOFF PASS, 30 passed setup +39.9 ps at SS, into ``m_feat_tuser[0]_reg`` from ``m_feat_tready``;
                                       hold +8.8 ps at FF (+28.2 ps at SS); IR drop 0.83%, 163.6 mW; mutants
                                       100% and 95% in control; 0 DRC and router markers
opu_top_b1     SIGNOFF PASS, 30 passed setup +29.3 ps at SS, into ``m_feat_tdata[249]_reg`` from
                                       ``m_feat_tready``; hold +10.2 ps at FF (+27.4 ps at SS); IR drop 0.83%,
                                       163.5 mW
=============  ======================  =========================================================================

``--record`` wrote the figures to ``runs/signoff.csv``; only the two tops' figures changed. B1's top lost
16.0 ps of setup against run R47 on lane 3's ready path, which passes with +29.3 ps. Power and IR drop rest
on the SRAM macros' typical-only views and are estimates.

Own checks
----------

Flat timing, with every partition's final netlist and extracted wires linked under the top:

==========  ========  ===========  ===========  ===========
Revision    Mode      Setup at SS  Hold at SS   Hold at FF
==========  ========  ===========  ===========  ===========
A0          func      +25.8 ps     +16.6 ps     +0.8 ps
A0          shift     +794.2 ps    +19.6 ps     +0.8 ps
B1          func      +12.7 ps     +14.9 ps     +0.8 ps
B1          shift     +795.1 ps    +19.6 ps     +0.8 ps
==========  ========  ===========  ===========  ===========

B1's worst flat setup path is the one that binds its top's sign-off, ``m_feat_tready`` into
``m_feat_tdata[249]_reg``. The hold at FF is geometry's own scan path from ``g_row[37]`` to ``g_row[32]``
of the sort pointers, as in run R47.

The other own checks on A0's final databases and netlists passed: the four-state run (3 runs), the SLVT
share (slice 3.2%, geometry 5.5%, top 1.5%), the scan shift through all 8 chains, and the layout check at
every level (the top: outline 5.04:1, channels 2.0 um, spare share 2.45%, 59 of 59 spare squares; the
slice 51.17% and geometry 49.32% utilization). Each own check's self-test found its planted fault. The B1
layer check passed both levels (only routing and via layers differ) and its self-test passed. ``make
handoff`` wrote the 13 views and the manifest of each revision.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran at commit 0d01974 on the same build folder, beside CI. No stage
was built again. Every sign-off run passed with the release bars, and each record item found the run's
figures within 2% of ``runs/signoff.csv`` as run R48 recorded it:

=============  =========================================================
Level          ``--release`` sign-off
=============  =========================================================
opu_slice      SIGNOFF PASS, 29 passed
opu_geometry   SIGNOFF PASS, 29 passed
opu_slice_b1   SIGNOFF PASS, 30 passed
opu_top        SIGNOFF PASS, 31 passed (faults item included)
opu_top_b1     SIGNOFF PASS, 31 passed
=============  =========================================================

The own checks with their self-tests, flat timing on B1 and the B1 layer check passed again, the hand-off found its views up to date, and the run
ended without a failed target in 1 hour 29 minutes.
