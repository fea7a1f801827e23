=====================================================
F22: the layouts on the tree with copied clock gates
=====================================================
Run F22 was ``make signoff THREADS=8 RECORD=1`` on a clean clone of
913d821, the disabled-channel hold fix of run F21 with the tree stage of
trial K3 (record K1 to K3): the long-net cut also copies clock gates and
root-net buffers, beside them at the root, in up to six passes. The
synthesized netlist and the placed database are F21's byte for byte, and
the tree database is trial K3's (md5 8ecb1650). The grade's build ran beside
it on 6 threads with ``HOLD_AT_REFERENCE`` (record G5) for the first time.
No process was stopped by the memory handler.

Release 1.2's flow
==================
The flow took 121 minutes (7,283 s)::

  worst slack max 7.1, worst slack min 12.8       (4_cts_timing.txt; F21 6.0, 4.6)
  worst slack max -50.8, worst slack min -24.0    (5_1_after_repair.txt, global route; F21 -104.3, -46.9)
  global route: no overflow; detailed route: 0 markers
  clock balance: 1012 cells, 10370 sinks from 261.8 to 353.9 ps at SS, 160.6 to 211.9 ps at FF
  clock balance: 70 cells to a slower Vt, sinks from 296.6 to 353.2 ps at SS, 173.7 to 211.0 ps at FF
  ECO: 547 cells swapped to another Vt
  ECO clock slew: 1 tree buffers sized up
  ECO hold cells: 644 cells added, 1 resized or moved, 1290 nets routed again
  worst slack max 12.8, worst slack min 6.4       (6_final_timing.txt; F21 -11.3, 8.4)

The ring pair's branch that set F21's latest sink (384.5 ps) now ends at
353.9 ps, and the clock balance moved 70 cells to a slower Vt (F21: 561).
scripts/clock_branches.tcl on the routed database with the ECO's
extraction::

  head clkdelay_68   sinks=182   mean=331.7 min=318.7 max=353.9
  clk_trunk_2 (BUFx24, 48 loads)  in 80.6   (at global route in trial K3: 69.0)
  clkdelay_68, clkdelay_69, clkdelay_70 -> u_reference_ring.g_pair[0].u_pair_gate ICG
  clkbuf_0_..._pair_clock_copy2_1  BUFx16f  wire 21.3  net 84.0 um, 2 loads
  next branches: clkdelay_65 346.5, clkdelay_76 344.9, clkdelay_62 344.8 (all chained);
  latest branch without a chain: clkbuf_0_clk_trunk_net_2_regs_copy5_1 338.6

Most branches came out later than at global route in trial K3, by 18 ps on
the trunk alone (its extracted wire, 11.3, 17.5 and 10.3 ps, against 5.3,
7.5 and 7.4 ps at global route), and the chained branches by 10 to 30 ps in
all, more than the branches without a chain; a late leaf's feed branch came
out 41 ps earlier. The tree stage sized the chains on placement estimates,
and the four latest branches are chained.

Sign-off of ``jdc``::

  FAIL  electrical  fail slew/func/SS: 32 pins over; worst _089348_/A1 0.3349 ns (at most 0.32)
                    (44 pins at TT, 55 at FF, the same in shift mode)
  FAIL  slack       fail pending/setup/func/SS: nothing fails under the pending row jdc:slack:setup/func/SS: remove the row
  OPEN  clocks      fail slew/func/TT: 67.33 ps (at most 60), u_peak_search.u_vertical_divider.denominator_3[12]$_DFF_P_/CLK; 11 of 10105 pins over
  SIGNOFF FAIL jdc (not signed off): 26 passed; failed: slack, electrical; open: clocks

Setup passes at +12.75 ps (SS) and hold at +6.4 ps; equiv, rtl, gatesim,
drc, lvs, ir, power (72.1 mW), mutants and the rest pass. The slack item
fails only on its pending row, which F22 no longer needs. The project's
clock check fails on insertion delay: 352.8 ps at SS (bar 350), skew 53.6
ps. Scan flush, four-state reset, SLVT share, floorplan rules and the
hand-off read-back pass.

The 32 slow pins are the loads of one net, ``net21267``: the repair buffer
``load_slew21268`` (BUFx16f, SLVT already) drives 62 loads at 334.9 ps at
SS, so the ECO's slew step, which swaps drivers to SLVT, could not mend it.
The slow clock pins are the 22 sinks of the peak search's leaf
``clkbuf_4_4_0_u_peak_search.clock_9`` (36.7 um of half perimeter); F21's
worst clock pin was the same flop, not traced further. The ECO sized the
leaf's driver from BUFx12f to BUFx16f, which took its worst pin at TT from
68.1 to 67.3 ps only.

ECO 1 and ECO 2
===============
ECO 1 built on F22's database in 21 minutes (1,238 s). Its sign-off gives
``SIGNOFF FAIL jdc_eco1: 27 passed; failed: slack, electrical; open:
clocks``, the same items as release 1.2's flow (the slack item on the
pending row only); its frozen check passes, and so do its project scripts
but the clock check (352.8 ps at SS).

ECO 2 built in 23 minutes (1,374 s), and its route came clean in the second
repair round::

  Scan gates: 16 chains, 41 nets to route (8 tie nets)
  Scan gates: the route left 0 markers on changed nets
  Scan gates: 429 markers of the router's checker, 29 on the 41 changed nets
  Scan gates: 402 markers of the router's checker, 2 on the 41 changed nets
  Scan gates: 400 markers of the router's checker, 0 on the 41 changed nets

The scan gates use spares of eight groups (046, 060, 078, 110, 123, 124,
125 and 129), where F20a's used seven, so eight tie nets are routed again.
Sign-off::

  FAIL  goals   fail nets_rerouted: 41 (at most 40)
  SIGNOFF FAIL jdc_eco2 (not signed off): 27 passed; failed: clocks, electrical, goals

The frozen check passes (no cell added, moved, removed or resized), hold is
+3.3 ps, and electrical and clocks fail on the same pins as release 1.2's
flow (ECO 2 had no pending rows for them). The project scripts pass but the
clock check (352.8 ps at SS). The goal of 40 nets counts seven tie nets, as
F20a's spare choice needed; the choice weighs added wire only.

The grade
=========
The grade's build took 151 minutes (9,062 s) on 6 threads beside release
1.2's, the first with ``HOLD_AT_REFERENCE``. Its long-net cut did not settle
in the six passes (the fourth to sixth each cut one net with one copy)::

  worst slack max 15.8, worst slack min 13.0      (4_cts_timing.txt)
  clock balance: 1208 cells, 11413 sinks from 292.1 to 412.2 ps at SS, 170.1 to 266.5 ps at FF
  clock balance: 439 cells to a slower Vt, sinks from 349.7 to 412.0 ps at SS, 192.9 to 265.5 ps at FF
  ECO decap: 2615 decap cells removed beside new cells
  ECO hold cells: 656 cells added, 8 resized or moved, 1329 nets routed again
  worst slack max -5.0, worst slack min 6.7       (6_final_timing.txt; F21 -20.8, 5.2)

Sign-off of ``jdc_1250``::

  OPEN  slack   fail setup/func/SS: -0.00531 ns (at least 0), ref_in_tdata[36] to stream_data[36]$_DFF_P_/D; 1 of 24203 endpoints miss
  OPEN  rtl     fail registers: 1246 of 11563 registers' next states differ from the RTL
  SIGNOFF FAIL jdc_1250 (not signed off): 25 passed; failed: frozen, clocks, electrical; open: rtl, slack

frozen, clocks and electrical fail only on their pending rows from F21,
which nothing under them fails now: the frozen check finds ports, pins, pin
order and outline equal to F22's ECO 2, and port skew, clock-pin slew and
slew pass. Hold is +6.7 ps, power 79.3 mW. The hold repair at sign-off's
reference register added 656 hold cells (F21: 1,771) and took the reference
input paths from -20.9 ps on 41 endpoints to -5.3 ps on one. The project's
clock check fails on insertion delay, 412.4 ps at SS (bar 350), with skew of
61.6, 66.7 and 79.1 ps at SS, TT and FF (bar 80).
The figures step fails on decap, 219.2 pF at TT (bar 220; F21 214.5 pF),
with 137 spare groups. Scan flush, four-state reset, SLVT share, floorplan
rules and the hand-off read-back pass.

The run
=======
``make signoff`` took 4 hours 26 minutes (09:30 to 13:57) and exited with
status 2, with the step times::

  jdc-build 7283 s, eco1-build 1238 s, eco2-build 1374 s, grade-build 9062 s
  signoff-jdc 2069 s, signoff-jdc_eco1 1481 s, signoff-jdc_eco2 1423 s, signoff-jdc_1250 1450 s
  failed steps: check-skew, eco1-check-skew, eco2-check-skew, grade-check-skew, grade-figures and the four sign-off runs

runs/signoff.csv keeps the figures of F20 and F20a, the layouts signed off
last; F22's ``RECORD=1`` rows were not committed.
