R27: the top's clock trunk, first build
=======================================

The trunk script (``flow/trunk.tcl``) was first run on the top's stitched placement of R13, whose
partition views were the slice's routed views of R14 and geometry's placed views of R09. It takes every
sink off ``clk``, runs a spine of BUFx12f repeaters from the west edge to the split at x = 321.2 um, one
branch from the split to each partition pin, and a tap for the strip registers beside each pin, then
builds the trees below the taps and the top's clock gates:

::

   Trunk: 5 partition clock pins, 2219 top sinks
   Trunk: split at x = 321.2 um
     u_slice3: pin at x = 573.9 um, 252.7 um from the split
     u_slice2: pin at x = 459.0 um, 137.9 um from the split
     u_slice1: pin at x = 183.3 um, 137.9 um from the split
     u_slice0: pin at x = 68.5 um, 252.7 um from the split
     u_geometry: pin at x = 315.1 um, 6.1 um from the split

The first version padded one buffer at a time and measured every register after each pad, which had not
finished the first branch after five minutes. The script now measures one pad's delay (22.9 ps for a
BUFx2 at SS) and pads in up to three rounds. Geometry's placed view has no clock tree, so its clock pin
carries every register's pin load and read 1.1 ns. That run was given an insertion delay of -600 ps for
geometry, to test the padding only:

===============================  ======================  ======================
Branch                           Before padding (ps)     After padding (ps)
===============================  ======================  ======================
Slice 0, partition / top         633.6 / 560.4           666.1 / 658.9
Slice 1, partition / top         575.2 / 517.7           660.0 / 661.0
Slice 2, partition / top         572.5 / 483.7           657.3 / 665.4
Slice 3, partition / top         629.7 / 517.4           668.7 / 665.2
Geometry, partition / top        (stale view) / 455.4    665.9 / 669.4
===============================  ======================  ======================

42 pads brought the ten arrivals to within 12 ps of one another. The spine and the longest branch put the
far slices' pins at about 375 ps, so with the partitions' own 259 ps the register latency of the whole
block is about 665 ps at SS.

Hold repair after the tree then stopped with ``RSZ-0060`` (5,064 endpoints, the worst -625 ps at
``u_geometry/key_code[15]``), all at geometry's pins, where the placed view's clock-to-output omits the
tree. The top is built only on routed partition views, and this run is the test of the trunk script.
