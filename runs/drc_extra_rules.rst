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

No marker of the extra rules was read on this layout, so none was fixed or
listed. A second run with the longer time-out ended on a termination signal
after three minutes, before the drc check had started, and was not
repeated, because the release layout of commit ``744148d`` supersedes this
one. The extra rules still need one finished run on the release layout.
