Parasitics of the hand-off views
================================

Review row D7 found that the hand-off views were extracted with less
resistance and capacitance than the block's sign-off. This record compares the
timing models of three extractions with models written from sign-off's own
parasitics of the same layout, and gives the cause of the difference in net
count. The layouts are those of the eighth whole sign-off run (commit
``f2bdc42``), copied to a scratch build folder, with sign-off's SPEF files from
that run's ``parasitics`` folders. Each model was written by
``flow/handoff_timing.tcl`` in a session of its own corner, from the same
database and SDC, so only the SPEF differs.

``checks/views_compare.py`` compares two models table by table, at the index
points that both hold (each model picks its own index values), and gives per
arc class the least, median and largest difference of each table's entry of
largest size. Figures below are model minus the model from sign-off's SPEF, in
ps, release 1.0 (release 1.1's differ by 0.1 ps at most).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - extraction
     - clock to output, slow
     - input setup, slow
     - input hold, slow
     - clock to output, fast
     - input setup, fast
     - input hold, fast
   * - A: the first views (layout tool, the platform's via resistances, nominal capacitance)
     - -322.3 to -16.2
     - -26.6 to +142.0
     - -164.3 to +19.6
     - -61.0 to +24.3
     - -6.1 to +109.2
     - -121.5 to +3.8
   * - B: layout tool, the LEF's cut resistances, capacitance 1.12 slow and 0.88 fast
     - +3.5 to +52.8
     - -31.8 to +27.4
     - -9.4 to +31.9
     - -0.3 to +17.4
     - -16.8 to +8.1
     - -2.9 to +15.8
   * - C: OpenROAD from the final DEF, as B (``flow/extraction.tcl``)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0

In B the output transitions were within 0.7 ps, the clock-tree arcs within
24 ps and the minimum-period arcs within 50 ps at the slow corner and 27 ps at
the fast corner. B's SPEF gave each net's total capacitance between 0.44 and
2.4 times sign-off's, 1.04 times at the median, over the 35,449 nets that both
hold, with the same cut resistances: the layout tool's extractor prices
capacitance in its own way. C's SPEF files equal sign-off's byte for byte but
for the date line, for both releases and both corners, and its models equal the
models from sign-off's SPEF in every table. ``flow/extraction.tcl`` (C) now
writes the hand-off SPEF and the own checks' parasitics, the date line left
empty so that the files repeat.

Net count
---------

A's SPEF of release 1.0 held 35,457 nets and sign-off's 35,449. The eight more
are ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]`` and ``s_axil_wstrb[3:0]``,
inputs that the block does not read. Each has its pin and no wire. The layout
tool wrote each as a net with its pin shape's 0.12 fF and no resistor, and
OpenROAD's extraction, in sign-off and in C, writes no net without a wire. No
other net differs.

What the whole run checks
-------------------------

``make signoff`` now ends with ``make compare-views-signoff`` and
``make eco-compare-views-signoff``, which write both corners' models from the
SPEF files of the sign-off run just made and fail if any table differs from the
hand-off model by more than 20 ps. The committed Liberty of both releases was
written again at commit ``0192958`` from the scratch build (extraction C); the
LEFs did not change. The own power, IR-drop and clock-tree checks read the SPEF
of extraction C, so their figures move from those of earlier whole runs.

The views check on sign-off's parasitics
----------------------------------------

``make check-views`` times every port through each model in a wrapper netlist
and compares the slack with the block's own timing on the same SPEF. In the
ninth whole sign-off run (commit ``7896172``), the first on the new SPEF, it
failed on release 1.0's layout at its tolerance of 5 ps either way: 460 port
paths were 5.0 to 8.2 ps pessimistic through the models, every one of them in
the ``clk`` domain (stream outputs at setup and stream inputs at hold, and the
scan ports), at both corners; none was more than 4.6 ps optimistic. With the
first SPEF every path had agreed within 4.9 ps.

``m_axis_tdata[112]`` at the slow corner shows the cause. Through the model its
output arrives 8.1 ps later than in the block. Of that, 3.5 ps is the delay of
the constraints' driving cell into the ``clk`` pin: 0.0846 ns into the model's
lumped pin capacitance of 0.0338 pF, against 0.0811 ns into the routed net,
whose resistance, now with the LEF's vias, shields part of its 0.0339 pF. The
other 4.6 ps is the clock-to-output arc at the pin's transition, against the
block's path through 6.8 ps of wire to the root buffer. A Liberty model holds a
clock pin only as a lumped capacitance and arcs at the pin, so it cannot carry
that net's RC, and the ``s_axil_aclk`` ports, whose root net is short, agreed
within 5 ps.

The check now allows a model slack at most 5 ps above the block's (optimistic,
unchanged) and at most 10 ps below it (pessimistic). On the ninth run's
reports every one of the 844 port paths is within that window at both corners
(largest -8.2 ps at the slow corner, ``scan_out[0]`` setup, and -5.7 ps at the
fast corner), and the damaged model of ``make check-views-bad``, whose setup arc
at ``s_axis_tdata[5]`` asks 0.1 ns more, still fails at -95.7 ps.
