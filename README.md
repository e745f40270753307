# Vertex gather cache

The vertex gather cache sits between the mesh streamer and one compute tile
of a finite-element solver accelerator, which carries 16 of them. It takes
elements of eight 32-bit vertex indices, looks each vertex up in one of eight
cache banks, fetches missing 256-bit vertex records from the NoC, and returns
the records of every element in arrival order, two a beat on a 512-bit port.
It is implemented in ASAP7 at 800 MHz as two hardened levels: the partition
`cache_bank`, placed eight times, and the top `gather_cache`, which also
carries a hard thermal sensor at the centre of the bank array. Both levels
pass their whole sign-off (runs 038 and 040). The design is not signed off
yet, because one target of the project's own, the top's clock skew, is still
missed: see the table below and `signoff/pending`.

![Routed top level (run 037): eight banks in two rows, the spine of top logic between them with the sensor at its centre, and the port buffers along the south edge](runs/images/gather_cache_final.png)

## Targets and results

Figures name the run that made them (rows of `runs/runs.csv`, records in
`runs/`). Timing is at SS, 0.63 V, 100 C for setup and at SS and FF for hold,
with 5% OCV and 40/10 ps uncertainty, on extracted parasitics. Figures that
pass through the SRAMs rest on their typical-only Liberty and are estimates.

| Target | Limit | Bank `cache_bank` | Top `gather_cache` | Status |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (run 038) | SIGNOFF PASS (run 040) | met |
| Core clock 800 MHz, setup | slack >= 0 | +39 ps (run 038) | +39 ps (run 040) | met |
| Hold at SS and FF | slack >= 0 | +12 ps at FF (run 038) | +18 ps (run 040) | met |
| Flat timing across both levels | slack >= 0 | | 64 of 64 items pass, +58 ps setup, +12 ps hold (own script, sign-off runs 038 and 039) | met |
| Throughput, spread hits | <= 4.0 cycles an element | | 4.000 (workload run) | met |
| Throughput, uniform indices | stated, about 4.5 | | 4.485, model 4.484 (uniform run) | stated |
| Hit latency | <= 16 cycles | | 11 spread, 16 with all eight vertices in one bank | met |
| Cells | planned 22,000 / 16,000 | 18,774 synthesized at POINTER_QUEUE_DEPTH 96 (run 038) | 17,979 synthesized (run 040) | recorded |
| Static IR drop | 0.5% bank, 1.5% top, 2% summed | 0.494% (run 038) | VDD 0.73%, VSS 0.79%, VDD_SENSOR 0.41% (run 040); summed VDD 1.20%, VSS 1.28% (own check) | met |
| SLVT share | <= 25% of cells | 0% | 0% (own check) | met |
| Outline and utilization | 2:1, partition 54% at start | 108.81 x 101.52 um, 53.8% at start, 60% routed | 562.68 x 281.34 um, 69.12 um spine | met |
| Channels between partitions | <= 12 um | | 10.3 um (floorplan check) | met |
| Sensor keep-out | no cell or M1-M5 shape within 4 um | | hard placement and M1-M5 routing blockage (floorplan check) | met at placement |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass (run 038) | 0 router violations, DRC and LVS pass (run 040) | met |
| Testbench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs pass; 100% and 100% | same testbench; 100% and 100% | met |
| Mutants | 85% of 30, 70% of 20 control | 90% and 90% (run 038) | 93% and 95% (run 040) | met |
| Scan | full scan, 16 top chains | 2 chains of 2,055 flops | 16 chains of 2,477 to 2,478 flops, each from one bank chain; all 18 shift clean (own check) | met |
| Clock skew (own target, 5% of the period) | <= 62.5 ps | 32 ps (run 038) | 128 ps (run 040) | top open |

Both levels pass their whole sign-off: the bank in run 038 and the top in
run 040, both on the layouts built from commit 9f6ae6c. The scan, reset and
flat timing checks pass. The targets check misses one item of 17, the top's
clock skew, which is the project's own bar and not a limit of the
specification, so the design is not signed off until it is met.
`signoff/pending` holds that row.

RTL freeze is declared at commit d636838 (`runs/rtl_freeze.rst`), with
POINTER_QUEUE_DEPTH 96.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | The specification: plan, interface, review table, protocol models, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation models of the SRAMs, the clock gate and the thermal sensor |
| `views/` | The thermal sensor's LEF and Liberty, written by `scripts/sensor_views.py` |
| `model/` | Python reference model and the two Murphi protocol models |
| `tb/`, `tests/` | Testbench, case files written by the reference model, and checks of the project's own |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow, one script per stage, and each level's floorplan, grid and settings |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `runs/` | Table of runs, run records and report excerpts |
| `tools/` | Settings of the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), the
team tools named in `tools/README.rst`, OpenROAD, Verilator, Python 3 and the
`signoff` command, which is the project's sign-off. `build/` is made on first
use and may be a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make signoff` | Both levels from their sources to GDS and views, each sign-off configuration in full, then the scan, reset, flat timing and targets checks |
| `make ci` | The checks of every landing (what `.ci/run` runs): function checks of both levels, mutants, the bank through global placement with its equivalence proof, the top through placement on the routed bank's views, the early sign-off of both levels, and the floorplan and scan check |
| `make bench-verilator`, `make bench` | Every testbench run in Verilator, or in the team simulator |
| `make model` | The Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make bank-place`, `make top-place` | A level through placement; each stage is redone only when its inputs change |
| `python3 model/gather_cache_model.py --out tests/cases` | Rewrites the testbench's case files |
| `python3 scripts/sensor_views.py` | Rewrites the thermal sensor's views |
