===============================================
F10: make signoff from a clean clone at 7148b8a
===============================================

Run F10 ran ``make signoff THREADS=8 RECORD=1`` in a clean clone beside the
project, built from commit 7148b8a; the clone moved to 32cba84, which changes
only runs/ and signoff/pending, before the sign-off step. Every check passed
but one, so the verdict was SIGNOFF FAIL:

::

  FAIL  clocks   slew/func/TT, slew/shift/TT: 60.183 ps (limit 60) on u_shift_map.pairing[47], [96], [75], [97] clock pins
  PASS  lock 2/2 compared, electrical 13/13, slack 36/36, and every other group

The four pins hang on one leaf, clknet_3_2__leaf_u_shift_map.pairing_clock,
driven by clkbuf_3_2__f_u_shift_map.pairing_clock (BUFx16f_ASAP7_75t_SL, 15
sinks, input slew about 33 ps). The pins stood at 60.0 ps at TT on the routed
database before the ECO, so the tree and its routing left them there; the
clock balance did not cause it. None of the ECO sessions loads the TT
corner, so nothing looked at this limit after routing.

F10's tree differs from F8's on the same placement: 3_place.odb was the
same, 4_1_cts.odb was not. Commit c95a341, which moved clock_output into
net_procs.tcl and so made the tree stage run again, was taken for the cause.
Run F11 does not bear this out: built from scratch with the same inputs
through detailed routing, at 8 threads, on a replaced machine, its ECO starts
from F8's figures (clock balance from 291.5 to 387.5 ps at SS; the same
hold passes and slew drivers as F9 on F8's database), not from F10's. So one
of the two runs did not repeat the stages before the ECO; which stage and why
was not traced, since F10's build folder was lost with its machine. Runs
F11 and F12 then showed that the tree stage does not repeat its database
exactly (runs/f12_make_signoff.rst); F10 and F11 most likely parted in the
same way. This is listed as a weakness of the flow's repeatability.

ECO lines of the run:

::

  clock balance: 941 cells, sinks from 294.9 to 388.2 ps at SS
  clock balance: 307 cells to a slower Vt, sinks from 342.2 to 388.1 ps at SS
  ECO: 853 swaps found
  ECO hold passes: 461, 358, 188, 21 paths under 5 ps at FF
  ECO slew after hold: drivers moved to SLVT: record[52], record[121]
  ECO hold cells: 976 cells added
  ECO, after the swaps and the hold cells, on extracted parasitics:  worst slack max 6.8   worst slack min 4.4

Sign-off's figures (runs/signoff.csv of the run): setup slack +6.8 ps, hold
slack +4.4 ps, power 72.4 mW (estimate, typical-only SRAM model), cell area
11,649.9 um2, wire length 629,919 um. The project scripts' results of this
run were not read before its build folder was lost with the machine; the run
is therefore not used for any figure in the README beyond the clock-pin slew.

Fix, in run F11: a session of the ECO loads TT alone and names each tree
buffer that drives a register clock pin over 57 ps (95% of the limit) for the
next drive of its family (BUFx12f, BUFx16f, BUFx24); the hold-cell step sizes
it, legalizes it and routes its nets again, and a second pass reports the
clock-pin slew at TT on the final parasitics.
