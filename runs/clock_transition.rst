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

Trials
------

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

Decision
--------

The repeaters cost 0.15 to 0.18 mW of full-load standard-cell power, which switch at the full clock rate in every
load, and revision 3.3's layout stands only 0.08 mW under the 23.2 mW target of the Marabou-LSE specification (Power).
Both layouts that met the clock transition limit missed that target, and the first also missed the sign-off
configuration's goal on standard-cell power (19.848 against 19.534 mW); the second was not run through sign-off. The flow is therefore that of commit ``f5feade`` again, and its signed-off layout stays. The
clock transition limit is listed as missed at six clock buffer inputs, in the specification's clock transition row and
in the README. Meeting both would need a power recovery of about 0.2 mW elsewhere, or macro clock buffers that hang on
nets near the FIFO row without taking the macros' early clock away, and neither was tried.

Check
-----

The own ``clock-tree`` check now walks the clock network on the final database from both clock ports through
buffers and clock gates, fails unless the walk reaches every register and SRAM clock pin that timing finds, and fails
any pin over 0.35 ns at either corner, with sign-off's parasitics. ``make clock-transition-bad`` gives the buffer of
the widest clock net the kit's smallest buffer and must fail: on the first layout with repeaters it found 7 pins over,
2.535 ns worst. On the layout of commit ``f5feade``, rebuilt here with the same final DEF, the check fails at both
corners: the same six pins at the slow corner, and slice 3's macro clock buffer at 0.364 ns at the fast corner. It
stays in the own checks as a listed miss.

``make own-checks THREADS=8`` at commit ``febab83``, whose flow and checks are the head's, on the layout of the flow of ``f5feade`` built again here
(final DEF ``2a81ea82...``), after ``make handoff``: 30 passed, 1 failed, the failure being ``clock-tree`` with the
figures above, while its insertion parts pass (2.374 ns and 2.345 ns at the slow corner). ``clock-transition-bad`` on
this layout made ``clkbuf_leaf_0_clk`` (a net of 2,971 um half perimeter) an ``sg13g2_buf_1``, and the check found
12 pins over, 3.866 ns worst.
