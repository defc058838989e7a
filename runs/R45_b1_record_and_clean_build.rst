R45: B1 top's record, and a make signoff from a clean checkout
==============================================================

Run R45 has two parts. The first wrote B1's top figures to the record and signed off B1's top with
``--release`` on run R44's layout. The second is one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout, with ``build/`` linked to an empty folder. This record gives what each part has shown so far.

B1's top: record and release
----------------------------

Both sign-off runs read run R44's build folder, in a clone of commit 4867ad6.

1. ``signoff run signoff/opu_top_b1.toml --record -j 14``, run after B1's row was taken out of
   ``signoff/pending``, gave ``SIGNOFF PASS opu_top_b1: 30 passed`` in 50 minutes and wrote B1's top
   figures to ``runs/signoff.csv``. That file and the empty ``signoff/pending`` are commit 131cdba.
2. ``signoff run signoff/opu_top_b1.toml --release -j 4``, at commit 131cdba, gave ``SIGNOFF PASS
   opu_top_b1: 31 passed`` in 1 h 48 min. The record item passed, as did the frozen, clocks, slack, LVS,
   DRC and level items.

=====================================  ==========================
B1's top, run R44's layout             ``--release`` (run R45)
=====================================  ==========================
Setup, func, SS                        +54.0 ps
Hold, func, SS / TT / FF               +2.8 / +4.0 / +6.0 ps
Clock-pin slew, worst                  52.8 ps
Port skew, worst                       35.2 ps
IR drop                                0.83%
Router markers, DRC items              0, 0
Cell area (top alone)                  3,427.8 um²
Power (estimate)                       163.5 mW
=====================================  ==========================

With this, every level of both revisions has SIGNOFF PASS with ``--release``: A0's slice, geometry and top,
B1's slice and B1's top (runs R44 and R45). These layouts still come from a build folder that was
restarted at the top's clock tree stage (run R43) and its repair stage (run R44).

The clean make signoff
----------------------

The command started at 06:04 in a fresh clone of commit 4867ad6, with ``build/`` linked to an empty
folder. Stages ran at the thread counts that the level settings pin. At 07:00, before any sign-off run
of the build had started, the clone was moved to commit 131cdba, which changes only ``runs/signoff.csv``
and ``signoff/pending``. No build stage reads either file, so no stage's inputs changed.

The partitions were built again from the RTL, with the repair-stage script of commits 767ebb3 and
324c543, which runs R43 and R44 did not run on them. Both partitions came out the same as run R43's.
Their final netlists have the same hashes, and their DEF and SPEF differ only in the date line:

=============  ================  ==============================  =================================
Level          Built             ``--release`` sign-off          Figures against the record
=============  ================  ==============================  =================================
opu_geometry   06:04 to 07:52    SIGNOFF PASS, 29 passed         equal: setup +27.5, hold +1.3 ps
opu_slice      06:04 to 08:31    SIGNOFF PASS, 29 passed         equal: setup +135.2, hold +8.2 ps
=============  ================  ==============================  =================================

The slice's detailed route took 2 h 03 min, beside geometry's and later beside the B1 top's sign-off
runs. Its repair stage found both margins met and changed no net. The top began at 08:31.

The top's stages ran from 08:31 to 11:14. Its clock tree stage mirrored 7,376 cells, against run R44's
7,375, with every other line of its log the same (finding D16), so the top differs slightly from run
R44's from that stage on. B1's slice, built from the clean slice, has the same final netlist, DEF and SPEF
as run R43's, and passed sign-off with ``--release`` (30 passed).

=========================================  ===============  ===============
The top, flow figures                       Run R44          Run R45 (clean)
=========================================  ===============  ===============
Mirrored cells in the clock tree stage      7,375            7,376
Setup at SS after detailed route            +15.1 ps         +15.2 ps
Hold at FF after detailed route             -12.3 ps         -13.1 ps
Split buffers                               34               34
Hold buffers                                477              361
Delay cells on endpoints of their own       1                1
Setup repair after them                     3 buffers        3 buffers
Detailed route / full signal route          1 h 11 / 1 h 18  1 h 03 / 1 h 05
Setup at SS, final (flow)                   +45.6 ps         +44.7 ps
Hold at FF, final (flow)                    +7.4 ps          +8.7 ps
Cells, cell area                            21,893, 3,489.8  21,883, 3,489.1
Spare squares in the flow's report          58 of 59         58 of 59
Router markers                              0                0
=========================================  ===============  ===============

The flow's report counts 58 of 59 spare squares on both tops. On run R44's top, the layout check, which
judges the spares, counted 59 of 59. On the clean top it runs among the own checks of this build and has
not reported yet.

The end of the clean make signoff
---------------------------------

The command ended with exit status 0 at 14:19, 8 h 15 min after it started, with nothing in
``build/signoff/failed``. Every sign-off run was made with ``--release``:

=============  ==========================================================================
Level          Clean ``make signoff`` (run R45)
=============  ==========================================================================
opu_slice      SIGNOFF PASS, 29 passed: setup +135.2 ps, hold +8.2 ps
opu_geometry   SIGNOFF PASS, 29 passed: setup +27.5 ps, hold +1.3 ps
opu_top        SIGNOFF PASS: setup +41.7 ps at SS, hold +9.0 ps at FF, clock-pin slew 49.0 ps,
               port skew 34.7 ps, IR drop 0.83%
opu_slice_b1   SIGNOFF PASS, 30 passed: setup +136.0 ps, hold +4.5 ps
opu_top_b1     SIGNOFF PASS: setup +54.0 ps at SS, hold +4.5 ps, clock-pin slew 52.1 ps,
               port skew 35.3 ps, IR drop 0.83%
=============  ==========================================================================

The own checks on the clean A0 passed: four-state (3 runs), SLVT share (3 inputs), flat timing (func
setup +23.2 ps at SS, hold +1.9 ps at FF; shift setup +868.2 ps, hold +7.5 ps), scan shift through 8
chains, and the layout check at every level (the top: 59 of 59 spare squares, 2.44% spares). The self-tests
ran in the same command, and make went on past them with exit status 0. The B1 layer check with its
self-test and ``make handoff`` for both revisions also ran in it. The figures in this table were read
from each sign-off run's ``report.json`` after the command ended. Timing, power and drop figures rest on
the SRAM macros' typical-only views and are estimates.
