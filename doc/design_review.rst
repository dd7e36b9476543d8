Marabou-LSE design review
=========================

Before design work began, the plan of Marabou-LSE was reviewed by engineers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case. The plan was then fixed. Rows O, L and B come from that review (ordinary operation, limits and mode changes, budgets), and rows R from a second review of the fixed plan, done the same way. Rows C come from the review of later changes, rows D from a reading of release 1.0 before its first ECO, and rows E from the review of that ECO's plan (release 1.1, exception traffic class). Rows V come from the review of revision 2.0's plan and its first layouts, rows R21 from the review of release 2.1's plan, rows R3 from the review of revision 3.0's plan (the 140 MHz grade), and rows R31 from the review of revision 3.1's plan (power recovery). The table keeps the result. The last column names testbench runs, except where it names a sign-off or flow step.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1, L3
     - The ingress root gate is closed after two idle cycles and its enable is a registered busy. The first beat after idle, the first AW or AR address after idle, and the first beat after each reset are clocked into a stage whose clock is still off, so they are lost and the next beat is taken as the frame head.
     - serious
     - Input stages of both streams and of the register interface are ungated or gated by their own valid. Busy is derived from them.
     - idle and load25 runs, and the resets run with a beat in the first cycle of ``s_axis_tready`` after each reset, on RTL and on the netlist with real clock gates
   * - O2
     - With ``m_axis_tready`` registered, a one-cycle drop by the queue manager is seen a cycle late. The output register has already been loaded over the stalled beat, and three or four more beats are in flight behind it.
     - serious
     - ``m_axis_tready`` holds the output register directly, and a skid buffer of at least four beats lets the stall to the realigner and FIFO read be registered.
     - backpressure run (random one-cycle drops, every beat checked), and the workload run with ready held high for the rate
   * - O3
     - A request held for one ``s_axil_aclk`` cycle lasts two ``clk`` cycles and can be taken twice, and a one-cycle result on ``clk`` can fall between two register-clock edges and be missed, so table reads hang.
     - serious
     - Every transfer between the domains is a toggle handshake, taken exactly once whatever the phase.
     - tables run, with the issue time stepped by one ``clk`` cycle so both phases occur, during load25 and full-load traffic
   * - L1
     - BIST started during traffic moves every macro to its BIST pins in the middle of accesses. Beats and lookups are lost, and frames keep flowing through tables that the March patterns overwrite.
     - serious
     - A start is taken only when the block has drained, the input takes no new frame during the run, the tables are reloaded afterwards, and the memory enables are low for a cycle on each side of a change of the BIST enable.
     - bist run (start in mid-workload, no corrupted frame leaves, an assertion on the guard cycles)
   * - L2
     - ``rst_n`` falls in the middle of an output frame and of an input frame. The queue manager sees valid drop without TLAST and joins the next frame to the cut one, and after release the parser's held beat is parsed as a frame head.
     - serious
     - The stream port stages are reset only when both resets are asserted. In a core reset alone the output frame is closed with an aborted TLAST beat, and the rest of the cut input frame is discarded after release.
     - resets run (core reset in mid-frame on each stream and at a frame boundary, and a beat in the first cycle after release)
   * - L4
     - ``s_axil_aresetn`` alone resets the configuration, so later frames go to the default exception port and TTL mode, and a table write that meets the reset edge leaves a torn entry.
     - serious
     - Configuration, counters and table staging are on ``clk`` and reset by ``rst_n`` only. ``s_axil_aresetn`` resets only the protocol stage.
     - resets run (register reset in mid-workload and during a table write, entry read back whole, an access in the first cycle after release)
   * - L5
     - At full load the free lookup slot is the one in which a finishing chain reads the tunnel table, so a tunnel-table access in that slot meets the chain on the same single-port bank.
     - serious
     - A tunnel-table access that takes free slot s uses its tunnel bank at s+3, when no chain can read it.
     - tables run at full load, with tunnel-table writes to entries in use, pushed labels checked and entries read back
   * - B1
     - With a separate channel for each bank, a column of four banks stacks higher than the core once the south band and the FIFO row are added.
     - serious
     - Banks in facing pairs that share a channel, the pairs back to back, the south band sized from its logic, and the outline sized with scan flops.
     - floorplan check in CI on the first synthesized netlist
   * - B2
     - A context costs 550 to 700 cells, so the accepted range of 6 to 12 spans about 4,000 cells, and setting the parameter by cell count could pad the design or leave it at six.
     - minor
     - None. The requirement sets the parameter within its range at the first synthesis, and six contexts are shown to cover the residency at full rate.
     - synthesis report, and the workload run at the chosen value and at six (``make bench-contexts6``)
   * - B3
     - The SRAM read-capture budget left out the setup of the scan flop and the derate on unshared clock paths, so far less than the stated margin remains.
     - minor
     - Budget restated. The capture flop is placed within tens of um of its pin, with no logic in front, on a clock branch shared with the macro.
     - ``signoff run`` timing, setup in ``func`` at the slow corner on paths from the SRAM outputs
   * - B4
     - The macros need close to 1 ns of hold on address, data and mask pins at the slow corner, so repair would add hundreds to thousands of delay cells in the channels.
     - minor
     - Masks tied high, each net delayed before it fans out, and the hold cells counted in the size and the channel area.
     - ``signoff run`` timing, hold at both corners, and the cell count of the synthesis report
   * - B5
     - Two clock pins give two trees whose insertion delays can differ by 1 to 2 ns, which costs hold cells on every crossing bit and setup in the other direction.
     - minor
     - The two trees are balanced against each other, and the integration notes state the allowed difference at the pins.
     - ``signoff run`` timing, clock latency of both clocks and hold on the crossing paths at both corners
   * - R1
     - One domain is reset alone after an odd number of accesses. The toggle copy on the core side returns to 0 while the protocol stage keeps 1, which gives a phantom repeated access, or a lost request and a hang.
     - serious
     - Toggles and their last-seen copies on both sides are held at zero while either reset is asserted. An access taken when the core reset begins is answered with SLVERR, and a result cut by ``s_axil_aresetn`` is discarded.
     - resets run (each reset alone after an odd and an even number of accesses, and during an access)
   * - R2
     - A gap in the input lets the lookups start on label 1 while the beat with the IPv4 checksum has not arrived, so the rewrite uses header bytes that are not there yet.
     - serious
     - The first lookup waits for the first three beats of the frame, or its TLAST.
     - gaps run
   * - R3
     - After power-up and after BIST, frames are forwarded from tables that software has not loaded.
     - serious
     - A forwarding enable bit in CONTROL, cleared by ``rst_n`` and by a BIST start, stalls the input while it is 0.
     - bist and resets runs (frames offered before the bit is set are held and none leaves)
   * - R4
     - The abort flag appears only at the end of a cut frame, which contradicts a sideband constant within the frame, so a queue manager that samples the sideband on the first beat accepts a truncated frame.
     - serious
     - Abort is valid only on the TLAST beat. ``m_axis_tdest`` and ``m_axis_tuser[2:0]`` are constant within a frame.
     - resets run, which checks abort on the closing beat
   * - R5
     - The skew allowed between the two clock pins is missing from the timing constraints, so the inter-clock paths are signed off against edges that the chip does not deliver.
     - minor for the block, serious at the chip
     - The pin-to-pin allowance is added to the setup and hold uncertainty between the clocks in both directions and stated in the integration notes.
     - ``signoff run`` timing in ``func`` at both corners, inter-clock paths
   * - C1
     - A change after the reviews, reviewed the same way. From a random power-up state a reset synchronizer's output can already be low, so the reset brings no edge, and registers behind a gate whose enable came up low never take their reset. The memory BIST enables then came up high after reset in one of three random starts of the RTL.
     - serious
     - The test enable of every clock gate also follows the reset of the registers below it, so their clock runs while they are held in reset. The stream port stages' gates follow only the reset that both resets assert. This fix was later withdrawn, see C3.
     - all runs from three random starts in the simulator, and gate-level simulation from random starts in ``signoff run``
   * - C2
     - Mutant survivors. Once the gates no longer open for a reset, a register that loses its reset keeps its value through a core reset, because its gated clock stops. The frame FIFO's read enable, high when a core reset cuts traffic, then holds ``B_MEN`` of the four FIFO macros high for the whole reset, and no port, register or frame shows it. Four other survivors change no port, register read or memory pin in any run: the end record of context 9 and the compare pattern of a BIST collar without reset are always written before they are read, the lookup unit's gate held open only clocks registers that keep their values while it is idle, and the realigner's previous-beat register skips the loads of dropped frames, which the first beat of the next frame never reads.
     - minor (power, and a gap in the testbench)
     - No change to the logic. Each SRAM wrapper asserts that no memory enable, functional or BIST, is high at a clock edge while the wrapper is held in reset, and that assertion fires on the FIFO case in the resets run on the RTL. The mutant still survives in sign-off, which mutates a synthesized model of the RTL that carries no assertions, and which lets no bench reach inside the design. A checker bound to the macros from the bench caught it there and was refused for that reason. The FIFO case and the other three survivors of the set stand, within the sign-off bar.
     - every run on the RTL, and the resets run in particular (the FIFO case was caught there). Sign-off's ``mutants`` check
   * - C3
     - The fix of C1 holds every clock gate open while its registers are in reset. In silicon an asynchronous reset acts on its level, so a register behind a closed gate takes its reset whatever the synchronizer's output was at power-up. The case of C1 is one of the simulator's edge-triggered flop model, and the open gates kept the gated clocks running through every reset for no function.
     - minor (power)
     - The reset term is removed from every test enable, which is ``scan_en`` alone again. The testbench starts each reset from its released level until every synchronizer output has risen, so that the reset's fall is an edge in simulation as well. This is an RTL change after the freeze, and the whole flow and sign-off were run again on it.
     - all eleven runs from three random starts in Verilator and four of them in the simulator, the four-state reset check on the routed netlist, and gate-level simulation in ``signoff run``
   * - C4
     - IR at full-load power. The table of targets and results gives sign-off's IR figure as the drop at full-load power, but its ``ir`` check analyzes the average power of the whole workload run, 34.5 mW at the typical corner, which includes the table loading through the register interface. From the first input beat the run draws 54.4 mW, so the drop at full load, and at the 1.25 times full load that the limit names, had not been computed.
     - minor (the figure, not the grid)
     - An own check analyzes the routed grid from the five TopMetal2 taps per rail on the full-load window's activity, at the slow and the typical corner, once at that power and once with every instance at 1.25 times its power, and fails above 2% of the supply. The worst figure is 6.92 mV (0.58%) on VSS. The integration notes state which power each IR figure used.
     - own checks ``ir-full-load`` and ``ir-full-load-bad`` (a grid whose TopMetal2 straps reach TopMetal1 only near the west edge, and an emptied tap list)
   * - C5
     - The two clock trees after routing. The buffer chain at the root of ``s_axil_aclk`` is sized at the clock tree on placement estimates. The routed ``clk`` tree comes out faster than those said, and the ``s_axil_aclk`` registers arrived 0.222 ns after the ``clk`` registers at the slow corner with sign-off's parasitics, against the 0.15 ns allowed between the pins.
     - minor for the block, serious at the chip
     - The ECO stage measures both trees' mean arrivals on the routed database at both corners and takes buffers out of the chain, or adds them, to minimize the worse corner's gap, then routes the change. It extracts with the technology LEF's cut resistances, as sign-off does. Each attempt is in the run records under clock balance.
     - own check ``clock-tree`` at both corners, on the parasitics that it extracts from the routed database (sign-off's, until row D2 changed that), and ``clock-tree-bad``. Sign-off's ``clocks`` check
   * - C6
     - The outline moves with synthesis. The floorplan script derived the die from the netlist's cell area on every run, so a later RTL or synthesis change would move the area that chip integration reserves.
     - minor for the block, serious at the chip
     - The die and core are fixed in the floorplan script at the frozen 3141.12 x 1570.56 um. The derivation stays in the specification, and the floorplan check fails when the die differs or the starting utilization on it leaves 52% plus or minus 2 points.
     - ``make check-floorplan`` and ``check-floorplan-bad`` in CI, and sign-off's die-area goal
   * - D1
     - The README said that a tag ``v1.0`` marks release 1.0, and the repository holds no tag, so a reader who looks for the release by that name finds nothing.
     - minor
     - Each release is named by its commit, now in the Marabou-LSE releases document. A tag is cited only where the repository has one.
     - the releases document, sections Release 1.0 and Release 1.1
   * - D2
     - The ECO stage of the flow read the last sign-off run's parasitics when their files were newer than the routed database, and extracted its own otherwise. ``make final`` after a sign-off run could then build another layout than a clean build. The own checks chose their parasitics by file date in the same way.
     - serious
     - The ECO stage always extracts its own parasitics, the path that a clean build took, and a clean rebuild gives release 1.0's final DEF and database byte for byte. Each own check extracts the parasitics of the database that it judges, named by path. This is the only change to release 1.0's flow scripts.
     - a clean ``make final`` compared byte for byte with release 1.0's DEF and database, and the own checks on both layouts in one ``make signoff``
   * - D3
     - The release runs recorded ``lock`` as having nothing to judge, because their checkout had no locked limits beside it.
     - minor
     - The release runs are made from a checkout that has the locked limits beside it, as CI has, so that ``lock`` is judged. The run records say so.
     - the release runs of 1.0 and 1.1 in the run records
   * - D4
     - The core reset reaches the ingress registers from ``u_reset_core.stage2`` through about 25 buffers in series, most of them the smallest size, which the repair steps built: 5.3 ns of the 8.51 ns period at the slow corner, with recovery slack +2.45 ns. It is met, but it is not a planned reset tree.
     - minor
     - None in release 1.0 or in the ECO, which leaves the tree as it is. It stays an open point for a later layout, which should build the core reset as a tree of its own before repair.
     - sign-off ``slack`` (recovery and removal) on both releases
   * - D5
     - Reads of the twelve-entry context arrays by a 4-bit index (lookup, output and fetch index) can pass the end by synthesis's own account, which gives X in simulation and any value in the netlist.
     - minor
     - The three ring pointers of the context store and the realigner's fetch index reset to 0 and only ever step by one, wrapping to 0 at ``HEADER_CONTEXTS - 1``, so none can reach twelve in functional operation. Release 1.1 adds an assertion that fires when any of the four is twelve or more.
     - every run of the release 1.1 bench on the RTL, in which the assertion never fired
   * - D7
     - The hand-off views were extracted with the platform's via resistances, a tenth of the technology LEF's, and with nominal capacitance at both corners, while sign-off uses the LEF's cut resistances and scales capacitance by corner. Against models built on sign-off's parasitics, the first committed models of release 1.0 gave clock-to-output up to 0.32 ns early and input hold up to 0.16 ns short at the slow corner, so a chip that closed on them with less margin could fail.
     - serious (the views), none inside the block
     - Fixed. The hand-off SPEF of both releases is extracted from the final DEF as sign-off extracts it (``flow/extraction.tcl``): the LEF's cut resistances and capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner. The layout tool's own extraction with the same settings still left models up to 53 ps off, so OpenROAD extracts. The own power, IR-drop and clock-tree checks use the same extraction. The committed Liberty of both releases was written again; the layouts, LEFs and the flow's own timing did not change.
     - ``make compare-views-signoff`` and ``make eco-compare-views-signoff`` in every whole sign-off run: every arc of both corners within 20 ps of models built on sign-off's parasitics (``runs/view_parasitics.rst``)
   * - E1
     - The ECO configuration includes the common settings, whose ``design`` named release 1.0's RTL and testbench, and an included file cannot be overridden. The ECO run would then simulate 1.0's bench on 1.0's RTL, and ``rtl`` would compare the ECO netlist with 1.0's RTL and fail.
     - serious
     - ``design`` moved out of the common settings into each configuration. The ECO's design description names the patched copy, which make builds before any sign-off run, in CI too.
     - ``signoff run`` of the ECO configuration: bench, coverage, mutants and gate simulation on the patched RTL, ``rtl`` and ``equiv`` against it
   * - E2
     - A configuration of another name has no locked limits of its name, so ``lock`` judges nothing for it and ``record`` has no rows for it. Naming it ``marabou_lse`` instead would share, and empty, release 1.0's sign-off folder.
     - serious
     - The locked limits hold ``marabou_lse_eco1.limits.toml``, the same limits as the block. The ECO configuration is named ``marabou_lse_eco1`` and includes it. Its figures were recorded once with ``--record`` before the whole run.
     - ``lock`` with both limits files judged, and ``record`` of the ECO in the whole run
   * - E3
     - The 8,323 flops stand in eight chains of 1,040 or 1,041. Three new flops in one chain would make it 1,043, and the chains would differ by more than one.
     - serious
     - One new flop goes into each of three 1,040-flop chains, right after a ``clk`` flop, and the ECO writes its own stitching order.
     - own check ``scan-shift`` on the ECO layout, every chain
   * - E4
     - The listed tests pass a patch that resets EXC_TC with the register-interface reset too, one that takes the tunnel entry's class on a tunnel miss, and one that changes forwarded frames, because no run has ``s_axil_aresetn`` alone, a tunnel miss or forwarded frames with EXC_TC set.
     - serious
     - The ``exc_tc`` run has ``s_axil_aresetn`` alone with EXC_TC set, which must survive, with an access in the first cycle after it, a tunnel miss, and swap, push and penultimate-hop pop frames in the same run as a non-zero EXC_TC.
     - the ``exc_tc`` run on the patched RTL, its netlist and the ECO netlist, and mutants on the patched RTL
   * - E5
     - The own checks chose their parasitics by file date, as the release 1.0 ECO stage did, so the ECO's power and IR checks could read release 1.0's parasitics when 1.0's sign-off ended after the ECO database was written.
     - minor
     - Each check extracts the parasitics of its own layout's database, named by path (see D2).
     - own power and IR checks on both layouts in one ``make signoff``
   * - E6
     - The patched RTL gives the sign-off command another mutant draw. Two further registers without reset survive there, ``u_mbist.element`` and ``u_lookup.next_row_c``, beside release 1.0's three survivors, so release 1.1 catches 25 of 30 mutants against 85% and cannot pass its release run. Release 1.0's proofs settled both registers in under 5 s, while release 1.1's proofs of all five survivors are cut by their CPU limit.
     - serious (sign-off of release 1.1), none in function
     - No design change, because the design and the draw stay as they are. The ``bist``, ``resets`` and ``errors`` runs of release 1.1 gained the case on which each survivor's argument rests, and ``patience = 10`` was set for the proofs. Neither settled a survivor: the new cases catch none, and the proofs keep their CPU limit. The item stays open in the pending list.
     - mutants on the patched RTL with the new cases (``runs/eco1_mutant_proofs.rst``), and the ``bist``, ``resets`` and ``errors`` runs of release 1.1 with each survivor made by hand
   * - E7
     - No netlist run judged the specification's rules at the memory pins. Only RTL assertions in the SRAM wrappers and the lookup unit saw them, and assertions are in neither the netlists nor the sign-off command's mutated model. Survivor 2 of release 1.1 (the frame FIFO's read enable without reset) keeps the FIFO macros enabled through a core reset and three cycles after it, which the rules forbid, and passed every run.
     - serious (verification), none in the design
     - A checker bound to the two macro cells and a judge beside the bench (``checks/sram_pin_rules.sv``) judge the three rules at every macro's pins in every run of the bench, on the RTL, the synthesized netlist and the final netlist of both releases, and the specification states the windows. The checker could not go into release 1.1's bench, because the sign-off command fails a bench that binds into the design, so the mutant figure stays 25 of 30 and the pending row stays. Release 1.0's bench, frozen with its figures, is unchanged like release 1.1's; the check runs beside both.
     - ``make sram-pin-rules`` in both releases' own checks and, on the RTL, in CI; ``make sram-pin-rules-bad`` (survivor 2 made by hand, caught in ``resets``); survivor 2 of the sign-off command's own mutated model caught in ``resets`` and ``exc_tc`` (``runs/sram_pin_rules.rst``)
   * - D6
     - The interface document said that a frame is counted in its outcome counter when its outcome is decided. The block counts it when its first beat is taken for output, which can be much later under back-pressure. A bench that reads the MISS counter to learn whether a frame's outcome, and with it EXC_PORT and EXC_TC, is already fixed then reads 0 for a frame that was decided long before and expects the new value of a CONTROL write that the frame never sees.
     - minor (the document)
     - The document now gives the moment the block counts, as release 1.0 already behaved. No logic change.
     - the ``exc_tc`` run uses the counter only for a frame at the head of the output, where both moments agree

Revision 2.0
------------

The plan of revision 2.0 was reviewed the same way, with only the requirements, the architecture and the plan as input. Rows V1 to V4 come from that review. Rows V5 and V6 are faults of the plan that were found and fixed when the design was settled, and rows V7 and V8 faults of the first layouts of revision 2.0.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The plan put one release flop for each region behind the synchronizer, all with the same data, clear and clock. Synthesis merges identical registers, so the netlist would hold one flop for six regions. Kept apart, each flop adds a lost-reset mutant of its own, which shows only when ``rst_n`` falls in the cycle before a table write reaches that region's bank, so up to six survivors would stand that no short run reaches. The flops would also move the first accepted transfer and the memory-enable window by one cycle, with no timing need for it.
     - serious
     - No release flops and no extra cycle. The core reset stays the one synchronized net of the RTL, and the flow lays it out as a planned trunk to each region and local trees below it, before placement repair.
     - the run record of the reset tree (``runs/reset_tree.rst``), with recovery at the slow corner, removal at the fast corner, cell depth and arrival spread before and after, the floorplan check's reset depth in CI, and sign-off's ``mutants`` on revision 2.0
   * - V2
     - About 80 spare flops with their clock pins tied low join the 8,323 flops and sit behind no gate, so the gated share falls. With the plan's figures it goes from 99.7% (8,298 of 8,323) to about 98.7%, still well above 90%, but the plan did not give the figure.
     - minor
     - The specification states that the spares lower the share, and the gating check counts them as ungated flops, with no exception.
     - own check ``gating-final`` on the layout of revision 2.0
   * - V3
     - The plan counted fifteen cells in a spare group that lists sixteen. Its fourteen logic cells have 33 inputs, and the two tie cells first listed would carry at least 17 pins on one, more than twice the fanout limit of eight. The restated group of eighteen cells is still one tie cell short, because 31 inputs tied low and two tied high need four tie-low cells and one tie-high cell when none drives more than eight pins.
     - minor
     - Nineteen cells a group: the fourteen logic cells, four ``sg13g2_tielo`` on 8, 8, 8 and 7 pins, and one ``sg13g2_tiehi`` on the two ``RESET_B`` pins.
     - sign-off's ``electrical`` check, which holds every tie net to the fanout limit
   * - V4
     - The rule for using a spare flop in a later ECO named only the nearest clock leaf and a scan chain. A three-bit register field that resets to 0, built so, keeps its reset pin tied inactive and is unknown after a core reset, and a flop on a leaf behind a counter gate that closes while idle loses writes.
     - minor (for the ECO that first uses a spare flop)
     - The flop is connected to the clock leaf whose clock and gate match what the patched RTL gives its register (for a register field, the register group's gated leaf), to a leaf of its region's reset tree that has room when the register has a reset, and into a scan chain, whose stitching order is then written again.
     - the reset-tree stage, which puts at most seven loads on a leaf (``runs/reset_tree.rst``), and later the bench and equivalence on that ECO's netlist
   * - V5
     - The plan let every buffer of the local reset trees drive up to 15 loads, to leave room for a spare flop. The kit's Liberty sets a fanout limit of eight, which sign-off's electrical check applies to every net, so every buffer with more than eight loads would fail.
     - serious (sign-off's ``electrical`` check fails)
     - A leaf buffer drives at most seven loads and an upper buffer at most eight. Seven leaves room for one spare flop on every leaf within the limit.
     - sign-off's ``electrical`` check, and the floorplan check's reset-tree fanout in CI
   * - V6
     - The wrappers of the incoming-label banks and of the tunnel banks were the same code under two names, so a fix made in one could be missed in the other.
     - minor
     - One wrapper, ``lse_table_bank``, serves all ten banks. The instance paths are unchanged, so the floorplan's queries and the memory-pin rules check find the banks as before.
     - the bench's twelve runs, and equivalence of the netlist with the RTL
   * - V7
     - The floorplan left the pin placer to place the pins within their edges and order. On revision 2.0's netlist it moved 386 of the 438 signal pins, in order but off release 1.1's places, which the parser, the queue manager and the control hub are built to.
     - serious
     - The floorplan places every pin at release 1.1's place and layer, read from ``flow/pin_places.txt``, which ``flow/pin_places_gen.py`` writes from release 1.1's LEF. The pin placer is no longer run.
     - the floorplan check's rule that every pin stands at its frozen place, which the bad floorplan fails, in CI, and sign-off's ``rebuilt`` check of the LEF
   * - V8
     - Spare groups placed right after global placement cover the cells as they were then. Repair later put a max-cap buffer beside the outputs of a FIFO macro, 333.6 um from the nearest group.
     - minor
     - The groups are placed after repair, on the legal placement, and legalized with it.
     - the floorplan check's spare spread on the placed design in CI (``runs/spares.rst``)

Release 2.1
-----------

The plan of release 2.1 (CONTROL.STACK_EXC as a metal-only ECO on revision 2.0's spare cells) was reviewed the same way, with the requirements, the architecture, the plan and revision 2.0's layout as input. Rows R21-1 to R21-5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R21-1
     - The ECO stitches a spare flop into a chain. The scan check treats every ``spare_*`` flop as unused and stops with "1 spare flops listed in a chain", so the scan-shift simulation cannot run on 2.1. The floorplan check fails "no spare flop on a chain" and "spare inputs tied" on every pin taken off a tie cell, and the gating check counts the flop as an ungated spare. A flop in chains 0 to 5 makes 1,042 flops against 1,040 and breaks the balance rule.
     - serious
     - The ECO writes the list of the spares that it uses, and the scan, floorplan and gating checks read it. A listed flop is a design flop on its chain and behind its gate, and listed gates leave the tie rule. The flop goes into chain 6 or 7 after a ``clk`` flop near it.
     - the scan-shift simulation through every chain of 2.1, and the floorplan and gating checks on 2.1's layout, each seen to fail on a used spare left out of the list
   * - R21-2
     - The bench has twelve runs, sign-off's maximum, taking about 38 of its 40 s. A run of its own for STACK_EXC makes thirteen, and the design check fails before any test runs.
     - serious
     - The new cases go into the ``errors``, ``resets`` and ``bist`` runs: both settings of the bit on stack-error frames with port, class and counters, a CONTROL write in the decision cycle, the bit across a core reset and across a register-interface reset alone with an access in the first cycle after each, and a START that leaves the bit. The time of all runs on 2.1's RTL is measured before the first whole run.
     - 2.1's bench on its RTL, its synthesized netlist and the ECO netlist, and its mutants
   * - R21-3
     - The patch touches none of the five modules that hold revision 2.0's mutant survivors, so 2.1 keeps them and catches at most 25 of 30. The pending row of ``marabou_lse`` does not cover ``marabou_lse_eco2``, so the miss ends 2.1's run in FAIL and ``make signoff`` fails with it.
     - serious
     - A miss is listed under ``marabou_lse_eco2:mutants:all`` with its figure and cause, naming the survivors, and is removed if the draw reaches 26. Survivors in the new logic get better tests first.
     - sign-off of ``marabou_lse_eco2``, mutants
   * - R21-4
     - Release 1.1's ECO changed the pins of 35 nets, and the router rerouted 54 because it moves neighbours and clock trunks. A bound that counts only the changed nets fails the goals check, and a moved trunk shifts the two clock insertions with no cell allowed to rebalance them.
     - minor
     - The bound is the changed nets times release 1.1's ratio of 54 to 35, and the mean insertion difference of the two clock trees is read again on 2.1. Holding every other net as special wiring and splicing the new wiring in stays the fallback if a trunk moves.
     - sign-off ``frozen`` and ``goals`` of 2.1, and the own clock-tree check on 2.1
   * - R21-5
     - The spare gates, tie cells and tie nets and the reset tree's buffers and nets are dont_touch, so disconnecting a tied pin or joining a reset leaf stops with a database error. Clearing the flags before a repair command lets repair buffer or resize them, which breaks the goal of no cell added or resized.
     - minor
     - The ECO script clears dont_touch only on the cells and nets that it edits, sets it again afterwards, and runs no repair command. A net that needs a buffer takes a spare ``sg13g2_buf_2``.
     - sign-off ``frozen`` (base layers) and ``goals`` of 2.1

Revision 3.0
------------

The plan of revision 3.0 (the 140 MHz speed grade, with release 2.1's function taken into the RTL) was reviewed the same way, with the requirements, the architecture, the plan and revision 2.0's whole run as input. Rows R3-1 to R3-7 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R3-1
     - The plan lands the locked limits and the merged RTL first and the new periods later. On that landing the early check fails on the constraints, which still create ``clk`` at 8.51 ns and ``s_axil_aclk`` at 17.02 ns against the locked 7.14 and 14.28 ns. The step that builds release 2.1's function fails as well, because the ECO's RTL and bench patches no longer apply to the merged sources, and ``lock`` fails for ``marabou_lse_eco2``, whose limits have left the lock. CI stays red until every part has landed.
     - serious
     - The first landing carries the locked limits, the merged RTL, and the new periods in the constraints (both clocks and both reset bounds) and in ``design.json``. It also removes ``marabou_lse_eco2``, ``eco/`` and their CI steps, and adds ``make release-2`` in their place.
     - CI on the first landing of revision 3.0, where ``lock``, the early check and the bench pass
   * - R3-2
     - The plan keeps revision 2.0's spare procedure, with 45 groups placed before the clock tree from a cover of the cells at 225 um, and asks for the 250 um reach on the final layout. That procedure reached 251.3 um on revision 2.0's final layout, through three cells that the clock tree and its repair placed later. At 7.14 ns more cells are placed later (for the tighter data transition limit, setup repair on the shorter period and the planned macro clock branches), and the floorplan check fails on the final layout.
     - serious
     - The cover takes every row bin of the core, so that a cell placed later anywhere in a row lies within reach, and the number of groups follows from that cover instead of a fixed figure. The rule is judged on the final layout.
     - the floorplan check on 3.0's final DEF (``make check-floorplan-final``), with the clock tree and repair cells counted, and its bad case (``make check-floorplan-final-bad``)
   * - R3-3
     - The plan gives the single-port read as 7.1 to 7.3 ns and plans 0.5 ns of early clock. From the kit's slow-corner Liberty at the layout's slews, the clock-to-output with the 5% late derate, the capture flop's setup, 0.25 ns of uncertainty and 0.06 to 0.13 ns of OCV on the split clock branches add up to 7.4 to 7.5 ns. With 0.5 ns of early clock only about +0.1 to +0.2 ns would remain.
     - minor
     - Each single-port macro's clock pins get a planned early arrival of about 0.7 ns, and the read budget of the specification is restated from the Liberty.
     - sign-off setup slack at the slow corner on the read capture of each bank, and the early arrival of each macro clock read on the routed database
   * - R3-4
     - The plan takes its figures for the frame FIFO read (-0.14 ns of slack at 7.14 ns) and for the early arrival of the macro clocks (0.14 to 0.83 ns) from release 1.0's record instead of revision 2.0's. In revision 2.0's whole run every slow-corner path had +1.573 ns or more, and the two-port read needs about 6.3 ns.
     - minor
     - The plan takes its figures from revision 2.0's whole run, and the frame FIFO gets no planned skew.
     - sign-off's slack check alone
   * - R3-5
     - The plan places the launch registers of each macro beside it. One address and enable register drives all eight banks, which stand about 2,330 um apart, the BIST bus reaches all fourteen macros, and the FIFO write data must stay at the ``s_axis`` pins. Duplicating these registers would change the BIST run of 5,124 cycles and the FIFO room bound of 253, which the locked bench checks as fixed figures.
     - minor
     - The rule is withdrawn. The input paths give up the 0.7 ns of early clock and keep about 3 ns of setup slack, which is read on the routed database.
     - sign-off setup slack at the macro inputs, slow corner
   * - R3-6
     - On release 2.1's RTL the bench catches 26 of 30 mutants, the least that passes, and on revision 2.0 it caught 25 with the same draw. The locked bench cannot take a test for a new survivor, and an extra bench does not count at a release, so an RTL change made for timing can fail the release's mutant check.
     - minor
     - Timing is closed by clock skew, placement and repair first, and the RTL is changed only where these cannot close a path. The mutant score is run on every RTL change before the freeze.
     - sign-off mutants on 3.0's RTL
   * - R3-7
     - The plan proposes a routing channel through the FIFO row under the ``m_axis`` pins. With slice 2 moved to start east of the pins, at 1,832 um, slice 3 would end at 3,257 um, past the core edge less its halo at 3,123 um.
     - minor
     - A channel fits only west of the pins. The FIFO row's spare width goes into one gap there, 170.4 um wide (x = 1,485.3 to 1,655.7 um), and the enable nets reach the output register through it.
     - sign-off setup slack on the ``m_axis_tready`` and ``s_axis_tvalid`` paths, slow corner

Revision 3.1
------------

The plan of revision 3.1 (standard-cell power recovery at 140 MHz, a drop-in replacement for revision 3.0) was reviewed the same way, by two reviewers in turn, with the requirements, the architecture, the plan and revision 3.0's whole run as input. Rows R31-1 to R31-9 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R31-1
     - The plan moved and cloned every clock gate. The ingress input gate is enabled by ``s_axis_tvalid & s_axis_tready`` and clocks 147 port registers, with +0.439 ns on the ``s_axis_tvalid`` paths; cloned, its enable needs two buffer levels and fails, and left as one gate with the tree below it, its gating check loses the same.
     - serious
     - No gate is moved or cloned. The breakdown found the gates within 190 um of their sinks' centres already, with the sinks spread over 300 to 1,400 um, so cloning would only move trunk from the gated to the ungated part. The input-stage gates and the ingress root buffer stay as the flow built them, and no enable is put on the lookup loop (the RTL masks are in the realigner, egress and FIFO collars).
     - ``runs/power_breakdown_3_0.rst``; sign-off ``slack`` and ``make timing-classes`` (``s_axis_tvalid``, ``m_axis_tready``) in ``runs/power_recovery.rst``.
   * - R31-2
     - The plan spent the slew room between 74 ps and 150 ps; a tree aimed at 185 ps once reached 214 ps, and the read budget assumes 0.05 to 0.15 ns of slow-corner clock slew at the single-port macros.
     - serious
     - The tree keeps the 120 ps aim (``-max_sink_slew 0.15``), buffers are not sized below what the builder chooses, and each macro clock buffer's input edge is held at 0.25 ns on estimates. The flop clock pin's energy is flat from 19 to 330 ps of edge, so a slower edge would save nothing.
     - Sign-off ``clocks``; ``make timing-classes`` (single-port reads and each macro's lead); the breakdown's clock-pin power before and after (``runs/power_recovery.rst``).
   * - R31-3
     - The plan said only the timing models and power figures of the hand-off change; the GDS, netlists, SPEF and scan stitching order change too, so chip-level scan patterns from 3.0's order fail on 3.1.
     - serious
     - Outline, pins, pin order and LEF geometry stay; the committed views are rebuilt from the 3.1 layout, and the integration notes list what changed and that chip-level scan patterns are generated again from the new stitching order.
     - Sign-off ``rebuilt``; ``make check-views``; the LEF equal to revision 3.0's apart from its antenna figures (``runs/power_recovery.rst``).
   * - R31-4
     - The plan's baseline came from release 1.0 and revision 2.0, and the 10% cut (2.58 mW) is more than the idle figure; a cut at full load alone can be at most 2.505 mW before the 25% share passes 40%.
     - serious
     - The breakdown was taken on revision 3.0's routed database, repair cells counted by the names each step gives, and each lever is given at all three loads.
     - ``make power-breakdown``, ``runs/power_breakdown_3_0.rst``; own ``power-shares`` on 3.1.
   * - R31-5
     - A goal on sign-off's ``power_mw`` includes the 14 SRAMs, so a cut in SRAM power would hide a rise in the cells.
     - minor
     - The project's configuration holds ``power_mw - macro_power_mw`` to the figure of the record run.
     - Sign-off ``goals`` on 3.1.
   * - R31-6
     - A shallower tree moves the insertion delays that the chip times the ports against (``clk`` 2.322 and 1.015 ns, ``s_axil_aclk`` 2.337 and 0.984 ns), and the stream ports keep under 0.5 ns.
     - serious
     - The clock stage puts buffers at the ``clk`` pin until the mean arrival on estimates is revision 3.0's, and ``s_axil_aclk`` follows through its balance chain; the clock-tree check holds each tree's hand-off insertion within 0.1 ns of revision 3.0's at both corners, with a bad case.
     - Own ``clock-tree`` and ``clock-tree-bad``; the insertion table of the integration notes.
   * - R31-7
     - Recovery and a 10% power cut move figures past the record check's 2%, so the whole run would fail on the record.
     - serious
     - A ``--record`` run on the chosen layout renewed ``runs/signoff.csv`` before the whole run.
     - The record run and the whole run's ``record`` check (``runs/power_recovery.rst``).
   * - R31-8
     - Clock leaves of eight sinks leave a metal-only ECO no matching leaf within the fanout limit.
     - minor
     - Leaves of seven sinks at most (``-sink_clustering_size 7``); the clock-tree check fails a leaf of eight, with a bad case that moves an eighth flop onto a leaf.
     - Own ``clock-tree`` and ``clock-leaf-bad``.
   * - R31-9
     - A data-gating enable stuck open changes only power, so its mutant survives the locked bench, and the score stands at the bar.
     - minor (serious if the saving rests on RTL gating)
     - RTL masks only where the placement, clock and repair levers fell short (23.74 mW), only on registers whose data pins switch while no frame writes them, none on the lookup loop, and the mutant score run on each RTL change: 27 of 30 and 19 of 20 in control, as before. A first form that masked the context-store buses raised power by 0.72 mW and was dropped.
     - Sign-off ``mutants`` on the changed RTL (``runs/power_recovery.rst``).

Revision 3.2
------------

Revision 3.2 repairs three faults of revision 3.1 in a core reset alone, rows R32-1 to R32-3. Its reset plan was then reviewed the same way, with the requirements and the plan as input, and rows R32-4 to R32-12 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R32-1
     - A read is offered after edge 158 and ARREADY rises at register edge 160. ``rst_n`` falls alone between edges 161 and 162, and the read transfers at 162 although revision 3.1's own core reset in the register stage has already fallen, and is answered SLVERR. The readies were registered from that reset as it was at the previous register edge.
     - serious
     - The core reset acts at clock edges. The register stage samples the core stop and gates its readies with it, so it takes no access after its stop edge, which comes no later than the last edge before the core is cleared. The read of the case now transfers before the stop edge and is carried out and answered OKAY with 0x4C534501.
     - Bench ``resets``, offered accesses in both halves of the register period and both phases of ``s_axil_aclk``, which fail on revision 3.1.
   * - R32-2
     - ``rst_n`` falls alone so that the core reset tree clears the core just before a ``clk`` edge while a frame leaves with beats in the skid buffer. The stream port stages, which the core reset does not clear, load from ``cut``, ``skid_read`` and ``direct``, which follow core registers that are changing, so ``frame_open`` can take the abort while TLAST takes a mid-frame beat, and no closing beat follows. At the input, ``s_axis_tready`` is a core register that falls at no edge.
     - serious
     - The port stages register the core stop one edge before the core is cleared and mask every core input with it. ``s_axis_tready`` is a port-stage register that falls with that copy, and the output register names each cause of a load.
     - Own ``check-reset-reach`` (317 inputs on revision 3.1, none now) and ``reset-assertion``; bench ``resets``, a fall swept over a register period during output traffic.
   * - R32-3
     - A write waits for the core and ``rst_n`` falls alone just before a register edge. ``waiting``, ``s_axil_bvalid`` and the response registers sample the register stage's core reset, which falls through a synchronizer's clear at no edge, so the write can go unanswered or be answered twice.
     - serious
     - The register stage reads only registers that change at clock edges. While the core is stopped it answers SLVERR to a waiting access and takes the core side's handshake toggles, and the handshake on ``clk`` is reset by ``s_axil_aresetn`` alone.
     - Own ``check-reset-reach``; bench ``resets``, a waiting access in the sweep.
   * - R32-4
     - Power-up with ``rst_n`` alone low: the stream port stages, which only both resets clear, start at random, and the output can offer a beat or close a frame that never existed.
     - serious
     - The port stages are reset by both resets together, as in every revision. The interface document now requires both resets low together at power-up.
     - Every bench run and the four-state reset check start with both resets low.
   * - R32-5
     - ``s_axil_aresetn`` is asserted during a core reset while a mid-frame beat is held under back-pressure. Both resets are then low, the port stages clear, and the frame is cut without a closing beat.
     - minor
     - None in the design: both resets reset everything, the stream port stages included. The interface document now states that the parser and the queue manager must be reset with the block.
     - Documented only.
   * - R32-6
     - A table command is busy when the core is cleared. Whether its entry is written, and whether an access answered SLVERR took effect, is not stated, and TABLE_CMD reads 0 afterwards either way.
     - serious
     - The interface document now states that an access carried out before the core is cleared keeps its effect even when answered SLVERR, that a busy command writes or reads its entry whole or is dropped, and that software repeats a command that a core reset may have cut. The table enables meet timing at the first edge of the reset, so no partial write reaches a macro.
     - Own ``reset-assertion`` (table macro enables). No bench case cuts a table command.
   * - R32-7
     - The ABORTED and FRAMES_OUT counting across a core reset was stated as "at the earliest", and a frame held through two resets could be read as closed or counted twice.
     - minor
     - The interface document gives the exact edge of each count, and that a frame is closed and counted once.
     - Bench ``resets``.
   * - R32-8
     - A beat of a cut frame, which the port stage drops, could transfer at the fourth edge of the release, while the core is still in reset.
     - minor
     - ``s_axis_tready`` rises one edge after the core's release, so every beat transfers at an edge at which the core runs.
     - Bench ``resets``.
   * - R32-9
     - The specification had ``s_axis_tready`` fall with the core stop and the interface document one edge later.
     - minor
     - The specification now gives the same edge.
     - Document change.
   * - R32-10
     - The edges were counted from the fall of an asynchronous input, which a synchronizer can take one edge late.
     - minor
     - The edges count from the first edge at which ``rst_n`` is sampled, and a change within an edge's setup and hold window can be taken at that edge or the next.
     - The bench changes ``rst_n`` between edges.
   * - R32-11
     - A core reset during a BIST run takes the macros out of BIST mode without the guard cycle.
     - minor
     - None: as in every revision, the macros leave BIST mode in the instant that their enables fall, and the tables must be loaded again after any BIST run.
     - Bench ``bist``, a core reset in march element 4.
   * - R32-12
     - The plan did not say which gate clocks the output stage, and a closing beat due while the egress unit gate is shut would never load.
     - minor
     - The egress unit gate is enabled by a port-stage register that stays high while a beat is held or a closing beat is due, and the specification now says so.
     - Bench ``resets``, a closing beat under back-pressure.

Revision 3.3
------------

Revision 3.3 repairs the mirror of row R32-3 in a register interface reset alone, rows R33-1 and R33-2. Rows R33-3 and R33-4 follow from the repair, and row R33-5 from its new layout.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R33-1
     - CONTROL is written as 0x000007F7, a core reset alone clears it and keeps the toggles, and ``s_axil_aresetn`` alone is then asserted just before a ``clk`` edge. Its clears of ``request_seen`` (``hs_rst_clk_n``) and of ``request_toggle`` and the request registers (``axil_rst_n``) start at one pin and arrive over two nets. Where ``request_seen`` is cleared first, ``access`` is 1 at that edge with the old write in place, the core writes CONTROL again and ``s_axis_tready`` rises with no access from software.
     - serious
     - ``s_axil_aresetn`` alone is sampled on ``s_axil_aclk``. The stage stops at the second edge and is cleared after the fourth, and the core samples the stop on ``clk``, ignores the handshake from the first ``clk`` edge after the third and holds its toggles at zero. Only both resets together clear the ``clk`` side of the handshake at once.
     - Own ``check-register-reset-reach`` (126 inputs on revision 3.2, none now) and ``register-reset-assertion``. Bench ``resets``, the CONTROL case, which zero-delay simulation passes on revision 3.2 too.
   * - R33-2
     - In the other order ``request_toggle`` is cleared first while the request registers are being cleared on the same net, so the core can carry out a write with its address and data partly cleared (TABLE_DATA_HI becoming a TABLE_CMD on an entry chosen by the cleared bits).
     - serious
     - As R33-1: the core reads no handshake or request register at the edges at which the stage reset clears them.
     - Own ``check-register-reset-reach`` and ``register-reset-assertion``.
   * - R33-3
     - A pulse of ``s_axil_aresetn`` sampled low at one register edge only would let the core read the handshake again at the first ``clk`` edge after the stage is cleared.
     - minor
     - The interface document requires ``s_axil_aresetn`` alone to stay low for at least two ``s_axil_aclk`` cycles, as ``rst_n`` already must. Without the mask, the paths from the stage clear to the core's table data registers miss that edge by up to 0.498 ns at the slow corner on the first layout, so the rule is needed, and the check holds the mask.
     - Own ``register-reset-assertion`` with the mask held, as the rule allows.
   * - R33-4
     - The stage no longer drops BVALID, RVALID and the readies the instant ``s_axil_aresetn`` falls.
     - minor
     - None: the readies fall after the second edge and the valids at the third, while the control hub is in reset. The interface document gives the edges.
     - Bench ``resets``, the edge monitor.
   * - R33-5
     - The repair's new layout hangs FIFO macro clock buffers and a root buffer of the ingress input gate on tree nets whose drivers stand up to 1,900 um away. Six clock buffer inputs exceed the 0.35 ns clock transition limit at the slow corner (0.525 ns worst), where sign-off judges only the register and macro clock pins.
     - minor
     - The four FIFO macros take the clock from a row buffer on their capture branch, near the middle of the row, and two pair buffers, each driving the clock pins of two neighbouring macros, so that no tree net carries a stub along the row. Repeaters on the long wires had met the limit at 0.15 to 0.18 mW more full-load power, over revision 3.1's 23.2 mW target. Branch drivers take back their own size once no macro buffer hangs on them, and the single-port macros' clock buffers are the smallest size within 0.03 ns of the nearest lead, which pays for the row: worst clock transition 0.214 ns at the slow corner, full-load standard-cell power 22.94 mW (``runs/clock_transition.rst``).
     - Own ``clock-tree``, every pin of the clock network at the three corners in the functional and the scan shift mode, and ``clock-transition-bad``.
