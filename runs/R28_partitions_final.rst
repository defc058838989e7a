R28 and R29: the slice and geometry routed clean, and their sign-off runs
=========================================================================

Both partitions were built again from the floorplan with the fixes of R24 to R26: stacks 0.192 um apart
with their pins on the M4 tracks, M5 pins clear of the M5 straps, a clock buffer of its own beside each
memory's clock pin, the trees on the clock port padded to one arrival, and hold repair with an iteration
limit and mended leftovers. Detailed route ran on 7 threads and reached zero markers in both:

::

   opu_slice     7488  1022  682  33  10  8  8  0    elapsed 00:40:03
   opu_geometry  10604  1655  1155  39  0             elapsed 00:16:51

The first final stage stopped on the timer's warnings when the reports read the SPEF:

::

   [WARNING STA-1652] build/opu_geometry/6_final.spef line 375981, pin mend_hold_176448:14 not found.

``insert_buffer`` had named a mended net exactly like its buffer, and the SPEF's name map then gave the
same name to the net and to the instance, so the net's internal nodes read as pins of the buffer. The final
stage now renames any net that shares an instance's name (19 in the slice, 70 in geometry) before it writes
the netlist and the SPEF.

===============================  ======================  ======================
Figure                           ``opu_slice`` (R28)     ``opu_geometry`` (R29)
===============================  ======================  ======================
Router markers                   0                       0
Setup WNS at SS, sign-off        +111.1 ps               +92.5 ps
Hold WNS at FF, sign-off         +0.2 ps                 +2.1 ps
Hold buffers (tree, route)       2,710, 198              4,187, 932
Cells (no fill)                  26,502                  30,324
Utilization                      55.17%                  55.19%
Spares                           2.20%, 22 of 22         2.14%, 32 of 32
Mean clock latency at SS         285.8 ps                256.8 ps
Clock skew                       37.6 ps                 51.3 ps
Power (sign-off, TT)             24.2 mW                 58.9 mW
Static IR drop                   within 2.0%             0.45% (2.8 mV)
Coverage, lines and branches     at least 99.5%          99.5%, 99.5%
Mutants caught, all / control    28 of 30, 18 of 20      29 of 30, 20 of 20
===============================  ======================  ======================

Sign-off (``signoff run signoff/opu_geometry.toml -j 3``) passed 26 checks on geometry, among them
routing, DRC, LVS, slack in both modes, IR drop, gatesim and mutants. It failed two:

::

   FAIL  clocks       8 of 10 items passed, 706 s
         fail slew/func/TT: 127.5 ps (at most 60), u_segmenter.g_level[1].occupancy[2]_reg/CLK; 54 of 6113 pins over
   ERROR record       0 of 1 items passed, 0 s

The slow leaf net, ``clknet_3_2_0_u_segmenter.run_clk``, has 11 sinks between x = 42.6 and 73.5 um at
y = 88 to 96 um, on both sides of the pair of level-1 tables (x = 52.8 to 70.6 um). The macros block M2
to M4, so the net goes round the pair. The tree builder clusters sinks up to its default diameter, wider
than a pair. A second build of geometry from the clock tree stage with the sink clusters capped at 15 um
(run R31, in a separate build folder) routed clean as well (setup +87.7 ps, hold +1.0 ps, zero markers)
but failed the same 54 pins at 126.1 ps. The slow net is not a leaf cluster: it is a third-level branch of
the tree below the segmenter's clock gate (``u_segmenter.run_clk``), which feeds 11 registers directly, so
the cap does not reach it. The cap was taken out again. The next geometry run splits such nets after
routing by ECO, or keeps the segmenter's registers to one side of the pair. The record check waits for a
run that passes.

On the slice, the first sign-off run passed every check that measures the layout: routing, DRC, LVS,
slack, clocks, IR drop, power, gatesim (24 of 24) and mutants. It failed only where ``signoff/pending``
still listed the misses of R14 (for example "nothing fails under the pending row opu_slice:lvs: remove
the row"). Those rows were removed, and the second run (``signoff run signoff/opu_slice.toml -j 4 --record``) gave ``SIGNOFF PASS opu_slice: 27 passed`` and wrote the slice's row of figures to ``runs/signoff.csv``.

Utilization ends 2.2 points over the specification's 53% in the slice and 3.2 points over 52% in geometry,
which the layout check reports as a miss. The hold buffers for the memories' 50 ps hold time are the
cause. All timing, power and drop figures rest on the memories' typical-only views and are estimates.
