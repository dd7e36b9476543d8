Marabou-LSE integration notes
=============================

Marabou-LSE is a flat hard block that abuts the parser on the west half of its south edge and the queue manager on the east half, and takes its register accesses from the control hub across the die. These notes give what the chip must provide at the boundary of revision 3.3, the 140 MHz speed grade of the block with its standard-cell power recovered and both resets taken at clock edges, and what it gets back. The ports and registers are specified in the Marabou-LSE interface document, the microarchitecture, floorplan and budgets in the Marabou-LSE specification, and the earlier releases in the Marabou-LSE releases document.

Revision 3.3
------------

Revision 3.3 is revision 3.2 with a repaired register interface reset. ``s_axil_aresetn`` alone is now sampled by ``s_axil_aclk`` and acts at its edges (Resets), so a reset of the register interface alone is safe at any moment and keeps the configuration, counters and tables. It must stay low for at least two ``s_axil_aclk`` cycles while both clocks run. The AXI4-Lite stage takes no access from the third rising edge of ``s_axil_aclk`` after ``s_axil_aresetn`` falls instead of at once, drops BVALID and RVALID at that edge, and takes an access again at the sixth edge after it rises instead of the fourth. The clock periods, port delays, outline, pins, macros, grid, supply taps and every other cycle count are revision 3.2's. The new RTL is laid out afresh, so these views change and must be taken again:

- the GDS, the gate-level netlists and the SPEF;
- the scan stitching order, with patterns generated again from it (Scan and test mode);
- the timing models and the antenna figures of the LEF's pins;
- the power figures.

Revision 3.3's layout was made a second time, on the same placement, with a new clock tree for the frame FIFO row (Marabou-LSE design review, row R33-5). The scan stitching order is that of the first layout; the GDS, netlists, SPEF, timing models and the antenna figures of the LEF's pins are the second layout's, and the views of the first must not be used.

Each tree keeps revision 3.0's mean insertion delay within 0.02 ns at both corners: 2.319 ns (slow) and 1.006 ns (fast) for ``clk``, and 2.354 ns and 0.988 ns for ``s_axil_aclk``. Cell area is 799,621 um2 and wire 3.80 m.

Power and IR drop come from the whole run of commit ``c9f5a70``, typical corner, with the testbench's activity at 7.14 ns:

- full load: 61.351 mW, of which 22.937 mW in standard cells (revision 3.2: 61.727 and 23.302 mW)
- 25% load: 13.173 mW, of which 8.287 mW in standard cells (36.1% of full load)
- idle: 2.505 mW, of which 1.857 mW in standard cells (8.1%)
- static IR drop at 1.25 times full-load power on the worst rail, VDD: 7.81 mV (0.72%) at the slow corner and 8.11 mV (0.68%) at the typical corner, against 2%

Revision 3.2
------------

Revision 3.2 is revision 3.1 with a repaired core reset. ``rst_n`` alone is now sampled by ``clk`` and acts at its edges (Resets), so a core reset in traffic is safe at any moment. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at least two ``s_axil_aclk`` cycles. The ports stop taking transfers at the third rising edge of ``clk`` after ``rst_n`` falls instead of at once, and the core runs from the fifth rising edge after it rises instead of the third. The clock periods, port delays, outline, pins, macros, grid, supply taps and every other cycle count are revision 3.1's. The new RTL is laid out afresh, so these views change and must be taken again:

- the GDS, the gate-level netlists and the SPEF;
- the scan stitching order, with patterns generated again from it;
- the timing models, in which ``rst_n`` is timed against ``clk`` alone (revision 3.1 also timed it against ``s_axil_aclk``, at a synchronizer that revision 3.2 no longer has), and the antenna figures of the LEF's pins;
- the power figures.

Each tree keeps revision 3.0's mean insertion delay within 0.04 ns at both corners: 2.351 ns (slow) and 1.034 ns (fast) for ``clk``, and 2.356 ns and 0.990 ns for ``s_axil_aclk``. Cell area is 805,169 um2 and wire 3.74 m.

Power and IR drop come from the whole run of commit ``e287249``, typical corner, with the testbench's activity at 7.14 ns:

- full load: 61.727 mW, of which 23.302 mW in standard cells (revision 3.1: 61.350 and 22.986 mW)
- 25% load: 13.546 mW, of which 8.658 mW in standard cells (37.2% of full load)
- idle: 3.001 mW, of which 2.353 mW in standard cells (10.1%)
- static IR drop at 1.25 times full-load power on the worst rail, VSS: 8.47 mV (0.78%) at the slow corner and 8.86 mV (0.74%) at the typical corner, against 2%

Revision 3.1
------------

Revision 3.1 is a drop-in replacement for revision 3.0 with 10.8% less standard-cell power at full load. The clock periods, port delays, outline, every pin with its place, layer and order, the LEF's size, pins, supply taps and obstructions, the macros and their places, the power grid, the supply taps, the routing layers, the function at the ports and registers and every cycle count are revision 3.0's, so the chip floorplan, the neighbours and the software do not change. Inside the block the placement, the clock tree, the repair and three data masks in the RTL are new, so these views change and must be taken again:

- the GDS, the gate-level netlists and the SPEF;
- the scan stitching order, which follows placement: chip-level scan patterns made from revision 3.0's order do not apply to revision 3.1 and are generated again from the new order (chain lengths 1,040 to 1,041 flops, eight chains, as before);
- the timing models (``views/marabou_lse_slow.lib`` and ``views/marabou_lse_fast.lib``) and the antenna figures of the LEF's pins, which follow the new routing; the rest of the LEF is revision 3.0's line for line;
- the power figures below.

Each clock tree keeps revision 3.0's mean insertion delay within 0.02 ns at both corners (Clocks), since the chip times the ports against it: the new tree is shallower, and three buffers at the ``clk`` pin take the difference. Cell area fell from 818,102 to 802,959 um2 and wire from 3.99 to 3.77 m.

Power and IR drop come from the whole run of commit ``a969a9e``, typical corner, with the testbench's activity at 7.14 ns:

- full load: 61.350 mW, of which 22.986 mW in standard cells (revision 3.0: 64.153 and 25.782 mW)
- 25% load: 13.252 mW, of which 8.370 mW in standard cells (36.4% of full load; revision 3.0: 9.310 mW, 36.1%)
- idle: 2.771 mW, of which 2.123 mW in standard cells (9.2%; revision 3.0: 2.341 mW, 9.1%)
- static IR drop at 1.25 times full-load power on the worst rail, VDD: 14.70 mV (1.36%) at the slow corner and 15.30 mV (1.27%) at the typical corner, against 2% (revision 3.0: 0.86% and 0.80%). The denser placement draws more current from the same straps in a smaller area.

Revision 3.0
------------

Revision 3.0 runs the block at 140 MHz with the function of release 2.1, CONTROL.STACK_EXC included. It is an all-layer revision on the outline of revision 2.0, so its GDS, netlists, parasitics and timing models are new, while everything that the chip floorplan rests on stays where it was. The table sets the figures at the boundary beside those of revision 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - revision 2.0 and release 2.1
     - revision 3.0
   * - ``clk`` period
     - 8.51 ns (117.5 MHz)
     - 7.14 ns (140.06 MHz)
   * - ``s_axil_aclk`` period, ``clk`` divided by two outside the block and edge-aligned
     - 17.02 ns
     - 14.28 ns
   * - scan shift period, both clock pins
     - 40 ns
     - 40 ns
   * - stream port delay (``s_axis_*``, ``m_axis_*``), input and output
     - 3.4 ns
     - 3.4 ns
   * - register interface port delay (``s_axil_*``), input and output
     - 9.4 ns
     - 9.4 ns
   * - share of a stream port path inside the block, after 0.25 ns of uncertainty
     - 4.86 ns
     - 3.49 ns
   * - share of a register interface path inside the block, after 0.25 ns of uncertainty
     - 7.37 ns
     - 4.63 ns
   * - CONTROL bit 2, STACK_EXC
     - in release 2.1 only, read as 0 in revision 2.0
     - in every part, reset value 0
   * - sustained rate, one 64-byte frame every four cycles
     - 15.0 Gb/s
     - 17.9 Gb/s

The port delays stay in nanoseconds, because neither the output logic of the parser and the queue manager nor the wire from the control hub becomes faster with the clock. The neighbours keep the same time at the faster clock, and the block's own share of each port path falls instead. Paths between the two clocks carry the allowance between the clock pins (see Clocks) as before.

With STACK_EXC set, a frame whose outcome is a stack error leaves unchanged for the exception port with CONTROL.EXC_PORT and CONTROL.EXC_TC instead of being dropped, and it is still counted in STACK_ERROR (Marabou-LSE interface document, sections Classification and Registers). With the bit clear, which is its reset value, the block behaves as revision 2.0, so software that never sets it sees no change. A core reset clears the bit, while a reset of the register interface alone and a BIST start leave it.

The outline (3141.12 by 1570.56 um), every pin with its place, layer and order, the macro set, the power grid, the supply taps and the routing layers are those of revision 2.0. The LEF keeps its size, pins, supply taps and obstructions, and the antenna areas of the pins' nets come from the new routing. Two changes inside the block cannot be seen at the pins:

- The four frame FIFO macros moved along their row. The spare width of the row now forms one gap of 170.4 um just west of the ``m_axis`` pins (x = 1,485.3 to 1,655.7 um), and the other four gaps are 36 um, where revision 2.0 had five gaps of 62.9 um. Placement puts the egress control in the wide gap, so that ``m_axis_tready`` reaches its registers within the stream share. The LEF blocks every layer over the whole die, so the move does not show in it.
- Each single-port macro, the eight incoming-label banks and the two tunnel banks, takes its clock about 0.7 ns ahead of its capture registers, because a single-port read needs 7.40 to 7.52 ns at the slow corner against the 7.14 ns period (Marabou-LSE specification, section Budgets). The lead is 0.69 to 0.86 ns at the slow corner and 0.27 to 0.38 ns at the fast corner on the layout of the whole run of commit ``658aafe`` (``make timing-classes``), whose final DEF equals that of commit ``f33c681`` byte for byte. It lies inside the block's clock tree, so the pins and the timing models do not show it, and a flat chip timing run on the block's netlist and SPEF sees it as part of that tree, as the block's own sign-off does.

Power and IR drop are measured on revision 3.0's routed database, with the testbench's activity at 7.14 ns, as given under Power and IR drop below. The figures come from the whole run of commit ``658aafe``, at the typical corner unless a corner is named:

- idle: 2.989 mW, of which 2.341 mW in standard cells (9.1% of full load)
- 25% load: 14.194 mW, of which 9.310 mW in standard cells (36.1%)
- full load: 64.153 mW, of which 25.782 mW in standard cells and 38.371 mW in the SRAMs, an estimate from the kit's typical Liberty
- sign-off's static IR drop at the workload's power: 2.69 mV (0.224%) on VDD and 2.74 mV (0.229%) on VSS, against 1.6%
- static IR drop at 1.25 times full-load power on the worst rail, VDD: 9.29 mV (0.86%) at the slow corner and 9.58 mV (0.80%) at the typical corner, against 2%

Clocks
------

``s_axil_aclk`` is ``clk`` divided by two outside the block. Its rising edges must be aligned with every other rising edge of ``clk``, and either set of alternate edges will do, because every transfer between the two domains is a toggle handshake. The block times the two clocks as synchronous and balances its own two trees against each other, so its timing holds only if the edges arrive together at the pins.

The edges of the two pins may differ by at most 0.15 ns in either direction. The block's constraints add this allowance to the uncertainty between the two clocks, which becomes 0.25 + 0.15 = 0.40 ns for setup and 0.05 + 0.15 = 0.20 ns for hold, in both directions. The chip clock tree must deliver the two pins within the allowance at every corner.

The insertion delay of a tree is taken as the mean clock arrival at its registers and SRAM clock pins, midway between the early and the late arrival, which is also the point from which the port budgets count. The table gives sign-off's figures for revision 3.1, from the whole run of commit ``a969a9e``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - clock
     - slow corner (1.08 V, 125 C)
     - fast corner (1.32 V, -40 C)
   * - ``clk``
     - 2.336 ns
     - 1.031 ns
   * - ``s_axil_aclk``
     - 2.332 ns
     - 0.981 ns

Revision 3.0's figures, from the whole run of commit ``658aafe``, were 2.322 ns (slow) and 1.015 ns (fast) for ``clk`` and 2.337 ns and 0.984 ns for ``s_axil_aclk``; the block's clock-tree check holds each within 0.1 ns of these. Revision 2.0's figures, from the whole run of commit ``4f3308f``, were 2.340 ns (slow) and 0.992 ns (fast) for ``clk`` and 2.252 ns and 0.944 ns for ``s_axil_aclk``. The timing models hold the earliest and the latest arrival of each tree as clock-tree arcs on its clock pin.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are active low. Each can be asserted asynchronously, at any time and in either order, and is released inside the block through a two-flop synchronizer. Both resets together take effect at once. ``rst_n`` alone is sampled by ``clk``: the ports stop taking transfers at the third rising edge of ``clk`` after it falls (the AXI4-Lite stage at the first rising edge of ``s_axil_aclk`` from there), and the core is cleared after the fourth, so ``clk`` must run while ``rst_n`` is low and ``rst_n`` must stay low for at least two ``s_axil_aclk`` cycles. Its release is counted the same way, and the core runs from the fifth rising edge after ``rst_n`` rises. ``s_axil_aresetn`` alone is sampled by ``s_axil_aclk``: the AXI4-Lite stage takes no access from the third rising edge of ``s_axil_aclk`` after it falls and is cleared after the fourth, so it must stay low for at least two ``s_axil_aclk`` cycles, with both clocks running. The first access after its release transfers at the sixth rising edge of ``s_axil_aclk`` after it rises at the earliest. The edges are given in the Marabou-LSE interface document, section Resets. Neither reset needs to be asserted with the other, and the table gives what each neighbour sees.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - reset asserted
     - parser (ingress stream)
     - queue manager (egress stream)
     - control hub (AXI4-Lite)
   * - ``rst_n`` alone
     - ``s_axis_tready`` low from the third edge. After release the rest of a frame that was cut is taken and dropped, up to and including its TLAST beat.
     - A frame in progress is closed with a TLAST beat whose abort bit ``m_axis_tuser[3]`` is 1. Nothing else leaves during the reset.
     - No access is taken after the stage stops. An access taken and not yet answered by then is answered with SLVERR.
   * - ``s_axil_aresetn`` alone
     - Traffic goes on.
     - Traffic goes on with the last configuration.
     - No access transfers from the third edge, and BVALID and RVALID fall at the third edge. An access that transferred earlier is carried out whole, and a response to it not taken by then is dropped.
   * - both
     - Stream port stages reset, ``s_axis_tready`` low.
     - Stream port stages reset, ``m_axis_tvalid`` low.
     - Interface reset.

Both resets together reset the stream port stages as well, so a frame in progress is cut without a closing beat, and the parser and queue manager must be reset with them.

The queue manager must sample the abort bit on the TLAST beat, because it is valid only there. The egress port and traffic class are constant within a frame and can be taken from any beat.

After a core reset the forwarding enable in CONTROL is 0, so ``s_axis_tready`` stays low, apart from the discard of a cut frame, until software has loaded both tables and set the bit. The same holds after every BIST run.

A neighbour may offer a transfer in the first cycle after it releases a reset. The transfer is held by the AXI handshake until the block raises its ready, which it does once its own synchronizer has released the logic behind the port, and the transfer then completes normally. The handshake between the clocks is back in step after any order of resets, so the first register access after a release of either reset is carried out exactly once. An access that the control hub offers while ``rst_n`` is falling is either taken before the AXI4-Lite stage stops, and then carried out by the core and answered normally or answered with SLVERR, or waits for the release.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - pins
     - count
     - placement
   * - ingress stream (``s_axis_*``)
     - 147
     - south edge, west half, Metal2, in the order of the parser's pins
   * - egress stream (``m_axis_*``)
     - 155
     - south edge, east half, Metal2, in the order of the queue manager's pins
   * - ``clk``, ``rst_n``, AXI4-Lite (``s_axil_*``)
     - 118
     - west edge, Metal3
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - west edge, Metal3

The order of the stream pins along the south edge is taken from the pin-order file that is written at RTL freeze. The west-edge pins are placed below the west bank column and at the mouths of its channels. Every signal pin is one shape, 0.2 um wide, that reaches 0.72 um into the block from the die's edge. The north and east edges have no pins. Every pin has kept its place and layer since release 1.1.

Supply enters through five TopMetal2 taps a rail. The power grid places them on the straps of each net nearest the middle of the die, at a tenth, three tenths, half, seven tenths and nine tenths of its width, and the LEF gives each tap as a 6 by 6 um square of its strap. The chip grid must reach every tap. The table gives the centres of the taps, in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - rail
     - y
     - x
   * - VDD
     - 802.76
     - 314.11, 942.34, 1570.56, 2198.78, 2827.01
   * - VSS
     - 788.76
     - 314.11, 942.34, 1570.56, 2198.78, 2827.01

The static IR-drop limit of the block is measured from those taps, so the drop of the chip grid up to the taps adds to it and must be budgeted at the chip level.

Scan and test mode
------------------

``test_mode`` is a static pin. It is 1 throughout every test mode and 0 in functional operation. While it is 1, the reset synchronizers pass ``rst_n`` and ``s_axil_aresetn`` straight through, so the tester controls the resets directly.

``scan_en`` is 1 during shift. It also drives the test enable of every clock gate, so all flops are clocked while a chain shifts. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop, and each chain crosses between the two clock domains only through a lockup latch, which adds no shift cycle. The chains are stitched by placement, so revision 3.3 has an order of its own, handed off as ``build/handoff/marabou_lse_scan_chains.txt``, and test patterns of earlier releases and revisions, revision 3.2's among them, do not apply: chip-level patterns are generated again from revision 3.3's order. Chains 0 and 1 hold 1,042 flops each, and chains 2 to 7 hold 1,041. The tester drives both clock pins with the shift clock and strobes the scan pins at a quarter of its period.

The SRAMs are not on the chains. They are tested by the memory BIST in ``func``, started and read through the registers as the interface document gives.

Hand-off views
--------------

``make handoff`` builds every view from the final database into ``build/handoff/``, and ``make signoff`` builds them before it runs the sign-off command. The views depend on the final database alone, so the target never starts the flow again. The LEF and the two timing models are also committed under ``views/`` for review, and the sign-off command holds them equal to the ones just built. ``make update-views`` copies newly built ones there. The GDS merge writes fixed time stamps, so two builds of one DEF give the same GDS byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - view
     - file
     - content
   * - GDS
     - ``build/handoff/marabou_lse.gds``
     - the merged layout of the block, macros included
   * - LEF
     - ``build/handoff/marabou_lse.lef``, ``views/marabou_lse.lef``
     - the abstract with its size, pins, supply taps and obstructions
   * - Liberty timing model
     - ``build/handoff/marabou_lse_slow.lib``, ``build/handoff/marabou_lse_fast.lib``, and their copies in ``views/``
     - the block as one cell in ``func``, at the slow and the fast corner
   * - scan-inserted netlist
     - ``build/handoff/marabou_lse.v``, ``build/handoff/marabou_lse_pg.v``
     - the routed netlist with the scan chains and lockup latches, without and with supply connections (the first leaves out the filler cells)
   * - SPEF
     - ``build/handoff/marabou_lse_slow.spef``, ``build/handoff/marabou_lse_fast.spef``
     - parasitics extracted from the routed block
   * - SDC
     - ``build/handoff/marabou_lse_func.sdc``, ``build/handoff/marabou_lse_shift.sdc``
     - the constraints of ``func`` and ``shift`` resolved on the routed database, including the allowance between the clock pins
   * - pin-order file
     - ``flow/pin_order.txt``
     - the order of the stream pins agreed with the parser and queue manager
   * - power figures
     - section Revision 3.0 of these notes
     - standard-cell and macro power for the idle, load25 and workload runs of the testbench

Using the views
---------------

Each timing model is written from the routed database and its extracted parasitics, in a session that loads only its own corner. Its arcs run from the inputs to the registers behind them and from the registers to the outputs, relative to the clock pins, with the clock trees inside. The delay arcs are written without derates and the setup and hold arcs with the block's own 5% derates, so the chip applies its usual 5% cell derates to the block's instance as well.

The port budgets of the block count from a register near the mean clock arrival, which the SDC views name as the reference pin of each port delay, while the arcs of a model count from the clock pin. At the chip level the ports are therefore timed against the insertion delays given under Clocks. Where a port's register shares part of its clock path with the reference register, the block's own timing takes a credit for the shared part that no model can carry, so the models are pessimistic by that credit. On release 1.0's layout it reached 193.5 ps at the slow corner (``s_axil_arready``, setup) and 93.3 ps at the fast corner (``m_axis_tdata[13]``, setup). It was not measured on revision 2.0. On revision 3.0's views, in the whole run of commit ``658aafe``, it reaches 197.4 ps at the slow corner (``scan_out[2]``, setup) and 83.3 ps at the fast corner (``s_axil_rdata[12]``, setup). On revision 3.1's views, in the whole run of commit ``a969a9e``, it reaches 217.1 ps at the slow corner (``s_axil_arready``, setup) and 83.2 ps at the fast corner (``s_axil_rdata[30]``, setup). On revision 3.2's views, in the whole run of commit ``e287249``, it reaches 270.0 ps at the slow corner (``s_axil_rdata[1]``, setup) and 83.9 ps at the fast corner (``s_axil_rdata[22]``, setup).

The timing models leave out the following:

- shift mode, which must be timed flat with the netlist, the SPEF and the SDC of ``shift``
- paths between registers inside the block
- arcs at ``test_mode`` and ``scan_en``, which ``func`` holds at 0 (their pin capacitance is given)
- the bound of ``rst_n`` and ``s_axil_aresetn`` within one period of their clock from the pin, without clock latency

The models time the two resets against their clock pins, with the block's clock tree inside the arc, so a chip constraint that ignores clock latency reads them up to one insertion delay optimistic. At the slow corner the bound of ``rst_n`` leaves 4.563 ns of its 7.14 ns on revision 3.0, with 2.371 ns of arrival at the synchronizer. Revision 2.0's record run left 6.98 ns of its 8.51 ns bound, with 1.32 ns of arrival at the synchronizer, which stood near the centre of the die.

Every port pin drives only a buffer placed at the pin, so the pin load that a model holds as a lump is a short wire and one buffer input. An earlier layout left three scan inputs with 0.11 to 0.19 pF inside the block, which the models carried up to 33 ps off, and the flow now keeps each port buffer at its pin.

The LEF blocks every layer from Metal1 to TopMetal2 over the whole die, so the chip routes nothing across the block. The signal pins and the supply taps lie inside these obstructions, and the signal pins carry the antenna areas of their nets. The SPEF files are extracted from the final DEF as the block's sign-off extracts them (``flow/extraction.tcl``): with the kit's extraction rules, which hold a single model, with each cut layer at the technology LEF's resistance, and with the capacitance of each corner scaled as its capacitance unit, ``*C_UNIT 1.12 PF`` at the slow corner (max RC) and ``*C_UNIT 0.88 PF`` at the fast corner (min RC). A reader that takes the unit into account, as OpenSTA does, gets sign-off's parasitics. The project's own checks take the typical corner's SPEF from the same extraction at nominal capacitance. The date line of every SPEF is left empty, so the files of one layout are the same from run to run. The flow's own stages keep the platform's extraction settings, so that their results do not move. The SDC views source no script and give every value resolved. Their reference registers were chosen at the slow corner, and the driving cell of the inputs names no library, so the files serve both corners.

The views rest on the parasitics of the block's sign-off. The timing models are written from the hand-off SPEF, and ``make compare-views-signoff`` writes them again from the SPEF files of the sign-off run of the same layout and compares every table by arc class (``checks/views_compare.py``), failing above 20 ps. The difference of a table is the largest over the index points that both models hold, since each model chooses its own index values, and keeps its sign (hand-off model minus the model from sign-off's parasitics). The classes are clock to output, output transition, input setup, input hold, recovery and removal at the reset pins, and any other arc on its own. On revision 3.0, in the whole run of commit ``658aafe``, the models equalled those from sign-off's parasitics in every table at both corners, with 0.0 ps in every class. In the whole run of commit ``4f3308f`` the models of revision 2.0 and of release 2.1 equalled those from sign-off's parasitics in every table at both corners, with 0.0 ps in every class, as for the earlier releases.

``make check-views`` reads the views with OpenROAD and OpenSTA, as a chip flow reads them, and not with the tool that wrote them. It reads the LEF with the kit's technology LEF and checks its size against the die, its pins against the ports of the netlist, its supply pins against the taps and its obstructions over the die and the macros. It then times the ports through each model in a wrapper netlist with the port budgets of ``func``, and compares every port's setup and hold slack with the block's own timing of the routed database on the same parasitics, without the shared-path credit. Because a model's arcs count from the clock pin and the block's budgets from the reference register, each model slack is first moved by that register's late arrival for input setup and output hold, and by its early arrival for input hold and output setup. A model slack may lie at most 5 ps above the block's (optimistic) and 10 ps below it (pessimistic). The ``clk`` pin's routed net carries the LEF's via resistance, which a model can hold only as a lumped pin capacitance and arcs at the pin, so the ``clk``-domain port paths came out 5.0 to 8.2 ps pessimistic through release 1.0's models at the slow corner and up to 5.7 ps at the fast one (``runs/view_parasitics.rst``). On revision 3.0, in the whole run of commit ``658aafe``, the LEF passes and all 844 port paths lie within that window at both corners, the largest differences being -7.2 ps at the slow corner (``scan_out[0]``, setup) and -5.0 ps at the fast corner (``m_axis_tdata[58]``, setup). In the whole run of commit ``4f3308f`` the LEF passed and all 844 port paths of revision 2.0 and of release 2.1 were within the window at both corners, the largest differences being -5.8 ps at the slow corner (``m_axis_tdata[77]``, setup) and -2.4 ps at the fast corner (``scan_out[4]``, setup). ``make check-views-bad`` shows that the check fails on a LEF without ``s_axis_tdata[0]`` and on a slow model whose setup arc at ``s_axis_tdata[5]`` asks 0.1 ns more.

Power and IR drop
-----------------

The power figures come from the activity of the idle, load25 and workload runs of the testbench on the routed database, at the typical corner and from each run's first input beat (``make own-checks``), with the parasitics extracted as sign-off extracts them (``flow/extraction.tcl``). The testbench runs at the period of the constraints, and the power check refuses activity whose ``clk`` period differs from it by more than 1%. The SRAM share rests on the kit's typical Liberty and is an estimate.

Static IR drop is limited to 2% of the supply per rail at 1.25 times full-load power, measured from the five TopMetal2 taps per rail. Two analyses give a figure, and they use different powers.

The sign-off command's ``ir`` check takes the power of the whole workload run at the typical corner. That average includes the table loading through the register interface, which fills about a third of the run, so it lies well below full load, and the check holds the drop at that power to 1.6%.

The own check ``ir-full-load`` takes the activity of the same run from its first input beat, which is the full-load window of the power figures. It analyzes the routed grid at that power and again with every instance at 1.25 times its power, and judges the second result against 2% of the supply. It runs at the slow corner (1.08 V, 125 C), where the targets are set, so the limit there is 21.6 mV, and at the typical corner (1.2 V), of which the specification's 24 mV are 2%. The slow corner draws less power on the same activity because its supply is lower. A resistive grid gives 1.25 times the drop at 1.25 times the power, and the window spreads its power differently from the whole run, so the sign-off figure cannot simply be scaled to full load. SRAM currents rest on the kit's Liberty and are estimates, and the drop of the chip grid up to the taps is not included.

Revision 3.2's, 3.1's and 3.0's figures are listed under their sections above. Revision 2.0's, from the whole run of commit ``4f3308f`` at 8.51 ns, were idle 2.15 mW (1.61 mW in standard cells), 25% load 11.73 mW (7.63 mW) and full load 54.07 mW (21.86 mW), and release 2.1's were the same to 0.01 mW. Their IR figures were these, the same for release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 18 20 26 18 18

   * - analysis
     - corner
     - power
     - VDD drop
     - VSS drop
   * - sign-off ``ir``
     - typical, 1.2 V
     - 34.6 mW, whole workload run
     - 2.15 mV (0.18%)
     - 2.16 mV (0.18%)
   * - ``ir-full-load``
     - slow, 1.08 V, 125 C
     - 57.4 mW, 1.25 times the window
     - 6.24 mV (0.58%)
     - 6.61 mV (0.61%)
   * - ``ir-full-load``
     - typical, 1.2 V
     - 67.6 mW, 1.25 times the window
     - 6.45 mV (0.54%)
     - 6.93 mV (0.58%)

The worst point of the own check depends on where placement puts its cells. Release 1.0 dropped 9.13 mV (0.85%) on VSS at the slow corner, with the same grid, taps, activity window and analysis, because placement repair had put a cluster of buffers on the ingress beat data and the FIFO read data on the Metal1 rails at y = 75.6 and 79.4 um, drawing 0.35 mW within 100 um of three rows. The placement of a few hundred microwatts of cells on one rail can therefore move this figure by about 0.3% of the supply (``runs/ir_drop_2_0.rst``).

Metal fill and density
----------------------

The block carries no metal fill. Its GDS holds the filler cells of the rows and no fill shapes on the metal or active layers, so the chip integrator fills it with the chip, to the kit's density rules, after the block is placed. The kit's density rules were not run on the block, because an unfilled block fails them by construction and the figure would say nothing about the filled chip.

Earlier revisions
-----------------

Revision 2.0 was an all-layer revision with the function of release 1.1, at 8.51 ns. For the chip it kept every pin of release 1.1 at its place and layer, the outline and the supply taps, and changed nothing at the ports. Its timing models were written from its own routed database. Its eight chains were stitched afresh by placement, with 1,041 flops in chains 0 to 5 and 1,040 in chains 6 and 7. It placed 45 groups of 19 spare cells, replaced the buffer chains of the core reset with a planned tree at most eight cells deep, and began writing the GDS without time stamps.

Release 2.1 added STACK_EXC as a metal-only change of revision 2.0, built from nine of its spare cells, and changed only Metal1 to Metal5 and their vias. Its new register lengthened chain 6 by one flop, and its views were handed off from ``build/eco2/handoff/``.

Revision 2.0 and release 2.1 are rebuilt with their own views from commit ``4f3308f`` by ``make release-2``, and releases 1.0 and 1.1 from commit ``94101dc`` by ``make release-1``. Each target checks its commit out in a git worktree under the build folder, writes the limits files that the commit holds into a lock folder beside the worktree, and runs that commit's own ``make signoff``.
