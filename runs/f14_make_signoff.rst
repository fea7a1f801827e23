===========================================================
F14: the release run of release 1.1
===========================================================

Run F14 ran ``make signoff THREADS=8 RECORD=1`` from a clean clone of commit
95dfa0a beside the project, with an empty build folder. That commit is release
1.1: the tree stage in name order (commit 1ebd5ac, run T1), load.tcl with a
list of corners, one reader of the ECO's swap lists, the repair constraints'
port lists split, and load.tcl's libraries loaded inside a procedure.

Run F13 before it
=================

Run F13, the same command from a clean clone of commit 1ebd5ac, stopped after
103 minutes at the first timing model (``cannot read file
build/flow/6_final_ss.spef``): load.tcl, sourced by the model script, ran its
corner loop at the global level, and its loop variable ``corner`` overwrote the
script's own (SS became ss). Commit 95dfa0a runs that loop inside a procedure.
Since load.tcl is an input of every stage, F14 ran everything again.

F13's final database was carried on by hand to see the rest before F14 ended:
the three models written with the fixed script, then ``make signoff
THREADS=8`` in F13's clone (without RECORD, so sign-off compared with run
F11's runs/signoff.csv). It gave ``SIGNOFF PASS`` with 30 checks passing,
record included (19 of 19 items), and the project
scripts as in F14 below. Those figures were the same as F14's.

The run
=======

::

  trunk: 3 buffers over 224.3 um to the root at (127.5, 105.8)
  root balance: median leaf 318.0 ps, 15 late leaf groups moved to copies of their heads
  root balance pass 2: slowest branch 354.4 ps, 17 delay buffers added
  clock balance: 941 cells, 10321 sinks from 292.1 to 385.6 ps at SS, 175.9 to 250.9 ps at FF
  clock balance: 285 cells to a slower Vt, sinks from 340.8 to 385.5 ps at SS, 196.7 to 248.3 ps at FF
  ECO: 771 swaps found
  ECO hold pass 4: 159 paths under 5 ps at FF, 13 cells moved to RVT
  clock-pin slew at TT: 10093 pins, worst 60.0 ps at u_shift_map.pairing[47]$_DFF_P_/CLK, bound 57 ps
    clkbuf_3_2__f_u_shift_map.pairing_clock BUFx16f_ASAP7_75t_SL: 60.0 ps, to BUFx24_ASAP7_75t_SL
  ECO hold cells: 895 cells added, 1 resized or moved, 1786 nets routed again
  ECO, after the swaps and the hold cells, on extracted parasitics: worst slack max 12.6, worst slack min 7.8
  clock-pin slew at TT (final parasitics): worst 57.5 ps at u_shift_map.pairing[47]$_DFF_P_/CLK

Result, 143 minutes of wall time on 8 threads (the completion of F13 by hand
and tree trials at 4 and 6 threads shared the machine for part of it):

::

  PASS  clocks       16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  signoff-run 0 1227 s
  check-skew 2 158 s       (insertion delay at SS; skew passes at every corner)
  scan-flush 0 88 s
  four-state 0 14 s
  vt-share 0 0 s
  check-floorplan 0 12 s
  check-handoff 0 140 s

  clock_skew SS: clk all 340.9 to 386.0 ps, skew 45.2 ps; insertion delay 386.0 ps over 350: FAIL
  clock_skew TT: clk all 273.5 to 318.2 ps, skew 44.7 ps: PASS
  clock_skew FF: clk all 229.5 to 287.2 ps, skew 57.7 ps: PASS
  SLVT 4740 cells, 5.51%; scan flush (16 chains, longest 668 flops), four-state reset,
  floorplan rules, hand-off read-back (10 of 10): pass

Sign-off's figures: setup +12.6 / +137.0 / +183.7 ps (func SS / TT / FF),
hold +10.7 / +9.7 / +7.8 ps, shift setup +5.62 ns, clock-pin slew 57.5 ps at
TT (60.0 before the ECO's sizing of the same leaf driver as in F10 and F12),
port skew 34.3 ps (FF), power 72.5 mW and static IR drop 1.12% on VDD, 0.90%
on VSS (estimates, typical-only SRAM views), 86,068 placed cells, 629,884 um of
wire and 0 router markers. The worst path of each mode and corner is in
runs/f14_worst_paths.rst.

The tree's form
===============

The tree of the release flow takes neither of the two forms that runs F11
and F12 took from the same placement; its pruning order is now that of the
net names, which neither address order had matched.

.. list-table::
   :header-rows: 1

   * - Figure
     - F11
     - F12
     - F14
   * - ECO's clock balance, sinks at SS before it (ps)
     - 291.5 to 387.5
     - 294.9 to 388.2
     - 292.1 to 385.6
   * - setup, func SS (ps)
     - +11.9
     - +8.2
     - +12.6
   * - hold, FF (ps)
     - +4.2
     - +6.0
     - +7.8
   * - clock-pin slew at TT before and after the ECO's sizing (ps)
     - 57.5, 56.6
     - 60.0, 57.9
     - 60.0, 57.5
   * - skew SS / TT / FF (ps)
     - 55.0 / 55.0 / 63.0
     - 44.4 / 47.1 / 59.9
     - 45.2 / 44.7 / 57.7
   * - insertion delay SS / TT / FF (ps)
     - 387.7 / 321.0 / 289.8
     - 388.2 / 321.2 / 290.4
     - 386.0 / 318.2 / 287.2
   * - SLVT share
     - 5.18%
     - 5.55%
     - 5.51%

Repeatability against F13 (same content up to the final database): identical
3_place.odb, 4_1_cts.odb and 5_1_global_route.odb; the post-tree repair
mirrored one cell more in F14 (run T1). The later stages were compared as well: 5_2_detail_route.odb,
5_3_eco.odb, 6_final.odb, 6_final.v and the SS timing model are the same
files in both (md5); the two jdc.gds differ in 1,212 bytes, and KLayout's
LayoutDiff finds their layouts the same. Every figure of sign-off's report
is the same in both runs but the RTL simulation's time (2.0 against 2.1 s).
