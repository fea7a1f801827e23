====================================================
F8: make signoff with the clock balance in the ECO
====================================================

Run F8 was ``make signoff THREADS=8 RECORD=1`` from a clean clone of commit
ad88af0, 112 minutes in all. While it was in detailed routing the clone was
brought to commit 445f23b, which changes only the ECO's route script (the
trunk patched at full width, runs F7c and F7d), run records and the pending
list, so every stage that had run is the same at both commits. The ECO and
everything after it ran at 445f23b.

::

  clock balance: 941 cells, 10321 sinks from 291.5 to 387.5 ps at SS, 175.8 to 251.5 ps at FF
  clock balance: 401 cells to a slower Vt, sinks from 316.2 to 387.3 ps at SS, 191.0 to 248.8 ps at FF
  ECO, after the setup and slew swaps:  worst slack max 15.2    worst slack min -50.6
  ECO hold cells: 988 cells added, 1969 nets routed again
  ECO route: 26 wide segments of the trunk patched at full width, 0 violations
  ECO, after the swaps and the hold cells:  worst slack max 9.6   worst slack min 4.2
  SIGNOFF FAIL jdc (not signed off): 25 passed; failed: slack, clocks, electrical

Slack and clocks fail only because their pending rows covered nothing: setup,
hold and port skew pass at every corner in both modes. The one real miss of
sign-off is slew at SS, on 4 pins up to 344.3 ps against 320. The worst two
are loads of the flop record[52], which the ECO's third or fourth hold pass
moved to RVT after the slew swaps had run. The hold passes keep the cell's
setup slack but do not look at the slew it drives.

.. list-table::
   :header-rows: 1

   * - Figure
     - F7b
     - F8
   * - setup, func SS (sign-off)
     - -6.5 ps
     - +9.6 ps
   * - hold, FF (sign-off)
     - passes
     - +4.2 ps
   * - port skew (sign-off, worst corner)
     - 62.8 ps
     - 37.3 ps
   * - routing markers
     - 12
     - 0
   * - slew at SS
     - passes
     - 4 pins over, up to 344.3 ps
   * - skew SS / TT / FF (make check-skew)
     - 103.5 / 98.0 / 98.6 ps
     - 56.7 / 54.2 / 62.1 ps
   * - insertion delay SS / TT / FF
     - 402.5 / 338.6 / 308.6 ps
     - 387.7 / 320.1 / 288.9 ps
   * - clock-pin slew at TT
     - 57.0 ps
     - 57.0 ps
   * - static IR drop, power
     - 1.22%, 72.9 mW
     - 1.12%, 72.3 mW (estimates)

The project scripts: scan flush of all 16 chains, the four-state reset
simulation, the SLVT share, the floorplan rules and the read-back of every
hand-off view pass; check-skew fails on the insertion delay at SS alone. The
worst path of each mode and corner is in runs/f8_worst_paths.rst, and the
layout picture (runs/images/routed.png) is F8's final database.

Not run: a fix for the slew miss. Holding the hold passes' Vt swaps to the
ECO's 288 ps slew bound, or repeating the slew swap after them, would need
the ECO and sign-off again (about 70 minutes).
