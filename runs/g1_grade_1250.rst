================================================
G1 onwards: the 1.25 GHz grade
================================================

The grade ``jdc_1250`` runs clk at 800 ps in the released outline and pins.
These runs found where release 1.4 misses at that period, what the RTL and
the flow change for it, and how each closure attempt came out. The plan is
in the specification (The 1.25 GHz grade).

G1: release 1.4 timed at 800 ps
===============================

``make trial-timing`` loaded release 1.4's final database from run F19
(``build/eco2/flow/6_final.odb`` of a clean-clone build of 89ae0df) with its
own extracted parasitics, one corner a session, and read the grade's func
SDC (``flow/constraints/jdc_1250_func.sdc``, the released one with the
period at 800 ps). ``scripts/trial_table.py`` groups the failing endpoints
by the unit of the endpoint and by a cause read off the worst path: an SRAM
pin at either end, wire when net delay is over 30% of the data path, a
clock-gate enable, or logic depth. Registers that flattening names after the
top's nets (``sums``, ``reference_bytes``, ``interp_pixels``, ``pix_out_*``,
``line_beat``) count with the unit that drives them.

::

    worst slack max -82.2
    tns max -38779.5
    worst slack min 13.9
    trial_timing: 1025 failing endpoints at SS written to .../endpoints_SS.tsv

.. list-table:: Failing setup endpoints at SS, 800 ps, release 1.4 (run F19's database)
   :header-rows: 1

   * - Unit
     - Cause
     - Endpoints
     - Worst (ps)
     - Levels
     - Wire (ps)
   * - u_reference_ring
     - SRAM input
     - 39
     - -82.2
     - 17
     - 59.1
   * - u_deblur
     - logic depth
     - 132
     - -77.9
     - 22
     - 32.1
   * - u_correlator
     - logic depth
     - 206
     - -76.7
     - 20
     - 67.1
   * - u_resampler
     - logic depth
     - 122
     - -76.2
     - 21
     - 13.6
   * - u_peak_search
     - logic depth
     - 370
     - -72.6
     - 20
     - 14.7
   * - u_reference_ring
     - logic depth
     - 98
     - -71.9
     - 13
     - 112.9
   * - u_registers
     - gate enable
     - 1
     - -71.3
     - 8
     - 49.0
   * - u_reference_ring
     - gate enable
     - 2
     - -66.8
     - 9
     - 62.0
   * - u_reference_ring
     - SRAM output
     - 47
     - -66.3
     - 8
     - 327.3
   * - u_resampler
     - gate enable
     - 1
     - -56.6
     - 9
     - 58.0
   * - u_shift_map
     - gate enable
     - 1
     - -55.8
     - 8
     - 39.0
   * - (top)
     - logic depth
     - 2
     - -24.3
     - 19
     - 5.9
   * - u_resampler
     - SRAM input
     - 1
     - -19.4
     - 19
     - 17.4
   * - u_peak_search
     - gate enable
     - 2
     - -16.4
     - 7
     - 61.0
   * - u_datapath_gate
     - gate enable
     - 1
     - -6.1
     - 8
     - 58.3

Levels count every cell on the worst path, buffers included, and wire is the
path's net delay. Hold at FF has no failing endpoint (worst +7.7 ps, as
signed off, since hold does not see the period). The misses are spread
evenly: 299 endpoints lie within 20 ps, 196 between 20 and 40, 336 between
40 and 60 and 194 beyond. Release 1.2's repair met 888.9 ps with 6.7 ps to
spare, so nearly every stage that repair brought to the edge now misses by
about the period's 88.9 ps less what it had in hand.

Three things follow. The ring's SRAM inputs (a line-beat compare, the window
issue and an address add in front of the macro pins) and the ring's read
data (327 ps of wire from the four slots to the capture mux) are the two
classes with a cause that a register placed at the pins removes. The
multipliers of the correlator, resampler and deblur, the peak search's
tournament and the fit dividers miss by depth, at 20 to 23 levels. The
clock-gate enables miss because the synchronized core reset reaches every
gate through a long buffer tree and a gate's clock pin is early by its
branch.

G2 and G3: the released flow at 800 ps
======================================

Before the grade had a flow of its own, each trial ran release 1.2's flow in
a clone of the named commit with the grade's values on make's command line
(``CLOCK_PERIOD_PS=800``, the grade's func SDC, ``RTL_DEFINES=JDC_1250``
where the RTL had grade code), 4 or 6 threads. The flow's repair after
detailed placement (``repair_timing -setup -setup_margin 15 -repair_tns
100``) shows how far placement lands from the period:

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 12 24

   * - Run
     - RTL and synthesis
     - Cells
     - Before repair (ps)
     - Result
   * - F19
     - release 1.4 at 888.9 ps, for comparison
     - 71,846
     - -96.3, 509 endpoints
     - +14.8 ps after placement repair
   * - G0
     - release 1.4 RTL at 800 ps, synthesis target 720 ps
     - 71,846
     - -229.2, 1,117 endpoints
     - stopped after 30 minutes in the repair's first pass
   * - G2
     - grade RTL of the ring and pixel path (cbf266d), target 700 ps
     - 66,201
     - -169.9, 635 endpoints
     - stopped in the repair's first pass; worst in the peak search
   * - G3
     - every grade change (ca3d196) and ABC without ``dc2`` (a97892e),
       target 700 ps
     - 66,820
     - +38.3, none
     - no repair needed after placement

G0 shows that the flow alone cannot reach 800 ps: synthesis at 720 ps gives
the same netlist as at 800 ps, and the repair makes no headway on 1,117
endpoints. With the ring and pixel changes (G2) the worst paths move to the
peak search and the correlator. In G3, with the measurement path's changes
and ABC's script without ``dc2``, the placed design meets 800 ps with 38.3 ps
to spare before any repair.

G3 went on through the clock tree and global routing:

::

    root balance pass 2: target 321.0 ps, 0 delay buffers added, latest sinks of the branches 313.1 to 351.0 ps
    (4_cts)  worst slack max 22.2   worst slack min 0.8
    global route, after_repair:
    worst slack max -58.8
    tns max -130.0
    worst slack min -29.0

The tree's branches end 313.1 to 351.0 ps after the clock pin before routing,
as in release 1.2 (F19: 312.9 to 355.7 ps). Global routing has no overflow
(M2 at 43% of its resource, the highest). At global route F19 read -95.3 ps
with -6,671 ps of TNS and was signed off at +6.7 ps after detailed routing
and the ECO, so G3's -58.8 ps over a few endpoints (-130 ps of TNS) is
within what detailed routing and the ECO recover.

Detailed routing of G3 ended with no violation. The ECO's timing before its
swaps read -60.9 ps at SS over 35 endpoints, all clock-gate enables (the
worst ``u_registers.u_config_gate.u_icg/ENA``), and its Vt swaps (668 cells)
brought setup to +8.6 ps. It then stopped in the clock-pin slew step:

::

    Error: 5_3_eco_clock_slew.tcl, 68 no cell clkbuf_leaf_3_u_reference_ring.g_pair[0].pair_clock

The tree names a buffer after the net it drives, and the database keeps the
brackets of ``g_pair[0]`` escaped (``g_pair\[0\]``), while the timer's full
name has them bare, so ``findInst`` found nothing. No released tree buffer
has a bracket in its name, so the release never met it. The step now takes
the database's name of each driver (``sta::sta_to_db_inst``), which is the
same string for every name without brackets (commit b93f0e4). The rerun
passed that step and was stopped in its hold passes, since G4b was by then
building the grade with its own flow.

G4 and G4b: the grade's own flow
================================

G4 was the first ``make grade THREADS=6`` (6 threads, as ``GRADE_THREADS``
pins it for ``make signoff``), in a clone of 47baad1 with the flow merged.
Its synthesized netlist was byte for byte G3's (md5 526808ef). The only
difference before placement was the scan stage's 16 AND2 gates in place of
the port buffers, yet global placement ended at -441.2 ps where G3 had
+19.6 ps, and the repair after placement started at -293.1 ps over 272
endpoints. The worst path started at a register that drove 15 loads unbuffered:

::

    15   30.8  394.2  206.9  206.9 ^ u_peak_search.spread_7[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
                            -441.2   slack (VIOLATED)

The placer's log gave the cause. Its timing-driven passes scale the target
density by the area that their repair adds. Release 1.2's first pass adds
4.3% and F19 ran at 0.645, but the grade's first pass removes 2.2% of area,
so G3 and G4 ran at 0.615. In G4's last 37 iterations the overflow rose from
0.128 to 0.152 and back while the density penalty tripled, and the cells
were spread: HPWL went from 4.54e5 to 5.94e5 (+31%). G3 had met the same
effect less hard (+5.5% in its last 10 iterations). G4 was stopped in the
repair, and the grade's placement density became 0.65 (commit 401a1b2), so
that its working target after the
timing-driven passes matches the release's.

G4b, the same clone with that setting, ran at 0.637 and then 0.645. The last
iterations still grew HPWL (+5.4% and +15.8%, to 5.41e5), but the placed
design repaired to +18.6 ps. The grade's stages all ran:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - G4b
   * - synthesis
     - 66,820 cells, 11,263 flip-flops; 54.62% starting utilization
   * - global placement
     - -3.7 ps (placement estimates, before repair)
   * - repair and detailed placement
     - +18.6 ps
   * - spare groups
     - 137 groups of 12 cells (105 in tiles, 32 for control flip-flops),
       farthest cell 3.1 um from its target; 57% utilization after them
   * - clock tree and repair
     - setup +17.1 ps, hold +5.3 ps
   * - global route, decap fill
     - setup -23.5 ps, hold -34.6 ps (estimates); 81,585 decap cells,
       228.9 pF at TT, 3,252 gaps keeping 8 sites free
   * - detailed route
     - 0 violations
   * - routed ECO, before its swaps
     - setup -12.0 ps, hold -31.8 ps at FF; 157 Vt swaps gave +15.5 ps
       setup

The ECO then added about 625 hold cells, and their legalization failed:

::

    Total Placement Failures:         57
    [ERROR DPL-0036] Detailed placement failed.
    Error: 5_3_eco_buffers.tcl, 81 DPL-0036

This is design review finding 42: with decap in every gap before routing,
the hold cells had no free site near their pins, and the 8 sites kept in each
gap of 60 or more were not where 57 of them were needed. The ECO now removes
every decap within 1 um of a cell that it adds, in the cell's row and the rows
beside it, before it legalizes them (``ECO_DECAP_CLEAR_UM``, commit f1fb2f9),
and the fill stage fills what is left. Release 1.2 has no decap at that stage,
so its ECO does the same as before.

G4c: the ECO again with the decap cleared
=========================================

G4c reran G4b's routed ECO in the same clone with the clearing above. Its
flow is main's at f1fb2f9 but for the hold-cell message line, and its RTL
is that of ca3d196, from before the Icarus rewrite (finding 40). The
Vt swaps and hold passes came out as in G4b (157 swaps, setup +15.5 ps;
hold passes moving 312, 208 and 33 cells to RVT), and the clock-pin slew at
TT was 37.0 ps at worst against the 57 ps bound. Then:

::

    ECO decap: 1758 decap cells removed beside new cells
    Total Placement Failures:          0
    ECO hold cells: -1133 cells added, 0 resized or moved, 1249 nets routed again

Every hold cell was legalized. The hold-cell line counted the change in the
instance count, which the removed decaps made negative (625 cells added); it
now counts the added cells. The ECO's detailed routing of the 1,249 nets
went from 24,328 violations after its first pass to 0, and fill and the
final stage followed (``make grade``, 6 threads).

::

    (6_final)  worst slack max -24.3   tns max -296.2   worst slack min 7.3
    clk      flops    11187     304.4     348.0     43.7      (SS)
    clock_skew SS: PASS (skew at most 80 ps, insertion at most 350 ps)

``make trial-timing`` on the final database (the grade's own SDC, one corner
a session) puts all 23 failing endpoints at SS on one path class:

::

    stream_data[45]$_DFF_P_/D   ref_in_tdata[45]   -24.4 ps   6 levels   259.3 ps
    stream_data[53]$_DFF_P_/D   ref_in_tdata[53]   -24.3 ps   8 levels   294.9 ps

These are the reference stream's input pins into the port registers of
``jdc_reference_port``. The input budget is 450 ps of the 800 ps period from
the mean clock arrival, so about 320 ps are left inside the block after the
uncertainty and setup, and the paths carry hold cells that the minimum input
delay of 0 calls for, since these registers are clocked later than the mean
arrival. At 888.9 ps the same cells fitted in 439 ps. The cause is the port
registers' clock arrival against the mean, not logic, so the next attempt is
to clock the port registers at or before the mean arrival (their own early
branch), which removes the hold cells and the setup miss together. Every
other endpoint meets 800 ps, and hold at FF is +7.3 ps.

.. list-table:: G4c against release 1.4 (F19), final databases, flow reports and project scripts
   :header-rows: 1

   * - Figure
     - Release 1.4 (F19)
     - G4c
   * - setup at SS (flow's final report)
     - +6.7 ps (sign-off)
     - -24.3 ps, 23 endpoints, all reference input pins
   * - hold at FF (flow's final report)
     - +7.7 ps (sign-off)
     - +7.3 ps
   * - insertion delay at SS, TT, FF
     - 345.2, 281.3, 248.9 ps
     - 348.0, 277.9, 243.1 ps
   * - skew at SS, TT, FF
     - 43.8, 45.8, 50.0 ps
     - 43.7, 41.2, 44.2 ps
   * - clock-pin slew at TT
     - 52.6 ps
     - 37.9 ps (ECO report)
   * - design area after the final stage
     - 26,254 um2
     - 26,239 um2

.. figure:: images/g4c_grade_1250.png

   G4c's final database (``make grade-image``), 264 x 179 um as release 1.4:
   the ring SRAMs along the north edge and the spare groups in magenta
   boxes.

``signoff run signoff/jdc_1250.toml -j 6`` ran on G4c's database in the
trial clone (GDS from ``make grade-gds``, release 1.4's final database from
run F19 for the frozen check). By the time of this record 26 of its checks
had ended; ``drc``, ``mutants``, ``levels``, ``goals`` and ``record`` had not.
Three failed:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.024364 ns (at least 0), ref_in_tdata[45] to stream_data[45]$_DFF_P_/D; 23 of 24160 endpoints miss
    FAIL  rtl          5 of 6 items passed
            fail registers: 1246 of 11552 registers' next states differ from the RTL: u_deblur.early_36[0][0], ...
            note: 21 registers of the RTL have no partner: u_deblur.total_37[1][61], u_deblur.total_37[0][61], u_resampler.sum_32[1][59], ...

``frozen`` passed (ports, pins, pin order and outline equal to release
1.4's), and so did ``equiv``, ``gatesim``, ``bench``, ``crossings``, ``lvs``,
``routing``, ``clocks``, ``sdc`` and ``ir`` (1.05% and 0.81% of drop at the
workload, against 2.4%). The three failures are the next work:

* ``slack``: the reference input paths above.
* ``electrical``: the grade's scan gate takes the place of the port buffer
  (specification, Flow of the 1.25 GHz grade), so each ``scan_out`` is driven
  by the AND2 itself. A buffer must follow the gate, and the stitch and
  restitch must then find the chain end through both cells.
* ``rtl``: the register comparison pairs 21 RTL registers with nothing, all
  of them top bits of the carry-save sums of the deblur and interpolator,
  and 1,246 registers' next states differ, the first of them in the deblur.
  ``equiv`` passes on the same netlists. Our reading, not yet traced, is that
  synthesis removed those top bits as constant and the comparison then fails
  on the registers that read them.

The database came from the RTL before the Icarus rewrite of the deblur's
negative counts (finding 40), and the sign-off run read that RTL too.
