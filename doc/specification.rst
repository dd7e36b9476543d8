Marabou-LSE specification
=========================

Marabou-LSE is the MPLS label-switching engine of the carrier Ethernet access switch. It sits between the parser and the queue manager, takes one 128-bit frame stream in and gives one out, and rewrites the label stack of each frame as the incoming-label table says. The switch has one engine, which serves eight 1GbE and two 2.5GbE ports. The engine sustains one 64-byte frame with a three-label stack every four cycles. At 140 MHz that is 512 bits x 140.06 MHz / 4 = 17.9 Gb/s, against 8 x 1 + 2 x 2.5 = 13 Gb/s from the ports.

The block is flat on IHP SG13G2, with fourteen SRAM macros. Its first synthesis gave 21,185 standard cells before scan at twelve header contexts, against a planned 29,000. What is seen at the ports and registers, the frame outcomes and the table entry formats are given in the Marabou-LSE interface document. This document gives the microarchitecture, the floorplan, the clocking and the budgets behind them.

This is revision 3.0, the 140 MHz speed grade of the block and an all-layer revision. Its function at the ports and registers is that of release 2.1, with CONTROL.STACK_EXC now held in the RTL instead of added by a metal-only ECO. Its outline, pins and pin order, macro set, grid, supply taps and routing layers are those of revision 2.0, because the parser and the queue manager abut the block and the chip floorplan does not change. The top module and sign-off name are unchanged, and every target other than the clock periods stands as before. The releases are listed in the Marabou-LSE releases document. Revision 3.1 lowers its standard-cell power at the same clock as a drop-in replacement: the outline, pins, pin order, LEF abstract, macros and their places, grid and supply taps, function and cycle counts are revision 3.0's (Power, below). Revision 3.2 is revision 3.1 with its core reset taken at clock edges, and revision 3.3 is revision 3.2 with its register interface reset taken at clock edges as well (Resets, below), both on the same outline, pins, LEF abstract, macros, grid and supply taps.

RTL freeze
----------

The RTL of revision 3.0 is frozen at commit ``62c6b2c``, which took release 2.1's STACK_EXC logic into ``lse_regs``, ``lse_action`` and the top. Timing at 7.14 ns is closed by clock skew, floorplan, placement and repair alone, and no RTL change was made for timing. The counts that the testbench checks as fixed figures are therefore those of release 2.1: the BIST run of 5,124 cycles, the FIFO room bound of 253 beats and the latency of 18 cycles. A later RTL change must name the report, review row or failing test that calls for it, and the mutant score must be run on it.

Revision 3.1 changes the RTL for power alone, in three places where the power breakdown of revision 3.0 (``runs/power_breakdown_3_0.rst``) showed data pins switching that no frame needs: the FIFO read data reaches a realigner queue entry only on an arriving beat at that entry's place, a beat reaches an egress skid entry only when it may be written and only at the tail, and the FIFO read data reaches the BIST compare register only in a BIST run. Each is a mask on the data of registers whose clock gate already decides when they load, so no register takes a different value and the cycle counts stand. None touches the lookup loop. The mutant score was run on the changed RTL (27 of 30, 19 of 20 in control). The RTL of revision 3.1 is frozen at commit ``8e09ce1``.

Revision 3.2 changes the RTL of the resets, the stream port stages and the AXI4-Lite protocol stage, because a core reset alone reached registers that it does not clear at no clock edge (Marabou-LSE design review, rows R32-1 to R32-3). The cycle counts of traffic stand. Around a core reset the ports stop two edges later and the core runs two edges later after the release, as the interface document gives. The RTL of revision 3.2 is frozen at commit ``31bde6e``.

Revision 3.3 changes the RTL of the register interface reset, the AXI4-Lite protocol stage and the ``clk`` side of the access handshake, because a register interface reset alone reached core registers that it does not clear at no clock edge (Marabou-LSE design review, rows R33-1 to R33-3). The cycle counts of traffic and of a core reset stand. Around a register interface reset the stage stops at the second register edge and takes an access at the sixth edge of the release at the earliest, as the interface document gives. The RTL of revision 3.3 is frozen at commit ``f1644ec``.

Names
-----

The sign-off configuration and its limits use these names.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - level and top module
     - ``marabou_lse``, configured in ``signoff/marabou_lse.toml`` with the limits in ``signoff/marabou_lse.limits.toml``
   * - modes
     - ``func``, ``shift``
   * - clocks (the SDC name is the port name)
     - ``clk`` at 7.14 ns and ``s_axil_aclk`` at 14.28 ns in ``func``, both at 40 ns in ``shift``
   * - resets, active low
     - ``rst_n`` (core), ``s_axil_aresetn`` (register interface)
   * - sizing parameter
     - ``HEADER_CONTEXTS``, 12 (planned 8, accepted 6 to 12)
   * - testbench figures
     - ``FIGURE frame_cycles`` from the workload run, ``FIGURE latency_cycles`` from the latency run

The 140 MHz target has a period of 7.1429 ns. The constraints round it down to 7.14 ns (140.06 MHz) so that they are never slower than the target. Revision 2.0 ran ``clk`` at 8.51 ns (117.5 MHz).

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - unit
     - module
     - function
   * - ingress
     - ``lse_ingress``
     - input register, Ethertype and label-stack extraction (untagged or one VLAN tag), copy of the first IPv4 bytes, context allocation, FIFO write, back-pressure
   * - frame FIFO
     - ``lse_frame_fifo``
     - 256-beat frame store of 128 bits in four byte-sliced two-port SRAMs
   * - header contexts
     - ``lse_context_store``
     - ``HEADER_CONTEXTS`` contexts, each with one frame's label stack, IPv4 TTL and checksum, end-of-frame position, byte count and rewrite result
   * - lookup
     - ``lse_lookup``
     - three-cycle lookup loop over the eight incoming-label banks, lookup again after each pop, slots for table access
   * - table banks
     - ``lse_table_bank`` (10: eight incoming-label, two tunnel)
     - 512 x 64 single-port SRAM wrapper with its capture register and BIST collar
   * - action
     - ``lse_action``
     - swap, push from the tunnel table, TTL check with uniform or pipe propagation, penultimate-hop pop with the IPv4 TTL and checksum update, egress port and traffic class
   * - realigner
     - ``lse_realigner``
     - FIFO read, shift by whole labels in each byte slice, insertion of the new labels and rewritten fields, discard of dropped frames
   * - egress
     - ``lse_egress``
     - output register, skid buffer and sideband
   * - registers
     - ``lse_regs``
     - AXI4-Lite protocol stage on ``s_axil_aclk``, and on ``clk`` the configuration, counters and 64-bit table access staging
   * - memory BIST
     - ``lse_mbist``
     - March C- controller for all fourteen SRAMs
   * - wrappers
     - ``lse_sram_1p_512x64``, ``lse_sram_2p_256x32``, ``lse_clock_gate``, ``lse_reset_sync``
     - the only places where kit cells and macros are instantiated

A frame takes a free header context at its first beat, and the input stalls while none is free. Its beats are written into the FIFO as they arrive, and the label stack and first IPv4 bytes are copied into the context. The lookup unit resolves the stack, the action unit writes the rewrite into the context, and the realigner then reads the frame out of the FIFO with its new stack. Frames are cut through, so the tail of a frame can still be arriving while its head leaves.

The action unit also gives each frame its egress port and traffic class. A forwarded frame takes them from its incoming-label entry, or from the tunnel entry after a push. A frame that leaves unchanged for the exception port takes CONTROL.EXC_PORT and CONTROL.EXC_TC as they are when its outcome is decided (``result_port`` and ``result_tc`` are ``cfg_exc_port`` and ``cfg_exc_tc``). EXC_TC lets the queue manager sort MPLS-TP exception traffic, such as the TTL-expired frames of LSP traceroute, ahead of best-effort traffic in the control processor's queue. Its three flops ``cfg_exc_tc[2:0]`` stand beside ``cfg_exc_port`` in ``lse_regs``, in the same always block, so EXC_TC is written, read back (CONTROL bits 10:8) and reset as EXC_PORT is.

CONTROL.STACK_EXC (bit 2) decides what becomes of a frame whose outcome is a stack error. Its flop ``cfg_stack_exc`` stands in the same always block of ``lse_regs``, so it is loaded from write data bit 2 by a CONTROL write, read back as bit 2, cleared by ``rst_n`` only and kept by a BIST start, which clears only the forwarding enable. ``lse_action`` reads it in the cycle in which it decides the frame's action, together with EXC_PORT and EXC_TC. While the bit is 0 a stack error is dropped, and while it is 1 it becomes an exception and leaves unchanged for the exception port with CONTROL.EXC_PORT and CONTROL.EXC_TC, as every exception does. The outcome stays a stack error, so the frame is still counted in STACK_ERROR. A short frame is dropped whatever the bit. The bit is specified in the Marabou-LSE interface document, sections Classification and Registers.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 36 8 36

   * - memory
     - macro
     - count
     - organisation
   * - frame FIFO
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - slice k holds bytes k, k+4, k+8 and k+12 of every beat, port A writes and port B reads
   * - incoming-label table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - bank is label[2:0], row is label[11:3]
   * - tunnel table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - bank is index[0], row is index[9:1]

Every shift that the realigner makes is a whole number of four-byte labels, so every byte keeps its position modulo four and stays in its own slice. The realigner is therefore four independent 32-bit slices, each fed by one FIFO macro.

``A_DLY`` and ``B_DLY`` are tied high, as the macro datasheet asks. The bit masks ``A_BM`` and ``B_BM`` and their BIST twins are tied high too, because every write is a whole word. The functional and BIST clock pins of every macro are on the ``clk`` tree. A memory enable (``A_MEN``, ``B_MEN``) is high only in a cycle with an access, so no SRAM is enabled while the block is idle and a lookup enables exactly one bank.

These rules hold at the macro pins, at every rising edge of ``clk``, in the windows below. The project's own check of the memory-enable rules judges them there (Marabou-LSE verification, section The project's own checks).

- No memory enable, functional or BIST (``A_MEN``, ``B_MEN``, ``A_BIST_MEN``, ``B_BIST_MEN``), is high while the SRAM wrappers are held in the core reset, since a core in reset is idle. For ``rst_n`` alone the window runs from the fifth rising edge of ``clk`` after ``rst_n`` falls through the fourth rising edge after it rises, because the core reset clears the wrappers after the fourth edge and releases them only after the fourth edge of the release. When both resets are low the rule holds from the first edge at which they are, since they clear the core at once.
- No memory enable is high while the block is idle. The block is idle at an edge when no BIST run is in progress and every valid signal of the two streams and of the five AXI4-Lite channels has been low for more than 64 edges, that edge included. The check judges this rule in the bench's idle run, which starts no BIST run, over the idle stretches that the idle power figure is measured on.
- At most one incoming-label bank has its functional enable high at an edge. A BIST run enables every macro at once through the BIST enables, which this rule does not count.

The BIST collar in each wrapper expands the two-bit data background from ``lse_mbist`` and compares the read data beside the macro, so only a few wires run from the controller to each macro. BIST runs at speed in ``func``. A start request clears the forwarding enable and is taken only when the block has drained, that is when the input takes no new frame, every context is free, the egress is empty and no table access is in flight. The input takes no new frame until the run ends, and the tables must be loaded again afterwards. The functional and BIST memory enables are held low for one cycle on each side of every change of ``A_BIST_EN`` or ``B_BIST_EN``, as the datasheet asks.

A core reset during a BIST run ends the run when it clears the core, after the fourth edge. The controller and the BIST bus return to their reset values, so the macros leave BIST mode in the same instant as their enables fall, without the guard cycle. After the release STATUS reads BIST_PENDING, BIST_RUNNING, BIST_DONE and BIST_FAIL as 0, BIST_RESULT reads 0, and CONTROL is 0 as after every core reset. The tables hold whatever the march had written, so they must be loaded again before FWD_EN is set. A START after the release runs a whole march from its first element.

Header contexts
---------------

The contexts are held as a ring in arrival order. A context is allocated at the first beat of a frame and freed when the realigner has passed the last beat of that frame to the egress, so at most ``HEADER_CONTEXTS`` frames hold a context, and up to five more (four beats in the skid buffer and one in the output register) can wait at the output. Frames leave in the order in which they arrived. The ring pointers reset to 0 and step by one, wrapping to 0 after the last context. An assertion in ``lse_context_store`` checks at every edge that the indexes by which the context arrays are read (the lookup and output pointers and the realigner's fetch index) stay within the last context.

The first lookup of a frame waits until its context holds the first three beats, or the whole frame if it is shorter. These 3 x 16 = 48 bytes contain every field that a lookup chain can read. The deepest case is a VLAN-tagged frame with four labels that ends in a penultimate-hop pop, whose IPv4 header up to its checksum lies within the first 14 + 4 + 4 x 4 + 12 = 46 bytes.

Lookup loop
-----------

The loop takes three cycles per label. In the first cycle the bank address register drives the SRAM pins. In the second the SRAM is read and its output is captured in a register beside the data pins of the macro. In the third the entry is decoded, the next exposed label is selected from the context and its bank is picked, into the address register again. The clock gate enables of the loop registers come from registered state, never from the logic of the third cycle.

One access issues per cycle, so lookups never meet on a bank, and the rate and latency hold whatever banks the labels fall in. A chain that returns from a pop holds its slot, so its next lookup issues three cycles after the previous one and the loop needs no arbiter. The first lookup of a new frame and the table accesses from ``lse_regs`` take slots that no returning chain uses. A chain reads the tunnel table in the slot after its last lookup, three cycles after it. A tunnel-table access that takes free slot s therefore uses its tunnel bank at s+3, when no chain can be reading it, because no chain had a lookup in slot s.

At full load a frame arrives every four cycles and makes three lookups. In this paragraph s is the slot of its first lookup, so they are at s, s+3 and s+6. Modulo four these are s, s+3 and s+2, three different slots, and the next frame repeats them four cycles later. The remaining slot, s+1 modulo four, is free in every group of four cycles and carries the table accesses. The tunnel read of the chain falls at s+9, which is also s+1 modulo four. A tunnel-table access in the free slot would meet that read on the same single-port bank. Its bank access is therefore made three cycles later, at s+4, which is s modulo four and carries no tunnel read.

Latency
-------

The table counts from the cycle in which the first beat transfers at the input, for a three-label stack.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycle
   * - beats 1, 2 and 3 transfer at the input
     - 0, 1, 2
   * - beat 2 registered, label 1 complete
     - 2
   * - beat 3 registered, the context holds the first three beats
     - 3
   * - lookups of labels 1, 2 and 3 issue
     - 4, 7, 10
   * - tunnel address issues after the last decode
     - 13
   * - tunnel entry captured, rewrite written to the context
     - 15 to 16
   * - first output beat composed from FIFO beats read ahead
     - 17
   * - ``m_axis_tvalid`` high with the first beat
     - 18

The limit is 20 cycles. The realigner reads the first beats of the frame from the FIFO while the lookups run, so the FIFO read latency is off this path. The figure of 18 is the design target, and the exact figure is measured by the latency run of the testbench.

Clocks, reset and test
----------------------

Clocks
~~~~~~

``clk`` clocks everything except the AXI4-Lite protocol stage, which runs on ``s_axil_aclk``. The register clock is divided by two from ``clk`` outside the block and enters on its own pin, with its rising edges aligned with every other rising edge of ``clk``. The two clocks are timed as synchronous clocks (``related_clocks`` in the sign-off configuration), their trees are balanced against each other, and the paths between them need no synchronizer. The clock tree stage delays the short ``s_axil_aclk`` tree at its root with a chain of buffers sized on placement estimates, and the ECO stage takes buffers out of that chain, or adds them, on the routed parasitics of both corners, until the mean arrivals of the two trees differ least at the worse corner. The allowed skew between the two pins is given in the integration notes.

The ten single-port macros receive their clock early against their capture registers, by the lead derived in the timing budgets (single-port SRAM read capture). The four FIFO macros stay on the branch that clocks their read capture, with no planned skew.

A ``clk`` edge can fall on either phase of ``s_axil_aclk``. Every transfer between the domains is therefore a toggle handshake, so each request and each result is taken exactly once whatever the phase.

Resets
~~~~~~

Each reset can be asserted asynchronously and is released through a ``lse_reset_sync`` in its own domain. Only both resets together clear the synchronizers, all at once. Each reset alone is taken into its first synchronizer like data, so it acts at clock edges in both directions. ``rst_n`` alone is taken into ``u_reset_core`` on ``clk``. Its output, the core stop, falls at the second rising edge of ``clk`` after ``rst_n`` falls. The port stages and the AXI4-Lite protocol stage register it, stop taking transfers and hold off whatever they read from the core. ``u_reset_core_delay`` passes the core stop on two edges later as the core reset, which clears the core after the fourth edge. The release runs through the same two steps. No port accepts a transfer while the logic behind it is in reset, and no register outside the core reads a core register in the cycle in which the reset clears it. 

``s_axil_aresetn`` alone is taken into ``u_reset_axil`` on ``s_axil_aclk``. Its output, the register stage stop, falls at the second register edge. The protocol stage gates its readies with it and drops its responses at the next edge. ``u_reset_handshake_core`` samples the stop on ``clk``, and from its output the core ignores the handshake and holds its own toggles at zero. ``u_reset_axil_delay`` passes the stop on two register edges later as the stage reset, which clears the stage after the fourth edge, when the core has ignored the handshake for at least one ``clk`` edge. The release runs through the same steps, and the core reads the handshake again before the stage leaves reset. No register that survives either reset alone reads a register in the cycle in which that reset clears it. The edges at the ports are given in the Marabou-LSE interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset asserted
     - effect
   * - ``rst_n`` alone
     - The core is reset: ingress, contexts, lookup, action, realigner state, configuration, counters and the forwarding enable. Table contents are kept. ``s_axis_tready`` falls one edge after the core stop and rises one edge after the core's release. An output frame in progress is closed with a TLAST beat whose ``m_axis_tuser[3]`` (abort) is 1. After release the input stage discards the rest of an input frame that was cut, up to and including its TLAST beat. The register protocol stage samples the core stop at ``s_axil_aclk``, takes no transfer from there, and answers with SLVERR an access that it had taken and not answered by then.
   * - ``s_axil_aresetn`` alone
     - Only the AXI4-Lite protocol stage is reset. Traffic goes on with the last configuration. An access that transferred before the stop is carried out whole, and a response to it that was not taken by the next register edge is dropped. Configuration, counters and table staging are on ``clk`` and are reset by ``rst_n`` only.
   * - both
     - Everything is reset but the table contents, which are kept, the stream port stages included.

The stream port stages are reset only when both resets are asserted, which is how they can close and discard frames across a core reset alone. Each holds its own registered copy of the core stop (``core_released`` and ``core_running``), which falls one edge after the core stop and rises with the core's release, and masks with it every input that it takes from the core, so the closing beat is started from registered state. The egress unit gate is enabled by a port-stage register that stays high while the output register holds a beat or a closing beat is due, so the output stage keeps its clock through a core reset. The stage reset clears the request toggle and the last-seen acknowledge toggle, and the core side holds its request copy and acknowledge toggle at zero while it ignores the handshake, from before the stage is cleared until it has been cleared, so both sides are at zero after every register interface reset. Only both resets together clear the core side's toggles at once. The core side keeps its toggles through a core reset alone, and while it is stopped the protocol stage takes their values, so the two sides are in step after every release, whatever the parity of the earlier accesses.

After power-up and after every BIST run the forwarding enable bit of CONTROL is 0 and the input is stalled. Software sets it after loading both tables.

``m_axis_tuser[3]`` (abort) is valid only on the TLAST beat and must be sampled there. ``m_axis_tdest`` and ``m_axis_tuser[2:0]`` are constant within a frame.

Core reset tree
~~~~~~~~~~~~~~~

The core reset is one net in the RTL, the output of ``u_reset_core_delay``, which holds two flops on ``clk`` behind the core stop and the test-mode mux behind them. The flow lays that net out as a planned tree, in a stage of its own after global placement and before placement repair, and changes nothing in the RTL's reset behaviour. The loads are split into six regions, which follow the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - region
     - core reset loads
   * - FIFO band
     - ``u_ingress``, ``u_frame_fifo``, ``u_egress``
   * - realigner
     - ``u_realigner``
   * - west bank column
     - the capture registers of ``u_lookup.g_bank[*]`` west of the die's centre line
   * - east bank column
     - the capture registers of ``u_lookup.g_bank[*]`` east of the die's centre line
   * - centre
     - the rest of ``u_lookup``, ``u_contexts``, and ``u_action`` with its two tunnel banks
   * - register and BIST logic
     - ``u_regs``, ``u_mbist`` and every other core reset load

The flow moves the two flops and the mux of ``u_reset_core_delay`` to the point where the trunk is shortest, which is the median of the region centres, taken in x and in y separately. A root buffer beside the synchronizer drives a line of ``sg13g2_buf_8`` repeaters to each region, no more than 500 um apart, and each line ends in the region buffer at the mean position of the region's loads.

Below each region buffer a local tree is built bottom-up by recursive bisection of the loads by position, and each buffer is placed at the mean position of what it drives, or at the nearest point of a row where that point lies over a macro. A cut falls at the widest gap in the middle half of the loads, so that no leaf spans two bank channels. A leaf buffer drives at most seven loads and an upper buffer at most eight. The kit's Liberty sets a fanout limit of eight, which sign-off's electrical check applies to every net, so seven loads leave room for one spare flop on every leaf. No core reset load is more than twelve cells from the synchronizer, counting its output mux as the first.

The buffers and nets of the tree are dont_touch, so placement repair and the clock tree builder leave them as built. They stay firm through the incremental placement of the repair stage and are legalized with the rest of the design. In revision 2.0 the core reset reached its 8,065 loads through seven or eight cells. The other synchronizers (``u_reset_core``, ``u_reset_port``, ``u_reset_handshake_core``, ``u_reset_axil`` and ``u_reset_axil_delay``) keep their places, and any of their nets with more than 64 loads gets a local tree built the same way.

In release 1.0 the core reset reached the ingress through about 25 buffers in series, which placement repair had built, with a recovery slack of +2.45 ns at the slow corner. The figures of revision 2.0 are given in the run record of the reset tree (``runs/reset_tree.rst``).

Clock gating
~~~~~~~~~~~~

Clock gates are ``lse_clock_gate`` instances of ``sg13g2_slgcp_1``. A unit-level gate at the root of the subtree of each unit is enabled by a registered busy signal, with group gates below it, so an idle unit stops its whole subtree. The input stages of both streams and of the register interface are never behind a gate whose enable waits for them. They are ungated or gated by their own valid input, because a first beat after idle must not be lost. At least 90% of the flops are behind a gate.

``m_axis_tready`` holds the output register directly. A skid buffer of at least four beats behind it lets the stall that goes back to the realigner and the FIFO read be registered.

Scan
~~~~

Full scan uses ``sg13g2_sdfrbpq_1``, swapped in after the floorplan. Eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) are stitched by placement and balanced to within one flop. The spare flops are in no chain. A chain crosses between the two clocks only through a lockup latch. In ``test_mode`` the reset synchronizers pass ``rst_n`` and ``s_axil_aresetn`` straight through (``u_reset_core`` and ``u_reset_core_delay`` both pass ``rst_n``), and ``scan_en`` drives the test enable of every clock gate. ``scan_en`` is the only test enable: a gate does not open for a reset. While a reset is asserted, every gate enable below it comes from registers held in that reset, so the gated clock stops, and each register behind the gate takes its reset from the level of its asynchronous clear, as a silicon flop does, with no clock edge. No register without a reset of its own has to be known when a reset is released, because each is written before a valid bit or a state register that is reset lets it be read. The four-state reset check of the routed netlist and the testbench runs from random starts agree with that. An earlier revision also held every gate open while its registers were in reset. That term served only the simulator's edge-triggered flop model, in which a register whose reset is already low at time zero never sees a falling edge, and in silicon it would have kept the gated clocks running through a reset for no function. It was removed after the RTL freeze for that reason. The benches start each reset from its released level, long enough for every synchronizer output to rise from its random start, and then assert it, so that its fall is an edge in simulation too. The scan ports are present in the RTL with ``scan_out`` tied low until the chains are stitched.

Floorplan
---------

The core is a 2:1 rectangle with its long axis running east to west, sized in the budgets below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - content
   * - south band
     - stream ports, ingress in the west, the realigner slices, egress in the east
   * - FIFO row, above the band
     - the four FIFO macros in orientation N with their pins facing the band, slice 0 at the west
   * - west and east columns
     - four incoming-label banks each, in two facing pairs with N above a shared channel and FS below it, the pairs back to back. The east column is mirrored, so the entry fields that the loop decodes sit at the inner end of both columns.
   * - top of the middle
     - the two tunnel banks, stacked, with their pins facing south onto the action unit
   * - centre
     - header contexts, the lookup unit where the bank channels meet, the action unit
   * - west edge
     - ``clk``, resets, AXI4-Lite and test pins, below the west column and at its channel mouths

Every signal pin keeps the place and layer that it has in release 1.1, which the floorplan reads from ``flow/pin_places.txt``, written from release 1.1's LEF by ``flow/pin_places_gen.py``. The pin placer is not run, so a change of the netlist cannot move a pin. Macros are never rotated by 90 degrees, because their pins are on Metal2 along one long edge. The capture registers of the banks are placed in the channels beside the bank data pins, and soft blockages keep other logic out of the channels.

The grid has Metal1 rails, Metal5 straps over every macro across its Metal4 supply pins, TopMetal1 straps across the core and TopMetal2 straps along the long axis. Supply enters through five TopMetal2 taps per rail, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the width, which the sign-off configuration gives as power sources. Signals are routed on Metal1 to Metal5 only.

Spare cells
~~~~~~~~~~~

Spare-cell groups are placed after placement repair, in a stage of their own that legalizes them with the design, so that a later functional change can be made in the metal layers alone. Each group holds fourteen logic cells and five tie cells, 19 cells in all.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - inputs
   * - ``sg13g2_nand2_1``
     - 2
     - tied low
   * - ``sg13g2_nor2_1``
     - 2
     - tied low
   * - ``sg13g2_inv_1``
     - 2
     - tied low
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1`` (AOI21), ``sg13g2_buf_2``
     - 1 each
     - tied low
   * - ``sg13g2_sdfrbpq_1``, scan flop with reset
     - 2
     - ``CLK``, ``D``, ``SCD`` and ``SCE`` tied low, ``RESET_B`` tied high
   * - ``sg13g2_tielo``
     - 4
     - none, driving 8, 8, 8 and 7 of the 31 low inputs
   * - ``sg13g2_tiehi``
     - 1
     - none, driving the two ``RESET_B`` pins

No tie cell drives more than eight pins, and the outputs are left open. The cells are named ``spare_<gg>_<function>_<k>``, with a two-digit group number.

Every standard cell of the final layout must lie within 250 um of the centre of a group, the cells of the clock tree and of the later repairs included. Because these cells are placed after the spare stage, the cover takes every row bin of the core and not only the cells placed so far. The rows, and with them the 20 um bins, are found by query, cut around every macro and its halo. Each bin is weighted by one plus the cells in it, so that the groups still follow the logic. Candidate sites are the bin centres outside the soft blockages of the bank channels. Each step of the greedy cover takes the site that covers the most weight not yet within 225 um of a group, until every bin is covered, and a group that the others cover whole is then dropped. The number of groups follows from the cover. The margin of 25 um between the cover radius and the rule allows for the cells' legalization.

Revision 2.0 covered only the cells placed by the end of placement repair. On its final layout, cells that the clock tree and its repair placed later lay up to 251.3 um from the nearest group, and the cover was changed to the whole row area for that reason.

The spare gates are dont_touch. The spare flops are not, because the clock tree builder stops on a dont_touch flop. With their clock pins tied low they add no clock load. They are in no scan chain and behind no clock gate, so the spare flops, two a group, lower the share of gated flops.

A metal-only ECO that uses a spare flop connects it to the clock leaf whose clock and gate match what the patched RTL gives its register. For a register field that is the register group's gated leaf, not a leaf behind a counter gate that closes while idle, which would lose writes. When the register has a reset, ``RESET_B`` goes to a leaf of its region's reset tree that has room, because a flop left on its tie cell would be unknown after a core reset. The flop also goes into a scan chain, whose stitching order is then written again.

Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - budget
     - derivation
   * - stream port paths
     - 7.14 - 3.4 - 0.25 = 3.49 ns inside the block, so the stream ports are registered beside their pins. The port delay stays at 3.4 ns at the faster clock, because the output logic of the parser and the queue manager does not become faster with it, and the share inside the block falls from 4.86 ns in revision 2.0. ``m_axis_tready`` and ``s_axis_tvalid`` must each reach their registers within this share. FIFO slice 2 stands just north of the south band over the ``m_axis`` pins (x = 1,681 to 1,830 um) and blocks Metal1 to Metal4 there. The floorplan therefore gives the FIFO row's spare width to one gap just west of the pins, 3,125.76 - 4 x 702.83 - 4 x 36 = 170.4 um wide (x = 1,485.3 to 1,655.7 um), and the other four gaps keep 36 um (two halos and a 16 um channel). The egress control can be placed in that gap, and the enable nets of the output register pass north through it.
   * - AXI4-Lite port paths
     - 14.28 - 9.4 - 0.25 = 4.63 ns. The delay stays at 9.4 ns, because the wire from the control hub across the die does not become faster with the clock. Paths between ``clk`` and ``s_axil_aclk`` carry a clock-pin allowance of 0.15 ns on top of the uncertainty, in both directions.
   * - core and register reset bounds
     - ``rst_n`` can change at any time and reaches only the first stages of the synchronizers, at their data or clear pins, so it is bounded by ``set_max_delay`` to one ``clk`` period (7.14 ns) instead of getting an input delay. ``s_axil_aresetn`` is bounded the same way to one ``s_axil_aclk`` period (14.28 ns).
   * - single-port SRAM read capture
     - In the kit's slow-corner Liberty, at a clock slew of 0.05 to 0.15 ns and a load of 5 to 15 fF on the read data pins, the clock-to-output of the 512x64 macro is 6.44 to 6.50 ns for rising data and 6.33 to 6.38 ns for falling data. The 5% late derate makes it 6.76 to 6.82 ns. The output slew is then 0.05 to 0.10 ns, at which the D setup of ``sg13g2_sdfrbpq_1`` is 0.31 to 0.35 ns at the same clock slews. With 0.25 ns of uncertainty and 0.06 to 0.13 ns of OCV on the split clock branches of the macro and its capture registers, a read needs 7.40 to 7.52 ns against the 7.14 ns period. The clock pins of each single-port macro are therefore planned to receive the clock about 0.7 ns before its capture registers, which leaves +0.3 to +0.4 ns. The clock script finds these macros by query and sets the lead, and the lead is read again on the routed database. The capture registers stand at the macro's data pins with no logic in front.
   * - single-port SRAM inputs
     - The paths into a single-port macro (address, enables, write data and BIST) give up the same 0.7 ns. Their launch registers stay where they are, because one address and enable register drives all eight incoming-label banks and the BIST bus reaches all fourteen macros. These paths were planned to keep about 3 ns of setup slack with the early clock. On the routed layout of the whole run of commit ``658aafe`` they keep +1.75 ns at the slow corner (``u_lookup.row_a[3]`` to bank 5), less than planned because the early clock came out at up to 0.86 ns, and still positive.
   * - SRAM input hold
     - The macros need up to 1.1 ns of hold on address, data and enable pins at the slow corner. Each such net gets its delay before it fans out, and the hold cells are counted in the size and the channel area. At the single-port macros the early clock adds 0.7 ns to the hold margin.
   * - two-port SRAM read capture
     - At the same clock slews and loads, the slow-corner clock-to-output of the 256x32 macro's read port is 5.29 to 5.34 ns for rising data and 5.18 to 5.23 ns for falling data, or 5.55 to 5.61 ns with the 5% late derate. With the capture flop's setup of 0.31 to 0.35 ns, 0.25 ns of uncertainty and 0.1 ns of wire, a read needs 6.23 to 6.28 ns. The frame FIFO macros therefore stay on the branch of their capture registers with no planned skew.
   * - lookup decode cycle
     - The third cycle of the loop runs from a bank's capture register into the address register. It decodes the entry, selects the next exposed label from the context and picks one of eight banks within 7.14 - 0.25 = 6.89 ns, less the capture register's clock-to-output and the address register's setup. The banks stand at the west and east edges of the die, and the entry fields sit at the inner ends of the two columns. These ends are about 1,537 um apart (3,125.76 - 2 x 784.48 - 2 x 10 um of halo), so a decode path runs about half that distance to the lookup unit in the centre. The two channels of a column lie about 520 um apart in height (one pair of 502.68 um and two halos). The wire delay of this path is read from the first placement at 7.14 ns.
   * - data transition
     - The kit's Liberty tables are characterized for input transitions from 0.0186 to 2.5074 ns, and their pin limits sit at the last point, so a slew near the limit is read from the widest and least accurate step of each table and gives the next cell a slow, noise-prone edge. The data limit is the smaller of half the characterized range (1.254 ns) and 15% of the 7.14 ns period (1.071 ns), rounded down to 1.07 ns. Every net, resets and scan paths included, must meet it at the slow corner.
   * - clock transition
     - 5% of the period is 0.357 ns, rounded down to 0.35 ns. That is about a third of the data limit and below the table point of 0.6408 ns, so that an edge's slope adds little to the insertion delay and to the spread between the corners. It holds for every net of both clock trees and of the gated branches. Both transition limits are set in the constraints, and the clock tree is still aimed at 150 ps at the sinks. The single-port macros take the clock through a buffer each, moved up the tree for their early clock. The frame FIFO's four macros, whose clock pins span 2.35 mm of the row, take it from a row buffer on their capture branch near the middle of the row and two pair buffers, each driving the clock pins of two neighbouring macros, so that no tree net carries a stub along the row. On revision 3.3's signed-off layout every pin of both clock networks meets the limit, buffer and gate inputs inside the trees included: 0.214 ns worst at the slow corner, 0.143 ns at the typical and 0.112 ns at the fast corner, in the functional and the scan shift mode, with sign-off's parasitics (``runs/clock_transition.rst``).

Power
~~~~~

Static IR drop is limited to 2% (24 mV) per rail at 1.25 times full-load power. Static drop scales with current, so the limit at the power of the workload run is 2% / 1.25 = 1.6% (19.2 mV).

Idle standard-cell power must be at most 15% of full load and power at 25% load at most 40%. If the power above idle grows in proportion to the load, idle at its limit gives 15 + 0.25 x 85 = 36.25% at 25% load. The 25% budget would allow idle up to 20% (x + 0.25 (100 - x) = 40), so the idle budget is the one that binds, and the clock trunk, which toggles while the block is idle, must fit inside it. The three figures are measured on the idle, load25 and workload runs.

The targets are shares of full load, so they stand at the faster clock. Full-load standard-cell power grows about in proportion to the clock, and revision 2.0's 21.9 mW at 117.5 MHz gives an estimate of about 26 mW at 140 MHz (21.9 x 140.06 / 117.5 = 26.1). The IR drop at 1.25 times full load rises with it, from 0.61% in revision 2.0 to an estimated 0.73% against 2%. The whole sign-off run of commit ``658aafe`` measured 25.78 mW in the standard cells at full load (64.15 mW in all, typical corner) and an IR drop of 0.86% on VDD at 1.25 times full load at the slow corner. The testbench's default period is still revision 2.0's 8.51 ns. Every bench run that gives activity for the power figures therefore passes ``+period_ns=7.14``, and the power check refuses activity whose clock period differs from the constraints'.

Revision 3.1 lowers full-load standard-cell power by at least 10%, to at most 23.2 mW, with idle at most 15% and 25% load at most 40% of the new full load (9.28 mW at 23.2 mW), and cell area not above revision 3.0's 818,102 um2. Recovery keeps at least +0.10 ns of setup at the slow corner and +0.05 ns of hold at the fast corner. A cut at full load alone could be at most 2.505 mW before the 25% share passed 40% (9.310 / 0.40 = 23.275 mW), so the plan takes levers that also act at 25% load. The breakdown of revision 3.0 (``runs/power_breakdown_3_0.rst``) puts 7.59 mW in the flops' data pins and outputs, 4.88 mW in 7,134 timing buffers that global placement added, 5.65 mW in the clock tree's buffers, 3.68 mW in the flops' clock pins, 2.0 mW in synthesized logic and 0.46 mW in 2,068 hold cells; leakage is 10 uW and SRAM accesses are at the least the function needs. The plan, with the saving that each step made in the trials at full load, 25% load and idle (``runs/power_recovery.rst``):

- Clock tree and hold: leaves of at most seven sinks, hold margin of 0.05 ns after the tree and sizing recovery in the ECO stage, -0.45, -0.27 and -0.27 mW. The gates stand within 190 um of their sinks' centres already, and their sinks spread over 300 to 1,400 um, so gates are neither moved nor cloned; the input-stage gates and the ingress root buffer stay as they are.
- Placement and repair that price the bench's full-load activity, at a placement density of 0.75: -1.26, -0.46 and -0.12 mW.
- Density 0.8 and sizing recovery after global routing, above 0.15 ns of slack: -0.33, -0.13 and +0.07 mW.
- RTL data masks in the realigner queue and the egress skid: -0.51, -0.09 and -0.06 mW; in the FIFO BIST compare registers: -0.28, -0.02 and +0.12 mW.
- Buffers at the ``clk`` pin that keep each tree's mean insertion within 0.1 ns of revision 3.0's at both corners, as the integration notes give it to the chip: +0.04 mW at each load.

Together -2.80, -0.94 and -0.22 mW: 22.99 mW at full load, 8.37 mW (36.4%) at 25% load and 2.12 mW (9.2%) idle. Between placements of one flow the gated clock tree moves by up to 0.5 mW, which is why the plan aims below 23.2 mW by more than any one step. The sign-off configuration of the project holds standard-cell power, sign-off's ``power_mw - macro_power_mw``, to the revision's measured figure as a goal, so that a cut in SRAM power cannot hide a rise in the cells. The reset repairs of revisions 3.2 and 3.3 add eight flops on the ungated clock (the two stages of ``u_reset_core_delay`` and of ``u_reset_axil_delay``, and the ports' copies of the core stop). Revision 3.3's signed-off layout gives 22.94 mW at full load, 8.29 mW (36.1%) at 25% load and 1.86 mW (8.1%) idle.

Outline
~~~~~~~

The macro area is 8 x 784.48 x 191.34 um2 for the incoming-label banks, 2 x 784.48 x 191.34 um2 for the tunnel banks and 4 x 702.83 x 136.97 um2 for the FIFO, which is 1,501,024 + 385,067 = 1,886,091 um2, or 1.886 mm2. The standard cells are estimated at 0.55 to 0.8 mm2 with every flop counted at the area of its scan twin. At 52% utilization the core is (1.886 + 0.55) / 0.52 = 4.68 mm2 to (1.886 + 0.8) / 0.52 = 5.17 mm2, which at 2:1 is 3.06 x 1.53 mm to 3.21 x 1.61 mm. The first synthesis gave 0.654 mm2 of cells at twelve contexts with every flop counted as a scan flop (8,323 flops at 63.50 um2 each), so the derivation gives a core of 3125.76 x 1553.58 um and a die of 3141.12 x 1570.56 um (4.933 mm2) at 52.3%. That outline was frozen with the RTL: the floorplan script now places the die and core at these figures whatever the netlist, so that a later synthesis cannot move the area that chip integration reserves. The starting utilization on the frozen outline (standard cells with every flop at its scan twin's area, and macros, over the core) must lie within 52% plus or minus 2 points; the floorplan check reports it and fails outside that band, and a netlist that leaves the band needs a new outline decision, not a silent change.

A bank column is two facing pairs. Each pair is 191.34 + 120 + 191.34 = 502.68 um tall with a channel of about 120 um, so the column is 4 x 191.34 + 2 x 120 = 1,005 um of macros and channels, about 1,030 um with the halos. The FIFO row below it is 136.97 um tall and 4 x 702.83 = 2,811 um long, within the core width. The south band is sized from its logic: the ingress, realigner and egress cells, 124,642 um2 at the target utilization, need 79.38 um, against the plan's estimate of about 150 um. The stack from the south edge is 150 + 137 + 1,030 = 1,317 um, which leaves at least 213 um of the 1.53 mm core height for the row halos and the channel mouth at the top. The two columns take 2 x 784.48 = 1,569 um of the width and leave 1,492 um or more in the middle for the tunnel banks (784.48 um wide) and the centre logic.

Header contexts
~~~~~~~~~~~~~~~

A 64-byte frame is four beats. Its first beat enters at cycle 0, its first output beat leaves at 18 and its last at 21. Counting its context to cycle 21 gives 22 cycles. That is a bound and not the residency, because the context is freed when the realigner passes the last beat to the egress, before that beat is on the port. At one frame every four cycles, at most ceil(22 / 4) = 6 frames hold a context at once, and a context freed by the end of cycle 21 is ready for the frame that arrives at 24. Six contexts therefore hold the rate. Six still suffice at the latency limit, where the bound is 24 cycles, provided a freed context can be allocated in the next cycle.

``HEADER_CONTEXTS`` is set at the first synthesis, within 6 to 12, to the value that comes nearest the estimate of cells before scan. A context costs about 570 cells, so even twelve leave the block at 21,185 cells, and twelve is the chosen value. The workload run gives 4.00 cycles a frame at twelve, and ``make bench-contexts6`` gives 4.00 at six.

Risks
-----

* The third loop cycle must reach from the capture register of the farthest bank to the lookup unit and back to the address register within one period.
* The 1P SRAM read does not fit one period without the planned early clock, and the 2P read leaves less than a nanosecond.
* The stream ports have only 3.49 ns inside the block, and FIFO slice 2 blocks the lower layers north of the ``m_axis`` pins.
* The 256 stream bits and the realigner converge on the south edge under the TopMetal straps and their via stacks.
* The clock trunk toggles while the block is idle.
* The long incoming-label banks leave narrow channels, most of all at the small end of the outline.

Each is measured at the first placement at the new clock, and the floorplan or the microarchitecture is changed if it cannot be met.
