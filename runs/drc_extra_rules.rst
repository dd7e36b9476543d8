Extra DRC rules
===============

The kit's DRC has a main deck and a deck of extra rules (latch-up, slits,
fill, seal ring, pads and the wider metal rules). The whole sign-off run sets
``extra_rules = false``, and a release run of over 10,000 cells leaves them
out as well, so they run apart. ``signoff/marabou_lse_extra_rules.toml``
includes the same limits and common settings as the main configuration, sets
``extra_rules = true``, and takes the build folder as ``-D build=FOLDER``::

    make drc-extra-rules BUILD=build/h4 THREADS=2

The target runs only the drc check, on the layout already in
``$(BUILD)/final``, and builds nothing.

First run
---------

The layout was a copy of the routed and streamed layout of commit
``6a229e9``, whose stage stamps matched that commit's RTL, constraints and
flow scripts. The deck reads 4.93 mm2 of layout. With two cores, sign-off runs
the extra deck as one KLayout process on one core beside the three parts of
the main deck. The extra deck had not finished when its time-out of 180
minutes for a large die ran out::

    ERROR drc          2 of 3 items passed, 11563 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

=============================  =========  ========
Part                           Time       Markers
=============================  =========  ========
main deck, well rules          850 s      0
main deck, front-end rules     761 s      0
main deck, back-end rules      732 s      0
extra deck, one core           > 180 min  not read
=============================  =========  ========

The memory of the extra deck stayed at 5.1 GiB from its first hour to its
third, so one flat operation took most of the time. Which rule it was is not
known, because the deck writes no log in this run.
The extra-rules configuration now sets ``patience = 4``, which raises the
time-out of each tool to 12 hours. The main configuration keeps the standard
time-outs.

What was not checked
--------------------

No marker of the extra rules was read on this snapshot, so none was fixed or
listed here. A second run with the longer time-out ended on a termination signal
after three minutes, before the drc check had started, and was not
repeated, because the release layout of commit ``744148d`` supersedes this
one. The release layout's runs follow.

Release layout
--------------

``make drc-extra-rules BUILD=build/rel THREADS=2`` ran the same check on a
copy of the release layout (commit ``1ac4f7b``, whose final DEF the release
checkout of commit ``744148d`` repeated byte for byte). It ended the same way
after 193 minutes, with the three parts of the main deck clean::

    ERROR drc          2 of 3 items passed, 11596 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

A run of the extra deck by hand on the same GDS in deep mode with twelve
threads kept to one core and was stopped after 44 minutes.

Windows
~~~~~~~

``checks/drc_windows.py`` (``make drc-extra-windows``) then ran the kit's
extra deck on the GDS that the sign-off run had prepared, in 32 windows of
392.64 x 392.64 um. Each window was clipped with a 30 um halo, flattened, and
checked alone in flat mode on one core, thirteen side by side. A marker counts
only where its centre lies in its own window's area, so the halo gives each
rule 30 um of context and no marker counts twice. The SRAM macros are empty in
that GDS, as black boxes, so a marker inside a macro's outline would be listed
apart. Each window took about 12 minutes, and the whole die 30.

The run passed with no marker of the extra rules in any window's own area,
and none inside a macro outline::

    32 windows of 392.64 x 392.64 um with a 30 um halo, 272 rules
    PASS 0 markers outside the SRAM macros

All 27,596 markers that the deck drew fell in the halos, on 27 rules (NW.e,
Act.c, Gat.c, pSD.c, M5.c and others). Those are the cut edges of the clip: a
cell or wire cut by the window boundary loses its spacing, enclosure and area
there. A trial window of 400 x 400 um at (1000, 20) um in deep mode showed the
same, with every marker in a cell variant that the clip had made or on the
cut.

``make drc-extra-windows-bad`` checks window ``w0_1`` of a copy with an
island of Metal1 of 0.2 x 0.2 um, under the 0.09 um2 minimum area (rule
M1.d). The check found the island and failed::

    M1.d              1 outside the macros      0 inside  [(3.1, 500.1)]
    FAIL 1 markers outside the SRAM macros

What the windows leave out: rules whose context reaches beyond 30 um, which
a window sees only in part, and density, which the kit checks over whole
areas and which this block, with no metal fill of its own, leaves to the
chip.

Release 1.1
-----------

``make eco-drc-extra-windows`` ran the same deck in the same 32 windows on
release 1.1's layout, on the GDS that the sixth whole run's drc check of
``marabou_lse_eco1`` had prepared (commit ``bf78a84``). The ECO's final DEF of
that run and of the later runs is byte for byte the same. Six windows ran side
by side, and the whole die took 49 minutes::

    make eco-drc-extra-windows THREADS=6 ECO_CHECKED_GDS=.../signoff/marabou_lse_eco1/drc/checked.gds

    32 windows of 392.64 x 392.64 um with a 30 um halo, 272 rules
    PASS 0 markers outside the SRAM macros

The deck drew 27,606 markers in the halos, on the same 27 rules as on
release 1.0 (27,596). They were not examined one by one. On release 1.0 such
markers were the cut edges of the clip. The ECO's cells and wires lie in
windows ``w2_1`` to ``w4_2`` (columns 2 to 4, rows 1 and 2). The same limits
apply as on release 1.0: rules whose context reaches beyond 30 um are seen
only in part, and density is not checked.

Revision 2.0
------------

Revision 2.0 was synthesized, placed and routed anew, so the windows of
release 1.0 no longer sit on what changed. ``make drc-extra-windows-2`` keeps
release 1.0's 32 grid windows and adds windows that ``checks/drc_windows.py``
derives from revision 2.0's final DEF and, with ``--previous-def``, from
release 1.0's. ``--list`` prints the windows with their reasons and stops::

    make drc-extra-windows-2 THREADS=12 WINDOWS_DEF=build/final/marabou_lse.def \
        PREVIOUS_DEF=<release 1.0's final DEF> \
        EXTRA_RULES_GDS=build/signoff/drc20/drc/checked.gds

The GDS that sign-off checks is not a copy of the final GDS: it holds 59 cells
against 353, the SRAM macros are empty, and layers 8/29, 10/29, 30/29, 16/0,
50/2 and 50/25 are left out. The windows therefore read the ``checked.gds``
that sign-off's drc check prepared (``signoff run signoff/marabou_lse.toml
--only drc --out build/signoff/drc20``, stopped once the file was written) from
the final GDS of a clean build of commit ``87f2df7``. That GDS equals the one
of the whole run of ``4f3308f`` byte for byte (MD5
``a0af89558373853f42c76e30b5f76f25``), and release 2.1 keeps its base layers.
Release 1.0's final DEF came from the rebuild of commit ``94101dc`` by ``make
release-1``.

Windows
~~~~~~~

The DEFs were compared before the windows were chosen. No pin moved, and
23,742 of the 23,861 cells that keep their names moved by more than 1 um
(median 238 um). Synthesis and repair number their cells anew, so cells are
compared by name with the numbers taken out. Moves are measured as the change
of placed cell area in tiles of 98.16 x 98.16 um.

=================================  =====  ==================================================
Windows                            Count  Reason
=================================  =====  ==================================================
``spare_00`` to ``spare_44``       45     each spare group's 19 cells, with a 10 um margin
``reset_core_0`` to ``_13``        14     core reset: synchronizer with the root buffer,
                                          trunk repeaters and the six region buffers
``reset_port_0`` to ``_3``         4      port reset: synchronizer, trunk, region buffer
``reset_axil_0``                   1      AXI4-Lite reset synchronizer
``new_cfg_exc_tc_0`` to ``_7``     8      the three ``cfg_exc_tc`` flops and 50 cells
                                          within two data nets of them
``new_rebuffer#_#_0`` to ``_10``   11     a kind of repair cell that release 1.0 lacks,
                                          with the cells within two nets of it
``new_wire#_0``, ``_1``            2      the same for another new kind of repair cell
``removed_clkbuf_s_axil_aclk``     1      the clock buffer that revision 2.0 drops
``moved_4_0`` to ``moved_23_4``    24     placed cell area changed by 15% of the tile or
                                          more
``w0_0`` to ``w7_3``               32     release 1.0's grid
=================================  =====  ==================================================

The local levels of the reset trees (about 2,100 buffers over the whole die)
and the rest of the moved cells are covered by the grid windows alone.

Result
~~~~~~

All 142 windows were checked. The first 128 ran three side by side for 93
minutes beside the whole run, and the last 14 twelve side by side for 15
minutes, reusing the reports of the first. The summary reads::

    142 windows with a 30 um halo, 272 rules
    79095 markers in the halos alone, on 31 rules
    PASS 0 markers outside the SRAM macros

No rule drew a marker in any window's own area, and none fell inside a macro
outline, so there is no marker to name. The markers in the halos lie where the
clip cuts shapes, and are not judged. On the first layout of revision 2.0
(commit ``248369a``) every halo marker lay within 0.68 um of the clip
boundary, as on release 1.0; on this layout their distance was not measured.

``make drc-extra-windows-bad`` ran on a copy of the checked GDS of that first
layout and found the island in ``w0_1`` in 11 minutes::

    M1.d              1 outside the macros      0 inside
      M1.d         (3.1, 500.1) in w0_1
    FAIL 1 markers outside the SRAM macros
    the check found the island

It was not run again on this layout. A window's report is reused only while
the GDS, the deck, the halo and the window's box stay the same.

What was not run
~~~~~~~~~~~~~~~~

* The block carries no metal fill. The chip integrator fills it, so the kit's
  density rules were not run on the unfilled block, which fails them by
  construction. The filler rules of the deck ran but find no fill to check.
* The SRAM macros are empty in the checked GDS, so nothing inside them was
  checked.
* Rules whose context reaches beyond the 30 um halo are seen only in part.
* Release 2.1's metal was not checked with the extra rules. Its base layers are
  revision 2.0's, and sign-off's main deck passed on its GDS.

Revision 3.0
------------

``make drc-extra-windows THREADS=3`` ran the kit's extra rules on the checked GDS of the sign-off run of commit
``f33c681``, whose GDS the whole run of ``658aafe`` rebuilt byte for byte, with the final DEF of that layout::

    make drc-extra-windows THREADS=3 EXTRA_RULES_GDS=build/signoff/dev1/drc/checked.gds WINDOWS_DEF=build/final/marabou_lse.def

``checks/drc_windows.py`` now adds a window over each macro's clock branch, from the tree buffer that the clock
script chose as its tap to the macro's clock buffer, and one over the egress, from the FIFO row's wide gap to past
the ``m_axis`` pins and up to the top of the row. With the 53 spare groups, the reset trunks and release 1.0's grid
of 32 windows over the whole die, that makes 121 windows. All ran, three side by side, in 164 minutes beside the
rebuild of releases 1.0 and 1.1::

    121 windows with a 30 um halo, 272 rules
    87469 markers in the halos alone, on 30 rules
    PASS 0 markers outside the SRAM macros

No marker lies in the area of any window, so none was fixed. The markers in the halos come from the cut edges of
each clipped window and are not counted, as before. Density was not run, since the block carries no metal fill.

Revision 3.1
------------

Revision 3.1 places, clocks and repairs the whole die anew, so the windows cover all of it again rather than a
difference against revision 3.0. ``make drc-extra-windows THREADS=3`` ran the kit's extra rules on the checked GDS
of the sign-off run of commit ``c091e12``'s layout, whose final DEF equals the whole run of commit ``a969a9e`` byte
for byte::

    make drc-extra-windows THREADS=3 EXTRA_RULES_GDS=<that run>/drc/checked.gds WINDOWS_DEF=build/final/marabou_lse.def

The windows are those of revision 3.0, taken from the new layout: one over each of the 54 spare groups, the reset
trunks, the clock branch of each of the 14 macros, the egress and the 32 windows of the grid over the die. All ran,
three side by side, beside the whole run and the release run::

    122 windows with a 30 um halo, 272 rules
    74979 markers in the halos alone, on 31 rules
    72 minutes for 122 windows on 3 jobs
    PASS 0 markers outside the SRAM macros

Density was not run, because the block carries no metal fill.

Revision 3.3
------------

Revision 3.3 is laid out anew, so the windows again cover the whole die. ``make drc-extra-windows THREADS=8`` ran
the kit's extra rules on the checked GDS of the ``--record`` sign-off run of the development build, whose final DEF
equals the whole run of commit ``f5feade`` byte for byte::

    make drc-extra-windows THREADS=8 EXTRA_RULES_GDS=build/signoff/marabou_lse/drc/checked.gds WINDOWS_DEF=build/final/marabou_lse.def

The windows follow the new layout: the 54 spare groups, the reset trunks (the stage reset's local tree now among
them), the clock branch of each of the 14 macros, the egress and the 32 grid windows::

    122 windows with a 30 um halo, 272 rules
    81355 markers in the halos alone, on 31 rules
    60 minutes for 122 windows on 8 jobs
    PASS 0 markers outside the SRAM macros

One window took most of the hour: the clock branch of FIFO slice 3, from ``clkbuf_leaf_0_clk`` to the macro's
clock buffer, spans 1,190 x 815 um, since the leaf that drives it stands among the capture registers far along
the macro row. Density was not run, because the block carries no metal fill.
