# Vertex gather cache

The vertex gather cache sits between the mesh streamer and one compute tile
of a finite-element solver accelerator, which carries 16 of them. It takes
elements of eight 32-bit vertex indices, looks each vertex up in one of eight
cache banks, fetches missing 256-bit vertex records from the NoC, and returns
the records of every element in arrival order, two a beat on a 512-bit port.
It is implemented in ASAP7 at 800 MHz as two hardened levels: the partition
`cache_bank`, placed eight times, and the top `gather_cache`, which also
carries a hard thermal sensor at the centre of the bank array.

The design is signed off. One `make signoff` on a fresh clone of commit
380e9ea with an empty build folder (run 048) gave SIGNOFF PASS at both
levels, and the project's own hand-off, floorplan, scan, reset, flat timing
and targets checks passed in the same run. Release 1.0 is that state.

![Routed top level (run 048): eight banks in two rows, the spine of top logic between them with the sensor at its centre, and the port buffers along the south edge](runs/images/gather_cache_final.png)

## Targets and results

Every figure below comes from run 048, one `make signoff` on a fresh clone of
commit 380e9ea with an empty build folder (`runs/048_clean_signoff.rst`,
rows of `runs/runs.csv`), unless it names another run. Timing is at SS,
0.63 V, 100 C for setup and at SS and FF for hold, with 5% OCV and 40/10 ps
uncertainty, on extracted parasitics. Figures that pass through the SRAMs
rest on their typical-only Liberty and are estimates.

| Target | Limit | Bank `cache_bank` | Top `gather_cache` | Status |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, with the bank's run read by the levels check | met |
| Core clock 800 MHz, setup | slack >= 0 | +39.4 ps | +31.2 ps | met |
| Hold at SS and FF | slack >= 0 | +12.4 ps at FF | +17.8 ps at FF | met |
| Flat timing across both levels | slack >= 0 | | 184 of 184 items pass, +55.5 ps setup at SS, +12.5 ps hold at FF (flat timing) | met |
| Port budgets (element 560, fill 500, vertex 625, miss 500, AXI 1,000 ps) | slack >= 0 | 450 ps in, 700 ps out: met in the bank's sign-off and across the boundary in flat timing | worst +55.5 ps setup (vertex input), +14.1 ps hold (fill input, FF) in flat timing; `doc/integration.rst` | met |
| Sensor interface against its own views | slack >= 0 | | +308.1 ps hold into the sensor at SS, +127.3 ps at FF (flat timing, estimates) | met |
| Throughput, spread hits | <= 4.0 cycles an element | | 4.000 (workload run) | met |
| Throughput, uniform indices | stated, about 4.5 | | 4.485, model 4.484 (uniform run) | stated |
| Hit latency | <= 16 cycles | | 11 spread, 16 with all eight vertices in one bank | met |
| Cells as placed, logic and clock (taps and fill apart) | estimates 22,000 / 16,000, about 192,000 in all | 22,369 (18,774 synthesized at POINTER_QUEUE_DEPTH 96) | 40,514 (17,979 synthesized); 219,466 in the whole design | recorded, see `doc/plan.rst` |
| Workload power at TT | | 26.8 mW | 226.2 mW for the block, eight banks included | recorded |
| Static IR drop | 0.5% bank, 1.5% top, 2% summed per rail | VDD 0.475%, VSS 0.494% | VDD 0.727%, VSS 0.784%, VDD_SENSOR 0.407%; summed VDD 1.202%, VSS 1.279% (targets check) | met |
| SLVT share | <= 25% of cells | 0% | 0%, 0% of the whole design (targets check) | met |
| Outline and utilization | 2:1, partition 54% at start; goals 11,050 and 158,310 um2 | 108.81 x 101.52 um (11,046 um2), 53.8% at start, 60% routed | 562.68 x 281.34 um (158,304 um2), 69.12 um spine | met |
| Channels between partitions | <= 12 um | | 10.42 um (floorplan check on the routed DEF) | met |
| Sensor keep-out | no cell or M1-M5 shape within 4 um | | 0 cells and 0 of 2,240,328 shapes on M1 to M5 in the ring (floorplan check on the routed DEF) | met |
| South-edge order | fill, miss, element, vertex, ascending bits | | 1,139 pins on M7 in order, `doc/south_edge_pins.csv` checked against the routed DEF | met |
| Routing layers | partition M1-M6, top to M7, M8-M9 power | M1 to M6 | signals to M7, mesh on M8 and M9 | met |
| Routing, DRC, LVS | clean | 0 router violations, no DRC class beyond a stock block's, LVS pass | same | met |
| Testbench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs pass; 100% and 100% | same testbench; 100% and 100% | met |
| Mutants | 85% of 30, 70% of 20 control | 93% and 90% | 93% and 95% | met, 7 survivors listed |
| Scan | full scan, 16 top chains | 2 chains of 2,055 flops | 16 chains of 2,477 to 2,478 flops, each with one bank chain; all 18 shift clean (scan check) | met |
| Reset | no unknown control output after reset | | 162 pass (four-state reset check) | met |
| Clock skew and insertion delay (own target, 5% of the period) | skew <= 62.5 ps | 32.2 ps SS, 20.0 ps FF; insertion 206.2 ps SS, 109.8 ps FF | 44.0 ps SS, 23.5 ps FF; insertion 604.1 ps SS, 335.8 ps FF (targets check) | met |

The project's own targets that the sign-off command does not measure are
judged by `scripts/check_floorplan.py` (floorplan, keep-out, pins, layers,
chains), `scripts/check_targets.py` (SLVT share, skew and insertion delay,
summed drop), `scripts/flat_timing.tcl`, `tests/scan_shift.py` and
`tests/reset_unknowns.py`, all run by `make signoff`. The cell count is
above the specification's estimate of about 192,000 because the top needs
about 10,600 hold buffers and 9,500 repair buffers on its long spine nets.
`doc/plan.rst` gives the planned size that the design needs.

RTL freeze is declared at commit d636838 (`runs/rtl_freeze.rst`), with
POINTER_QUEUE_DEPTH 96. Tool names, versions and which tool runs each step
are in `tools/README.rst`.

## Release 1.0

The release is tagged `v1.0`. The clean run 048 was made on commit 380e9ea,
and the tagged commit adds this README, the run records and the documents'
figures from that run, drops the pending row that the run closed, and moves
one repeated flow procedure into the shared checks script (7d1287c). That
commit was rebuilt, and its final DEFs of both levels are byte-identical to
run 048's, so the tag builds the release layouts. Signed off: both levels and the flat design, with the sensor in
place, at the targets above. Handed off by `make views` into
`build/handoff/`: GDS, LEF, Liberty at the slow, typical and fast corners
(estimates, since they time through the SRAMs' typical-only views),
netlist, SPEF and the `func` and `shift` SDC of both levels, and the
sensor's LEF, Liberty and model. The south-edge pin order is
`doc/south_edge_pins.csv`, and the budgets are in `doc/integration.rst`.

Open in `signoff/pending`:

| Item | Figure | Cause |
| --- | --- | --- |
| `mutant_survivors` | 7 survivors (bank 0, 7, 99, 103; top 15, 29, 104), bars met (93%/90% bank, 93%/95% top) | Bank 0, 7 and 99 change only which free line an orphan borrow takes, or when, which the specification leaves free. Bank 103 and top 15, 29 and 104 cannot be shown at the top's ports under the interface's rules, by reasoning (`runs/042_mutant_survivors.rst`). No equivalence proof was made, and sign-off's own attempt was stopped by memory |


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
| `make signoff` | Both levels from their sources to GDS, the bank's sign-off, a comparison of the top's drop feed points with the routed grid, the top's sign-off, the hand-off views, then the floorplan, scan, reset, flat timing and targets checks; every step runs, and the target fails if any failed |
| `make views` | The hand-off views of both levels and the sensor in `build/handoff/`, each read back once (see `doc/integration.rst`) |
| `make floorplan-check` | The floorplan and scan check on the routed layouts of both levels, with the south-edge pin table |
| `make south-edge-pins` | Rewrites `doc/south_edge_pins.csv` from the routed top |
| `make bump-sources` | Rewrites the top's drop feed points in `signoff/gather_cache.toml` from the routed grid (`make bump-sources-check` only compares) |
| `make ci` | The checks of every landing (what `.ci/run` runs), in two lanes side by side: function checks of both levels and the top's mutants, and the bank through global placement with its equivalence proof, the top through placement on the routed bank's views, the early sign-off of both levels and the floorplan and scan check |
| `make bench-verilator`, `make bench` | Every testbench run in Verilator, or in the team simulator |
| `make model` | The Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make bank-place`, `make top-place` | A level through placement; each stage is redone only when its inputs change |
| `python3 model/gather_cache_model.py --out tests/cases` | Rewrites the testbench's case files |
| `python3 scripts/sensor_views.py` | Rewrites the thermal sensor's views |
