# Aube-JDC channel block (`jdc`)

`jdc` is one channel of a wafer-inspection image computer. It cross-correlates
each 4,096-pixel TDI swath line with the same line of the stored reference die,
measures the lateral stage vibration to 1/16 pixel in 128 windows a line, shifts
the line back with a 4-tap interpolator, deblurs it with a 5-tap symmetric
filter and passes it to the defect detector at a fixed latency of 36 cycles.
It runs at 1.125 GHz in ASAP7, two pixels a cycle, with 11 SRAM macros, and is
hardened once and placed sixteen times. A second grade, `jdc_1250`, runs at
1.25 GHz in the same outline, pins and interface, with a latency of 39 cycles
(specification, The 1.25 GHz grade). `jdc` is the only level, so sign-off
times it flat with its macros by their Liberty views.

![Routed jdc block](runs/images/y6_scan_gates.png)

Release 1.4's final database (ECO 2; the picture is from trial Y6, whose DEF
run F19 rebuilt byte for byte), 264 x 179 um: ring SRAMs in facing pairs
along the north edge, shift maps on the south edge west of centre, the line
delay in the southeast, spare groups in magenta boxes and the 16 spares that
gate the scan outputs in cyan.

## Status

The current release is **release 1.4**, commit `89ae0df`, signed off by run
F19: one `make signoff THREADS=8 RECORD=1` from a clean clone gave `SIGNOFF
PASS` on `jdc` (release 1.2), `jdc_eco1` (release 1.3) and `jdc_eco2`
(release 1.4, every `scan_out` held at 0 while `test_mode` is low, by a
metal-only ECO), every project script passed on each database, and
`signoff run --release` passed on all three. signoff/pending holds only
the grade's three misses of trial G4c.
doc/releases.rst gives each release's run and what it left open.

Release 1.5 is in progress and not signed off. It adds the 1.25 GHz grade
(`jdc_1250`, its own RTL define, flow, bench and sign-off configuration with
release 1.4's ports, pins, pin order and outline frozen) and shift-mode timing
models to every hand-off. No release run has been made. The grade's latest
build is trial G4c: sign-off's frozen check holds it to release 1.4's ports,
pins and outline, and its run failed three checks (setup on 23 reference
input paths by 24.4 ps, a scan output gate without a port buffer, and the
register comparison on carry-save bits); runs/, G1 onwards: the
1.25 GHz grade.

## Targets and results

Release 1.4's database, run F19 (commit `89ae0df`), unless another run is
named. The grade's column comes from its trials (runs G1 to G4c, run
record G1 onwards; G4c is the flow of `f1fb2f9` on the grade RTL of
`ca3d196`) and its bench runs on main; its bars are release 1.4's
with clk at 800 ps. Timing is at SS (0.63 V, 100 C) unless a corner is named, with 5% OCV,
27 ps setup uncertainty and extracted parasitics. The SRAM views are typical
only, so figures on SRAM paths, power and IR are estimates.

| Target | Bar | Release 1.4 (F19) | 1.25 GHz grade (trials) |
|---|---|---|---|
| Throughput, latency | 2,048 cycles a line; fixed, at most 40 cycles | 2,048; 36, constant | 2,048; 39, constant (locked bench on the grade's RTL) |
| Seed loop | at most 13 cycles | 11 by schedule; the RTL assertion held in every bench run and caught the planted fault | 13 with the SRAM read counted; the grade's assertion held in every bench run |
| Bench | sign-off bars | every run passes; lines 100%, branches 99.5%; mutants 27 of 30, control 17 of 20 | locked bench passes unchanged; extra bench of 3 runs; mutants 27 of 30, control 17 of 20 with it |
| Size | about 50,000 cells, LAGS 5 to 9 | 71,835 cells synthesized at LAGS 5; 86,007 placed as sign-off counts them (release 1.2's 84,963 and 1,044 spares) | 66,648 cells synthesized (66,820 in G4b's build) |
| Outline, die area | 1.5:1, 54% start; at most 47,322 um2 | core 261.792 x 174.960 um, 54.67% at the start; die 47,321.3 um2 | the same outline; 54.62% at the start (G4b) |
| Setup | 0 ps, SS, TT, FF, both modes | +6.7 ps SS, +91.3 TT, +130.2 FF; shift +5.56 ns | -24.4 ps SS in sign-off: 23 reference input paths (G4c) |
| Hold | 0 ps, SS, TT, FF, both modes | +13.9 ps SS, +12.8 TT, +7.7 FF | +7.3 ps FF in the flow's final report (G4c) |
| Slew | 320 ps at every pin | worst 289.1 ps | not measured |
| Clock-pin slew, port register skew | 60 ps at TT; 5% of the period | 52.6 ps; 31.1 ps | 37.9 ps at TT (G4c's ECO); port skew not measured |
| Skew, insertion delay | 80 ps over every sink; 350 ps from the clk pin | 43.8, 45.8, 50.0 ps; 345.2, 281.3, 248.9 ps (SS, TT, FF) | 43.7, 41.2, 44.2 ps; 348.0, 277.9, 243.1 ps (G4c) |
| SLVT share | at most 28% of cells | 4.53% | not measured |
| Routing, DRC, LVS | no marker, no open; no error class beyond a stock block's | 0, 0 (86,583 signal nets); pass | routing and LVS pass in sign-off (G4c); DRC not finished |
| Power | at the workload | 71.6 mW (40.3 SRAM, 6.9 clock) | not measured; about 80 mW expected |
| Static IR drop | 3% at 1.25 times peak | 1.03% VDD, 1.12% VSS (run F16, release 1.2's grid); 0.83%, 0.89% at the workload | 1.05% VDD, 0.81% VSS at the workload (G4c's sign-off run) |
| Scan | every chain flushed; scan_out 0 in func mode | 16 chains (longest 668 flops), capture and func steps pass; four-state reset bench with all 16 scan_out bits passes | 16 gates on the scan outputs in the scan stage; flush and four-state on the final netlist not run |
| Spares, decap | at least 80 groups, every cell within 50 um; at least 220 pF at TT | 87 groups of 12 cells, farthest cell 44.7 um; 225.0 pF (estimate) | 137 groups (G4b); 228.9 pF before the ECO, which removed 1,758 decaps (G4c) |
| ECO 1 frozen | nothing of release 1.2 moved or removed, only tie nets rerouted | 957 spares added, 0 moved, removed or resized; 87 tie nets rerouted | no ECO: spares and decap are stages of the flow |
| ECO 2 frozen | metal only | 0 changes to base layers, placement, clock tree, ports and pins; 0 cells added, moved, removed or resized; 40 nets rerouted | no ECO: the gates are a stage of the flow; sign-off's frozen check finds ports, pins, pin order and outline equal to release 1.4's (G4c) |

## Open

- Insertion delay at SS has 4.8 ps of margin (runs F16, T3), and extraction
  gives the trunk's 0.16 um wires a minimum-width wire's resistance (run T3).
- The post-tree repair is not exactly repeatable from one tree database
  (run T1); the tree trials of run T2 stand on the branch tree-1.2.
- A line that follows one that lost both its end and its TLAST is lost, and
  the correlation is not mean-removed (specification).
- Three mutants and three control mutants survive (verification). DRC runs
  on sign-off's sample of 98 of the die's 486 windows.
- Releases 1.2 and 1.3 fail the four-state reset bench on their final
  netlists (scan_out unreset in func mode); release 1.4 mends it.
- ECO 2 times nothing before it routes, and its cost leaves out the
  `test_mode` wire (design review, findings 32, 33).
- No release run has built the shift-mode timing models yet (record V2,
  finding 36). The func models appear to leave out the late OCV derate
  (record V2); not traced.
- Some tiles keep fewer spare groups than the plan's targets (record X1 to
  X12).

For the 1.25 GHz grade, besides the above:

- It is not signed off: no release run has built it, and trial G4c failed
  sign-off's slack, electrical and rtl checks (record G4c): the reference
  inputs' hold cells no longer fit the 350 ps that the input budget leaves,
  so the port registers need a clock at or before the mean arrival; each
  scan output gate needs a port buffer after it; and the register
  comparison finds no partner for 21 top bits of the carry-save sums (cause
  not yet traced).
- The grade's synthesized netlist changed after trial G4b's build (an RTL
  rewrite for Icarus, 66,648 cells against 66,820), so the release run's
  database will differ from the trials'.
- Insertion delay has 2.0 ps of margin at SS in G4c (348.0 ps; design
  review, finding 43).
- Global placement still spreads cells in its last iterations (HPWL +15.8% in
  G4b's last 10), though less than at a density of 0.62 (run G4).
- The seed loop is at 13 of 13 cycles, with no cycle to spare.
- Its IR drop (1.05% VDD at the workload in G4c, 1.31% at 1.25 times peak)
  is above the share that the integration notes give release 1.2 (design
  review, finding 45).
- The extra bench's runs count for the mutant check but not at a release,
  where four mutants and three control mutants survive the locked bench
  (26 of 30 and 17 of 20, above the bars of 26 and 14).

## Tools

Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, tclsh,
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, used where it lies. The project also needs the
machine's `signoff` command, which it does not contain; only that command's
`SIGNOFF PASS` signs the block off.

## Test command

    make ci

`.ci/run` calls it: the model's tests, the tclsh test of the repair
constraints, sign-off's lock, design, bench, coverage and mutant checks on
`jdc` and on the 1.25 GHz grade `jdc_1250`, and its lock and design checks on
`jdc_eco1` and `jdc_eco2`, the flows of release 1.2 and of the grade through
global placement, side by side on half the threads each, with their own
checks and `signoff run --early`, and the four-state reset simulation on the
RTL and the synthesized netlist. `.ci/run` on a clean clone of `ffb467a`
(8 threads) took 11.7 minutes.

## Build and sign-off

`make synth`, `floorplan`, `place`, `cts`, `route`, `final` and `gds` build
release 1.2 into build/flow/, and `make handoff` writes its hand-off views
(integration notes). `make eco1` and `make eco2` build releases 1.3 and 1.4
into build/eco1/flow/ and build/eco2/flow/, and `make grade` the 1.25 GHz
grade into build/grade/flow/ with its own settings (flow/settings_1250.mk),
each with `-gds` and `-handoff` targets. `make signoff` rebuilds everything
from a clean checkout (the grade's build first, in the background on
`GRADE_THREADS`, 6), signs off the four databases and runs the project
scripts on each: skew and insertion delay at three corners, scan flush,
four-state reset, SLVT share, floorplan rules, hand-off read-back, and the
spare, decap and scan-output figures where they apply. It fails at the end if
any step failed; `RECORD=1` writes runs/signoff.csv. A stage rebuilds when
its inputs' content changes.

## Folders

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification, integration and release notes |
| rtl/ | SystemVerilog, one module per file, with the macro, clock-gate and synchronizer wrappers |
| sim/ | models of the three SRAM macros |
| model/ | Python reference model and its tests |
| tb/ | testbench, four-state reset and scan flush benches |
| tests/ | vector generator, vectors (cases/), flow script test, planted fault (faults/) |
| flow/ | constraints by mode, Yosys and OpenROAD scripts, one per stage |
| scripts/ | project checks and measurements |
| signoff/ | sign-off configurations, limits, open items |
| eco/ | the four-state bench patch of ECO 2 |
| runs/ | table of runs, run records, report excerpts |
