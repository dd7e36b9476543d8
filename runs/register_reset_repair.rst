Register interface reset repair of revision 3.3
===============================================

Revision 3.2 took ``s_axil_aresetn`` alone asynchronously. It cleared ``u_reset_axil`` and
``u_reset_handshake_core`` at once, and their outputs cleared the AXI4-Lite stage (``axil_rst_n``) and the ``clk``
side of the access handshake (``hs_rst_clk_n``) at no clock edge, over two nets that start at the same pin. The
core's configuration, table command, table data, BIST request and read-data registers, and the enables of their
clock gates, read ``access`` (``request_toggle != request_seen``) and the request registers at every ``clk`` edge.
Two faults followed:

- With ``request_seen`` cleared before a ``clk`` edge and ``request_toggle`` after it, ``access`` was 1 at that edge
  with the last write still in the request registers, and the core carried it out again. After a core reset alone had
  cleared CONTROL = 0x000007F7 and kept the toggles, a register interface reset alone wrote it back and
  ``s_axis_tready`` rose with no access from software.
- In the other order ``access`` was 1 while the request registers were being cleared, so the core could carry out a
  write whose address and data were partly cleared.

Zero-delay simulation clears both nets at once and shows neither.

Repair
------

``u_reset_axil`` now takes ``s_axil_aresetn`` at its data input on ``s_axil_aclk`` and gives the stage stop
(``axil_stop_n``) after the second register edge. The stage gates its readies with it, so no access transfers at the
third edge or later, and clears BVALID and RVALID at the third edge. ``u_reset_handshake_core`` samples the stop on
``clk`` (``axil_stop_clk_n``), and from the first ``clk`` edge after the third register edge the core ignores the
handshake and holds ``request_seen`` and ``acknowledge_toggle`` at zero. ``u_reset_axil_delay`` passes the stop on
two register edges later as ``axil_rst_n``, which clears the stage after the fourth edge. The ``clk`` side of the
handshake is cleared at once only by both resets together, through the stream port reset. The release runs through
the same steps, and the core reads the handshake again one ``clk`` edge before the stage leaves reset. Every
synchronizer is now cleared at once only by both resets together (``rst_n | s_axil_aresetn``).

An access that transferred at the second edge or earlier is carried out by the core at the next ``clk`` edge, so the
core finishes it before it ignores the handshake. ``s_axil_aresetn`` alone must now stay low for at least two
register cycles: a pulse sampled low at one edge only would let the core read the handshake again at the first
``clk`` edge after the stage is cleared.

Checks
------

``make check-register-reset-reach`` on the synthesized netlists, with ``test_mode`` and ``scan_en`` at 0 and
``rst_n`` at 1::

    revision 3.2  reset reach: 8449 registers, 94 cleared by s_axil_aresetn alone, 0 exempt first stages, 126 failures
    revision 3.3  reset reach: 8451 registers, 0 cleared by s_axil_aresetn alone, 1 exempt first stages, 0 failures

The 126 inputs of revision 3.2 are all in ``u_regs``: ``cfg_*``, ``table_*``, ``bist_request``, ``response_rdata``,
``request_seen`` and ``acknowledge_toggle``, and the enables of their clock gates. The exempt stage of revision 3.3 is
``u_reset_axil.stage1``. The bad case clears ``u_reset_axil_delay.stage2`` from ``s_axil_aresetn`` and gives 128
failures. The core reset's own run of the check still finds none.

``make register-reset-assertion`` times the paths from ``u_reset_axil_delay.stage2`` through clear pins to every
register and clock-gate enable outside the stage reset. On the first layout, with the core's view of the stop left
free, 14 endpoints failed at the slow corner (worst -0.498 ns at ``u_regs.table_wdata[55]``), paths from the stage's
request registers into the core's table data at the first ``clk`` edge after the clear. The two-cycle rule keeps the
mask in place at that edge, so the check holds ``u_reset_handshake_core.stage2`` at its stopped value, as the core
reset's check holds the core stop. What then remains are the stage's outputs and the scan lockup latch.
On the layout of the whole runs::

    register reset: 88 cells cleared, all other pins judged
    PASS max: 45 judged endpoints, worst slack 0.953 ns at s_axil_awready, 0 failing
    PASS min: 45 judged endpoints, worst slack 0.540 ns at scan_lockup_0_0/D, 0 failing   (fast corner)

The bad case, the stage reset flop made 8 ns late, fails 39 of the 45 endpoints. The core reset's own check still
passes on the same layout, by less than on revision 3.2 (+0.035 ns at the slow corner, at a single-port BIST enable,
against +0.449 ns), with 2,056 endpoints reported and not judged (worst -1.149 ns).

The testbench's resets run, with the new cases written from the interface document, fails on revision 3.2 at cycle
5084: a read transferred at release edge 4, which the edge monitor forbids. Run case by case there, BVALID and RVALID
fall at edge 1, a read offered for edge 3 is not taken, and in the sweep a write that transferred before the fall is
lost (TABLE_DATA_LO reads 0xc0de000b where the last transferred write wrote 0xc0de000c). The CONTROL case passes on
revision 3.2, as zero-delay simulation must. It fails on a copy whose stage clear comes half a ``clk`` period late
(``s_axis_tready`` high at cycle 1705, CONTROL read as 0x000007F7), which models the skew of the two nets. The bench
does not see a core that kept its toggles through the reset, since the only effect is an internal read of ID that
never reaches the pins.

The four-state reset check's bad case tied off the reset of the flop behind ``s_axil_bvalid``. The stage now also
clears that flop at its stop, synchronously, so it became known a cycle into reset and the bad case passed. The bad
case now ties off ``u_regs.cfg_fwd_en``, and ``s_axis_tready`` is unknown from cycle 4 after the release.

Layout runs
-----------

Each layout ran the whole flow with eight threads and was judged by sign-off's slack, electrical, clocks and power
checks. Cell power is sign-off's ``power_mw - macro_power_mw`` on its own activity, and full load the own check's
standard-cell power at the typical corner.

=====================================================  ==========  =========  =============  ============  =====================================
layout                                                 setup slow  hold fast  cells mW       full load mW  result
=====================================================  ==========  =========  =============  ============  =====================================
revision 3.2 (``e287249``)                             0.311       0.114      19.762         23.302
repair, revision 3.2's testbench activity              0.263       0.099      19.309         22.798        activity of the old bench
testbench with the new cases                           0.169       0.096      -              -             electrical: 4 pins over 1.07 ns
ECO stage with a second repair round (``6220607``)     0.169       0.096      19.533         23.120        kept; the whole runs' layout
=====================================================  ==========  =========  =============  ============  =====================================

The testbench's new cases changed the workload run's activity, which every layout step prices, so the layout was
run again on it. The ECO stage then left two nets over the slew limit at the slow corner: ``load_slew21112``, a
``sg13g2_buf_1`` that the repair had put beside the ``m_axis_tkeep[0]`` register, drove the 200 um to the port's
output buffer at 1.43 ns, and a rebuffered net reached 1.09 ns. The nets that the repair round routes anew are
judged only after it, so the ECO stage now runs a second round on the routed wires, which changed 165 cells and
rerouted 76 nets. Timing moved by less than 1 ps.

Whole runs
----------

A ``--record`` run on the development build of the last layout passed 30 checks and renewed ``runs/signoff.csv``.
The whole run of commit ``f5feade``, from a fresh clone beside the locked limits with an empty build folder, gave
``SIGNOFF PASS marabou_lse`` (31 passed) with its 30 own checks passing, and its final DEF equals the development
build's (``runs/signoff_full.rst``). The wrong-RTL case that clears STACK_EXC with the register interface reset
named a reset that is gone, and now clears it from the core's view of the stage stop; the bench still catches all six
cases. CI from a fresh clone of the same commit passed 16 of 16 steps.

=====================================================  ==============  ==============
figure                                                 revision 3.2    revision 3.3
=====================================================  ==============  ==============
setup, slow                                            +0.311 ns       +0.169 ns
hold, fast                                             +0.114 ns       +0.096 ns
standard-cell power at full load                       23.302 mW       23.120 mW
idle and 25% load shares                               10.1%, 37.2%    8.8%, 36.6%
cell area                                              805,169 um2     802,908 um2
synthesized cells, flops                               22,091, 8,328   22,191, 8,330
register reset reach failures                          126             0
core reset through clear pins, slow                    +0.449 ns       +0.035 ns
=====================================================  ==============  ==============

The kit's extra DRC rules ran in windows on this layout and found no marker outside the SRAM macros
(``runs/drc_extra_rules.rst``). ``make release-3-2`` rebuilt revision 3.2 with this head and passed with the same
final DEF (``7d41ab00...``). The rebuilds of releases 1.0 to 3.1 were not rerun.

Sign-off judges clock transitions at the register and macro clock pins, and passes (80.6 ps at the typical corner).
The constraints also limit clock-path transitions to 0.35 ns, and the flow's timing report on the final database
with sign-off's slow parasitics finds six clock buffer inputs inside the tree over it::

    clock_macro_buffer_u_frame_fifo.g_slice__3__.u_sram.u_macro/A    0.350    0.525   -0.175 (VIOLATED)
    clock_macro_buffer_u_frame_fifo.g_slice__2__.u_sram.u_macro/A    0.350    0.499   -0.149 (VIOLATED)
    clock_root_buffer_u_ingress.u_input_gate.u_cell18547/A    0.350    0.472   -0.122 (VIOLATED)

The same report on revision 3.2's rebuilt layout finds none. The FIFO macros' clock buffers hang on the leaf that
clocks their capture registers, and the leaf for slice 3 stands 1,190 um from it. This layout was replaced for
it by one with a clock tree of its own for the FIFO row (``runs/clock_transition.rst``).
