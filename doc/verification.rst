Marabou-LSE verification
========================

The block is verified by one self-checking top-level testbench, written from the Marabou-LSE interface document and not from the RTL. A reference model of the frame rewrite and the tables, also written from that document, predicts every output frame, its egress port and traffic class, every counter and the number of incoming-label table reads. The same bench runs on the RTL, on the synthesized netlist and on the final netlist, and its workload runs give the activity for power.

Testbench
---------

The bench drives ``clk`` at the period given by ``+period_ns`` and ``s_axil_aclk`` at half that rate, rising on every other ``clk`` rising edge. Without the argument it runs at 8.51 ns, the period of revision 2.0. The sign-off command adds ``+period_ns`` with the first clock of ``design.json`` to every run, so sign-off runs the bench at 7.14 ns, and every run that the project starts itself passes the same figure, read from ``design.json``.

The bench loads the tables over AXI4-Lite before it sets CONTROL.FWD_EN, sends frames, and compares every output frame in order, byte for byte with TKEEP, TDEST and TUSER. A frame that the model drops must not appear. At the end of each run the bench waits for STATUS.BUSY to clear, reads all twelve counters and compares them with the model. A watchdog fails a run that hangs. A run passes when its last line is ``BENCH PASS``. The bench is release 2.1's, locked for revision 3.0 and not changed since, and has the twelve runs below, each chosen by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - ``workload``
     - Full load: back-to-back 64-byte frames with three-label stacks (pop, pop, swap and push), labels spread over all eight banks. Prints ``FIGURE frame_cycles`` over a steady window of 520 frames and fails above 4.00.
   * - ``latency``
     - Isolated three-label frames. Prints ``FIGURE latency_cycles``, the worst from the edge at which beat 0 enters to the edge at which beat 0 leaves, and fails above 20.
   * - ``idle``
     - Long idle stretches in which the clock gates close, then single frames, and a frame offered in the first cycle ``s_axis_tready`` rises (review finding O1).
   * - ``load25``
     - One workload frame every 16 cycles, for the 25% power figure.
   * - ``functional``
     - Swap, pop with re-lookup, swap and push, penultimate-hop pop with S at 0 and 1 (IPv4 TTL and checksum, with checksums near 0x0000 and 0xFFFF), uniform and pipe models, untagged and tagged frames, stacks of one to six entries, lengths to 5,000 bytes (longer than the frame FIFO).
   * - ``errors``
     - Miss (entry and tunnel entry), TTL expiry, labels of 4,096 and above, non-MPLS frames, not IPv4 after a pop of the bottom entry, short frames, and stack errors, in both TTL models. Dropped frames followed with no gap by push and penultimate-hop pop frames, behind a stalled or slow output. Stack-error and short frames with STACK_EXC clear and set, checking port, class, the unchanged frame and the STACK_ERROR and FRAMES_OUT counters, with CONTROL read back. A CONTROL write swept one cycle at a time across a stack-error decision, where the outcome must change once and only once.
   * - ``backpressure``
     - Full load with random one-cycle ``m_axis_tready`` drops (O2), then long stalls.
   * - ``tables``
     - Table reads and writes during full and 25% load, issued at successive ``clk`` cycles so that both phases of ``s_axil_aclk`` occur (O3); tunnel entries in use rewritten while traffic reads them (L5); entries changed in use, with frames after the write's response checked against the new entry.
   * - ``resets``
     - Each reset alone in mid-frame on both streams and at a frame boundary (L2, L4), after odd and even numbers of register accesses and during an access (R1), with the abort beat checked (R4), an access in the first cycle after each release, and a beat in the first cycle ``s_axis_tready`` rises. A core reset between the decode of a pop and the lookup of the next label, with a pop chain offered from the first cycle after the release. A core reset while the frame FIFO is read, and one while context 9 holds the end record of its frame, each followed by frames that shift their data. STACK_EXC set, then cleared by a core reset and kept by a register-interface reset alone, with a read in the first cycle after each. Around a register-interface reset alone, in both phases of ``s_axil_aclk``: the edges of the stop, the dropped responses and the release checked at every register edge, accesses offered at edges 1 to 3 and after the release with read-back, CONTROL written as 0x7F7 before a core reset and kept at 0 through a later register-interface reset with ``s_axis_tready`` low, and the fall swept over stream positions and half periods during writes and reads of TABLE_DATA_LO.
   * - ``bist``
     - BIST requested during traffic (L1): the start waits for the drain, FWD_EN is cleared and held (R3), nothing leaves while it runs, the result is clean, and traffic resumes after the tables are reloaded. START leaves STACK_EXC set. A core reset in march element 4 with CONTROL fields set and a frame waiting, the registers read from the first cycle after the release, and a whole BIST run after it.
   * - ``gaps``
     - Input gaps, among them a 30-cycle gap before the beat that holds the IPv4 checksum of a frame whose bottom entry is popped (R2).
   * - ``exc_tc``
     - CONTROL read-back with every EXC_TC value beside the other fields, STACK_EXC included, and its reset value. Six batches with EXC_TC at 3, 6, 1, 7, 5 and 4, each with every exception outcome (non-MPLS, label range, TTL expired, miss, not IPv4 and a tunnel miss, whose tunnel entry carries class 2, a value EXC_TC never takes), tagged and untagged, beside swap, push and penultimate-hop pop frames, which keep their own class. EXC_TC written while a frame is held before its outcome can be decided (the frame takes the new value), and after its outcome is counted with the output stalled (it keeps the old one). Twelve writes under traffic, where a frame in flight may take either value and later ones the new. ``rst_n`` alone in mid-traffic with EXC_TC at 5 (CONTROL reads 0 in the first cycle after the release, and exceptions then leave with class 0), and ``s_axil_aresetn`` alone with EXC_TC at 6 (CONTROL reads as before, with a read in the first cycle after the release, and exceptions keep class 6). A BIST request, which leaves EXC_TC, and a CONTROL write that sets FWD_EN during BIST, which is ignored whole.

The ``exc_tc`` run fails on three wrong copies of the RTL that the other runs pass or partly pass: EXC_TC also cleared by ``s_axil_aresetn``, a tunnel miss that takes the tunnel entry's class, and swap and pop frames whose class is ORed with EXC_TC. These were made by hand and run once while the run was written. They are not kept in the repository.

The cases that close the ``errors``, ``resets`` and ``bist`` rows are those in which a register without reset, or a previous-beat register that is not loaded, would show if the argument that it does no harm were wrong (``runs/eco1_mutant_proofs.rst``).

``make bench-contexts6`` runs the workload on the RTL built with six header contexts, the bottom of the accepted range (review finding B2).

Wrong forms of STACK_EXC
------------------------

``make bench-bad`` runs the bench on six wrong forms of the STACK_EXC logic. Each is a patch of the RTL in ``tests/cases/`` (``stack_exc_*.patch``), applied to a copy of ``rtl/`` of its own. A case runs the twelve runs in the order of ``design.json`` and stops at its first failing run. The target passes only when every case ends in ``BENCH FAIL``, and a run that ends without a verdict fails it. The unpatched RTL must pass all twelve runs in the sign-off command's bench check. CI runs both. In the CI run of the first landing of revision 3.0 every case was caught.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - patch
     - wrong form
     - first failing run
   * - ``stack_exc_ignored``
     - the bit ignored, so stack errors are always dropped
     - ``errors``
   * - ``stack_exc_short_frames``
     - short frames sent to the exception port while the bit is set
     - ``errors``
   * - ``stack_exc_not_read_back``
     - bit 2 of CONTROL read as 0
     - ``errors``
   * - ``stack_exc_read_late``
     - the bit read one cycle late at the decision
     - ``errors``
   * - ``stack_exc_register_reset``
     - the bit cleared by ``s_axil_aresetn`` instead of ``rst_n``
     - ``resets``
   * - ``stack_exc_cleared_by_start``
     - the bit cleared by a BIST start
     - ``bist``

Assertions
----------

The bench asserts AXI4-Stream stability on the egress stream under back-pressure, the TKEEP rules, constant TDEST and traffic class within a frame, abort only on a closing beat after a core reset, no transfer taken while the core is in reset, and the AXI4-Lite response rules. The RTL asserts what the ports can't show, and the project's own check below judges the memory rules among these at the macro pins in every netlist too: no memory enable, functional or BIST, high at a clock edge while the SRAM wrapper is held in reset, since a core in reset is idle, at most one incoming-label bank enabled in a cycle and only for a chain's lookup or a table command, no SRAM access while BIST owns the macros, the BIST guard cycles around every change of ``BIST_EN``, frame FIFO writes never when full and reads never when empty, every context index within the last context, and egress stability.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over all runs and injects mutants into it. Both run in CI. The mutants are drawn from the text of each expression, so revision 3.0's RTL, which is release 2.1's, draws release 2.1's mutants. In the CI run of the first landing of revision 3.0 the bench caught 26 of 30, the bar, and the control mutants passed. The pending list held revision 2.0's score until then, and that row was removed. The four survivors change nothing at a port or in a register read, for the reasons below. The reasons were found by reading the RTL against the specification (``runs/mutants_2_0.rst``, ``runs/eco2_stack_exc.rst``) and were not proved by any tool.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - survivor
     - why no run shows it
   * - ``u_frame_fifo.read_enable`` never reset
     - The enable stays high through a core reset and falls within three cycles after the release. The extra read of address 0 is never taken by the realigner, whose in-flight flags the reset cleared. It shows only at the FIFO macro pins.
   * - ``frame_end_stored`` of context 9 never reset
     - The end flag and the end record are loaded under the same condition on the same edge, and the record is read only with the flag set.
   * - ``compare_pattern`` of incoming-label bank 0 never reset
     - It is loaded on every edge of the collar clock, on the same edge as ``compare_pending``, which alone lets the compare reach ``bist_fail``, so its reset value is never read.
   * - ``u_realigner.drop`` stuck at 0 in the enable of the previous-beat gate
     - The previous-beat register then skips its loads while a dropped frame is discarded. It reaches the output only for a pushed entry, from a frame's second output beat on, by which time the frame's own first beat has loaded it.

Revision 2.0 caught 25 of 30 on the same draw. Its proofs found ``compare_pattern`` equivalent and left ``u_mbist.element`` and ``u_lookup.next_row_c`` survivors, and in release 2.1's runs and revision 3.0's first landing the reverse held. Three attempts to catch one more survivor found none (``runs/mutants_2_0.rst``), and the score stood in the pending list. The proofs of those three mutants have come out differently between runs of one draw before, so revision 3.0's score, which stands at the bar, rests on them as much as on the bench. Every RTL change before the freeze has the mutant check run on it (Marabou-LSE design review, row R3-6). Revision 3.1's three data masks (realigner queue, egress skid, FIFO BIST compare registers) add expressions to the RTL; the mutant check ran on each step of them and on the frozen RTL, and caught 27 of 30 and 19 of 20 in control, with the survivors above but ``compare_pattern``, which the proofs found equivalent (Marabou-LSE design review, row R31-9).

A lost reset on a register behind a clock gate shows only where the register reaches a port, a register read or a memory enable, which is why the SRAM wrappers assert that their enables stay low through every reset. That assertion runs on the RTL only. The sign-off command mutates a synthesized model without assertions and lets no bench reach inside the design, a bind included, so a lost reset that shows only at the memory pins, such as the one on the frame FIFO's read enable, survives there. The project's own check of the memory-enable rules at the macro pins, below, catches such a mutant beside the bench, in the sign-off command's mutated model too, but the sign-off figure counts the bench alone. Registers without reset that are always written before they are read, and gate enables that only change power, change nothing that a port, a register or a memory pin can show, so their mutants survive for the same reason (Marabou-LSE design review, rows C2 and E6).

The project's own checks
------------------------

Scripts of the project cover what the sign-off command does not measure: a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, the share of flip-flops behind clock gates, standard-cell power on the idle, 25% and full-load runs with the idle and 25% shares, SRAM enables while idle and incoming-label bank enables against lookups, the memory-enable rules at the macro pins, clock skew and insertion delay, each tree's hand-off insertion within 0.1 ns of revision 3.0's at both corners, every clock leaf at seven sinks at most and every pin of the clock network, tree buffers and gate inputs included, within the 0.35 ns clock transition limit at the three corners in the functional and the scan shift mode, utilization, the floorplan rules on the placed and the final layout, and the hand-off views. Each check has a bad input on which it must fail, most of them kept under ``tests/cases``. The clock-tree check fails on a copy of the layout with a delay cell at the root of ``s_axil_aclk`` (``clock-tree-bad``), which breaks both the difference of the two trees and the hand-off insertion, on a copy with an eighth flop moved onto a clock leaf of seven (``clock-leaf-bad``), and on a copy whose widest clock net is driven by the kit's smallest buffer (``clock-transition-bad``). The transition part walks the clock network from both clock ports through buffers and clock gates, and fails unless the walk reaches every register and SRAM clock pin that timing finds, since the sign-off command judges transitions at those pins only. The insertion, hand-off and leaf parts run in the functional mode at the slow and fast corners, where the integration notes give the chip its insertion delays, and the transition part alone at the typical corner and in the scan shift mode. Revision 3.3's layout meets it at every pin, 0.214 ns worst at the slow corner (Marabou-LSE design review, row R33-5). ``make power-breakdown`` splits the power-shares figures by class of cell for the run records; it judges nothing, but fails on a cell that it cannot place in a class or a report that is missing. The power, IR-drop and clock-tree checks time and weigh the layout with parasitics extracted as sign-off extracts them (``flow/extraction.tcl``).

Every own run of the bench but the bad case below passes ``+period_ns`` from ``design.json``: the runs of the power, SRAM-enable and memory-pin checks, ``make bench-bad`` and ``make bench-contexts6``. Power scales with the clock, and a run that left the period out would give activity at the bench's default period. ``checks/vcd_window.py``, which cuts the power window from each run's activity, therefore measures the ``clk`` period of the activity (the median time between rising edges) and fails unless it is the constraints' period within 1%. ``make power-period-bad`` runs the idle run at the bench's default period, and the window must refuse it.

The memory-enable rules of the Marabou-LSE specification (section Memories) are judged at the pins of every SRAM macro by ``checks/sram_pin_rules.sv``, beside each of the bench's runs: no memory enable, functional or BIST, from the fifth rising edge of ``clk`` after ``rst_n`` falls through the fourth after it rises, or from the first edge at which both resets are low; none in the idle run's idle stretches, as the SRAM-enable check counts them; and at most one incoming-label bank enabled at an edge. A checker is bound to each of the two macro cells, which are the same instances in the RTL and in every netlist, so it sees the same pins in all of them. At every rising edge of a macro's clock pins it reports each enable that is high or unknown, and a judge, a second top beside the bench, applies the windows from the first core reset that it sees. The bench itself cannot hold the checker, since the sign-off command fails a bench that binds into the design.

``make sram-pin-rules`` runs every run of the bench on the RTL, the synthesized netlist and the final netlist of the layout judged. A run passes only when the simulator exits with 0, the bench's last word is ``BENCH PASS``, and the judge prints ``PIN RULES PASS`` and no ``PIN RULES FAIL``. The judge passes only with the checker bound to all fourteen macros, eight of them incoming-label banks, and with edges judged under every rule. A missing log, or one without these lines, fails. ``make sram-pin-rules-bad`` runs ``resets`` from a random two-state start on a copy of the RTL whose frame FIFO read enable is taken out of its reset branch, the lost reset of row C2 of the Marabou-LSE design review, and must fail in the core reset. CI runs both on the RTL. The record is in ``runs/sram_pin_rules.rst``.

A reset alone
-------------

Two checks hold the rule that each reset alone acts at clock edges (Marabou-LSE specification, section Resets), and each runs for both resets. ``make check-reset-reach`` reads the synthesized netlist with the kit's Liberty, holds ``test_mode`` and ``scan_en`` at 0 and ``s_axil_aresetn`` at 1, and finds every register whose asynchronous clear or set ``rst_n`` reaches through logic or through another register's clear. It fails on any other register, clock-gate enable or macro input whose data inputs follow ``rst_n`` or one of those registers. The first stage of a reset synchronizer that takes ``rst_n`` at its data input is exempt and listed by name. On revision 3.1's netlist it lists 317 such inputs, among them the stream port stages and the register stage, and on the present one none, with ``u_reset_core.stage1`` as the only exempt stage. ``make check-reset-reach-bad`` must fail on a copy of the netlist whose core reset flop is cleared from ``rst_n``. ``make check-register-reset-reach`` does the same for ``s_axil_aresetn`` with ``rst_n`` held at 1. On revision 3.2's netlist it lists 126 inputs, the core's configuration, table command and handshake registers among them, and on the present one none, with ``u_reset_axil.stage1`` as the only exempt stage. ``make check-register-reset-reach-bad`` must fail on a copy whose register stage reset flop is cleared from ``s_axil_aresetn``. All four run in CI.

``make reset-assertion`` times the other half on the final layout at the slow and fast corners. The core reset flop changes at a clock edge, and the registers that it clears change through their clear pins, whose arcs the timing graph normally leaves out. With those arcs enabled and the copies of the core stop in the port stages and the register stage held at their stopped values, every path from the flop through a clear pin must meet setup and hold at the data pins of the registers on the port and register-interface resets, at the enables of the clock gates that clock them, and at the enables of the table macros. Other registers outside the core reset, which have no reset and are written before they are read, and the frame FIFO, which holds nothing after a core reset, are reported with their worst slack and not judged. ``make reset-assertion-bad`` must fail with the core reset flop made 8 ns late (``tests/cases/reset_assertion_late.tcl``). ``make register-reset-assertion`` times every path from the register stage reset flop through a clear pin to every register and clock-gate enable outside that reset. The core's mask of the handshake is not held, so the paths meet timing even at the first ``clk`` edge after the stage is cleared. ``make register-reset-assertion-bad`` must fail with that flop made 8 ns late (``tests/cases/reset_assertion_register_late.tcl``).

Floorplan, spares and reset tree
--------------------------------

In CI the floorplan check (``make check-floorplan``) holds the floorplan and the placed design with its spares to the floorplan and scan targets: the starting utilization on the frozen 2:1 outline within 52% plus or minus 2 points, macros inside the die, never turned by 90 degrees, apart from each other and with no cell in their halos, the stream pins on the south edge (ingress west, egress east) and the other pins on the west edge, every pin at release 1.1's place and layer (``flow/pin_places.txt``), signals on Metal1 to Metal5 only, and eight scan chains balanced to within one flop. It also judges the spare cells and the core reset tree. Every spare group must be whole and correctly named, with its inputs tied and no tie cell on more than eight pins, and every standard cell must lie within 250 um of the centre of a group. The root of the core reset tree must be the test-mode mux behind ``u_reset_core_delay.stage2``, found by tracing the synchronizer's output through buffers and inverters. Every core reset load must lie within twelve cells of the synchronizer, and no net of the core reset tree may drive more than eight pins. ``make check-floorplan-bad`` must fail on a floorplan with a turned bank, a stream pin moved to the west edge and a utilization far from the target, and on eight damaged copies of the placed design, one for each rule of the spares and the reset tree.

The check judges the reach of the spare groups on any layout. The clock tree and the repairs after it place cells after the spare groups, so ``make check-floorplan-final`` runs the check on the final DEF as well, and ``make check-floorplan-final-bad`` must fail on a copy of the final DEF without the spare group whose cells then lie farthest from another group. ``make signoff`` runs both. The spare stage covers every 20 um bin of the rows, weighted by one plus the cells in it, at 225 um, so that cells placed later stay within 250 um (Marabou-LSE specification, section Spare cells). The first routed layouts at 7.14 ns, of commits ``c45cb42`` and ``f33c681``, took 53 groups.

The core reset root was not always judged this way. At 7.14 ns repair put an inverter pair on the synchronizer's scan-out branch. The check then traced the tree through buffers alone and took as its root the cell behind the synchronizer with the most loads, whatever its kind, so with the mux cut (the damaged copy ``reset:root``) it found the first inverter of that pair, with one load, and passed. It now traces through inverters too and requires the mux, and ``reset:root`` is rejected again.

The spare flops are in no scan chain and behind no clock gate. The floorplan check fails if one is on a chain, the scan-shift check counts them apart from the chained flops, and the gating check of the final netlist (``gating-final``) counts them as ungated flops, with no exception. Revision 3.0 uses no spare cell. A later metal-only ECO that puts spares to use would list them for the scan, floorplan and gating checks, which take the list through ``SPARES_USED``: a listed flop is a design flop, which must be on a chain, counts in the chain balance and is judged behind its gate, and listed gates leave the tie rule. Every other spare is held to every rule. The list itself is checked, and each name must be a spare that drives the net given. With a list, ``scan-chains-unlisted`` and ``gating-unlisted`` join the own checks and must fail on a copy of it without the used flop.

Timing by path class
--------------------

``make timing-classes`` reports the worst setup and hold slack at the slow and fast corners of each path class: single-port and two-port reads, the inputs of both kinds of macro, the lookup decode, ``s_axis_tvalid``, ``m_axis_tready``, the other stream inputs, the stream outputs, the register interface inputs and outputs, the paths between the two clocks and the core reset. It also reports the lead of each single-port macro's clock over the mean clock arrival at its capture registers, which the clock script sets to about 0.7 ns (Marabou-LSE design review, row R3-3). The report serves the run records and judges nothing, and the sign-off command judges the slack. With ``CLASSES_DB`` naming a stage's database it reads that stage with wires estimated from placement, and without it the final layout with its extracted parasitics.

Extra DRC rules
---------------

The kit's extra DRC rules took more than three hours on one core over the whole die, so ``make drc-extra-windows`` runs them outside CI in overlapping windows, side by side, on the GDS that the sign-off run of those rules prepared. The die is covered by 32 windows (eight columns by four rows, with a 30 um halo), and further windows frame every spare group, the reset trunks, the clock branch of each single-port macro from the tree buffer that its clock buffer joins, and the egress under the ``m_axis`` pins with the wide gap of the FIFO row. ``make drc-extra-windows-2`` adds windows over what changed against an earlier release's final DEF. Each window is clipped with its halo, flattened and checked alone. A marker counts only where its centre lies in the window's own area, so the halo gives every rule its context and no marker counts twice. Markers inside the SRAM macros are listed apart and not counted, and a window on which the deck does not finish fails the check. Rules whose context reaches beyond the halo are seen only in part. ``make drc-extra-windows-bad`` adds a Metal1 island of 0.04 um2, under the 0.09 um2 minimum area, in window w0_1 and must report it.

Earlier releases
----------------

Revision 2.0 and release 2.1 are rebuilt and judged from commit ``4f3308f`` by ``make release-2``, and releases 1.0 and 1.1 from commit ``94101dc`` by ``make release-1``. Each target checks its commit out in a git worktree under the build folder, writes the limits files that the commit holds into a lock folder beside the worktree, and runs that commit's own ``make signoff``, so every release is judged by its own bench, checks and limits. The releases and their verdicts are listed in the Marabou-LSE releases document.
