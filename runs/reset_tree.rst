Core reset tree
===============

In release 1.0 the core reset left ``u_reset_core`` near the west pins and reached its 8,062 loads through the
buffers that synthesis and placement repair had put on the net, up to 23 cells deep. Revision 2.0 builds the tree
in a stage of its own (``flow/reset_tree.tcl``, between global placement and repair): the synchronizer at the median
of six region centres, a trunk of ``sg13g2_buf_8`` repeaters to one buffer per region, and local trees of at most
seven loads a leaf and eight above, all dont_touch.

The stage prints, for revision 2.0::

    reset tree: u_reset_core drives 8065 loads through 1339 buffers from _14935_ (sg13g2_mux2_2)
    reset tree: region fifo_band, 1247 loads, centre (1620, 221) um
    reset tree: region centre, 4330 loads, centre (1391, 694) um
    reset tree: region registers, 548 loads, centre (1104, 980) um
    reset tree: region realigner, 860 loads, centre (1887, 408) um
    reset tree: region east_banks, 540 loads, centre (2714, 1036) um
    reset tree: region west_banks, 540 loads, centre (439, 1039) um
    reset tree: synchronizer at (1505, 837) um
    reset tree: u_reset_port drives 160 loads through 35 buffers from _19438_ (sg13g2_mux2_2)
    reset tree: u_reset_axil drives 85 loads through 14 buffers from _14791_ (sg13g2_mux2_1)
    reset tree: core depth 8 cells, largest fanout 8

The port reset (160 loads) and the register-interface reset (85 loads) pass 64 loads, so each got a local tree from
its own synchronizer, which stayed in place. The three handshake and crossing resets drive one or two loads and were
left as synthesis built them.

Figures
-------

``make reset-tree-figures`` (``checks/reset_tree.tcl``) walks the tree from the synchronizer's output cell and
times every core reset pin through it on the routed database, with parasitics extracted as sign-off extracts them.
Release 1.0's figures are from its final database as ``make release-1`` rebuilt it (the same DEF as the tenth whole
run), with that run's sign-off parasitics. Revision 2.0's are from the final database of commit ``fb22e3e`` and later, with release 1.1's pin places and the
spares after repair, as the whole runs build it (``runs/signoff_full.rst``).

===========================================  ====================  ====================
figure                                       release 1.0           revision 2.0
===========================================  ====================  ====================
core reset loads                             8,062                 8,065
cells from the synchronizer to a load        5 to 23               7 to 8
recovery slack, slow corner                  +2.363 ns             +4.775 ns
removal slack, fast corner                   +0.402 ns             +0.530 ns
arrival spread at the reset pins, slow       4.111 ns              1.179 ns
arrival spread at the reset pins, fast       1.461 ns              0.476 ns
===========================================  ====================  ====================

The three more loads are the three EXC_TC flops. The spread is the latest minus the earliest arrival of the reset
at a recovery check (slow) or a removal check (fast) through the tree. The recovery slack at the slow corner
doubled and the spread fell to a quarter, while removal, which a shallow tree makes harder, kept a margin.

Two faults of the first build were mended before these figures were taken. Bisection by count alone put a leaf
across the two channels of the west column, 440 um apart (leaf slew 0.91 ns at placement), so the cut now falls on
the widest gap in the middle half of the loads. Buffers placed at a region's mean position could fall inside a
macro, and legalization then carried the west column's region buffer 212 um, so every buffer now goes to the
nearest point of a row.

Not measured: the port and register-interface trees are in the timing of the sign-off runs but have no figures of
their own here, and no crosstalk analysis was run on the trunk.
