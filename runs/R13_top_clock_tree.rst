R13: the top's clock tree with the stock builder
================================================

The top was taken through spares, stitching and the clock tree on the partitions' placed views (R08 and
R09, ideal clocks), to measure what the stock tree builder gives before the trunk that the specification's
Clock tree section plans is built. That trunk is not built yet. Both runs stopped in hold repair after the
tree, so the top has no routed database.

Spares and chains came out as planned. The 57 squares of the three strips (26 in the south strip, 26 in
the north strip, 5 in the west strip, each counted from the strip's own end) got one set each, and 16
further sets with a scan flop each went over the input stage control (``u_input_stage``, centred at
x = 302.6 um in the south strip) and over the register file (``u_registers``, in the west strip). Chain 6
holds the 5,387 core-domain scan flops and chain 7 the 114 ``csr_clk`` flops, and no synchronizer stage is
on either.

In the first run the builder put the five partitions' clock pins on a macro tree and matched their
insertion delay from the views on the strips' registers:

::

   [INFO CTS-0036]  inserted 1135 delay buffers
   Mean clock arrival at the registers: 3050.5 ps at the slow corner
   [INFO RSZ-0046] Found 5670 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

The second run left the partitions' insertion delay out (``-no_insertion_delay``, the top's
``CTS_MACRO_INSERTION = 0``). The mean arrival fell to 673 ps, but the voxel slots of the input stage still
see 3.8 ns:

::

    3804.4 source latency u_input_stage.gen_slot[1].slot_data[28]_reg/CLK ^
    -368.5 target latency u_input_lane1.lane_write_reg/CLK ^
   [INFO RSZ-0046] Found 4414 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

===============================  ===================  ===================
Figure                           With insertion       Without insertion
===============================  ===================  ===================
Delay buffers of the tree        1,135                none
Mean arrival, ``clk``, SS        3,050 ps             673 ps
Setup skew, ``clk``              2,951 ps             3,445 ps
Setup skew, ``csr_clk``          114 ps               123 ps
Hold endpoints before repair     5,670                4,414
Hold buffers when repair gave    3,737                3,466
===============================  ===================  ===================

In a second session from the same database, the clock of ``u_input_stage.gen_slot[1].u_gate.u_icg`` runs
from the west pin through two repair buffers that placement put on the clock net and nine tree buffers along
the south strip, about 400 um, yet its gated output reads 3,296 ps at the fast corner while the lane
registers beside it read 236 ps. The cause of that delay is not found yet. The stock builder can't serve the
top as it stands, and the strips' registers are not balanced against the partitions' insertion delay. The
next step is
the designed trunk (entry on the west edge, spine on M6 in the south strip, split buffer below the centre of
geometry, taps tuned to each partition's insertion delay), built before ``clock_tree_synthesis -clk_nets``
on the tap nets, and views written from the routed partitions. Figures here rest on placed views and are
estimates.
