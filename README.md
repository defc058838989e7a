# Uzhhorod-OPU

Uzhhorod-OPU is the octree sparse pooling unit of a lidar compression and perception SoC. It takes tiles of up to 512 occupied voxels on a 288-bit AXI4-Stream, sorts them by Morton code, and returns for every tile the pooled parents of four octree levels on a 256-bit feature stream and their occupancy tables on a 34-bit stream. It is built in ASAP7 at 1.0 GHz in three levels: `opu_slice` (hardened once, placed four times), `opu_geometry` (hardened) and `opu_top`, with 28 SRAM macros.

![opu_top after placement: four slices and geometry between the south, north and west strips](runs/opu_top_place.png)

## Status

The block is **not signed off**. The RTL, the reference model, the testbench and the flow through detailed placement are complete at full size, and every level places at 1.0 GHz with setup met at SS. The flow continues to routing, GDS and sign-off: the slice has reached GDS and a first full sign-off run (SIGNOFF FAIL, 20 checks passed, 8 failed), geometry overflows at global route over its level-table islands, and the top's designed clock trunk is not built yet. Every open item stands in `signoff/pending` with its figure.

Function and placement figures come from commit 707a19c, the routed slice from the flow of commit d4c2d6f. The RTL of commit 787644d differs from both only by the removal of internal assertions, which synthesis ignores.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with 5% OCV | placed setup WNS +173 ps (slice), +176 ps (geometry), +199 ps (top); flat +173 ps | R08 to R10, R23 |
| Core clock, routed | as above, extracted | slice +114.5 ps setup, -0.015 ps hold at FF | R14 |
| Tile rate | at most 2,300 cycles a tile | 2,297 cycles | `+test=workload` |
| Command queue | sized by the model | 256 entries needed and built | model budget test |
| Cells | about 120,000 placed in total | 124,194 placed at LEVELS = 4 (20,605 a slice, 20,561 geometry, 13,603 top at synthesis) | R05 to R10 |
| Utilization | 53% slice, 52% geometry | slice 54.59% routed; geometry 50.42% placed | R14, R09 |
| Outline | about 5:1, channels at most 12 um | 628.3 x 116.6 um, 5.4:1, channels 2 um | R10 |
| SLVT share | at most 32% of cells | 3.3% slice, 6.4% geometry, 1.3% top (placed) | `make check-slvt-share` |
| Spares | 2 to 3%, six gates and a scan flop in every 25 um square | slice 2.24%, 22 of 22 squares | R14 |
| Static IR drop | 2.0% in a partition, 1.0% in the top | slice 0.21% (estimate) | R14 |
| Bench | every run passes | 12 of 12 at every level, also on the synthesized netlists of every level and the slice's final netlist from random starts | `make test`, gatesim |
| Coverage | 90% of lines and branches | at least 99.5% at every level | `make test` |
| Mutants | 26 of 30, 14 of 20 control | at least 28 of 30 and 18 of 20 at every level | `make test` |
| Four-state run | no unknown control output after reset | passes on RTL and synthesized netlists | `make check-fourstate` |
| Routing, DRC, LVS | no marker beyond a stock block's | slice 1,513 router markers, 14 DRC markers, 4 shorts; others not routed | R14 |
| Clock slew | 60 ps at TT | slice 91.9 ps at 9 memory clock pins | R14 |

Timing, power and drop figures rest on the SRAM macros' typical-only views and are estimates.

Open items, in the order the next runs take them: pin access at the slice's memories and a detailed route to zero markers; the memories' clock pins on logic registers' leaf nets; geometry's floorplan (the 84 um level-table stacks leave a 22 um band for east-west wiring, and one-high pairs would leave 64 um); the top's designed clock trunk; then routing, GDS and sign-off of geometry and the top, the scan shift through every chain, the B1 changes, and the hand-off views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the vector generator |
| `tests/` | the model's tests and the generated vectors (`tests/cases`) |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the settings of each level |
| `scripts/` | stage stamps, the floorplan and scan target check, GDS streaming, the layout picture, and the own checks (four-state run, SLVT share, flat timing, scan shift) |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the specification, the interface, the design review, integration notes and the verification plan |
| `runs/` | the run table, run records and layout pictures |

## Tools

You need the machine's `signoff` command, which is the project's sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, and Python 3 with pytest (Debian's `python3-pytest`). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is:

    make test

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at every level, the slice through global placement with the flow checks and the floorplan check (which must also fail on a database with planted faults), and `signoff run --early` at every level. It took 13 minutes on 15 cores from a clean clone.

To build a level through placement, use `make place LEVEL=opu_slice` (or `opu_geometry`, `opu_top`), or `make place-all`; `make final LEVEL=...` goes on to the GDS, and `make signoff` rebuilds every level to GDS and runs `signoff` at each level and the own checks (`make own-checks`, with their bad-input self-tests in `make own-checks-selftest`). Stages restart from the one whose inputs changed, judged by content. `THREADS` (default 4) sets the thread count of each tool.
