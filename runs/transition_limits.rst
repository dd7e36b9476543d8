Transition limits of revision 2.0
=================================

Revision 2.0's whole run of ``248369a`` met timing with +0.450 ns of setup slack at the slow corner on a path
from ``m_axis_tready`` to ``u_egress.m_axis_tkeep[0]``, where release 1.0's worst path had been an SRAM read at
+1.313 ns. On that path a ``sg13g2_nor2_1`` (``_14477_``, at 1726.1, 257.0 um) drives a ``sg13g2_nor4_1``
(``_24675_``, at 1717.4, 45.4 um) with a 2.31 ns transition::

         1    0.181    2.305    1.792    6.729 ^ _14477_/Y (sg13g2_nor2_1)
                       2.312    0.105    6.834 ^ _24675_/C (sg13g2_nor4_1)

Cause
-----

Two things meet on that net. The constraints set no maximum transition of their own, so repair worked to the
Liberty pin limit of 2.51 ns, which the 2.31 ns edge passes. And the egress unit lies on both sides of FIFO slice
2: the ``m_axis`` pins (x = 1681 to 1829 um) are under the slice, which blocks Metal1 to Metal4 from x = 1602 to
2305 um and y = 97 to 234 um, and placement put 304 of the unit's 782 flops with the output register's input logic
in the band below it and the rest, the skid entries among them, above the FIFO row beside the realigner. The net
from skid entry 3's ``stored_keep[0]`` gate down to the output register's input is 220 um long as the crow flies
and was routed on 1,381 um round the slice. 478 further skid and control flops feed the output register the same
way, and the load enables that ``m_axis_tready`` drives reach both sides.

Fix
---

The constraints now set 1.25 ns on every net and 0.43 ns on clock nets (``constraints/common.sdc``), derived in
the specification (Budgets, Timing) from the period and the range of the Liberty tables, and every repair step
of the flow works to them. Repair then buffers the long nets that cross round the slice, and the load-enable
tree from ``m_axis_tready`` is built from ``sg13g2_buf_4`` and ``sg13g2_inv_8`` drivers with edges under
0.15 ns at the typical corner.

The first run with the limits failed sign-off's clock check: a clock pin of the frame FIFO's read-address
register had a 213.6 ps slew at the typical corner against 150 ps. The tree builder takes
``set_max_transition -clock_path`` as its aim, and its log shows the aim going from 92.5 ps (its own default) to
185.1 ps. ``flow/clock.tcl`` now gives the tree ``-max_sink_slew 0.15``, sign-off's figure, so that it aims at
120 ps whatever the constraints' clock limit.

Holding the egress in the south band was tried and not kept. For global placement, the unit's 782 flops and the
3,154 gates that feed only them were held in a region of the band beside the pins, sized at 60% density
(1,318 to 2,996 um by 7.6 to 87.0 um), and released afterwards. The unit then lay below the FIFO row, but the band
is too shallow for it: the wire length of global placement rose from 2.92 to 3.62 m, the worst path at the slow
corner became the crossing from the header contexts to the output register (+1.205 ns), repair built 10,993
cells against 9,979, and the ``m_axis_tready`` paths gained nothing at the typical and fast corners. That run
predates the tree's aim, so its clock tree is that of the second column.

Results
-------

Sign-off's timing checks (``signoff run signoff/marabou_lse.toml --only timing``) on each layout. Slack is in ns,
setup and hold in ``func``, slow, typical and fast.

The second and third columns were built incrementally on ``248369a``'s placement. The stamps of the placement
stages did not hold the constraints then, so global placement, the reset tree, placement repair and the spares
were kept from ``248369a`` while the clock tree and routing were built anew. The stamps now hold the constraints
(``Makefile``). The fourth column is revision 2.0 as finished, a clean build of ``87f2df7``, whose placement
repair also works to the limits and whose spare cover then took 45 groups. Its figures are from the ``--record``
runs of that build.

======================  ======================  ========================  ======================  ======================  ========================
figure                  ``248369a``             limits alone              limits and tree aim     revision 2.0, clean     band region (dropped)
======================  ======================  ========================  ======================  ======================  ========================
setup slack             +0.450, +2.274, +3.313  +1.628, +2.904, +3.580    +1.536, +2.829, +3.519  +1.573, +2.935, +3.592  +1.205, +2.807, +3.564
hold slack              +0.348, +0.206, +0.119  +0.314, +0.215, +0.084    +0.337, +0.205, +0.110  +0.353, +0.211, +0.113  +0.230, +0.183, +0.094
worst path, slow        ``m_axis_tready`` to    ``u_lookup.select_c[1]``  bank 5 read capture     bank 7 read capture     ``u_contexts``
                        ``m_axis_tkeep[0]``     to ``table_wdata[3]``                                                     ``.output_pointer[1]``
                                                                                                                          to ``m_axis_tdata[117]``
worst transition, slow  2.31 ns (limit 2.51)    1.133 ns (limit 1.25)     1.220 ns (limit 1.25)   1.208 ns (limit 1.25)   1.173 ns (limit 1.25)
clock-pin slew, typ     within 150 ps           213.6 ps, fails           within 150 ps           74.2 ps                 not judged
standard cells          35,177                  36,767                    36,481                  36,886                  37,440
repair cells            8,637                   10,327                    9,979                   10,177                  10,993
======================  ======================  ========================  ======================  ======================  ========================

In the finished layout the worst path at the slow corner is an SRAM read again, as in release 1.0. The worst
paths at the typical and fast corners run from ``s_axis_tvalid`` to the ingress ready register (+2.935 ns) and
from ``m_axis_tready`` to the egress output register (+3.592 ns). Repair cells are those that the layout tool
names after a repair (``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``hold``, ``remap`` and the port
buffers).

Not checked
-----------

The band region was judged on timing alone and not taken to a whole run, and neither were the second and third
columns. The figures of the finished layout in the README come from its whole run, not from this table.
