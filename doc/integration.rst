===============================================
Aube-JDC channel block: integration notes
===============================================

Each of the sixteen channels of the image computer is one copy of the hardened
block ``jdc``. The block is a 263.952 x 179.280 um ASAP7 macro with its supply
pins on M9, right under the chip's bumps, and its core clock entering at the
southwest corner.

The figures in the tables come from run F16, the release run of release 1.2:
``make signoff THREADS=8 RECORD=1`` from a clean clone of commit 2a16e51
(record T3, section F16: the release run of release 1.2). Sign-off gives
``SIGNOFF PASS`` on ``jdc`` and every project script passes, so the block is
signed off and no target of the specification is open. Figures that rest on
the typical-only SRAM views or on the stated SRAM power are marked as
estimates. ``make integration-figures`` prints the physical and timing-model
figures of these tables from the final database and the models. For this
edition its two scripts were run by hand on F16's own final database and
hand-off models, so nothing was rebuilt for them. Release 1.3 (run F17) adds
spare gates and decap cells by an ECO that moves nothing of release 1.2; its
sign-off, skew and timing figures equal F16's within 2 ps, and what it adds
is given under Spare gates and decap (release 1.3). Release 1.4 (run F19,
commit 89ae0df) gates every scan output with ``test_mode`` through 16 of
those spares, in metal only, and keeps release 1.3's worst setup and hold,
skew and insertion delay (Scan outputs (release 1.4)). Its views, in
``build/eco2/flow/handoff/``, take the place of the earlier ones.

Hand-off views
==============

``make handoff`` writes every view into ``build/flow/handoff/`` from the final
database, and ``make check-handoff`` reads each one back once in a fresh
session of OpenROAD, OpenSTA or KLayout. In run F16 all ten reads passed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``jdc.gds``
     - layout, with the three SRAM macros as empty cells of the same names,
       since the platform has no layout for them
   * - ``jdc.lef``
     - abstract: outline, pins, supply straps and obstructions
   * - ``jdc.v``
     - netlist without physical cells, for timing and simulation
   * - ``jdc_physical.v``
     - netlist with the tap and fill cells and the VDD and VSS connections, for
       the chip's LVS (release 1.3 adds decap cells, Spare gates and decap)
   * - ``jdc_SS.lib``, ``jdc_TT.lib``, ``jdc_FF.lib``
     - timing models in func mode, one corner each (Timing models)
   * - ``jdc_shift_SS.lib``, ``jdc_shift_TT.lib``, ``jdc_shift_FF.lib``
     - timing models in shift mode, one corner each (Shift-mode models)
   * - ``jdc_SS.spef``, ``jdc_TT.spef``, ``jdc_FF.spef``
     - parasitics of ``jdc.v``
   * - ``jdc_func.sdc``, ``jdc_shift.sdc``
     - the block's constraints in each mode, as the timer resolved them on the
       final database

The platform has one set of extraction rules, so the three SPEF files hold the
same extraction under each corner's name.

Outline and placement
=====================

The block's origin is the lower left corner of its outline. The outline is
that of RTL freeze (settings ``DIE_WIDTH`` and ``DIE_HEIGHT``), so it no longer
changes with the netlist. The core sits 1.08 um inside it on the west and east
sides and 2.16 um on the south and north sides.

.. list-table:: Outline (final database of run F16, commit 2a16e51)
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - outline (die)
     - 263.952
     - 179.280
     - 47,321
   * - core
     - 261.792
     - 174.960
     - 45,803

The chip's bumps sit on a 50 um checkerboard, VDD where the column and row
indices add up to an even number, counted from the bump array's origin. The
block's grid is drawn for its origin on a VDD bump. Every copy must therefore
be placed with its origin at a multiple of 100 um from the bump array's origin
in x and in y, so that the origin lands on a VDD bump, and in orientation R0.
A copy moved by 50 um in x or in y alone would have VDD and VSS swapped over
its straps, and a mirrored or rotated copy puts its straps off the bumps. For
example, copies at a pitch of 300 um in x and 200 um in y keep the rule and
leave 36.0 um and 20.7 um between neighbours.

Under each copy lie six bump columns and four bump rows. The bumps of the west
column and of the south row are centred on the block's west and south edges,
so half of each of their 16 um landing pads lies outside the outline.

.. list-table:: Bumps over one copy (the M9 straps of run F16, and the [power] table of signoff/jdc.toml that sign-off fed them from)
   :header-rows: 1

   * - Net
     - Bumps over the block
     - Bumps that land on straps of their net
     - Straps of their net under each pad
   * - VDD
     - 12
     - 12
     - two, one in the west column
   * - VSS
     - 12
     - 12
     - two, one in the west column

Every landing pad away from the west edge spans two VDD and two VSS straps,
and a pad of the west column spans one of each (Supply pins). Each bump must
therefore be joined to M9 only on the straps of its own net.

Supply pins
===========

The block's supply pins are its M9 straps, 1.6 um wide, running north to south.
Under each bump column lie two pairs, VSS 6.4 um and VDD 3.2 um west of the
column, and VDD 3.2 um and VSS 6.4 um east of it. Between two columns a VDD and
VSS pair lies at a quarter, a half and three quarters of the bump pitch, VDD to
the west. At the west edge only the east pair of the column is on the die. For
example, the column at x = 100 um has VSS straps at 93.6 and 106.4 um and VDD
straps at 96.8 and 103.2 um. The bumps are the only supply connection the block
needs. The straps stop inside the outline, so the chip's own grid does not
connect to them at the edge.

.. list-table:: M9 supply straps (final database, run F16, commit 2a16e51)
   :header-rows: 1
   :widths: 10 44 10 12 24

   * - Net
     - Strap centres, x (um), for k = 0 to 5
     - Straps
     - Width (um)
     - Extent, y (um)
   * - VDD
     - 50k - 3.2, 50k + 3.2, 50k + 10.9, 50k + 23.4 and 50k + 35.9, from
       3.2 to 260.9
     - 27
     - 1.6
     - 2.151 to 177.129
   * - VSS
     - 50k - 6.4, 50k + 6.4, 50k + 14.1, 50k + 26.6 and 50k + 39.1, from
       6.4 to 256.4
     - 26
     - 1.6
     - 2.151 to 177.363

The grid below M9 is described in the specification, section Power grid. It
is the block's own, and the chip makes no connection to it.

Signal pins
===========

Signal pins are 0.024 x 0.084 um on M5 at the north and south edges and on M4 at
the west and east edges, at a pitch of 0.096 um. The pin placer chose the bit
order inside each group to shorten the block's own wiring, so the buses are not
in bit order. The chip's router must take each bit's place from ``jdc.lef``.

.. list-table:: Pins by edge (final database, run F16, commit 2a16e51)
   :header-rows: 1
   :widths: 12 34 10 10 34

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place (um from the block's origin)
   * - west
     - pix_in_*
     - 35
     - M4
     - y = 88.044 to 91.308
   * - east
     - pix_out_*
     - 50
     - M4
     - y = 76.140 to 80.844
   * - north
     - ref_in_tdata[32:0]
     - 33
     - M5
     - x = 41.676 to 44.748
   * - north
     - ref_in_tdata[65:33]
     - 33
     - M5
     - x = 107.148 to 110.220
   * - north
     - ref_in_tdata[98:66]
     - 33
     - M5
     - x = 153.804 to 156.876
   * - north
     - ref_in_tdata[127:99], ref_in_tready, ref_in_tvalid, ref_in_tlast
     - 32
     - M5
     - x = 219.180 to 222.156
   * - south
     - clk, rst_n
     - 2
     - M5
     - x = 6.924 (clk) and 7.020 (rst_n)
   * - south
     - reg_*
     - 81
     - M5
     - x = 133.836 to 141.516
   * - south
     - scan_*, test_mode
     - 34
     - M5
     - x = 184.716 to 187.884

Each north group lies over one of the four channels between the ring SRAM
pairs, or within 4 um of its sides.

Routing over the block
======================

The abstract blocks every layer from M1 to M9 over the whole outline. Inside,
M1 to M7 carry the block's signals and M1, M2 and M5 to M9 its grid, so the
chip routes nothing over the block and feeds it only through the bumps.

Clock
=====

The core clock enters at the ``clk`` pin on the south edge, 6.92 um from the
southwest corner, where the chip's clock spine must end. A trunk of strong
buffers inside the block carries it to the centre of the ring and correlator.
The register clock ``reg_clk`` enters among the register port's pins on the
south edge.

.. list-table:: Clock arrival at the sinks, from the clock pin (make check-skew, run F16, commit 2a16e51)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Skew (ps)
   * - clk
     - SS
     - 301.4
     - 345.2
     - 43.8
   * - clk
     - TT
     - 235.6
     - 281.3
     - 45.8
   * - clk
     - FF
     - 198.9
     - 248.9
     - 50.0
   * - reg_clk
     - SS
     - 65.4
     - 67.7
     - 2.4
   * - reg_clk
     - TT
     - 48.8
     - 51.1
     - 2.3
   * - reg_clk
     - FF
     - 40.5
     - 42.9
     - 2.4

The sinks are the flip-flops and the SRAM clock pins. The clock gates' CLK
pins, which the script lists apart, are no sinks. The specification's limits
are 80 ps of skew and 350 ps of insertion delay, and both hold at every
corner. The insertion delay at SS has only 4.8 ps of margin. The latest sinks
at SS hang on the register tree, whose latest path runs through a copy of a
tree buffer driving a 75.8 um net with 30.4 ps of wire (run N2, which gave
the same clock figures as F16, record T3). The script reports each sink's late
arrival, with the 5% late derate of the constraints.

The block's port budgets count from the mean clock arrival at its own
registers, not from the clock pin. The chip's registers that launch into the
block or capture from it must therefore be clocked about one mean arrival
later than the block's clock pin, or their paths lose that time. Sign-off
reports the mean at each corner, and every register on a port path of ``clk``
lies within 5% of the period (44.4 ps) of it. Sign-off takes each register's
arrival midway between its early and late arrival, so its mean lies below the
earliest sink of the table above.

.. list-table:: Mean clock arrival at the registers, from the clock pin (sign-off clocks check, run F16, commit 2a16e51)
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk, mean
     - 295.5
     - 233.1
     - 200.5
   * - clk, port register furthest from the mean
     - 320.5 (+25.0)
     - 261.5 (+28.4)
     - 231.5 (+31.1)
   * - reg_clk, mean
     - 61.4
     - 46.3
     - 38.8

The spine must deliver the clock at the ``clk`` pin of every copy with the
chip's own skew between copies, and with an edge no slower than a
BUFx4_ASAP7_75t_R gives when it drives the pin directly, because sign-off
timed the block with that driver. A slower edge delays every sink, and at SS
the 4.8 ps above are all it may take before the insertion delay passes 350 ps.

Timing models
=============

The models are written by OpenSTA's ``write_timing_model`` from the final
database with its extracted parasitics, one corner in a session of its own,
since with several corners loaded the fast model gets the slow clock-to-output.

.. list-table:: Timing models (run F16, commit 2a16e51)
   :header-rows: 1

   * - File
     - Corner
     - Mode
     - Clock tree path of clk, min to max (ps)
     - Clock tree path of reg_clk, min to max (ps)
   * - ``jdc_SS.lib``
     - SS, 0.63 V, 100 C
     - func
     - 262.5 to 318.9
     - 41.6 to 47.2
   * - ``jdc_TT.lib``
     - TT
     - func
     - 207.4 to 261.7
     - 33.3 to 38.0
   * - ``jdc_FF.lib``
     - FF, 0.77 V, 0 C
     - func
     - 176.8 to 232.5
     - 29.1 to 33.3

Every input has a setup and a hold arc against its clock, every output a
clock-to-output arc, and each arc is measured from the clock pin, so the
block's insertion delay is inside it. The clock tree path values are those
that ``write_timing_model`` writes on the clock pin (rising edge). They lie
below the arrivals that make check-skew measures, and the arcs do not use them.

The models assume:

* func mode (``scan_en`` and ``test_mode`` at 0), the block's 5% derates early
  and late, 10% on the SRAMs, and the clocks propagated from the clock pins
  with no source latency,
* an ideal edge at every input, because the models are written without the
  port driving cell. The chip times its own drivers into the block's pin
  capacitance, and a driver kept in the model would be counted twice (6 to
  16 ps on the data inputs at SS, run V1 on the database of run F3b),
* the pin capacitances of the final netlist (below).

.. list-table:: Pin capacitance in the models (run F16, commit 2a16e51)
   :header-rows: 1

   * - Pins
     - SS (fF)
     - FF (fF)
   * - pix_in_*
     - 0.65 to 11.21
     - 0.72 to 11.29
   * - other inputs that a register reads
     - 0.78 to 3.43
     - 0.85 to 3.86
   * - clk
     - 2.61
     - 3.10
   * - reg_clk
     - 5.57
     - 6.07
   * - outputs (the block's own wire, and the gates on the output's net)
     - 0.16 to 7.36
     - 0.16 to 7.56

The pixel data inputs are the heaviest inputs (2.89 to 11.21 fF at SS) because
hold repair placed the first buffer of each pix_in_tdata net up to 54 um from
its pin inside the west edge, so the pin carries that wire. The heaviest
output is ``ref_in_tready`` (7.36 fF at SS), whose net also drives cells inside
the block. The inputs that no register reads show 0 fF.

They leave out:

* shift mode, which has models of its own (Shift-mode models). In the func
  models ``scan_en`` and ``test_mode`` have no arcs.
* the hold check of ``rst_n`` and ``reg_rst_n``, which are asynchronous
  inputs into synchronizers, and any arc on the inputs that no register reads
  (``reg_addr[1:0]`` and write-data bits 15:12 and 31:28),
* the SRAMs' own corners. The SRAM views are typical only, so every arc on a
  path through an SRAM is an estimate at SS and FF.

The arcs hold no clock uncertainty. An SS model written with the SDC's
uncertainty removed came out identical (run V1, on the database of run F3b),
so the chip must apply its own setup and hold uncertainty at the block's
ports.

Inside the block, both clocks were closed with 27 ps of setup and 10 ps of hold
uncertainty. The worst paths keep 6.8 ps of setup slack at SS in func mode and
7.7 ps of hold slack at FF, both into a ring SRAM, so both are estimates. Any
jitter at the ``clk`` pin beyond what that uncertainty covers comes out of
these two margins.

Shift-mode models
-----------------

Each corner has a second model for scan test. The chip uses the func models
for its functional timing and the shift models for scan shift and capture,
which run at 100 MHz on both clocks.

.. list-table:: Which model serves which mode
   :header-rows: 1
   :widths: 30 30 40

   * - Models
     - The chip's timing
     - Written from
   * - ``jdc_SS.lib``, ``jdc_TT.lib``, ``jdc_FF.lib``
     - functional, ``clk`` at 1.125 GHz and ``reg_clk`` at 100 MHz
     - ``jdc_func.sdc``, ``scan_en`` and ``test_mode`` held at 0
   * - ``jdc_shift_SS.lib``, ``jdc_shift_TT.lib``, ``jdc_shift_FF.lib``
     - scan shift and capture, both clocks at 100 MHz
     - ``jdc_shift.sdc``, ``test_mode`` held at 1 and ``scan_en`` left free

The shift models are written like the func models, one corner in a session
of its own, without port driving cells and with the clocks propagated from
the clock pins. ``scan_en`` is left free because every clock gate in the block
takes its SE pin from it, and OpenSTA passes no clock edge through a gate
whose SE is held at 1. A model written with ``scan_en`` at 1 loses the arcs
of the flip-flops behind the gates. On release 1.4 at SS that left 12 of the
16 ``scan_in`` ports, 14 of the 16 ``scan_out`` ports and all 80 bits of
``pix_in_tdata``, ``pix_out_tdata`` and ``pix_out_tuser`` without arcs
(record V2).
With ``scan_en`` free, each model holds the shift paths and the capture paths
together.

.. list-table:: Arcs of the shift models (every configuration and corner, record V2)
   :header-rows: 1
   :widths: 34 36 30

   * - Ports
     - Arcs
     - Clock
   * - ``scan_in[14:0]``
     - setup and hold
     - ``clk``
   * - ``scan_in[15]``
     - setup and hold
     - ``reg_clk``
   * - ``scan_out[14:0]``
     - clock to output
     - ``clk``
   * - ``scan_out[15]``
     - clock to output
     - ``reg_clk``
   * - ``scan_en``
     - setup and hold
     - ``clk`` and ``reg_clk``
   * - ``rst_n``, ``reg_rst_n``
     - setup
     - own clock
   * - every other input and output
     - as in the func models
     - as in the func models
   * - ``test_mode``, the clocks and the unread inputs
     - none
     -

The resets have setup arcs only, as in the func models, but here they end at
the flip-flops themselves, because ``test_mode`` bypasses the reset
synchronizers. The models hold no clock gate, and the chip may therefore hold
``scan_en`` at 1 in its own shift constraints without losing an arc. From release 1.4 on, the func models give ``scan_out``
no arc, and the shift models are the only ones that time the scan outputs.

``make check-handoff`` (and ``eco1-check-handoff`` and ``eco2-check-handoff``)
reads each shift model back in a fresh OpenSTA session. It fails unless every
``scan_in`` has setup and hold arcs and every ``scan_out`` a clock-to-output
arc, all from the chain's own clock (``clk`` for chains 0 to 14, ``reg_clk``
for chain 15), and unless every other port has the arcs of the table above.

The hand-off folders of run F19 hold no shift models. Rebuilt from copies of
F19's final databases, each of the three hand-offs gained all three shift
models, every read-back passed, and the func models came out byte for byte
the same as F19's (record V2).

Port budgets
------------

These are the budgets that the block was closed against. Each counts from the
mean clock arrival at the block's registers (Clock), and the minimum delay of
every port is 0.

.. list-table:: Port budgets (the mode constraints of commit 2a16e51, unchanged since commit 1708831; signed off in run F16)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, func
     - Budget outside the block, shift
   * - pix_in_*
     - clk
     - input 350 ps
     - input 350 ps
   * - pix_out_*
     - clk
     - output 400 ps
     - output 400 ps
   * - ref_in_tdata, ref_in_tvalid, ref_in_tlast
     - clk
     - input 450 ps
     - input 450 ps
   * - ref_in_tready
     - clk
     - output 450 ps
     - output 450 ps
   * - reg_req, reg_write, reg_addr, reg_wdata
     - reg_clk
     - input 4 ns
     - input 4 ns
   * - reg_ack, reg_rdata
     - reg_clk
     - output 4 ns
     - output 4 ns
   * - scan_in[14:0], scan_out[14:0]
     - clk
     - 300 ps each way
     - 4 ns each way
   * - scan_in[15], scan_out[15]
     - reg_clk
     - 300 ps each way
     - 4 ns each way

The block was timed with every input driven by a BUFx4_ASAP7_75t_R and every
output loaded with 10 fF. The chip's repeaters stand outside the block, and its
drivers and loads at the pins must be no worse than these. Inside, every input
passes a buffer before it fans out.

Power and IR drop
=================

.. list-table:: Power of one copy at the peak workload (sign-off power check, run F16, commit 2a16e51, estimates)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAMs, at their stated full-rate figures
     - 40.3
   * - clock network
     - 6.9
   * - flip-flops
     - 9.8
   * - combinational logic
     - 14.6
   * - total
     - 71.6
   * - of which leakage, at TT
     - 0.2
   * - total at 1.25 times the peak workload
     - 89.5
   * - sixteen copies at the peak workload
     - 1,146

The peak workload is the bench's sustained run on a dense memory-array image.

The requirement allows a static drop of 3% per rail at 1.25 times the peak
workload's power. Drop is linear in current on a fixed grid, so that is 2.4% at
the workload's own power, where sign-off measures. The drops of the block and
of the chip's bumps, package and grid add, so the 3% is shared between them.

.. list-table:: Static IR drop of one copy and the chip's share (sign-off ir check, run F16, commit 2a16e51, estimates)
   :header-rows: 1

   * - Rail
     - Drop at the workload (mV)
     - Drop at the workload (%)
     - Block at 1.25 times peak (%)
     - Left for the chip at 1.25 times peak (%)
   * - VDD
     - 5.78
     - 0.83
     - 1.03
     - 1.97
   * - VSS
     - 6.25
     - 0.89
     - 1.12
     - 1.88

The block's share is its own drop in run F16 at 1.25 times peak, 1.03% on VDD
and 1.12% on VSS (7.2 and 7.8 mV of the 21 mV). The chip's bumps, package and
any chip-level grid that these bumps share must keep within what is left,
1.97% on VDD and 1.88% on VSS (13.8 and 13.2 mV). The block's sign-off limit is
still the whole 2.4% at the workload, so a later change to the block must be
held to its share by hand.

The requirement counts the SRAM supply pins too. Their drop was read from the
voltage files of sign-off's ir check, in which each macro's supply terminal is
one node joining all its M4 pins.

.. list-table:: Static IR drop at the SRAM supply pins (sign-off ir check, run F16, commit 2a16e51, estimates)
   :header-rows: 1

   * - Rail
     - Worst SRAM
     - Drop at the workload (mV)
     - Drop at the workload (%)
     - Drop at 1.25 times peak (%)
   * - VDD
     - line delay
     - 4.32
     - 0.62
     - 0.77
   * - VSS
     - line delay
     - 4.64
     - 0.66
     - 0.83

Every SRAM stays under the block's worst point, so the share above covers
them. Of the ring and shift-map SRAMs the worst reads 3.93 mV on VDD and
3.15 mV on VSS.

The analysis feeds each bump as three points on every M9 strap of its own net
under its landing pad and takes the bumps as ideal sources, so the drop above
lies entirely inside the block. The worst point of VDD is at the clock root,
among the clock gates and their feed buffers, near (126.4, 106.7) um. That of
VSS is at two SRAM clock buffers just east of the line-delay SRAM, near
(221.6, 27.5) um.

Resets, register port and streams
=================================

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low, may be asserted at any time and must last at least four cycles of their
own domain's clock with that clock running. Either may be asserted alone, and
the outcome of each for the other domain and for an access in flight is given
in the specification, section Clocks, resets and modes, and in the interface
specification, section Collisions. In ``test_mode`` the reset synchronizers are
bypassed and the tester drives reset directly.

The register port runs on ``reg_clk`` (100 MHz), which the chip provides,
asynchronous to ``clk``. The handshake is in the interface specification,
section Register port.

Software enables the channel with CONTROL.enable and disables it between
swaths. After clearing enable it must wait at least 2,100 core cycles before
setting enable again (the specification, section Enable and disable).

The reference stream's inputs go straight into registers at the pins, and
``ref_in_tready`` comes from a register. The block therefore decides TREADY
one edge ahead and counts a beat offered at an edge with TREADY high as taken.
The chip's reference buffer may send lines back to back and must hold TVALID
and TDATA while TREADY is low. When the slot of the next line is not yet free,
a buffer that holds back the last beat of a line sees TREADY high only at
every second edge until that beat is taken (the interface specification,
section Reference input stream). The buffer must also send a copy of a swath's
last reference line after that line, or the swath's last live line passes
without reference. It starts a swath only after enable is set for it, and it is
reset after a swath that ends early, as the same section requires.

The pixel source has no TREADY and must keep each line's 2,048 beats on
consecutive cycles. A start of line in the padding of a broken line cuts that
line short. The cut line leaves ``pix_out`` with the beats it had and TLAST on
the last of them, the new line follows in the next cycle, and it passes without
reference (the no_reference bit of TUSER). For example, a line whose source
sets TLAST on beat 900 and starts the next line at once leaves as 901 beats. The
defect detector must therefore accept a line shorter than 2,048 beats whenever
the source starts a line in the padding of a broken one (the specification,
section Framing of the live stream). Every beat leaves ``pix_out`` 36 core
cycles after it entered.

Scan
====

The block has full scan in 16 chains. Shift mode is entered by holding
``scan_en`` and ``test_mode`` at 1, and shift runs at 100 MHz on both clocks.
ASAP7's scan flip-flop has only an inverted output, so a chain with an odd
number of flip-flops inverts.

.. list-table:: Scan chains (final database, run F16, commit 2a16e51)
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
     - Inverting
   * - 0
     - clk
     - 668
     - no
   * - 1 to 14
     - clk
     - 667 each
     - yes
   * - 15
     - reg_clk
     - 76
     - no

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. No chain mixes clocks,
so none needs a lock-up latch. The chip's test controller must shift chains 0
to 14 on ``clk`` and chain 15 on ``reg_clk``.

The chains are stitched by place after global placement and stitched again by
clock leaf once the clock tree stands (the specification, section Test). The
order of the flip-flops in a chain is therefore known only from the final
database, and the chip's test program must take it from ``jdc.v``, as the scan
flush does. In run F16 the scan flush of the final netlist passed on all 16
chains.

Spare gates and decap (release 1.3)
===================================

Release 1.3 is release 1.2 with spare gate groups and decap cells added by an
ECO, so every cell, wire, pin and timing figure of release 1.2 stays as it
was. What the chip receives in addition is listed here (run F17, commit
75030de). The ECO's hand-off views are in ``build/eco1/flow/handoff/``,
with the same names as release 1.2's, and take their place.

.. list-table:: Added by release 1.3
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - spare groups
     - 87 groups, each a TIELOx1 driving every input of the group,
       and TIEHIx1, INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AO22x1,
       OA21x2, XOR2x2 and SDFHx1, all LVT, with every output open
   * - spare cells
     - 1,044 (957 spares and 87 tie-low cells), named ``spare_NNN_FUNCTION`` (for example
       ``spare_042_nand2``), on tie nets ``spare_NNN_tie``
   * - reach
     - every standard cell lies within 44.7 um of a group's centre
   * - decap cells
     - 88,498, named ``DECAP_ROW_SITE``, 14,544.2 um2 in all
   * - decap capacitance
     - 225.0 pF at TT, 4.9 fF per um2 of the core, from
       the specification's table of each cell's capacitance (an estimate by
       circuit simulation of the kit's cell netlists)

The spare cells appear in both netlists, and the decap cells only in
``jdc_physical.v``, like the fillers, since they have no logic. Each spare
input is joined to its tie net by one V1 via on its M1 pin, and the placement
made sure that every spare pin, output included, has a free M2 track above
it.

A metal-only fix is made on all sixteen copies at once, since they are one
cell of the chip's GDS. It uses spares of the groups nearest the logic it
changes, as follows.

1. For each spare input that the fix uses, remove the V1 via that joins the
   pin to its tie net. The rest of the tie net stays connected.
2. Route the new connections to the spare's pins on M2 and above, cutting
   and rerouting the block's own nets where the fix changes them. The cells,
   their M1 and the decap and filler cells do not move.
3. For the spare flip-flop, connect its clock pin to a leaf net of the clock
   and clock gate of the logic it joins (clk or reg_clk), then check the clock
   balance and the clock-pin slew again, and either stitch it into a scan
   chain or record that it is left out (specification, Spare groups).
4. Sign off the fix with ``signoff/jdc_eco1.toml`` in a copy of its own, with
   the release's database as the frozen start and the used spares under
   ``except``, and give the chip new views.

The decaps add about 225.0 pF between VDD and VSS across the core. For
comparison, the block's logic and clock switch about 57 pF each cycle at the
workload (31.3 mW of non-SRAM power at 0.7 V and 1.125 GHz, run F16, an
estimate), so the local charge reservoir now holds about four times
the switched charge. The static IR figures of release 1.2 (Power and IR drop)
do not change, since the decaps draw no static current beyond their leakage.

Scan outputs (release 1.4)
==========================

Release 1.4 is release 1.3 with every ``scan_out`` gated by ``test_mode``
through one of release 1.3's spare gates, a change in metal only (ECO 2,
specification, Scan outputs in func mode). While ``test_mode`` is low, every
``scan_out`` is 0, also straight after reset. While it is high, in shift and
in capture cycles alike, ``scan_out[n]`` carries chain n's end as in earlier
releases, so the test program and the chain order are unchanged. The ports
keep their output buffers, so their drive is as before. ECO 2's views are in
``build/eco2/flow/handoff/`` with the same names.

The func-mode timing models hold ``scan_out`` constant and give it no arc.
The chip times the scan outputs in shift mode with the shift models
(Shift-mode models), against the 4 ns output budget of ``jdc_shift.sdc``.

.. list-table:: Scan output paths in shift mode, worst of the 16 ports (run F19, ``make eco2-scan-out-paths``)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - latest arrival at SS (ps)
     - 691.7
     - 735.2
   * - setup slack at SS (ps)
     - 5,599.2
     - 5,555.7
   * - earliest arrival at FF (ps)
     - 117.8
     - 135.4
   * - hold slack at FF (ps)
     - 36.1
     - 63.3

The gates are 16 spares of 7 groups near the output buffers on the south edge.
A later metal fix finds these spares still free.

.. list-table:: Spare cells after release 1.4 (run F19, ``make eco2-figures``)
   :header-rows: 1

   * - Cell
     - Free
     - Used by ECO 2
   * - AND2x2
     - 81
     - 6, groups 046, 060, 105, 113, 128, 130
   * - AO22x1
     - 82
     - 5, groups 046, 060, 105, 127, 130
   * - OA21x2
     - 82
     - 5, groups 046, 060, 105, 113, 128
   * - TIEHI, INV, BUF, NAND2, NOR2, OR2, XOR2, SDFH
     - 87 each
     - none

The used groups lie between x = 136 and 204 um and y = 12 and 31 um (groups
046 and 113 near x = 138 um, 060 and 105 near x = 170 um, 127 and 128 near
x = 189 um, 130 near x = 203 um).

The 1.25 GHz grade
==================

The grade ``jdc_1250`` (specification, The 1.25 GHz grade) takes the same
slot as release 1.4: the same LEF outline, pins, pin order, supply pins and
M9 straps, and the same register map and port budgets in picoseconds. The
chip's clock to the block is 800 ps in func mode, and reg_clk and scan shift
stay at 100 MHz. Its hand-off has the same views, func and shift-mode models
included, written by the same rules from build/grade/flow.

.. list-table:: Figures the chip budgets for each grade
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.4 (run F19)
     - Grade
   * - clk period in func mode
     - 888.9 ps
     - 800 ps
   * - latency, pix_in to pix_out
     - 36 cycles
     - 39 cycles
   * - live line 0's reference lines complete ahead of its first beat
     - 5 cycles
     - 6 cycles
   * - insertion delay at SS, TT, FF
     - 345.2, 281.3, 248.9 ps
     - 348.0, 277.9, 243.1 ps in trial G4c (not signed off; design review,
       finding 43)
   * - power at the peak workload
     - 71.6 mW
     - not measured; about 80 mW expected (clock and SRAM figures scaled by
       1.25/1.125)
   * - IR drop at 1.25 times peak
     - 1.03% VDD, 1.12% VSS (run F16)
     - 1.31% VDD and 1.01% VSS in trial G4c (1.05% and 0.81% at the
       workload, sign-off's ir check; not signed off), VDD above release
       1.2's share (design review, finding 45)

Until the grade has a release run, the chip should budget its own IR share
from the expected figures above and leave at least the release's insertion
margin.

Open items
==========

No target of the specification is open after run F16, and signoff/pending is
empty. The narrow margins that the chip must leave to the block are given
under Clock (insertion delay) and Timing models (setup and hold). Two limits
of what was checked remain.

.. list-table:: Open items (run F16, commit 2a16e51)
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - DRC coverage
     - Sign-off's DRC ran on its default sample of 98 of the die's 486
       windows, not on the whole die.
   * - SRAM views
     - The SRAM views are typical only and the SRAM power is the stated
       figure, so every path through an SRAM and the power and IR figures are
       estimates.
