R32: the top to GDS with its overflow, and its first sign-off run
=================================================================

The top went from the global route of R30, with 29,385 of overflow left and no repair, through a
detailed route of four iterations on 7 threads, fill, extraction and the GDS with both partitions' layouts
(slice and geometry of R28 and R29). It ran as ``make LEVEL=opu_top final PARTITION_VIEWS=``, which takes
the partitions' views as they stand: their clock tree stamps were out of date after flow edits that leave
their results unchanged (the buffer limit at its default of 20%, and the trunk script, which they do not
read), and rebuilding them would have cost an hour. The top's own clock tree database was kept in the same way across the edit that added, and later removed, the sink cluster cap, which was off at the top. A rebuild from a clean checkout redoes all of these stages. The router
did not clear the congestion:

::

   [INFO DRT-0199]   Number of violations = 66846.
   [INFO DRT-0199]   Number of violations = 31486.
   [INFO DRT-0199]   Number of violations = 26432.
   [INFO DRT-0199]   Number of violations = 25249.

Of the 25,194 markers in the final report, 16,878 lie over the partitions (mostly shorts and end-of-line
spacing on M6, M7 and V6, where the top's east-west wires crowd next to the strips) and 8,309 in the south
strip.

``signoff run signoff/opu_top.toml -j 10`` ran in 25 minutes (power 164.9 mW at TT, an estimate) and gave ``SIGNOFF FAIL opu_top: 20 passed``:

===============  =============================================================================================
Check            Result
===============  =============================================================================================
passed           lock, placement, grid, size, structure, equiv, design, parasitics, corners, macros, rtl,
                 bench (16 of 16), constrained, exceptions, sdc, gatesim (24 of 24), power, coverage, mutants
crossings        521 crossings between ``csr_clk`` and ``clk`` had no entry. The register port's request and
                 acknowledge levels are now listed as synchronisers, the held access and read data as
                 qualified by them, and the scan inputs as ``other``. ``--only crossings`` then passed 7 of 7.
                 The port pins' own entry was dropped, since the constraints time them against ``csr_clk``.
slack            setup -1.343 ns at SS on one scan path (``spare_south_25_0_6/QN`` to
                 ``u_reset.top_rst_stage2_reg/SI``), 175 of 11,591 endpoints; hold -0.254 ns, 503 endpoints;
                 output hold -0.063 ns at ``m_geo_tvalid``
electrical       1,111 pins over the slew limit at SS, the worst 4.37 ns on the same scan path
clocks           port skew 226 ps at SS (518 of 583 port registers), clock-pin slew 273 ps at TT at 32 pins
routing          36 of 40 rule items fail, from the router's markers
ir               VDD drop 28.7% (181 mV) in the south strip at x = 164 um, VSS 1.23%
lvs              26 shorts, among them VDD to VSS
drc              14 of 17 rule items fail beyond the stock blocks' rules (such as 250 M4.S.2 and 36 M5.AUX.3
                 markers in the south strip)
levels           geometry's report says FAIL (R29)
===============  =============================================================================================

The scan path with the worst setup and slew is a chain hop of 600 um. The top's chains are stitched in
bands of 5.4 um, and the south strip's band ends at the east end, where the next flop in band order is the
reset stage in the west strip. In the functional mode the scan enable is held low, but sign-off still
times the path at 1 GHz, because the scan input's pin is a plain data pin of the flop. The stitching must
follow the strips, not bands across the die.

Flat timing across the three levels (``make check-flat-timing``) on these final netlists and parasitics:

::

   func: setup WNS -1343.2 ps, hold WNS -258.2 ps (TNS -79,902.7 ps)
   shift: setup WNS +876.3 ps, hold WNS -258.2 ps
   clk      top          2155 registers  min   491.0  mean   672.4  max   919.0 ps
   clk      u_slice0      155 registers  min   680.0  mean   686.9  max   700.0 ps
   clk      u_slice1      155 registers  min   743.1  mean   750.1  max   763.2 ps
   clk      u_slice2      155 registers  min   547.3  mean   554.3  max   567.4 ps
   clk      u_slice3      155 registers  min   761.8  mean   768.7  max   781.8 ps
   clk      u_geometry   2004 registers  min   555.6  mean   566.3  max   600.6 ps

The scan shift (``make check-scan-shift``) linked the top's final netlist with the partitions' (150,917
cells) and shifted 5,540 cycles in Icarus in about 35 minutes. Its first try stopped at the end of slice 2's
chain, because the top's hold repair had strung more than the script's limit of 8 buffers on the scan
output net; the limit is now 64, and the script's self-test still fails its broken and held chains:

::

   pass chain scan_in[0]: 1658 bits out of scan_out[0] after 3882 shifts, true as traced
   pass chain scan_in[5]: 2483 bits out of scan_out[5] after 3057 shifts, inverted as traced
   pass chain scan_in[6]: 64 bits out of scan_out[6] after 5476 shifts, true as traced
   pass chain scan_in[7]: 5426 bits out of scan_out[7] after 114 shifts, true as traced
   scan_shift: 8 chains, 0 failed

The partitions' latencies, matched within 33 ps at SS on placement estimates in R30, spread over 214 ps
once the trunk's wires were routed round the congestion. The layout check passes the outline (5.39:1), the
partition sizes and the five channels (2.00 to 2.05 um, no rows), but fails the spare share (1.76%, since
the 6,220 hold buffers raised the cell area from 2,780 to 3,961 um²) and two of the 57 squares, which
hold 4 spare gates each after legalization.

The top's congestion decides everything else here. The specification's 5.4 um strips do not hold the
top's east-west wiring, so the next floorplan widens the strips or keeps M6 tracks over the partitions
for the top. All timing figures rest on the memories' typical-only views and are estimates.
