# Uzhhorod-OPU

Uzhhorod-OPU is the octree sparse pooling unit of a lidar compression and perception SoC. It takes tiles of up to 512 occupied voxels on a 288-bit AXI4-Stream, sorts them by Morton code, and returns for every tile the pooled parents of four octree levels on a 256-bit feature stream and their occupancy tables on a 34-bit stream. It is built in ASAP7 at 1.0 GHz in three levels: `opu_slice` (hardened once, placed four times), `opu_geometry` (hardened) and `opu_top`, with 28 SRAM macros.

![opu_top routed in run R38: four slices and geometry between the south, north and west strips](runs/opu_top_route.png)

## Status

Both revisions give **SIGNOFF PASS** at every level, each level in a run of its own (B1's geometry is A0's), and every own check passes on A0's final netlists; `signoff/pending` is empty. The block is not yet released, since the clean end-to-end `make signoff` has not passed (see "What is open"). The figures below come from runs R38 and R39 (commits c129b98 to the commit of this README, in the build of run R35 with each stage redone where its inputs changed; see `runs/R38_top_grid_and_b1.rst` and `runs/R39_flat_timing_and_threads.rst`), and from runs R35 and R37 where a row says so.

| Level | A0 | B1 |
|---|---|---|
| `opu_slice` | **SIGNOFF PASS** (28 passed, run R38, on its GDS streamed again; the same figures as run R35: setup +135.2 ps, hold +8.2 ps) | **SIGNOFF PASS** (29 passed, run R38, the frozen check among them): setup +136.0 ps, hold +4.5 ps; only routing and via layers differ from A0 |
| `opu_geometry` | **SIGNOFF PASS** (28 passed, run R38): setup +27.5 ps, hold +1.3 ps, no router marker | the same layout as A0 (no change in B1) |
| `opu_top` | **SIGNOFF PASS** (30 passed, run R39, after its 150 threshold-voltage swaps): setup +37.2 ps at SS, hold +11.8 ps at FF, clock-pin slew at most 57.5 ps, port skew at most 31.3 ps, IR drop 0.83%, DRC (185 of 924 windows sampled), LVS and the level check pass | **SIGNOFF PASS** (30 passed, run R39, the frozen check among them): setup +26.4 ps at SS, hold +7.4 ps at FF, clock-pin slew at most 58.6 ps, port skew at most 32.3 ps, IR drop 0.83%; only routing and via layers differ from A0 |

What is closed: the partitions at their die goals (C5), geometry's clock-pin slew (C4) and its routed timing, the top's second floorplan with no overflow (C1), its clock trunk (C2), the strip-by-strip scan stitching (C3), the restored internal assertions (C6), and from the reviews of the second full pass and of run R37: the power via stacks off the partitions' pin edges (D1), the GDS merge (D2, D9; LVS passes at the top), the M6 pairs over the partitions' middle row (D3; IR drop 0.83%), the bounded leaf clusters (D4), the routed-wire repair among a partition's own wires (D5), the thread count of a nested make (D6), B1's route, which now keeps A0's clock wires and routes every signal net again (D7; the B1 slice signs off), the spare flops' clock slew (D10), the top's hold on `m_feat_tready` (D11; +11.8 ps at FF in sign-off) and the M4 pads of the strips' via stacks (D12; DRC passes at the top). The voxel inputs' paths into lane 1 (D13) now pass flat timing after 23 more swaps (run R39), and the thread counts of the signed-off runs are pinned in the level settings (D14). On A0's final netlists of run R39 every own check passes: flat timing (func setup +14.3 ps at SS, hold +1.9 ps at FF; shift +868.6 and +7.5 ps), the scan shift through all 8 chains, the four-state run, the SLVT share (top 1.8%) and the layout check (the top: 59 of 59 spare squares, 2.44% spares, channels 2.0 um). `make handoff` wrote the 13 views of each revision from run R39's final tops. The B1 layer check passes both levels on run R39's GDS (only routing and via layers differ), B1's fill now matches A0's, flavours included (D15), and the check's self-test passes (run R38).

What is open, each with its figure in `signoff/pending`:

* `make signoff` has not passed end to end from a clean checkout (C7). The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit e8b72d8 with `build` linked to an empty folder (run R40, started 23:59), gave **SIGNOFF PASS** with `--release` at both partitions (29 passed each, the lock and record items among them; geometry setup +27.5 ps, hold +1.3 ps; the slice +135.2 ps, +8.2 ps; their DEF and SPEF the same as the signed-off ones) and at B1's slice (30 passed; +136.0 ps, +4.5 ps). It rebuilt the top (the spare cells held out of mirroring and the swap list found on the build's own wires, D16): 186 swaps, final report setup +44.5 ps and hold -0.4 ps. Its own flat timing then **failed** func setup at SS by less than 0.05 ps (-0.0 ps, `m_feat_tready` to `m_feat_tdata[27]_reg` in lane 0, SLVT throughout, the capture register clocked 137 ps before the port's reference), so this run cannot pass. The rebuilt top itself gave **SIGNOFF PASS** with `--release` (31 passed, the record item among them: setup +23.4 ps, hold +9.5 ps), and the scan shift, the four-state run, the SLVT share (top 2.1%) and the layout check passed; B1's top was still being routed when this README was written. The run also takes longer than a working session (partitions 2 h 25 min, the top about 3 h 35 min more), so B1's top sign-off cannot end within one. The figures in the table above stay those of runs R38 and R39, whose top is not the one that this run rebuilt. Next: the ready net's paths into lane 0 (or a setup margin for the routed repair that covers flat timing's later port reference) and a shorter or resumable release run.
* The top's clock tree stage still does not repeat byte for byte (D16): in run R40 it mirrored one pad of the clock trunk that three test runs on the same placed database did not (7,366 against 7,365 cells). The flow no longer depends on a repeat, but a rebuilt top's figures differ slightly from run to run.

Timing, power and drop figures rest on the SRAM macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS and FF with 5% OCV, extracted | setup +135.2 ps, hold +8.2 ps (sign-off); B1 +136.0 ps, +4.5 ps | R35, R38 |
| Core clock, geometry | as above | setup +27.5 ps, hold +1.3 ps (sign-off) | R37, R38 |
| Core clock, top | as above | sign-off: setup +37.2 ps at SS, hold +11.8 ps at FF (before any swap, R38: setup -2.9 ps); B1 +26.4 ps, +7.4 ps | R38, R39 |
| Flat timing | the same, across the levels | func: setup +14.3 ps at SS (`m_feat_tready`), hold +1.9 ps at FF; shift: setup +868.6 ps, hold +7.5 ps | R39, `scripts/flat_timing` |
| Tile rate | at most 2,300 cycles a tile | 2,297 cycles | sign-off bench, R38 |
| Cells | about 120,000 placed in total | 24,025 a slice, 26,485 in geometry, taps included and fill left out (R35); 21,894 in the top (R38) | R35, R38 |
| Utilization | 53% slice, 52% geometry | slice 51.17%, geometry 50.52% | R37, `check_layout.tcl` |
| Outline | about 5:1, channels at most 12 um, top within 85,500 um² | 655.8 x 130.1 um (85,343 um², 5.04:1), strips 11.88 um, channels 2.0 um | R38, `check_layout.tcl` |
| Spares | 2 to 3%, six gates and a scan flop in every 25 um square | slice 2.23%, 22 of 22; geometry 2.48%, 35 of 35; top 2.44%, 59 of 59 | R37, R38, `check_layout.tcl` |
| Routing | no marker | 0 at every level, B1's slice and top included | R35, R37, R38 |
| Bench | every run passes | 15 of 15 items at geometry and the slice; 16 of 16 at the top | R38 |
| Coverage | 90% of lines and branches | at least 99.5% at every level | R37 |
| Power | | slice 24.1 mW, geometry 59.0 mW, top 163.5 mW in all (estimates) | R35, R37, R38 |
| IR drop | 1.0% at the top, 2.0% in a partition | top 0.83% VDD, 0.74% VSS; geometry 0.58% | R38, R37 (sign-off) |
| B1 bench | every A0 run with B1's expectations, and the directed cases | 16 of 16 items | `make b1-test` |

![opu_geometry routed, run R37, with the level tables hanging from the north edge](runs/opu_geometry_route.png)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the vector generator |
| `tests/` | the model's tests and the generated vectors (`tests/cases`) |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the settings of each level |
| `scripts/` | stage stamps, the floorplan and scan target check, the layout target check, GDS streaming, the layout picture, and the own checks (four-state run, SLVT share, flat timing, scan shift) |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the specification, the interface, the design review, integration notes and the verification plan |
| `runs/` | the run table, run records and layout pictures |

## Tools

You need the machine's `signoff` command, which is the project's sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, and Python 3 with pytest (Debian's `python3-pytest`). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is:

    make test

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at every level, the slice through global placement with the flow checks and the floorplan check (which must also fail on a database with planted faults), and `signoff run --early` at every level. It took 19.5 minutes on 15 cores, beside sign-off runs, from a clean clone with an empty HOME (commit fb166a7), and 26.6 minutes at lowered priority beside two sign-off runs and a full build (commit 1730c6c).

To build a level through placement, use `make place LEVEL=opu_slice` (or `opu_geometry`, `opu_top`), or `make place-all`; `make final LEVEL=...` goes on to the GDS. Between detailed route and fill, a repair stage extracts the routed wires in a session of its own and, where a level misses its setup or hold margin or a slew limit, repairs the paths; a partition then routes only the nets that the repair changed, among its own wires, and the top routes every signal net again (`ROUTE_ECO_REROUTE`). A level that meets its margins passes through unchanged. A level may name pins and inputs whose setup paths get faster threshold-voltage flavours on the filled database (`FINAL_VT_SWAP_THROUGH`, `FINAL_VT_SWAP_FROM`): the swap stage finds the list on the level's own routed wires (`flow/vt_swap_list.tcl`, written to `build/LEVEL/5_4_swap.list`) and applies it; each swap keeps the cell's size and pins, so no wire moves. B1's route stage keeps A0's clock wires and routes every signal net again (`ECO_ROUTE_KEEP_WIRES`).

`make signoff` builds every level of A0 to GDS, the partitions side by side, and signs off each level as soon as it is built. It runs the own checks (`make own-checks`, with their bad-input self-tests in `make own-checks-selftest`) as soon as A0's top is built, and beside them applies the two B1 changes to A0's routed slice and top (`make b1-all`) and signs off B1; then it runs the B1 layer check (`make check-b1-layers`, with `check-b1-layers-selftest`) and the hand-off (`make handoff`). `SIGNOFF_FLAGS` passes options to every sign-off run: a release runs `make signoff SIGNOFF_FLAGS=--release`, whose runs compare their figures with `runs/signoff.csv` (a run of its own with `--record` writes them). The own checks are the four-state run, the SLVT share, flat timing across the hierarchy, the scan shift through every chain and the layout target check (`make check-layout LEVEL=...`: partition sizes, outline, channels, utilization and spares). The constraints set no slew limit on clock paths, so no own clock slew script is needed; sign-off measures the clock-pin slew.

B1's sources are the frozen sources with the patches in `eco/` applied to a copy in `build/b1/tree` (`make b1-tree`); `make b1-test` runs the model's tests and the B1 bench there. `make handoff` writes the views of both revisions to `build/handoff/A0` and `build/handoff/B1`, as the integration notes describe.

Stages restart from the one whose inputs changed, judged by content. `THREADS` (default 4) sets the thread count of each tool, and `ROUTE_THREADS` (default 7) that of detailed route. A placer's or router's result depends on its thread count, so a level pins the counts that its signed-off run used: the top runs every stage at 8 (`flow/opu_top.mk`), and B1's slice route runs at 6 (`B1_ROUTE_THREADS` in `flow/opu_slice.mk`). Give no `THREADS` on make's command line for a build, since it would override them.
