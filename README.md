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

![Routed jdc block](runs/images/f23_eco2.png)

The final database of ECO 2 on the current RTL (run F23), 264 x 179 um,
signed off: ring SRAMs in facing pairs along the north edge, shift maps on
the south edge west of centre, the line delay in the southeast, spare groups
in magenta boxes and the spares that gate the scan outputs in cyan. F20a's
signed-off ECO 2, on the RTL before the disabled-channel fix, is
runs/images/f20a_eco2.png.

## Status

The current RTL mends three faults of release 1.4's in both grades: the last
pixels of a line cut short, register writes held by a stream of short lines
(on a disabled channel too), and the register handshake across a reset of
either domain. Run F23 (`make signoff THREADS=8 RECORD=1` on a clean clone
of `94a5462`) built release 1.2's flow and ECO 1 on it and gives
`SIGNOFF PASS` on `jdc` and on `jdc_eco1`, with every project script
passing: setup +9.9 ps at SS and hold +5.6 ps at FF, worst slew 263.1 ps at
SS, worst clock pin 40.2 ps at TT, skew 49.7 ps and insertion delay 345.3 ps
at SS over every sink. The ECO's chain trim (`5b6f273`), leaf split
(`0e4dc93`) and buffer at a slow net's loads (`c089267`) mended run F22's
misses on the same database up to detailed routing.

ECO 2's build in F23 stopped: a marker between a `test_mode` pin and the
tie pin beside it on one spare `OA21x2` outlived the three repair routes.
Commit `7dae5d4` lets the stage start again without the spares under such
markers; it was pulled into F23's clone while the run went on, so the run's
remaining ECO 2 steps built and checked ECO 2 with it (one restart, clean in
the second repair round, 40 nets rerouted). On that database the project's
scripts pass and `signoff run signoff/jdc_eco2.toml`, run by hand after the
run's own ECO 2 sign-off had found no database, gives `SIGNOFF PASS
jdc_eco2` (setup +9.9 ps, hold +1.4 ps at FF, 40 nets rerouted). So no
single `make signoff` from a clean checkout has yet signed off all three
configurations. Record F23 gives the run.

The last release is **release 1.4**, commit `89ae0df` (run F19), which builds
from that commit and has the three faults. doc/releases.rst gives each
release's run and what it left open.

Release 1.5 is not finished, and its work waits while the current RTL's
layouts are closed. It adds the 1.25 GHz grade (`jdc_1250`, its own RTL
define, flow, bench and sign-off configuration, with the 1.125 GHz block's
ports, pins, pin order and outline frozen), shift-mode timing models in every
hand-off, and the three fixes. The grade is not signed off. In F22, its first
build with the hold repair at sign-off's reference register, and again in F23
(`SIGNOFF OPEN jdc_1250`), setup misses by 5.3 ps on one reference input
path, the register comparison still finds 1,246 registers that differ, and
the project's clock check finds 412.4 ps of insertion delay at SS; port
skew, clock-pin slew, slew and the frozen ports, pins and outline pass.
signoff/pending lists the grade's misses.

## Targets and results

The 1.125 GHz column is run F23 on the current RTL: release 1.2's flow
(`jdc`) unless ECO 1 or ECO 2 is named. The grade's column comes from run
F21 on the current RTL, built before the grade's hold repair moved to
sign-off's reference register (record G5); record F23 gives the grade's
figures with it. Its bars are the 1.125 GHz block's
with clk at 800 ps. Timing is at SS (0.63 V, 100 C) unless a corner is
named, with 5% OCV, 27 ps setup uncertainty and extracted parasitics. The
SRAM views are typical only, so figures on SRAM paths, power and IR are
estimates.

| Target | Bar | 1.125 GHz (F23) | 1.25 GHz grade |
|---|---|---|---|
| Throughput, latency | 2,048 cycles a line; fixed, at most 40 cycles | 2,048; 36, constant | 2,048; 39, constant (locked bench on the grade's RTL) |
| Seed loop | at most 13 cycles | 11 by schedule; the RTL assertion held in every bench run and caught the planted fault | 13 with the SRAM read counted; the grade's assertion held in every bench run |
| Bench | sign-off bars | every run passes; lines 100%, branches 99.5%; mutants 28 of 30, control 18 of 20 | every run passes; lines 99.7%, branches 98.8%; mutants 28 of 30, control 17 of 20 with the extra benches (F21) |
| Size | about 50,000 cells, LAGS 5 to 9 | 71,804 cells synthesized at LAGS 5; 66,667 placed, buffers and ties aside | 67,132 cells synthesized; 80,466 placed (F21) |
| Outline, die area | 1.5:1, 54% start; at most 47,322 um2 | core 261.792 x 174.960 um, 54.66% at the start; die 47,321.3 um2 | the same outline; the floorplan check passes (F21) |
| Setup | 0 ps, SS, TT, FF, both modes | +9.9 ps SS, +84.7 TT, +117.5 FF; shift +5.59 ns | -20.9 ps SS in sign-off: 41 reference input paths; +93.9 TT, +154.1 FF; shift +5.57 ns (F21) |
| Hold | 0 ps, SS, TT, FF, both modes | +26.6 ps SS, +17.1 TT, +5.6 FF | +5.8 ps SS, +7.7 TT, +4.4 FF (F21) |
| Slew | 320 ps at every pin | worst 263.1 ps | fails: 401.5 ps at SS on a clock buffer's input (F21) |
| Clock-pin slew, port register skew | 60 ps at TT; 5% of the period | 40.2 ps; 20.4 ps | fails: 78.1 ps at TT on 15 pins; 71.6 ps at FF (F21) |
| Skew, insertion delay | 80 ps over every sink; 350 ps from the clk pin | 49.7, 40.9, 44.6 ps; 345.3, 274.7, 243.8 ps (SS, TT, FF) | fails: 122.0, 124.9, 140.2 ps; 452.4 ps at SS (F21) |
| SLVT share | at most 28% of cells | 5.18% | 0.74% (F21) |
| Routing, DRC, LVS | no marker, no open; no error class beyond a stock block's | 0, 0 (87,307 nets); pass | 0, 0; pass (F21) |
| Power | at the workload | 72.1 mW (40.3 SRAM, 7.4 clock) | 77.7 mW (44.8 SRAM, 7.0 clock) (F21) |
| Static IR drop | 3% at 1.25 times peak | 0.89% VDD, 0.70% VSS at the workload; 1.03% VDD, 1.12% VSS at 1.25 times peak on the same grid (run F16, an earlier database) | 0.89% VDD, 0.77% VSS at the workload (F21) |
| Scan | every chain flushed; scan_out 0 in func mode | 16 chains (longest 669 flops), capture and func steps pass; four-state reset bench with all 16 scan_out bits passes | 16 chains (longest 747 flops) flushed; four-state reset bench passes on the RTL and both netlists (F21) |
| Spares, decap | at least 80 groups, every cell within 50 um; at least 220 pF at TT | ECO 1: 87 groups of 11 cells (one a scan flop), farthest cell 42.5 um; 223.3 pF (estimate) | 137 groups, farthest cell 20.8 um; fails: 214.5 pF after the ECO removed 4,952 decaps (F21) |
| ECO 1 frozen | nothing of release 1.2's flow moved or removed, only tie nets rerouted | 957 spares added; 0 cells moved or removed; 0 nets rerouted beyond the tie nets | no ECO: spares and decap are stages of the flow |
| ECO 2 frozen | metal only | 0 changes to base layers, placement, clock tree, ports and pins; 0 cells added, moved, removed or resized; 40 nets rerouted (ECO 2 built with commit `7dae5d4`) | no ECO: the gates are a stage of the flow; the frozen check had no ECO 2 database to compare with in F21 (F20b found them equal to F20a's) |

## Open

- No single `make signoff` from a clean checkout has signed off `jdc`,
  `jdc_eco1` and `jdc_eco2` on the current RTL: in F23 ECO 2 was built and
  signed off with the restart of commit `7dae5d4`, pulled in during the run
  (Status). Extraction also gives the trunk's 0.16 um wires a minimum-width
  wire's resistance (run T3).
- The post-tree repair is not exactly repeatable from one tree database
  (run T1); the tree trials of run T2 stand on the branch tree-1.2.
- A line that follows one that lost both its end and its TLAST is lost, and
  the correlation is not mean-removed (specification).
- Two mutants and three control mutants survive the locked bench
  (verification). DRC runs on sign-off's sample of 98 of the die's 486
  windows.
- The layouts of release 1.2's flow and of ECO 1 leave scan_out unreset in
  func mode, as releases 1.2 and 1.3 did (their four-state bench runs on the
  RTL and the synthesized netlist only); ECO 2 mends it.
- ECO 2 times nothing before it routes, and its cost leaves out the
  `test_mode` wire (design review, findings 32, 33).
- The register handshake across a reset has no timed simulation: a read word
  mixed from two values and a held write taken from skewed fields rest on two
  RTL assertions (verification notes, Cut lines and the register handshake).
- The shift-mode timing models were built and read back in F20 and F20a, but
  by no release run yet (record V2, finding 36). The func models appear to
  leave out the late OCV derate (record V2); not traced.
- Some tiles keep fewer spare groups than the plan's targets (record X1 to
  X12).
- ECO 2's spare choice weighs added wire and the number of spare groups
  (at most seven); a spare whose pins keep a route marker is found only by
  routing it, and the stage then starts again without it (record F23).

For the 1.25 GHz grade, besides the above:

- It is not signed off. In F22 and F23 setup misses by 5.3 ps on one reference
  input path (F21: 20.9 ps on 41), after the hold repair moved to sign-off's
  reference register (`HOLD_AT_REFERENCE`, record G5), which added 656 hold
  cells where F21's added 1,771.
- The register comparison finds 1,246 differing registers in the carry-save
  stages of the interpolator and deblur. The 21 RTL registers without a
  partner are bits that synthesis removed, such as the constant
  `window_base[4:0]`, and the differing registers read them (record G5, by
  inference).
- Its clock tree in F22 and F23 has 412.4 ps of insertion delay at SS (bar
  350), with skew of 61.6 to 79.1 ps; the long-net cut did not settle in its
  six passes, and in F23 the ECO's chain trim found no chained branch over
  335 ps, since the grade's late branches have no delay chain. The ECO's
  hold cells took its decap to 219.2 pF (bar 220) (record F22).
- Global placement still spreads cells in its last iterations (HPWL +15.8% in
  G4b's last 10), though less than at a density of 0.62 (run G4).
- The seed loop is at 13 of 13 cycles, with no cycle to spare.
- Its IR drop (0.89% VDD at the workload in F21, 1.31% at 1.25 times peak
  in G4c; not read from F22) is above the share that the integration notes
  give release 1.2 (design review, finding 45).
- The extra benches' runs count for the mutant check but not at a release,
  where three mutants and three control mutants survived the locked bench
  alone (27 of 30 and 17 of 20, on the RTL of `abcbc9c`).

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
global placement, side by side on half the threads each, with their own checks
and `signoff run --early`, and the four-state reset simulation on the RTL and
the synthesized netlist. `.ci/run` on a clean clone of `e9af28a` (8 threads)
passed in 17.3 minutes; the commit after it changes only this line.

## Build and sign-off

`make synth`, `floorplan`, `place`, `cts`, `route`, `final` and `gds` build
the base layout by release 1.2's flow into build/flow/, and `make handoff`
writes its hand-off views (integration notes). `make eco1` and `make eco2`
build ECO 1 (spares and decap) and ECO 2 (scan output gates) on it into
build/eco1/flow/ and build/eco2/flow/, and `make grade` the 1.25 GHz grade
into build/grade/flow/ with its own settings (flow/settings_1250.mk), each
with `-gds` and `-handoff` targets. `make signoff` rebuilds everything from a
clean checkout (the grade's build first, in the background on `GRADE_THREADS`,
6), signs off the four databases and runs the project scripts on each. The
grade's routed ECO (about 16 GB) and each sign-off run take build/memory.lock
in turn, so that they never share the machine's 47 GB; runs F21 to F23 had
no memory stop. The project scripts measure skew and insertion delay at three
corners, scan flush, four-state reset, SLVT share, floorplan rules, hand-off
read-back, and the spare, decap and scan-output figures where they apply.
`make signoff` fails at the end if any step failed; `RECORD=1` writes
runs/signoff.csv. A stage rebuilds when its inputs' content changes.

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
