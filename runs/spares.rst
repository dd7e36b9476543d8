Spare groups
============

Revision 2.0 places spare-cell groups after placement repair (``flow/spares.tcl``), so that a later fix can be made
in the metal layers alone. Each group holds fourteen logic cells (two NAND2, two NOR2, two inverters, AND2, OR2,
XOR2, MUX2, AOI21, a buffer of drive 2 and two scan flops with reset) and five tie cells, 19 cells in all. The stage
prints::

    spares: 42 groups cover 31311 standard cells
    spares: 42 groups of 19 cells

The floorplan check on the placed DEF with the spares (``make check-floorplan``) gives::

    ok    spare groups of 19 cells (42 groups, 798 spare cells, 0 incomplete, 0 misnamed, wrong or unplaced)
    ok    every standard cell within 250 um of a spare group (farthest 235.5 um, u_action.g_bank\[0\].u_bank.u_sram.u_macro_11048, 0 unplaced)
    ok    spare inputs tied, RESET_B high and the rest low (0 open or wrong)
    ok    no tie cell drives more than 8 pins (2295 tie cells, largest 8 on spare_00_tielo_0)
    ok    no spare flop on a chain (0 of 84)

==========================================  ==============  ==============
figure                                      plan            revision 2.0
==========================================  ==============  ==============
groups                                      about 40        42
cells a group                               18              19
spare cells                                 about 720       798
spare flops, in no chain and ungated        about 80        84
largest distance, standard cell to group    250 um          235.5 um
largest tie-cell fanout                     16 at most      8
==========================================  ==============  ==============

A group's 33 inputs need five tie cells when none may drive more than eight pins, so a group has 19 cells and not
the 18 that the plan gave (review row V3).

The first build placed the groups right after global placement, before repair. It needed 52 groups, and on the
next build a max-cap buffer that repair put beside the outputs of a FIFO macro lay 333.6 um from the nearest group.
The groups are now placed after repair, on the legal placement, and then legalized with the design. The cover of
that placement needs 42 groups, and a pass that drops every group whose cells the others cover found none to drop.
The sites are chosen for 225 um on 20 um bins, which leaves 11 um after the bins' own error, and the farthest cell
lies 235.5 um from its group.

With 84 spare flops the share of flops behind clock gates falls from 99.7% to 98.7% (8,301 of 8,410 flops in the
placed netlist, ``checks/gated_flops.py``), against 90%. The spares raise the placed cell count by 798, 2.5% of it.

Equivalence of the placed netlist, with the spares and the reset trees in it, passed in CI's equivalence step::

    Verdict: EQUIVALENT (exit 0)
    equivalence: exit 0 in 22 s

The sign-off command's structure, equivalence and LVS checks take the spares with no entry in the configuration
(``runs/signoff_full.rst``).

Not checked: no spare has yet been used by an ECO, so the rule for using a spare flop (the specification, section
Spare cells) is untried.
