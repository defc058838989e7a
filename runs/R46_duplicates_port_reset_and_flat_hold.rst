R46: one command per code, the held register access, and flat timing at SS and on B1
======================================================================================

Run R46 builds geometry and the top again from changed RTL, applies B1's two changes to the new A0
slice and top, and signs off every level of both revisions. It ran in a new build folder on a new
machine, from commit f966cde, as ``make signoff SIGNOFF_FLAGS=--record``, after the partitions had been
built by ``make LEVEL=... final views`` from the same sources.

The changes
-----------

Tile rate. A 512-voxel tile of 699 parents whose first 212 keys close every parent and whose other 300
keys repeat the last code ran at 2,324 cycles a tile. The segmenter pushed one command for every key, so
the duplicates filled the 256-entry command queue while the slices were still sending the parents of the
first keys. The segmenter now pushes one command per distinct code, from the last key of the code, with
the index of the kept key. A key that pushes none gives its queue reservation back at the segment stage.
The model follows the RTL, and its search over tiles with and without duplicate codes finds no tile under
700 parents above 2,300 cycles at 256 entries.

==========================================  ==================  ==================
Sustained workload with two copies of       Old RTL             New RTL
the tile, top-level bench
==========================================  ==================  ==================
Largest tile period (``bench_tile_cycles``)  2,324 cycles        2,297 cycles
Periods after the copies                    2,324 cycles        2,121 cycles
Sign-off's goals item                       fail (at most 2,300)  pass
==========================================  ==================  ==================

The bench itself prints the figure, and sign-off's goals item judges it against the specification.

Register port reset. The port reset cleared the handshake state, so a ``csr_req`` held high through the
reset started the same access again after the release. A new ``access_done`` flop holds the handshake
state, and the reset clears it and ``request_level`` only while ``csr_req`` is low. With the old port the
new sweep tests fail in A0 (seeds 8 and 10: the held write performed again after a core reset) and the
B1 bench fails its registers and sweep runs (OVERSIZE read 0, expected 1). With the mend both benches pass
16 of 16, and the top's mutants item catches 30 of 30 and 19 of 20 in control logic.

Flat timing. ``scripts/flat_timing`` now times hold at SS as well as at FF, in both modes, and
``make check-flat-timing-b1`` runs it on B1's slice and top inside ``make signoff``.

Geometry's first build
----------------------

Geometry built from the changed RTL has about 1,100 fewer cells (25,382 against 26,487). Its first build
missed two targets:

========================================  ================================
First build of geometry                   Figure
========================================  ================================
Spare share (layout check)                FAIL 1.97%: 79.6 of 4,039.0 um²
Spare sets in each 25 um square           3 (round of 3.35)
Hold at FF (flow report)                  -0.1 ps into ``u_key_b.u_bank1.u_ram/wd_in[10]``
Setup at SS (flow report)                 +89.4 ps
========================================  ================================

The spare target is counted on the placed cells, which grow by about 14% to the final database, so
geometry now counts it for 3%, four sets a square. The routed repair had aimed hold at its 0 ps margin,
and routing the changed nets again left -0.1 ps, so it now aims 5 ps above.

The second build had four slew violations after detailed route. The repair buffered them, legalizing moved
routed cells by up to 5.4 um, and the route of the changed nets among the other wires stopped::

    [ERROR DRT-1231] Pin u_sort.u_histogram.counts\[118\]_reg/SI does not have access point

Geometry's repair stage now routes every signal net again, as the top's does, and keeps the clock wires.
The repair stage's route, from scratch with the clock wires kept, then left three markers at a level
table's read data pin after 10 iterations, and the three rounds on the marked nets alone kept them::

    violation type: Short
        srcs: net:g_level\[1\].u_table.rdata_bank1\[33\] net:VDD
        bbox = (74.1010, 83.1840) - (74.2480, 83.2080) on Layer M4

Geometry's repair stage now routes to 30 iterations (``ROUTE_ECO_END_ITERATION``), and its route ended
with no marker.

=====================================  ==================  ==================  ==================
Geometry, flow report                  Run R45             R46, first build    R46, final
=====================================  ==================  ==================  ==================
Cells (taps in, fill out)              26,487              25,382              25,698
Cell area                              4,273.0 um²         4,039.0 um²         4,067.6 um²
Utilization                            50.52%              49.16%              49.32%
Spare share, squares                   2.48%, 35 of 35     1.97%, 35 of 35     2.61%, 35 of 35
Setup at SS / hold at FF               +27.5 / +1.3 ps     +89.4 / -0.1 ps     +99.4 / +0.8 ps
Router markers                         0                   0                   0
=====================================  ==================  ==================  ==================

Run R45's column gives sign-off's timing, the others the flow's own report.

Geometry's sign-off in the make run failed one item: ``structure``, with ``1 constant outputs not listed
under [[allow]] what = "constant_output": cmd_drop``. The port is now listed with its reason, and a
sign-off run of its own followed.

Sign-off of the partitions
--------------------------

=============  ===========================  ===============================================================
Level          ``--record`` sign-off        Figures
=============  ===========================  ===============================================================
opu_slice      SIGNOFF PASS, 28 passed      setup +135.2 ps, hold +8.2 ps, 24.2 mW (the same layout as R45)
opu_slice_b1   SIGNOFF PASS, 29 passed      setup +136.0 ps, hold +4.5 ps
opu_geometry   SIGNOFF PASS, 28 passed      setup +99.4 ps at SS, hold +0.8 ps at FF (+19.6 ps at SS),
                                            IR drop 0.51%, 58.7 mW, mutants 96.7% and 100% in control
=============  ===========================  ===============================================================

Power and IR drop rest on the SRAM macros' typical-only views and are estimates.

The top
-------

The top was synthesized from the changed RTL at 8 threads and routed at 12. Its first try stopped at the
swap stage, which names the ready input's AO21 gates by their synthesis names::

    [WARNING STA-0363] pin '_18588_/Y' not found.
    build/opu_top/logs/swap_list.log: a constraint names an object that does not exist

The AO21s whose B input is ``m_feat_tready`` and whose loads reach each lane's ``m_feat_tdata`` registers
are now ``_18581_`` (lane 1), ``_17695_`` (lane 0) and ``_18076_`` (lane 3). The names must be found again
whenever the top's RTL changes.

=========================================  ===============  ===============
The top, flow figures                       Run R45          Run R46
=========================================  ===============  ===============
Mirrored cells in the clock tree stage      7,376            7,544
Setup at SS / hold at FF, global route      n/a              +0.8 / +2.5 ps
Routed, before the repair                   +15.2 / -13.1    -2.7 / -4.3 ps
Hold buffers in the repair stage            361              824
Split buffers                               34               34
After the repair (extracted)                n/a              +42.3 / +12.7 ps
Setup at SS, final (flow)                   +44.7 ps         +43.1 ps
Hold at FF, final (flow)                    +8.7 ps          +12.8 ps
Cells, cell area                            21,883, 3,489.1  21,764, 3,482.1
Router markers                              0                0
=========================================  ===============  ===============

The top's sign-off
------------------

The first sign-off run of the top failed its crossings item, on the constant that geometry now drives::

    fail unlisted/func: 4 crossings with no [[crossing]] entry: u_geometry.cmd_drop (asynchronous) to
    u_broadcast.gen_slice[3].command_stage[5]_reg (clk).

The constant is now a listed crossing in both revisions' configurations. The run after it, with
``--record``, failed the constrained item, for the same cause::

    fail endpoints/func: 4 endpoints are unconstrained: u_broadcast.gen_slice[0].command_stage[5]_reg/D, ...

Geometry's timing view gives ``cmd_drop`` no arc, since the pin is tied, so the top's broadcast registers
of the drop flag have no launching clock. This is a fault of the mend, not of the tool. It stands in
``signoff/pending``. The mend is in the top's RTL, where the slices' drop inputs can be tied to 0 without a
broadcast stage, and it has not been built. The run ended with ``SIGNOFF FAIL opu_top (not signed off): 28 passed; failed: constrained, levels``.
The levels item failed because the top's RTL changed while the run went on (the mend below), and the
partitions' reports list ``rtl/opu_top.sv`` among their inputs::

    fail opu_slice: build/signoff/opu_slice/report.json says PASS, but changed since: rtl/opu_top.sv

The other items passed, among them slack, corners, electrical, equiv, clocks, drc, lvs, ir and gatesim.

Flat timing on run R46's A0, with the hold at SS added:

==========  =================  ==================  ==================
Mode        Setup at SS        Hold at SS          Hold at FF
==========  =================  ==================  ==================
func        +22.3 ps           +16.6 ps            +0.8 ps
shift       +793.3 ps          +19.6 ps            +0.8 ps
==========  =================  ==================  ==================

The four-state run (3 runs) and the SLVT share (3 inputs) passed. B1's top was still in its route stage when
the session ended, so B1's top sign-off and flat timing on B1 did not run. The hand-off views were not
written from run R46.
