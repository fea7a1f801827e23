==================================================
F9: the ECO with slew checked after the hold swaps
==================================================

Run F9 took run F8's routed database (5_2_detail_route.odb, the same stages
up to detailed routing) through the ECO of commit 7148b8a and every later
stage, then ``make signoff THREADS=8``, in 65 minutes. The only change from
F8 is in the ECO: after its four hold passes a session of its own
(5_3_eco_slew.tcl) reads the nets again, and the driver of any net with a pin
over ECO_SLEW_PS (288 ps) at SS moves to SLVT, as the slew swap before the
hold passes does. Hold that this reopens goes to the delay cells of the next
step.

Cause in F8: all four pins over 320 ps at SS were on one net, the scan hop
from the flop record[52] to record[107]/SI and two loads of its QN. A hold
pass had moved record[52] to RVT, since the hop held less than 5 ps at FF and
the flop's setup slack allowed it; the hold pass does not look at the slew
that the cell drives.

::

  ECO hold pass 4: 217 paths under 5 ps at FF, 27 cells moved to RVT
  ECO slew after hold: 3 nets over 288 ps at SS, 3 drivers moved to SLVT: {record\[52\]$_SDFF_PP0_} {record\[121\]$_SDFF_PP0_} {record_window\[2\]$_DFF_P_}
  ECO hold cells: 988 cells added, 0 resized or moved, 1969 nets routed again
  ECO, after the swaps and the hold cells, on extracted parasitics:  worst slack max 12.8   worst slack min 4.2
  FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row jdc:electrical:slew/*: remove the row
  SIGNOFF FAIL jdc (not signed off): 28 passed; failed: electrical

Sign-off's worst slew at SS is now 290.2 ps (_125236_/A2, limit 320). The one
failing item is the pending row for slew, which no longer covers a miss; the
row is removed. The lock check did not apply, since the run's checkout stood
outside the project's folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - F8
     - F9
   * - setup, func SS / TT / FF (sign-off)
     - +9.6 / +143.6 / +190.1 ps
     - +12.8 / +141.4 / +187.8 ps
   * - hold, SS / TT / FF (sign-off)
     - +10.0 / +9.2 / +4.2 ps
     - +10.3 / +9.3 / +4.2 ps
   * - slew at SS (sign-off)
     - 4 pins over, up to 344.3 ps
     - passes, worst 290.2 ps
   * - port skew, clock-pin slew at TT
     - 37.3 ps, 57.0 ps
     - 36.9 ps, 57.1 ps
   * - skew SS / TT / FF (make check-skew)
     - 56.7 / 54.2 / 62.1 ps
     - 57.0 / 53.9 / 61.8 ps
   * - insertion delay SS / TT / FF
     - 387.7 / 320.1 / 288.9 ps
     - 387.7 / 319.6 / 288.4 ps
   * - SLVT share, power, static IR drop
     - 5.18%, 72.3 mW, 1.12%
     - 5.18%, 72.3 mW, 1.12% (estimates)

Scan flush, four-state reset, SLVT share, floorplan rules and the hand-off
read-back pass; check-skew fails on the insertion delay at SS alone. Run F10
repeats this from a clean clone.
