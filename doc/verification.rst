Marabou-LSE verification
========================

The block is verified by one self-checking top-level testbench, written from the Marabou-LSE interface document and not from the RTL. A reference model of the frame rewrite and the tables, also written from that document, predicts every output frame, its egress port and traffic class, every counter and the number of incoming-label table reads. The same bench runs on the RTL, on the synthesized netlist and on the final netlist, and its workload runs give the activity for power.

Testbench
---------

The bench drives ``clk`` at the period given by ``+period_ns`` and ``s_axil_aclk`` at half that rate, rising on every other ``clk`` rising edge. It loads the tables over AXI4-Lite before it sets CONTROL.FWD_EN, sends frames, and compares every output frame in order, byte for byte with TKEEP, TDEST and TUSER. A frame that the model drops must not appear. At the end of each run the bench waits for STATUS.BUSY to clear, reads all twelve counters and compares them with the model. A watchdog fails a run that hangs. A run passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - ``workload``
     - Full load: back-to-back 64-byte frames with three-label stacks (pop, pop, swap and push), labels spread over all eight banks. Prints ``FIGURE frame_cycles`` over a steady window of 520 frames and fails above 4.00.
   * - ``latency``
     - Isolated three-label frames without bank conflict. Prints ``FIGURE latency_cycles``, the worst from the edge at which beat 0 enters to the edge at which beat 0 leaves, and fails above 20.
   * - ``idle``
     - Long idle stretches in which the clock gates close, then single frames, and a frame offered in the first cycle ``s_axis_tready`` rises (review finding O1).
   * - ``load25``
     - One workload frame every 16 cycles, for the 25% power figure.
   * - ``functional``
     - Swap, pop with re-lookup, swap and push, penultimate-hop pop with S at 0 and 1 (IPv4 TTL and checksum, with checksums near 0x0000 and 0xFFFF), uniform and pipe models, untagged and tagged frames, stacks of one to six entries, lengths to 5,000 bytes (longer than the frame FIFO).
   * - ``errors``
     - Miss (entry and tunnel entry), TTL expiry, labels of 4,096 and above, non-MPLS frames, not IPv4 after a pop of the bottom entry, short frames, and stack errors, in both TTL models.
   * - ``backpressure``
     - Full load with random one-cycle ``m_axis_tready`` drops (O2), then long stalls.
   * - ``tables``
     - Table reads and writes during full and 25% load, issued at successive ``clk`` cycles so that both phases of ``s_axil_aclk`` occur (O3); tunnel entries in use rewritten while traffic reads them (L5); entries changed in use, with frames after the write's response checked against the new entry.
   * - ``resets``
     - Each reset alone in mid-frame on both streams and at a frame boundary (L2, L4), after odd and even numbers of register accesses and during an access (R1), with the abort beat checked (R4), an access in the first cycle after each release, and a beat in the first cycle ``s_axis_tready`` rises.
   * - ``bist``
     - BIST requested during traffic (L1): the start waits for the drain, FWD_EN is cleared and held (R3), nothing leaves while it runs, the result is clean, and traffic resumes after the tables are reloaded.
   * - ``gaps``
     - Input gaps, among them a 30-cycle gap before the beat that holds the IPv4 checksum of a frame whose bottom entry is popped (R2).

Release 1.1 adds a twelfth run. Its bench is the release 1.0 bench with the patch in ``eco/``, and the model gains CONTROL.EXC_TC. With EXC_TC at 0 the eleven runs above print exactly what they print for release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - ``exc_tc``
     - CONTROL read-back with every EXC_TC value beside the other fields, and its reset value. Six batches with EXC_TC at 3, 6, 1, 7, 5 and 4, each with every exception outcome (non-MPLS, label range, TTL expired, miss, not IPv4 and a tunnel miss, whose tunnel entry carries class 2, a value EXC_TC never takes), tagged and untagged, beside swap, push and penultimate-hop pop frames, which keep their own class. EXC_TC written while a frame is held before its outcome can be decided (the frame takes the new value), and after its outcome is counted with the output stalled (it keeps the old one). Twelve writes under traffic, where a frame in flight may take either value and later ones the new. ``rst_n`` alone in mid-traffic with EXC_TC at 5 (CONTROL reads 0 in the first cycle after the release, and exceptions then leave with class 0), and ``s_axil_aresetn`` alone with EXC_TC at 6 (CONTROL reads as before, with a read in the first cycle after the release, and exceptions keep class 6). A BIST request, which leaves EXC_TC, and a CONTROL write that sets FWD_EN during BIST, which is ignored whole.

The ``exc_tc`` run fails on three wrong copies of the patched RTL that the other runs pass or partly pass: EXC_TC also cleared by ``s_axil_aresetn``, a tunnel miss that takes the tunnel entry's class, and swap and pop frames whose class is ORed with EXC_TC. These were made by hand and run once while the bench was written. They are not kept in the repository.

Release 1.1's bench also adds cases to three runs. These are the cases in which a register without reset, or a previous-beat register that is not loaded, would show if the argument that it does no harm were wrong (``runs/eco1_mutant_proofs.rst``).

- ``bist``: a core reset in march element 4 with CONTROL fields set and a frame waiting, the registers read from the first cycle after the release, and a whole BIST run after it.
- ``resets``: a core reset between the decode of a pop and the lookup of the next label, with a pop chain offered from the first cycle after the release. It also has a core reset while the frame FIFO is read, and one while context 9 holds the end record of its frame, each followed by frames that shift their data.
- ``errors``: dropped frames followed with no gap by push and penultimate-hop pop frames, behind a stalled or slow output.

``make bench-contexts6`` runs the workload on the RTL built with six header contexts, the bottom of the accepted range (review finding B2).

Assertions
----------

The bench asserts AXI4-Stream stability on the egress stream under back-pressure, the TKEEP rules, constant TDEST and traffic class within a frame, abort only on a closing beat after a core reset, no transfer taken while the core is in reset, and the AXI4-Lite response rules. The RTL asserts what the ports can't show, and the project's own check below judges the memory rules among these at the macro pins in every netlist too: no memory enable, functional or BIST, high at a clock edge while the SRAM wrapper is held in reset, since a core in reset is idle, at most one incoming-label bank enabled in a cycle and only for a chain's lookup or a table command, no SRAM access while BIST owns the macros, the BIST guard cycles around every change of ``BIST_EN``, frame FIFO writes never when full and reads never when empty, and egress stability.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over all runs and injects mutants into it. Both run in CI. A surviving mutant gets a better test. A lost reset on a register behind a clock gate shows only where the register reaches a port, a register read or a memory enable, which is why the SRAM wrappers assert that their enables stay low through every reset. That assertion runs on the RTL only. The sign-off command mutates a synthesized model without assertions and lets no bench reach inside the design, a bind included, so the lost reset of the frame FIFO's read enable, which holds the FIFO macros enabled through a core reset and shows at no port, survives there. The project's own check of the memory-enable rules at the macro pins, below, catches it beside the bench, in the sign-off command's mutated model too, but the sign-off figure counts the bench alone. The other survivors change nothing that a port, a register or a memory pin can show: registers without reset that are always written before they are read, and gate enables that only change power. The design review lists them under C2. On release 1.1's patched RTL the sign-off command draws another set, in which two further registers without reset, one in the BIST controller and one in the lookup unit, survive for the same reason and leave the score at 25 of 30, below the bar. The cases above, added for the five survivors, catch none of them, and the sign-off command's proofs of them end at a CPU limit that its ``patience`` setting does not raise (see the pending list).

The project's own checks
------------------------

Scripts of the project cover what the sign-off command does not measure: a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, the share of flip-flops behind clock gates, standard-cell power on the idle, 25% and full-load runs with the idle and 25% shares, SRAM enables while idle and incoming-label bank enables against lookups, the memory-enable rules at the macro pins, clock skew and insertion delay, utilization, and the hand-off views. Each was seen to fail once on a bad input kept under ``tests/cases``. The power, IR-drop and clock-tree checks time and weigh the layout with parasitics extracted as sign-off extracts them (``flow/extraction.tcl``).

The memory-enable rules of the Marabou-LSE specification (section Memories) are judged at the pins of every SRAM macro by ``checks/sram_pin_rules.sv``, beside each of the bench's runs: no memory enable, functional or BIST, from the first rising edge of ``clk`` after ``rst_n`` falls through the second after it rises; none in the idle run's idle stretches, as the SRAM-enable check counts them; and at most one incoming-label bank enabled at an edge. A checker bound to each of the two macro cells reports the enables, and a judge beside the bench applies the windows. The bench itself cannot hold the checker, since the sign-off command fails a bench that binds into the design. ``make sram-pin-rules`` runs every run of the bench on the RTL, the synthesized netlist and the final netlist of each release (for release 1.1, the ECO's netlist), and fails unless every run ends with ``BENCH PASS`` and the judge's ``PIN RULES PASS``, which needs the checker bound to all fourteen macros and edges judged under every rule. ``make sram-pin-rules-bad`` runs ``resets`` on a copy of the RTL whose frame FIFO read enable has no reset, from a random two-state start, and must fail in the core reset. CI runs both on the RTL of both releases. The record is in ``runs/sram_pin_rules.rst``.
