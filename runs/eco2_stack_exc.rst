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

Frozen figures and targets
--------------------------

The ``[frozen]`` table keeps ports, base layers, pins, pin order and outline against revision 2.0's final DEF.
The targets follow from the change, not from the run:

* ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0, since the ECO uses spare cells
  and runs no repair.
* ``nets_rerouted`` at most 42: the 27 nets whose pins change (the nets of the nine spare outputs, and the tie,
  clock, reset, scan, data and stored-result nets that gain or lose a pin), at release 1.1's ratio of 54 nets
  rerouted for 35 changed (27 x 54 / 35 = 41.7).

Not checked
-----------

The spare groups' DRC with the kit's extra rules was run on revision 2.0, whose base layers 2.1 keeps, and not
on 2.1's metal. The antenna check of the layout tool and sign-off's ``antenna`` check are the only antenna checks
of the new wiring.
