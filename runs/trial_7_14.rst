First trial at 7.14 ns
======================

The merged RTL of revision 3.0 was synthesized and placed under the new constraints of commit ``62c6b2c`` (``make ci``
with ``THREADS=4``), and the clock tree stage was then run with the early clock of the single-port macros that
commit ``c45cb42`` added. ``make timing-classes CLASSES_DB=...`` read the worst path of each class in ``func``, with
wires estimated from placement: on the placed design with ideal clocks, and after the tree with propagated clocks
and the tree stage's repair.

Setup at the slow corner
------------------------

============================  ==========  ==========  ===============================================================
class                         placed      clock tree  worst path after the tree
============================  ==========  ==========  ===============================================================
single-port reads             -0.223 ns   +0.219 ns   incoming-label bank 6 to its collar capture register
two-port reads                +0.219 ns   +0.607 ns   FIFO slice 2 to its collar capture register
single-port inputs            +2.795 ns   +2.088 ns   BIST pattern register to incoming-label bank 2
two-port inputs               +2.357 ns   +1.234 ns   BIST write enable to FIFO slice 3
lookup decode                 +1.608 ns   +1.672 ns   bank 0 entry register to the context taken flags
``s_axis_tvalid``             +0.555 ns   +0.429 ns   to the ingress ready register
``m_axis_tready``             +0.188 ns   +0.444 ns   to the egress output gate's enable
other stream inputs           +1.212 ns   +1.063 ns   ``s_axis_tlast`` to the ingress ready register
stream outputs                +1.491 ns   +1.353 ns   ingress ready register to ``s_axis_tready``
register interface inputs     +13.457 ns  +3.079 ns   ``s_axil_awvalid`` to the request gate's enable
register interface outputs    +3.883 ns   +2.563 ns   read data register to ``s_axil_rdata[18]``
``s_axil_aclk`` to ``clk``    +0.840 ns   +0.929 ns   request toggle to the register group gate's enable
core reset recovery                       +3.438 ns   synchronizer to a FIFO collar capture register
============================  ==========  ==========  ===============================================================

The placed figures have ideal clocks, so the single-port read misses by the 0.22 ns that the specification's
budget predicts, and the register interface inputs count from a clock at zero. After the tree the hold repair
added 853 cells and the worst hold slack at the fast corner was +0.065 ns (``s_axis_tdata[32]`` to its input
register).

Each single-port macro's clock came 0.44 to 0.56 ns ahead of the mean of its capture registers as the tree built
it. The new step moved each macro's clock buffer up its branch and chose its size, which gave 0.64 to 0.76 ns. Banks
6 and 7 stayed at 0.64 ns, because no net above their branch had room for one more load under the fanout limit of
eight, and bank 6 holds the worst read.

Plan by class
-------------

- Single-port reads: the planned early clock of about 0.7 ns, confirmed on the routed database. The read budget
  leaves +0.2 to +0.3 ns at 0.64 ns of lead.
- Single-port and two-port inputs: no change. They keep over 1.2 ns after the early clock.
- Lookup decode: no change, +1.6 ns at both stages.
- ``s_axis_tvalid``: no change. The path runs from the port buffer at the pin through 0.165 pF of wire to the
  ready logic, and the tree stage's repair held it at +0.43 ns.
- ``m_axis_tready``: the egress control (the acceptance flag, skid pointers and output gate) was placed north of
  FIFO slice 2, at y = 246 to 295 um, and the output register spread over y = 11 to 401 um, while the pins are at
  the south edge under the slice. The enable nets go round the slice. The floorplan is changed to put the FIFO row's
  spare width into one gap just west of the ``m_axis`` pins (next record).
- Register interface and reset: no change, over 0.9 ns.
