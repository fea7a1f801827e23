=====================================================
F21: the layouts of the disabled-channel hold fix
=====================================================

Commit 77d2279 makes the settings-write hold follow only the line starts
that the ingress takes (specification, Configuration), in both grades. The
synthesized netlist changes with it, though its cell count does not (71,815
in the flow's report, 71,804 as sign-off counts them, in F20 and F21
alike), so every configuration needs a new layout.

Run F21 was ``make signoff THREADS=8 RECORD=1`` on a clean clone of e257f52,
the first run with the memory lock of ``make signoff`` (the grade's routed
ECO and each sign-off run take build/memory.lock in turn). No process was
stopped by the memory handler. The commits after e257f52 add two runs to the
access bench, which F21's sign-off did not run, change documents, add
settings that release 1.2's flow leaves at their old values, and let ECO 2's
first route leave its markers to the repair rounds (trial T5 below).

Release 1.2's flow
==================

The flow took 116 minutes (6,939 s)::

  worst slack max 10.3                            (3_place_timing.txt)
  trunk: 3 buffers over 226.5 um to the root at (127.5, 108.0)
  root balance pass 1: target 334.8 ps, 59 delay buffers added, latest sinks of the branches 313.8 to 356.1 ps
  worst slack max 6.0, worst slack min 4.6        (4_cts_timing.txt)
  worst slack max -104.3, worst slack min -46.9   (5_1_after_repair.txt, global route)
  clock balance: 899 cells, 10370 sinks from 271.4 to 384.5 ps at SS, 161.9 to 248.2 ps at FF
  clock balance: 561 cells to a slower Vt, sinks from 316.2 to 384.3 ps at SS, 180.4 to 247.1 ps at FF
  ECO: 1138 cells swapped to another Vt
  ECO hold cells: 1014 cells added, 1 resized or moved, 2029 nets routed again
  worst slack max -11.3, worst slack min 8.4      (6_final_timing.txt)

F20 had its latest sink at 337.7 ps after routing, moved 29 cells to a
slower Vt in the clock balance and added 524 hold cells. In F21 one branch
arrives 47 ps later. scripts/clock_branches.tcl on the routed database with
the ECO's extraction gives::

  head clkdelay_18   sinks=384   mean=348.5 min=287.9 max=384.5
  clkdelay_18, clkdelay_19 -> u_reference_ring.g_pair[0].u_pair_gate ICG
  clkbuf_0_u_reference_ring.g_pair[0].pair_clock   BUFx16f_SL  cell 24.8  wire 88.6  net 176.9 um, 7 loads

The next branch's latest sink is at 336.0 ps. The net is the ring pair's
level-0 clock net. The CTS stage cut the long nets below it and put the
copies of their drivers on it, so it grew to 176.9 um with seven loads.
Global routing already shows it (74.6 ps of wire, latest sink 380.1 ps).
In F20 the same nets ran 170 to 210 um, and none of their branches held the
latest sink (337.7 ps). The ECO's clock balance then slowed every other
branch toward the floor 45 ps under this sink, and the tree's insertion
delay went past its bar.

Sign-off of ``jdc``::

  FAIL  slack   fail setup/func/SS: -0.01125 ns, u_reference_ring.g_slot[3].g_parity[0].u_sram.u_macro/rd_out[123] to u_reference_ring.buffer_bits[507]$_DFF_P_/D; 1 of 21835 endpoints miss
  FAIL  clocks  fail slew/func/TT: 75.579 ps (at most 60), u_peak_search.u_vertical_divider.denominator_3[12]$_DFF_P_/CLK; 18 of 10105 pins over
                fail slew/shift/TT: the same
  SIGNOFF FAIL jdc (not signed off): 27 passed; failed: slack, clocks

Every other check passed (equiv, rtl, gatesim, drc, lvs, ir, power,
mutants and the rest), hold at +7.6 ps (TT) and +8.7 ps (FF). The
project's clock check fails on insertion delay (385.1 ps at SS, bar 350),
with skew 68.8, 72.1 and 77.1 ps at SS, TT and FF. Scan flush, four-state
reset, SLVT share, floorplan rules and the hand-off read-back pass. The
slow clock pins were not traced.

ECO 1 and ECO 2
===============

ECO 1 built on F21's database in 21 minutes. ECO 2's first route stopped::

  Scan gates: 16 chains, 40 nets to route (7 tie nets)
  violation type: Short  srcs: net:net15140 net:spare_128_tie  on Layer M2
  Error: eco2_1_scan_gates.tcl, 224 route of the changed nets left violations on spare_128_tie

The short is between a changed tie net and a net that the route holds in
place. The ECO's repair rounds, which route the changed nets again around
the checker's markers, come after this first route, and the first route
stopped on any marker of a changed net before they could run. Commit
72fb297 leaves such markers to the rounds. Trial T5 ran ECO 2 at that
commit on F21's ECO 1 database (8 threads, as F21)::

  Scan gates: the route left 1 markers on changed nets, on spare_128_tie
  Scan gates: 335 markers of the router's checker, 11 on the 40 changed nets
  Scan gates: 326 markers of the router's checker, 2 on the 40 changed nets
  Scan gates: 325 markers of the router's checker, 2 on the 40 changed nets
  Scan gates: 327 markers of the router's checker, 3 on the 40 changed nets
  markers on changed nets after 3 repair routes

The rounds took the changed nets from 11 markers to 2 or 3 but not to 0.
The first check's markers included five on ``scan_out_gated[11]`` on M3 at
(185.54, 2.63) um, which did not come back. From the second check on, every
marker on a changed net lies within 0.3 um of (202.2, 10.4) um on M2 or M3,
on ``spare_128_tie`` or on the gating net ``net21542`` (``test_mode``), where
both reach the three spares of group 128 that chains 9, 11 and 12 use. The
last check names held nets beside them there: a short with ``_067481_`` on
M2 and corner spacing with ``interp_table[518]`` on M3. ECO 2 has no
database on F21's layout.

Trial T4: the cut in passes
===========================

Commit af9b78b turns the cut of long inner clock nets into a procedure with
``CTS_CUT_PASSES`` passes; at 1 the tree database of F21 comes out byte for
byte (trial T4a, md5 eb0162d0). Trial T4 ran the tree stage to global route
on F21's placement with three passes (4 threads)::

  tree: pass 1, 19 inner nets over 100 um cut by 49 driver copies
  tree: pass 2, 13 inner nets over 100 um cut by 27 driver copies
  tree: pass 3, 2 inner nets over 100 um cut by 4 driver copies
  root balance pass 1: target 342.0 ps, 65 delay buffers added, latest sinks of the branches 319.0 to 361.9 ps
  global route, clock_branches.tcl at SS: latest 367.1 ps (F21: 380.1 ps)
  u_reference_ring.g_pair[1].u_pair_gate ICG   cell 58.7  wire 60.8  net 177.3 um, 5 loads

The second pass cut the pair's level-0 net, and its copies then hung on the
clock gate's own output, which no pass can cut. The long net moved up one
level and kept most of its delay. The branch heads sit within 25 um of the
root at the die centre, so each ring pair's tree must cross some 170 um
along the north edge below its gate. That needs a buffer level spread over
the pair, or one gate copy for each half, which no trial has built yet.
``CTS_CUT_PASSES`` stays at 1.

The grade
=========

The grade's build took 138 minutes (8,280 s) on 6 threads beside release
1.2's, with its ECO route under the lock. It came from e257f52, before
``HOLD_AT_REFERENCE`` (record G5)::

  clock balance: 1057 cells, 11413 sinks from 265.9 to 451.6 ps at SS, 153.6 to 303.0 ps at FF
  clock balance: 1000 cells to a slower Vt, sinks from 330.8 to 451.0 ps at SS, 175.5 to 301.9 ps at FF
  ECO decap: 4952 decap cells removed beside new cells
  ECO hold cells: 1771 cells added, 38 resized or moved, 3477 nets routed again
  worst slack max -20.8, tns max -321.8, worst slack min 5.2   (6_final_timing.txt)

Its latest sink before the clock balance sits behind the same kind of net as
release 1.2's::

  u_peak_search.u_gate_9 ICG           cell 39.9  wire  49.7  net 129.4 um, 1 loads
  clkbuf_0_u_peak_search.clock_9       cell 34.9  wire 102.0  net 144.7 um, 4 loads
  sink 451.6 ps

Sign-off of ``jdc_1250``: ``SIGNOFF FAIL jdc_1250: 25 passed; failed: frozen,
clocks, electrical; open: rtl, slack``. Setup misses by 20.9 ps on 41
reference input paths (F20b: 73.9 ps on 59). The register comparison finds
the same 1,246 registers. frozen has no start, since ECO 2 was not built.
The tree gives port skew up to 71.6 ps (bar 40), clock-pin slew 78.1 ps at
TT on 15 pins, and 401.5 ps of slew at SS on the input of
``clkbuf_0_u_peak_search.seed_clock_7`` and its copy (bar 320). The
project's clock check gives 452.4 ps of insertion delay at SS and skew of
122.0, 124.9 and 140.2 ps. Scan flush (longest chain 747), four-state
reset, SLVT share (0.74%), floorplan rules and the hand-off read-back pass.
The figures step fails on decap: 214.5 pF at TT (bar 220) after the ECO
removed 4,952 decap cells beside its 1,771 hold cells, with 137 spare
groups and the farthest cell 20.8 um from one.
