Power breakdown of revision 3.0
===============================

Where revision 3.0's standard-cell power goes, at idle, 25% load and full load, before any change for revision 3.1.

Run
---

The layout is revision 3.0's: ``make final THREADS=4`` at commit ``47e03b7``, whose flow is that of ``658aafe``,
gave a final DEF equal byte for byte to the one that ``make release-3`` rebuilt from ``658aafe`` (sha256
``c7fe8354...9528762``). On it::

    make power-shares power-breakdown THREADS=4

``checks/power_breakdown.tcl`` reads the routed database, the typical-corner Liberty, the parasitics that
sign-off's extraction gives (``flow/extraction.tcl``) and each load's activity window of the bench on the routed
netlist at ``+period_ns=7.14``, the same inputs as the power-shares check. It writes the power of every cell, and of
every flop again with its data, scan, reset inputs and outputs held still, which leaves the internal power of its
clock pin. ``checks/power_breakdown.py`` sorts the cells into classes: the clock network traced from each clock
port (buffers above and below the clock gates, the gates, the 14 macro branch buffers, the register interface
tree), flops split into clock pin and data, repair cells by the name that each step gives them, port buffers, the
reset tree, spares, ties, and logic by unit from the nearest register that its output reaches. It reproduced the
power-shares figures to the last digit: 2.341, 9.310 and 25.782 mW.

By class
--------

Standard cells, typical corner, mW. Leakage is that of the full-load run; it is 10.45 uW in all. The flops count
once in the total of cells.

==============================================  =====  =====  =====  =========  ==========
class                                           cells  idle   25%    full load  leakage uW
==============================================  =====  =====  =====  =========  ==========
flops: data (internal less clock pin, Q nets)   8,327  0.130  2.037  7.586      5.78
repair: timing buffers (``rebuffer*``)          7,134  0.078  1.340  4.878      0.94
clock clk: tree buffers below the gates         1,702  0.096  1.698  4.110      0.75
flops: clock pins                               8,327  0.130  1.286  3.682      0.00
clock clk: tree buffers above the gates         64     1.537  1.537  1.537      0.05
logic: realigner                                1,552  0.010  0.188  0.591      0.16
repair: hold cells (``hold*``)                  2,068  0.008  0.119  0.462      0.39
logic: egress                                   2,120  0.008  0.129  0.435      0.26
repair: slew and load buffers (``load_slew*``)  803    0.006  0.110  0.391      0.17
logic: context store                            2,124  0.006  0.097  0.358      0.27
clock clk: gates                                105    0.079  0.235  0.316      0.04
logic: ingress                                  333    0.004  0.076  0.297      0.04
logic: lookup                                   2,567  0.004  0.050  0.231      0.37
port buffers (``input*``, ``output*``)          415    0.005  0.083  0.330      0.05
repair: fanout buffers (``fanout*``)            696    0.003  0.050  0.181      0.08
clock clk: macro branch buffers                 14     0.133  0.133  0.133      0.01
clock s_axil_aclk: tree and gates               39     0.100  0.099  0.099      0.03
repair: capacitance buffers (``max_cap*``)      20     0.001  0.020  0.077      0.00
logic: action, FIFO, registers, BIST, others    2,678  0.002  0.023  0.090      0.36
reset tree, spares, ties, antennas, lockup      5,297  0.001  0.001  0.001      0.71
standard cells                                  38058  2.341  9.310  25.782     10.45
SRAM macros, apart                              14     0.648  4.884  38.371     4.60
==============================================  =====  =====  =====  =========  ==========

Of the 38,058 placed cells, 21,218 come from synthesis. The 7,134 ``rebuffer`` cells were all in place after global
placement, whose timing-driven repair spent 16% of the area on buffers and sizes (9,595 buffers, of which
repair_design's later passes removed some); the clock tree stage's repair added none of them. Leakage is 0.04% of the
standard-cell power, so no lever on threshold or leakage can help.

The clock network
-----------------

The clk tree has 1,789 buffers in 12 to 14 levels (1,317 leaves, of which 525 drive eight sinks; none may once
revision 3.1's leaves take seven at most). Above the 105 gates are 64 buffers, 17 of them ``sg13g2_buf_16``,
that run at every load and carry 1.54 of the 2.34 mW at idle. Below the gates are 1,290 leaves (748
``sg13g2_buf_4``, 285 ``sg13g2_buf_2``, 195 ``sg13g2_buf_8``) and 412 trunk buffers (259 ``sg13g2_buf_8``); the
trunk below the gates takes 1.72 mW at full load, the leaves 2.38 mW.

The gates already stand near their sinks: the distance from each of the larger gates to the centre of its sinks is
2 to 187 um, but the sinks of one gate spread over 300 to 1,400 um (a context's 172 header flops over 560 to 710 um,
the FIFO capture registers over 1,386 um along the macro row). The gated trunk follows from that spread, not from
where the gate stands, and a cloned gate would move trunk from the gated to the ungated part.

The clock pin of ``sg13g2_sdfrbpq_1`` takes 0.0107 to 0.0110 pJ an edge for any input edge from 19 to 330 ps, so a
slower clock edge saves no flop power in the range that the limits allow; the flops' clock-pin power of 3.68 mW
follows from how often the gates are open.

Flops by data
-------------

The flops' data power is the internal power of the data pin, 0.019 to 0.022 pJ an edge, twice that of the clock
pin, and that of their outputs. The largest groups at full load:

================================  =====  =========  =========  ========
registers                         flops  clock pin  data pins  Q nets
================================  =====  =========  =========  ========
realigner queue, ``stored_data``  768    0.667 mW   1.469 mW   0.585 mW
context store, ``header_stored``  2,064  0.112 mW   1.039 mW   0.010 mW
egress skid, ``stored_data``      512    0.000 mW   0.804 mW   0.000 mW
ingress ``beat_data``             128    0.331 mW   0.410 mW   0.129 mW
egress ``m_axis_tdata``           128    0.333 mW   0.322 mW   0.245 mW
FIFO ``read_data``                128    0.334 mW   0.321 mW   0.202 mW
context store, ``result_stored``  1,392  0.075 mW   0.256 mW   0.006 mW
FIFO BIST compare, ``captured``   128    0.000 mW   0.251 mW   0.000 mW
================================  =====  =========  =========  ========

The skid entries and the FIFO BIST compare registers are never clocked at full load, yet their data pins follow
every beat: 1.06 mW that no frame needs. The empty realigner queue entries follow the FIFO read data although only
the entry at the queue's count can load it. The context headers follow a bus that changes once per frame, which
every frame needs.

SRAM accesses
-------------

From the full-load run of the memory-enable check (``make sram-enables``), 640 frames of four beats:

========================  ==============  =========  ========================================
macros                    enabled cycles  per frame  least the function needs
========================  ==============  =========  ========================================
FIFO slices, write port   2,560 each      4.0        one write per beat: 4.0
FIFO slices, read port    2,560 each      4.0        one read per beat: 4.0
incoming-label banks (8)  1,920 together  3.0        one read per lookup: 1,920 lookups, 3.0
tunnel banks (2)          640 together    1.0        one read per frame that the bench pushes
========================  ==============  =========  ========================================

No enable was high in an idle cycle. The bench prints no count of pushes, so whether every tunnel read serves a
push was not checked; the two banks were read 320 times each. No access was found that no frame needs, so the
SRAMs offer no lever, and their 38.37 mW is reported apart.

Split of the 2.58 mW by lever
-----------------------------

A cut at full load alone may be at most 2.505 mW before the 25% share passes 40%, so each lever is given at all
three loads. The figures are those of the trials in ``runs/power_recovery.rst``, each on the whole flow to the
routed layout with the power check's activity; a lever's figure is the step it made over the trial before it.

===================================================  =========  ========  ========
lever                                                full load  25%       idle
===================================================  =========  ========  ========
clock leaves of seven, hold margin 0.05 ns, ECO      -0.45 mW   -0.27 mW  -0.27 mW
recovery (lever 1 in part, levers 2 and 3)
power-priced placement and repair, density 0.75      -1.26 mW   -0.46 mW  -0.12 mW
density 0.8 and recovery after global routing        -0.33 mW   -0.13 mW  +0.07 mW
RTL: realigner queue and egress skid data pins       -0.51 mW   -0.09 mW  -0.06 mW
RTL: FIFO BIST compare data pins                     -0.28 mW   -0.02 mW  +0.12 mW
buffers at the clk pin for revision 3.0's insertion  +0.04 mW   +0.04 mW  +0.04 mW
all                                                  -2.80 mW   -0.94 mW  -0.22 mW
===================================================  =========  ========  ========

Between two placements of the same flow the gated clock tree moved by up to 0.5 mW at full load (3.54 and 4.03 mW
below the gates), so a single step under about 0.3 mW is within that spread; the idle figures, which the ungated
trunk sets, moved by as much as 0.12 mW.
