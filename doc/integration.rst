Marabou-LSE integration notes
=============================

Marabou-LSE is a flat hard block that abuts the parser on the west half of its south edge and the queue manager on the east half, and takes its register accesses from the control hub across the die. These notes give what the chip must provide at the boundary of the block and what it gets back. The ports and registers are specified in the Marabou-LSE interface document, and the microarchitecture, floorplan and budgets in the Marabou-LSE specification.

Clocks
------

``s_axil_aclk`` is ``clk`` divided by two outside the block. Its rising edges must be aligned with every other rising edge of ``clk``, and either set of alternate edges will do, because every transfer between the two domains is a toggle handshake. The block times the two clocks as synchronous and balances its own two trees against each other, so its timing holds only if the edges arrive together at the pins.

The edges of the two pins may differ by at most 0.15 ns in either direction. The block's constraints add this allowance to the uncertainty between the two clocks, which becomes 0.25 + 0.15 = 0.40 ns for setup and 0.05 + 0.15 = 0.20 ns for hold, in both directions. The chip clock tree must deliver the two pins within the allowance at every corner.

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
     - south edge, west half, in the order of the parser's pins
   * - egress stream (``m_axis_*``)
     - 155
     - south edge, east half, in the order of the queue manager's pins
   * - ``clk``, ``rst_n``, AXI4-Lite (``s_axil_*``)
     - 118
     - west edge
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - west edge

The order of the stream pins along the south edge is taken from the pin-order file that is written at RTL freeze. The west-edge pins are placed below the west bank column and at the mouths of its channels. Signal pins are on the layers that the specification allows for signals.

Supply enters through the TopMetal2 taps that the floorplan in the specification places. The static IR-drop limit of the block is measured from those taps, so the drop of the chip grid up to the taps adds to it and must be budgeted at the chip level.

Hand-off views
--------------

The make flow builds every view from a checkout. Paths are named once the build layout is fixed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - content
   * - GDS
     - the merged layout of the block, macros included
   * - LEF
     - the abstract with pins, obstructions and the supply taps
   * - Liberty timing model
     - the timing model of the block at the slow and fast corners
   * - scan-inserted netlist
     - the routed netlist with the scan chains and lockup latches
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the constraints of ``func`` and ``shift``, including the uncertainty between the clocks
   * - pin-order file
     - the order of the stream pins agreed with the parser and queue manager
   * - power figures
     - standard-cell and macro power for the idle, load25 and workload runs of the testbench

The three power figures come from the activity of those runs on the routed database, at the typical corner and from each run's first input beat (``make own-checks``): idle 2.24 mW (1.69 mW in standard cells), 25% load 11.58 mW (7.48 mW), full load 53.41 mW (21.21 mW), from the layout of commit ``ac49215``. The SRAM share rests on the kit's typical Liberty and is an estimate.

Scan and test mode
------------------

``test_mode`` is a static pin. It is 1 throughout every test mode and 0 in functional operation. While it is 1, the reset synchronizers pass ``rst_n`` and ``s_axil_aresetn`` straight through, so the tester controls the resets directly.

``scan_en`` is 1 during shift. It also drives the test enable of every clock gate, so all flops are clocked while a chain shifts. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop, and each chain crosses between the two clock domains only through a lockup latch. The chains hold 1,041 flops (chains 0 to 2) or 1,040 flops (chains 3 to 7), and the lockup latch in chain 0 adds no shift cycle. The tester drives both clock pins with the shift clock and strobes the scan pins at a quarter of its period.

The SRAMs are not on the chains. They are tested by the memory BIST in ``func``, started and read through the registers as the interface document gives.
