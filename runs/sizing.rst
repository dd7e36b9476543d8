Header contexts at the first synthesis
======================================

The requirements set ``HEADER_CONTEXTS`` within 6 to 12 at the first synthesis, to come nearest the estimate of 29,000 cells before scan. Synthesis of the complete RTL was run at four values (``make synth HEADER_CONTEXTS=N``, commit ``b4fdff1``, counts from ``checks/cell_counts.py`` on the synthesized netlist, macros not counted).

==================  ========  ========
HEADER_CONTEXTS     cells     flops
==================  ========  ========
6                   17,801    6,481
8                   18,739    7,091
10                  20,078    7,713
12                  21,199    8,323
==================  ========  ========

A context costs about 570 cells, so no value in the accepted range reaches the estimate, and 12 comes nearest. The RTL's default and the flow's default are both 12. The design is 27% under the estimate because the estimate allowed 550 to 700 cells a context and the rest of the logic came out smaller than planned. No logic was added to reach a size.

The rate holds at both ends of the range. The workload run gives ``FIGURE frame_cycles 4.00`` at 12 contexts (the bench in ``signoff run --only bench``) and 4.00 at 6 contexts (``make bench-contexts6``, which builds the bench on a copy of the top with six contexts).
