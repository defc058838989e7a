R44: delay cells of their own on the endpoint that the top's hold repair gives up on
=================================================================================

Run R44 fixed the hold miss at the top that run R43 left (finding D21). It went on in run R43's build folder,
since the host kept it. The partitions and B1's slice were not built again. The top went on from its repair
stage (``5_2_eco.odb``) with commits 767ebb3, then 324c543. Stages ran at the thread counts that the level
settings pin (the top at 8).

The partitions
--------------

The first command of the run, ``make -j 4 signoff-opu_slice signoff-opu_geometry signoff-opu_slice_b1
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``, ran in a fresh clone of commit 83d0e6e. It found every stage of the
three builds up to date except their GDS, which it streamed again, and ran sign-off on each:

================  ==============================================================================
Level             ``signoff run --release`` (run R44, on run R43's layouts)
================  ==============================================================================
opu_geometry      SIGNOFF PASS, 29 passed
opu_slice         SIGNOFF PASS, 29 passed
opu_slice_b1      SIGNOFF PASS, 30 passed: setup +136.0 ps, hold +4.5 ps
================  ==============================================================================

Commit 767ebb3 changes the repair stage's script, which is among every level's repair-stage inputs. The new
code runs only where a level sets ``ROUTE_ECO_MEND_TARGET``, and only the top sets it. To keep the
partitions' routed stages, the top was built with make's ``-o partition-views`` (and ``-o b1-partitions``
for B1), and the partitions were not routed again. So a ``make signoff`` from a clean checkout would run
their repair stages again. Their result is expected to be the same, since the code that they run has not
changed, but this run does not show it.

The cause of the miss
---------------------

In run R43, the top's hold repair stopped at -8.3 ps at FF on
``u_output_merge.gen_lane[3].u_lane.ready_q_reg/D`` after 800 iterations (RSZ-0064). Every other endpoint
came within 1 ps of its 15 ps target: none lay between -8.3 and +14.1 ps. The endpoint had 227 ps of setup
slack. It stands at the far end of a 110 um branch of the ready net ``net493``, 214 um from its driver
(``max_length493``), at 132 ps of slew behind a 40 ps wire. The repair places its delay cells at a net's
driver, where such a cell would drive the whole branch. In own OpenSTA sessions on run R43's final top,
swapping the threshold voltage of the ready input's two buffers gave hold -2.8 ps at best and setup +11.4 ps. Moving the clock of the
registers above slice 3 earlier, with all 11 of their trunk pads in SLVT, gave hold -0.4 ps and setup
+7.8 ps. Both fixes move setup and hold together on a window of about 45 ps, so neither was used.

The fix
-------

After its hold repair, the repair stage now puts a delay cell of the level's own choice at the pin of each
endpoint left under ``ROUTE_ECO_MEND_BELOW`` (10 ps) whose setup slack exceeds ``ROUTE_ECO_MEND_SETUP_PS``
(150 ps). It adds one cell a round until the endpoint reaches ``ROUTE_ECO_MEND_TARGET`` (25 ps). All of this
comes before the full signal route. The top's cell is an ``HB2xp67_ASAP7_75t_R``, 37 to 48 ps at FF from 80
to 160 ps of input slew in the kit's tables.

First try (commit 767ebb3). The cell went onto the one endpoint. The full route then gave hold +7.1 ps and
setup -16.5 ps (TNS -219.7 ps) on the extracted wires. The setup miss fell at lane 3's output data registers
(``m_feat_tdata[193]`` to ``[251]``, 22 endpoints), through ``net493``, whose extracted load grew from 26.4
fF (run R43) to 33.1 fF once the changed net was routed again. That figure comes from an own session that
rebuilt the stage's netlist and read the stage's extracted wires. The stage then stopped on its own log check.
The new net had the delay cell's name, so extraction renamed it (``mend_end_0_5345_net``), and the extracted
wires named a net that the session did not have. make then deleted the routed database (``.DELETE_ON_ERROR``).

Second try (commit 324c543). The new net takes a name of its own. After the delay cells, the stage times
``net493`` on its placement estimate, which read setup -40.8 ps at lane 3's output data registers, and it
repairs setup again where it reads under the margin, keeping every buffer. That repair inserted 3 buffers
and swapped 4 cells' threshold voltage, which left setup at +41.7 ps and hold at +14.1 ps in the
estimate. ``rebuffer5348`` (a BUFx3) now drives the branch to the delay cell. The swap stage takes lane 3's
ready AO21 (``_18068_/Y``) along with lanes 0 and 1. On the routed top, the paths through the three AO21s
had at least 53.3 ps, so the list names only the three AO21s, in SLVT.

=========================================  ===============  ===============
The top's repair stage                      Run R43          Run R44
=========================================  ===============  ===============
Split buffers                               34               34
Hold buffers                                477              477
Delay cells on endpoints of their own       0                1
Setup repair after them                     not run          3 buffers, 4 swaps
Full signal route                           1 h 23 min       1 h 18 min
Markers after the route                     0                0
Setup at SS after the route (flow)          +32.0 ps         +45.6 ps
Hold at FF after the route (flow)           -13.5 ps         +7.4 ps
=========================================  ===============  ===============

In an own OpenSTA session on the final top (``6_final.odb`` with its SPEF at SS and FF, func mode),
lane 3's registered ready has hold +56.4 ps and setup +113.7 ps. The other lanes' registered readies have
hold +8.9 (lane 0), +31.0 and +35.2 ps. The worst setup is +45.6 ps, at ``u_geo_output.u_output_gate.u_icg/ENA``.
The worst hold is +7.4 ps, at ``m_feat_tuser[0]_reg/D``. The final report gives 21,893 cells, 3,489.8 um2 of
cell area and 85.0 um2 of spares. The layout picture is ``runs/opu_top_route.png``.

Sign-off and own checks
-----------------------

The first ``signoff run signoff/opu_top.toml --release`` (the command that ``make signoff`` gives) failed
the slack check on one item alone: nothing failed under finding D21's row in ``signoff/pending``, and a row
with nothing under it fails the check. The run was stopped, the rows of D21, flat timing and D20 were
taken out (commit 500e65a), and the same command ran again from 02:54 to 04:08:

=======================  ==============  ==============  ==============
Sign-off at the top      Run R41         Run R43         Run R44
=======================  ==============  ==============  ==============
Verdict                  PASS, 31        FAIL (slack)    PASS, 31
Setup at SS              +38.6 ps        +30.8 ps        +41.5 ps
Hold                     +9.1 ps (FF)    -8.1 ps (SS)    +7.5 ps (FF)
Hold at SS and TT        not read        -8.1, -4.1 ps   +10.6, +16.9 ps
Clock-pin slew at TT     58.0 ps         49.0 ps         49.0 ps
Port skew                36.9 ps         33.5 ps         33.3 ps
IR drop (VDD)            0.83%           0.83%           0.83%
=======================  ==============  ==============  ==============

The run ended ``SIGNOFF PASS opu_top: 31 passed; not applicable: frozen, antenna, rebuilt``. DRC covered
185 of the die's 924 windows, and the run took 74 minutes. The record item found every figure within 2% of
``runs/signoff.csv``. Hold is tightest at ``m_feat_tready`` into ``m_feat_tuser[0]_reg`` at FF, and into
lane 0's registered ready at SS and TT (+10.6 and +16.9 ps). Setup is tightest from ``m_geo_tready`` into
``u_geo_output.u_output_gate.u_icg/ENA``.

The own checks ran on the final netlists (the commands of ``make own-checks`` and
``make own-checks-selftest``, with ``-o build/LEVEL/6_final.odb`` on the layout check, so that make kept the
partitions' stages):

================  =====================================================================================
Check             Run R44
================  =====================================================================================
Flat timing       PASS: func setup +22.8 ps at SS, hold +1.9 ps at FF; shift setup +868.4 ps, hold +7.5 ps
Scan shift        PASS: 8 chains, 0 failed
Four-state        PASS: 3 runs, 0 failed
SLVT share        PASS: top 346 of 19,767 cells, 1.8%
Layout check      PASS at every level: the top's outline 5.04:1, channels 2.0 um, spares 2.44%, 59 of 59
                  spare squares; slice 51.17% and geometry 50.52% of utilization
Self-tests        each found its planted fault (four-state, SLVT share, flat timing, scan shift, and the
                  layout check at every level)
================  =====================================================================================

B1's top
--------

B1's top was built from this A0 with ``make -o partition-views -o b1-partitions LEVEL=opu_top b1-final``
from 02:32. Its route (every signal net again, A0's clock wires kept) ended with no marker at 04:14, and
``signoff run signoff/opu_top_b1.toml --release`` ran from 04:15 to 05:11:

=======================  ==================  ==================
B1's top                 Run R41             Run R44
=======================  ==================  ==================
Verdict                  FAIL (clocks)       FAIL (record)
Setup at SS              +26.5 ps            +54.0 ps
Hold                     +9.0 ps (FF)        +2.8 ps (SS), +4.0 ps (TT), +6.0 ps (FF)
Clock-pin slew at TT     65.3 ps             52.8 ps
Port skew                not read            35.2 ps
Frozen                   pass                pass (placement, base layers, clock tree, pins, outline)
=======================  ==================  ==================

The run ended ``SIGNOFF FAIL opu_top_b1 (not signed off): 30 passed; failed: record``. The clocks check
passed, so finding D20 is closed. The record item failed on setup alone: +54.0 ps against +26.4 ps, which
``runs/signoff.csv`` holds from run R39's B1 top, beyond the item's 20 ps. A sign-off run of its own with
``--record`` would write the new figures, and a ``--release`` run after it would judge against them. Neither
ran in this run, and the miss stands in ``signoff/pending``. B1's hold is tightest at lane 0's registered
ready, from ``m_feat_tready``.

The B1 layer check (``make check-b1-layers``) passed both levels on this run's GDS, since only routing and
via layers differ, and its self-test passed. ``make handoff`` wrote the 13 views of each revision from
run R44's final tops.
