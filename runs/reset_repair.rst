Core reset repair of revision 3.2
=================================

Revision 3.1 took a core reset alone asynchronously. ``rst_n`` cleared the two flops of ``u_reset_core`` and of
``u_reset_core_axil`` at once, and the handshake synchronizers through ``rst_n & s_axil_aresetn``, and their outputs
cleared the core, the register stage's view of the core and the handshake toggles at no clock edge. Three faults
followed, each shown on revision 3.1:

- The register stage registered its readies from its core reset as it was at the previous register edge, so a read
  whose ARREADY rose at edge 160 transferred at edge 162 although ``rst_n`` had fallen between 161 and 162, and was
  answered SLVERR.
- The stream port stages, which only both resets clear, loaded the output register, ``frame_open`` and
  ``abort_needed`` from core registers that the reset tree was clearing at that moment, and ``s_axis_tready`` was a
  core register that fell at no edge.
- The register stage's ``waiting``, valid and response registers sampled a core reset that fell through a
  synchronizer's clear, so a waiting write could go unanswered or be answered twice.

Repair
------

``u_reset_core`` now takes ``rst_n`` at its data input on ``clk`` and gives the core stop two edges later.
``u_reset_core_delay`` passes it on two edges later again as the core reset, so the core is cleared after the
fourth edge. The ingress and egress register the core stop (``core_released``, ``core_running``) and mask every core
input with it, ``s_axis_tready`` is a port-stage register that falls at the third edge and rises one edge after the
core's release, and the egress output register names each cause of a load. The register stage samples the core
stop at ``s_axil_aclk`` (``core_stopped``), gates its readies with it, answers a waiting access SLVERR and takes the
core side's handshake toggles while it is set. ``u_reset_core_axil`` and ``u_reset_handshake_axil`` are gone, and the
handshake on ``clk`` is reset by ``s_axil_aresetn`` alone. Both resets together still clear everything at once
through ``rst_n | s_axil_aresetn``.

Checks
------

``make check-reset-reach`` on the synthesized netlists, with ``test_mode`` and ``scan_en`` at 0 and
``s_axil_aresetn`` at 1::

    revision 3.1  reset reach: 8448 registers, 8078 cleared by rst_n alone, 0 exempt first stages, 317 failures
    revision 3.2  reset reach: 8449 registers, 0 cleared by rst_n alone, 1 exempt first stages, 0 failures

The 317 inputs of revision 3.1 are 198 flops, 105 clock-gate enables and the 14 macros, among them
``u_ingress.in_frame``, ``u_ingress.discard``, ``u_egress.m_axis_tvalid``, ``u_egress.frame_open``,
``u_egress.m_axis_tdata``, and ``u_regs.u_axil_stage.waiting``, ``take_read``, ``s_axil_rvalid`` and ``s_axil_rdata``.
The exempt stage of revision 3.2 is ``u_reset_core.stage1``. The bad case clears ``u_reset_core_delay.stage2`` from
``rst_n`` and gives 304 failures.

``make reset-assertion`` on the routed layout enables the clear-to-output arcs and holds the stages' copies of the
core stop at their stopped values. On the first layout every path through a clear pin met timing except 145 at the
egress output register's data pins (worst -1.360 ns at the slow corner), which the clock gate kept from loading but
the timing graph could not see, so the register names each cause of a load, and the copies of the core stop then
hold those paths off. In the whole run every judged endpoint met timing with +0.449 ns at the slow corner (a single-port
BIST enable) and +0.654 ns of hold at the fast corner::

    core reset: 8063 cells cleared, 330 pins judged
    PASS max: 61 judged endpoints, worst slack 0.449 ns at u_lookup.g_bank[4].u_bank.u_sram.u_macro/A_BIST_REN, 0 failing
    note max: 2066 other endpoints outside the core reset, not judged, worst slack -1.152 ns

The 2,066 endpoints left unjudged are registers without a reset, which are written before they are read, the frame
FIFO macros, which hold nothing after a core reset, and the gates that clock only such registers or the core. Some of
them see the clearing core one edge late at the slow corner (-1.152 ns), so such a register can take any value at the
first edge of the reset. The bad case, the core reset flop made 8 ns late, fails all 61 judged endpoints.

The testbench's resets run, with the new cases, fails on revision 3.1 at cycle 1450 ("closing beat loaded at edge 1
after the last fall of rst_n, with no frame to close then"). Run case by case there, the read of ID offered as
``rst_n`` falls is answered SLVERR (cycle 1562) where revision 3.2 carries it out and answers OKAY with 0x4C534501,
an access taken at the stop edge is taken at release edge 8 instead of four register edges after it was offered, and
``s_axis_tready`` is high at release edge 4. On revision 3.2 all twelve runs pass, in both phases of
``s_axil_aclk``, and the resets run passes under the simulator with the memory-pin rules.

The first fault could also be mended by having the read wait for the release and then be answered OKAY. That
needs the stage to refuse an access at the first register edge after ``rst_n`` falls, which only a stage that reads
``rst_n`` itself at that edge can do, and that is the asynchronous read of the reset that the third fault forbids.
With the reset taken at clock edges the read transfers before the stage stops, and the core carries it out and
answers OKAY with 0x4C534501 before it is cleared. The case checks that, and that no access transfers after the
stop edge.

Layout runs
-----------

Each layout ran the whole flow, about eight minutes with eight threads, and was judged by sign-off's slack, electrical,
power and goal checks and the own power, clock-tree and reset checks.

===============================================  ==========  =========  =================  ============  ===================================
layout                                           setup slow  hold fast  sign-off cells mW  full load mW  result
===============================================  ==========  =========  =================  ============  ===================================
revision 3.1 (``a969a9e``)                       0.255       0.114      19.481             22.987
first repair, before the output register change  0.274       0.120      -                  -             reset-assertion: 145 failing
output register names each load (``01151b0``)    0.232       0.098      -                  -             kept
ready one edge after the release (``31bde6e``)   0.272       0.119      19.596             -             kept
testbench with the new cases (``f932d1c``)       0.311       0.114      19.762             23.302        kept; the whole runs' layout
insertion count closest to the target            -           -          -                  -             same layout: 4 buffers stay
insertion buffers ``sg13g2_buf_4`` (2 of them)   -           -          -                  23.281        dropped: s_axil_aclk 0.119 ns early
tree without ``sg13g2_buf_16``                   0.114       0.065      -                  -             dropped: insertion 2.621 ns
===============================================  ==========  =========  =================  ============  ===================================

The last row's slack is the flow's own figure after its ECO stage, and a dash is a figure that was not measured.

The testbench changed only its own variables and the length of the workload run's start, yet the layout that took its
activity drew 0.17 mW more by sign-off's count, all of it in the clock tree: 79 buffers above the gates with 26 of
``sg13g2_buf_16`` against revision 3.1's 74 with 20, and four buffers at the ``clk`` pin against three. Against
revision 3.1 the clock above the gates draws 1.576 mW at full load (1.367), below them 3.835 mW (3.701), and the flop
clock pins 3.691 mW (3.674). Full-load standard-cell power is then 23.30 mW, 0.10 mW above the 23.2 mW of revision
3.1, with both shares within their limits. The two clock-tree trials could not take it back without moving the
insertion delay that the chip times the ports against, so the figure is open in ``signoff/pending``.

Whole runs
----------

The whole run of ``b7e2c2b`` passed every check but ``record``, whose ``excepted_endpoints`` read 17,060 against
revision 3.1's 17,126, and all 26 own checks. A ``--record`` run of bench, size, placement, routing, power, slack, sdc,
exceptions, constrained and goals on its layout renewed ``runs/signoff.csv`` (commit ``e287249``), and the whole run of
that commit is in ``runs/signoff_full.rst``.
