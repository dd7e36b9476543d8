Shift-mode hold
===============

The routed layout of commit ``58f1074`` was timed with the shift constraints
on extracted parasitics. Setup had 17 ns to spare, but hold failed on the
register interface inputs, which the tester drives against ``clk`` in shift
while their registers are clocked by ``s_axil_aclk``::

    u_regs.u_axil_stage.take_read$_DFF_PP0_/D             2.41    2.30   -0.11 (VIOLATED)
    u_regs.u_axil_stage.request_wdata[25]$_DFF_PP0_/D     2.40    2.34   -0.07 (VIOLATED)
    s_axil_rvalid (output)                                1.23    1.13   -0.10 (VIOLATED)

The flow had repaired against the functional constraints only, in which those
ports are timed against ``s_axil_aclk`` and ``scan_en`` and ``test_mode`` are
held at 0. From the clock tree on, the flow now reads ``constraints/flow.sdc``.
It sources the functional file with both test pins left free and adds minimum
delays against ``clk`` to the register interface ports, so one repair closes
the functional and the shift hold paths. The SRAM input hold in shift was
+0.14 ns before the change.

=========================  ==============  ==============
Figure                     Functional SDC  Flow SDC
=========================  ==============  ==============
shift hold slack (ns)      -0.11           +0.09 (sign-off)
hold cells at the tree     668             749
=========================  ==============  ==============

The routed layout of the flow SDC still missed hold by 2 ps at the fast corner
on ``u_regs.u_axil_stage.request_wdata[30]``, which the ECO stage repaired.
