# Vertex gather cache

The vertex gather cache sits between the mesh streamer and one compute tile
of a finite-element solver accelerator, which carries 16 of them. It takes
elements of eight 32-bit vertex indices, looks each vertex up in one of eight
cache banks, fetches missing 256-bit vertex records from the NoC, and returns
the records of every element in arrival order, two a beat on a 512-bit port.
It is implemented in ASAP7 at 800 MHz as two hardened levels: the partition
`cache_bank`, placed eight times, and the top `gather_cache`, which also
carries a hard thermal sensor at the centre of the bank array.

Release 1.2 adds a thermal throttle: while the sensor reads at or above a
limit set in the new `THERMAL` register, the block slows its own element
intake to one element every 16 cycles, with no software in the loop. It is
made as a functional ECO on release 1.1's routed top, with the RTL and
testbench change as a patch in `eco/` and the bank unchanged. Release 1.2
is commit 89f9772, and it is signed off: one `make signoff` on a fresh
clone of it with an empty build folder (run 068) gave SIGNOFF PASS for the
bank and for the changed top, and every own check passed on the changed
layout. Its layout is byte for byte that of run 066, the first clean run
of release 1.2.

Release 1.1 is commit 43438d5, and it is signed off. One `make signoff` on
a fresh clone of it with an empty build folder (run 064) gave SIGNOFF PASS
at both levels, and every own check passed: the hand-off views, the drop
feed points, the floorplan, scan, reset and flat timing checks, and all 22
items of the targets check. It builds unchanged in release 1.2, as the
ECO's start. `make signoff-1.1` is its sign-off target, which was not run
again after run 064: it rebuilds the same layout (d8107f92). Release 1.0 (commit
fe970c3, run 048) was signed off before it, and it still builds from its
commit.
`runs/releases.csv` names each release by its commit and clean run. A tag,
where one is made, is local to that clone: the repository holds none.

![Routed top level of release 1.2 (run 066): eight banks in two rows, the spine of top logic between them with the sensor at its centre, and the port buffers along the south edge](runs/images/gather_cache_final.png)

## Targets and results

Every figure below comes from run 064, one `make signoff` on a fresh clone
of commit 43438d5 with an empty build folder (`runs/064_clean_signoff.rst`),
unless it names another run. That record compares it with release 1.0.
These are release 1.1's figures. Release 1.2 changes the top's figures that
section Release 1.2 gives beside them (run 068). The bank is the same in
both.
Release 1.0's figure (run 048) stands in brackets where it changed. Timing
is at SS, 0.63 V, 100 C for setup and at SS and FF for hold, with 5% OCV
and 40/10 ps uncertainty, on extracted parasitics. Figures that pass through
the SRAMs rest on their typical-only Liberty and are estimates.

| Target | Limit | Bank `cache_bank` | Top `gather_cache` | Status |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | met |
| Core clock 800 MHz, setup | slack >= 0 | +66.4 ps (+39.4) | +51.3 ps (+31.2) | met |
| Hold at SS and FF | slack >= 0 | +1.4 ps at FF (+12.4) | +7.3 ps at FF (+17.8) | met |
| Flat timing across both levels | slack >= 0 | | 184 of 184 items pass, +48.4 ps setup at SS, +4.9 ps hold at FF (flat timing) | met |
| Port budgets (element 560, fill 500, vertex 625, miss 500, AXI 1,000 ps) | slack >= 0 | 450 ps in, 700 ps out, met in the bank's sign-off and across the boundary in flat timing | every interface met in flat timing; `doc/integration.rst` | met |
| Sensor interface against its own views | slack >= 0 | | met at SS and FF in flat timing (estimates) | met |
| Throughput, spread hits | <= 4.0 cycles an element | | 4.000 (workload run) | met |
| Throughput, uniform indices | stated, about 4.5 | | 4.485, model 4.484 (uniform run) | stated |
| Hit latency | <= 16 cycles | | 11 spread, 16 with all eight vertices in one bank | met |
| Cells as placed, release 1.1 goals (own) | 21,000 bank, 30,000 top, 198,000 block | 20,654 (22,369) | 29,610 (40,514); 194,842 in the whole block (219,466) | met |
| Hold buffers, release 1.1 (own) | 1,000 bank, 3,000 top | 459 (2,132) | 1,546 (10,570) | met |
| Cell area | | 3,221 um2 (3,364) | 4,869 um2 (5,737) | recorded |
| Workload power at TT: total, leakage, clock | | 26.85, 0.779, 1.41 mW (26.82, 0.778, 1.37) | 225.9, 0.056, 2.47 mW for the block, eight banks included in the total (226.2, 0.057, 2.53) | recorded |
| Static IR drop | 0.5% bank, 1.5% top, 2% summed per rail | VDD 0.475%, VSS 0.494% | VDD 0.727%, VSS 1.045% (0.784%), VDD_SENSOR 0.407%; summed VDD 1.202%, VSS 1.539% (targets check) | met |
| SLVT share | <= 25% of cells | 0% | 0%, 0% of the whole design (targets check) | met |
| Outline and utilization | 2:1, partition 54% at start; goals 11,050 and 158,310 um2 | 108.81 x 101.52 um (11,046 um2), 54.0% at start (53.8%), 59% routed; no shape past the outline | 562.68 x 281.34 um (158,304 um2), 69.12 um spine | met |
| Channels between partitions | <= 12 um | | 10.42 um (floorplan check on the routed DEF) | met |
| Sensor keep-out | no cell or M1-M5 shape within 4 um | | 0 cells and 0 of 2,242,629 shapes on M1 to M5 in the ring (floorplan check) | met |
| South-edge order | fill, miss, element, vertex, ascending bits | | 1,139 pins on M7 in order, `doc/south_edge_pins.csv` unchanged and checked against the routed DEF | met |
| Routing layers | partition M1-M6, top to M7, M8-M9 power | M1 to M6 | signals to M7, mesh on M8 and M9 | met |
| Routing, DRC, LVS | clean | 0 router violations, no DRC class beyond a stock block's, LVS pass | same | met |
| Testbench, coverage | all runs pass; 90% lines and branches | every run passes; 100% and 100% | same testbench; 100% and 100% | met |
| Mutants | 85% of 30, 70% of 20 control | 93% and 90% | 93% and 95% | met, 7 survivors listed |
| Scan | full scan, 16 top chains | 2 chains of 2,055 flops | 16 chains of 2,477 to 2,478 flops, each with one bank chain; all 18 shift clean (scan check) | met |
| Reset | no unknown control output after reset | | 162 pass (four-state reset check) | met |
| Clock skew and insertion delay (own target, 5% of the period) | skew <= 62.5 ps | 21.1 ps SS, 13.0 ps FF (32.2, 20.0); insertion 218.7 ps SS, 115.0 ps FF | 40.2 ps SS, 32.0 ps FF (44.0, 23.5); insertion 584.5 ps SS, 327.3 ps FF (604.1, 335.8) (targets check) | met |

The project's own targets that the sign-off command does not measure are
judged by `scripts/check_floorplan.py` (floorplan, keep-out, pins, layers,
chains, synchronizer first stages, shapes inside each outline),
`scripts/check_targets.py` (SLVT share, skew and insertion delay, summed
drop, cells as placed and hold buffers), `scripts/flat_timing.tcl`,
`tests/scan_shift.py` and `tests/reset_unknowns.py`, all run by
`make signoff`.

RTL freeze is declared at commit d636838 (`runs/rtl_freeze.rst`), with
POINTER_QUEUE_DEPTH 96, and the testbench is locked. Tool names, versions
and which tool runs each step are in `tools/README.rst`.

## Release 1.2

The throttle is specified in `doc/interface.rst` (section Thermal throttle,
register `THERMAL` at 0x14 and `STATUS` bit 2), derived in `doc/plan.rst`
(section Release 1.2) and reviewed in rows 21 to 28 of
`doc/design_review.rst`. make applies `eco/throttle.patch` to a copy of the
sources in `build/eco/src/`, so `rtl/`, `tb/` and `tests/cases/` stay as
release 1.1 has them. The patched top is synthesized for reference (17,707
cells against release 1.1's 17,619, so the change is 88 cells). The change
is also written on release 1.1's own signals (`eco/throttle_eco.sv`), and
`eco/throttle.tcl` adds its cells to release 1.1's routed and filled top,
in free sites near the logic they join with every start cell locked, joins
the 17 new scan flops to chains beside them, hangs each on an ungated leaf
of its own clock, routes the changed nets again and repairs timing with
every start cell held. Six of its 31 hold cells went onto start paths that
the ECO did not rewire, because the start nets were left free to the repair
(run 065). `signoff/gather_cache_eco.toml` signs off the changed top
with the same limits, a `[frozen]` table that keeps release 1.1's ports,
pins, pin order, outline and placement, and the release 1.2 goals.

| Target | Limit | Release 1.1 (run 064) | Release 1.2 (run 068) | Status |
| --- | --- | --- | --- | --- |
| Sign-off verdict, changed top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (`frozen` added); bank SIGNOFF PASS | met |
| Cells moved by the ECO (own goal) | 0 | | 0, and none removed or resized | met |
| Cells added by the ECO (own goal) | at most 176, twice the 88 synthesized cells of the change | | 162: 113 of the change, 8 input buffers, 10 repair buffers, 31 hold cells | met |
| Throttled intake (own goal) | 16.0 to 16.2 cycles an element | | 16.000 (throttle run) | met |
| Setup at SS, hold at FF | slack >= 0 | +51.3 ps, +7.3 ps | +53.9 ps, +6.8 ps | met |
| Flat timing | slack >= 0 | 184 of 184, +48.4 ps setup, +4.9 ps hold | 184 of 184, +52.9 ps setup, +5.7 ps hold | met |
| Cells as placed, top and block | 30,000 and 198,000 | 29,610 and 194,842 | 29,772 and 195,004 | met |
| Hold buffers at the top | 3,000 | 1,546 | 1,577 | met |
| Cell area of the top | | 4,869.3 um2 | 4,887.9 um2 | recorded |
| Workload power at TT, the block | | 225.93 mW | 225.96 mW | recorded |
| Static IR drop, top and summed | 1.5% top, 2% summed | VDD 0.727%, VSS 1.045%; 1.202%, 1.539% | the same | met |
| Clock skew SS and FF; insertion delay SS and FF | <= 62.5 ps | 40.2, 32.0 ps; 584.5, 327.3 ps | 40.1, 32.0 ps; 584.6, 327.3 ps | met |
| Scan | 16 chains, each with one bank chain | 2,477 to 2,478 flops a chain | 2,477 to 2,490 flops a chain, 18 of 18 shift clean | met |
| Testbench, coverage, mutants | all runs pass; 90%; 85% and 70% | pass; 100%, 100%; 28/30, 19/20 | pass with the throttle run; 100%, 100%; 28/30, 19/20 | met |
| Throughput and latency without the throttle | 4.0 cycles, 16 cycles | 4.000, 11 | 4.000, 11 | met |

The ECO's record is `runs/065_throttle_eco.rst`: the cells it added, the
clock leaves and chains that the new flops joined (the longest chain grows
by 12 flops), the slack of the changed paths before and after, and what
failed on the way. `runs/067_scan_guard.rst` gives the flop that each new
flop follows, none of them a synchronizer stage. The clean run is
`runs/068_clean_signoff.rst`. The new flops' mutants are not in sign-off's
draw of 50. Of those made by hand, all were caught except two that no port
can show (run 065).

A listed miss, not mended: release 1.1's testbench (locked in `tb/`) fails
its `registers` run in the team simulator on release 1.1's RTL, where
rapid `CONTROL` writes restart the sensor's ramp and trip the check that
codes rise by one. It passes in Verilator, which sign-off uses. The patched
testbench lets the sensor stop before it counts the codes, with the check
unchanged (run 065).

## Release 1.1

Release 1.1 recovers most of release 1.0's hold and repair buffers. Run 050
sorted them by cause. The fixes, each in its own run record:

- the scan chains are reordered along the clock tree's leaves after the
  tree, with the same members (run 051);
- each stage repairs hold to a margin set from the measured spread of its
  estimate against sign-off, the last hold repair is made on extracted
  parasitics in the ECO stage of both levels, the kit's delay cells serve
  hold repair, and the bank's SRAMs are clocked a tree level ahead of
  their registers (run 054);
- the bank's rows, straps and routing keep inside its outline, and the
  hand-off read-back and the floorplan check fail on a shape past it
  (run 052);
- timing-driven placement keeps none of its own early repair buffers
  (run 055);
- the bank's output buffers keep the size that the layout inserts them
  with, where the clock tree stage had sized them down to the kit's
  smallest delay cells, the top's clock leaves span 40 um, and each lockup
  latch hangs on the tree net whose falling edge meets the registers
  (run 061);
- the top's ECO stage adds hold cells only at the ends below its margin,
  where it had padded every end that met the margin as well, and its
  margins follow the measured spread between the flow's extraction and
  sign-off's, 9 ps at every end and 19 ps at the element and fill input
  registers (run 063).

A column clock structure for the top (run 053) and several wire estimates,
placement settings and placement regions for the spine (runs 055, 060 and
061) were tried and not kept.

The first clean run of release 1.1 (run 056, commit 3e6fcd3) also missed
the top's skew target and the check of the drop feed points. The lockup
latches behind a bank chain now keep their own clock leaf (run 058), and
the feed points were written again from the routed grid (run 057). Run 059
confirmed both, with 32,576 cells at the top, and run 062 placed 30,676.
Both missed the top's goal of 30,000 cells as placed. Run 064, the clean
run of the present release 1.1 commit, places 29,610 and meets every
target. The top's hold slack at FF is now +7.3 ps (+10.8 in run 062), and
flat timing's +4.9 ps, both at the fill inputs.

The mutant survivors of release 1.0 stay listed:

| Item | Figure | Cause |
| --- | --- | --- |
| `mutant_survivors` | 7 survivors (bank 0, 7, 99, 103; top 15, 29, 104), bars met (93%/90% bank, 93%/95% top) | Bank 0, 7 and 99 change only which free line an orphan borrow takes, or when, which the specification leaves free. Bank 103 and top 15, 29 and 104 cannot be shown at the top's ports under the interface's rules, by reasoning (`runs/042_mutant_survivors.rst`). No equivalence proof was made, and sign-off's own attempt was stopped by memory |

Handed off by `make views` into `build/handoff/`: GDS, LEF, Liberty at the
slow, typical and fast corners (estimates, since they time through the
SRAMs' typical-only views), netlist, SPEF and the `func` and `shift` SDC of
both levels, and the sensor's LEF, Liberty and model. From release 1.2 the
top's views are those of the changed top. All 31 read back in run 068.
The south-edge pin order is `doc/south_edge_pins.csv`, and the budgets are
in `doc/integration.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | The specification: plan, interface, review table, protocol models, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file, as release 1.1 has it |
| `eco/` | Release 1.2: the RTL and testbench change as a patch, the change written on release 1.1's signals, and the ECO stage script |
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
| `make signoff` | Release 1.2: both levels from their sources to GDS, the ECO on release 1.1's top, the bank's sign-off, a comparison of the changed top's drop feed points with its routed grid, the changed top's sign-off (`signoff/gather_cache_eco.toml`), the hand-off views, then the floorplan, scan, reset, flat timing and targets checks on the changed layout; every step runs, and the target fails if any failed |
| `make signoff-1.1` | The same for release 1.1's own top (`signoff/gather_cache.toml`), with its hand-off in `build/handoff_1.1/` |
| `make eco` | The patch applied to a copy of the sources in `build/eco/src/`, the patched top and the change synthesized, and the ECO on release 1.1's routed top to GDS in `build/gather_cache_eco/` |
| `make views` | The hand-off views of both levels and the sensor in `build/handoff/`, each read back once (see `doc/integration.rst`); the top is release 1.2's |
| `make floorplan-check` | The floorplan and scan check on the routed layouts of both levels, with the south-edge pin table |
| `make south-edge-pins` | Rewrites `doc/south_edge_pins.csv` from the routed top |
| `make bump-sources` | Rewrites the top's drop feed points in `signoff/gather_cache.toml` from the routed grid (`make bump-sources-check` only compares) |
| `make ci` | The checks of every landing (what `.ci/run` runs), in two lanes side by side: function checks of both levels, of release 1.2's patched testbench and RTL with its coverage, and the top's mutants, and the bank through global placement with its equivalence proof, the top through placement on the routed bank's views, the early sign-off of both levels and the floorplan and scan check |
| `make bench-verilator`, `make bench` | Every testbench run in Verilator, or in the team simulator |
| `make model` | The Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make bank-place`, `make top-place` | A level through placement; each stage is redone only when its inputs change |
| `python3 model/gather_cache_model.py --out tests/cases` | Rewrites the testbench's case files |
| `python3 scripts/sensor_views.py` | Rewrites the thermal sensor's views |
