# Uzhhorod-OPU

Uzhhorod-OPU is the octree sparse pooling unit of a lidar compression and perception SoC. It takes tiles of up to 512 occupied voxels on a 288-bit AXI4-Stream, sorts them by Morton code, and returns for every tile the pooled parents of four octree levels on a 256-bit feature stream and their occupancy tables on a 34-bit stream. It is built in ASAP7 at 1.0 GHz in three levels: `opu_slice` (hardened once, placed four times), `opu_geometry` (hardened) and `opu_top`, with 28 SRAM macros.

![opu_top routed in run R48: four slices and geometry between the south, north and west strips](runs/opu_top_route.png)

## Status

**Every level of A0 and B1 is signed off (SIGNOFF PASS), and every own check passes,** on run R48 (`runs/R48_build_from_empty_folder.rst`): one `make signoff SIGNOFF_FLAGS=--record` at commit c0098fa built every level of both revisions from RTL in an empty build folder, signed them off, ran the own checks, the B1 layer check and the hand-off, and ended without a failed target (3 h 52 min on 15 cores). A release run, `make signoff SIGNOFF_FLAGS=--release` at commit 0d01974 on run R48's build, passed the release bars at every level (record and faults included) and ended without a failed target. Release 1.0 is tagged `v1.0` on run R47's build, whose release run passed likewise. The figures below are run R48's sign-off unless another run is named.

| Level | A0 | B1 |
|---|---|---|
| `opu_slice` | **SIGNOFF PASS** (28 passed): setup +135.2 ps, hold +8.2 ps, 24,025 cells | **SIGNOFF PASS** (29 passed): setup +136.0 ps, hold +4.5 ps |
| `opu_geometry` | **SIGNOFF PASS** (28 passed): setup +99.4 ps at SS, hold +0.8 ps at FF (+19.6 ps at SS), 25,698 cells, IR drop 0.51% | the same layout as A0 |
| `opu_top` | **SIGNOFF PASS** (30 passed): setup +39.9 ps at SS, hold +8.8 ps at FF (+28.2 ps at SS), 21,664 cells, IR drop 0.83%, no router marker | **SIGNOFF PASS** (30 passed): setup +29.3 ps at SS, hold +10.2 ps at FF (+27.4 ps at SS) |

What is closed: the partitions at their die goals (C5), geometry's clock-pin slew (C4) and its routed timing, the top's second floorplan with no overflow (C1), its clock trunk (C2), the strip-by-strip scan stitching (C3), the restored internal assertions (C6), and from the reviews of the second full pass and of runs R37 to R44: the power via stacks off the partitions' pin edges (D1), the GDS merge (D2, D9; LVS passes at the top), the M6 pairs over the partitions' middle row (D3), the bounded leaf clusters (D4), the routed-wire repair among a partition's own wires (D5), the thread count of a nested make (D6), B1's route, which keeps A0's clock wires and routes every signal net again (D7), the spare flops' clock slew (D10), the top's hold on `m_feat_tready` (D11), the M4 pads of the strips' via stacks (D12), the voxel inputs' paths into lane 1 (D13), the pinned thread counts (D14), B1's fill (D15), the ready input's paths into lane 0 (D17), B1's swap stage (D19), B1's clock-pin slew (D20), the hold on lane 3's registered ready (D21) and B1's top record (run R45). The partitions built from empty in run R48 are byte for byte run R46's (synthesized and final netlists, final DEF). On A0's final databases and netlists of run R48 every own check passes: flat timing (below), the scan shift through all 8 chains, the four-state run, the SLVT share (slice 3.2%, geometry 5.5%, top 1.5%) and the layout check at every level (the top: 59 of 59 spare squares, 2.45% spares, outline 5.04:1, channels 2.0 um), and each own check's self-test found its planted fault. On run R48's GDS the B1 layer check passes both levels (only routing and via layers differ) and its self-test passes, and `make handoff` wrote the 13 views of each revision.

What is open:

* `cmd_drop` is always 0 since geometry sends one command per code, so the slices' logic for dropped keys is never used; a mutant there cannot be caught at the top.
* The top's clock tree stage does not repeat byte for byte (D16): mirroring breaks ties differently from run to run, so each rebuilt top differs slightly. Run R48 mirrored one cell more than run R47 from the same netlist; its A0 top came within 1 ps of run R47's setup, but B1's top lost 16.0 ps (+45.3 to +29.3 ps), more than the 2% within which the record item holds a figure, so a rebuilt top must be recorded again before a release run.
* The hold mending after the clock tree and global route repairs reads its margin in the wrong time unit and mends only pins below about 0 ps (D18, low); the routed repair and sign-off judge hold on the extracted wires.

Timing, power and drop figures rest on the SRAM macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 1.0 GHz at SS and FF with 5% OCV, extracted | setup +135.2 ps, hold +8.2 ps (sign-off); B1 +136.0 ps, +4.5 ps | R48 |
| Core clock, geometry | as above | setup +99.4 ps, hold +0.8 ps (sign-off) | R48 |
| Core clock, top | as above | setup +39.9 ps at SS, hold +8.8 ps at FF (sign-off); B1 +29.3 ps, +10.2 ps | R48 |
| Flat timing | the same, across the levels, hold at SS and FF | A0 func: setup +25.8 ps at SS, hold +16.6 ps at SS, +0.8 ps at FF; shift: setup +794.2 ps, hold +19.6 / +0.8 ps. B1 func: +12.7 ps, +14.9 / +0.8 ps; shift: +795.1 ps, +19.6 / +0.8 ps | R48, `scripts/flat_timing` |
| Tile rate | at most 2,300 cycles a tile | 2,297 cycles, with the tile of 300 duplicates at 2,121 | sign-off bench, R48 |
| Cells | about 120,000 placed in total | 24,025 a slice, 25,698 in geometry, 21,664 in the top, taps included and fill left out | R48 |
| Utilization | 53% slice, 52% geometry | slice 51.17%, geometry 49.32% | R48, `check_layout.tcl` |
| Outline | about 5:1, channels at most 12 um, top within 85,500 um² | 655.8 x 130.1 um (85,343 um², 5.04:1), strips 11.88 um, channels 2.0 um | R48, `check_layout.tcl` |
| Spares | 2 to 3%, six gates and a scan flop in every 25 um square | slice 2.23%, 22 of 22; geometry 2.61%, 35 of 35; top 2.45%, 59 of 59 | R48, `check_layout.tcl` |
| Routing | no marker | 0 at every level of A0 and B1 (sign-off) | R48 |
| Bench | every run passes | 15 of 15 items at geometry and the slice; 16 of 16 at the top and B1's top | R48 |
| Coverage | 90% of lines and branches | at least 99.5% at every level | R48 |
| Power | | slice 24.2 mW, geometry 58.7 mW, top 163.6 mW in all; estimates | R48 |
| IR drop | 1.0% at the top, 2.0% in a partition | slice 0.49%, geometry 0.51%; top 0.83% VDD, 0.74% VSS | R48 (sign-off) |
| B1 bench | every A0 run with B1's expectations, and the directed cases | 16 of 16 items | `make b1-test` |

![opu_geometry routed, run R48 (the same layout as run R46), with the level tables hanging from the north edge](runs/opu_geometry_route.png)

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

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at every level, the slice through global placement with the flow checks and the floorplan check (which must also fail on a database with planted faults), and `signoff run --early` at every level. It took 15.5 minutes on 15 cores from a clean clone with an empty HOME, beside a release sign-off run (commit 0d01974).

To build a level through placement, use `make place LEVEL=opu_slice` (or `opu_geometry`, `opu_top`), or `make place-all`; `make final LEVEL=...` goes on to the GDS. Between detailed route and fill, a repair stage extracts the routed wires in a session of its own and, where a level misses its setup or hold margin or a slew limit, repairs the paths; a partition then routes only the nets that the repair changed, among its own wires, and the top routes every signal net again (`ROUTE_ECO_REROUTE`). Before its repair, the stage at the top splits every net with more than 8 loads on a setup path under 60 ps, by position, behind one buffer per group (`flow/split_loads.tcl`, `ROUTE_ECO_SPLIT_*`), since flat timing counts the ports' budgets from a later reference than the top's own timing (finding D17). A level that meets its margins passes through unchanged. A level may name pins and inputs whose setup paths get faster threshold-voltage flavours on the filled database (`FINAL_VT_SWAP_THROUGH`, `FINAL_VT_SWAP_FROM`): the swap stage finds the list on the level's own routed wires (`flow/vt_swap_list.tcl`, written to `build/LEVEL/5_4_swap.list`) and applies it; each swap keeps the cell's size and pins, so no wire moves. B1's route stage keeps A0's clock wires and routes every signal net again (`ECO_ROUTE_KEEP_WIRES`).

`make signoff` builds every level of A0 to GDS, the partitions side by side, and signs off each level as soon as it is built. It runs the own checks (`make own-checks`, with their bad-input self-tests in `make own-checks-selftest`) as soon as A0's top is built, and beside them applies the two B1 changes to A0's routed slice and top (`make b1-all`) and signs off B1; then it runs the B1 layer check (`make check-b1-layers`, with `check-b1-layers-selftest`) and the hand-off (`make handoff`). `SIGNOFF_FLAGS` passes options to every sign-off run: a release runs `make signoff SIGNOFF_FLAGS=--release`, whose runs compare their figures with `runs/signoff.csv` (a run of its own with `--record` writes them), and `SIGNOFF_JOBS` (default `THREADS`) sets each sign-off run's cores. From an empty build folder it took 3 hours 52 minutes on 15 cores in run R48. Given again in the same clone after a stop, the same command goes on from the last finished stage and makes every sign-off run again. As soon as B1's top is built, it also runs flat timing on B1 (`make check-flat-timing-b1`). The own checks are the four-state run, the SLVT share, flat timing across the hierarchy (setup at SS, hold at SS and FF, in both modes), the scan shift through every chain and the layout target check (`make check-layout LEVEL=...`: partition sizes, outline, channels, utilization and spares). The constraints set no slew limit on clock paths, so no own clock slew script is needed; sign-off measures the clock-pin slew.

B1's sources are the frozen sources with the patches in `eco/` applied to a copy in `build/b1/tree` (`make b1-tree`); `make b1-test` runs the model's tests and the B1 bench there. `make handoff` writes the views of both revisions to `build/handoff/A0` and `build/handoff/B1`, as the integration notes describe.

Stages restart from the one whose inputs changed, judged by content. `THREADS` (default 4) sets the thread count of each tool, and `ROUTE_THREADS` (default 7) that of detailed route. A placer's or router's result depends on its thread count, so a level pins the counts that its signed-off run used: the top runs every stage at 8, and detailed route and the repair stage at 12 (`flow/opu_top.mk`), and B1's slice route runs at 6 (`B1_ROUTE_THREADS` in `flow/opu_slice.mk`). Give no `THREADS` on make's command line for a build, since it would override them.
