======================================
Y1 to Y6: scan output gates as an ECO
======================================

Release 1.4 gates every ``scan_out`` with ``test_mode`` through a spare AND
function of release 1.3, in metal only (specification, Scan outputs in func
mode). The trials below ran the ECO stage on run F17's release 1.3 database
(``build/eco1/flow/6_final.odb``, copied), on 4 threads, with every net but
the changed ones held as in ECO 1's tie route.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Set-up
     - Result
   * - Y1
     - spares taken per chain by nearest pair first, within 60 um of added
       wire
     - Stopped at the assignment: ``no usable spare within 60 um of added
       wire for chain(s) 9``. The chains along the south edge had taken the
       three AND functions of each near group before chain 9 came up.
   * - Y2
     - assignment of least total added wire (Kuhn-Munkres) over all chains;
       the router's checker run in the routing session
     - 16 chains on 16 spares of 7 groups, 40 nets routed (16 chain ends, 16
       new gate outputs, the ``test_mode`` net, 7 tie nets). The route ended
       with 0 violations after 4 passes, and the checker reported 0 markers.
       Run again in a session of its own, the checker gave 385 markers: the
       375 of release 1.2 at its tile edges (record M1), one more at a tile
       edge, and 9 on changed nets at 6 places, corner spacing on M2 and M3
       and end-of-line on M5, each between a changed net and a held one.
   * - Y3
     - Y2 with the changed nets on a non-default rule of twice each layer's
       spacing
     - Stopped: 605 violations after the first pass, against 83 for Y2.
   * - Y4
     - Y3 with the wider spacing above M2 only, M2 keeping its own for pin
       access
     - Stopped: 245 violations at 70% of the first pass.
   * - Y5
     - Y2 with the repair loop: after the checker, every changed net is
       routed again with a routing obstruction over each marker on a changed
       net, widened by 0.1 um, then 0.02 um
     - With 0.1 um the repair route stopped on 2 violations: the obstruction
       at ``_006045_``'s marker covered the M2 landing of that net's pin on
       ``_105972_/B`` (the marker lay between its V1 via and the via of
       ``_006044_`` on the neighbouring pin C), and ``net20564`` was left
       shorted to a clock net beside the wide obstruction at spare group 046.
       With 0.02 um the repair route ended with 0 violations after 4 passes,
       and the checker found 375 markers, none on a changed net (all 375 are
       release 1.2's, record M1).
   * - Y6
     - Y5 (0.02 um) through make (``make eco2-gds eco2-handoff THREADS=4``)
       in a clone whose build is a copy of F17's, with ECO 1 rebuilt by the
       tidied scripts
     - ECO 1 rebuilt the same DEF as F17. ECO 2 gave the same checker figures
       as Y5 (385, 10 on changed nets, then 375, none) and a DEF identical to
       Y5's (md5). Sign-off and project scripts below.

Markers of the first route
==========================

Every marker on a changed net in Y2, Y5 and Y6 lay between a changed net and
a held one, at the end or corner of a held wire or via that the route saw as
a special wire. For example on ``_105972_``, whose pins B and C are 36 nm
apart, the route put ``_006045_``'s V1 via on pin B at y = 43.317 um, beside
``_006044_``'s via on pin C at y = 43.353 um, and the corner spacing between
the two M2 enclosures was short. A 0.02 um obstruction over the marker moved
the via down pin B.

Checks seen to fail
===================

Each new check was run once on an input that it must reject:

- ``scripts/four_state_reset.sh`` with ``eco/four_state_scan_out.patch`` on
  release 1.3's final netlist: ``FOUR-STATE FAIL 2000 of 2000 cycles``, bits
  0 to 6, 8 and 14 unknown and 7, 9 to 13 and 15 at 1. It passes on the RTL,
  the synthesized netlist and Y5's final netlist.
- ``scripts/read_back.py`` with ``READ_CONSTANT_OUTPUTS='scan_out*'`` on
  release 1.3's hand-off: 7 of 10 reads, ``scan_out[15] should have no arc,
  has {Reg Clk to Q}`` and so on at each corner.
- ``scripts/eco_figures.tcl`` with Y5's list of used spares on release 1.3's
  database: ``used spare spare_046_and2 drives no net`` for each of the 16.
- ``scripts/scan_trace.tcl`` on Y5's database with chain 3's gate enabled
  from ``scan_en``'s buffer instead of ``test_mode`` (in memory):
  ``chain 3: 0 scan loads after 667 flops``.
- ``scripts/scan_out_paths.tcl`` on a database without extracted
  parasitics: ``FAIL, no parasitics``.
- ``scripts/scan_flush.sh`` with the capture and func steps (commit
  89ae0df) on two inputs, section Flush bench's capture and func steps.

Sign-off of Y6
==============

``signoff run signoff/jdc_eco2.toml -j 4`` in the trial clone (commit
43927db, build a copy of F17's) gave 30 checks passed, ``antenna``,
``rebuilt`` and ``levels`` not applicable, and ``record`` in error, since
runs/signoff.csv had no row for ``jdc_eco2`` yet (a release run with
``RECORD=1`` writes it)::

    PASS  frozen       9 of 9 items passed, 216 s
            note: logic: frozen.except allows 16 changes
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for jdc_eco2: run once with --record, and commit it
    SIGNOFF FAIL jdc_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

.. list-table:: Y6 against release 1.3 (run F17)
   :header-rows: 1

   * - Figure
     - F17 (release 1.3)
     - Y6 (ECO 2)
   * - frozen: base layers, ports, pins, pin order, outline, placement, clock tree, logic
     - 
     - 0 changes each (logic: 16 allowed under ``scan_out*``)
   * - cells added, moved, removed, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 40 (goal at most 40)
   * - setup at SS, hold at FF, func (sign-off)
     - +6.7, +7.7 ps
     - +6.7, +7.7 ps
   * - setup at SS, shift (sign-off)
     - 
     - +5,557.8 ps
   * - skew at SS, TT, FF (make check-skew)
     - 43.8, 45.8, 50.0 ps
     - 43.8, 45.8, 50.0 ps
   * - insertion delay at SS, TT, FF
     - 345.2, 281.3, 248.9 ps
     - 345.2, 281.3, 248.9 ps
   * - worst slew, func SS (sign-off)
     - 
     - 289.1 ps (at most 320)
   * - SLVT share
     - 4.53%
     - 4.53%
   * - routing, DRC, LVS (sign-off)
     - pass
     - pass, 0 router violations, 0 opens, 0 shorts

The project scripts on Y6, run by hand with the commands of flow/eco2.mk:
check-skew, check-floorplan, vt-share, check-handoff (10 of 10 reads, the
scan outputs without arc in the func models), scan flush (Y5's netlist, which
is the same: 16 chains, longest 668 flops), four-state reset with the patch
(Y5's netlist, 2,000 cycles) and ``eco_figures.tcl`` (87 groups, 16 spares
used, 225.0 pF) all passed.

.. list-table:: Shift-mode paths to the scan outputs, worst of the 16 ports (scripts/scan_out_paths.tcl, ps)
   :header-rows: 1

   * - Corner
     - Release 1.3 latest arrival, setup slack
     - Y6 latest arrival, setup slack
     - Release 1.3 earliest arrival, hold slack
     - Y6 earliest arrival, hold slack
   * - SS
     - 691.7, 5,599.2
     - 735.2, 5,555.7
     - 212.8, 92.8
     - 247.0, 143.9
   * - TT
     - 528.6, 5,697.8
     - 557.6, 5,668.8
     - 152.3, 56.9
     - 175.8, 93.5
   * - FF
     - 435.9, 5,756.6
     - 456.5, 5,736.1
     - 117.8, 36.1
     - 135.4, 63.3

The script leaves ``scan_en`` free, since with it held at 1 the timer passes
no clock edge through a clock gate. Its SS figure for ``scan_out[1]`` on
release 1.3 (arrival 691.7 ps) is the one in sign-off's shift report. The
layout picture runs/images/y6_scan_gates.png marks the 16 used spares in
cyan.

Flush bench's capture and func steps
=====================================

After the flush, with the clocks stopped, the bench lowers ``scan_en`` with
``test_mode`` high (capture) and raises it again (the unload strobe), and
every ``scan_out`` must keep its chain end's bit. With ``--scan-out-zero``,
which ECO 2's step passes, it then lowers ``test_mode`` and every
``scan_out`` must read 0. Two more shift edges turn every chain end's bit
over and the steps repeat, since a chain that ends on 0 cannot tell a gate
on the wrong enable. Run on F18's final netlists at commit 89ae0df, each in
a folder of its own, about 2.5 minutes each:

.. list-table::
   :header-rows: 1

   * - Netlist, option
     - Result
   * - ECO 2, ``--scan-out-zero``
     - ``SCAN FLUSH PASS``, 0 of 16 wrong at each of the 8 steps
   * - ECO 2 with ``spare_113_and2/B`` (chain 3) moved from ``net20528``
       (``test_mode`` after its input buffer) to ``net20511`` (``scan_en``
       after its input buffer), ``--scan-out-zero``
     - ``SCAN FLUSH FAIL: 1 of 1152 bits wrong``, ``chain 3: scan_out 0,
       expected 1, capture, scan_en low``
   * - release 1.3, ``--scan-out-zero``
     - ``SCAN FLUSH FAIL: 16 of 1152 bits wrong``: chains 3, 4, 7, 8, 11,
       12 and 15 at 1 in the first func step, the other nine in the second
   * - release 1.3, release 1.2, without the option
     - ``SCAN FLUSH PASS``, 0 wrong at each of the 5 steps

The edited netlist was made with ``sed`` on a copy in /tmp and is not kept.
The chain 3 mutant fails only in the first capture step, whose chain end is
1: in the second, its chain end is 0, which the gate on ``scan_en`` also
gives.

F18: release run of release 1.4
================================

A clean clone of 43927db ran ``make signoff THREADS=8 RECORD=1`` in 223
minutes, with the checkout unchanged. Release 1.2's ``5_3_eco.odb`` is F17's
(md5), ECO 1 placed the same 87 groups and 88,498 decaps, and ECO 2's DEF is
Y6's (md5)::

    SIGNOFF PASS jdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jdc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS jdc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    eco2-four-state 2 3 s
    patch: **** Can't create file build/eco2/four_state/rtl/jdc_reset_xcheck_tb.sv : Too many levels of symbolic links

Every other step passed (check-skew, scan flush, four-state, SLVT share,
floorplan rules, hand-off read-back and figures on each database, and the
scan output table). ``patch`` does not write through the ``build/`` link in a
relative ``--output`` path, and the trials had used real paths. 637bb08
resolves the path, and with it the step's three runs pass on F18's RTL,
synthesized and final netlists (run by hand in F18's clone). The release run
must be repeated on the fixed commit. ``signoff run --release`` gave
``SIGNOFF PASS`` on ``jdc`` (30 checks, 37 minutes), ``jdc_eco1`` (31) and
``jdc_eco2`` (31, 26 minutes).
runs/signoff.csv holds F18's rows of the three configurations.

F19: release run of release 1.4
================================

A first start on a clean clone of 372d305 (F19a) was stopped by hand in
global placement after 15 minutes, before any result, to take in the flush
bench's capture and func steps. A clean clone of 89ae0df (F18's code with
637bb08's fix and those steps) then ran ``make signoff THREADS=8 RECORD=1`` in
204 minutes, with the checkout unchanged, and ``signoff run --release`` on
each configuration as soon as its sign-off step had passed::

    SIGNOFF PASS jdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jdc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS jdc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    eco2-scan-flush 0 95 s
    eco2-four-state 0 34 s
    eco2-scan-out-paths 0 254 s

All 26 steps in build/signoff-steps.txt gave 0. Release 1.2's
``5_3_eco.odb`` and ``6_final.odb`` and the final DEFs of ECO 1 and ECO 2
are F18's (md5), so ECO 2's is Y6's. With times and memory figures left out,
the make log's lines (sorted) equal F18's but for the flush steps that
89ae0df adds and the three passing runs of ``eco2-four-state``. ECO 2's
flush gave 0 of 16 ports wrong at each of its 8 steps, and the scan output
table is Y6's (SS setup 5,555.7 ps, FF hold 63.3 ps). runs/signoff.csv came
out unchanged. ``signoff run --release``: ``jdc`` 30 checks (33 minutes),
``jdc_eco1`` 31 (30 minutes), ``jdc_eco2`` 31 (30 minutes).
