R43: a release run from an empty build folder, and the top's far clock sinks
===========================================================================

The build host was replaced, so no stage of an earlier run was left. ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` started at 15:02 in a fresh clone of commit 2beb69c, with ``build`` linked to an empty
folder, at the thread counts that the level settings pin.

The partitions
--------------

============  ==========  ===============  ============================================================
Level         Final       Detailed route   Verdict (``signoff run --release``)
============  ==========  ===============  ============================================================
opu_geometry  16:50       45 min           SIGNOFF PASS, 29 passed: setup +27.5 ps, hold +1.3 ps
opu_slice     17:13       1 h 51 min       SIGNOFF PASS, 29 passed: setup +135.2 ps, hold +8.2 ps
============  ==========  ===============  ============================================================

Both gave the same figures as runs R40 and R41 (geometry: 23,825 placed cells, 4,195.37 um2 of cell area,
clock-pin slew at most 28.5 ps; the slice: 22,620 cells, 3,452.92 um2, 33.2 ps), and each passed the lock and
record items.

The far clock sinks at the top
------------------------------

B1's top failed sign-off's clocks check in run R41 at ``u_credit_return.done_stage1[3]_reg/CLK`` (finding
D20). On this run's placed top (``3_3_stitch.odb``) the clock tree step was run alone, with the trunk and the
strips' trees of the clock tree stage and nothing after them, and the clock pins' slews were read at SS from
placement estimates. The register's leaf net, ``clknet_3_5__leaf_clk_trunk_top_u_slice2_north_registers_clk``,
is the one named in run R41, and the register stands 95.8 um east of its leaf buffer (a BUFx12f), while
the net's eight other registers lie within 20.1 um of it. Its pin read 74.2 ps, the worst of the 5,614 clock pins. Three more
registers stood 55 to 64 um from their leaf buffers: ``u_credit_return.done_stage2[2]_reg`` and the reset
synchronizer's second stages ``u_reset.top_rst_stage2_reg`` and ``u_reset.u_core_sync.stage2_reg``.

A smaller bound on the leaf clusters did not help: with ``CTS_CLUSTER_DIAMETER`` at 25 um instead of 40,
the trees and every slew were the same, since these leaves come from the tree builder's own branching and not
from its clustering.

The clock tree stage now moves every register of the core clock that stands more than 45 um from its leaf
buffer (``CTS_SINK_REACH``) to the nearest ungated leaf buffer of that clock, as it already did for the spare
flops (finding D10). The step alone then gave:

=====================================  ==========  ==========
Placement estimate at SS               Before      After
=====================================  ==========  ==========
Registers moved (spares left out)      0           4
Worst clock-pin slew                   74.2 ps     63.7 ps
Clock pins above 60 ps                 6           2
Clock pins above 50 ps                 163         130
Trunk pads                             229         230
=====================================  ==========  ==========

After the move the worst pins are spare flops (``spare_south_26_0_6``), which run R41's A0 gave less slew
than the failing register. The top was stopped in detailed route at 17:43, and the same build went on from
its clock tree stage with the fix (commit 594bcc3). The partitions, their views and B1's slice were not
rebuilt, since no input of theirs changed.

The routed top with the fix
---------------------------

The top's clock tree stage moved the same 4 registers and inserted 1,318 hold buffers; global route ended
with no overflow on any layer, and detailed route at 8 threads ended at 19:15 with no marker (about 1 h 15 min). On the
routed wires that the repair stage extracted (``5_2_eco.spef``), an own OpenSTA session at TT, with the TT
views of the kit and of the partitions, read the clock-pin slews (the same session on geometry's final
database gives 28.5 ps, sign-off's figure):

==========================================  ==================  ===============
Clock-pin slew at TT                        Run R41, A0 final   Run R43, routed
==========================================  ==================  ===============
Worst pin                                   58.0 ps (sign-off)  48.0 ps
Pins above 50 ps                            not read            0
``u_credit_return.done_stage1[3]_reg/CLK``  58.0 ps             under 43.2 ps
==========================================  ==================  ===============

The worst pins are now spare flops at the south and north strips' east ends over ``u_slice3``
(``spare_south_26_0_6``, 48.0 ps) and lane 0's input registers.

The top's repair stage split 7 nets with 34 buffers (setup +29.8 ps, hold -12.3 ps at FF before its repair),
inserted 477 hold buffers (run R41: 104) and routed every signal net again in 1 h 23 min with no marker. The
swap stage found 2 swaps. The flow's final report reads setup +32.0 ps at SS and hold -8.2 ps at FF (TNS -8.2
ps), at ``m_feat_tready`` into ``u_output_merge.gen_lane[3].u_lane.ready_q_reg``, whose clock arrives 64.1 ps
after the port's reference at FF (finding D11's path); 21,889 cells, 3,489.5 um2 of cell area, 2.44% spares,
and 58 of 59 spare squares full by the final report's count, which keys each cell by the die's 25 um grid (its
short square, at the tie ``spare_west_0_1_tie``, has two inverters whose centres lie 0.09 um above that grid
line; the layout check keys cells by each strip's own grid).

The top's sign-off
------------------

``signoff run signoff/opu_top.toml --release`` (the command that ``make signoff`` gives), started at 20:50,
failed the slack check alone, on one endpoint at every corner and in both modes:

=======================  ==============  ==============
Sign-off at the top      Run R41         Run R43
=======================  ==============  ==============
Setup at SS              +38.6 ps        +30.8 ps
Hold                     +9.1 ps (FF)    -8.1 ps (SS), -4.1 ps (TT), -6.1 ps (FF)
Endpoints missing hold   0               1 of 11,576
Clock-pin slew at TT     58.0 ps         49.0 ps
Port skew                36.9 ps         33.5 ps
IR drop                  0.83%           0.83%
=======================  ==============  ==============

The run ended ``SIGNOFF FAIL opu_top (not signed off): 30 passed; failed: slack``: the clocks, DRC, LVS, lock,
faults and record items passed (every recorded figure within 2% of ``runs/signoff.csv``).

The endpoint is ``u_output_merge.gen_lane[3].u_lane.ready_q_reg/D`` from ``m_feat_tready``, finding D11's
path, whose register is clocked 64.1 ps after the port's reference at FF (finding D21). Flat timing gives func
setup +8.3 ps at SS and func hold -3.6 ps at FF on the same path. The four-state run passed its three runs,
the SLVT share passed (slice 3.2%, geometry 5.5%, top 1.7%), and the layout check, run on the final top in a
session of its own, passed every item (outline 5.04:1, channels 2.0 um, spares 2.44%, 59 of 59 spare squares
by the strips' own grid). The scan shift through the 8 chains had not ended when this record was written.

B1's top, built from this A0, routed every signal net again with no marker (22:27). Its sign-off was not run.
The same own OpenSTA session at TT on its final wires, with B1's slice views, read a worst clock-pin slew of
52.6 ps (``spare_north_26_0_6/CLK``), one pin above 50 ps and none above 55 ps, against 65.3 ps in sign-off
of run R41's B1 top. Both misses stand in ``signoff/pending``.

What was tried on the hold miss
-------------------------------

On the top's routed repair output (``5_2_eco.odb``), in a folder of its own and with 6 threads, the repair
stage's script ran again with only the changed nets routed (``ROUTE_ECO_REROUTE = changed``), no load split
and a hold target of 5 ps. It read setup +32.0 ps and hold -13.5 ps, found the one endpoint, and gave up on it
(RSZ-0064), changing nothing. With a delay cell (``HB1xp67_ASAP7_75t_R``) put on the endpoint's data pin by
``insert_buffer -load_pins`` where the repair gives up, 2 nets changed, and detailed route among the top's own
wires left 187 markers after its first pass, as in finding D8, and the run was stopped in its second pass. That script change is not committed: the
delay cell has to come before the top's full route, or the capture register earlier in the tree.

B1's slice
----------

B1's slice route ended at 19:20 with no marker, and ``signoff run signoff/opu_slice_b1.toml --release`` (the
command that ``make signoff`` gives) passed 30 items, the frozen and record items among them: setup +136.0
ps, hold +4.5 ps, as in run R41.
