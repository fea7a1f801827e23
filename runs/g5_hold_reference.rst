==================================================
G5: the grade's input hold, clock tree and RTL match
==================================================

Run F20b left the 1.25 GHz grade with three misses: setup on 59 reference
input paths (-73.9 ps in sign-off), a clock tree over its insertion and skew
bars, and 1,246 registers that differ in sign-off's register comparison.
These trials read F20b's databases (the RTL of abcbc9c) to find the causes.
None of them routed a database.

Input hold seen at the wrong corner
===================================

The repair sessions load SS and FF together with the repair constraints
(flow/scripts/repair_constraints.tcl), which give every input one ``-min``
delay: the FF mean clock arrival, less ``ECO_PORT_HOLD_PS`` in the ECO. The
SS corner of the same session times that input against its own capture
clock, which arrives about 120 ps later, so it sees hold misses that no
sign-off corner has. On F20b's database after the ECO's setup swaps
(``5_3_eco_setup.odb`` with ``5_3_eco.spef``), in the ECO's constraints::

  ref_in_tdata[8]  -> stream_data[8]    input 191.4 ps   SS hold -67.9 ps   FF hold +1.9 ps
  ref_in_tdata[51] -> stream_data[51]   input 191.4 ps   SS hold -38.1 ps   FF hold +13.0 ps

The hold repair fixes the worse of the two, so these paths got hold cells for
SS, each about twice as slow at SS as at FF. In F20b's final database
ref_in_tdata[51] carries six hold cells (246 ps at SS) and has 93.8 ps of
hold left at FF. Sign-off instead times each corner against its own arrival
at the reference register that ``at_mean_arrival`` picks.

Trial G5a ran only the ECO's hold repair (its margins and cells) on the same
database, once with the ECO's constraints and once with the func SDC read
again, whose reference pin gives each corner its own arrival. Both were then
timed with the func SDC:

.. list-table::
   :header-rows: 1

   * - Constraints of the hold repair
     - Cells added
     - Time
     - Worst setup
     - Reference inputs, worst setup
     - Worst hold
   * - mean arrival, ECO_PORT_HOLD_PS 30
     - 1,079
     - 68 s
     - -7.5 ps
     - -7.5 ps (stream_data[54])
     - +10.0 ps
   * - func SDC, reference register
     - 792
     - 46 s
     - +6.6 ps
     - +16.1 ps (stream_data[125])
     - +10.0 ps

The slowness that had kept reference pins out of the repair (over 12 minutes
without a pass) does not show in a hold repair. Commit 01019fe adds the
setting ``HOLD_AT_REFERENCE``: where it is 1, the CTS repair and the ECO read
the func SDC again before their hold repair, with the test ports left free
as before. Only the grade sets it, so release 1.2's flow is unchanged.

Trial G5b ran the grade's whole ECO stage at 01019fe on F20b's routed
database (3 threads) as far as its guided database, before the route, which
was held back because it needs about 16 GB beside run F21:

::

  ECO hold pass 1: 578 paths under 5 ps at FF, 452 cells moved to RVT
  ...
  hold repair: ports timed against the reference register of the func SDC
  ECO hold cells: 601 cells added, 4 resized or moved, 1199 nets routed again

F20b's ECO had added 870 cells and rerouted 1,737 nets. Timed with the func
SDC, on the SPEF from before the ECO and placement estimates for the new
nets, the guided databases compare as follows:

.. list-table::
   :header-rows: 1

   * - Guided database
     - Worst setup
     - Reference inputs, worst setup
     - Worst hold
   * - F20b
     - +1.9 ps
     - +1.9 ps (stream_data[64])
     - +5.2 ps
   * - G5b
     - +10.8 ps (u_datapath_gate ENA)
     - +20.4 ps (stream_data[125])
     - +5.2 ps

F20b lost about 73 ps on the reference inputs between its guided database
and its final one, so these estimates do not show that G5b closes after its
route. Both keep the CTS repair's hold cells, which the setting also
changes: four of the six on ref_in_tdata[51] (hold8731, hold8732, hold16891
and hold16892) are in 4_2_cts_repair.odb, and the ECO added hold17855 and
hold17856. The setting takes effect in the grade's next full build.

The clock tree
==============

scripts/clock_branches.tcl on F20b's final database with its own SPEFs:

::

  SS: sinks=11210 mean=366.5 min=328.7 max=380.0, latest u_deblur.coefficient_digits[0][11]
      clk_trunk_3 -> clkdelay_25, 26, 27 (94 ps) -> u_deblur.u_digit_gate ICG (56.6 ps, 116 um to its one load) -> 2 buffers
  FF: sinks=11210 mean=238.6 min=198.0 max=284.3, latest u_peak_search.above_7[20]
      clk_trunk_3 -> u_peak_search.u_gate_7 ICG (129 um, 47.6 ps of wire) -> clkbuf_0 (124 um, 31.9 ps of wire) -> 2 buffers

Both extremes sit behind a clock gate whose output runs over 100 um to the
first buffer of its subtree. At SS the root balance had also put three delay
buffers ahead of the deblur's digit gate, on the tree's estimates, and the
routed gate output then made that branch the latest by 13.7 ps. The ECO's
clock balance only slows early branches, so it cannot take that back. The
next step is to keep a gate's subtree root near the gate, or to measure the
gate's output net before the root balance counts delay buffers.

The register comparison
=======================

The 21 RTL registers without a partner are all bits that synthesis removed.
``window_base[4:0]`` in the grade's resampler is a constant 5'b11111, since
the register takes ``{1'b0, window_26, 5'd0} - 1``, and the position of
cycle 28 that adds it is among the registers that differ. The netlist also
lacks bits 0, 1 and 61 of ``total_37[1]`` (and 31, which synthesis reports
as a constant 0), bit 61 of ``early_36``, ``previous_near_b`` and
``previous_far_a``, and bits 0, 1 and 59 of ``sum_32``. Synthesis reports
only the carry words' bit 0 as constant, so the other bits went later, as
constant or unloaded. A register without a partner starts free in the
comparison, while the netlist holds the constant, so every register that
reads one can differ, and the differing registers are the stages that read
these. This is an inference from the lists of the check and of the netlist,
not a proof. The RTL can hold such bits as constants instead of registers,
which synthesis makes of them anyway. No RTL was changed here.
