R39: the voxel inputs' swaps, the pinned thread counts, and B1's top again
==========================================================================

This record covers the runs made from commit 44f2faa up to the commit that adds it, in the build folder of
the earlier runs: each stage ran again only where its inputs' content had changed. Threads: 8 for the
top's stages and routes (now pinned in ``flow/opu_top.mk``), 4 for flat timing and 6 for the sign-off run.

Flat timing on the voxel inputs
-------------------------------

Run R38's flat timing missed func setup at SS by 6.8 ps on ``s_vox_tdata[111]`` into
``u_input_lane1.lane_pin[47]_reg`` and by 1.6 ps on ``s_vox_tdata[89]`` (finding D13). The path in its
report is the input, seven RVT hold buffers (``HB2xp67_ASAP7_75t_R``, 54 to 81 ps each at SS) and the input
buffer ``input1261`` (BUFx4 in LVT). The same path in the flow's extracted timing of the top read +24.9 ps
of setup at SS and +92.7 ps of hold at FF, so the hold buffers, added in three rounds of hold repair, leave
far more hold margin than the path needs.

``scripts/vt_swap_list.tcl`` now takes a second group of paths, from input ports (``FROM``,
``FROM_SLACK_PS``), found after the swaps of the first group. Run again on R38's routed top before its swaps
(``build/opu_top/5_3_fill.odb`` with the wires of ``build/opu_top/6_final.spef``), through ``_18588_/Y`` and
``_17603_/Y`` under 45 ps and then from ``s_vox_tvalid``, ``s_vox_tdata`` and ``s_vox_tlast`` under 45 ps,
it listed the same 127 swaps as before and 23 more: 20 RVT hold buffers to LVT and three input buffers to
SLVT, on the paths from ``s_vox_tdata[111]``, ``[89]`` and ``[75]`` into lane 1. The generator's own
figures, in the flow's timing:

=================================  =========================  =========================
Paths from the voxel inputs        before                     after
=================================  =========================  =========================
Three worst setup at SS            +24.9, +30.1, +36.2 ps     none under +47.8 ps
Worst hold at FF                   +15.3 ps                   +15.3 ps
=================================  =========================  =========================

The swap stage then reported ``Cells swapped: 150``, and the final stage wrote the top again. The flow's final
report read setup +46.0 ps and hold +5.2 ps.

Results on A0's top
-------------------

``signoff run signoff/opu_top.toml --record`` gave ``SIGNOFF PASS opu_top: 30 passed``, with:

==================================  ==============================  ==============================
Figure                              R38 (127 swaps)                 R39 (150 swaps)
==================================  ==============================  ==============================
Setup at SS                         +16.1 ps, ``s_vox_tdata[111]``  +37.2 ps, ``m_feat_tready`` to
                                                                    ``m_feat_tdata[169]_reg``
Hold at FF                          +11.8 ps                        +11.8 ps, ``m_feat_tready`` to
                                                                    ``u_output_merge.u_control.ready_q_reg``
Port skew                           at most 31.3 ps                 31.3 ps at SS, 18.9 ps at FF  
Clock-pin slew at TT                57.5 ps                         57.5 ps
IR drop, VDD and VSS                0.83% and 0.74%                 0.83% and 0.74%
DRC                                 no marker, 185 of 924 windows   no marker, 185 of 924 windows
==================================  ==============================  ==============================

LVS, routing, equivalence, bench (16 of 16), gate simulation (24 of 24), mutants and the level check pass as
before. Its figures are in ``runs/signoff.csv``.

The own checks on the final netlists, all passing:

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
Flat timing, func      setup +14.3 ps at SS (``m_feat_tready`` to ``m_feat_tdata[169]_reg``; the
                       voxel inputs' worst is +16.1 ps, ``s_vox_tdata[125]``); hold +1.9 ps at FF
Flat timing, shift     setup +868.6 ps at SS, hold +7.5 ps at FF
Scan shift             8 of 8 chains shift through the final netlists (Icarus, 5,558 cycles)
Four-state run         RTL, synthesis and final netlists pass (3 runs)
SLVT share             slice 3.2%, geometry 5.5%, top 1.8% (357 of 19,768 cells)
Layout check, top      outline 655.8 x 130.1 um (5.04:1), channels 2.0 um, 2.44% spares, 59 of 59
                       squares, every spare flop clocked and on a chain
=====================  ==========================================================================

With this, no item is left in ``signoff/pending``.

Thread counts
-------------

Run R38 ran the top's stages and routes at 8 threads and B1's slice route at 6, while make's defaults are 4
and 7. A router's result depends on its thread count, and the top's swap list names cells that its repairs
made, such as ``hold4065``, so a build from a clean checkout at the defaults would not have reproduced the
signed-off top, and its swap stage would have stopped on a missing instance (finding D14). The level settings
now name the counts: ``THREADS`` and ``ROUTE_THREADS`` of 8 in ``flow/opu_top.mk``, and ``B1_ROUTE_THREADS``
of 6 in ``flow/opu_slice.mk``, which B1's route stage takes. Whether the clean build reproduces the signed-off
layouts is for the clean run to show.

B1's route and the fill cells' flavours
---------------------------------------

With the thread counts pinned, B1's change stage ran on the swapped A0 top, and its route stage took the
wires off every signal net, routed them again at 8 threads and then stopped:

::

   Error: eco_route.tcl, 111 the fill cells came back elsewhere than A0 placed them

The route stage takes the fill cells off, routes, places them again and requires A0's fill. A session that
took the fill cells off A0's final top and placed them again found the same 448,843 cells in the same places
and 1,157 of them in another flavour, such as ``FILLER_11_4524`` in LVT for RVT: the filler placer gives each
fill cell its neighbours' flavour, and A0's fill cells kept the flavour of the cells before the swaps
(finding D15). In run R38 this did not show, since B1's change stage ran on the top before its swaps. The
swap stage now places the fill cells again after its swaps, in the same places; the same session on the new
final top then found no difference. A0's final top and its GDS were written again, and B1's change and route
stages ran again on them. ``signoff run signoff/opu_top.toml --record`` on the top with its fill placed again
gave ``SIGNOFF PASS opu_top: 30 passed`` with the same figures as above (setup +37.2 ps, hold +11.8 ps; DRC
and LVS pass).

B1's top
--------

B1's change stage ran on the refilled A0 top with the B1 slice's views (23 spares: a spare flop and 22 gates
of the register file's cluster, as in run R38), and its route stage took the wires off every signal net,
kept A0's clock wires, routed at 8 threads with no marker left and found A0's fill. Its swap stage found all
150 cells at their masters already (``Cells swapped: 0``). The flow's final report read setup +45.9 ps and
hold +4.5 ps. ``signoff run signoff/opu_top_b1.toml --record`` gave ``SIGNOFF PASS opu_top_b1: 30 passed``:

==================================  ==============================  ==============================
Figure                              R38 (127 swaps)                 R39 (150 swaps)
==================================  ==============================  ==============================
Setup at SS                         +14.9 ps                        +26.4 ps, ``m_feat_tready`` to
                                                                    ``m_feat_tdata[31]_reg``
Hold at FF                          +7.4 ps                         +7.4 ps, inside lane 0's input
                                                                    slots
Port skew                           at most 32.3 ps                 32.3 ps at SS, 19.7 ps at FF
Clock-pin slew at TT                58.6 ps                         58.6 ps
IR drop, VDD and VSS                0.83%                           0.83% and 0.74%
Frozen check                        pass                            pass: placement, base layers,
                                                                    clock tree, pins, pin order,
                                                                    ports and outline unchanged
==================================  ==============================  ==============================

DRC, LVS, equivalence against the patched RTL, the B1 bench, gate simulation and mutants pass. ``make
check-b1-layers`` passed both levels on the final GDS: in the slice only M1 to M5 wiring and V1 to V4
differ, in the top M1 to M7 wiring and V1 to V6, and every base layer is the same. ``make handoff`` wrote the
13 views of each revision from these final tops.

The build from a clean checkout
-------------------------------

``make signoff`` started at 17:58 in a fresh clone of commit baf6e44, with ``build`` linked to an empty
folder, at the lowest scheduling priority beside the runs above. At 19:44, while the partitions routed, the
clone was fast-forwarded to commit 6136efb for the swap stage's fill (D15); that change touches no stage of
a partition, and the partitions' stages did not start again. By 22:45:

* The slice's and geometry's databases came out as in the signed-off runs: the same netlists, parasitics
  but for their date line, final reports and views, byte for byte.
* Geometry's sign-off run gave ``SIGNOFF PASS opu_geometry: 28 passed``, its figures within 2% of
  ``runs/signoff.csv`` (the record item).
* The top's synthesis, floorplan, scan, grid and placement databases came out byte for byte as in this
  build.

From there the top diverged: its clock tree stage, from a placed database byte for byte the same as this
build's, mirrored 7,780 cells where this build's mirrored 7,779 (``DPL-0020``), and the HPWL after it read
121,239.2 um against 121,238.5 um; every other line of the two stage logs is the same (finding D16). Three
runs of ``optimize_mirroring`` alone on the placed top mirrored 1,245 cells each time, so that command repeats
on one input. The clock tree stage itself, run twice side by side on this build's
``3_3_stitch.odb`` at 8 threads into a scratch folder, mirrored 7,778 and 7,780 cells: the stage does not
repeat, and its two logs differ only in those lines and the HPWL after them (121,238.1 and 121,239.2 um), so
the detailed placement and mirroring at the stage's end depend on something that the logs do not show. Its
cause was not found.
The run had not ended when this record was written. It is a trial of the clean build, with the change of
commit on the way, and does not stand for the clean ``make signoff`` that closure asks for.

``make test`` passed from a clean clone of commit 1730c6c with an empty HOME in 1,595 s, at lowered priority
beside the sign-off runs and the clean build.
