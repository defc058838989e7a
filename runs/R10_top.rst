R10: top placement with the partitions' views
==============================================

The top was placed with the five partitions at fixed places, each read through the abstract LEF and the
Liberty views written from its own placement (R08 and R09), one corner to a session. The die follows from
the partitions: 628.3 x 116.6 um, with the west strip 12 um wide, the strips 5.13 um tall (19 rows) and
channels of 2 um.

::

   Die 628.344 x 116.640 um, core 627.912 x 116.100 um
     u_slice0     R0 at (14.256, 5.400)
     u_slice1     R0 at (129.120, 5.400)
     u_geometry   R0 at (243.984, 5.400)
     u_slice2     MY at (400.380, 5.400)
     u_slice3     MY at (515.244, 5.400)

===========================  ===========================================================
Figure                       Value
===========================  ===========================================================
Setup WNS at SS              +198.5 ps (clk), +533.8 ps (register port crossings)
Hold WNS at FF               +3.9 ps, ideal clocks
Cells                        15,670 placed, 5,501 scan flops
Cell area in the strips      2,849 um², 37% of the strips' rows
Utilization as signed off    91.9% (cells, taps and the five partitions over the core)
Electrical violations        none
===========================  ===========================================================

The worst setup path starts at ``m_feat_tready`` (500 ps outside) and ends at the enable of lane 0's
output clock gate, ``u_output_merge.gen_lane[0].u_lane.u_output_gate``: the ready pin stands at x = 298 um
and lane 0's register slice at the east end of slice 0, so the net crosses about 170 um of the north strip
through two BUFx16f wire buffers. Inside the top it takes 218 ps, with the clock gate's 53 ps setup on top.
This is the path that the Output merge section of the specification plans for, and it has 198 ps to spare
before the clock tree.

The partition views were written from placements with estimated parasitics and ideal clocks, so the
partition paths that the top sees are estimates until the partitions are routed and their views rewritten.
