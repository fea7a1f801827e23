=====================================================
F12: make signoff from a clean clone, record compared
=====================================================

Run F12 ran ``make signoff THREADS=8`` (without RECORD, so that sign-off
compares its figures with runs/signoff.csv of run F11) from a clean clone
beside the project at commit 95a1f47, whose flow is that of dbb0da7.

Repeatability. F12's synthesis and placement databases are the same as F11's
(same md5 of 1_synth.v and 3_place.odb). Its tree database (4_1_cts.odb) is
not, although the two tree stage logs are the same line for line: a dump of
both databases gives the same cells, masters, places, orientations and nets,
in a different order. The repair stage's detailed placement then mirrors one
more cell (33,659 against 33,658; HPWL 510,755.2 against 510,754.9 um) and the
runs part from there. F12's ECO starts from F10's figures, line for line, not
from F11's:

::

  F12  clock balance: 941 cells, 10321 sinks from 294.9 to 388.2 ps at SS, 176.3 to 252.3 ps at FF
  F12  clock balance: 307 cells to a slower Vt, sinks from 342.2 to 388.1 ps at SS
  F12  ECO: 853 swaps found
  F11  clock balance: 941 cells, 10321 sinks from 291.5 to 387.5 ps at SS, 175.8 to 251.5 ps at FF
  F11  ECO: 726 swaps found

Cause: in 4_1_cts.tcl two ``lsort -unique`` calls sort database handles,
whose text holds memory addresses, and the emptied clock nets are pruned in
that order, so the freed cells and nets are reused in an order that changes
from run to run. A scratch copy of the tree stage that sorts by net name
instead gave the same 4_1_cts.odb in two runs side by side (one pair of runs,
3 threads each), with the same cells, places and nets as F11's and F12's.
That change is not in the flow; no full run of it was made.

ECO of F12, with the clock-pin slew step:

::

  ECO slew after hold: 2 nets over 288 ps at SS, 2 drivers moved to SLVT: record[52], record[121]
  clock-pin slew at TT: 10093 pins, worst 60.0 ps at u_shift_map.pairing[47]$_DFF_P_/CLK, bound 57 ps
    clkbuf_3_2__f_u_shift_map.pairing_clock BUFx16f_ASAP7_75t_SL: 60.0 ps, to BUFx24_ASAP7_75t_SL
  ECO hold cells: 975 cells added, 2 resized or moved, 1968 nets routed again
  ECO, after the swaps and the hold cells, on extracted parasitics:  worst slack max 8.2   worst slack min 6.0
  clock-pin slew at TT: 10093 pins, worst 57.9 ps at u_shift_map.pairing[47]$_DFF_P_/CLK, bound 57 ps

On this tree, which left F10 at 60.18 ps, the larger driver takes the worst
pin to 57.9 ps, under the 60 ps limit by 2.1 ps.

Result, 161 minutes of wall time on 8 threads (other runs and a CI run shared
the machine for part of it):

::

  PASS  clocks       16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS jdc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  clock_skew SS: clk all 343.8 to 388.2 ps, skew 44.4 ps; insertion delay 388.2 ps over 350: FAIL
  clock_skew TT: clk all 274.1 to 321.2 ps, skew 47.1 ps: PASS
  clock_skew FF: clk all 230.4 to 290.4 ps, skew 59.9 ps: PASS
  SLVT 4778 cells, 5.55%; scan flush, four-state reset, floorplan rules, hand-off read-back: pass

Sign-off's figures: setup +8.2 / +142.0 / +188.5 ps (func SS / TT / FF),
hold +10.3 / +8.4 / +6.0 ps, clock-pin slew 57.9 ps at TT, port skew 35.7 ps,
power 72.4 mW and static IR drop 1.12% (estimates), 86,148 placed cells. The
record check finds every main figure within 2% of F11's runs/signoff.csv.
