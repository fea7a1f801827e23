# Aube-JDC channel block (`jdc`)

`jdc` is one channel of a wafer-inspection image computer. It cross-correlates
each 4,096-pixel TDI swath line with the same line of the stored reference die,
measures the lateral stage vibration to 1/16 pixel in 128 windows a line, shifts
the line back with a 4-tap interpolator, deblurs it with a 5-tap symmetric
filter and passes it to the defect detector at a fixed latency of 36 cycles.
It runs at 1.125 GHz in ASAP7, two pixels a cycle, with 11 SRAM macros, and is
hardened once and placed sixteen times on the chip.

![Routed jdc block](runs/images/routed.png)

The picture is the final database of run F11 (see runs/), 264 x 179 um: the
eight ring SRAMs in facing pairs along the north edge, the two shift maps on
the south edge west of centre, the line delay in the southeast.

## Status

Sign-off gives **`SIGNOFF PASS`** on `jdc` in run F11: `make signoff THREADS=8
RECORD=1` in a clean clone, built through detailed routing at commit 32cba84
and from the ECO on at commit dbb0da7, which changed only the ECO
(runs/f11_make_signoff.rst). All 29 applicable checks pass: setup (+11.9 ps
at SS), hold (+4.2 ps at FF), clocks (clock-pin slew 56.6 ps at TT, port skew
38.2 ps), slew, routing (0 markers), DRC, LVS, the comparison with the RTL,
the lock and the rest. The figures under Targets and results are F11's unless
a row names another run.

One target of the specification stays open, under the three-attempt rule and
in signoff/pending: the insertion delay of clk at SS, 387.7 ps against 350
(321.0 ps at TT and 289.8 ps at FF pass). It is measured by the project's
clock script, not by sign-off, so `make signoff` ends with a failed step
(check-skew) although sign-off passes. Every other project script passes.

Run F12, `make signoff THREADS=8` from a clean clone of commit 95a1f47 (the
flow of dbb0da7; later commits change only records and documents), gives
`SIGNOFF PASS` as well, with 30 checks passing: the record check finds its
figures within 2% of F11's (runs/f12_make_signoff.rst). Its tree came out in
the other of the two forms that the tree stage gives (see Open,
repeatability): setup +8.2 ps at SS, hold +6.0 ps at FF, clock-pin slew 57.9
ps at TT, skew 44.4 / 47.1 / 59.9 ps, insertion delay 388.2 ps at SS (open),
321.2 TT and 290.4 FF, SLVT share 5.55%. It took 161 minutes on 8 threads.

What changed since run F8:

- the ECO checks slew again after its hold passes, since a hold pass moved a
  flop to RVT and drove four pins to 344.3 ps at SS (run F9)
- the ECO loads the typical corner in a session of its own and gives a tree
  buffer over 57 ps of clock-pin slew at TT the next drive; run F10 had four
  clock pins of one leaf at 60.18 ps, over the 60 ps limit, which no ECO
  session had looked at (runs F10, F11)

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
- sign-off on run F11, `SIGNOFF PASS`: setup and hold in both modes at SS, TT
  and FF, clocks (clock-pin slew 56.6 ps at TT, port skew 38.2 ps), slew,
  routing, DRC, LVS, parasitics, equivalence, the comparison with the RTL,
  crossings, structure, power and static IR drop (1.12%, estimates), coverage
  (lines 100%, branches 99.5%), mutants (27 of 30, 17 of 20), the die-area
  goal, and the record (runs/signoff.csv written)
- skew over every sink at SS, TT and FF (55.0, 55.0, 63.0 ps, run F11)
- scan: 16 chains (15 of 667 to 668 flops on clk, one of 76 on reg_clk),
  restitched by clock leaf after the tree and flushed end to end on the final
  netlist; the four-state reset simulation on the RTL and the synthesized
  netlist; the SLVT share; the floorplan rules
- the hand-off views, each read back
- the starting utilization, 54.67% in the core within the die of RTL freeze

Open (the first in signoff/pending, the rest listed here):
- insertion delay 387.7 ps at SS against 350 (321.0 TT and 289.8 FF pass, run
  F11), under the three-attempt rule after eight attempts, best 347.4 ps (run
  F5a). The clock pin is in the southwest corner, the trunk takes about 130 ps
  to the root, and the clock balance can only delay early branches.
- the clock-pin slew margin is small: the larger leaf driver took the worst
  pin from 57.5 to 56.6 ps in F11 and from 60.0 to 57.9 ps in F12, since the
  leaf's wire sets most of the slew.
  A leaf split in the ECO, which would act on the wire, is not written.
- repeatability: the tree stage does not repeat its database exactly. Runs
  F11 and F12, from the same inputs at 8 threads on one machine, give the same
  placement and tree stage logs, and tree databases with the same cells,
  places and nets in a different order; the repair stage's detailed placement
  then mirrors one more cell (33,659 against 33,658) and the runs part from
  there. The cause is in 4_1_cts.tcl: two `lsort -unique` calls sort database
  handles, whose text holds memory addresses, and the nets are pruned in that
  order, so freed cells and nets are reused in a different order. Sorting by
  net name gave the same tree database in two runs (a scratch test, one pair
  of runs), with the same cells, places and nets as F11's. The fix is not in
  the flow: it changes the tree stage, and no full run of it fitted in the time
  left after F11. F12's ECO starts from F10's figures line for line, so the
  two forms are most likely F8, F9 and F11's tree and F10 and F12's.
- the repair constraints read the reset ports of a bound from one
  `get_ports {...}` per line and would not split a list of several ports, and
  their error branch for a bound with no port read has not been seen to fail
  on a bad input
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

## Targets and results

Figures name the run (see runs/) and the commit that made them. Timing is at
SS (0.63 V, 100 C) unless a corner is named, 5% OCV, 27 ps setup uncertainty,
extracted parasitics. The SRAM views are typical only, so every figure on a
path through an SRAM, and the power and IR figures, are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | 2,048 cycles a line | 2,048 | F11, dbb0da7 |
| Latency | fixed, at most 40 cycles | 36, constant | F11, dbb0da7 |
| Seed loop | at most 13 cycles | 11 by the pipeline schedule; the RTL assertion (limit 13) held on every window of every run | F6, 86d8b00 |
| Bench, coverage, mutants | sign-off bars | 11 runs pass; lines 100%, branches 99.5%; 27 of 30 and 17 of 20 mutants caught | F11, dbb0da7 |
| Size | about 50,000 cells, LAGS 5 to 9 | 71,835 cells after synthesis at LAGS 5, 86,156 placed with taps, fill and buffers | F11, dbb0da7 |
| Slew | 320 ps at every pin | pass at SS, TT and FF | F11, dbb0da7 |
| Outline | 1.5:1, 54% starting utilization | core 261.792 x 174.960 um in the die of RTL freeze, 54.67% starting | F7, 30ca269 |
| Die area | at most 47,322 um2 | 47,321.3 um2 | F6, 8a346b8 |
| Setup, routed | 0 ps at SS, TT, FF, both modes | +11.9 ps func SS, +144.0 TT, +190.6 FF; shift +5.62 ns | F11, dbb0da7 |
| Hold, routed | 0 ps at SS, TT, FF, both modes | +9.3 ps SS, +9.5 TT, +4.2 FF, both modes | F11, dbb0da7 |
| Clock-pin slew | 60 ps at TT | 56.6 ps | F11, dbb0da7 |
| Port register skew | 5% of the period | 38.2 ps | F11, dbb0da7 |
| Skew | 80 ps over every sink | 55.0 ps SS, 55.0 TT, 63.0 FF | F11, dbb0da7 |
| Insertion delay | 350 ps from the clk pin | 387.7 ps SS (open), 321.0 TT, 289.8 FF; best at SS 347.4 (F5a) | F11, dbb0da7 |
| SLVT share | at most 28% of cells | 5.18% | F11, dbb0da7 |
| Routing | no marker, no open | 0 and 0 | F11, dbb0da7 |
| DRC, LVS | no class of error beyond a stock block's | pass (DRC on sign-off's sample of windows) | F11, dbb0da7 |
| Power | at the workload | 72.3 mW, of which 40.3 mW SRAM and 7.5 mW clock (estimate) | F11, dbb0da7 |
| Static IR drop | 3% at 1.25 times peak (2.4% at the workload) | 1.12%, sign-off's figure (estimate) | F11, dbb0da7 |
| Scan flush | every chain | 16 chains flush (longest 668 flops) | F11, dbb0da7 |

The worst setup and hold path of each mode and corner is in
runs/f11_worst_paths.rst. The power grid with its IR report of run F6 is in
runs/f6_ir.txt; the grid has not changed since.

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

## Release 1.0

Release 1.0 is commit `v1.0` (the tag), with run F6 as its release run: `make
signoff THREADS=8 RECORD=1` from a clean checkout, 104.5 minutes (runs/f6_make_signoff.rst).
`signoff run signoff/jdc.toml --release` does not pass, because items are open:
**the block is not signed off**. Closed and open are as listed under Status.
The rows that the three-attempt rule leaves, with their best figures, are hold
(-35.6 ps at FF, run F6), insertion delay (347.4 ps, run F5a; 367.1 ps in F6),
skew at SS (86.6 ps, run F6) and the starting utilization (55.07%).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, verification |
| rtl/ | SystemVerilog, one module per file; wrappers for every macro, clock gate and synchronizer |
| sim/ | behavioural models of the three SRAM macros, with the LEF pins |
| model/ | bit-exact Python reference model and its tests |
| tb/ | self-checking testbench, four-state reset bench, scan flush bench |
| tests/ | vector generator, the generated vectors (tests/cases/) and a planted fault (tests/faults/) |
| flow/ | constraints by mode, and the Yosys and OpenROAD scripts, one per stage |
| scripts/ | project checks: Vt share, floorplan rules, clock skew, scan flush, four-state reset, worst paths, IR sources |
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

It runs the model's tests, `signoff run signoff/jdc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
own checks (no unconstrained endpoint, no constraint that matches nothing, legal
macros, every supply pin connected, the floorplan and scan rules),
`signoff run --early` on the globally placed database, and the four-state reset
simulation on the RTL and the synthesized netlist. `.ci/run` calls it. A clean
checkout took 6.8 minutes on 8 threads (commit c95a341).

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off
views, runs the whole sign-off and then the project scripts (skew and insertion
delay at three corners, scan flush on the final netlist, four-state reset, SLVT
share, floorplan rules, read-back of the hand-off views), and fails at the end
if any step failed; `RECORD=1` also writes runs/signoff.csv. Run F12 took 161
minutes on 8 threads. Stages: `make synth`, `floorplan`, `place`, `cts`,
`route`, `final`, `gds`, `handoff`, `check-handoff`.
