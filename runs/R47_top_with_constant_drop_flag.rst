R47: the top with the constant drop flag, and every level of both revisions signed off
=========================================================================================

Run R47 builds the top again from RTL whose broadcast takes a constant 0 for the slices' drop flag, applies
B1's two changes to the new A0 slice and top, and signs off every level of both revisions. It ran from
commit dfe3e66 as ``make signoff SIGNOFF_FLAGS=--record`` in run R46's build folder on the same machine, so
the slice and geometry were not built again: their stage stamps matched, and their sign-off ran on run
R46's layouts. It took 2 hours 30 minutes on 15 cores.

The change
----------

Geometry sends one command per distinct code and ties ``cmd_drop`` to 0 (run R46). Its timing view then
gives the pin no arc, and the top's broadcast registers of the flag had no launching clock: sign-off's
constrained item found 4 unconstrained endpoints, ``u_broadcast.gen_slice[0..3].command_stage[5]_reg/D``.
The top's RTL now gives the broadcast a constant 0 for the flag in place of geometry's pin, and synthesis
removes those registers.

The swap stage names the ready input's AO21 gates by their synthesis names. In the new netlist lane 0's
gate is ``_17696_`` (it was ``_17695_``); lanes 1 and 3 keep ``_18581_`` and ``_18076_``. They were found
as before: the AO21 with ``m_feat_tready`` on its B input whose loads reach the lane's ``m_feat_tdata``
registers.

The top
-------

=========================================  ===============  ===============
The top, flow figures                       Run R46          Run R47
=========================================  ===============  ===============
Synthesized cells                           13,890           13,878
Mirrored cells in the clock tree stage      7,544            7,326
Setup at SS / hold at FF, global route      +0.8 / +2.5 ps   -3.0 / +9.4 ps
Routed, before the repair                   -2.7 / -4.3 ps   +32.4 / -9.4 ps
Hold buffers in the repair stage            824              460
Split buffers                               34               8
After the repair (extracted)                +42.3 / +12.7    +48.3 / +9.5 ps
Setup at SS, final (flow)                   +43.1 ps         +50.3 ps
Hold at FF, final (flow)                    +12.8 ps         +8.1 ps
Cells, cell area (um²)                      21,764, 3,482.1  21,685, 3,471.4
Clock skew (clk, flow)                      n/a              57.8 ps
Router markers                              0                0
=========================================  ===============  ===============

The detailed route took 22 minutes and the repair stage's full signal route 24 minutes, at 12 threads. The
swap stage found its three AO21s already SLVT and no other cell on the listed paths under 45 ps (the
slowest path through the AO21s had +64.5 ps at SS), so it swapped no cell.

Sign-off
--------

=============  ====================================  =======================================================
Level          Sign-off                              Figures
=============  ====================================  =======================================================
opu_slice      SIGNOFF PASS, 28 passed               setup +135.2 ps, hold +8.2 ps at FF (run R46's layout)
opu_geometry   SIGNOFF PASS, 28 passed               setup +99.4 ps, hold +0.8 ps at FF (run R46's layout)
opu_slice_b1   SIGNOFF PASS, 29 passed               setup +136.0 ps, hold +4.5 ps at FF
opu_top        SIGNOFF FAIL, 29 passed; then         setup +38.9 ps at SS, hold +8.1 ps at FF (+29.4 ps at
               SIGNOFF PASS, 30 passed               SS), clock skew 57.8 ps, IR drop 0.83%, 163.6 mW,
                                                     mutants 100% and 95% in control
opu_top_b1     SIGNOFF PASS, 30 passed               setup +45.3 ps at SS, hold +9.7 ps at FF (+26.0 ps at
                                                     SS), IR drop 0.83%, 163.5 mW
=============  ====================================  =======================================================

The top's first run failed its constrained item on the pending row alone::

    fail pending/endpoints/*: nothing fails under the pending row opu_top:constrained:endpoints/*: remove the row

Both rows of ``signoff/pending`` were then removed, before B1's top was judged, and a second run of the
top's sign-off with ``--record`` passed. The top's figures in ``runs/signoff.csv`` come from that run, and
B1's top's from the run in ``make signoff``. Power and IR drop rest on the SRAM macros' typical-only views
and are estimates.

Own checks
----------

Flat timing, with every partition's final netlist and extracted wires linked under the top:

==========  ========  ===========  ===========  ===========
Revision    Mode      Setup at SS  Hold at SS   Hold at FF
==========  ========  ===========  ===========  ===========
A0          func      +21.7 ps     +16.6 ps     +0.8 ps
A0          shift     +795.4 ps    +19.6 ps     +0.8 ps
B1          func      +28.4 ps     +14.9 ps     +0.8 ps
B1          shift     +793.7 ps    +19.6 ps     +0.8 ps
==========  ========  ===========  ===========  ===========

The other own checks on A0's final databases and netlists passed: the four-state run (RTL, synthesized and
final netlists), the SLVT share (slice 3.2%, geometry 5.5%, top 1.5%), the scan shift through all 8
chains, and the layout check at every level (the top: outline 5.04:1, channels 2.0 um, spare share 2.45%,
59 of 59 spare squares; the slice 51.17% and geometry 49.32% utilization). Each own check's self-test found
its planted fault. The B1 layer check passed both levels (only routing and via layers differ) and its
self-test passed. ``make handoff`` wrote the views of both revisions (13 views and a manifest each).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran at commit 2906f87 on the same build folder. No stage was built
again. Every sign-off run passed with the release bars, and each record item found the run's figures within
2% of ``runs/signoff.csv``:

=============  =========================================================
Level          ``--release`` sign-off
=============  =========================================================
opu_slice      SIGNOFF PASS, 29 passed
opu_geometry   SIGNOFF PASS, 29 passed
opu_slice_b1   SIGNOFF PASS, 30 passed
opu_top        SIGNOFF PASS, 31 passed (faults item included)
opu_top_b1     SIGNOFF PASS, 31 passed
=============  =========================================================

The own checks with their self-tests, flat timing on B1, the B1 layer check and the hand-off passed again,
and the run ended without a failed target. It took 1 hour 7 minutes, the top's DRC (35 minutes) and
mutants (31 minutes) the longest items. Not run: a build of every level from an empty folder on these
sources, since the partitions are run R46's builds.
