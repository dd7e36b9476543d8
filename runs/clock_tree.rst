Clock trees
===========

The clock tree stage was brought up on the placement of the twelve-context
netlist (commit ``1c3a132``), with the slow and fast corners loaded together.

First tree
----------

The first tree was built with a buffer distance of 150 um, a fanout of eight
and a skew bound of 150 ps. The builder raised the distance to 151.2 um, could
not keep it, and padded the ungated registers to the depth of the gated ones::

    Created 2820 clock buffers.
    Path depth 22 - 29
    Latency 2985.9 - 3061.1 ps, skew 75.1 ps, largest slew at a register 110.3 ps, wire 358359 um

The distance was dropped and the skew bound raised to 250 ps, which is below
the 300 ps that the port registers may lie from the mean. The tree then took
1,742 buffers, a depth of 9 to 12 and 2.22 to 2.34 ns of latency.

Balance between the trees
-------------------------

The register clock tree (94 sinks) reached its registers 1.63 ns before the
core tree. The first balance step timed one buffer at the root, took the
0.055 ns that it gained as the delay of every further buffer, and added 30. The
first buffer had mostly replaced the weak port driver, so the chain
overshot::

    clock: 30 balance buffers of 0.055 ns, gap now -1.948 ns
    wns max -0.48
    tns max -15.98
    worst slack min -1.84

The balance now adds buffers in rounds and measures the gap after each round.
Fourteen buffers left the trees 3 ps apart at the slow corner.

========================  =========  ==========  ==========
Figure                    Overshoot  Balanced    Unit
========================  =========  ==========  ==========
balance buffers           30         14
gap at slow corner        -1.948     -0.003      ns
setup slack before repair -0.48      0.00        ns
setup slack after repair             1.10        ns
hold slack after repair              0.10        ns
hold cells                           668
========================  =========  ==========  ==========

Macro clock pins hang on the branch of their capture gate through one
``sg13g2_buf_4`` each. Insertion delay was not tried as a skew target per
macro, and the clock power of the tree was not measured here.
