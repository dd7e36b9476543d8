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

The miss stays listed in ``signoff/pending``. The next step is a root buffer
of its own for each unit gate, sized and placed after the tree so that its
delay is set from the measured lateness of the gate's registers.
