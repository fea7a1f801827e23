# Aube-JDC channel block (`jdc`)

`jdc` is one channel of a wafer-inspection image computer. It cross-correlates
each 4,096-pixel TDI swath line with the same line of the stored reference die,
measures the lateral stage vibration to 1/16 pixel in 128 windows a line, shifts
the line back with a 4-tap interpolator, deblurs it with a 5-tap symmetric
filter and passes it to the defect detector at a fixed latency of 36 cycles.
It runs at 1.125 GHz in ASAP7, two pixels a cycle, with 11 SRAM macros, and is
hardened once and placed sixteen times on the chip.

![Routed jdc block](runs/images/routed.png)

The picture is the final database of run F17, release 1.3 (see runs/), 264 x 179 um, with
each spare group in a magenta box: the
eight ring SRAMs in facing pairs along the north edge, the two shift maps on
the south edge west of centre, the line delay in the southeast.

## Status

**Release 1.3** is commit `75030de`: release 1.2 with spare gate groups and
decap fill added by an ECO on release 1.2's routed database, which nothing of
release 1.2 moves (specification, Spare gates and decap fill). Run F17 built
release 1.2 from a clean clone (`make gds handoff`), then `make signoff
THREADS=8 RECORD=1` signed it off, ran the ECO, signed that off with its own
configuration (signoff/jdc_eco1.toml, the same limits and a `[frozen]`
table) and ran the project scripts on both databases: `SIGNOFF PASS` on
`jdc` (29 checks) and on `jdc_eco1` (30 checks), and every project script
passes on both databases, release 1.2's hand-off read-back after a fault of
its script was mended. The release 1.3 section below gives the figures.

**Release 1.2** is commit `2a16e51`. Run F16, `make signoff THREADS=8
RECORD=1` from a clean clone of that commit, gives **`SIGNOFF PASS`** on
`jdc`: all 29 applicable checks pass (setup +6.8 ps at SS, hold +7.7 ps at
FF, clocks with a clock-pin slew of 52.6 ps at TT and a port skew of 31.1 ps,
slew, routing, DRC, LVS, the comparison with the RTL, the lock and the rest),
and every project script passes, check-skew included: the insertion delay of
clk is 345.2 ps at SS (limit 350), 281.3 ps at TT and 248.9 ps at FF, with
43.8, 45.8 and 50.0 ps of skew. The run took 124 minutes on 8 threads and
wrote runs/signoff.csv. signoff/pending is empty. Every row under Targets and
results is measured by F16.

What changed for release 1.2 (since release 1.1, run T3):

- the tree stage balances each branch on its latest sink, not its mean, and
  gives a branch a delay chain only down to 30 ps under the slowest branch
  without one: chains sized on placement estimates, which erred by 31 ps late
  to 49 ps early a branch, had set release 1.1's insertion delay (386.0 ps)
- the chains are of BUFx2 (0.53 fF on the root net, where BUFx12f put 2.34)
- tree buffers below the root whose nets span over 100 um are copied on their
  own input net, each copy serving a group of its loads within 80 um, so no
  level is added; the register tree's 161.5 um net had taken 51.1 ps of wire
- with shorter leaf-driver nets the worst clock-pin slew at TT is 52.6 ps, and
  the ECO's clock-pin sizing had nothing to size

What changed for release 1.1 (since run F12), in the flow that release 1.2
keeps:

- the tree stage repeats its database: every loop of the tree, restitch,
  balance and ECO scripts runs in an order taken from names or database order.
  Two tree stages side by side at 8 threads from one placement, and those of
  runs F13 and F14 from the same placement, gave one database (run T1). The
  tree is neither of the two forms of runs F11 and F12: its ECO starts from
  sinks at 292.1 to 385.6 ps at SS (F11 291.5 to 387.5, F12 294.9 to 388.2)
- load.tcl takes a list of corners, and the typical-corner ECO session and the
  timing models use it; it loads them inside a procedure, since its loop
  variable overwrote the timing-model script's corner and stopped run F13 at
  its first model
- one reader of the ECO's "name old new" lists serves the Vt swaps and the
  clock-pin sizes, and the flow's scripts and the scan tracer find a net's
  driver with one procedure (driver_of)
- the repair constraints split a reset bound's list of several ports, and stop
  on a bound that reads no port; a tclsh test in `make ci` covers both and was
  seen to fail on copies without them (doc/verification.rst, Flow script tests)
- the integration notes take every table from run F14 (doc/integration.rst)

**RTL freeze** was declared at commit da66ba9. Two RTL changes came after it,
each with its reason:

- **Reference port registered at the pins** (commits 4729151, b95928a). Run
  F3b's sign-off timing report missed setup by 32.9 ps at SS on 21 paths from
  ref_in_tvalid through 12 cells to u_reference_ring.write_room, while the
  input budget leaves only 450 ps of the 888.9 ps period inside the block.
  ref_in_tdata, ref_in_tvalid and ref_in_tlast now go straight into flops
  (`jdc_reference_port`), ref_in_tready comes from a flop, and the ring decides
  TREADY one edge ahead, so no skid register is needed. Seen at the port: when
  the next slot is not free and the sender holds back a line's last beat,
  TREADY is high only every second edge; live line 0 needs its reference lines
  five cycles before its first beat instead of four (interface specification,
  Reference input stream).
- **Start of line in the padding of a broken line** (commits 782ff01, 669f417),
  design review finding 17. Such a line was lost and the pairing of live and
  reference lines slipped by one until the channel was enabled again. The start
  now cuts the broken line short (TLAST on its last beat) and the new line
  passes without reference, so the ring, the line count and the maps advance
  once per line and pairing holds from the next line (specification, Framing
  of the live stream). Lines can now be as short as one beat, so the line delay
  became a ring across lines and window data travel with their pairs. The
  change added 765 flip-flops.

A later commit (86d8b00) writes one array copy in the peak search element by
element, which Icarus needs for the four-state reset simulation; its function
is the same.

The die stays the outline of RTL freeze, which the die-area goal holds. The
core sits 1.08 um from its west and east edges and 2.16 um from its south and
north edges, which puts the starting utilization of the present RTL at 54.67%
(55.12% in the core of RTL freeze, 259.632 um wide):

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| core | 261.792 | 174.960 | 45,803.1 |
| die | 263.952 | 179.280 | 47,321.3 |

`jdc` is the only level: there is no partition, so flat timing across a
hierarchy does not apply, and sign-off times the block flat with its macros by
their Liberty views.

Closed:
- the specification, interface specification and design review (doc/), with
  the reference model and its 66 tests; review finding 17 is fixed
- the RTL at LAGS 5 with all 11 macros, matching the model bit for bit over the
  eleven bench runs, and on the synthesized and final netlists (gate-level
  simulation)
- sign-off on run F16 (release 1.2), `SIGNOFF PASS`: setup and hold in both
  modes at SS, TT and FF, clocks (clock-pin slew 52.6 ps at TT, port skew
  31.1 ps), slew,
  routing, DRC, LVS, parasitics, equivalence, the comparison with the RTL,
  crossings, structure, power and static IR drop (0.89%, estimates), coverage
  (lines 100%, branches 99.5%), mutants (27 of 30, 17 of 20) and the die-area
  goal; runs/signoff.csv written for the record check of later runs
- skew over every sink at SS, TT and FF (43.8, 45.8, 50.0 ps, run F16) and
  the insertion delay of clk within 350 ps at each (345.2 ps at SS, run F16)
- scan: 16 chains (15 of 667 to 668 flops on clk, one of 76 on reg_clk),
  restitched by clock leaf after the tree and flushed end to end on the final
  netlist; the four-state reset simulation on the RTL and the synthesized
  netlist; the SLVT share; the floorplan rules
- the hand-off views, each read back, and the integration notes from run F16
- the starting utilization, 54.67% in the core within the die of RTL freeze
- repeatability of the tree stage (run T1), and the repair constraints' port
  lists and their error branch, tested

Open (signoff/pending is empty; these are listed here):
- the insertion delay at SS has 4.8 ps of margin (345.2 ps, run F16); the
  register tree sets it, through a driver copy whose 75.8 um net takes 30.4 ps
  of wire, and some clock nets still route on M4 and M5 although the router
  is given M6 and M7 for clocks (run T3)
- the extraction that sign-off and the project's clock script read gives the
  trunk's 0.16 um wires the resistance of a minimum-width wire (11.9 ohm/um on
  M6), so the trunk's wide rule gains nothing in the figures (run T3)
- the post-tree repair does not repeat itself exactly: from one tree database
  its mirroring turned 33,658 cells in F14 and 33,657 in F13, and the two
  4_cts.odb differ; the global route databases after them are identical (run
  T1), so the runs did not part
- the tree trials of run T2 stand on the branch tree-1.2, not merged
- a TUSER on an intact line is taken as an error of that line, so a line that
  follows one that lost both its end and its TLAST is lost (specification,
  Framing of the live stream)
- the correlation is not mean-removed, so on full-range random texture a window
  can peak a lag or two away from the true shift. The bench compares with the
  model, which follows the specification, not with the true shift.
- three mutants and three control mutants survive, listed with their reasons in
  doc/verification.rst
- DRC ran on sign-off's default sample of 98 of the die's 486 windows, not on
  the whole die
- the four-state reset bench fails on the final netlists, release 1.2's (F16)
  and the ECO's, at every cycle: it counts scan_out[0] as a control output,
  which the RTL ties low but a stitched netlist drives from chain 0's last
  flip-flop, unreset in func mode. The release's four-state step runs on the
  RTL and the synthesized netlist, which the ECO does not change, and both
  pass; the bench was not changed
- spare groups whose tie net the router could not route clean around release
  1.2's wires were removed (ECO rounds, runs/x1_spare_eco.rst), so some tiles
  keep fewer groups than the plan's targets

## Targets and results

Figures name the run (see runs/) and the commit that made them. Timing is at
SS (0.63 V, 100 C) unless a corner is named, 5% OCV, 27 ps setup uncertainty,
extracted parasitics. The SRAM views are typical only, so every figure on a
path through an SRAM, and the power and IR figures, are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | 2,048 cycles a line | 2,048 | F16, 2a16e51 |
| Latency | fixed, at most 40 cycles | 36, constant | F16, 2a16e51 |
| Seed loop | at most 13 cycles | 11 by the pipeline schedule; the RTL assertion (limit 13) held on every window of the 11 bench runs, and a copy with its limit at 10 failed the bench | F16, 2a16e51 |
| Bench, coverage, mutants | sign-off bars | 11 runs pass; lines 100%, branches 99.5%; 27 of 30 and 17 of 20 mutants caught | F16, 2a16e51 |
| Size | about 50,000 cells, LAGS 5 to 9 | 71,835 cells after synthesis at LAGS 5, 84,963 placed with taps, fill and buffers | F16, 2a16e51 |
| Slew | 320 ps at every pin | pass at SS, TT and FF, worst 289.1 ps at SS | F16, 2a16e51 |
| Outline | 1.5:1, 54% starting utilization | core 261.792 x 174.960 um in the die of RTL freeze, 54.67% starting | F16, 2a16e51 |
| Die area | at most 47,322 um2 | 47,321.3 um2 | F16, 2a16e51 |
| Setup, routed | 0 ps at SS, TT, FF, both modes | +6.8 ps func SS, +91.3 TT, +130.2 FF; shift +5.60 ns | F16, 2a16e51 |
| Hold, routed | 0 ps at SS, TT, FF, both modes | +13.9 ps SS, +12.8 TT, +7.7 FF, both modes | F16, 2a16e51 |
| Clock-pin slew | 60 ps at TT | 52.6 ps | F16, 2a16e51 |
| Port register skew | 5% of the period | 31.1 ps | F16, 2a16e51 |
| Skew | 80 ps over every sink | 43.8 ps SS, 45.8 TT, 50.0 FF | F16, 2a16e51 |
| Insertion delay | 350 ps from the clk pin | 345.2 ps SS, 281.3 TT, 248.9 FF (release 1.1: 386.0 at SS) | F16, 2a16e51 |
| SLVT share | at most 28% of cells | 4.59% | F16, 2a16e51 |
| Routing | no marker, no open | 0 and 0 (86,480 signal nets) | F16, 2a16e51 |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on sign-off's sample of 98 of 486 windows) | F16, 2a16e51 |
| Power | at the workload | 71.6 mW, of which 40.3 mW SRAM and 6.9 mW clock (estimate) | F16, 2a16e51 |
| Static IR drop | 3% at 1.25 times peak (2.4% at the workload) | 0.83% VDD and 0.89% VSS at the workload, so 1.03% and 1.12% at 1.25 times peak; SRAM supply pins at most 0.83% at 1.25 times peak (estimates) | F16, 2a16e51 |
| Scan flush | every chain | 16 chains flush (longest 668 flops) | F16, 2a16e51 |
| Spares (release 1.3) | plan: at least 80 groups, every standard cell within 50 um of one | 87 groups, 1,044 cells (1.45% of the cells after synthesis); farthest standard cell 44.7 um from a group | F17, 75030de |
| Decap (release 1.3) | plan: at least 220 pF at TT | 225.0 pF in 88,498 cells, 95.4% of the fill area (estimate) | F17, 75030de |
| ECO frozen (release 1.3) | no cell of release 1.2 moved or removed, no rerouted net but the tie nets | 957 spare cells added (the frozen check counts 11 of each group's 12), 0 moved, removed or resized; 87 nets rerouted, the 87 tie nets | F17, 75030de |

The worst setup and hold path of each mode and corner is in
runs/f16_worst_paths.rst. The power grid with its IR report of run F16, the
drop at the SRAM supply pins and the figures at 1.25 times peak power are in
runs/f16_ir.txt.

## Hand-off views

`make handoff` writes them from the final database into build/flow/handoff/,
and `make check-handoff` reads each one back (run V1 on run F3b's database,
and in every `make signoff`). Chip integration is described in
doc/integration.rst.

| View | File |
|---|---|
| layout | jdc.gds |
| abstract | jdc.lef |
| timing models at SS, TT and FF | jdc_SS.lib, jdc_TT.lib, jdc_FF.lib |
| netlist, logic only and with physical cells | jdc.v, jdc_physical.v |
| parasitics at SS, TT and FF | jdc_SS.spef, jdc_TT.spef, jdc_FF.spef |
| constraints of each mode | jdc_func.sdc, jdc_shift.sdc |

## Releases

### Release 1.3

Release 1.3 is commit `75030de`. Its release run is F17 (runs/x1_spare_eco.rst,
section F17), a clean clone of bbfd37d that ran `make gds handoff THREADS=8` (118 minutes,
release 1.2's flow, the same as at 2a16e51), was fast-forwarded to f8b9e47
(ECO scripts, configuration and documents only) and then ran `make signoff
THREADS=8 RECORD=1` (78 minutes). During the release's sign-off, before any
ECO step, the checkout was fast-forwarded twice more, to cb093bc (the plan's
figures in flow/eco1.mk) and to 75030de (read_back.py), so the ECO's stages
and checks ran at 75030de. No stage of release 1.2 ran again, and its
database is F16's: the same 84,963 cells, setup +6.8 ps, hold +7.7 ps, 71.6 mW
and the same clock figures. Results:

- `signoff run signoff/jdc.toml`: `SIGNOFF PASS`, 29 checks; and
  `signoff run signoff/jdc_eco1.toml`: `SIGNOFF PASS`, 30 checks, frozen and
  goals among them; runs/signoff.csv has both sets of figures
- on the ECO's database: setup +6.7 ps at SS (F16: +6.8), hold +7.7 ps at FF,
  skew 43.8, 45.8 and 50.0 ps and insertion delay 345.2, 281.3 and 248.9 ps
  at SS, TT and FF, all as in F16; power 71.6 mW; SLVT 4.53%; scan flush,
  floorplan rules, hand-off read-back and `make eco1-figures` pass
- release 1.2's `check-handoff` failed in the run: read_back.py read the
  unread register inputs from signoff/jdc.toml alone, which since the
  configuration's split holds no `[[allow]]`. The script was mended in
  75030de, after which the ECO's step passed within the same run, and
  `make check-handoff` on F17's release 1.2 views then passed 10 of 10 reads.
  This step is the one of the run that was not passed by the run itself.

The layout picture is F17's ECO database, with each spare group in a magenta
box.

What release 1.3 adds, as an ECO on release 1.2's routed database before fill
(`make eco1`, build/eco1/flow/):

- 87 spare groups at targets on a 20 um grid and near the control
  flip-flops, each a TIELO cell tying every input of TIEHI, INV, BUF, NAND2,
  NOR2, AND2, OR2, AO22, OA21, XOR2 and an unclocked SDFH scan flip-flop, all
  outputs open; every spare pin has a free M2 track above it, and no cell
  of a group lies across a macro from its tie cell
- the tie nets routed with every net of release 1.2 held as fixed special
  wiring, so no wire of release 1.2 moves; a group whose tie net the router
  could not route clean is removed and tried again elsewhere
- decap cells in every gap (the set of widths that covers most sites, in the
  flavour of the cell on the left), fillers in the rest
- signoff/jdc_eco1.toml with `[frozen]` (start build/flow/5_3_eco.odb; ports,
  pins, pin order, outline, placement, clock tree and logic kept, spares
  excepted) and goals of 0 cells moved and removed and no rerouted net beyond
  the tie nets; `make eco1-figures` holds the spare count, the reach and the
  decap capacitance to the plan

### Release 1.2

Release 1.2 is commit `2a16e51`. Its release run is F16: `make signoff
THREADS=8 RECORD=1` from a clean clone of that commit, 124 minutes on 8
threads (runs/t3_tree_balance.rst), which gives `SIGNOFF PASS` on `jdc` with
every project script passing, and wrote runs/signoff.csv. Nothing is pending.
The release bars, `signoff run signoff/jdc.toml --release`, were then run on
F16's build from a clone of 4632221 (release 1.2 with later records and
documents only): `SIGNOFF PASS`, 30 checks passed and 4 not applicable
(frozen, antenna, rebuilt, levels), 23.6 minutes on 8 threads, with the record
check comparing 19 of 19 figures with runs/signoff.csv. As in every run, DRC
covered the deck's default sample of 98 of the die's 486 windows. The
hand-off views are those that `make handoff` writes from F16's final database,
and the integration notes, the worst paths (runs/f16_worst_paths.rst) and the
IR report (runs/f16_ir.txt) are F16's. Later commits on main change only
records and documents.

### Release 1.1

Release 1.1 is commit `95dfa0a`. Its release run is F14: `make signoff
THREADS=8 RECORD=1` from a clean clone of that commit, 143 minutes on 8 threads
(runs/f14_make_signoff.rst), which gives `SIGNOFF PASS` on `jdc` and wrote
runs/signoff.csv. Every project script passes except check-skew, for the
insertion delay of clk at SS (386.0 ps against 350), then the one row in
signoff/pending. `signoff run signoff/jdc.toml --release`, under which nothing
may be open, was not run while that row stood. Its hand-off is that of run
F14, and so were the integration notes up to release 1.2. The commits after
it up to release 1.2's two tree-stage commits changed only records, documents
and project scripts that `make signoff` does not run.

The first release run, F13 (`make signoff THREADS=8 RECORD=1` from a clean clone
of commit 1ebd5ac), stopped at the first timing model, since load.tcl's loop
variable overwrote the model script's corner. Commit 95dfa0a fixed that at its
cause and F14 ran again from a clean clone.

### Release 1.0

Release 1.0 is commit `d2f33b1`, with run F6 as its release run: `make
signoff THREADS=8 RECORD=1` from a clean checkout, 104.5 minutes
(runs/f6_make_signoff.rst). **It was not signed off**: sign-off failed on hold
(-35.6 ps at FF).
The rows that the three-attempt rule left, with their best figures, were hold
(-35.6 ps at FF, run F6), insertion delay (347.4 ps, run F5a; 367.1 ps in F6),
skew at SS (86.6 ps, run F6) and the starting utilization (55.07%). The
repository holds no tag for it; the commit is named by its hash.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification |
| rtl/ | SystemVerilog, one module per file; wrappers for every macro, clock gate and synchronizer |
| sim/ | behavioural models of the three SRAM macros, with the LEF pins |
| model/ | bit-exact Python reference model and its tests |
| tb/ | self-checking testbench, four-state reset bench, scan flush bench |
| tests/ | vector generator, the generated vectors and the flow script test's SDC inputs (tests/cases/), the flow script test, and a planted fault (tests/faults/) |
| flow/ | constraints by mode, and the Yosys and OpenROAD scripts, one per stage |
| scripts/ | project checks and measurements: Vt share, floorplan rules, clock skew, clock branches, scan flush, four-state reset, worst paths, IR sources, integration figures |
| signoff/ | sign-off configuration, the specification's limits, open items |
| runs/ | table of runs, a record of each run that decided something, report excerpts |

## Tools

The project needs Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`, used where it lies. Sign-off is the installed
`signoff` command, which the project needs and does not contain: only its
`SIGNOFF PASS` signs the block off.

## Test command

    make ci

It runs the model's tests, the test of the repair constraints' SDC reading
(tclsh), `signoff run signoff/jdc.toml --only
lock,design,bench,coverage,mutants`, `signoff run signoff/jdc_eco1.toml --only
lock,design`, the flow through global placement with its
own checks (no unconstrained endpoint, no constraint that matches nothing, legal
macros, every supply pin connected, the floorplan and scan rules),
`signoff run --early` on the globally placed database, and the four-state reset
simulation on the RTL and the synthesized netlist. `.ci/run` calls it. A clean
clone took 8.7 minutes on 8 threads (commit 7fd8102).

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off
views, runs the whole sign-off and then the project scripts (skew and insertion
delay at three corners, scan flush on the final netlist, four-state reset, SLVT
share, floorplan rules, read-back of the hand-off views), and fails at the end
if any step failed; `RECORD=1` also writes runs/signoff.csv. Then it builds
the ECO of release 1.3 (`make eco1`, `eco1-gds`, `eco1-handoff` into
build/eco1/flow/), signs it off with signoff/jdc_eco1.toml, and runs the same
project scripts on its database and `make eco1-figures`. Run F16 (release 1.2
alone) took 124 minutes on 8 threads, run F17 (both) 196. Stages: `make synth`, `floorplan`, `place`, `cts`,
`route`, `final`, `gds`, `handoff`, `check-handoff`.
