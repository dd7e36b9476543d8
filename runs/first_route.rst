First routed layout
===================

The first route (commit ``58f1074``) ran the whole flow from the clock tree to
the GDS in about four minutes of wall time on eight threads.

Global routing ended with 3,212 tracks over the adjusted capacity on 1,153
gcell edges, all of them with free tracks, so the adjustments of 0.65 on
Metal2 and 0.5 on Metal3 were kept. Detailed routing went from 9,098
violations to none in eight passes, and ``check_antennas`` found none. With
extracted parasitics the worst setup slack was +1.19 ns at the slow corner and
the worst hold slack +0.06 ns at the fast corner.

Sign-off could not read the final DEF::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop2Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the platform's technology LEF, whose top via rules are named
``viagen56`` and ``viagen67`` and have other enclosures than the kit's copy
that the flow had read. The flow now reads the platform's technology and cell
LEF, and the platform's SRAM LEF where one exists, which are the files that
sign-off uses. The layout was built again from the floorplan, and the GDS
merge and the pictures read the same list.
