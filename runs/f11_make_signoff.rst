=============================================================
F11: make signoff with the clock-pin slew step in the ECO
=============================================================

Run F11 built a clean clone beside the project at commit 32cba84 through
detailed routing (``make build/flow/5_2_detail_route.odb THREADS=8``), then
moved the clone to dbb0da7, which changes only the ECO, and ran ``make signoff
THREADS=8 RECORD=1``. The stages up to detailed routing were kept, since
their inputs' content was the same; the ECO and every later stage ran.
Wall time: 79 minutes to the detailed route, 94 minutes from the ECO to the
end of the project scripts.

Change from F10: a session of the ECO loads TT alone (5_3_eco_clock_slew.tcl)
and names each tree buffer that drives a register clock pin over 57 ps (95%
of the 60 ps limit) for the next drive of its family; the hold-cell step
sizes, legalizes and routes it again, and a second pass reports the
clock-pin slew at TT on the final parasitics.

::

  clock balance: 941 cells, 10321 sinks from 291.5 to 387.5 ps at SS, 175.8 to 251.5 ps at FF
  clock balance: 401 cells to a slower Vt, sinks from 316.2 to 387.3 ps at SS, 191.0 to 248.8 ps at FF
  ECO: 726 swaps found
  ECO hold pass 4: 217 paths under 5 ps at FF, 27 cells moved to RVT
  clock-pin slew at TT: 10093 pins, worst 57.5 ps at u_shift_map.pairing[47]$_DFF_P_/CLK, bound 57 ps
    clkbuf_3_2__f_u_shift_map.pairing_clock BUFx16f_ASAP7_75t_SL: 57.5 ps, to BUFx24_ASAP7_75t_SL
  ECO hold cells: 983 cells added, 1 resized or moved, 1961 nets routed again
  ECO, after the swaps and the hold cells, on extracted parasitics:  worst slack max 11.9   worst slack min 4.2
  clock-pin slew at TT: 10093 pins, worst 56.6 ps at u_shift_map.pairing[47]$_DFF_P_/CLK, bound 57 ps

  PASS  clocks       16 of 16 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  SIGNOFF PASS jdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The leaf that failed in F10 is again the worst, at 57.5 ps before the ECO
against F10's 60.0 ps (the two runs' trees differ; see the F10 record). The
larger driver took 0.9 ps off: the leaf's wire, not its driver, sets most of
the slew, so the margin that the step leaves is small. ``record`` is not
applicable in a run that writes runs/signoff.csv; run F12 compares with it.

Project scripts:

::

  clock_skew SS: clk all 10018 sinks 332.7 to 387.7 ps, skew 55.0 ps; insertion delay 387.7 ps over 350: FAIL
  clock_skew TT: clk all 265.9 to 321.0 ps, skew 55.0 ps: PASS
  clock_skew FF: clk all 226.7 to 289.8 ps, skew 63.0 ps: PASS
  SLVT 4464 cells, 5.18%; scan flush, four-state reset, floorplan rules, hand-off read-back (10 of 10): pass

.. list-table::
   :header-rows: 1

   * - Figure
     - F10
     - F11
   * - verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS
   * - clock-pin slew at TT (sign-off)
     - 60.18 ps
     - 56.63 ps
   * - setup, func SS / TT / FF (sign-off)
     - +6.8 ps at SS
     - +11.9 / +144.0 / +190.6 ps
   * - hold, SS / TT / FF (sign-off)
     - +4.4 ps at FF
     - +9.3 / +9.5 / +4.2 ps
   * - port skew (sign-off)
     - not read
     - 38.2 ps
   * - skew SS / TT / FF (make check-skew)
     - not read
     - 55.0 / 55.0 / 63.0 ps
   * - insertion delay SS / TT / FF
     - not read
     - 387.7 / 321.0 / 289.8 ps
   * - SLVT share, power, static IR drop
     - 72.4 mW
     - 5.18%, 72.3 mW, 1.12% (power and IR are estimates)

The worst setup and hold path of each mode and corner is in
runs/f11_worst_paths.rst.
