ECO 2: STACK_EXC on spare cells (release 2.1)
=============================================

Release 2.1 adds CONTROL bit 2, STACK_EXC, which sends stack-error frames to the exception port instead of
dropping them. The change is a metal-only ECO on revision 2.0's routed database (``build/layout/8_eco.odb``), made
by ``eco/stack_exc.tcl`` from spare cells alone and built by ``make eco-final``. The RTL and bench changes are the
patches ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a copy in ``build/eco2/source``.

What the script found
---------------------

Every object is found from named registers of revision 2.0. The script's log (``build/layout/9_stack_exc.log``)
reads::

    eco: CONTROL is written when net6821 is high
    eco: register group gate u_regs.u_access_gate.u_cell
    eco: spare_31_flop_0 taken as flop, 364.3 um from EXC_PORT bit 0
    eco: clock from clknet_leaf_6__00899_, 18.0 um from its nearest sink
    eco: core reset from _14935_
    eco: core reset from reset_tree_core_registers_l0_1320_net, 7.1 um from its nearest load
    eco: chain 6 after u_regs.g_counter[0].count[15]$_DFF_PP0_, 21.8 um away
    eco: CONTROL read select net13915
    eco: read value of bit 2 at _14979_/A1
    eco: action from _22109_ and _22110_, outcome bit 0 from _21999_
    eco: outcome bit 0 from u_action.outcome_f\[0\]
    eco: spare_31_mux2_0 (sg13g2_mux2_1) taken as mux2, 27.5 um from its target
    eco: write data bit 2 from u_regs.u_axil_stage.request_wdata\[2\]
    eco: spare_31_and2_0 (sg13g2_and2_1) taken as and2, 61.2 um from its target
    eco: spare_31_or2_0 (sg13g2_or2_1) taken as or2, 68.3 um from its target
    eco: spare_30_nand2_0 (sg13g2_nand2_1) taken as nand2, 10.7 um from its target
    eco: spare_30_inv_0 (sg13g2_inv_1) taken as inv, 22.0 um from its target
    eco: spare_30_and2_0 (sg13g2_and2_1) taken as and2, 24.9 um from its target
    eco: spare_30_aoi21_0 (sg13g2_a21oi_1) taken as aoi21, 35.5 um from its target
    eco: spare_30_inv_1 (sg13g2_inv_1) taken as inv, 27.2 um from its target
    eco: 9 spares used, 27 nets to route
    eco: 0 antenna violations

The register takes its write enable from the load cell of EXC_PORT bit 0, and its read-back joins bit 2 of the
read value ahead of the response register, with the CONTROL select that EXC_PORT's read-back uses. The action
field of the stored result is bits 115:114 (drop is 2, exception 1), and drop is decided for outcomes 6 and 7
alone, so within a drop bit 0 of the outcome marks a stack error. The drop and exception bits are taken from
their logic to the twelve header contexts through five spare gates::

    taken      = outcome[0] & STACK_EXC
    drop'      = drop & !taken
    exception' = exception | (drop & taken)

Synthesis shares the action logic with other fields, so only the loads that store bits 114 and 115 move behind
the new gates, and the script stops if a repair buffer on the way feeds anything else.

The spare flop and its clock leaf are chosen together, and the script was brought to this form on trial
databases of revision 2.0. On the first, every leaf of the register group's gated clock near CONTROL drove eight
flops and the nearest flop's only leaf with room lay 192.6 um from its sinks, so the script now weighs the leaf's
distance four times the distance to CONTROL, within 400 um of EXC_PORT. On the final database it takes
``spare_31_flop_0``, 364.3 um from EXC_PORT bit 0 on a leaf 18.0 um away.

On the second trial sign-off's ``electrical`` check failed at the slow corner on one pin, ``spare_29_mux2_0/A1``
at 1.264 ns against the 1.25 ns limit. Write data bit 2 leaves the register interface stage at the west edge
(x = 175 um), and the mux had been joined to that flop's own net, which then ran 1,556 um. The script now joins
the branch of the repair tree nearest to the mux. On the final database that is the flop's own net, because the
spare group lies toward the west edge. No spare ``sg13g2_buf_2`` was needed.

Bench
-----

The new cases went into the ``errors``, ``resets`` and ``bist`` runs, and ``exc_tc`` reads bit 2 back with the
rest of CONTROL, so the bench keeps its twelve runs. Their time was measured on release 2.1's RTL before the
first whole run, with ``signoff run signoff/marabou_lse_eco2.toml --only lock,design,bench``, against the same RTL
with the unpatched bench. The simulated time of the runs (the report's ``rtl_simulation_s``) went from 1.426 to
1.529 s, and the bench check as a whole, most of it the build of the simulator, from 48.1 to 51.6 s.

===============  ==============  ==============  =====================
run              before (s)      after (s)       cycles after
===============  ==============  ==============  =====================
``errors``       0.062           0.057           4,513 (2,861 before)
``resets``       0.086           0.130           9,615 (8,799 before)
``bist``         0.268           0.353           22,069
``exc_tc``       0.211           0.337           16,421
all twelve       1.426           1.529           95,530 (93,062 before)
===============  ==============  ==============  =====================

The mutant draw on 2.1's RTL caught 26 of 30 (86.7%) and 19 of 20 control mutants in two runs, with no survivor
in the new logic. The four survivors are the frame FIFO's read enable and context 9's end record without reset,
``compare_pattern`` of incoming-label bank 0 without reset, and the realigner's previous-beat gate. Revision 2.0's
draw holds the same mutants. On release 2.1 the proofs found ``u_mbist.element`` and ``u_lookup.next_row_c``
equivalent and left ``compare_pattern`` a survivor, and on revision 2.0 the reverse, in the whole run of
``4f3308f`` as in the runs before it, which gives 26 and 25. ``compare_pattern`` is a register without reset of the
same kind as revision 2.0's survivors: it is loaded on every edge of the collar clock, on the same edge as
``compare_pending``, which alone lets the compare reach ``bist_fail``, so its reset value is never read and no
test can show the mutant. No test for it was written.

Frozen figures and targets
--------------------------

The ``[frozen]`` table keeps ports, base layers, pins, pin order and outline against revision 2.0's final DEF.
The targets follow from the change, not from the run:

* ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0, since the ECO uses spare cells
  and runs no repair.
* ``nets_rerouted`` at most 42: the 27 nets whose pins change (the nets of the nine spare outputs, and the tie,
  clock, reset, scan, data and stored-result nets that gain or lose a pin), at release 1.1's ratio of 54 nets
  rerouted for 35 changed (27 x 54 / 35 = 41.7).

Results
-------

In the whole run of ``4f3308f`` (``runs/signoff_full.rst``) sign-off's ``frozen`` check found no change in ports,
base layers, pins, pin order or outline against revision 2.0's final DEF, and its goals read::

    cells_added 0   cells_removed 0   cells_moved 0   cells_resized 0   nets_rerouted 29 (at most 42)

The router moved two nets beyond the 27 that changed. Setup and hold slack are revision 2.0's at every corner
(+1.573 ns slow, +0.113 ns hold fast), since the new paths have slack to spare, and the mean insertions of the two
clock trees differ by -0.100 ns at the slow corner and -0.058 ns at the fast one, against -0.099 and -0.058 ns on
revision 2.0. Equivalence with release 2.1's RTL, as synthesis builds it, matched the spare flop to
``cfg_stack_exc`` with no setting. The own checks passed 22 of 22 on 2.1's layout, among them the scan shift
through chain 6, now 1,041 flops, and the two cases of a used spare left out of the list.

Not checked
-----------

The spare groups' DRC with the kit's extra rules was run on revision 2.0, whose base layers 2.1 keeps, and not
on 2.1's metal. The antenna check of the layout tool and sign-off's ``antenna`` check are the only antenna checks
of the new wiring.
