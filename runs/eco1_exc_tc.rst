ECO 1: exception traffic class (release 1.1)
============================================

Release 1.1 adds CONTROL.EXC_TC and sends exception frames with it as their
traffic class. The change is an ECO on release 1.0's routed database
(``build/layout/8_eco.odb``), made by ``eco/exc_tc.tcl`` and built by ``make
eco-final``. The plan and the cells are in the specification, section Release
1.1: exception traffic class. This record gives what the script found and
added, the frozen figures, the targets derived from them, and the figures
before and after.

What the script found
---------------------

Every object is found from named registers of release 1.0. The script's log
(``build/layout/9_exc_tc.log``) reads::

    eco: CONTROL is written when _04092_ is high
    eco: register group gate u_regs.u_access_gate.u_cell
    eco: new flops on clknet_leaf_3__00899_, 349 um from EXC_PORT
    eco: core reset from _15566_
    eco: core reset taken from net7660
    eco: CONTROL read select _02808_
    eco: forward select _09854_
    eco: u_regs.cfg_exc_tc[0]$_DFFE_PP0P_ in chain 5 after u_regs.g_counter[0].count[21]$_DFF_PP0_, 10 um from the leaf's sinks
    eco: u_regs.cfg_exc_tc[1]$_DFFE_PP0P_ in chain 6 after u_regs.g_counter[1].count[30]$_DFF_PP0_, 38 um from the leaf's sinks
    eco: u_regs.cfg_exc_tc[2]$_DFFE_PP0P_ in chain 3 after u_contexts.g_context[3].header_stored[142]$_DFF_PP0_, 188 um from the leaf's sinks
    eco: 15 cells added, 35 nets to route, 102 fill cells removed

The leaves of the register group's gated clock near EXC_PORT (leaves 5, 6 and
7) each drive eight flops, the library's fanout limit, so the new flops went
to leaf 3, which drives five, beside the read-data registers. Every new cell
landed within 15 um of its target.

Three attempts
--------------

The first build routed cleanly, but sign-off's ``parasitics`` check found 32
nets with no or partial parasitics, and ``power`` and ``ir`` stopped on a net
that the parasitics did not name. The new cells and nets had been given names
with plain brackets (``eco1_exc_tc_read[0]``), which the SPEF writes as a bit
of a bus and the netlist as an escaped name. The script now gives the new
flops and their outputs release 1.0's escaped form
(``u_regs.cfg_exc_tc\[0\]``), as synthesis names them, and the other new
cells and nets names without brackets. The second build then stopped in the
netlist reader, because a new cell and its output net had the same name. The
nets were renamed after their function (``eco1_read_value_0``), and the third
build passed every check that it ran.

The first builds also took each new flop's scan enable from its chain
neighbour's net, which for chain 3 lies 188 um away, and repair then split
two scan-enable nets of release 1.0. The script now takes the nearest
scan-enable net with no more than five loads, and repair adds only the three
buffers that the select nets need.

Frozen figures and targets
--------------------------

Sign-off's ``frozen`` check compares the ECO's final DEF with release 1.0's.
On the third build (``signoff run signoff/marabou_lse_eco1.toml --only
logic,timing,layout``) ports, pins, pin order, outline and placement showed 0
changes, with these figures::

    cells_added 15   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 54

The targets in the ECO's configuration follow from the change, not from the
run:

* ``cells_added`` at most 15: the twelve cells of the change, and one repair
  buffer on each of the three select nets (write enable, CONTROL read select,
  forward select), each of which gains three loads and passes the fanout
  limit of 8.
* ``cells_moved``, ``cells_removed`` and ``cells_resized`` at 0: the script
  places new cells into fill only and keeps every start cell from repair.
* ``nets_rerouted`` at most 60: the 35 nets whose pins change (twelve new
  outputs, the three repair outputs, and the 20 nets of release 1.0 that gain
  or lose a pin), and up to 25 neighbours that the detailed router moves to
  make room, 0.07% of the block's 35,466 nets. The router moved 19 on this
  build.

The 102 fill cells under the new cells are listed by the script in
``build/eco1/layout/removed_fill.txt``. Sign-off's placement comparison does
not count fill, so they need no exception.

Before and after
----------------

Release 1.0 is the layout of commit ``744148d``, which the flow rebuilds byte
for byte. The figures are those of the sixth whole run (``make signoff`` from
a clean clone of commit ``bf78a84``, ``runs/signoff_full.rst``), which rebuilt
both layouts byte for byte as they were judged here: sign-off's for each
configuration, and the own checks' (``make own-checks`` and ``make
eco-own-checks``) with the parasitics that each check extracts from its own
database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - setup slack, slow corner (sign-off)
     - +1.313 ns
     - +1.313 ns
   * - hold slack, fast corner (sign-off)
     - +0.110 ns
     - +0.110 ns
   * - worst path through EXC_TC (the ECO's own extraction)
     - none
     - +5.25 ns setup, slow corner
   * - cells after synthesis (sign-off ``size``)
     - 21,203
     - 21,224 (the patched RTL)
   * - cells in the layout, fill left out
     - 34,478
     - 34,493 (15 added)
   * - nets routed again
     - none
     - 54
   * - power, idle (own check, typical corner)
     - 2.274 mW (1.730 standard cells)
     - 2.275 mW (1.730)
   * - power, 25% load
     - 11.613 mW (7.511)
     - 11.613 mW (7.512)
   * - power, full load
     - 53.456 mW (21.248)
     - 53.458 mW (21.249)
   * - standard-cell shares, idle and 25% load
     - 8.1% and 35.4%
     - 8.1% and 35.4%
   * - IR drop at 1.25 times full load, worst rail
     - 8.54 mV (0.79%) slow, 9.40 mV (0.78%) typical, VSS
     - 8.54 mV (0.79%) slow, 9.40 mV (0.78%) typical, VSS
   * - two clock trees, mean insertion difference
     - +0.066 ns slow, -0.086 ns fast
     - +0.066 ns slow, -0.086 ns fast
   * - flops behind clock gates
     - 8,298 of 8,323
     - 8,301 of 8,326

The ECO's cells sit on paths with several nanoseconds to spare, so no figure
of the block moved beyond rounding. The worst new path runs from
``cfg_exc_tc[2]`` through its class cell to the header contexts' result
registers, 700 um across the block.

Record run
----------

``signoff run signoff/marabou_lse_eco1.toml --record`` on commit ``239da07``
wrote the ECO's rows of ``runs/signoff.csv`` and ended::

    PASS  frozen       5 of 5 items passed, 495 s
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)
    PASS  lvs          11 of 11 items passed, 1810 s
    PASS  drc          3 of 3 items passed, 1939 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN marabou_lse_eco1 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

The goals read ``cells_added 15 (at most 15)``, ``cells_moved 0 (at most
0)`` and ``nets_rerouted 54 (at most 60)``.

The mutant score is the one open item. On the patched RTL the sign-off command
draws another set of 30 mutants than on release 1.0. Five survive. Three are
release 1.0's survivors (the frame FIFO's read enable and context 9's end
record without reset, and the realigner's previous-beat gate), and two are
new: ``u_mbist.element`` without reset, which the BIST controller loads with 0
in the first cycle of every run before it reads it, and
``u_lookup.next_row_c`` without reset, which every decode writes before a
reissue reads it. Neither can change a port, a register read or a memory pin,
so no test can catch them, and sign-off's bounded proofs of both stop at 8
frames without a counterexample. Release 1.0's draw held neither, and caught
26 of 30. No mutant in the logic that the patch changes survives: the
``exc_tc`` run catches the wrong copies that the review names (E4). The miss
stands in ``signoff/pending`` with this figure.

What was not checked here
-------------------------

The extra DRC rules of the kit and its density rules were not run on the ECO's
layout, as on release 1.0.
