R24: the slice routed with its memory pins on the M4 tracks
===========================================================

Run R14 left 1,479 router markers at the slice's memory pin edges. The memories stood at the core's first
row, 0.270 um above the core edge, and their pins lie 0.060 um above a multiple of 0.288 um from the
macro's origin. That put every pin centre 0.018 um off the M4 tracks (offset 0.012 um, pitch 0.048 um),
so each pin needed an off-track jog that the router could not clear.

The floorplan now moves each stack to the nearest height with its pins on the tracks (0.288 um), and
the clock tree stage passes over spare flops when it hangs a memory's clock pin. With ten iterations
allowed, the router converged to 12 markers:

::

   [INFO DRT-0199]   Number of violations = 7790.
   [INFO DRT-0199]   Number of violations = 1129.
   [INFO DRT-0199]   Number of violations = 772.
   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 35.
   ...
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 05:20:02, elapsed time = 01:27:56, memory = 9029.74 (MB), peak = 10297.82 (MB)

Two of the 12 are M4 spacing where the lowest pin of the upper memory of a stack (``rd_out[0]``,
0.048 um above its edge) meets the obstruction of the memory below, at y = 42.288 um. The other ten are
M5 spacing between pins at the die edge (``par_data[44]`` to ``[48]``, ``fill_data[33]`` to ``[37]``) and
the M5 power straps, which run to the edge. The floorplan now leaves 0.192 um between the macros of a
stack and keeps M5 pins 0.15 um clear of the M5 straps. Both changes move the partitions' pins, so the
slice and geometry were built again from the floorplan and the top waits for their views.

===============================  ==================  ==================
Figure                           R14                 R24
===============================  ==================  ==================
Router markers                   1,533 (4 iter.)     12 (11 iter.)
Setup WNS at SS, extracted       +114.5 ps           +100.1 ps
Hold WNS at FF, extracted        -0.0 ps             +0.3 ps
Cells (no fill)                  25,464              26,717
Utilization                      54.59%              54.95%
Spares                           2.24%, 22 of 22     2.11%, 22 of 22
Mean clock latency at SS         259 ps              251 ps
===============================  ==================  ==================

The hold margin went from 5 to 10 ps, which added 3,426 hold buffers at the clock tree stage (1,937 in
R14) and 264 more at global route. Utilization is 1.95 points over the specification's 53%. No sign-off
run was made on this database, because the floorplan changed before it finished. All timing figures rest
on the memories' typical-only views and are estimates.
