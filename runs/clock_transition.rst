Clock transition repair of revision 3.3
=======================================

The Marabou-LSE specification (Budgets, Timing, row clock transition) limits every net of both clock trees and of
the gated branches to 0.35 ns at the slow corner, and the constraints set it with
``set_max_transition -clock_path 0.35 [all_clocks]``. Sign-off judges clock transitions only at the register and
macro clock pins (150 ps at the typical corner), so a miss inside the tree passes it.

The layout of the register interface reset repair
-------------------------------------------------

The layout tool's ``report_check_types -max_slew -violators`` on the final database of commit ``f5feade``, with
sign-off's slow parasitics (``build/checks/parasitics_slow.spef``, slow Liberty, the functional constraints), rebuilt
on this machine with the same final DEF (``2a81ea82...``)::

    Pin                                     Limit     Slew    Slack
    ---------------------------------------------------------------
    clock_macro_buffer_u_frame_fifo.g_slice__3__.u_sram.u_macro/A    0.350    0.525   -0.175 (VIOLATED)
    clock_macro_buffer_u_frame_fifo.g_slice__2__.u_sram.u_macro/A    0.350    0.499   -0.149 (VIOLATED)
    clock_root_buffer_u_ingress.u_input_gate.u_cell18547/A    0.350    0.472   -0.122 (VIOLATED)
    clock_macro_buffer_u_frame_fifo.g_slice__0__.u_sram.u_macro/A    0.350    0.381   -0.031 (VIOLATED)
    clkbuf_leaf_2_clk/A                     0.350    0.380   -0.030 (VIOLATED)
    clock_macro_buffer_u_frame_fifo.g_slice__1__.u_sram.u_macro/A    0.350    0.357   -0.007 (VIOLATED)

All six inputs hang on two tree nets, ``clknet_leaf_0_clk`` and ``clknet_leaf_2_clk``, each driven by an
``sg13g2_buf_16``. The clock script joins each FIFO macro's clock buffer, placed at the macro's pins on the south
edge, to the branch of its capture registers, and walks up the tree while that branch is full. Slices 0 and 1 took
the last two places on ``clknet_leaf_2_clk`` (driver at 1,711 / 374 um), slices 2 and 3 went one level up to
``clknet_leaf_0_clk`` (driver at 1,611 / 858 um, slice 3's buffer 1,923 um away along the wires' axes), and the root
buffer of the ingress input gate joined the same net from 1,231 um. These long stubs loaded the whole net, so even
``clkbuf_leaf_2_clk`` on it passed the limit. On revision 3.2's layout the same branches lay nearer and nothing was
over.

The same pins read 0.417 ns on the clock stage's placement estimates and 0.594 ns on global routes. The estimates
of the tree's own nets stayed at 0.201 ns or less: only the nets that the clock script loads after the tree builder
were over.

Repeater trials
---------------

Each trial ran the flow from the clock stage with ``THREADS=8`` and was judged with the clock-tree check (below) on
sign-off's parasitics of its final DEF, and the two that met the limit with the power-shares check. The repeater
scripts are ``flow/clock_repeaters.tcl`` of commit ``74d89ad``: an input on a clock net over the aim and 200 um or
more from its net's driver gets an ``sg13g2_buf_8`` half way from the driver, and a net whose inputs over the aim all
lie nearer takes a larger driver.

======================================================  ==========  ===========  ==================================
trial                                                   worst slow  full load    outcome
======================================================  ==========  ===========  ==================================
repeaters once, at the end of the clock stage, on       not routed               6 repeaters; the tree got faster and
placement estimates, aim 0.25 ns                                                 the ingress port registers 0.238 ns
                                                                                 early
repeaters after the macro buffers join, after each      0.482 ns                 3 repeaters (slices 3, 0 and 2); 5
root buffer and early macro clock and at the end                                 pins over on ``clknet_leaf_2_clk``,
                                                                                 whose estimate read 0.147 ns and
                                                                                 whose routed wire is 3,070 um
the same, and a pass on global routes ahead of the      0.317 ns                 10 more repeaters, four in a row on a
routing stage's repair                                                           191 um net: its registers at 3.328 ns,
                                                                                 0.8 ns after the tree's mean
the same, no repeater within 200 um of its driver       not judged               the global-route worst rose from
                                                                                 0.315 to 0.334 ns as repeaters joined
                                                                                 the nets near the FIFO row
the clock stage's pass, and a pass on the extracted     0.244 ns    23.506 mW    3 repeaters in the clock stage, 5 in
routed wires ahead of each ECO repair round (commit                              the ECO stage; sign-off: setup
``74d89ad``)                                                                     +0.317 ns, hold +0.106 ns, 28 passed,
                                                                                 goal ``cell_power_mw`` 19.848 against
                                                                                 19.534
the same, with root buffers from 0.05 ns late           0.320 ns    23.273 mW    root buffers at the ingress input
                                                                                 gate, the egress and one bank collar
                                                                                 gate; 3 more repeaters on the
                                                                                 egress buffer's tap net
root buffers from 0.05 ns only where the registers      not routed               no tap brought the ingress registers
capture 32 data inputs or more, kept only where they                             nearer the mean; the gate kept its
bring them nearer (commit ``5c1fdc5``)                                           branch, 0.124 ns late
======================================================  ==========  ===========  ==================================

The layout of commit ``f5feade`` gives 23.120 mW. Its full-load power by class (``make power-breakdown``) against the
two layouts that met the limit:

- Clock tree above the gates: +0.181 and +0.145 mW. Each ``sg13g2_buf_8`` repeater takes 0.019 to 0.040 mW at full
  load, of which 0.010 mW is internal, and the leaf drivers that the repeaters relieve fall by 0.064 mW together.
  The tree also took a second insertion buffer at the ``clk`` pin (0.012 mW), and in the second layout root buffers
  for the egress and a bank collar gate (0.012 and 0.011 mW) with three repeaters for their far taps.
- Hold cells: +0.129 and -0.012 mW. In the first layout the tree needed no root buffer at the ingress input gate,
  whose 148 registers capture 145 stream inputs. They stayed 0.124 ns late against the tree's mean, and hold cells
  into the ingress took 0.361 mW against 0.148 mW, on inputs that switch at the full data rate. The second layout
  gave the gate a root buffer again (0.083 ns late, then 0.070 ns early).

Every idle and 25% load share stayed within its limit (9.5% and 37.1%, 9.3% and 37.0%).

The repeaters cost 0.15 to 0.18 mW of full-load standard-cell power, which switch at the full clock rate in every
load, while the layout of commit ``f5feade`` stood only 0.08 mW under the 23.2 mW target of the Marabou-LSE
specification (Power). Both layouts that met the clock transition limit missed that target, and the first also missed
the sign-off configuration's goal on standard-cell power (19.848 against 19.534 mW). The repeater scripts were taken
out of the flow again.

The frame FIFO row clock
------------------------

The four FIFO macros are two-port memories, which need no planned lead: their read needs 6.28 ns of the 7.14 ns period
(specification, Budgets). Their clock pins lie at the middle of each macro's south edge, 366 um from its west end, so
the four pins span 2,350 um of the row. Hung one by one on the tree, slices 0 and 1 took the last two places on the
capture branch ``clknet_leaf_2_clk`` and slices 2 and 3 went one level up, and the stubs to them made up most of the
0.49 pF on the two nets. The clock stage now gives the row a small tree of its own: a row buffer (``sg13g2_buf_16``)
between slices 1 and 2 on the capture branch, and two pair buffers (``sg13g2_buf_8``) between slices 0 and 1 and
between slices 2 and 3, each driving the clock pins of both its macros. The four per-macro buffers of the FIFO are
gone.

Each trial ran the flow from the clock stage with ``THREADS=8`` on the placement of commit ``f5feade``, which did not
change, and was judged with the clock-tree check, ``make power-breakdown`` and ``signoff run --only
slack,electrical,clocks,power,goals`` on its final DEF.

======================================================  =========  =============  ===========  ===========  ===============
trial                                                   worst      hand-off       full load    sign-off     setup, hold
                                                        slow       ``clk`` slow                cell power
======================================================  =========  =============  ===========  ===========  ===============
the row buffer on the net whose tap gives a lead        0.214 ns   +0.052 ns      23.156 mW    19.577 mW    +0.318,
nearest 1.2 ns: ``clknet_1_0__f_clk``, two levels                                                           +0.105 ns
above the capture branch
the same, and branch drivers made ``sg13g2_buf_16``     0.296 ns   **+0.125 ns**  not kept     19.457 mW    +0.303,
for a macro buffer take back their size once the                                                            +0.111 ns
early clock has moved that buffer away
the row buffer on the capture branch, with the          0.213 ns   +0.051 ns      23.170 mW    **19.563**   +0.372,
drivers' sizes given back                                                                      mW           +0.099 ns
the same, and each single-port macro's clock buffer     0.214 ns   -0.001 ns      22.937 mW    19.349 mW    +0.279,
the smallest size whose lead lies within 0.03 ns of                                                         +0.101 ns
the nearest (commit ``0312153``)
======================================================  =========  =============  ===========  ===========  ===============

Bold figures miss their limit: the hand-off insertion is held within 0.1 ns of revision 3.0's, and the sign-off
configuration held standard-cell power to the first layout's 19.534 mW in these trials (to the present layout's
19.349 mW since).

In the first trial the row cost 0.094 mW more in the macro buffers (the row and pair nets, 0.37 pF, and two buffers
more) than the four FIFO buffers had, and the tree above the gates took 0.035 mW less: the row needs about as much
wire as the stubs did, since it must span the same 2.35 mm. The tap two levels up loaded ``clknet_1_0__f_clk``, the
trunk above nearly every register. In the second trial its routed edge at ``clkbuf_leaf_0_clk`` reached 0.296 ns
and the whole tree below came 0.2 ns later than on placement estimates, so the hand-off insertion passed revision
3.0's by more than 0.1 ns at the slow corner. On the capture branch the row buffer's input stub is about 400 um, the
trunk carries no stub, and the FIFO macros still take the clock 0.72 to 0.82 ns before their capture registers at
the slow corner.

Six leaf drivers (``clkbuf_leaf_8``, ``9``, ``11``, ``12``, ``13`` and ``14``) were made ``sg13g2_buf_16`` when a
single-port macro buffer joined their nets, and drove only clock gates once the early clock had moved those buffers
up the tree: they are ``sg13g2_buf_8`` again. Seven of the ten single-port macro buffers were ``sg13g2_buf_16``,
each driving one clock pin of 3.8 fF at 0.020 mW of internal power; the smallest size within 0.03 ns of the nearest
lead is ``sg13g2_buf_2`` for all ten, whose leads at the slow corner then lie 0.013 to 0.031 ns lower on placement
estimates (0.61 to 0.72 ns). Single-port reads keep +0.331 ns of setup at the slow corner by the own timing
classes (+0.354 ns with the larger buffers).

Check
-----

The own ``clock-tree`` check walks the clock network on the final database from both clock ports through buffers
and clock gates, fails unless the walk reaches every register and SRAM clock pin that timing finds, and fails any pin
over 0.35 ns, with sign-off's parasitics. The transition part runs in the functional mode at the slow, typical and
fast corners and in the scan shift mode at all three (commit ``0406a47``); the insertion, hand-off and leaf parts run
in the functional mode at the slow and fast corners. ``make clock-transition-bad`` gives the buffer of the widest
clock net the kit's smallest buffer and must fail.

On the first layout of revision 3.3 (commit ``f5feade``, final DEF ``2a81ea82...``, rebuilt on this machine) the check
of commit ``0406a47`` fails in both modes:

=========  ===================  ====================  ===========================================================
corner     pins over, ``func``  pins over, ``shift``  worst
=========  ===================  ====================  ===========================================================
slow       6                    6                     0.525 ns, ``clock_macro_buffer_u_frame_fifo.g_slice__3__...``
typical    3                    3                     0.432 ns, the same pin
fast       1                    1                     0.364 ns, the same pin
=========  ===================  ====================  ===========================================================

These are the pin counts of the electrical items ``slew/func/slow_1p08V_125C``, ``slew/func/typ_1p20V_25C``,
``slew/func/fast_1p32V_m40C`` and ``slew/shift/slow_1p08V_125C`` that a check of clock-path pins against the
constraints' limit reported on commit ``caa9b60`` (0.5228, 0.4295, 0.3611 and 0.5228 ns worst).

On the present layout, the flow of commit ``0312153`` (final DEF ``93fbd1b4...``), the check passes at all six: 0.214 ns
worst at the slow corner (``clkbuf_leaf_0_clk/A``), 0.143 ns typical and 0.112 ns fast, the same in both modes. Its
hand-off insertion is 2.319 and 1.006 ns for ``clk`` and 2.354 and 0.988 ns for ``s_axil_aclk``, within 0.014 ns of
revision 3.0's. ``clock-transition-bad`` made ``clkbuf_leaf_0_clk`` an ``sg13g2_buf_1`` and the check found 5 pins
over, 2.093 ns worst. The whole run of commit ``c9f5a70`` passed all 31 own checks (``runs/signoff_full.rst``).
