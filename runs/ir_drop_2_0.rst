Own IR figure of revision 2.0
=============================

The own check ``make ir-full-load`` gave release 1.0 a worst drop of 9.13 mV (0.85%) on VSS at the slow corner
at 1.25 times full-load power, and revision 2.0 6.25 mV (0.58%) on VDD. The typical corner gave 9.37 mV and
6.48 mV, and the worst point moved. The two layouts were analyzed again from copies of their final databases,
parasitics and full-load activity: release 1.0 from the tenth whole run, whose final DEF ``make release-1``
rebuilds unchanged, and revision 2.0 from the whole run of ``248369a``. The check's own script reproduced both
figures to the last digit.

The analysis did not change between the two. ``checks/ir_full_load.tcl``, ``checks/ir_full_load.py``,
``checks/power.tcl`` and ``flow/pdn.tcl`` are the same from the commit that added the check, which both releases
contain, and the window script and extraction differ only in comments. Both layouts take the same bench run's
window (640 frames, 4,203 cycles, 23,683 ns from the first input beat), with activity on every pin but the nine
antenna diodes. Every placed cell has a power. The spare cells draw only leakage (0.44 uW in all) and the reset
tree 2 uW, because their inputs hold still in the window. The supply nets of the two final DEFs are the same shape
for shape, the macros stand at the same places and the five taps a rail are the same. The drop at 1.25 times the
power is exactly 1.25 times the drop at the window's power in both.

The worst node of both layouts lies in the south band below the FIFO row, the part of the core farthest from the
taps. Over that band the two layouts drop alike and draw alike (4.48 and 4.47 mW). Only the peak differs. In
release 1.0 placement repair had put a cluster of buffers, mostly ``sg13g2_buf_2`` to ``sg13g2_buf_8``, into the
three rows between y = 71.8 and 83.2 um, from x = 1240 to 1340 um, below the east half of FIFO slice 1. Of the 54
cells there, 29 buffer the ingress beat data (0.261 mW) and 13 the FIFO read data (0.070 mW), and all 54 draw
0.350 mW. The VSS rail at y = 75.6 um carries 0.201 mW over one 50.4 um strap pitch there, twice as much as the
heaviest stretch of any rail away from the cluster (0.101 mW). Revision 2.0 has smaller buffers at that
place (0.155 mW in the same window), and its heaviest rail stretch in the south band carries 0.097 mW.

The drop is linear in the currents, so the analysis was split with a copy of the check's script that sets chosen
instances to zero power after the scaling (``ir_what_if.tcl``). With only the 54 cells powered, the node of
``rebuffer3028`` drops 5.74 mV, and with all other instances powered it drops 3.40 mV, which add up to the 9.13 mV
of the check. With the 54 cells at zero, release 1.0 drops 5.98 mV on VSS and 6.51 mV on VDD at the slow corner,
within 0.3 mV of revision 2.0. The same split at revision 2.0's worst points gives 2.55 mV (VSS) and 2.64 mV (VDD)
from the cells of a window of the same size, on about 3.5 mV from the rest. The lower figure of revision 2.0
therefore comes from where repair buffers were placed on one rail, not from the grid, the power or the analysis,
and the check is left as it is.

Figures
-------

Drop at 1.25 times full-load power, from the check's script on the copies (``ir_run.sh``, one thread a run):

====================  ========================  ==========================  ========================
rail, corner          release 1.0               release 1.0, window at 0    revision 2.0
====================  ========================  ==========================  ========================
VDD, slow             8.32 mV (0.77%)           6.51 mV (0.60%)             6.25 mV (0.58%)
VSS, slow             9.13 mV (0.85%)           5.98 mV (0.55%)             6.00 mV (0.56%)
VDD, typical          8.56 mV (0.71%)           6.73 mV (0.56%)             6.48 mV (0.54%)
VSS, typical          9.37 mV (0.78%)           6.26 mV (0.52%)             6.24 mV (0.52%)
worst VDD, slow       (1273.8, 79.1) um         (1181.8, 78.9) um           (1274.9, 49.6) um
worst VSS, slow       (1270.7, 76.0) um         (1021.9, 75.8) um           (1161.2, 75.2) um
====================  ========================  ==========================  ========================

The window is x = 1240 to 1340 um, y = 71.82 to 83.16 um, and holds 0.350 mW in release 1.0 (0.8% of the
power). The typical figures of release 1.0 and revision 2.0 are those of the whole runs.

Power at full load at the slow corner, by class (``instance_power.tcl``, ``region_power.py``). Classes go by cell
and instance name: flops are the scan flops and latches, the clock tree is the tree's buffers and the clock gates,
and logic is the rest, repair buffers included.

=================  ==============  ==============  ==============  ==============
class              die, 1.0        die, 2.0        south band 1.0  south band 2.0
=================  ==============  ==============  ==============  ==============
flops              8.970 mW        8.956 mW        1.607 mW        1.608 mW
clock tree         3.794 mW        4.253 mW        0.600 mW        0.562 mW
logic              5.465 mW        5.523 mW        2.274 mW        2.298 mW
SRAM               27.049 mW       27.046 mW       none            none
reset tree         none            0.002 mW        none            0.000 mW
spares and fill    0.000 mW        0.000 mW        0.000 mW        0.000 mW
all                45.278 mW       45.780 mW       4.481 mW        4.467 mW
=================  ==============  ==============  ==============  ==============

The south band is the core below the FIFO row (y < 97.02 um). In the window of release 1.0's worst point the logic
draws 0.330 mW in release 1.0 and 0.124 mW in revision 2.0.

Node drops at the slow corner at 1.25 times full load (``drop_spread.py``)::

    release 1.0   VSS south band nodes  56484 mean  3.18 median  3.06 99th  4.74 99.9th  7.62 worst  9.13 mV
    revision 2.0  VSS south band nodes  55087 mean  3.19 median  3.06 99th  4.70 99.9th  5.70 worst  6.00 mV
    release 1.0   VDD south band nodes  56712 mean  3.27 median  3.14 99th  4.90 99.9th  6.51 worst  8.32 mV
    revision 2.0  VDD south band nodes  55297 mean  3.28 median  3.14 99th  4.76 99.9th  5.58 worst  6.25 mV

Heaviest stretches of one Metal1 rail (``rail_load.py``)::

    release 1.0 VSS  y 75.60 x 1265.0-1315.4  0.201 mW in 20 cells  largest rebuffer3028 buf_4 18.0 uW
    release 1.0 VSS  y 75.60 x 1015.0-1065.4  0.101 mW in 19 cells  largest clkbuf_leaf_13_clk buf_8 20.2 uW
    revision 2.0 VSS y 83.16 x 1095.0-1145.4  0.097 mW in 26 cells  largest clkbuf_0__00944_ buf_8 31.9 uW
    revision 2.0 VSS y 75.60 x 1150.0-1200.4  0.084 mW in 22 cells  largest rebuffer2622 buf_4 14.6 uW

The check's report of release 1.0 with the window at zero (201 instances with the fill cells), at the slow corner,
and the node of ``rebuffer3028`` in the two halves of the split::

    rail   power mW  drop mV   drop  x1.25 mW  drop mV   drop  limit
    VDD       45.30     6.65  0.62%     56.20     6.51  0.60%   2.0%
    VSS       45.30     7.31  0.68%     56.20     5.98  0.55%   2.0%
    overridden 201

    only the window powered, at rebuffer3028:  VSS 5.736 mV
    the window at zero, at rebuffer3028:       VSS 3.397 mV

Not checked
-----------

The scripts named in this record (``ir_what_if.tcl``, ``ir_run.sh``, ``instance_power.tcl``, ``region_power.py``,
``drop_spread.py``, ``rail_load.py``) were written for this analysis and are not kept in the repository. The split
runs change only instance powers. No layout was moved or rebuilt, and why repair built the cluster in
release 1.0 and not in revision 2.0 was not traced beyond this. The placements differ throughout (6,722 and 5,409
``rebuffer`` cells, and 171 spare and 148 reset-tree cells in revision 2.0's south band). The contributions were
split at the slow corner only. The chip grid up to the taps is not in the analysis, and how it draws an SRAM's
current from its supply pins was not examined, though both are the same in the two layouts. In revision 2.0 the
activity reader reports 130,391 annotated pins where the annotation report counts 129,803. The 588 extra pins
match the outputs of the 588 spare logic cells in number, and no spare pin is in the report's list, so they carry
no power. The sign-off command's ``ir`` check was not run again.
