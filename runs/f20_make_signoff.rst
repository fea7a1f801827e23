===============================================================
F20: the layouts of the fixed RTL
===============================================================

The RTL of commit abcbc9c mends three faults in both grades: the last pairs
of a line cut short took a wrong or stale word from the line delay, every
register write waited while a start of line was in its cycles 0 to 32, and
the register handshake lost its qualified data across a reset of either
domain (specification, Configuration and Clock-domain crossings;
verification notes, Cut lines and the register handshake). The released
netlist changes with them, so release 1.2's flow, ECO 1 and ECO 2 were run
again on the new RTL, and the 1.25 GHz grade with them.

F20: make signoff at abcbc9c
============================

Run F20 was ``make signoff THREADS=8 RECORD=1`` on a clean clone of abcbc9c,
with the grade's build in the background on 6 threads. Release 1.2's flow
took 111 minutes:

::

  worst slack max 10.7                            (3_place_timing.txt)
  trunk: 3 buffers over 227.8 um to the root at (127.5, 109.3)
  root balance pass 1: target 333.8 ps, 69 delay buffers added, latest sinks of the branches 317.0 to 353.6 ps
  worst slack max 6.3, worst slack min 11.7       (4_cts_timing.txt)
  worst slack max -28.5, worst slack min -16.6    (5_1_after_repair.txt, global route)
  clock balance: 29 cells to a slower Vt, sinks from 293.2 to 337.7 ps at SS, 165.2 to 207.6 ps at FF
  ECO: 191 cells swapped to another Vt
  ECO hold cells: 524 cells added, 0 resized or moved, 1047 nets routed again
  worst slack max 9.1, worst slack min 6.4        (6_final_timing.txt)

``jdc`` and ``jdc_eco1`` then gave ``SIGNOFF PASS`` (29 and 30 checks), and
every project step on both passed. ECO 1 placed 90 spare groups (farthest
standard cell 42.3 um from a group) and 224.5 pF of decap.

Two builds failed:

* The grade's routed ECO was killed by the kernel's out-of-memory handler
  (``Out of memory: Killed process 23990 (openroad.bin) ... anon-rss:15823164kB``)
  in its seventh stubborn-tiles iteration, while release 1.2's sign-off and
  ECO 1's build shared the 47 GB of the machine.
* ECO 2's repair route stopped with ``route of the changed nets left
  violations on net21408``. The checker had found 8 markers on the 40
  changed nets. The repair route's one marker was a spacing between
  net21408 and the obstruction that the repair itself lays over an earlier
  marker (``srcs: obstruction: net:net21408``), which is removed after the
  route. Commit b7680f0 leaves such markers out of the route's own test; the
  check that follows each repair round still judges the wires.

``make signoff`` was stopped after ECO 1's steps, since ECO 2's and the
grade's sign-off had no database to judge.

F20a: ECO 2 again at b7680f0
============================

A clean clone of b7680f0 took F20's ``build/flow`` and ``build/eco1``
folders, and ``make THREADS=8 eco2-gds eco2-handoff`` redid only ECO 2's
stages, since the stamps of the earlier stages match by content. One repair
round cleared the changed nets::

  Scan gates: 449 markers of the router's checker, 8 on the 40 changed nets
  Scan gates: 441 markers of the router's checker, 0 on the 40 changed nets

The 441 markers are release 1.2's own, as in F19 (record M1).

``signoff run signoff/jdc_eco2.toml --record`` then gave ``SIGNOFF PASS
jdc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record``, with
the frozen check's 9 items at 0 changes (base layers, ports, pins, pin order,
outline, placement, clock tree, logic) and the goals of 0 cells added, moved,
removed or resized and 40 nets rerouted. ECO 2's project steps (skew and
insertion, scan flush with its capture and func steps, four-state reset on
the RTL, the synthesized and the final netlist, SLVT share, floorplan rules,
hand-off read-back, spare and decap figures, scan output paths and the
picture) all passed. A first start of this sign-off was stopped by hand after
19 minutes, with every check so far passing, when the stop of F20's own
``make signoff`` also matched it; the run above is the second start.

F20b: the grade's ECO again
===========================

F20's grade folder (6 threads, its routed database) was copied into a clean
clone of abcbc9c, and ``make THREADS=6 grade-gds grade-handoff`` redid the
ECO and what follows. Its first start was stopped by the memory handler
again, in the same route, while F20a's sign-off and F20's ECO 1 sign-off ran
beside it. The second start, with no other sign-off running for most of it,
finished. The grade's flow gave::

  worst slack max 23.4                           (3_place_timing.txt)
  worst slack max -92.7, worst slack min -62.9   (5_1_after_repair.txt, global route)
  ECO, after the setup and slew swaps, on the parasitics from before: worst slack max 6.6, worst slack min -53.7
  ECO decap: 2378 decap cells removed beside new cells
  ECO hold cells: 870 cells added, 4 resized or moved, 1737 nets routed again
  worst slack max -71.0, tns max -1551.7, worst slack min 6.1   (6_final_timing.txt)

Sign-off was run on the final database for the checks that the trials had
failed and those of the layout (``--only frozen,equiv,rtl,slack,electrical,
clocks,structure,routing,ir``, with F20a's ECO 2 database as the frozen
start). frozen, equiv, clocks, structure, routing and ir pass. The scan
output gates now drive the ports through their own buffers, so
``port_buffers`` passes and its pending row went. Two checks still fail:

::

  fail setup/func/SS: -0.073908 ns (at least 0), ref_in_tdata[51] to stream_data[51]$_DFF_P_/D; 59 of 24183 endpoints miss, by 1.723 ns in all
  fail registers: 1246 of 11563 registers' next states differ from the RTL: u_deblur.early_36[0][0], ...
  note: 21 registers of the RTL have no partner: u_deblur.total_37[1][61], u_deblur.total_37[0][61], u_resampler.sum_32[1][59], ...

The setup misses are reference input paths again. The worst carries seven
BUFx2 cells between the port and ``stream_data[51]``, 6 of them hold cells
from the earlier repairs and the ECO, which take 246 ps at SS. The same path
keeps +83.8 ps of hold at FF under the grade's func SDC, so it is over-fixed
by about 80 ps. The ECO counts an input's hold from ECO_PORT_HOLD_PS (30 ps)
before the FF mean arrival and adds ECO_HOLD_MARGIN_PS (10 ps), on top of the
hold cells that the earlier repair put in. At 888.9 ps the same excess fitted;
at 800 ps it does not. The next step is to size the input hold margins for
sign-off's own reference, or to take back hold cells where FF hold keeps a
margin, rather than to move the port registers' clock. At SS that clock
already arrives before the mean (312.0 ps, early-derated, against the input
delay's reference of 366.5 ps, late-derated, in the path report).

The 1,222 registers that differ in the register comparison are all in the
carry-save stages of the grade's interpolator (``product_31``, ``sum_32``,
``high_33``) and deblur (``product_35`` to ``low_38``), the same stages as the
21 RTL registers without a partner; ``points.txt`` of the check lists them.
How the two are linked is not yet traced.

The project scripts on the grade's database: scan flush passes (16 chains,
longest 747 flops), four-state passes on the RTL and both netlists, SLVT is
1.51%, the floorplan check passes (54.67% at the start), and the figures give
135 spare groups (farthest cell 21.1 um) and 220.5 pF of decap. The clock
tree check fails: insertion delay 380.0 ps at SS and skew 51.3, 66.3 and
86.3 ps at SS, TT and FF, against G4c's 348.0 ps and 43.7, 41.2 and 44.2 ps.
Its cause was not looked into in this run.

Figures
=======

From sign-off's figures and the project scripts of each run. Release 1.4's
column is run F19's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4 (F19)
     - ``jdc`` (F20)
     - ``jdc_eco2`` (F20a)
   * - setup at SS, TT, FF (ps)
     - +6.7, +91.3, +130.2
     - +9.1, +203.8, +257.1
     - +9.1, +203.4, +256.2
   * - hold at SS, TT, FF (ps)
     - +13.9, +12.8, +7.7
     - +23.0, +14.4, +6.4
     - +23.0, +14.4, +6.4
   * - skew at SS, TT, FF (ps)
     - 43.8, 45.8, 50.0
     - 45.5, 44.2, 47.0
     - 45.5, 44.2, 47.0
   * - insertion delay at SS, TT, FF (ps)
     - 345.2, 281.3, 248.9
     - 338.7, 273.6, 240.7
     - 338.7, 273.6, 240.7
   * - cells synthesized; placed as sign-off counts them
     - 71,835; 86,007
     - 71,804; 85,347
     - 71,804; 86,427
   * - SLVT share
     - 4.53%
     - 5.04%
     - 4.98%
   * - mutants, control mutants (locked bench alone)
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - IR drop at the workload, VDD and VSS
     - 0.83%, 0.89%
     - 0.78%, 0.70%
     - 0.78%, 0.70%
   * - spare groups, decap
     - 87, 225.0 pF
     -
     - 90, 224.5 pF

Not run: ``signoff run --release`` on any of the three, and no single ``make
signoff`` built all three databases.
