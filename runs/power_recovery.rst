Power recovery of revision 3.1
==============================

The trials that chose revision 3.1's changes, and what they gave. The starting point is revision 3.0's layout and
its breakdown (``runs/power_breakdown_3_0.rst``): 25.78 mW of standard-cell power at full load, 9.31 mW at 25% load
and 2.34 mW idle.

How each trial was judged
-------------------------

Each trial was a git worktree of commit ``47e03b7`` with one set of changes, and a copy of revision 3.0's build
folder, so that only the stages whose inputs changed ran again. ``make final power-breakdown THREADS=4`` took the
flow to the routed layout, with the ECO stage, and measured power on that layout with the power check's activity
and parasitics; the whole flow takes about three minutes, so every trial went to the end rather than stopping at
placement or global route. Setup and hold are the ECO stage's own figures on its extraction, at the worst corner
(the flow's ``eco: setup`` line); sign-off's setup has read 0.03 to 0.08 ns higher on these layouts. Cell area is
that of the standard cells of the final DEF without fillers (revision 3.0: 815,930 um2 by the same count, 818,102 um2
by sign-off's own).

============================================  ======  =====  =====  =====  =====  =========  =====================================================
trial (on the one before where named)         full    25%    idle   setup  hold   cells um2  result
============================================  ======  =====  =====  =====  =====  =========  =====================================================
revision 3.0                                  25.782  9.310  2.341  0.367  0.100  815,930
setup repair and placement spend slack        25.462  9.150  2.237  0.215  0.078  807,363    dropped: 8 slew misses left
placement price of period 0.5 (default 1.2)   -       -      -      -      -      -          dropped: the reset tree stage found no root
clock leaves of seven                         25.573  9.107  2.086  0.185  0.100  807,842    kept (R31-8)
leaves of seven, hold 0.05, ECO recovery      25.330  9.036  2.075  0.181  0.099  802,201    kept
placement density 0.75 (was 0.62)             25.052  8.734  1.865  0.264  0.105  802,919    kept
steps price the full-load activity            24.739  8.700  2.001  0.220  0.094  808,105    kept; 10 clock slew misses
the three above together                      24.074  8.575  1.953  0.214  0.103  797,463    kept
the same, price of power 2                    24.390  8.663  2.045  0.234  0.101  800,029    dropped
density 0.8, recovery after global routing    23.740  8.442  2.027  0.304  0.054  790,322    kept
the same, synthesis for area                  23.740  8.442  2.027  0.304  0.054  790,322    no change: area build rated 0.0% worse, balanced kept
the same, no padding in global placement      24.419  8.781  2.149  0.133  0.103  797,781    dropped
the same, recovery after the tree too         23.761  8.445  2.029  0.195  0.105  789,734    dropped
the same, tree without ``sg13g2_buf_16``      24.092  8.643  2.095  0.148  0.102  801,820    dropped
density 0.85                                  -       -      -      -      -      -          dropped: the early clock found no arrival
context-store buses masked (RTL, 3.0's flow)  26.501  9.397  2.253  0.322  0.101  807,466    dropped: +0.72 mW
realigner queue and egress skid masks (RTL)   23.232  8.348  1.966  0.211  0.104  797,202    kept
the same, density 0.84                        23.530  8.407  1.931  0.212  0.104  800,588    dropped
the same, recovery margin 0.12 ns             23.259  8.359  1.977  0.152  0.099  797,525    dropped
the same, leaf diameter 60 um                 23.242  8.318  1.869  0.197  0.101  812,051    dropped: 3,240 clock buffers
FIFO BIST compare mask (RTL)                  22.949  8.332  2.082  0.184  0.103  802,077    kept
buffers at the ``clk`` pin, 3.0's insertion   22.987  8.371  2.123  0.184  0.104  802,077    kept (R31-6)
============================================  ======  =====  =====  =====  =====  =========  =====================================================

Power is standard cells at the typical corner in mW.

What the trials showed
----------------------

- The timing buffers that global placement adds are mostly wire: of their 4.88 mW, 4.36 mW is the switching of the
  nets they drive, which stays when a buffer goes. Only shorter wires cut it, by a denser placement and by steps
  that price the activity of the bench's full-load run, which also shortened the clock tree's wires.
- The clock tree's gated part moved by up to 0.5 mW between placements of the same flow (3.54 and 4.03 mW below
  the gates), so trials that differ by less than that were judged on the whole table, not on one row.
- Masking a shared bus to zero doubles its edges on the bits that are one, so the context-store masks raised power:
  a context's header bus changes once per frame, which every frame needs. The kept masks act where the registers
  behind them cannot load: an empty queue entry, a skid entry that no beat can reach, a BIST register outside BIST.
- Synthesis for area made no change: the synthesis tool built the area goal, rated it 0.0% worse and kept the
  balanced build.

The chosen flow
---------------

Commits ``8e09ce1`` (RTL), ``931da71`` (flow) and ``cf35842`` (the layout tool's hook) hold the changes. The flow's
final layout, ``make final THREADS=8`` at commit ``c091e12``, is the same at 4 and 8 threads (sha256 of the final
DEF ``d0b2522b...570130a4``). On it:

- ``make power-shares``: 22.987 mW at full load, 8.371 mW at 25% load (36.4%) and 2.123 mW idle (9.2%).
- ``make clock-tree``: hand-off insertion of ``clk`` 2.334 ns (slow) and 1.030 ns (fast), of ``s_axil_aclk`` 2.335
  and 0.981 ns, each within 0.016 ns of revision 3.0's; the two trees' means 0.011 and 0.060 ns apart; 1,395 clock
  leaves, the largest with seven sinks. The clock stage put three ``sg13g2_buf_8`` at the ``clk`` pin.
- The clock-tree check's references are revision 3.0's hand-off insertion delays by the same script on the
  layout that ``make release-3`` rebuilt (equal to the whole run of ``658aafe``): ``clk`` 2.320 ns (slow) and
  1.014 ns (fast), ``s_axil_aclk`` 2.340 and 0.984 ns, within 0.003 ns of sign-off's figures in the integration
  notes. On that layout the check's leaf rule fails, as it should: 527 of 1,292 clock leaves drive eight sinks.
- ``make own-checks``: 22 of 22, with ``clock-leaf-bad`` new.
- ``make timing-classes`` at the slow corner: ``m_axis_tready`` +0.104 ns, ``s_axis_tvalid`` +0.307 ns,
  single-port reads +0.345 ns, two-port reads +0.624 ns, each macro's lead 0.71 to 0.80 ns.
- The hand-off LEF equals revision 3.0's but for the antenna figures (2,531 lines against 2,535), which follow the
  routing: ``diff`` of the two with the ``ANTENNA`` lines taken out is empty.


Recovery table
--------------

Before: revision 3.0, the whole run of commit ``658aafe`` (sign-off figures), and its layout rebuilt by ``make
release-3`` (own checks, breakdown and cell counts; the same final DEF). After: revision 3.1, the whole run of
commit ``a969a9e``, whose final DEF equals that of the chosen flow above byte for byte. Power is at the typical
corner with the bench's activity at 7.14 ns; slack is sign-off's in ``func``.

========================================================  ==============================  ==============================
item                                                      revision 3.0                    revision 3.1
========================================================  ==============================  ==============================
standard-cell power: full load, 25% load, idle            25.782, 9.310, 2.341 mW         22.987, 8.371, 2.123 mW
shares of full load: 25% load, idle                       36.1%, 9.1%                     36.4%, 9.2%
SRAM power, apart: full load, 25% load, idle              38.371, 4.884, 0.648 mW         38.364, 4.882, 0.648 mW
sign-off's ``power_mw - macro_power_mw`` (its activity)   not recorded                    19.481 mW
cell area (sign-off)                                      818,102 um2                     802,959 um2
placed cells (sign-off)                                   38,058                          37,584
- flops, lockup latch and logic from synthesis            19,702                          20,458
- timing buffers (``rebuffer``), rebuilt logic            7,134, 0                        6,526, 95
- hold cells                                              2,068                           1,569
- slew, load and fanout buffers                           1,519                           1,230
- port buffers                                            415                             419
- clock tree buffers (both trees, macro branches, root)   1,817                           1,891
- clock gates                                             107                             107
- reset tree, spares, ties, antenna diodes                5,296                           5,289
clock tree levels of ``clk`` as built, leaves             12 to 14, 1,317                 10 to 13 and 3 at the pin, 1,413
largest clock leaf                                        8 sinks                         7 sinks
clock-pin slew, typical corner                            74 ps                           77 ps
clock power: above the gates, below, gates, flop pins     1.537, 4.110, 0.316, 3.682 mW   1.367, 3.701, 0.314, 3.674 mW
worst setup: slow, typical, fast                          +0.400, +1.657, +2.313 ns       +0.255, +1.516, +2.222 ns
worst hold: slow, typical, fast                           +0.335, +0.206, +0.116 ns       +0.338, +0.208, +0.114 ns
mean insertion ``clk``: slow, fast                        2.322, 1.015 ns                 2.336, 1.031 ns
mean insertion ``s_axil_aclk``: slow, fast                2.337, 0.984 ns                 2.332, 0.981 ns
IR drop at 1.25 times full load, VDD: slow, typical       0.86%, 0.80%                    1.36%, 1.27%
wire length                                               3.988 m                         3.768 m
========================================================  ==============================  ==============================

The worst setup path of revision 3.1 at every corner is ``m_axis_tready`` to the egress output register, which
the sizing recovery left above its margin: +0.255 ns at the slow corner against the +0.10 ns that recovery keeps.
The worst hold is a single-port input at the slow corner, an egress skid scan path at the typical corner, and
+0.114 ns at the fast corner against the +0.05 ns that recovery keeps.

Clock edges at the macros (R31-2), slow corner, routed parasitics, by a short script reading ``slew_max`` at every
macro ``A_CLK`` pin and at the clock pin of every collar capture register: revision 3.0 0.041 to 0.097 ns at the
macros and 0.038 to 0.113 ns at the capture registers, revision 3.1 0.043 to 0.095 ns and 0.041 to 0.122 ns. Both
revisions have edges down to about 0.04 ns, below the 0.05 ns that the read budget takes as its lower bound, and
none slower than 0.15 ns; the single-port reads keep +0.345 ns at the slow corner on revision 3.1 (timing classes).
