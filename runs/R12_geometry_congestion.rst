R12: geometry overflows at global route
=======================================

Geometry went through spares, stitching and the clock tree as the slice did (R11), and then failed global
route three times. Its wires do not fit across the level-table islands.

The first try, with the slice's settings (a quarter of each layer's tracks left to the detailed router, the
tree's non-default rule on its root nets), did not converge. The router took the wider rule off the gated
row clocks of the command queue one batch at a time, 50 extra iterations a batch, and was stopped after 13
minutes:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_queue.g_row\[166\].row_clk
   [INFO GRT-0102] Start extra iteration 1/50

The second try took the rule off all 537 clock nets before routing (``ROUTE_CLOCK_NDR = 0``) and left only
a tenth of the tracks (``ROUTE_ADJUSTMENT = 0.10``). It ended with overflow, and 492,000 um of wire for
28,100 cells, against 173,000 um for the slice's 25,000:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              344453        168167           48.82%             5 /  1 / 9649
   M3              478243        302314           63.21%             1 /  3 / 2694
   M4              354769        107929           30.42%             4 /  1 / 2410
   M5              336014         94891           28.24%             1 /  3 / 804
   Total          1513479        673301           44.49%            11 /  8 / 15557
   [ERROR GRT-0116] Global routing finished with congestion.

The third try placed the cells again, routability-driven at a target density of 0.56
(``GLOBAL_ROUTABILITY = 1``). The placer inflated the cells by 8.5% and still ended at a weighted congestion
of 1.38, and global route left 13,230 of overflow.

The congestion report places the overflow. Of the 13,230, 10,092 are horizontal overflow in gcells over the
two islands of level tables (x = 48.2 to 66.1 um and 92.2 to 110.1 um, up to y = 84.3 um), where M2 and M4,
the only horizontal layers of a partition, have no capacity because the macros block M1 to M4. Another 793
lie in the band above the stacks. Every net between the sort engine, the segmenter and queue in the middle
region, and key buffer B must pass through the 22 um band, and it doesn't hold them.

===============================  ==================  ==================  ==================
Figure                           Try 1               Try 2               Try 3
===============================  ==================  ==================  ==================
Placement density                0.62                0.62                0.56, routability
Track share left to the router   25%                 10%                 10%
Clock non-default rule           root nets           none                none
Overflow                         stopped             15,557              13,230
Setup WNS at SS after the tree   +140.7 ps           +140.7 ps           +101.7 ps
Hold WNS at FF after the tree    -13.9 ps            -13.9 ps            -20.8 ps
===============================  ==================  ==================  ==================

No setting of the router or the placer closes a wall of 84 um of macros with no horizontal layer above it.
The floorplan has to change: the level tables and key buffers stood one macro high (42 um) along the south
edge, in back-to-back pairs with channels for their pins, would leave a band of 64 um for the east-west
wiring instead of 22 um. That is a change to the specification's geometry floorplan, so it was not made
here. Geometry's detailed route, views and GDS wait for it, and so does the top.
