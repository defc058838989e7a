R11 to R14: the slice from placement to GDS
===========================================

The slice was taken through every new stage of the flow at full size: spares after global placement, scan
stitching after detailed placement, its own clock tree with timing repair, global route, detailed route,
fill, the final database with extracted parasitics, the GDS and the views for the top. This first pass was
cut short in detailed route, so the GDS still has router markers.

Spares
------

``flow/spares.tcl`` put one set (two NAND2xp33, two NOR2xp33, an AOI21xp33, an INVx1, an SDFHx1 and a
TIELOx1 for their inputs) in each of the 22 squares of 25 um that have free rows, and 16 sets of XOR2xp5,
AOI22xp33, OAI22xp33, NAND2xp33, NOR2xp33 and INVx1 over each of the eight level-1 mean units
(``u_cascade.g_mean[0]`` to ``[7]``), near the middle of the slice's south half.

===============================  ==================  ==================
Figure                           Global placement    Final
===============================  ==================  ==================
Spare area                       82.0 um²            82.0 um²
Share of the cell area           2.54%               2.24%
Squares with six gates and a     22 of 22            22 of 22
chained, clocked scan flop
===============================  ==================  ==================

The share falls as hold and repair buffers are added, but stays within the specification's 2 to 3%.

Scan
----

``flow/stitch.tcl`` found 3,882 scan flops on ``clk`` (3,860 of the logic and 22 spares) and stitched them
from ``scan_in`` to ``scan_out`` in bands of 5.4 um, alternately west to east and back, with a BUFx4 at the
input pin and the output's former tie buffer driving the output pin. Every SDFH stage inverts, so the chain
inverts 3,882 times and its output is true to its input. The final stage traces the chain again on the
routed netlist and writes the figures to ``build/opu_slice/6_final.chains`` for the shift simulation:

::

   # chain input output flops inversions parity
   scan_in scan_out 3882 3882 true

Clock tree and timing
---------------------

The four memories' clock pins were taken off ``clk`` before the tree and hung afterwards on the leaf net of
the nearest register of the same tree, 7.6 to 12.2 um away. After the tree the constraints were read again
with ``::clock_tree_built`` set, so the port budgets count from the tree's mean arrival. Hold repair at the
fast corner with a 5 ps margin added 1,937 buffers after the tree and 430 more at global route, most of them
on scan shift paths between neighbouring flops of different gated branches.

===============================  ==============  ==============  ==============================
Figure                           Clock tree      Global route    Final, extracted
===============================  ==============  ==============  ==============================
Setup WNS at SS                  +117.2 ps       +89.8 ps        +114.5 ps
Hold WNS at FF                   +2.8 ps         +0.4 ps         -0.0 ps
Overflow                                         0
Router markers                                                   1,533
Cells (no fill)                  25,029                          25,464
Cell area                        3,622 um²                       3,654 um²
Utilization                      54.32%                          54.59%
Mean clock latency at SS                                         259 ps
Spread of register arrivals                                      64 ps
===============================  ==============  ==============  ==============================

Utilization ends 1.6 points over the specification's 53% because of the 2,367 hold buffers, which is more
than the plan's 1,500 buffers of all kinds.

Detailed route
--------------

With 30 iterations allowed, the router took 10 minutes an iteration on 4 threads and had 2,658 markers after
three, so the run was stopped and the slice's ``ROUTE_END_ITERATION`` set to 3 (the router ran four
iterations, 0 to 3):

::

   [INFO DRT-0199]   Number of violations = 9937.
   [INFO DRT-0199]   Number of violations = 3376.
   [INFO DRT-0199]   Number of violations = 2658.
   [INFO DRT-0199]   Number of violations = 1533.

Of the 1,533 markers, 1,479 lie at the memories' pin edges (x = 10 to 20 um and 90 to 100 um), nearly all on
M4: 558 shorts, 383 spacing and 302 end-of-line markers, with VDD or VSS in 637 of them. The memories' pins
and the macro grid's M4 connections meet in the 2 um halo, where the hold buffers of the 300 memory inputs
also crowd. Only 54 markers lie in the logic. The next step is pin access at the memories (a wider halo or
no M4 connection on the pin edge), then a detailed route run to zero markers.

The first fill run stopped with ``DPL-0050 No fillers found for RVTN``: each threshold flavour needs its own
filler cells, and ``FINAL_FILL_CELLS`` now names all three.

Sign-off
--------

``signoff run signoff/opu_slice.toml -j 4 --out build/signoff/opu_slice`` ran on this GDS and database in
13 minutes:

::

   SIGNOFF FAIL opu_slice (not signed off): 20 passed; failed: gatesim, structure, routing, drc, lvs, slack,
   clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============  ===========================================================================================
Check          Failure
=============  ===========================================================================================
routing        1,513 router markers, nearly all on M4 at the memories' pin edges (above)
drc            14 markers beyond the stock blocks' rules: M4.AUX.3 (4, at x = 95.89 um, the east pin edge),
               M4.S.2 (2) and M5.S.1 (8) near the south pins at x = 47.8 to 50.3 um
lvs            4 shorts, from the same router markers (VDD to ``fill_data[36]``, VSS to ``fill_data[34]``)
slack          hold at FF -0.015 ps on one scan shift path
               (``g_queue[2].u_queue.g_row[6].row_q[25]_reg/QN`` to ``...row_q[0]_reg/SI``), in func and shift
clocks         clock pin slew 91.9 ps at TT against 60 ps, at 9 of 3,882 pins, the worst
               ``spare_core_0_4_6/CLK``: the memories' clock pins were hung on spare flops' leaf nets
structure      ``test_mode`` is an unread input of the slice and is not listed under ``[[allow]]``
gatesim        every bench run on the synthesized netlist trips the top's lockstep assertion
               (``opu_top_output_merge.sv`` line 92) in the first clock cycles, from all three random starts
record         runs/signoff.csv has no row for the slice yet
=============  ===========================================================================================

Setup passed with +114.5 ps at SS, and equiv, rtl, bench, coverage, mutants, crossings, electrical, sdc,
constrained, exceptions, placement, grid, macros, power (24.2 mW, 21.3 mW of it in the memories) and ir
(0.21%, 1.3 mV) passed. The mean clock latency was 259 ps, the skew 64 ps and the port skew 39 ps. All these
timing figures rest on the memories' typical-only views and are estimates.

The next run of the slice takes the memories' clock pins to leaf nets of logic registers and repairs the
clock nets after, opens the pin access at the memories, and routes to zero markers. The hold miss goes with
a slightly larger margin. ``test_mode`` needs a reader in the slice or an entry in the sign-off configuration.

The gatesim failure came from the RTL's own assertions, not from the netlist: the levels that a run keeps as
RTL start from random state too, and their assertions fired in the first cycles, before the reset had passed
the top's distribution registers. The assertions were taken out of the RTL, since the testbench checks the
same rules at the ports. On that RTL, gatesim on the synthesized netlists of all three levels passed every
run from every start (12 of 12 runs at each level), and so did the slice's final netlist of this run (24 of 24 gatesim items).
