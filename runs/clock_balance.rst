Clock tree balance after routing
================================

``s_axil_aclk`` is divided from ``clk`` outside the block and reaches its pin
aligned with it, within the 0.15 ns that the integration notes allow. Inside,
its tree of 94 registers is far shorter than the ``clk`` tree of 8,230, so the
clock tree stage delays it at the root by a chain of ``sg13g2_buf_4`` until the
mean arrivals of the two trees agree at the slow corner on placement
estimates. The own check ``clock-tree`` compares the two means with sign-off's
parasitics at both corners and fails beyond 0.15 ns.

After routing, the third whole sign-off run (commit ``ac49215``) read the
``s_axil_aclk`` registers 0.222 ns late at the slow corner and 0.068 ns late at
the fast one. Placement estimates had made the long ``clk`` tree slower than
its routed wires are, so the chain was sized too long.

Balance in the ECO stage
------------------------

The ECO stage now reads both trees' mean arrivals on the routed database, with
extracted parasitics of both corners loaded, and measures the delay of one
chain stage at each corner. It then takes out, or adds, the number of chain
buffers that brings the worse corner's gap nearest zero, routes that change
alone, and extracts again before the timing repair. Each stage of the chain
is about 0.13 ns at the slow corner and 0.055 ns at the fast one, so one
buffer moves the slow gap more than twice as far as the fast one, and the two
corners can't both reach zero.

The first attempt (commit ``80df594``) extracted with the platform's RC
settings. It took out two buffers and expected -0.015 and -0.062 ns. Sign-off
read -0.134 and -0.112 ns with its own parasitics, within the bound but with
little to spare. Sign-off extracts with the technology LEF's cut resistances,
while the platform's settings give each via a tenth of that, so the routed
``clk`` tree, which has many vias, read 0.08 ns faster in the flow than at
sign-off.

The second attempt (commit ``db71d7d``) extracts routed nets in the ECO stage
with the LEF's cut resistances. It took out one buffer. Sign-off then read
+0.003 ns at the slow corner and -0.048 ns at the fast one.

The same step ran on the layout of commit ``da4246f``, after the SRAM clock
branches and port buffers changed (see ``runs/sram_clock_branch.rst``). It took
out one buffer of fifteen, and sign-off read +0.019 ns and -0.012 ns.

========================  ==========  ==========  ================================
layout                    slow        fast        source
========================  ==========  ==========  ================================
``ac49215``, no ECO step  +0.222 ns   +0.068 ns   own check, sign-off parasitics
``80df594``, -2 buffers   -0.134 ns   -0.112 ns   own check, sign-off parasitics
``db71d7d``, -1 buffer    +0.003 ns   -0.048 ns   sign-off's mean clock arrivals
``da4246f``, -1 buffer    +0.019 ns   -0.012 ns   sign-off's mean clock arrivals
========================  ==========  ==========  ================================

The gaps are ``s_axil_aclk`` minus ``clk``. Sign-off's mean clock arrivals
(``clock_arrival_*`` in its report) count the SRAM clock pins too, which the
own check leaves out. The first row is from the third whole run, the second
from ``signoff run --only parasitics,slack,electrical,clocks`` into
``build/signoff/eco1``, the third from the same into ``build/signoff/eco2``
and the fourth from ``build/signoff/fix1``. The figures of the final whole run
are in ``runs/signoff_full.rst``.

Not tried: a chain built from cells whose delay tracks the ``clk`` tree's mix
of wire and cell delay across corners. The remaining spread between the two
corners is under half a chain stage.
