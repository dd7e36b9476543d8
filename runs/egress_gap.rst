Egress and the FIFO row gap
===========================

The first routed layout at 7.14 ns (commit ``c45cb42``, ``make final THREADS=6``) missed setup on one class alone.
``make timing-classes`` on the final DEF, with parasitics extracted as sign-off extracts them, read at the slow
corner::

    max   m_axis_tready                  -0.101 ns  m_axis_tready -> u_egress.m_axis_tdest[0]$_DFFE_PN0P_
    max   single-port reads               0.342 ns  u_lookup.g_bank[4].u_bank.u_sram.u_macro -> ...captured[55]
    max   s_axis_tvalid                   0.802 ns  s_axis_tvalid -> u_ingress.s_axis_tready$_DFF_PP0_

The flow's own figure after the ECO stage was -0.032 ns with two slew violations on the egress skid entries.

Cause
-----

The ``m_axis`` pins stand at x = 1,681 to 1,829 um on the south edge, under FIFO slice 2 (x = 1,602 to 2,305 um with
the row's five even gaps of 62.9 um). The slice blocks Metal1 to Metal4 from the band to the row's top at y = 234 um.
The placer put the egress control (the acceptance flag, the skid pointers and the output gate) north of the slice at
y = 246 to 295 um and spread the output register from y = 11 to 401 um. The ``m_axis_tready`` port net carried
0.144 pF at placement, and its enable nets ran round the slice through the 63 um gap at x = 1,539 um.

Attempts
--------

Two changes were judged at placement, with ideal clocks, on the placed design of each.

================================================  =================  ==========  ==================================
floorplan                                         ``m_axis_tready``  HPWL        result
================================================  =================  ==========  ==================================
five even gaps of 62.9 um (revision 2.0)          +0.188 ns          3.245 m     routed -0.101 ns
one gap of 170.4 um west of the pins, four of 36  +0.463 ns          3.254 m     kept, routed +0.492 ns
the same, egress cone held in a region            -1.370 ns          3.473 m     dropped
================================================  =================  ==========  ==================================

The region held the 1,044 cells that ``m_axis_tready`` reaches, with the output register's flops, in the band from
the gap's west edge to past the pins and up to the top of the FIFO row. Repair buffers join no region, so the
buffer trees of the enables were placed outside it, and the placed wire length grew by 7%. The region was taken out.

Fix
---

``flow/floorplan.tcl`` now gives the FIFO row's spare width to one gap just west of the ``m_axis`` pins, found by
query of the pins, and keeps the other four gaps at 36 um (two halos and a 16 um channel). The gap lies at x =
1,485.3 to 1,655.7 um. A gap under the pins cannot be made, since slice 3 would then pass the core edge. Placement
puts the egress control in the gap and north of slice 2's west end, and the enable nets reach it through the gap.

Routed result
-------------

On the routed layout with the gap (``make final THREADS=8``, then ``make timing-classes``), at the slow corner:

============================  ==========  ==========
class                         even gaps   wide gap
============================  ==========  ==========
``m_axis_tready``             -0.101 ns   +0.492 ns
``s_axis_tvalid``             +0.802 ns   +0.488 ns
single-port reads             +0.342 ns   +0.387 ns
two-port reads                +0.551 ns   +0.823 ns
single-port inputs            +2.099 ns   +1.748 ns
two-port inputs               +0.913 ns   +0.984 ns
lookup decode                 +1.873 ns   +1.674 ns
worst of all                  -0.101 ns   +0.324 ns
worst hold, fast corner       +0.094 ns   +0.101 ns
============================  ==========  ==========

The worst setup path of the new layout is internal to the lookup unit (``u_lookup.index_b[2]`` to
``u_lookup.partial_c[15]``). The flow's ECO stage ended with +0.367 ns of setup, +0.100 ns of hold and no
electrical violation. The early clock of the single-port macros on this layout came out at 0.65 to 0.91 ns at
placement estimates.
