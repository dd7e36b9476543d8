SRAM read capture and input hold
================================

``make sram-paths`` times the paths at the SRAM pins on the routed database (``build/layout/8_eco.odb`` built from commit ``6206818``, parasitics extracted from it by the flow's rules, one corner a session). The plan's budgets (review findings B3 and B4) left about 0.7 ns after a 1P macro's 6.6 ns clock-to-output, and asked for up to 1.1 ns of hold on every macro input.

=====================================  ==========  ==========
Figure                                 slow        fast
=====================================  ==========  ==========
read capture, incoming-label banks     +1.466 ns   +5.776 ns
read capture, tunnel banks             +1.486 ns   +5.782 ns
read capture, frame FIFO slices        +1.230 ns   +5.647 ns
hold at the SRAM inputs                +0.458 ns   +0.148 ns
=====================================  ==========  ==========

The read capture meets with more than twice the planned margin, because the macros' clock pins hang on their capture gates' branches ahead of the capture registers, and the tree brings each macro clock 0.14 to 0.83 ns before its registers at the slow corner (``make clock-tree``). The worst path in each group goes from a macro's data pin straight to a capture register beside it, with no logic between.

The worst hold at the SRAM inputs is on a BIST address pin of a tunnel bank. Hold repair left 510 delay cells and 1,640 cells that it named in the final netlist. The sign-off run's own extraction gives a worst hold of +0.076 ns over the whole block at the fast corner (``runs/signoff_full.rst``).
