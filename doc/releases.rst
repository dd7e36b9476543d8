Marabou-LSE releases
====================

Marabou-LSE has eight releases. Release 1.0 is the block as first signed off at 117.5 MHz.
Release 1.1 adds a traffic class of its own for exception frames (CONTROL.EXC_TC), made as an ECO on release 1.0's
routed database. Revision 2.0 is an all-layer revision with release 1.1's function, spare cells and a planned core
reset tree. Release 2.1 adds CONTROL.STACK_EXC as a metal-only ECO on revision 2.0's routed database, made from its
spare cells. Revision 3.0 is the 140 MHz grade of the block with release 2.1's function in the RTL. Revision 3.1 is
revision 3.0 with its standard-cell power recovered, a drop-in replacement. Revision 3.2 is revision 3.1 with its
core reset taken at clock edges. Revision 3.3, at the head of the repository, is revision 3.2 with its register
interface reset taken at clock edges as well, which the Marabou-LSE specification describes. The repository holds no tag, so each release is named here by its commit.
Releases 1.0 and 1.1 are rebuilt and judged from commit ``94101dc`` by ``make release-1``, revision 2.0 and release
2.1 from commit ``4f3308f`` by ``make release-2``, revision 3.0 from commit ``658aafe`` by ``make release-3``, and
revision 3.1 from commit ``a969a9e`` by ``make release-3-1`` and revision 3.2 from commit ``e287249`` by
``make release-3-2``.
Each target checks its commit out in a git worktree under the build folder, writes the limits files that the commit
holds into a lock folder beside it, and runs that commit's own ``make signoff``. Revision 3.3 is built and judged by
``make signoff`` at the head. ``runs/`` holds the record of each run named below.

Revision 3.3
------------

Revision 3.3 repairs the mirror of revision 3.2's third fault in a register interface reset alone, which reached the
core's configuration, table and handshake registers at no clock edge (Marabou-LSE design review, rows R33-1 and
R33-2). ``s_axil_aresetn`` is now sampled by ``s_axil_aclk``: the AXI4-Lite stage takes no access from the third
register edge after it falls, the core ignores the handshake from the first ``clk`` edge after that, the stage is
cleared after the fourth edge, and an access transfers again at the sixth edge of the release at the earliest
(Marabou-LSE interface document, section Resets). ``s_axil_aresetn`` alone must stay low for at least two register
cycles. The outline, pins, LEF geometry, macros, grid, supply taps and the cycle counts of traffic and of a core reset
are revision 3.2's, and the GDS, netlists, SPEF, scan stitching order, timing models and the LEF's antenna figures
change (Marabou-LSE integration notes, section Revision 3.3). The RTL is frozen at ``f1644ec``.

The first layout of revision 3.3 passed the clock transition limit of 0.35 ns at six clock buffer inputs inside the
tree (0.525 ns at the slow corner), which sign-off does not judge. The layout was made again on the same placement
with a clock tree of its own for the frame FIFO row (Marabou-LSE design review, row R33-5), and its views replace the
first layout's (Marabou-LSE integration notes, section Revision 3.3).

The whole run of commit ``c9f5a70``, from a clean checkout beside the locked limits with an empty build folder, gave
``SIGNOFF PASS marabou_lse`` (31 passed) with its 31 own checks passing, and its release run on that build passed
(``runs/signoff_full.rst``, ``runs/clock_transition.rst``). Every clock network pin is within 0.35 ns (0.214 ns at the
slow corner), and full-load standard-cell power is 22.94 mW against the 23.2 mW of revision 3.1. Revision 3.3 is
signed off.

Revision 3.2
------------

Revision 3.2 repairs three faults of revision 3.1 in a core reset alone, which reached the stream port stages and the
AXI4-Lite protocol stage at no clock edge (Marabou-LSE design review, rows R32-1 to R32-3). ``rst_n`` is now sampled
by ``clk``: the ports stop taking transfers at the third edge after it falls, the core is cleared after the fourth,
and the release follows the same count (Marabou-LSE interface document, section Resets). The register stage reads
the core stop from ``clk`` instead of a core reset synchronizer of its own, and two synchronizers are gone. The
outline, pins, LEF geometry, macros, grid, supply taps and the cycle counts of traffic are revision 3.1's, and the
GDS, netlists, SPEF, scan stitching order, timing models and the LEF's antenna figures change (Marabou-LSE
integration notes, section Revision 3.2). The RTL is frozen at ``31bde6e``.

The whole run of commit ``e287249``, from a clean checkout beside the locked limits with an empty build folder,
gave ``SIGNOFF PASS marabou_lse`` (31 passed) with its 26 own checks passing, and its final DEF equals that of the
run before it, whose only failure was the record of figures (``runs/signoff_full.rst``, ``runs/reset_repair.rst``).
Revision 3.2 is signed off at the locked limits. Its full-load standard-cell power, 23.30 mW, was 0.10 mW above the
23.2 mW of revision 3.1 and stood open in its pending list. Rebuilt by ``make release-3-2`` with revision 3.3 at the
head, it passed again (31 passed, own checks 26 of 26) with the same final DEF.

Revision 3.1
------------

Revision 3.1 lowers revision 3.0's standard-cell power at full load from 25.78 to 22.99 mW (10.8%), at 25% load
from 9.31 to 8.37 mW and idle from 2.34 to 2.12 mW, on the same outline, pins, pin order, LEF geometry, macros, grid,
supply taps, function and cycle counts. Cell area fell from 818,102 to 802,959 um2. A breakdown of revision 3.0's
routed database (``runs/power_breakdown_3_0.rst``) and 21 trials of the whole flow (``runs/power_recovery.rst``)
chose the changes: every layout step prices the bench's full-load activity, placement packs to a density of 0.8,
clock leaves take at most seven sinks, the hold margin after the tree is 0.05 ns, sizing recovery runs after global
routing and in the ECO stage above 0.15 ns of slack, three buffers at the ``clk`` pin keep revision 3.0's insertion
delays, and three RTL masks keep still the data pins of registers that no frame writes (RTL frozen at ``8e09ce1``).
The GDS, netlists, SPEF, scan stitching order, timing models and the LEF's antenna figures change, and chip-level
scan patterns are generated again (Marabou-LSE integration notes, section Revision 3.1).

The whole run of commit ``a969a9e``, from a clean checkout beside the locked limits with an empty build folder,
gave ``SIGNOFF PASS marabou_lse`` with its 22 own checks passing, and its release run on that build passed
(``runs/signoff_full.rst``). Revision 3.1 is signed off. Rebuilt by ``make release-3-1`` with revision 3.2 at the head, it passed again with
the same final DEF.

Revision 3.0
------------

Revision 3.0 runs ``clk`` at 7.14 ns and ``s_axil_aclk`` at 14.28 ns, under limits locked at those periods, with
release 2.1's testbench, on revision 2.0's outline, pins, pin order, macro set, grid and supply taps. Its RTL is
release 2.1's patched RTL, frozen at commit ``62c6b2c``. The constraints derive the transition limits (1.07 ns on
data nets and 0.35 ns on clock nets) and the reset bounds from the new periods. Three changes of the flow closed it
without an RTL change: the clock script clocks each single-port macro about 0.7 ns ahead of its capture registers
(``runs/trial_7_14.rst``), the FIFO row gives its spare width to one gap just west of the ``m_axis`` pins
(``runs/egress_gap.rst``), and the spare groups cover every row bin, so that the cells of the clock tree and the
later repairs stay within 250 um of a group.

The whole run of commit ``658aafe``, from a clean checkout beside the locked limits with an empty build folder,
gave ``SIGNOFF PASS marabou_lse`` (31 passed), with its 21 own checks passing, the spare reach on the final layout
at 230.3 um, and the models from sign-off's parasitics equal to the hand-off models. Its release run on that build
also gave ``SIGNOFF PASS marabou_lse``. Revision 3.0 is signed off (``runs/signoff_full.rst``). Its mutant score is
26 of 30, the same draw and survivors as release 2.1's, and a run of the layout of ``f33c681`` caught 27, so the
score again rests on proofs that can end differently from run to run.

With revision 3.1 at the head, ``make release-3`` rebuilt revision 3.0 from commit ``658aafe`` from an empty build
folder: ``SIGNOFF PASS marabou_lse`` (31 passed), with a final DEF equal byte for byte to the one that the flow of
commit ``47e03b7`` builds, from which the power breakdown was taken.

Release 2.1
-----------

Release 2.1 is revision 2.0's final database with the ECO of ``eco/stack_exc.tcl``, the patched RTL and
testbench that make builds from ``eco/`` (``eco/rtl.patch``, ``eco/tb.patch``), and the sign-off configuration
``signoff/marabou_lse_eco2.toml``, which includes the locked limits of its name. Its base is commit ``4f3308f``,
whose whole run judged revision 2.0, and after which revision 2.0's RTL, testbench, constraints and flow are
unchanged. The ECO uses nine of
revision 2.0's 855 spare cells and changes only Metal1 to Metal5 and their vias. Its ``[frozen]`` table keeps
the ports, the base layers, the pins, the pin order and the outline of revision 2.0's final DEF, and its goals
allow no cell added, removed, moved or resized and at most 42 nets rerouted (``runs/eco2_stack_exc.rst``).

The whole run of commit ``4f3308f``, from a clean checkout beside the locked limits with an empty build folder,
judged release 2.1 ``SIGNOFF PASS marabou_lse_eco2`` (32 passed), with its own checks 22 of 22, 0 cells added,
removed, moved or resized, and 29 nets rerouted. Its release run on that build,
``signoff run signoff/marabou_lse_eco2.toml --release --out build/signoff/release21``, also gave
``SIGNOFF PASS marabou_lse_eco2`` with 32 passed. Release 2.1 is signed off. Its mutant score, 26 of 30, rests on
proofs that have come out differently from run to run on the same draw (``runs/eco2_stack_exc.rst``).

Rebuilt from commit ``4f3308f`` by ``make release-2`` with revision 3.0 at the head, revision 2.0 gave ``SIGNOFF
OPEN marabou_lse`` on the mutant score alone (25 of 30) and release 2.1 ``SIGNOFF PASS marabou_lse_eco2`` (32
passed), as in the whole run, with own checks 20 of 20 and 22 of 22 and both final DEFs equal to the whole run's
byte for byte (``runs/signoff_full.rst``).

With revision 3.1 at the head, ``make release-2`` ran once more from an empty build folder. Release 2.1 gave
``SIGNOFF PASS marabou_lse_eco2`` (32 passed). Revision 2.0 gave ``SIGNOFF FAIL marabou_lse`` (30 passed): its
mutant score reached the bar on this run, and the row for the mutants in that commit's own ``signoff/pending`` then
covers nothing, which sign-off fails ("nothing fails under the pending row"). The commit is not changed, so the
verdict stands as recorded; every other check passed. Both final DEFs equal the earlier runs' byte for byte
(``runs/signoff_full.rst``).

Revision 2.0
------------

Revision 2.0 holds release 1.1's function with CONTROL.EXC_TC written into ``lse_regs`` and ``lse_action``, one
wrapper ``lse_table_bank`` for the ten table banks, the core reset laid out as a planned tree, spare groups placed
after repair, every pin at release 1.1's place, and a GDS merge without time stamps. It was first judged at commit
``248369a`` (``SIGNOFF OPEN marabou_lse``, 30 passed, open on the mutant score). Before its base layers froze it was
finished: the constraints gained a maximum transition of 1.25 ns on data nets and 0.43 ns on clock nets, the clock
tree's sink slew is held to 150 ps, and the stage stamps hold the constraints (``runs/transition_limits.rst``).
Repair then built 10,177 cells where it had built 8,637, the spare cover took 45 groups, and the worst setup path
at the slow corner is an SRAM read again (+1.573 ns, where ``248369a`` had +0.450 ns on ``m_axis_tready``). The
fall of the own IR figure from release 1.0 was traced to a cluster of repair buffers in release 1.0
(``runs/ir_drop_2_0.rst``). The kit's extra DRC rules ran in windows over the spare groups, the reset trunks and
what changed since release 1.0 (``runs/drc_extra_rules.rst``).

Commit ``4f3308f`` is revision 2.0 as finished and release 2.1's base. Its whole run is recorded in
``runs/signoff_full.rst``. Revision 2.0 ends ``SIGNOFF OPEN marabou_lse``, with every check passed but the mutant
score, 25 of 30 against 26, which the pending list holds after three attempts (``runs/mutants_2_0.rst``). It is not
signed off, and its release run, which takes nothing from the pending list, was not made.

Release 1.1
-----------

Release 1.1 is the design of commit ``bf78a84``: release 1.0's database with
the ECO of ``eco/exc_tc.tcl``, the patched RTL and testbench that make builds
from ``eco/``, and the sign-off configuration ``signoff/marabou_lse_eco1.toml``.
Later commits change only documents, run records, the ECO picture, the
configuration's ``patience`` (set at ``9d72b9d``, removed at ``7896172``), the
pending row, the testbench patch, which gained cases in three runs, the own
checks, and the hand-off timing models, written again from parasitics
extracted as sign-off extracts them at ``0192958`` (review row D7).

The ECO left release 1.0's routed database as it was, and the flow rebuilt that
database byte for byte. The RTL and testbench changes were patches that make
applied to a copy of release 1.0's sources, and the patched RTL was synthesized
on its own as the reference for equivalence. In ``lse_regs`` the patch added
three flops ``cfg_exc_tc[2:0]`` beside ``cfg_exc_port``, in the same always
block, with bits 10:8 of the CONTROL read value. In ``lse_action`` it made
``result_tc`` equal to ``cfg_exc_tc`` where the outcome is not forwarded, where
it had been 0, and ``lse_context_store`` gained an assertion that every context
index stays below ``HEADER_CONTEXTS``. Revision 2.0 holds the same change in
its RTL.

The ECO script found every object by query from named registers of release 1.0
and stopped if the netlist around them was not as it expected. It added these
cells:

- Three ``sg13g2_sdfrbpq_1`` for EXC_TC in the register block, about (930, 855)
  um. They were placed at the centre of the sinks of the leaf of the register
  group's gated clock (behind ``u_access_gate``, as CONTROL is) nearest to
  EXC_PORT with room for three more sinks under the library's fanout limit of
  eight. Their reset came from the net of EXC_PORT's branch of the core reset
  nearest to that leaf with room for three loads.
- Three ``sg13g2_mux2_1`` beside the flops, which load ``request_wdata[10:8]`` on
  the write enable of EXC_PORT, so that a CONTROL write that sets FWD_EN during
  BIST was dropped whole for EXC_TC too.
- Three ``sg13g2_a21o_1`` beside the load cells of ``response_rdata[10:8]``,
  which OR the CONTROL read select, ANDed with each EXC_TC bit, into the read
  value, which had been 0 there.
- Three ``sg13g2_mux2_1`` in the action unit, which pass the old class where the
  forward select (the signal that passes EXC_PORT into the result port) is high
  and EXC_TC where it is low. The old class logic gave 0 on every outcome that
  was not forwarded, so forwarded frames were unchanged.
- One ``sg13g2_buf_1`` from repair on each of the write enable, the read select
  and the forward select, which passed the fanout limit with three more loads.

Each new cell went into the nearest run of fill cells wide enough for it, only
the fill under it was removed, and the gaps beside it were filled again. No
cell of release 1.0 moved, and only the nets whose pins changed, 54 of them,
were routed again by an incremental global route and the detailed router
(``runs/eco1_exc_tc.rst``). One new flop went into each of the three 1,040-flop
chains whose nearest ``clk`` flop lay closest to the new flops, right after
that flop, so the chains held 1,041 flops six times and 1,040 twice. The ECO
wrote its own stitching order, which the scan-shift check read, and took each
scan enable from the nearest scan-enable net with no more than five loads.

The ECO kept the ports, pin shapes, pin order, outline and the place of every
cell of release 1.0, and its sign-off configuration checked them against
release 1.0's final DEF. It kept neither the netlist nor the clock tree, whose
chosen leaf gained three sinks. The block had no spare cells, so the ECO placed
new cells and was an all-layer change, and every mask from the base layers up
differs from release 1.0. The LEF is identical to release 1.0's, and the timing
models differ by at most 11.1 ps (integration notes, section Hand-off views).

.. figure:: layout_eco1.png

   The ECO's cells (green) and the wires of their nets (yellow), from the
   register block (left, about 930 um from the west edge) to the action unit
   (right), 1,120 by 200 um of the die (``make doc/layout_eco1.png``).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - run
     - commit
     - verdict
   * - ``signoff run signoff/marabou_lse_eco1.toml --record``
     - ``239da07``
     - OPEN: 30 passed, mutants open; the ECO's figures written to ``runs/signoff.csv``
   * - ``make signoff`` from a clean clone with the locked limits beside it, build folder empty
     - ``bf78a84``
     - OPEN: 31 passed, lock, frozen, goals and record among them; mutants open (83.3%); own checks 17 of 17
   * - ``signoff run signoff/marabou_lse_eco1.toml --release``, on that build
     - ``bf78a84``
     - FAIL: 31 passed, the mutant score failed, since a release run takes no open item
   * - the kit's extra DRC rules in 32 windows (``make eco-drc-extra-windows``)
     - ``bf78a84``
     - no marker (``runs/drc_extra_rules.rst``)
   * - ``signoff run signoff/marabou_lse_eco1.toml --only mutants``, with ``patience = 10``
     - ``9d72b9d``
     - OPEN: 25 of 30, since the proofs kept their CPU limits (``runs/eco1_mutant_proofs.rst``)
   * - the same with the new cases in the ``bist``, ``resets`` and ``errors`` runs
     - ``5d0dd9b``
     - OPEN: 25 of 30, no survivor caught
   * - ``signoff run signoff/marabou_lse_eco1.toml --only mutants``, again, on a new machine
     - ``f2bdc42``
     - OPEN: 25 of 30, the proofs still under their CPU limits
   * - ``make signoff`` from a clean clone with the locked limits beside it, build folder empty
     - ``f2bdc42``
     - OPEN: 31 passed, lock, frozen, goals and record among them; mutants open (83.3%); own checks 17 of 17
   * - the memory-enable rules at the SRAM pins beside the bench (``make sram-pin-rules``), on the eighth run's build
     - ``3bf1c27``
     - 36 runs pass on the RTL, synthesized and ECO netlists; survivor 2 made by hand, and in sign-off's own mutated model, fails (``runs/sram_pin_rules.rst``)
   * - ``signoff run signoff/marabou_lse_eco1.toml --only design,bench,coverage,mutants``, without ``patience``
     - ``7896172``
     - OPEN: 25 of 30, the same draw and proof limits
   * - ``make signoff`` from a clean clone with the locked limits beside it, build folder empty
     - ``7896172``
     - OPEN: 31 passed; mutants open (83.3%); own checks 18 of 19, ``check-views`` failed at its 5 ps (``runs/view_parasitics.rst``)
   * - ``make signoff`` from a clean clone with the locked limits beside it, build folder empty
     - ``b7bc09c``
     - OPEN: 31 passed, lock, frozen, goals, record and rebuilt among them; mutants open (83.3%); own checks 19 of 19; views 0.0 ps from sign-off's parasitics

Closed: the ECO's function, logic, timing, layout and deck checks, its frozen
keeps and goals, its hand-off views, and every own check on its layout.

Open: the mutant score, 83.3% against 85%, and therefore the release run
(``runs/eco1_mutant_proofs.rst``). The pending row marks it as a limit of the
sign-off command. Survivor 2 breaks the specification's memory-enable rule in
reset, which the project's own check at the macro pins catches, but the
command fails a bench that binds into the design, so its score counts the
bench alone, and its proofs of the five survivors stop at a CPU limit that no
setting raises (``runs/sram_pin_rules.rst``).
The kit's density rules were not run on its layout.

Rebuilt from commit 94101dc
---------------------------

Once the head held revision 2.0, ``make release-1`` rebuilt both releases from commit ``94101dc`` in a git
worktree under the build folder, with the locked limits beside it, and judged them by that commit's own ``make
signoff`` (``runs/signoff_full.rst``). Release 1.0 gave ``SIGNOFF PASS marabou_lse`` and release 1.1 ``SIGNOFF OPEN
marabou_lse_eco1`` on the mutant score alone, as in the tenth whole run, with 19 of 19 own checks passed on each
layout and both final DEFs equal to the tenth run's byte for byte.

With revision 3.0 at the head, ``make release-1`` now writes the limits files of commit ``94101dc`` into the lock
folder beside the worktree. Run so from an empty build folder, it gave ``SIGNOFF PASS marabou_lse`` for release 1.0,
own checks 19 of 19 on both layouts, and both final DEFs equal to the earlier rebuild's byte for byte. The sign-off
run of release 1.1 was killed by the kernel when the machine ran out of memory, with four sign-off runs at once, and
run again alone on the same build, where it gave ``SIGNOFF OPEN marabou_lse_eco1`` on the mutant score alone, 25 of
30, as before. ``make release-1`` was then run once more from an empty build folder and ended without an error,
with both verdicts, own checks and final DEFs as before (``runs/signoff_full.rst``).

With revision 3.1 at the head, ``make release-1`` ran once more from an empty build folder. Release 1.0 gave
``SIGNOFF PASS marabou_lse`` (31 passed) and release 1.1 ``SIGNOFF PASS marabou_lse_eco1`` (32 passed): on this run
the mutant score of release 1.1 reached the bar, where every earlier run had ended at 25 of 30. Both final DEFs
equal the earlier rebuilds' byte for byte (``runs/signoff_full.rst``).

Release 1.0
-----------

Release 1.0 is the design of commit ``744148d``. Later commits change no RTL,
testbench or constraint of release 1.0. The one change to its flow scripts is
in the ECO stage, which now always extracts its own parasitics, the path that a
clean build always took (review row D2), and a clean rebuild after it gives the
same final DEF and database byte for byte.

Its committed timing models (``views/marabou_lse_slow.lib`` and
``views/marabou_lse_fast.lib``) were written again at commit ``0192958`` by the
corrected hand-off scripts, which extract the parasitics from the final DEF as
sign-off does (review row D7). The first models, extracted with a tenth of the
LEF's via resistance and nominal capacitance, were optimistic by up to 0.32 ns
at the slow corner, and a chip timed with them should be timed again. The
layout, the LEF, the netlists and every sign-off figure of release 1.0 are
unchanged.

Release 1.0's bench has the gap of review row E7: no run on a netlist judged
the specification's memory-enable rules at the macro pins, which only RTL
assertions saw. The bench stays as it is, since release 1.0 is frozen and its
figures are recorded, and so does release 1.1's, since the sign-off command
fails a bench that binds into the design. The project's own check of those
rules (``make sram-pin-rules``) runs beside the bench on both releases' RTL,
synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - run
     - commit
     - verdict
   * - ``make signoff`` from a clean checkout, build folder empty
     - ``744148d``
     - PASS: 30 passed, the record check among them; own checks 17 of 17
   * - ``signoff run signoff/marabou_lse.toml --release``, on that build
     - ``744148d``
     - PASS: 30 passed, every release bar met; ``lock`` had nothing to judge, since that checkout had no locked limits beside it
   * - the kit's extra DRC rules in 32 windows (``make drc-extra-windows``)
     - ``1ac4f7b``, the same DEF
     - no marker
   * - ``make signoff`` from a clean clone with the locked limits beside it, build folder empty
     - ``bf78a84``, the same DEF and database
     - PASS: 31 passed, lock and record among them
   * - ``signoff run signoff/marabou_lse.toml --release``, on that build, with the locked limits beside it
     - ``bf78a84``, the same DEF and database
     - PASS: 31 passed, lock and record among them, every release bar met
   * - ``make signoff`` from a clean clone with the locked limits beside it, build folder empty
     - ``f2bdc42``
     - PASS: 31 passed, lock and record among them; own checks 17 of 17
   * - ``signoff run signoff/marabou_lse.toml --release``, on that build, with the locked limits beside it
     - ``f2bdc42``
     - PASS: 31 passed, lock and record among them, every release bar met
   * - ``make signoff`` from a clean clone with the locked limits beside it, build folder empty
     - ``7896172``, the same DEF and database
     - PASS: 31 passed, lock, record and rebuilt (the reissued models) among them; own checks 18 of 19, ``check-views`` failed at its 5 ps
   * - ``make signoff`` from a clean clone with the locked limits beside it, build folder empty
     - ``b7bc09c``, the same DEF and database
     - PASS: 31 passed, lock, record and rebuilt among them; own checks 19 of 19; views 0.0 ps from sign-off's parasitics
   * - ``signoff run signoff/marabou_lse.toml --release``, on that build, with the locked limits beside it
     - ``b7bc09c``
     - PASS: 31 passed, lock, record and rebuilt among them, every release bar met

Closed: everything that sign-off judges, and every own check.

Open: the kit's extra DRC rules have no whole-die run that finished. On one
core they did not finish within sign-off's 180-minute time-out, on the release
layout or on an earlier one. Run in 32 overlapping windows with a 30 um halo,
they gave no marker in any window's own area (``runs/drc_extra_rules.rst``).
Rules whose context reaches beyond 30 um are seen there only in part. The
kit's density rules are not run, because the block carries no metal fill of
its own and density is judged at the chip after its fill. Four mutants
survive within the bar. One is a lost reset of the frame FIFO's read enable,
which holds the FIFO macros enabled through a core reset and shows at no
port. The project's check of the memory-enable rules at the macro pins sees it
beside the bench (review row E7).

Timing models of releases 1.0 and 1.1
-------------------------------------

Until commit ``0192958`` the views were extracted by the layout tool from the final database, with the platform's via resistances, a tenth of those in the technology LEF, and with nominal capacitance at both corners. Those first models, of both releases, were optimistic by the amounts below (model from sign-off's parasitics minus the first model, on the layouts of the eighth whole sign-off run, commit ``f2bdc42``). They are replaced in ``views/`` by the models written at ``0192958``, and a chip that was closed on them should be timed again with the new ones.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - corner
     - clock to output
     - input setup
     - input hold
   * - slow
     - +0.02 to +0.32 ns, median +0.22 ns
     - -0.14 to +0.03 ns, median -0.12 ns
     - -0.02 to +0.16 ns, median +0.15 ns
   * - fast
     - -0.02 to +0.06 ns, median +0.01 ns
     - -0.11 to +0.01 ns, median -0.04 ns
     - 0.00 to +0.12 ns, median +0.06 ns

The same layout tool, given the LEF's cut resistances and the corner scales, still left models up to 53 ps away at the slow corner (clock to output, and 32 ps on input setup and hold) and 27 ps at the fast corner (the minimum-period arc, and 17 ps on the port arcs), because its extractor prices capacitance differently from sign-off's: the total capacitance of a net came out between 0.44 and 2.4 times sign-off's, 1.04 times at the median. The extraction is therefore done by OpenROAD, as in sign-off (``runs/view_parasitics.rst``).

The first SPEF files held 8 nets more than sign-off's: the unread inputs ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]`` and ``s_axil_wstrb[3:0]``, which have a pin and no wire. The layout tool's extraction wrote each as a net with the capacitance of its pin shape, 0.12 fF, and OpenROAD's extraction writes no net that has no wire. The present SPEF files leave them out as sign-off's do.

Both releases
-------------

The RTL was frozen at commit ``bfe45b0``. Two changes followed, each with its
reason in the review table: clock gates no longer open for a reset (commit
``80091dd``, row C3), and the SRAM wrappers assert that no memory is enabled
while held in reset (commit ``1feb953``, row C2), which leaves the netlist
unchanged. Release 1.1 changes the RTL only through the patch in ``eco/``. The
die is 3141.12 um wide and 1570.56 um high, 4.933 mm2, with a core of
3125.76 x 1553.58 um, fixed in the floorplan script.

The core reset reaches the ingress registers through about 25 small buffers
in series, which the repair steps built (5.3 ns of the period at the slow
corner, recovery slack +2.45 ns). It is met, but it is not a planned reset
tree (review row D4), and neither release changes it.

At commit ``94101dc``, ``make handoff`` builds release 1.0's views from the
final database into ``build/handoff/``: the GDS, the routed scan-inserted netlist with and without
supplies, the LEF abstract, timing models at the slow and fast corners for
``func``, SPEF at both corners, and SDC files for ``func`` and ``shift``.
``make eco-handoff`` builds release 1.1's views into ``build/eco1/handoff/``.
The LEF and timing models of both are committed under ``views/``, and
sign-off's ``rebuilt`` check holds them equal to those just built. The
integration notes give the pins, clock insertion delays, supply taps, power
and IR figures, scan and BIST use, and what the views leave out. The SPEF and
timing models of both releases rest on parasitics extracted as sign-off
extracts them, and ``make signoff`` compares the models with models written
from sign-off's own SPEF (review row D7).
