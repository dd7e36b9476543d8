Marabou-LSE integration notes
=============================

Marabou-LSE is a flat hard block that abuts the parser on the west half of its south edge and the queue manager on the east half, and takes its register accesses from the control hub across the die. These notes give what the chip must provide at the boundary of the block and what it gets back. The ports and registers are specified in the Marabou-LSE interface document, and the microarchitecture, floorplan and budgets in the Marabou-LSE specification.

Clocks
------

``s_axil_aclk`` is ``clk`` divided by two outside the block. Its rising edges must be aligned with every other rising edge of ``clk``, and either set of alternate edges will do, because every transfer between the two domains is a toggle handshake. The block times the two clocks as synchronous and balances its own two trees against each other, so its timing holds only if the edges arrive together at the pins.

The edges of the two pins may differ by at most 0.15 ns in either direction. The block's constraints add this allowance to the uncertainty between the two clocks, which becomes 0.25 + 0.15 = 0.40 ns for setup and 0.05 + 0.15 = 0.20 ns for hold, in both directions. The chip clock tree must deliver the two pins within the allowance at every corner.

The insertion delay of a tree is taken as the mean clock arrival at its registers, midway between the early and the late arrival, which is also the point from which the port budgets count. The figures are sign-off's mean clock arrivals at the registers and SRAM clock pins of revision 2.0, in the whole run of commit ``4f3308f`` (the Marabou-LSE releases document). Release 2.1's differ by at most 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - clock
     - slow corner (1.08 V, 125 C)
     - fast corner (1.32 V, -40 C)
   * - ``clk``
     - 2.340 ns
     - 0.992 ns
   * - ``s_axil_aclk``
     - 2.252 ns
     - 0.944 ns

The timing models hold the earliest and the latest arrival of each tree as clock-tree arcs on its clock pin.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are active low. Each can be asserted asynchronously, at any time and in either order, and is released inside the block through a two-flop synchronizer in its own domain. Neither needs to be asserted with the other, and the table gives what each neighbour sees.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - reset asserted
     - parser (ingress stream)
     - queue manager (egress stream)
     - control hub (AXI4-Lite)
   * - ``rst_n`` alone
     - ``s_axis_tready`` low. After release the rest of a frame that was cut is taken and dropped, up to and including its TLAST beat.
     - A frame in progress is closed with a TLAST beat whose abort bit ``m_axis_tuser[3]`` is 1. Nothing else leaves during the reset.
     - No new access is taken. An access already taken and not yet answered is answered with SLVERR.
   * - ``s_axil_aresetn`` alone
     - Traffic goes on.
     - Traffic goes on with the last configuration.
     - The access in progress is dropped, and the core discards its result.
   * - both
     - Stream port stages reset, ``s_axis_tready`` low.
     - Stream port stages reset, ``m_axis_tvalid`` low.
     - Interface reset.

Both resets together reset the stream port stages as well, so a frame in progress is cut without a closing beat, and the parser and queue manager must be reset with them.

The queue manager must sample the abort bit on the TLAST beat, because it is valid only there. The egress port and traffic class are constant within a frame and can be taken from any beat.

After a core reset the forwarding enable in CONTROL is 0, so ``s_axis_tready`` stays low, apart from the discard of a cut frame, until software has loaded both tables and set the bit. The same holds after every BIST run.

A neighbour may offer a transfer in the first cycle after it releases a reset. The transfer is held by the AXI handshake until the block raises its ready, which it does once its own synchronizer has released the logic behind the port, and the transfer then completes normally. The handshake between the clocks is back in step after any order of resets, so the first register access after a release of either reset is carried out exactly once.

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

The order of the stream pins along the south edge is taken from the pin-order file that is written at RTL freeze. The west-edge pins are placed below the west bank column and at the mouths of its channels. Every signal pin is one shape, 0.2 um wide, that reaches 0.72 um into the block from the die's edge. The north and east edges have no pins.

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
     - this section
     - standard-cell and macro power for the idle, load25 and workload runs of the testbench

The three power figures come from the activity of those runs on the routed database, at the typical corner and from each run's first input beat (``make own-checks``): idle 2.15 mW (1.61 mW in standard cells), 25% load 11.73 mW (7.63 mW), full load 54.07 mW (21.86 mW). They are revision 2.0's, from the whole run of commit ``4f3308f``, and release 2.1's are the same to 0.01 mW, with the parasitics extracted as sign-off extracts them (``flow/extraction.tcl``). Release 1.0 gave 2.26, 11.56 and 53.32 mW. The SRAM share rests on the kit's typical Liberty and is an estimate.

Changes in revision 2.0
-----------------------

Revision 2.0 is an all-layer revision of the block with release 1.1's function. For the chip it changes the
following, and nothing at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - change
   * - pins, outline, supply taps
     - unchanged: every pin keeps release 1.1's place and layer, and the LEF differs only in the antenna areas of the pins' nets
   * - timing models
     - written again from revision 2.0's routed database, so every arc moved (see the figures under Clocks and Using the views)
   * - scan chains
     - the same eight chains, stitched afresh by placement: chains 0 to 5 hold 1,041 flops and chains 6 and 7 hold 1,040, in an order of their own, handed off as ``build/handoff/marabou_lse_scan_chains.txt``. Test patterns of release 1.0 or 1.1 do not apply.
   * - spare cells
     - 45 groups of 19 cells (855 cells) spread over the standard-cell area, so that a later fix can be made in the metal layers alone. Their flops are in no chain and their outputs are open.
   * - core reset
     - a planned tree from ``u_reset_core`` to six regions, at most eight cells deep, replacing the buffer chains of earlier releases. The reset behaviour at the ports is unchanged, and the recovery arc of ``rst_n`` in the models reflects the new tree.
   * - GDS
     - written without time stamps, so two builds of one DEF give the same bytes

Releases 1.0 and 1.1 are rebuilt, with their own views, by ``make release-1`` from commit ``94101dc`` (the Marabou-LSE releases document).

Changes in release 2.1
----------------------

Release 2.1 adds CONTROL bit 2, STACK_EXC, as a metal-only change of revision 2.0. With the bit set, a frame whose outcome is stack error leaves unchanged to the exception port with EXC_PORT and EXC_TC instead of being dropped (the Marabou-LSE interface specification, Registers). With the bit clear, which is its reset value, the block behaves as revision 2.0, so software that never sets it sees no change. Every cell of revision 2.0 keeps its master, place and orientation, and only Metal1 to Metal5 and their vias differ. The masks below Metal1 are revision 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - change
   * - pins, outline, supply taps
     - unchanged, and the LEF is revision 2.0's but for the antenna areas of the pins' nets
   * - register
     - STACK_EXC on a spare flop, clocked from a leaf of the register group's gated clock and reset by the core reset
   * - scan chains
     - chain 6 is one flop longer (1,041 flops, the new register after ``u_regs.g_counter[0].count[15]``), so every chain holds 1,041 flops but chain 7 (1,040). The stitching order is handed off again as ``build/eco2/handoff/marabou_lse_scan_chains.txt``.
   * - spare cells
     - nine of the 855 are in use, listed in ``build/eco2/layout/spares_used.txt``: one flop, one ``mux2``, two ``and2``, one ``or2``, one ``nand2``, two inverters and one ``a21oi``
   * - views
     - written from release 2.1's database into ``build/eco2/handoff/``, with the LEF and models committed as ``views/marabou_lse_eco2*``

Metal fill and density
----------------------

The block carries no metal fill. Its GDS holds the filler cells of the rows and no fill shapes on the metal or active layers, so the chip integrator fills it with the chip, to the kit's density rules, after the block is placed. The kit's density rules were not run on the block, because an unfilled block fails them by construction and the figure would say nothing about the filled chip.

Power and IR drop
-----------------

Static IR drop is limited to 2% of the supply per rail at 1.25 times full-load power, measured from the five TopMetal2 taps per rail. Two analyses give a figure, and they use different powers.

The sign-off command's ``ir`` check takes the power of the whole workload run at the typical corner, 34.6 mW. That average includes the table loading through the register interface, which fills about a third of the run, so it lies well below full load, and the check holds the drop at that power to 1.6%.

The own check ``ir-full-load`` takes the activity of the same run from its first input beat, which is the full-load window of the power figures above. It analyzes the routed grid at that power and again with every instance at 1.25 times its power, and judges the second result against 2% of the supply. It runs at the slow corner (1.08 V, 125 C), where the targets are set, so the limit there is 21.6 mV, and at the typical corner (1.2 V), of which the specification's 24 mV are 2%.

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
     - 45.9 mW, full-load window
     - 4.99 mV (0.46%)
     - 5.29 mV (0.49%)
   * - ``ir-full-load``
     - slow, 1.08 V, 125 C
     - 57.4 mW, 1.25 times the window
     - 6.24 mV (0.58%)
     - 6.61 mV (0.61%)
   * - ``ir-full-load``
     - typical, 1.2 V
     - 54.1 mW, full-load window
     - 5.16 mV (0.43%)
     - 5.54 mV (0.46%)
   * - ``ir-full-load``
     - typical, 1.2 V
     - 67.6 mW, 1.25 times the window
     - 6.45 mV (0.54%)
     - 6.93 mV (0.58%)

The largest drop at 1.25 times full load is 6.93 mV on VSS at the typical corner (0.58% of the supply) and 6.61 mV on VSS at the slow corner (0.61%), against 2%. The slow corner draws less power on the same activity because its supply is lower. In the scaled analysis the drop is 1.25 times the first within the rounding of the report, as a resistive grid gives. Sign-off's worst points lie in the south band below the FIFO row, near (1233, 65) um on VDD and (1075, 83) um on VSS. Per milliwatt the own figures at the typical corner are 1.5 (VDD) and 1.6 (VSS) times the sign-off ones. The window spreads its power differently from the whole run, so the sign-off figure cannot simply be scaled to full load. Release 1.0 dropped 9.37 mV (0.78%) at the typical corner and 9.13 mV (0.85%) at the slow corner on VSS at 1.25 times full load, with its worst points near (1274, 79) um and (1277, 76) um. 

Release 1.0's higher figure comes from its placement. The grid, the taps, the activity window and the analysis are the same in both releases, and the full-load power differs by 1%. Its worst points lay on the Metal1 rails at y = 75.6 um (VSS) and 79.4 um (VDD), where placement repair had put a cluster of buffers on the ingress beat data and the FIFO read data that drew 0.35 mW within 100 um of three rows, twice the load on any stretch of rail away from it. Those cells alone account for 5.74 mV of the 9.13 mV at the worst VSS node, and with them at zero release 1.0 drops 5.98 mV on VSS and 6.51 mV on VDD at the slow corner, within 0.3 mV of revision 2.0 as first judged at commit ``248369a`` (6.00 mV on VSS and 6.25 mV on VDD). Over the south band both layouts drop alike (mean 3.2 mV and 99th percentile 4.7 mV on VSS at the slow corner, at 1.25 times full load), so the worst point of this check can move by about 0.3% of the supply with the placement of a few hundred microwatts of cells on one rail. The analysis is in ``runs/ir_drop_2_0.rst``.

The own figures come from revision 2.0's routed database in the whole run of commit ``4f3308f``, and release 2.1's are the same, with the parasitics that the check extracts from the final DEF as sign-off extracts them (``flow/extraction.tcl``) and the kit's Liberty (``make ir-full-load``, run by ``make signoff``). SRAM currents rest on the kit's Liberty and are estimates. The drop of the chip grid up to the taps is not included.

Scan and test mode
------------------

``test_mode`` is a static pin. It is 1 throughout every test mode and 0 in functional operation. While it is 1, the reset synchronizers pass ``rst_n`` and ``s_axil_aresetn`` straight through, so the tester controls the resets directly.

``scan_en`` is 1 during shift. It also drives the test enable of every clock gate, so all flops are clocked while a chain shifts. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop, and each chain crosses between the two clock domains only through a lockup latch. The chains hold 1,041 flops (chains 0 to 5) or 1,040 flops (chains 6 and 7), and the lockup latch in chain 0 adds no shift cycle. The stitching order is handed off with the views. The tester drives both clock pins with the shift clock and strobes the scan pins at a quarter of its period.

The SRAMs are not on the chains. They are tested by the memory BIST in ``func``, started and read through the registers as the interface document gives.

Using the views
---------------

Each timing model is written from the routed database and its extracted parasitics, in a session that loads only its own corner. Its arcs run from the inputs to the registers behind them and from the registers to the outputs, relative to the clock pins, with the clock trees inside. The delay arcs are written without derates and the setup and hold arcs with the block's own 5% derates, so the chip applies its usual 5% cell derates to the block's instance as well.

The port budgets of the block count from a register near the mean clock arrival, which the SDC views name as the reference pin of each port delay, while the arcs of a model count from the clock pin. At the chip level the ports are therefore timed against the insertion delays given under Clocks. Where a port's register shares part of its clock path with the reference register, the block's own timing takes a credit for the shared part that no model can carry, so the models are pessimistic by that credit. On release 1.0's layout it reached 193.5 ps at the slow corner (``s_axil_arready``, setup) and 93.3 ps at the fast corner (``m_axis_tdata[13]``, setup). It was not measured again on revision 2.0.

The timing models leave out the following:

- shift mode, which must be timed flat with the netlist, the SPEF and the SDC of ``shift``
- paths between registers inside the block
- arcs at ``test_mode`` and ``scan_en``, which ``func`` holds at 0 (their pin capacitance is given)
- the bound of ``rst_n`` and ``s_axil_aresetn`` within one period of their clock from the pin, without clock latency

The models time the two resets against their clock pins, with the block's clock tree inside the arc, so a chip constraint that ignores clock latency reads them up to one insertion delay optimistic. In revision 2.0's record run at the slow corner the bound leaves 6.98 ns at ``rst_n`` (1.32 ns of arrival at the synchronizer, which now stands near the centre of the die), against 6.83 ns in release 1.0.

Every port pin drives only a buffer placed at the pin, so the pin load that a model holds as a lump is a short wire and one buffer input. An earlier layout left three scan inputs with 0.11 to 0.19 pF inside the block, which the models carried up to 33 ps off, and the flow now keeps each port buffer at its pin.

The LEF blocks every layer from Metal1 to TopMetal2 over the whole die, so the chip routes nothing across the block. The signal pins and the supply taps lie inside these obstructions, and the signal pins carry the antenna areas of their nets. The SPEF files are extracted from the final DEF as the block's sign-off extracts them (``flow/extraction.tcl``): with the kit's extraction rules, which hold a single model, with each cut layer at the technology LEF's resistance, and with the capacitance of each corner scaled as its capacitance unit, ``*C_UNIT 1.12 PF`` at the slow corner (max RC) and ``*C_UNIT 0.88 PF`` at the fast corner (min RC). A reader that takes the unit into account, as OpenSTA does, gets sign-off's parasitics. The project's own checks take the typical corner's SPEF from the same extraction at nominal capacitance. The date line of every SPEF is left empty, so the files of one layout are the same from run to run. The flow's own stages keep the platform's extraction settings, so that their results do not move. The SDC views source no script and give every value resolved. Their reference registers were chosen at the slow corner, and the driving cell of the inputs names no library, so the files serve both corners.

The views rest on the parasitics of the block's sign-off. The timing models are written from the hand-off SPEF, and ``make compare-views-signoff`` writes them again from the SPEF files of the sign-off run of the same layout and compares every table by arc class (``checks/views_compare.py``), failing above 20 ps. The difference of a table is the largest over the index points that both models hold, since each model chooses its own index values, and keeps its sign (hand-off model minus the model from sign-off's parasitics). The classes are clock to output, output transition, input setup, input hold, recovery and removal at the reset pins, and any other arc on its own. In the whole run of commit ``4f3308f`` the models of revision 2.0 and of release 2.1 equal those from sign-off's parasitics in every table at both corners: the largest difference in every class is 0.0 ps, as it was for the earlier releases. The hand-off SPEF holds the same nets and values as sign-off's, its date line aside.

``make check-views`` reads the views with OpenROAD and OpenSTA, as a chip flow reads them, and not with the tool that wrote them. It reads the LEF with the kit's technology LEF and checks its size against the die, its pins against the ports of the netlist, its supply pins against the taps and its obstructions over the die and the macros. It then times the ports through each model in a wrapper netlist with the port budgets of ``func``, and compares every port's setup and hold slack with the block's own timing of the routed database on the same parasitics, without the shared-path credit. Because a model's arcs count from the clock pin and the block's budgets from the reference register, each model slack is first moved by that register's late arrival for input setup and output hold, and by its early arrival for input hold and output setup. A model slack may lie at most 5 ps above the block's (optimistic) and 10 ps below it (pessimistic). The ``clk`` pin's routed net carries the LEF's via resistance, which a model can hold only as a lumped pin capacitance and arcs at the pin, so the ``clk``-domain port paths came out 5.0 to 8.2 ps pessimistic through release 1.0's models at the slow corner and up to 5.7 ps at the fast one (``runs/view_parasitics.rst``). In the whole run of commit ``4f3308f`` the LEF passes and all 844 port paths are within that window at both corners, on revision 2.0 and on release 2.1 alike, the largest differences being -5.8 ps at the slow corner (``m_axis_tdata[77]``, setup) and -2.4 ps at the fast corner (``scan_out[4]``, setup). ``make check-views-bad`` shows that the check fails on a LEF without ``s_axis_tdata[0]`` and on a slow model whose setup arc at ``s_axis_tdata[5]`` asks 0.1 ns more.
