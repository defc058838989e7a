R01 and R02: scan enable and supplies of new cells
===================================================

The first slice placement ran on the RTL before integration. Its timing met (190 ps of setup slack at SS),
but the electrical report showed every scan enable pin far outside the slew limit:

::

   Pin                                    Limit    Slew   Slack
   par_data[9]_reg/SE                    320.00 23067.67 -22747.67 (VIOLATED)
   u_top_queue.g_row[5].row_q[31]_reg/SE  320.00 23065.30 -22745.30 (VIOLATED)

The functional SDC holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and both ``buffer_ports`` and
``repair_design`` leave a net under case analysis alone, so the 3,860 scan enable pins hung on the port
without a buffer. The flow now frees the two scan controls before global placement and before repair
(``free_scan_controls`` in ``flow/common.tcl``), so the scan enable gets a buffer tree and shift paths are
seen by repair. Timing reports still read the SDC as it is.

The flow check on the same database failed on 1,587 supply pins:

::

   FAIL place1098/VSS is on no supply net
   Flow checks: 1587 failed

These were the buffers that timing-driven global placement and repair insert after the grid stage has
joined the cells to VDD and VSS. Both placement scripts now run ``global_connect`` before they write the
database.

The utilization check failed as well (53.29% against the specification's 53%), which R05 takes up.

=====================  ================  ================
Figure                 R01               R02
=====================  ================  ================
Setup WNS at SS        +190.0 ps         +167.3 ps
Hold WNS at FF         -8.8 ps           -5.1 ps
Slew violations        3,923             0
Unconnected supplies   1,587             0
Utilization            53.29%            53.76%
=====================  ================  ================

Setup slack fell by 23 ps because the scan enable tree and the port buffers now load their drivers. Hold is
read with ideal clocks before the clock tree and is repaired later.
