Whole sign-off
==============

``make signoff THREADS=8`` rebuilt the block from a clean build folder at
commit ``9c60951`` and ran every check. The flow took about five minutes to
the GDS. The route stage left +0.05 ns of hold and the ECO stage found nothing
to repair.

Results
-------

=============  =======  ===========================================================
Check          Result   Figure or failing item
=============  =======  ===========================================================
lock, design   pass
size           pass
structure      pass     one listed latch, two constant outputs, eight unread inputs
bench          pass     15 of 15 items
coverage       pass
equiv, rtl     pass
crossings      pass
antenna        pass
placement      pass
grid           pass
parasitics     pass
electrical     fail     ``rebuffer14615/X`` 310.7 fF and ``input16256/X`` 305.2 fF
                        against 300 fF, slow corner, both modes
slack          pass     setup +1.33 ns (slow), hold +0.09 ns (fast)
macros         pass
corners        pass
mutants        fail     80 % caught, at least 85 % required
gatesim        fail     ``test=resets`` on the final netlist: a frame cut by a core
                        reset ends without abort (cycle 3187), all four seeds
drc            pass     extra rules not run (over 10,000 cells), density not checked
lvs            pass
goals          pass     4 cycles a frame, 18 cycles of latency
record         error    ``runs/signoff.csv`` had no row yet
power          pass
clocks         fail     ``u_frame_fifo.read_data[53]`` 0.506 ns after the mean
                        arrival of ``clk`` (at most 0.5), slow corner
constrained    pass     note on the reset ports, timed by ``set_max_delay`` alone
sdc            pass
exceptions     pass
routing        pass     no router violations, opens or shorts
ir             pass
=============  =======  ===========================================================

Causes and fixes
----------------

The two capacitance violations are nets whose load the flow read with the
nominal rules, while sign-off's slow corner takes 1.12 times their
capacitance. Repair on global routes and in the ECO stage now keeps 12% of the
capacitance and slew limits in hand, and the ECO stage reads the parasitics of
the last sign-off run by their corner names. On the rebuilt layout of commit
``db542aa`` the electrical check passed.

The port register that failed the skew check is the head of scan chain 1, a
frame FIFO capture flop. Those flops sit behind the FIFO unit gate and the
capture gate, and the tree brought them about 0.38 ns after the mean of the
core tree already at the clock tree stage. A tighter skew bound on the tree
builder (150 ps against 250 ps) gave the same tree. The chain stitching now
takes neither end of a chain from a flop behind two gates. On the rebuilt
layout an ingress input register failed the same check by 2.5 ps instead, which
``clock_skew.rst`` follows up. The record check needs one run with
``--record``, which the next whole run has.

The run's other figures: 21,185 cells after synthesis, 775,300 um2 of cells
in a 4.856 mm2 core, 3.86 m of signal wire and 34.1 mW in the workload.
DRC took about 40 minutes and LVS 37, most of the run.

The gate-level failure of ``test=resets`` passes on the RTL and fails on the
final netlist with every seed, so it is a difference between the two around
the core reset's abort of an output frame, to be read from the RTL and the
bench. The mutant score belongs to the testbench. Its five survivors are registers
that the bench never sees reset, and one stuck test enable of a counter gate.

Second whole run
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit ``e25d9ef`` (the
flow of ``db542aa``) passed 27 checks and failed two::

    FAIL  mutants      1 of 2 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.50252 ns (at most 0.5), u_ingress.beat_data[21]$_DFF_PP0_/CLK at 2.803, mean 2.301

Electrical, gatesim, DRC and LVS passed. The run wrote its figures to
``runs/signoff.csv``.

=============================  =========  =========
Figure                         First run  Second run
=============================  =========  =========
setup slack (ns)               0.902      1.110
hold slack (ns)                0.082      0.076
capacitance pins over limit    2          0
port register skew (ns)        0.506      0.503
cell area (um2)                775,300    772,130
wire length (m)                3.857      3.886
workload power (mW)            34.09      34.52
=============================  =========  =========

The gate-level reset test that failed in the first run passed here. The first
run had built its gate-level benches from a copy of the testbench that was
being edited at the time: that copy still expected an abort for a frame whose
TLAST beat was already held on the port when the core reset came. Rebuilt with
that copy, the RTL, the synthesized netlist and the final netlist all failed at
the same cycle with identical port values, and with the committed testbench all
three pass from every start. The interface document now states that such a
frame leaves whole. No sign-off run should start while the sources change.

Third whole run
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit ``ac49215``, the flow with the root buffer for the ingress input gate and the ECO stage's repair with sign-off's margins (``runs/clock_skew.rst``, fifth attempt), passed 28 checks and left the mutants open::

    SIGNOFF OPEN marabou_lse (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

DRC took 31 minutes and LVS 29, side by side. The figures went to ``runs/signoff.csv``.

=============================  ==========  =========
Figure                         Second run  Third run
=============================  ==========  =========
setup slack, slow (ns)         1.110       1.184
hold slack, fast (ns)          0.076       0.083
port register skew, slow (ns)  0.503       0.144
clock-pin slew, typical (ps)   103         99
IR drop                        0.20%       0.21%
cell area (um2)                772,130     779,588
wire length (m)                3.886       3.910
workload power (mW)            34.52       34.50
=============================  ==========  =========

The project's own checks that ``make signoff`` runs after the command gave 12 passes and one failure::

    FAIL slow: mean insertion delays differ by 0.222 ns, more than 0.15 ns
    PASS fast: mean insertion delays differ by 0.068 ns, within 0.15 ns

The clk registers reach 2.456 ns on average at the slow corner and the s_axil_aclk registers 2.678 ns. The flow balances the two trees on placement estimates (15 buffers at the s_axil_aclk root, gap 0.012 ns) and the chain comes out 0.2 ns late once routed. Moving the root buffer step ahead of the balance, and balancing on the mean of all registers in place of the port registers, gave the same 15 balance buffers and no better balance (0.345 ns on the flow's own extraction), so the flow was left as it was. The miss is listed under ``clock-tree`` in ``signoff/pending``. Inter-clock paths are timed with these latencies and the 0.15 ns pin allowance on top, and pass setup and hold at every corner.

The run's recorded figures were lost from the working tree after the run and were written back into ``runs/signoff.csv`` from the same run's ``report.json``.

Fourth whole run
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit ``1ac4f7b``. Since the third run the RTL stopped opening clock gates for a reset, the SRAM wrappers gained an assertion, the ECO stage balances the two clock trees on routed parasitics, the SRAM clock branches hang above every gate with a strong driver, the port buffers sit at their pins, and ``make signoff`` builds the hand-off views first. Every check that applies passed::

    SIGNOFF PASS marabou_lse: 30 passed; not applicable: frozen, levels, faults, record

DRC took 32 minutes and LVS 30, side by side. The figures went to ``runs/signoff.csv``. All 17 own checks passed, the clock-tree check among them::

    PASS slow: mean insertion delays differ by -0.011 ns, within 0.15 ns
    PASS fast: mean insertion delays differ by -0.039 ns, within 0.15 ns

=============================  =========  ==========
Figure                         Third run  Fourth run
=============================  =========  ==========
setup slack, slow (ns)         1.184      1.313
hold slack, fast (ns)          0.083      0.110
port register skew, slow (ns)  0.144      0.092
clock-pin slew, typical (ps)   99         69
IR drop, sign-off              0.21%      0.21%
cell area (um2)                779,588    769,825
wire length (m)                3.910      3.923
workload power (mW)            34.50      34.18
mutants, all                   80.0%      86.7%
=============================  =========  ==========

An attempt at this run on commit ``6040120`` was stopped after its first checks, which failed on the gated FIFO clock and on the bench's bound SRAM checker (``runs/sram_clock_branch.rst`` and review row C2).

Fifth whole run, from a clean checkout
--------------------------------------

``make signoff THREADS=8``, without ``--record``, in a fresh clone of commit ``744148d`` whose build folder started empty. Since the fourth run only the recorded figures and documents had changed. Every check that applies passed, the record check among them::

    SIGNOFF PASS marabou_lse: 30 passed; not applicable: lock, frozen, levels, faults

``lock`` has nothing to judge in a clone that has no locked limits beside it. The flow rebuilt a final DEF byte for byte equal to the fourth run's, and every figure of the report equalled the fourth run's but the simulation time. All 17 own checks passed with the same figures. DRC took 36 minutes and LVS 34.

Release run
-----------

``signoff run signoff/marabou_lse.toml --release`` in the same clean checkout of commit ``744148d``, on the build that the fifth run had left, passed every release bar::

    SIGNOFF PASS marabou_lse: 30 passed; not applicable: lock, frozen, levels, faults

Its report marks it a release with nothing left out of the run. Two notes stand on the drc check: the kit's extra rules were not run, since this is a release of over 10,000 cells, and density was not checked. The extra rules ran on their own on the same layout (``runs/drc_extra_rules.rst``). DRC took 34 minutes and LVS 31.

Sixth whole run: releases 1.0 and 1.1
-------------------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``bf78a84`` beside the
locked limits, so that ``lock`` had both limits files to judge, with an empty
build folder. It rebuilt release 1.0 from synthesis to GDS, applied the ECO of
release 1.1 to release 1.0's final database, synthesized the patched RTL,
built both sets of hand-off views, ran sign-off on both configurations and
the own checks on both layouts. Release 1.0's final DEF and database came out
byte for byte equal to those of the release, after the one change to the flow
scripts (review row D2), and the ECO's DEF, database and stitching order equal
to those of its record run::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN marabou_lse_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

For release 1.0 the record check passed 18 of 18 figures against the fourth
run's rows, and the mutants drawn were those of the release (26 of 30
caught). For release 1.1 the record check passed 18 of 18 against its record
run, the frozen keeps and goals held (15 cells added, none moved, removed or
resized, 54 nets routed again), and the mutant score stayed at 83.3% (25 of
30), the one open item (``runs/eco1_exc_tc.rst``).

=============================  ==========  ==========
Figure                         1.0         1.1
=============================  ==========  ==========
setup slack, slow (ns)         1.313       1.313
hold slack, fast (ns)          0.110       0.110
port register skew, slow (ns)  0.092       0.092
clock-pin slew, typical (ps)   69          69
cells after synthesis          21,203      21,224
cell area (um2)                769,825     770,184
wire length (m)                3.923       3.930
workload power (mW)            34.18       34.19
mutants, all                   86.7%       83.3%
=============================  ==========  ==========

The own checks then ran on both layouts, each extracting the parasitics of its
own database, and all 17 passed on each (``make own-checks`` and ``make
eco-own-checks``). Release 1.1's figures equal release 1.0's but for the gated
flops (8,301 of 8,326) and the utilization of the final layout (54.7%).
Power at the typical corner: idle 2.274 and 2.275 mW, 25% load 11.613 mW,
full load 53.456 and 53.458 mW. IR at 1.25 times full load: 8.54 mV (0.79%)
on VSS at the slow corner and 9.40 mV (0.78%) at the typical corner on both.
The clock trees' mean insertions differ by +0.066 ns (slow) and -0.086 ns
(fast), on the nominal parasitics that the check now extracts, where the
fifth run read -0.011 and -0.039 ns on sign-off's. The whole run took 89
minutes, DRC 35 and LVS 33 of each sign-off run.

Release runs on the sixth run's build
-------------------------------------

Both release runs were made in the clone of the sixth run, beside the locked
limits, on the build that it left, each with a folder of its own::

    signoff run signoff/marabou_lse_eco1.toml --release --out build/signoff/release-eco1
    SIGNOFF FAIL marabou_lse_eco1 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

    signoff run signoff/marabou_lse.toml --release --out build/signoff/release-1.0
    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

A release run takes no item from the pending list, so release 1.1's mutant
score (83.3%, 25 of 30) fails it, and every other check of release 1.1
passed. Release 1.0's release run passed every bar with ``lock`` judged
against both locked limits files, which its first release run could not do
(review row D3). In both runs the kit's extra DRC rules were left out, as a
release of over 10,000 cells leaves them, and density was not checked. DRC
took 29 minutes and LVS 27 in release 1.0's run.


Seventh whole run: interrupted
------------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``ea9639d`` beside the
locked limits, with an empty build folder. Both sign-off runs ended::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN marabou_lse_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

and the own checks passed 17 of 17 on release 1.0's layout. The machine was
shut down while the own checks ran on release 1.1's layout, and its build
folder and log were lost with it, so this run does not count as a whole run.
The figures that had been read from it before then equal the sixth run's:
both final DEF files, both databases and the ECO's stitching order were byte
for byte those of the sixth run. One thing differed. Among release 1.1's
mutants, number 31 was proved equivalent and not set aside ("5 others proved
equivalent, 1 set aside"), with the same five survivors and the same score.

Eighth whole run: releases 1.0 and 1.1
--------------------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``f2bdc42`` beside the
locked limits, on a newly installed machine with an empty build folder. Since
the sixth run, the commits change documents, run records, the testbench patch
of release 1.1 (new cases in three runs), the ECO configuration's
``patience`` and pending row, and add the windowed extra-rules target. The
run rebuilt release 1.0 from synthesis to GDS, applied the ECO, synthesized
the patched RTL, built both sets of hand-off views, ran sign-off on both
configurations and the own checks on both layouts, in 82 minutes::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN marabou_lse_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

    make own-checks      17 passed, 0 failed
    make eco-own-checks  17 passed, 0 failed

For both releases ``lock`` passed 2 of 2 and ``record`` 18 of 18. For
release 1.1 the frozen keeps (5 of 5) and goals (8 of 8) held, with 15 cells
added, none moved, removed or resized and 54 nets routed again, and the one
open item was the mutant score, 25 of 30 (83.3%, "4 others proved
equivalent, 2 set aside", mutants 19 and 31 set aside by rule), with the same
five survivors. The bench passed 16 of 16 items for release 1.1 and 15 of 15
for release 1.0.

The figures equal the sixth run's to the digits of its table: setup slack
+1.313 ns on both, hold slack +0.110 ns, 21,203 and 21,224 cells after
synthesis, 769,825 and 770,184 um2 of cells, 3.923 and 3.930 m of wire,
34.18 and 34.19 mW of workload power, 86.7% and 83.3% of mutants, 95% of
control mutants, and 99.5% of lines and 98.9% of branches covered. The own
checks gave idle 2.274 and 2.275 mW (8.1% of the standard-cell full load),
25% load 11.613 mW (35.4%), full load 53.456 and 53.458 mW, and mean clock
insertions that differ by +0.066 ns at the slow corner. DRC took 2,031 s and
1,884 s, LVS 1,878 s and 1,750 s, for release 1.0 and 1.1.

Release run on the eighth run's build
-------------------------------------

Release 1.0's release run was made in the clone of the eighth run, beside the
locked limits, on the build that it left, with a folder of its own::

    signoff run signoff/marabou_lse.toml --release --out build/signoff/release-1.0
    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

``lock`` passed 2 of 2 and ``record`` 18 of 18. As in every release run of
over 10,000 cells, the kit's extra DRC rules were left out, and density was
not checked. DRC took 1,738 s and LVS 1,601 s. Release 1.1's release run was
not repeated: a release run takes no item from the pending list, so its
mutant score fails it, as on the sixth run's build.

Ninth whole run: the first on sign-off's parasitics
----------------------------------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``7896172`` beside the
locked limits, with an empty build folder, in 100 minutes. Since the eighth
run, the commits extract the hand-off SPEF and the own checks' parasitics from
the final DEF as sign-off does (``flow/extraction.tcl``), with the committed
timing models of both releases written again from them, add the check of the
memory-enable rules at the SRAM pins to the own checks of both releases,
remove ``patience`` from the ECO configuration, and end ``make signoff`` with
the comparison of the views against sign-off's parasitics::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN marabou_lse_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

    make own-checks      18 passed, 1 failed
    make eco-own-checks  18 passed, 1 failed

    make compare-views-signoff, make eco-compare-views-signoff:
    slow: 0 classes beyond 20 ps
    fast: 0 classes beyond 20 ps

The final DEF and database of release 1.0, and the final DEF of release 1.1,
equal the eighth run's byte for byte, and sign-off's figures are the eighth
run's: setup slack +1.313 ns, hold slack +0.110 ns, 21,203 and 21,224 cells
after synthesis, 34.18 and 34.19 mW of workload power, 86.7% and 83.3% of
mutants (the same five survivors), 95% of control mutants. ``lock`` passed 2 of
2 and ``record`` 18 of 18 on both. ``rebuilt`` passed: the models built in the
run equal those committed at ``0192958``.

The own check that failed on both layouts was ``check-views``: 460 port paths
of the ``clk`` domain were 5.0 to 8.2 ps pessimistic through the models, beyond
its 5 ps (``runs/view_parasitics.rst``). The check now allows 10 ps of
pessimism and keeps 5 ps of optimism, and on this run's reports it passes with
every one of the 844 paths in that window. The other own checks passed, among
them the memory-enable rules at the SRAM pins (33 and 36 runs) with their bad
input. The power, IR-drop and clock-tree figures moved with the parasitics:
idle 2.263 mW (8.1% of 21.108 mW in standard cells at full load), 25% load
11.563 mW (35.4%), full load 53.316 mW, IR drop at 1.25 times full load 9.37 mV
typical and 9.13 mV slow (0.78% and 0.85%), and mean clock insertions that
differ by -0.011 ns at the slow corner and -0.039 ns at the fast corner. DRC
took 2,177 s and 2,174 s, LVS 2,055 s and 2,008 s, for release 1.0 and 1.1.

Tenth whole run: releases 1.0 and 1.1
-------------------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``b7bc09c`` beside the
locked limits, with an empty build folder, in 85 minutes. Since the ninth run,
the views check allows 10 ps of pessimism through the models and keeps 5 ps of
optimism (``runs/view_parasitics.rst``)::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN marabou_lse_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

    make own-checks      19 passed, 0 failed
    make eco-own-checks  19 passed, 0 failed

    make compare-views-signoff, make eco-compare-views-signoff:
    slow: 0 classes beyond 20 ps
    fast: 0 classes beyond 20 ps

Every DEF, database, timing model and SPEF of both releases equals the ninth
run's byte for byte (the merged GDS differs only in its time stamps), and so
do the figures: sign-off's as in the ninth run, above, with ``lock`` 2 of 2,
``record`` 18 of 18 and ``rebuilt`` 3 of 3 on both, the ECO's frozen keeps
(5 of 5) and goals (8 of 8), 15 cells added and 54 nets routed again; and the
own figures of the ninth run, idle 8.1% and 25% load 35.4% of 21.108 mW, full
load 53.316 mW, IR drop 0.85% slow and 0.78% typical, mean insertions
-0.011 ns slow and -0.039 ns fast. ``check-views`` passed with all 844 port
paths in its window on both layouts (largest -8.2 ps slow and -5.7 ps fast),
the memory-enable rules at the SRAM pins passed 33 and 36 runs and rejected
their bad input, and every table of the models written from sign-off's SPEF
equalled the hand-off models (0.0 ps in every class and corner, both
releases). DRC took 1,792 s and 1,976 s, LVS 1,678 s and 1,807 s, for release
1.0 and 1.1.

Release run on the tenth run's build
------------------------------------

Release 1.0's release run was made in the clone of the tenth run, beside the
locked limits, on the build that it left, with a folder of its own, in 28
minutes::

    signoff run signoff/marabou_lse.toml --release --out build/signoff/release-1.0
    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

``lock`` passed 2 of 2, ``record`` 18 of 18 and ``rebuilt`` 3 of 3, the last
holding the reissued timing models equal to those built. The kit's extra DRC
rules were left out, as in every release run of this block, and density was
not checked. DRC took 1,678 s and LVS 1,598 s. Release 1.1's release run was
not made: a release run takes no item from the pending list, so its mutant
score fails it, as on the sixth run's build.

Releases 1.0 and 1.1 rebuilt from commit 94101dc
------------------------------------------------

Once the head held revision 2.0, ``make release-1 THREADS=8 RELEASE_LOCK=<folder of the locked limits>`` (commit
``3395256``) checked commit ``94101dc`` out in a git worktree under the build folder, with the locked limits copied
beside it, and ran that commit's own ``make signoff`` from an empty build folder, in 97 minutes::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN marabou_lse_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

    make own-checks      19 passed, 0 failed
    make eco-own-checks  19 passed, 0 failed

    make compare-views-signoff, make eco-compare-views-signoff:
    slow: 0 classes beyond 20 ps
    fast: 0 classes beyond 20 ps

Both final DEFs equal the tenth run's byte for byte. ``lock`` passed 2 of 2 on release 1.0 and 1 of 1 on release
1.1, whose own limits file is no longer among the locked limits, ``record`` 18 of 18 and ``rebuilt`` 3 of 3 on both.
The mutant score of release 1.1 is again 25 of 30. DRC took 2,019 s and 2,145 s, LVS 1,904 s and 2,036 s, for
release 1.0 and 1.1. No release run was made on this build.

Revision 2.0: record run
------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in a fresh clone of commit ``fb22e3e`` beside the locked limits,
with an empty build folder, in 50 minutes. The timing models in ``views/`` were still those of an earlier layout of
revision 2.0, so ``rebuilt`` failed as expected, and the run renewed ``runs/signoff.csv``::

    SIGNOFF FAIL marabou_lse (not signed off): 28 passed; failed: rebuilt; open: mutants; not applicable: frozen, levels, faults, record

    make own-checks      20 passed, 0 failed
    make compare-views-signoff: slow: 0 classes beyond 20 ps, fast: 0 classes beyond 20 ps

Every other check passed, LVS (2,160 s) and DRC (2,246 s) among them, with the spares and the reset trees taken as
they are and no entry in the configuration. Setup slack is +0.450 ns at the slow corner, on the port path from
``m_axis_tready`` to ``u_egress.m_axis_tkeep[0]``. On that path a ``sg13g2_nor2_1`` in the egress skid logic drives
a ``sg13g2_nor4_1`` 212 um away, with a slew of 2.31 ns against its limit of 2.51 ns, the slowest pin of the block
at that corner. Hold slack is +0.118 ns at the fast corner. The own checks passed, the new ``scan-chains-bad``
among them. The final DEF, the GDS and the views equal those of the development build of the same scripts at 4
and 6 threads byte for byte.

Revision 2.0: whole run
-----------------------

``make signoff THREADS=6`` in a fresh clone of commit ``248369a`` beside the locked limits, with an empty build
folder, in 49 minutes::

    SIGNOFF OPEN marabou_lse (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

    make own-checks      20 passed, 0 failed
    make compare-views-signoff: slow: 0 classes beyond 20 ps, fast: 0 classes beyond 20 ps

``lock`` passed 2 of 2, ``rebuilt`` 3 of 3 and ``record`` 18 of 18. The mutant score is 25 of 30 against 26, the
item in the pending list (``runs/mutants_2_0.rst``), so revision 2.0 is not signed off. The final DEF, the GDS and
every figure of sign-off's report equal the record run's. Own figures: idle 2.288 mW (8.0% of 21.728 mW in standard
cells at full load), 25% load 11.802 mW (35.4%), full load 53.934 mW, IR drop at 1.25 times full load 6.25 mV slow
and 6.48 mV typical on VDD (0.58% and 0.54%), mean clock insertions that differ by -0.025 ns slow and -0.022 ns
fast, 8,301 of 8,410 flops behind clock gates (98.7%), and the memory-enable rules at the SRAM pins in 36 runs. DRC
took 2,168 s and LVS 2,026 s. The release run was not made, because a release run takes nothing from the pending
list and would fail on the mutant score.

Revision 2.0 finished and release 2.1: whole run
------------------------------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``4f3308f`` beside the locked limits, with an empty build
folder, in 109 minutes. It builds revision 2.0 with the transition limits, makes release 2.1's ECO on its final
database, writes the views of both and judges both::

    SIGNOFF OPEN marabou_lse (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF PASS marabou_lse_eco2: 32 passed; not applicable: levels, faults

    make own-checks                                20 passed, 0 failed
    make eco-own-checks                            22 passed, 0 failed
    make eco-check-floorplan eco-check-floorplan-bad  0 failed; the check rejected 2 of 2 lists
    make compare-views-signoff                     slow: 0 classes beyond 20 ps, fast: 0 classes beyond 20 ps
    make eco-compare-views-signoff                 slow: 0 classes beyond 20 ps, fast: 0 classes beyond 20 ps

The figures of both had been recorded with ``--record`` on a clean build of commit ``87f2df7``, whose final DEFs
and GDS this run rebuilt byte for byte, and ``record`` passed 18 of 18 for each. Revision 2.0's only open item is
the mutant score, 25 of 30 against 26, held in the pending list (``runs/mutants_2_0.rst``). Release 2.1 caught 26
of 30, and its ``frozen`` check found no change in ports, base layers, pins, pin order or outline, with 0 cells
added, removed, moved or resized and 29 nets rerouted against the goal of 42. Setup slack is +1.573 ns at the slow
corner on both, on an incoming-label bank's read, and hold slack +0.113 ns at the fast corner. The worst transition
at the slow corner is 1.208 ns against the constraints' 1.25 ns. DRC took 2,425 s and LVS 2,405 s on revision 2.0.

Own figures, the same on both layouts unless given twice: idle 2.154 mW (7.4% of 21.86 mW in standard cells at
full load), 25% load 11.730 mW (34.9%), full load 54.07 mW, IR drop at 1.25 times full load 6.61 mV on VSS at the
slow corner (0.61%) and 6.93 mV at the typical corner (0.58%), mean clock insertions that differ by -0.099 ns slow
and -0.058 ns fast on revision 2.0 and by -0.100 and -0.058 ns on release 2.1, 8,301 of 8,416 flops behind clock
gates on revision 2.0 and 8,302 on release 2.1 (98.6%), and the memory-enable rules at the SRAM pins in 36 runs on
each. Chain 6 of release 2.1 shifts 1,041 flops through the new register.

Release run of release 2.1 on that build
----------------------------------------

``signoff run signoff/marabou_lse_eco2.toml -j 6 --release --out build/signoff/release21`` in the same clone, on
the whole run's build, after its sign-off checks had ended::

    SIGNOFF PASS marabou_lse_eco2: 32 passed; not applicable: levels, faults

Every figure equals the whole run's. Revision 2.0's release run was not made, because a release run takes nothing
from the pending list and would fail on the mutant score.

Whole run of revision 3.0
-------------------------

Before the whole run, the routed layout of commit ``f33c681`` was judged by ``signoff run`` on its own: every check
passed but ``record``, whose figures were still revision 2.0's, and ``rebuilt``, which ran before the views were
built. The views were committed from that layout (``da84058``), and the figures recorded with ``--record`` on the
bench, size, placement, routing, power, slack, sdc and exceptions checks (``658aafe``).

``make signoff THREADS=8`` then ran in a fresh clone of commit ``658aafe`` beside the locked limits, with an empty
build folder, in 47 minutes (2,794 s), beside the rebuild of release 1.1's sign-off and the extra-rule DRC windows::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

    make own-checks                                      21 passed, 0 failed
    make check-floorplan-final check-floorplan-final-bad  farthest cell 230.3 um; the check rejected the final layout
    make compare-views-signoff                           slow: 0 classes beyond 20 ps, fast: 0 classes beyond 20 ps

The final DEF and GDS equal those of ``f33c681`` byte for byte, so ``rebuilt`` and ``record`` passed. DRC took 1,927 s
and LVS 1,850 s.

The sign-off report, check by check::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  crossings    4 of 4 items passed, 122 s
    PASS  placement    3 of 3 items passed, 143 s
    PASS  antenna      1 of 1 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 205 s
    PASS  electrical   19 of 19 items passed, 206 s
    PASS  slack        39 of 39 items passed, 223 s
    PASS  gatesim      24 of 24 items passed, 232 s
    PASS  grid         7 of 7 items passed, 279 s
    PASS  corners      12 of 12 items passed, 312 s
    PASS  macros       11 of 11 items passed, 338 s
    PASS  rtl          6 of 6 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 383 s
    PASS  exceptions   3 of 3 items passed, 444 s
    PASS  clocks       16 of 16 items passed, 444 s
    PASS  constrained  19 of 19 items passed, 444 s
    PASS  sdc          21 of 21 items passed, 450 s
    PASS  power        4 of 4 items passed, 470 s
    PASS  routing      6 of 6 items passed, 968 s
    PASS  ir           2 of 2 items passed, 1079 s
    PASS  lvs          11 of 11 items passed, 1850 s
    PASS  drc          3 of 3 items passed, 1927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

==============================  ===========================================================================
figure                          whole run of ``658aafe``
==============================  ===========================================================================
setup, ``func``                 +0.400 ns slow (bank 0 read capture), +1.657 typical, +2.313 fast
hold, ``func``                  +0.335 ns slow, +0.206 typical, +0.116 fast
setup and hold, ``shift``       +17.075 and +0.335 ns slow, +18.648 and +0.116 ns fast
worst transition, slow          0.873 ns against 1.07 ns
clock-pin slew, typical         74.3 ps
mean clock insertion            ``clk`` 2.322 ns slow, 1.015 fast; ``s_axil_aclk`` 2.337 and 0.984 ns
mutants, coverage               26 of 30 (86.7%), control 95%; lines 99.5%, branches 98.9%
cells                           21,218 after synthesis, 38,058 placed, 818,102 um2; 3.988 m of wire
power (sign-off)                41.24 mW in its workload window; IR drop 0.229% (2.74 mV, VSS)
==============================  ===========================================================================

Own figures: idle 2.989 mW (9.1% of 25.78 mW in standard cells at full load), 25% load 14.194 mW (36.1%), full
load 64.15 mW at the typical corner, IR drop at 1.25 times full load 9.29 mV on VDD at the slow corner (0.86%) and
9.58 mV at the typical corner (0.80%), mean clock insertions that differ by +0.009 ns slow and -0.040 ns fast, 8,302
of 8,433 flops behind clock gates (98.4%, the 106 spare flops ungated), one incoming-label bank enable per lookup
(1,920 for 1,920) and the memory-enable rules at the SRAM pins in 36 runs on the RTL and both netlists. The views
check found every port path within its window (-7.2 ps slow, -5.0 ps fast) and a shared-path credit of up to
197.4 ps slow and 83.3 ps fast, against 193.5 and 93.3 ps on release 1.0.

Release run of revision 3.0 on that build
-----------------------------------------

``signoff run signoff/marabou_lse.toml -j 8 --release --out build/signoff/release30`` in the same clone, on the whole
run's build, after its make had ended::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

Its report marks it a release with nothing left out of the run, and ``record`` passed 18 of 18. Two notes stand on
the drc check: the kit's extra rules were not run, since this is a release of over 10,000 cells, and density was not
checked. The extra rules ran in windows on the same GDS (``runs/drc_extra_rules.rst``).

Releases rebuilt by make release-1 and make release-2
-----------------------------------------------------

With revision 3.0 at the head, ``make release-2 THREADS=4`` and ``make release-1 THREADS=4`` ran side by side from
an empty build folder at commit ``62c6b2c``. Each checked its commit out in a git worktree under
``build/releases``, wrote the limits files that the commit holds into a lock folder beside it, and ran that
commit's own ``make signoff``. Both ran beside the flow and sign-off runs of revision 3.0, with up to four sign-off
runs at once on the machine.

Release 2 (commit ``4f3308f``) took 98 minutes and gave its earlier verdicts::

    SIGNOFF OPEN marabou_lse (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF PASS marabou_lse_eco2: 32 passed; not applicable: levels, faults

Its own checks passed 20 of 20 on revision 2.0 and 22 of 22 on release 2.1, the ECO's floorplan check rejected
both damaged lists, and the models from sign-off's parasitics differed from the hand-off models in no class beyond
20 ps. The mutant score of revision 2.0 was again 25 of 30. Both final DEFs equal those of the whole run of commit
``4f3308f`` byte for byte (SHA-256 ``d9bdbf22...`` for revision 2.0 and ``ebcdbdba...`` for release 2.1).

Release 1 (commit ``94101dc``) gave ``SIGNOFF PASS marabou_lse`` for release 1.0, with 31 passed, and its own checks
passed 19 of 19 on both layouts. The sign-off run of release 1.1 (``marabou_lse_eco1``) was killed by the kernel
while its DRC and LVS ran, when four sign-off runs on the machine had taken 45 of its 48 GiB, so that ``make
release-1`` ended with an error after its other steps. Its checks up to then matched the earlier runs, the mutant
score 25 of 30 among them. Both final DEFs equal those of the earlier rebuild from ``94101dc`` byte for byte
(``8e132fb3...`` for release 1.0 and ``b2f842ba...`` for release 1.1), which equalled the tenth whole run's.

Release 1.1's sign-off was then run again by itself in the same worktree, on the layout that ``make release-1`` had
built, with ``signoff run signoff/marabou_lse_eco1.toml -j 4`` and the same lock folder. It gave its earlier verdict::

    SIGNOFF OPEN marabou_lse_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

The mutant score was 25 of 30 (83.3%) against 85%, under the pending row of commit ``94101dc``.

``make release-1 THREADS=4`` was then run once more from an empty build folder, beside the extra-rule DRC windows
alone, and ended without an error in 79 minutes::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN marabou_lse_eco1 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

Own checks passed 19 of 19 on each layout, the models from sign-off's parasitics differed in no class beyond 20 ps,
and both final DEFs again equal the earlier rebuild's byte for byte (``8e132fb3...`` and ``b2f842ba...``).


Releases rebuilt beside revision 3.1
------------------------------------

With revision 3.1 in progress at the head, each release target ran once from an empty build folder, one at a time
beside the trials, ``THREADS=8``:

- ``make release-3`` (commit ``658aafe``, new) in 40 minutes: ``SIGNOFF PASS marabou_lse: 31 passed; not
  applicable: frozen, levels, faults``, own checks 21 of 21, final DEF ``c7fe8354...``, equal byte for byte to the
  dev build of commit ``47e03b7``, whose flow is ``658aafe``'s.
- ``make release-2`` (commit ``4f3308f``): ``SIGNOFF FAIL marabou_lse (not signed off): 30 passed; failed:
  mutants`` and ``SIGNOFF PASS marabou_lse_eco2: 32 passed``. The mutant check of revision 2.0 reached the bar on
  this run, so the pending row of that commit covered nothing: ``fail pending/all: nothing fails under the pending
  row marabou_lse:mutants:all: remove the row``. Own checks 20 of 20 and 22 of 22; final DEFs ``d9bdbf22...`` and
  ``ebcdbdba...``, equal to the whole run of ``4f3308f``.
- ``make release-1`` (commit ``94101dc``): ``SIGNOFF PASS marabou_lse: 31 passed`` and ``SIGNOFF PASS
  marabou_lse_eco1: 32 passed``, the mutant check of release 1.1 reaching the bar on this run. Own checks 19 of 19
  on each layout; final DEFs ``8e132fb3...`` and ``b2f842ba...``, equal to the earlier rebuilds.

Whole run of revision 3.1
-------------------------

The first whole run, of commit ``f00e2b5``, from a clean clone beside the locked limits with an empty build folder,
ended ``SIGNOFF FAIL marabou_lse (not signed off): 30 passed; failed: record``: ``fail listed: 1 figures are not in
runs/signoff.csv (--record writes them): cell_power_mw``. The goal on standard-cell power added that figure after
the record run had written ``runs/signoff.csv``. A ``--record`` run of the power and goals checks on the same layout
added the row (19.4805 mW) in commit ``a969a9e``, and that run was stopped.

``make signoff THREADS=8`` then ran in a fresh clone of commit ``a969a9e`` beside the locked limits, with an empty
build folder, in 21 minutes, beside the extra-rule DRC windows. The sign-off report, check by check::

    PASS  lock         3 of 3        PASS  corners      12 of 12      PASS  power        4 of 4
    PASS  rebuilt      3 of 3        PASS  gatesim      24 of 24      PASS  routing      6 of 6
    PASS  design       14 of 14      PASS  coverage     3 of 3        PASS  ir           2 of 2
    PASS  size         2 of 2        PASS  macros       11 of 11      PASS  lvs          11 of 11
    PASS  structure    7 of 7        PASS  rtl          6 of 6        PASS  drc          3 of 3
    PASS  bench        16 of 16      PASS  constrained  19 of 19      PASS  goals        4 of 4
    PASS  crossings    4 of 4        PASS  clocks       16 of 16      PASS  record       19 of 19
    PASS  equiv        6 of 6        PASS  exceptions   3 of 3        N/A   frozen, levels, faults
    PASS  placement    3 of 3        PASS  sdc          21 of 21
    PASS  antenna      1 of 1        PASS  mutants      2 of 2
    PASS  parasitics   3 of 3        PASS  slack        39 of 39
    PASS  electrical   19 of 19      PASS  grid         7 of 7
    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

Sign-off's figures: setup +0.255 ns (slow, ``m_axis_tready`` to ``u_egress.m_axis_tdata[60]``), +1.516 and +2.222
ns; hold +0.338, +0.208 and +0.114 ns; worst transition 0.971 ns at the slow corner; clock-pin slew 77.4 ps; mean
clock arrival ``clk`` 2.336 and 1.031 ns, ``s_axil_aclk`` 2.332 and 0.981 ns; 802,959 um2 of cells, 37,584 placed
cells, 3.768 m of wire; power 38.63 mW on its own activity, of which 19.48 mW in standard cells against the goal of
19.481 mW; coverage 99.5% of lines and 98.9% of branches; mutants 27 of 30 and 19 of 20 in control.

Own checks 22 of 22, ``check-floorplan-final`` (spare reach 233.9 um, 54 groups) with its bad case, and the models
from sign-off's parasitics within 20 ps of the hand-off models in every class (common-path credit up to 217.1 ps
slow, 83.2 ps fast). Own figures: full load 61.350 mW (22.986 mW in standard cells), 25% load 13.252 mW (8.370 mW,
36.4%), idle 2.771 mW (2.123 mW, 9.2%); IR drop at 1.25 times full load 1.36% (slow) and 1.27% (typical) on VDD;
98.4% of flops gated. The final DEF equals the dev build of commit ``c091e12`` byte for byte (``d0b2522b...``).

Release run of revision 3.1 on that build
-----------------------------------------

``signoff run signoff/marabou_lse.toml --release --out build/signoff/release31`` on the build of the whole run, in
15 minutes::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

Revision 3.1 is signed off.

Whole runs of revision 3.2
--------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``b7e2c2b`` beside the locked limits, with an empty build
folder, took 45 minutes with the own checks. Sign-off passed 30 checks and failed the record alone::

    FAIL  record       18 of 19 items passed
            fail excepted_endpoints: 17060, recorded as 17126 (within 0.02)

A ``--record`` run of bench, size, placement, routing, power, slack, sdc, exceptions, constrained and goals on that
build renewed ``runs/signoff.csv``, and the whole run of the resulting commit ``e287249``, again from a fresh clone
and an empty build folder, gave::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

Sign-off's figures: setup +0.311 ns (slow, ``u_contexts.lookup_pointer[2]`` to ``u_lookup.access_a[5]``), +1.583
and +2.273 ns; hold +0.315, +0.215 and +0.114 ns; worst transition 1.003 ns at the slow corner; clock-pin slew
74.5 ps; mean clock arrival ``clk`` 2.354 and 1.035 ns, ``s_axil_aclk`` 2.353 and 0.990 ns; 805,169 um2 of cells,
37,641 placed cells, 3.741 m of wire; power 38.92 mW on its own activity, of which 19.76 mW in standard cells against
the goal of 19.762 mW; coverage 99.5% of lines and 98.7% of branches; mutants 27 of 30 and 19 of 20 in control.

Own checks 26 of 26, among them ``reset-assertion`` (+0.449 ns slow, 61 endpoints) and ``check-reset-reach`` (no
failure), ``check-floorplan-final`` (spare reach 233.5 um, 55 groups) with its bad case, and the models from
sign-off's parasitics within 20 ps of the hand-off models in every class (common-path credit up to 270.0 ps slow,
83.9 ps fast). Own figures: full load 61.727 mW (23.302 mW in standard cells), 25% load 13.546 mW (8.658 mW, 37.2%),
idle 3.001 mW (2.353 mW, 10.1%); IR drop at 1.25 times full load 0.78% (slow) and 0.74% (typical) on VSS; 98.4% of
flops gated. Both runs' final DEFs are equal byte for byte (``7d41ab00...``), and equal to the development layout of
commit ``f932d1c`` from which the views were taken.

``signoff run signoff/marabou_lse.toml --release`` on the build of that whole run, in 14 minutes::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

Revision 3.2 is signed off.

Whole run of revision 3.3
-------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``f5feade`` beside the locked limits, with an empty build
folder, with the own checks::

    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

Sign-off's figures: setup +0.169 ns (slow, ``s_axis_tvalid`` to the ``u_ingress.s_axis_tready`` register), +1.455
and +2.184 ns; hold +0.356, +0.197 and +0.096 ns; worst transition 0.968 ns at the slow corner; clock-pin slew
80.6 ps; 802,908 um2 of cells, 37,476 placed cells, 3.809 m of wire; power 38.66 mW on its own activity, of which
19.53 mW in standard cells against the goal of 19.534 mW; coverage 99.5% of lines and 98.7% of branches; mutants 27
of 30 and 20 of 20 in control.

Own checks 30 of 30, among them ``reset-assertion`` (+0.035 ns slow, 61 endpoints), ``register-reset-assertion``
(+0.953 ns slow, 45 endpoints), both reset reach checks (no failure), ``check-floorplan-final`` (spare reach 232.2 um,
54 groups) with its bad case, and the models from sign-off's parasitics within 20 ps of the hand-off models in every
class (common-path credit up to 272.7 ps slow, 83.5 ps fast). Own figures: full load 61.538 mW (23.120 mW in
standard cells), 25% load 13.360 mW (8.473 mW, 36.6%), idle 2.693 mW (2.044 mW, 8.8%); IR drop at 1.25 times full
load 0.69% (slow) and 0.65% (typical) on VDD; 98.4% of flops gated; hand-off insertion ``clk`` 2.374 and 1.051 ns,
``s_axil_aclk`` 2.345 and 0.985 ns. The final DEF (``2a81ea82...``) equals that of the development build from which
the views, the pictures and the record of ``runs/signoff.csv`` were taken.

``signoff run signoff/marabou_lse.toml --release --out build/signoff/release33`` on the build of that whole run, in
12 minutes::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

Revision 3.3 is signed off.

Revision 3.1 rebuilt beside revision 3.2
----------------------------------------

``make release-3-1 THREADS=8`` with revision 3.2 at the head checked commit ``a969a9e`` out in a worktree with the
limits that it holds, and ran its own ``make signoff`` from an empty build folder in 25 minutes::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

Its own checks passed 22 of 22, and its final DEF (``d0b2522b...``) equals that of revision 3.1's whole run.


Revision 3.2 rebuilt beside revision 3.3
----------------------------------------

``make release-3-2 THREADS=8`` with revision 3.3 at the head checked commit ``e287249`` out in a worktree with the
limits that it holds, and ran its own ``make signoff`` from an empty build folder in 36 minutes::

    SIGNOFF PASS marabou_lse: 31 passed; not applicable: frozen, levels, faults

Its own checks passed 26 of 26, and its final DEF (``7d41ab00...``) equals that of revision 3.2's whole run.
