====================================================
V2: shift-mode timing models on run F19's databases
====================================================

Until release 1.4 the hand-off had timing models in func mode only. There
``test_mode`` is 0, so release 1.4's scan outputs are held at 0 and have no
arc, and nothing gave the chip the block's scan paths (design review, finding
36). Commits 99c8e2c and f6341a3 add a shift model at each corner to every
hand-off and to its read-back.

We copied the final stage's outputs of run F19 (``6_final.odb``, ``.def``,
``.v``, ``.gds`` and the three SPEF files), the hand-off folder and its stamps
of ``build/flow``, ``build/eco1/flow`` and ``build/eco2/flow``, and the macro
views into a build of commit f6341a3. We then ran ``make handoff eco1-handoff
eco2-handoff`` and ``make check-handoff eco1-check-handoff
eco2-check-handoff`` with THREADS=2, holding the three final databases with
``make -o`` so that no earlier stage ran again.

Clock gates and scan_en
=======================

The timer passes no clock edge through an ICG whose SE is held at 1, so the
model must be written with the SE pins free. In the RTL every
``jdc_clock_gate`` takes ``scan_en`` as its test enable. In each of the three
final netlists there are 27 ICGx5 cells (the RTL's 21 and 6 copies that the
tree stage made, named ``u_icg_late_*``), and the fan-in of every SE pin ends
at ``scan_en`` alone. ``test_mode`` reaches no clock gate. The model script
therefore drops only the shift SDC's case analysis of ``scan_en`` and keeps
``test_mode`` at 1, and it stops if the shift SDC does not hold both.

A model written with the shift SDC as it stands (``scan_en`` held at 1) shows
what that loses. On ECO 2's database at SS:

.. list-table:: SS models of release 1.4, ports with arcs
   :header-rows: 1

   * - Ports
     - func model
     - shift model, ``scan_en`` at 1
     - shift model, ``scan_en`` free
   * - ``scan_in`` on ``clk``, setup and hold
     - 15 of 15
     - 3 of 15
     - 15 of 15
   * - ``scan_in[15]`` on ``reg_clk``, setup and hold
     - 1
     - 1
     - 1
   * - ``scan_out`` on ``clk``, clock to output
     - 0 of 15
     - 1 of 15
     - 15 of 15
   * - ``scan_out[15]`` on ``reg_clk``, clock to output
     - 0
     - 1
     - 1
   * - ``scan_en``, setup and hold
     - no
     - no
     - on ``clk`` and ``reg_clk``
   * - ``pix_in_tdata``, setup and hold
     - 32 of 32
     - 0 of 32
     - 32 of 32
   * - ``pix_out_tdata``, ``pix_out_tuser``, clock to output
     - 48 of 48
     - 0 of 48
     - 48 of 48
   * - inputs with setup and hold, all
     - 217
     - 173
     - 218
   * - outputs with clock to output, all
     - 84
     - 38
     - 100
   * - timing groups in the model
     - 524
     - not counted
     - 544

Views
=====

One make run wrote the nine func models again, since their script had
changed, and eight of the shift models (the ninth had been written alone, in
39 s), in 11 min 13 s, about 40 s a model. The shift models of release 1.2 and ECO 1 have the same arcs as ECO
2's, and the other two corners the same as SS: 218 inputs with setup and hold
(every ``scan_in`` and ``scan_en`` among them), 100 outputs with clock to
output (every ``scan_out`` among them), ``rst_n`` and ``reg_rst_n`` with
setup only, and no arc on the two clocks, ``test_mode`` and the ten unread
inputs. Each ``scan_in`` and ``scan_out`` takes its arcs from its chain's
clock alone.

.. list-table:: Scan port arcs of the shift models at SS (ps, over the 16 ports, each port's larger value of rise and fall; clock to output at a 10 fF load)
   :header-rows: 1

   * - Configuration
     - ``scan_out`` clock to output
     - ``scan_in`` setup
     - ``scan_in`` hold
   * - release 1.2
     - 220.1 to 647.6
     - -80.5 to 122.5
     - -91.1 to 126.1
   * - ECO 1 (release 1.3)
     - 220.1 to 647.6
     - -80.6 to 122.5
     - -91.1 to 126.1
   * - ECO 2 (release 1.4)
     - 263.1 to 689.0
     - -90.0 to 122.3
     - -90.9 to 135.7

The nine func models came out byte for byte the same as F19's::

   flow       jdc_SS.lib 5b2d6772df044a0d356f34c6c20ce336  jdc_TT.lib f357cce4c3dc55d606221938c98cb83f  jdc_FF.lib d74d295b421959b6902d1ee2184c6aa3
   eco1/flow  jdc_SS.lib 4bf66875521b2974f6cbe2c8ee86be89  jdc_TT.lib 33f24a172052f52203575f90e7b01060  jdc_FF.lib 58081f525a987f37856d30254e4ef276
   eco2/flow  jdc_SS.lib ca6535efcbfa2f3a18edd03c62a2fa84  jdc_TT.lib bd5e39b242c4a066eafcfeaf1dc704c3  jdc_FF.lib 0fd62924aa115998f84dc0a32cb10890

So did the func model SDCs that the script writes into the flow folder, and
the final databases, DEFs, netlists, SPEF files and GDS of the three folders
and every other hand-off file (57 files compared with ``cmp``). The shift
model SDC is the hand-off's ``jdc_shift.sdc`` without its driving cells and
without the case analysis of ``scan_en``.

Read-back
=========

Each of the three checks passed 14 of 14 reads, the three shift models
included (``build/*/reports/read_back.txt``). At SS on ECO 2::

   PASS  jdc_shift_SS.lib in OpenSTA
     input                                      13  clk reg_clk test_mode
     input hold,setup                          218  pix_in_tlast pix_in_tuser pix_in_tvalid
     output Reg Clk to Q                       100  pix_out_tlast pix_out_tvalid ref_in_tready
     input setup                                 2  reg_rst_n rst_n
     input clk, every arc from it               15
     input reg_clk, every arc from it            1
     output clk, every arc from it              15
     output reg_clk, every arc from it           1

Failing on bad input
====================

A copy of ECO 2's hand-off folder took three bad shift models: at SS one
written with ``scan_en`` held at 1, at TT the good model with the hold arc of
``scan_in[7]`` and the arc of ``scan_out[15]`` cut out, and at FF the good
model with ``scan_in[15]``'s arcs moved from ``reg_clk`` to ``clk``.
``scripts/read_back.py`` on that folder, with ECO 2's settings, gave
(among the other lines)::

   FAIL  jdc_shift_SS.lib in OpenSTA
   read_back: FAIL input scan_en has no setup arc
   read_back: FAIL input scan_in[0] has no setup or hold arc from clk
   read_back: FAIL output scan_out[0] has no Reg Clk to Q arc from clk
   read_back model: FAIL, 178 problems
   FAIL  jdc_shift_TT.lib in OpenSTA
   read_back: FAIL input scan_in[7] has no hold arc from clk
   read_back: FAIL output scan_out[15] has no Reg Clk to Q arc from reg_clk
   read_back model: FAIL, 4 problems
   FAIL  jdc_shift_FF.lib in OpenSTA
   read_back: FAIL input scan_in[15] has a setup arc from clk, not from reg_clk
   read_back: FAIL input scan_in[15] has no setup or hold arc from reg_clk
   read_back model: FAIL, 3 problems
   read_back: FAIL, 11 of 14 reads pass

The func models, netlists, SPEF files and GDS of the copy passed.

Not checked
===========

* ``make signoff`` was not run, and no hand-off of a release run holds the
  shift models yet.
* The models' arcs were compared with flat timing of the netlist at two ports
  only, at SS. For ``scan_out[1]`` on ECO 2 the flat arrival under the model's
  SDC is 724.8 ps, and 690.2 ps with every derate set to 1.0, against
  689.0 ps in the shift model. For ``pix_out_tdata[0]`` the flat arrivals are
  467.2 and 445.0 ps against 429.1 ps in the func model. So the arcs seem to
  leave out the 5% late derate, which the integration notes list among the
  models' assumptions, and the cause of the remaining 16 ps on
  ``pix_out_tdata[0]`` was not traced.
* The shift models were not read into a chip-level timing run.
