Port register skew
==================

Sign-off holds every register on a port path within 0.5 ns of the mean clock
arrival, since the block has macros. Two layouts missed it by a few
picoseconds at the slow corner::

    fail port_skew/func/slow_1p08V_125C/clk: 0.50648 ns (at most 0.5), u_frame_fifo.read_data[53]$_DFF_PP0_/CLK at 2.932, mean 2.426
    fail port_skew/func/slow_1p08V_125C/clk: 0.50252 ns (at most 0.5), u_ingress.beat_data[21]$_DFF_PP0_/CLK at 2.803, mean 2.301

The first is the head of a scan chain, which the stitching now keeps off flops
behind two gates. The second is an ingress input register behind
``u_ingress.u_input_gate``. Both lie in subtrees whose root gate the tree
builder places as deep as a plain buffer stage, so their registers arrive
0.26 to 0.38 ns after the mean on placement estimates and about 0.5 ns after
it on extracted wires.

Three changes to the tree were tried on the same placement and left out.

================================================  ==================================
Attempt                                           Latest port register, placement
================================================  ==================================
tree as built, skew bound 250 ps                  +0.26 ns
skew bound 150 ps                                 same tree
the router's own tree repair after the tree       its skew 1.10 ns to 1.02 ns, the two
                                                  trees 2.46 ns apart before balance
root gates over 0.15 ns late moved up one level   +0.28 ns
the same in two rounds                            -0.29 ns on the same registers
================================================  ==================================

Root buffer for the input gate
------------------------------

The fourth attempt added a step to the clock tree stage, after the balance of
the two trees and ahead of timing repair. It found the port registers of
``clk`` from the data ports, traced each clock pin up to its root gate, and
gave every gate whose port registers lay over 0.15 ns after the mean a buffer
of its own, fed from an earlier net of the gate's branch. The tap (one of the
three nearest) and the size (``sg13g2_buf_2`` to ``sg13g2_buf_16``) were chosen
by the arrival of the gate's port registers on placement estimates. Only the
input gate qualified::

    clock: after the tree, 332 port registers of clk at 2.495 ns mean, 2.321 earliest, 2.670 latest, tree mean 2.415 ns
    clock: u_ingress.u_input_gate.u_cell from clknet_leaf_3_clk by sg13g2_buf_2 clock_root_buffer_u_ingress.u_input_gate.u_cell, 147 port registers 0.202 ns late, now 0.045 ns
    clock: with root buffers, 332 port registers of clk at 2.426 ns mean, 2.323 earliest, 2.514 latest, tree mean 2.412 ns

The gate hung two levels higher in its branch. Hold repair added 629
cells against 595. ``make final THREADS=8`` and sign-off's clocks, slack and
electrical checks gave the figures below. The earlier figures are those of the
second whole run.

===============================  ===========  ============  ====
Figure                           Before       Root buffer   Unit
===============================  ===========  ============  ====
port register skew, slow         0.503        0.201         ns
port register skew, typical      0.289        0.098         ns
port register skew, fast         0.170        0.066         ns
setup slack (slow)               1.110        0.777         ns
hold slack (fast)                0.076        0.061         ns
slew pins over (slow)            0            2
capacitance pins over (slow)     0            2
===============================  ===========  ============  ====

The skew passed at every corner, with ``u_ingress.beat_data[21]`` 0.20 ns
after the mean at the slow corner (2.500 against 2.299 ns), but the electrical
check failed at the slow corner in both modes::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst remap17492/A 2.595 ns (at most 2.507), _22143_/Y 2.591 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst input16197/X 331 fF (at most 300), input16318/X 301.3 fF (at most 300)

The two capacitance pins are the ``sg13g2_buf_1`` input buffers of
``s_axis_tdata[107]`` and ``s_axis_tkeep[10]``, whose registers the root
buffer clocked earlier. On the committed layout the second drives a hold
buffer ahead of its register, which an earlier capture clock may not have
needed. The attempt's netlist was not kept, so this was not checked. The
router's extraction found no violation in the ECO stage, so nothing repaired
these pins, and sign-off put ``input16197/X`` at 295.9 fF at the typical
corner. The slew pins lie on the net from ``_22143_`` to ``remap17492``. The
flow change was reverted and the block rebuilt from the committed flow, which
gave the figures of the second whole run again (skew 0.503 ns, setup slack
1.110 ns, hold slack 0.076 ns, electrical passed).

The miss stays listed in ``signoff/pending``. The root buffer brings the skew
well inside its limit, and it can return once the flow holds sign-off's
capacitance and slew margins on the routed layout. The ECO stage starts its
repair only when a pin fails at the nominal capacitance, which none of the four
did.

Root buffer with repair at sign-off's margins
---------------------------------------------

The fifth attempt brought the root buffer step back into the clock tree stage
as described above. The tap and the size are now those that bring the gate's
port registers nearest the tree mean at their farthest register. That was
``sg13g2_buf_4`` on the same tap, which left the registers early on placement
estimates::

    clock: after the tree, 332 port registers of clk at 2.495 ns mean, 2.321 earliest, 2.670 latest, tree mean 2.415 ns
    clock: u_ingress.u_input_gate.u_cell from clknet_leaf_3_clk by sg13g2_buf_4 clock_root_buffer_u_ingress.u_input_gate.u_cell16559, 147 port registers 0.202 ns late, now -0.133 ns
    clock: with root buffers, 332 port registers of clk at 2.365 ns mean, 2.250 earliest, 2.481 latest, tree mean 2.416 ns

Hold repair in the tree stage added 687 cells. The ECO stage now runs the
design repair with 12% capacitance and slew margins on every routed layout,
then the timing repair, and legalizes and reroutes only the cells and nets
that changed. Here it resized four drivers for capacitance and added 330 hold
buffers::

    eco: setup 1.236 ns, hold -0.043 ns, 0 electrical violations
    eco: 346 cells changed, 26 nets rerouted
    eco: setup 1.235 ns, hold 0.097 ns, 0 electrical violations

The input buffers of ``s_axis_tdata[107]`` and ``s_axis_tkeep[10]`` stay
``sg13g2_buf_1``. In this layout each drives its register directly, 265 um
north of its pin on the south edge, with no hold buffer between. Sign-off's
slow extraction puts them at 193 and 184 fF against the 300 fF limit, so the
wire alone leaves them well inside it. The fourth layout's netlist was not
kept, so what added the last 110 to 140 fF there is not known, but the hold
buffer on the second path is the likely cause. The repair at
sign-off's margins would now resize such a buffer once its load passed
268 fF at nominal.

``make final THREADS=8`` and sign-off's clocks, slack, electrical, routing and
antenna checks gave the figures below::

    pass port_skew/func/slow_1p08V_125C/clk: 0.14425 ns (at most 0.5), u_ingress.beat_data[96]$_DFF_PP0_/CLK at 2.168, mean 2.312
    pass port_skew/func/typ_1p20V_25C/clk: 0.077358 ns (at most 0.5), u_egress.m_axis_tdata[58]$_DFFE_PN0P_/CLK at 1.554, mean 1.477
    pass port_skew/func/fast_1p32V_m40C/clk: 0.052965 ns (at most 0.5), u_egress.m_axis_tkeep[7]$_DFF_PN0_/CLK at 1.044, mean 0.9907

===============================  ===========  ============  ============  ====
Figure                           Before       Root buffer   With repair   Unit
===============================  ===========  ============  ============  ====
port register skew, slow         0.503        0.201         0.144         ns
port register skew, typical      0.289        0.098         0.077         ns
port register skew, fast         0.170        0.066         0.053         ns
setup slack (slow)               1.110        0.777         1.184         ns
hold slack (fast)                0.076        0.061         0.083         ns
slew pins over (slow)            0            2             0
capacitance pins over (slow)     0            2             0
routing violations               0            not run       0
antenna nets                     0            not run       0
===============================  ===========  ============  ============  ====

The input gate's registers now lie 0.14 ns before the mean at the slow corner,
where the fourth layout had them 0.20 ns after it. Every item passed but the
pending row of the skew, which sign-off fails once nothing fails under it, so
the row has been removed from ``signoff/pending``. The
design area is 2,665,678 um2 (55% utilization). A whole sign-off run has not
been made on this layout, so the bench, gate-level simulation, equivalence,
DRC and LVS are unchecked.
