SRAM clock branches and port buffers
====================================

The RTL change that stopped clock gates opening for a reset (commit
``80091dd``) moved every cell of the layout, and three faults of the flow that
the earlier placement had hidden came out on the new one.

Undersized branch driver
------------------------

The clock tree stage hangs each SRAM's clock pins on a buffer of their own,
fed from the branch that clocks the SRAM's read capture, after the tree is
built. On the new placement all four frame FIFO macros joined one leaf branch
from along the 2.8 mm FIFO row, and the tree builder had given that leaf an
``sg13g2_buf_2`` for its own few sinks. Sign-off's setup report
(``build/signoff/eco1``) showed the path::

     5  439.2662    1.3943    0.9790    2.0390 ^ clkbuf_leaf_7_clk/X (sg13g2_buf_2)
     4   21.5110    0.1170    0.7211    2.7602 ^ clock_macro_buffer_u_frame_fifo.g_slice__2__.u_sram.u_macro/X (sg13g2_buf_4)
                                        0.4010   slack (MET)

The FIFO clock came 0.6 ns after the collar's capture registers, and setup
slack fell from +1.18 ns to +0.40 ns. Every branch driver that feeds SRAM
buffers now takes ``sg13g2_buf_16`` (commit ``4f39139``). The ECO stage then
started at +1.09 ns of setup by the flow's extraction, against +0.62 ns.

Gated SRAM clock
----------------

The search for an SRAM's branch climbed from the capture gate through clock
gates only. Once the tree builder put buffers between the frame FIFO's unit
gate and its capture gate, the search stopped below the unit gate, and the
four FIFO macros were clocked through it. Two sign-off checks showed it on the
layout of commit ``6040120``::

    fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL STATUS after BIST reads 0x30
    fail macros: 16 of 4072 macro inputs differ from the synthesised netlist: u_frame_fifo.g_slice[3].u_sram.u_macro/A_BIST_CLK, ...

A gate-level run of the bist test in the simulator, with the ``bist_fail``
flops watched, showed all four FIFO slices failing in the same cycle. The
search now walks the whole path to the port and takes the clock input of the
gate nearest the root (commit ``da4246f``). The bist test passes at gate level
again, and equivalence passes 6 of 6.

Port buffers
------------

The own check of the hand-off views found three scan inputs whose pins drove
0.19, 0.13 and 0.11 pF inside the block, which a timing model can only carry
as a lumped pin load: 9 of 844 port paths through the slow model differed from
the block's own timing by more than 5 ps, by up to 32.8 ps. The first
placement repair had hung a slew buffer 1.6 mm away straight on those pins,
and the placer had pulled the other port buffers along their nets. Ports are
now buffered before that repair, each port buffer goes back to its pin before
legalization and is kept from later repair (commits ``9af8e52`` and
``98ee3f6``). All 844 paths then lay within 5 ps at both corners.

================================  ============  ============  ==============
layout                            setup, slow   hold, fast    port paths
================================  ============  ============  ==============
``80df594`` (``eco1``)            +0.401 ns     +0.103 ns     not checked
``db71d7d`` (``eco2``)            +0.392 ns     +0.116 ns     not checked
``da4246f`` (``fix1``)            +1.313 ns     +0.110 ns     844 of 844
================================  ============  ============  ==============

Slack is sign-off's, from ``signoff run --only parasitics,slack,electrical,clocks``
into the folder named. The port paths are from ``make check-views``.
