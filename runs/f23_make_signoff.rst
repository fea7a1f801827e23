===========================================================
F23: the ECO's chain trim, leaf split and slow-net buffer
===========================================================
Run F23 was ``make signoff THREADS=8 RECORD=1`` on a clean clone of
94a5462: run F22's RTL, tree stage and flow with the ECO's chain trim and
leaf split (records K4 and K5), a buffer at the loads of a net that stays
over the slew bound with an SLVT driver, and ECO 2's limit of seven spare
groups. The synthesized netlist and every database up to the detailed route
are F22's byte for byte (md5 of 5_2_detail_route.odb 6308574d). It started at
15:10. A trial of the same ECO on F22's routed database, on 4 threads beside
it, was stopped by the kernel's memory limit in its ECO route (the trial
carried the highest OOM score) and was not run again, since F23's ECO starts
from the same database.

Release 1.2's flow
==================
The flow took 111 minutes (6,634 s)::

  worst slack max 7.1, worst slack min 12.8       (4_2_cts_repair.log)
  worst slack max -50.8, worst slack min -24.0    (5_1_global_route.log, after repair)
  detailed route: 0 markers
  clock trim: 4 branches over 335 ps at SS, 4 delay buffers to remove
  clock balance: 1012 cells, 10370 sinks from 261.8 to 343.0 ps at SS, 160.6 to 211.9 ps at FF
  clock balance: 43 cells to a slower Vt, sinks from 296.9 to 342.2 ps at SS, 170.9 to 211.1 ps at FF
  ECO: 343 cells swapped to another Vt
  ECO slew after hold: 1 nets with an SLVT driver, to buffer: net21267
  ECO clock slew: 0 tree buffers to a larger drive, 1 to split, 0 left
  ECO hold cells: 725 cells added, 29 resized or moved, 1541 nets routed again
  ECO route: 0 markers after its iterations
  worst slack max 9.9, worst slack min 5.6        (6_final_timing.txt; F22 12.8, 6.4)

The slow net of F22, ``net21267`` (the SLVT ``load_slew21268``, BUFx16f,
at 132.1 um driving 62 loads in the channel between the shift-map SRAMs at
93 to 94 um), now drives only the new ``eco_slew_0`` (BUFx12f SLVT), which
legalized at (92.3, 13.2) um and drives the 62 loads. On the final database
with the SS extraction, the worst slew on the two nets is 53.2 and 49.5 ps
(F22: 334.9 ps). The leaf split took the peak search's leaf
``clkbuf_4_4_0_u_peak_search.clock_9`` apart; the worst clock pin at TT is
40.2 ps (F22 67.3).

Sign-off of ``jdc``: ``SIGNOFF PASS jdc: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record``. Setup +9.9 ps at SS (+84.7 TT, +117.5
FF; shift +5.59 ns), hold +26.6, +17.1 and +5.6 ps at SS, TT and FF; worst
slew 263.1 ps at SS (bar 320); clock-pin slew 40.2 ps at TT; port register
skew 20.4 ps at SS (bar 44.4); static IR drop 0.887% VDD and 0.702% VSS;
power 72.1 mW at TT (40.3 SRAM, 7.4 clock); DRC 0 on its 98 windows; LVS
0 shorts, 0 of 87,307 nets open.

The project's scripts pass: the clock check gives, over every sink::

  SS: skew 49.7 ps, insertion 295.7 to 345.3 ps (bar 350)
  TT: skew 40.9 ps, insertion 233.8 to 274.7 ps
  FF: skew 44.6 ps, insertion 199.2 to 243.8 ps

and scan flush, the four-state reset bench, SLVT share (5.18%), floorplan
rules and the hand-off read-back pass.

ECO 1
=====
ECO 1 built on F23's database in 25 minutes (1,479 s): 87 spare groups,
farthest cell 42.5 um, decap 223.3 pF at TT. ``SIGNOFF PASS jdc_eco1: 30
passed; not applicable: antenna, rebuilt, levels, record``, with setup +9.9
ps and hold +5.6 ps, and its frozen check (nothing of release 1.2's flow
moved or removed, only tie nets rerouted) passes. Its project scripts pass.

ECO 2
=====
ECO 2's first build stopped (17 minutes, 1,020 s). The assignment used
seven groups (060, 078, 110, 114, 117, 124 and 128; group 109 taken out)
and 40 changed nets, and the route's checker kept a marker on changed nets
through the three repair routes::

  Scan gates: 373 markers of the router's checker, 9 on the 40 changed nets
  Scan gates: 366 markers of the router's checker, 3 on the 40 changed nets
  Scan gates: 365 markers of the router's checker, 1 on the 40 changed nets
  Scan gates: 368 markers of the router's checker, 8 on the 40 changed nets
    net21542 M2 138.1730 17.9280 138.1990 17.9460
    spare_110_tie M2 138.1730 17.9280 138.1990 17.9460

The marker lies inside ``spare_110_oa21`` (138.024 to 138.402 um), between
its pin B on ``test_mode`` (net21542) and its pin A2 beside it, which stays
on the group's tie net; ``spare_110_nor2`` with both pins on the tie net is
the row below. Each repair route moved it by a few nanometres. Trial E3, the
assignment again on F23's ECO 1 database without that spare (the same seven
groups), routed clean in the second repair round (10, 2, then 0 markers on
the 40 changed nets). Commit 7dae5d4 makes this the stage's own restart.

At 18:17, with ECO 1's sign-off running, commit 7dae5d4 was pulled into
F23's clone (its only changes are ECO 2's stage, eco2.mk and documents), so
that the run's remaining ECO 2 steps built ECO 2 with the restart. The first
ECO 2 step (the clock check) rebuilt the stage: the first attempt gave the
same markers as above, its checker named ``spare_110_oa21`` under them, and
the restart left that spare out::

  Scan gates: spares left out after markers on their cells: spare_110_oa21
  Scan gates: 7 spare groups used: 060 078 110 114 117 124 128
  Scan gates: 16 chains, 40 nets to route (7 tie nets)
  Scan gates: 374 markers of the router's checker, 10 on the 40 changed nets
  Scan gates: 366 markers of the router's checker, 2 on the 40 changed nets
  Scan gates: 364 markers of the router's checker, 0 on the 40 changed nets

The database is trial E3's assignment and route. ECO 2's project scripts
pass (clock check, scan flush, four-state reset on the RTL and both
netlists, SLVT share, floorplan rules, hand-off read-back, figures, scan
output paths). The run's own ECO 2 sign-off had run before the database
existed and failed on the missing files; ``signoff run
signoff/jdc_eco2.toml -j 6 --record`` was then run by hand under
build/memory.lock on the rebuilt database::

  SIGNOFF PASS jdc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +9.9 ps at SS, hold +26.6, +14.6 and +1.4 ps at SS, TT and FF; worst
slew 264.8 ps at SS (``spare_110_ao22/A2``); clock-pin slew 40.2 ps at TT;
frozen: 0 changes to base layers, ports, pins, pin order, outline,
placement, clock tree and logic; goals: 0 cells added, moved, removed or
resized, 40 nets rerouted (at most 40).

So F23 signs off all three configurations, but not in one ``make signoff``
from a clean checkout: ECO 2 was built and signed off with commit 7dae5d4's
stage in a clone of 94a5462.

The grade
=========
The grade's build took 140 minutes (8,383 s) on 6 threads beside release
1.2's. Its ECO's chain trim found no chained branch over 335 ps at SS (its
late branches have no delay chain), and its slow-net and leaf-split steps
found nothing::

  clock trim: 0 branches over 335 ps at SS, 0 delay buffers to remove
  clock balance: 439 cells to a slower Vt, sinks from 349.7 to 412.0 ps at SS, 192.9 to 265.5 ps at FF
  ECO decap: 2615 decap cells removed beside new cells
  ECO hold cells: 656 cells added, 8 resized or moved, 1329 nets routed again
  worst slack max -5.0, worst slack min 6.7       (6_final_timing.txt; F22 the same)

Sign-off of ``jdc_1250``::

  OPEN  slack   fail setup/func/SS: -0.00531 ns (at least 0), ref_in_tdata[36] to stream_data[36]$_DFF_P_/D; 1 of 24203 endpoints miss
  OPEN  rtl     fail registers: 1246 of 11563 registers' next states differ from the RTL
  SIGNOFF OPEN jdc_1250 (not signed off): 28 passed; open: rtl, slack

Both are on their pending rows; the frozen check against F23's rebuilt ECO 2
passes. Hold +6.7 ps at FF, power 79.3 mW. The project's clock check fails
on insertion delay, 412.4 ps at SS (skew 61.6, 66.7 and 79.1 ps), and the
figures step on decap, 219.2 pF at TT, both as in F22 and on their pending
rows; scan flush, four-state reset, SLVT share, floorplan rules and the
hand-off read-back pass.

The run
=======
``make signoff`` took 4 hours 35 minutes (15:10 to 19:45) and exited with
status 2, with the step times::

  jdc-build 6634 s, eco1-build 1479 s, eco2-build 1020 s (failed), grade-build 8383 s
  signoff-jdc 1924 s, signoff-jdc_eco1 1303 s, signoff-jdc_eco2 259 s (failed: no database), signoff-jdc_1250 1925 s
  eco2-check-skew 1918 s (with ECO 2's rebuild)
  failed steps: eco2-build, signoff-jdc_eco2, grade-check-skew, grade-figures

ECO 2's sign-off by hand took 1,379 s under build/memory.lock, before the
grade's. No process of the run was stopped by the memory handler.
runs/signoff.csv holds F23's rows: ``jdc``, ``jdc_eco1`` and ``jdc_1250``
from the run, ``jdc_eco2`` from the sign-off by hand.
