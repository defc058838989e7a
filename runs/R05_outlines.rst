R05 to R09: outlines from the first synthesis
==============================================

The integrated RTL was synthesized at every level, and ``make outline`` sized each partition at the
specification's utilization from the netlist, counting every flop as the scan flop that replaces it, spares
at 2.5% of the cell area, the expected hold and repair buffers (1,500 in a slice, 2,600 in geometry, as
BUFx2), taps and macros. The height stays at 106 um, which the top's strips fix.

===================  ==============  ================  ==========  ============  =============
Level                Cells           Logic cells       Limit       Flops         SLVT
===================  ==============  ================  ==========  ============  =============
``opu_slice``        20,605          19,258            69,000      3,860         8.7%
``opu_geometry``     20,561          18,852            55,500      5,985         13.5%
``opu_top``          13,603          12,998            27,000      5,507         4.7%
===================  ==============  ================  ==========  ============  =============

Logic cells leave out buffers and ties, as the sign-off size check counts them, and the limit is 1.5 times
the ``cells`` of each level's limits file. SLVT stays well under the specification's 32%.

::

   Outline of opu_geometry at 52% utilization
     cells, flops as scan flops       3631.3 um2 (20561 cells)
     spares                             90.8 um2 (2.5%)
     hold and repair buffers           189.5 um2 (2600 BUFx2_ASAP7_75t_L)
     taps                               57.5 um2 (1972)
     macros                           4405.0 um2
     core area needed                16104.1 um2

Both partitions outgrow the first cut of the plan. The slice needs 112.2 um where the plan had 107.5 um,
because its flops alone take 1,407 um² as scan flops. Geometry needs 153.5 um where the plan had 130 um,
because the command queue of 256 entries is built from flops: ``u_queue`` holds 3,904 of geometry's 5,985
flops, about 1,420 um² as scan flops, nearly 40% of geometry's cell area. The settings round the widths up to
112.9 um and 154.4 um, and the top grows from 582 um to 628.3 um (an aspect ratio of 5.4).

=====================  ==================  ==================  ==================  ==================
Figure                 Slice, plan         Slice, R08          Geometry, plan      Geometry, R09
=====================  ==================  ==================  ==================  ==================
Die (um)               107.5 x 106         112.86 x 105.84     130 x 106           154.39 x 105.84
Placed utilization     53.76% (R02)        51.18%              59.87% (R03)        50.42%
Setup WNS at SS        +167.3 ps           +173.2 ps           +161.4 ps           +176.2 ps
Hold WNS at FF         -5.1 ps             -2.8 ps             -13.0 ps            -13.5 ps
=====================  ==================  ==================  ==================  ==================

The placed utilization counts the repair buffers already, so the spares and the hold buffers still to come
(about 1.5 points in a slice and 1.3 in geometry) bring both near their targets of 53% and 52%. Hold is read
with ideal clocks before the clock tree. Every figure that rests on the macros' typical-only views is an
estimate.

The worst setup path of the slice runs through the shared mean unit of one channel, from
``u_cascade.g_mean[0].u_mean.negative_reg`` to ``sum_row_q[10]``: the sign flop drives 13 loads and then a
conditional negation of 16 bits (one XNOR2 with a fanout of 16) ahead of a carry chain, 15 cells and 769 ps in
all. Geometry's worst path runs through the exclusive prefix of the bucket pointer table, from
``u_sort.u_pointers.sum_group_q[2]`` to ``g_row[46].pointer_q[8]``: a 4-input AND and an OR that fan out to
13 and 14 loads, then a carry that ABC mapped as a chain of seven MAJ gates because the path had room, 15
cells and 761 ps. Neither needs an RTL change at placement. A memory macro for the command queue would
still save geometry about a sixth of its outline.

Pooling depth
-------------

The same RTL was synthesized with LEVELS set to 3 and to 5 in a copy of the package, partitions only, to choose the depth that comes nearest 120,000 placed cells. The top's own logic barely depends on the depth and is taken at its LEVELS = 4 count. Placed totals for 3 and 5 are scaled from the measured ratio of placed to synthesized cells at 4 (124,194 / 116,584 = 1.065).

=======  ============  ============  ============  ====================  =====================
LEVELS   Slice         Geometry      Top           Synthesized total     Placed total
=======  ============  ============  ============  ====================  =====================
3        17,707        19,642        13,603        104,073               about 110,900
4        20,605        20,561        13,603        116,584               124,194 (R08 to R10)
5        23,548        21,486        13,603        129,281               about 137,700
=======  ============  ============  ============  ====================  =====================

LEVELS stays at 4, which lies 4,200 cells from 120,000, against 9,100 for three levels and 17,700 for five.

Flat timing (R23)
-----------------

``scripts/flat_timing`` linked the placed netlists of all three levels (120,593 instances, four slices and geometry under the top) with parasitics estimated from placement, and timed them flat with the top's functional constraints, at SS for setup and FF for hold, with ideal clocks.

======================================  ==============================================================
Figure                                  Value
======================================  ==============================================================
Setup WNS, TNS at SS                    +173.2 ps, 0 (inside ``u_slice0``'s mean unit)
Worst setup path across a boundary      +526.4 ps (``u_slice1`` ``par_valid`` to the top's output merge)
Hold WNS, TNS at FF                     -13.5 ps, -530.6 ps (geometry's level-table data inputs)
Worst hold path across a boundary       +33.4 ps (top reset register to ``u_slice2``)
======================================  ==============================================================

Setup is flat within the period at every level, with the same worst path as the slice alone. The hold misses lie at the memories' 50 ps hold time inside geometry, before the clock tree and hold repair, so they are expected here and stand as an open item until the routed levels are timed flat.

