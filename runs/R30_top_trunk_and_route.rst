R30: the top's trunk on routed partition views, and its global route
====================================================================

The top was placed again on the routed views of R28 and R29 (their LEF pins moved with the new
floorplans), and its clock tree stage was run three times while the trunk script changed.

First, each branch ran straight from the split to its pin, and BUFx2 pads at the split made up the
difference: 11 pads on geometry's branch and 4 on slice 0's top registers. At SS the ten arrivals came
within 20 ps, but at FF the pads lose more delay than the repeaters and wires do, and the reference
register of the input ports, in geometry's group, read 110 ps ahead of slice 0's input lanes:

::

   377.5 ^ spare_north_15_0_6/CLK (SDFHx1_ASAP7_75t_L)          [reference of the input delay]
   488.9 ^ u_input_lane0.lane_pin[13]_reg/CLK (SDFHx1_ASAP7_75t_L)
   -95.6   slack (VIOLATED)
   [ERROR RSZ-0060] Max buffer count reached.

Second, every branch was given the longest branch's length and number of repeaters, turning back past a
nearer pin, and the pads became BUFx12f, the trunk's own cell. The partitions' pins then arrived within
37 ps of one another before padding. The top's registers still shared one tap a partition, and a tap's
tree spanned its partition's south and north strips, so some registers sat 100 ps from the others.

Third, the top's registers were split by strip: south, north and, beside slice 0, the west strip, each
with its own tap fed like the branch's last repeater. Three rounds of padding gave:

::

   Trunk: 15.8 ps a pad
   Trunk: round 1, register arrivals spread over 175.9 ps
   Trunk: round 2, register arrivals spread over 34.8 ps
   Trunk: round 3, register arrivals spread over 33.0 ps
   Trunk: 102 pads
   Mean clock arrival at the registers: 682.6 ps at the slow corner

Hold at FF still needs many buffers, because groups matched at SS spread at FF. The worst paths run
between strips along the chains and from the input ports. Repair got a limit of 45% of the top's cells in
buffers (``CTS_MAX_BUFFER_PERCENT``), against the stock 20%, which the first two tries hit:

::

   [INFO RSZ-0046] Found 4207 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4409 hold buffers.
   Hold mending: 1811 buffers
   worst slack min -41.9

The setup figure of the stage, -661 ps, is a scan path: the chain stitched in bands runs from the last
spare flop of the south strip, at the east end, to the reset stage in the west strip, 600 um away. The flow
times scan paths at the functional clock because it leaves the scan enable free, and sign-off's functional
mode holds the enable low, so it does not see the path. Shift timing at 10 ns covers it.

The first global route of the top did not converge. After 50 extra iterations the router began to take
the clock trees' non-default rule off net by net (``GRT-0273``) and was stopped after 45 minutes. The
second try routes the top's clocks at plain spacing (``ROUTE_CLOCK_NDR = 0``), allows 20 extra iterations
and goes on with any overflow left (``ROUTE_ALLOW_CONGESTION = 1``), so that the top reaches a routed
database and its markers are measured.

The second global route finished in 8 minutes with overflow left on every layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              227138         88562           38.99%             8 /  1 / 1041
   M3              296389        109055           36.79%             2 / 11 / 2527
   M4              242948        108376           44.61%             9 /  1 / 1804
   M5              230920         48847           21.15%             1 / 10 / 8184
   M6              620797        127006           20.46%            10 /  1 / 8216
   M7             1197294        182199           15.22%             1 / 14 / 7613
   Total          2815486        664045           23.59%            31 / 38 / 29385
   worst slack max -2056.2
   worst slack min -351.0

Of the 9,139 congested gcells in the report, 8,434 lie over the partitions, 642 in the south strip and 63
in the north strip. Over a partition the top has only M6 for east-west wires (M1 to M5 belong to the
partition), and the M6 straps and the router's 25% reserve leave 3 tracks a gcell. The strips are 5.1 um
tall, so the east-west wiring of the input stage and the broadcast pipelines along the south strip, and of
the four 64-bit output lanes along the north strip toward the centre, spills over the partitions' edges,
where it crowds M6 next to the strips. Usage is only 23.6% overall: the router left the overflow near the
strips instead of spreading it across the partitions' 106 um of M6. The specification's strips of 5.4 um
do not hold the top's east-west wiring, and the next floorplan either widens the strips or reserves M6
tracks over the partitions for the top, with the global route allowed more iterations.
