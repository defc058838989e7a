R25 and R26: geometry's new floorplan, and hold repair that stalls
==================================================================

Run R25 placed geometry with its level tables hanging one high from the north edge, each level's two
banks back to back, in four pairs with 13.16 um channels (design review, finding U1). Global route then
had no overflow on any layer, against 13,230 in R17, and needed about half the wire:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              346328        118893           34.33%             0 /  0 /  0
   M3              479733        158640           33.07%             0 /  0 /  0
   M4              354740         73583           20.74%             0 /  0 /  0
   M5              336832         13704            4.07%             0 /  0 /  0
   Total          1517633        364820           24.04%             0 /  0 /  0

The first clock tree stage of R25 stopped in hold repair:

::

   [INFO RSZ-0046] Found 3922 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -79.179 | -16043.469 | g_level[3].u_table.u_bank1.u_ram/wd_in[4]
     4470 |       0 |    5019 |            0 |    +4.3% |  -5.206 |  -10.386 | u_drain.incoming[35]_reg/SI
   [ERROR RSZ-0060] Max buffer count reached.

Two causes were found in the database before repair (run R26, the same stage stopped ahead of repair):

* A memory's clock pin was hung directly on the leaf net of the nearest register, which for the level
  tables lay up to 36 um away. The memory was clocked up to 100 ps after the registers that write it, and
  one pin landed on a clock gate's input net. Each memory now gets a buffer of its own beside its clock pin,
  fed from the net that feeds the leaf buffer of the nearest logic register (spare flops and clock gates
  are passed over), so it sees about that register's latency.
* From iteration 240 on, repair kept adding buffers while the worst endpoint, a scan input behind an early
  clock gate, stayed at -22.4 ps, and from iteration 1,240 the total stayed at -600 ps while 2,500 more
  buffers went in. Repair now runs with an iteration limit (``CTS_REPAIR_ITERATIONS``), and each pin it
  leaves under the margin gets a chain of BUFx2 delay buffers of its own by ``insert_buffer -load_pins``.

On the R26 database, repair with the limit and the mending gave:

::

   [INFO RSZ-0032] Inserted 4243 hold buffers.
   worst slack min -22.4
   tns min -677.3
   Hold mending round 1: 167 pins
   Hold mending round 2: 13 pins
   Hold mending round 3: 3 pins
   Hold mending: 183 buffers
   worst slack min 0.0
   worst slack max 123.3

===============================  ==================  ==================
Figure                           R17 (islands)       R25, R26 (pairs)
===============================  ==================  ==================
Global route overflow            13,230              0
Global route wire demand         687,487             364,820
Hold endpoints before repair     not reached         3,922 to 3,947
Hold buffers at the tree stage   not reached         4,426
Hold WNS at FF after repair      -20.8 ps            0.0 ps (placement estimate)
Setup WNS at SS after repair     +101.7 ps           +123.3 ps
===============================  ==================  ==================

The tree builder also hangs the clock gates and the plain registers on separate trees at the clock port.
Their mean arrivals at SS were 257.6 and 267.8 ps, and the stage now pads the earlier one with BUFx2
buffers to the later. The pads measured 20.9 ps each but both trees moved, to 292.2 and 286.3 ps, so the
padding cost about 20 ps of latency for a residue of 6 ps. Hold buffers are 17% of geometry's cells, far
above the plan's 2,600, because every level table and key buffer input needs the memories' 50 ps hold
time. All figures rest on the memories' typical-only views and are estimates.
