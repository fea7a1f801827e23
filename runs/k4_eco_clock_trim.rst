==============================================================
K4 and K5: the ECO's chain trim, leaf split and slew repair
==============================================================
Both trials ran release 1.2's ECO and the stages after it on run F22's
routed database (``5_2_detail_route.odb`` of F22's build, copied with the
stages before it), at 4 threads beside F22's sign-off. Each trial's scripts
are those of the commit named, with no other change.

Trial K4: the chain trim
========================
Commit 5b6f273: the ECO plans, on its extracted tree, the fewest delay
buffers from the end of each chain that bring a chained branch to
``CLOCK_TRIM_TARGET_PS`` (335 ps at SS) or under, balances the other branches
against the planned figures, and removes the buffers with the ECO's other
netlist changes::

  clock trim: clkdelay_76, latest sink 344.9 ps at SS, 1 of 5 chain buffers off, 24.6 ps earlier at SS, 12.0 at FF
  clock trim: clkdelay_68, latest sink 353.9 ps at SS, 1 of 3 chain buffers off, 21.4 ps earlier at SS, 10.7 at FF
  clock trim: clkdelay_65, latest sink 346.5 ps at SS, 1 of 3 chain buffers off, 21.5 ps earlier at SS, 10.7 at FF
  clock trim: clkdelay_62, latest sink 344.8 ps at SS, 1 of 3 chain buffers off, 20.5 ps earlier at SS, 10.2 at FF
  clock balance: 1012 cells, 10370 sinks from 261.8 to 343.0 ps at SS, 160.6 to 211.9 ps at FF
  clock balance: 43 cells to a slower Vt, sinks from 296.9 to 342.2 ps at SS, 170.9 to 211.1 ps at FF
  ECO: 343 cells swapped to another Vt
  ECO clock trim: 4 delay buffers removed
  ECO hold cells: 696 cells added, 10 resized or moved, 1433 nets routed again
  ECO route: 0 markers
  worst slack max 10.3, worst slack min 9.1   (6_final_timing.txt; F22 12.8, 6.4)

The balance's latest sink of 343.0 ps is a dummy load of the tree builder
(``clkload4``), which drives nothing and is no sink of the clock check; its
latest register was 338.6 ps. The ECO's route was stopped once by the
machine's memory limit beside F22's grade route and was run again from the
same guided database. The project's clock check on K4's final database::

  clk      all      10041     298.5     345.3     46.8     (SS; F22 299.3 to 352.8, 53.6)
  clk      all      10041     233.4     274.7     41.3     (TT)
  clk      all      10041     198.7     243.8     45.1     (FF)
  clock_skew SS, TT, FF: PASS (skew at most 80 ps, insertion at most 350 ps)

The insertion delay passes with 4.7 ps to spare. The slow net of F22 stays
(``_089348_/A1`` 368.3 ps at FF in the flow's report), and the leaf of the
slow clock pins was sized as in F22. The trial was not signed off.

Trial K5: the leaf split
========================
As K4, with a tree buffer whose clock pins at TT pass ``CLOCK_SLEW_TT_PS``
(57 ps) by more than ``CLOCK_SLEW_SPLIT_PS`` (5 ps) split in two (commit
0e4dc93), and a ``repair_design`` call after it on the extracted
parasitics, which that commit leaves out::

  clock-pin slew at TT: 10116 pins, worst 68.1 ps at u_peak_search.u_vertical_divider.denominator_3[12]$_DFF_P_/CLK, bound 57 ps
    clkbuf_4_4_0_u_peak_search.clock_9 BUFx12f_ASAP7_75t_SL: 68.1 ps, split
  ECO clock trim: 4 delay buffers removed
  ECO clock slew: 1 tree buffers split
  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
  ECO hold cells: 725 cells added, 29 resized or moved, 1541 nets routed again
  ECO route: 0 markers
  clock-pin slew at TT: 10116 pins, worst 40.6 ps at u_peak_search.above_6[16]$_DFF_P_/CLK   (after)
  worst slack max 12.2, worst slack min 6.0   (6_final_timing.txt)
  clk      all      10041     295.2     345.4     50.2     (SS)
  clk      all      10041     233.4     274.7     41.3     (TT)
  clk      all      10041     199.1     243.8     44.7     (FF)

The split took the worst clock pin at TT from 68.1 to 40.6 ps, and the
clock check passes at every corner. ``repair_design`` did not mend F22's
slow net: the final report still has its loads over 320 ps (``_089348_/A1``
364.5 ps at FF), so the call is not kept. That net's driver is a buffer
already in SLVT with 62 loads; splitting it as the leaf was split is the
next step, not built. K5 was not signed off; its figures are the flow's and
the project clock check's.
