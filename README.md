# Uzhhorod-OPU

Uzhhorod-OPU is the octree sparse pooling unit of a lidar compression and perception SoC. It takes tiles of up to 512 occupied voxels on a 288-bit AXI4-Stream, sorts them by Morton code, and returns for every tile the pooled parents of four octree levels on a 256-bit feature stream and their occupancy tables on a 34-bit stream. It is built in ASAP7 at 1.0 GHz in three levels: `opu_slice` (hardened once, placed four times), `opu_geometry` (hardened) and `opu_top`, with 28 SRAM macros.

![opu_top after placement: four slices and geometry between the south, north and west strips](runs/opu_top_place.png)

## Status

The RTL, the reference model, the testbench and the flow through detailed placement are complete at full size. The block is **not signed off**: clock trees, scan stitching, spares, routing, GDS and the full `signoff run` at every level are still open. Figures below come from commit 707a19c.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | placed setup WNS +173 ps (slice), +176 ps (geometry), +199 ps (top) at SS | R08, R09, R10 |
| Tile rate | at most 2,300 cycles a tile | 2,297 cycles | `+test=workload` |
| Command queue | sized by the model | 256 entries needed and built | model budget test |
| Cells at synthesis | about 120,000 placed in total | 20,605 a slice, 20,561 geometry, 13,603 top; 124,200 placed | R05, R08 to R10 |
| Utilization | 53% slice, 52% geometry | 51.2% and 50.4% placed, before spares and hold buffers | R08, R09 |
| Outline | about 5:1 | 628.3 x 116.6 um, 5.4:1 | R10 |
| SLVT share | at most 32% of cells | 8.7% slice, 13.5% geometry, 4.7% top at synthesis | R05 |
| Bench | every run passes | 12 of 12 at every level | `make test` |
| Coverage | 90% of lines and branches | at least 99.5% at every level | `make test` |
| Mutants | 26 of 30, 14 of 20 control | at least 28 of 30 and 18 of 20 at every level | `make test` |
| Hold | met at FF | placed hold WNS -2.8 ps (slice), -13.5 ps (geometry) before the clock tree | R08, R09 |
| IR drop, DRC, LVS, routed timing | as the limits files give | not run yet | |

Timing figures rest on the SRAM macros' typical-only views and on placement estimates, so they are estimates until the levels are routed and extracted.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the vector generator |
| `tests/` | the model's tests and the generated vectors (`tests/cases`) |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD Tcl, one script a stage, and the settings of each level |
| `scripts/` | stage stamps, the floorplan and scan target check, the layout picture |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the specification, the interface, the design review, integration notes and the verification plan |
| `runs/` | the run table, run records and layout pictures |

## Tools

You need the machine's `signoff` command, which is the project's sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, and Python 3 with pytest (Debian's `python3-pytest`). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is:

    make test

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage` at every level, the slice through global placement with the flow checks and the floorplan check (which must also fail on a database with planted faults), and `signoff run --early` at every level. It takes about 20 minutes on 15 cores.

To build a level through placement, use `make place LEVEL=opu_slice` (or `opu_geometry`, `opu_top`), or `make place-all`. Stages restart from the one whose inputs changed, judged by content. `THREADS` (default 4) sets the thread count of each tool.
