Sign-off timing of the first full layout
========================================

The layout of commit ``fa3d446`` was checked with
``signoff run signoff/marabou_lse.toml --only slack,electrical,clocks,sdc,constrained,exceptions``.
The run took about eight minutes. Slack, electrical, clocks, constrained and
exceptions passed, and sdc failed::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

The scan ports stay wired in functional mode, so the functional constraints
time them like the stream ports, but no entry of the configuration gave them a
budget. The configuration now gives them the stream ports' budget in ``func``.

==================================  =======  =========
Figure                              Value    Unit
==================================  =======  =========
setup slack, slow corner            +1.328   ns
setup slack, fast corner            +3.479   ns
hold slack, fast corner             +0.090   ns
hold slack, slow corner             +0.279   ns
clk mean arrival, slow / fast       2.207 / 0.977  ns
s_axil_aclk mean arrival, slow / fast  2.339 / 0.975  ns
register skew                       0.376    ns
port register skew from the mean    0.214    ns
largest clock-pin slew, typical     75       ps
==================================  =======  =========

Constrained passed with a note that ``rst_n`` and ``s_axil_aresetn`` are timed
by ``set_max_delay`` alone. That is intended: both are asynchronous, bounded
within one period of their domain and excluded from hold, and a clocked port
would keep its hold check. The same ports are what ``check_setup`` lists as
inputs without an input delay.

A first run of the structure and crossing checks stopped before judging
anything, because the netlist written from the DEF held cells and nets of the
same name (the macro clock buffers and their nets, and the lockup latches and
ties of the scan chains with theirs)::

    ERROR: Cannot add cell `\clock_macro_u_action.g_bank__0__.u_bank.u_sram.u_macro' because a signal with the same name was already created

The nets now have names of their own, and the layout was built again from the
floorplan.

Structure and crossings
-----------------------

On the rebuilt layout (commit ``b4fdff1``) the route stage ended with hold
missed by 0.31 ns at the fast corner on frame FIFO data pins
(``u_frame_fifo.g_slice[3].u_sram.u_macro/A_DIN[17]``) and one electrical
violation. The ECO stage repaired them on the routed database (812 cells
changed, 186 nets routed again, no router violations) and left +0.578 ns of
setup and +0.102 ns of hold slack on the router's extraction.

Crossings passed. Structure failed on two items::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_rresp[0]
    fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1], s_axil_wstrb[0] and 3 more

Both follow from the interface specification, which ignores address bits 1:0
and the write strobes and answers only OKAY or SLVERR. They are listed under
``[[allow]]`` with that reason, together with the one lockup latch of the scan
chains, and structure then passed.
