# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each label stack from its incoming-label and tunnel tables (swap, pop and look up again, push, penultimate-hop pop with the IPv4 update), and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables and reads the counters over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and 36,886 placed cells (21,224 after synthesis), and runs at 117.5 MHz.

The head of the repository holds two designs. Revision 2.0 is an all-layer revision with release 1.1's function (CONTROL.EXC_TC gives the class of exception frames), 45 groups of spare cells, a planned core reset tree, and transition limits of its own in the constraints. Release 2.1 adds CONTROL.STACK_EXC, which sends stack-error frames to the exception port instead of dropping them, as a metal-only ECO on revision 2.0's routed database made from nine of its spare cells. Pins, outline, macros, grid and clock plan are release 1.1's.

![Routed layout](doc/layout_routed.png)

Revision 2.0's routed layout, 3141.12 x 1570.56 um (`make picture`). Below, the core reset tree (blue, each driver joined to its loads) and the spare groups (red) over the macros, and release 2.1's nine used spares (green) with their nets (yellow).

![Core reset tree and spare groups](doc/layout_reset_spares.png)

![Release 2.1's used spares](doc/layout_eco2.png)

## Targets and results

Figures come from the whole sign-off run of commit `4f3308f` (`make signoff`, `runs/signoff_full.rst`), from sign-off's checks or the project's own checks on each layout. Release 2.1 shares revision 2.0's placement and differs only in the metal layers, so figures that the ECO did not move are given once.

| target | limit | revision 2.0 | release 2.1 |
|---|---|---|---|
| setup slack in `func` at 117.5 MHz: slow (1.08 V, 125 C), typical, fast | 0 ns | +1.573, +2.935, +3.592 ns | +1.573, +2.934, +3.592 ns |
| worst setup path: slow, typical, fast | | bank 7 read capture, `s_axis_tvalid` to the ingress ready register, `m_axis_tready` to the egress output register | the same |
| hold slack in `func`: slow, typical, fast | 0 ns | +0.353, +0.211, +0.113 ns | +0.353, +0.211, +0.113 ns |
| setup slack in `shift` at 25 MHz: slow, typical, fast | 0 ns | +17.48, +18.31, +18.78 ns | +17.48, +18.31, +18.78 ns |
| worst transition, slow corner | 1.25 ns on data nets (constraints) | 1.208 ns | 1.208 ns |
| clock-pin slew, typical corner | 150 ps | 74 ps | 74 ps |
| frames of 64 bytes with three labels | 4 cycles a frame | 4.00 | 4.00 |
| first beat in to first beat out | 20 cycles | 18 | 18 |
| die area | 4.933 mm2 | 4.933 mm2 | 4.933 mm2 |
| utilization, floorplan and routed | 52% at the floorplan | 52.3%, 55.5% | 52.3%, 55.5% |
| IR drop at 1.25 times full-load power, worst rail: slow, typical | 2% | 0.61%, 0.58% (VSS) | 0.61%, 0.58% (VSS) |
| idle standard-cell power | 15% of full load | 7.4% (1.61 of 21.86 mW) | 7.4% (1.61 of 21.87 mW) |
| standard-cell power at 25% load | 40% of full load | 34.9% (7.63 of 21.86 mW) | 34.9% (7.63 of 21.87 mW) |
| flops behind clock gates | 90% | 98.6% (8,301 of 8,416, the 90 spare flops ungated) | 98.6% (8,302 of 8,416, STACK_EXC among them) |
| SRAMs enabled while idle | none | none | none |
| incoming-label bank enables per lookup | one | one (1,920 for 1,920 lookups in the workload run) | one (1,920 for 1,920) |
| memory enables in reset, idle, or on two label banks, at the macro pins | none | none, in all 36 bench runs on the RTL and both netlists | none, in all 36 runs |
| mean insertion difference of the two clock trees: slow, fast | 0.15 ns | -0.099, -0.058 ns | -0.100, -0.058 ns |
| DRC, LVS, routing, antennas | no marker | none | none |
| line and branch coverage | 90% | 99.5%, 98.9% | 99.5%, 98.9% |
| mutants caught, all and control | 85%, 70% | **83.3%**, 95% | 86.7%, 95% |
| core reset: cells from the synchronizer; recovery slack slow; removal slack fast | 12 cells | 7 to 8; +4.591 ns; +0.319 ns | the same |
| spare groups, largest distance from a placed standard cell | 250 um | 45 groups of 19 cells, 236.9 um | 9 of 855 spare cells used |
| ECO: cells added, removed, moved or resized; nets rerouted | 0; 42 | | 0; 29 |

The core reset figures and the reach of the spare groups come from `make reset-tree-figures` and the floorplan check on a clean build of commit `87f2df7`, whose DEFs and GDS the whole run rebuilt byte for byte.

Full-load power is 54.07 mW at the typical corner (21.86 mW in standard cells), the SRAM share being an estimate from the kit's Liberty. The integration notes give the power and IR figures in full. The own IR figure first fell from release 1.0's 0.85% to 0.58% on revision 2.0 because release 1.0's worst node sat on a cluster of repair buffers under FIFO slice 1, with grid, taps, activity and analysis unchanged (`runs/ir_drop_2_0.rst`). The worst setup path at the slow corner is an SRAM read, as in release 1.0, since the constraints gained transition limits of their own (`runs/transition_limits.rst`).

## Status

Revision 3.0, the 140 MHz grade of the block with release 2.1's function in the RTL, is in progress and not signed off. The constraints, `design.json` and the locked limits are at 7.14 ns for `clk` and 14.28 ns for `s_axil_aclk`, the locked testbench is release 2.1's, and CONTROL.STACK_EXC is part of the RTL. The table above still gives revision 2.0's and release 2.1's figures from the whole run of commit `4f3308f`. Revision 3.0 has no layout result yet.

Release 2.1 is signed off, and revision 2.0 is not (mutants 25 of 30 against 26). Both are rebuilt from commit `4f3308f` by `make release-2`, as releases 1.0 and 1.1 are from commit `94101dc` by `make release-1`, each with the limits that its commit holds.

Open or not run:

- The kit's extra DRC rules ran on revision 2.0 in 142 windows, over every spare group, the reset trunks, the EXC_TC logic and what changed since release 1.0, with no marker (`runs/drc_extra_rules.rst`), and not over the whole die or on release 2.1's metal. The density rules were not run, because the block carries no metal fill and the chip integrator fills it.
- On the final layout three cells that the clock tree and its repair placed after the spares lie up to 251.3 um from a spare group, beyond the 250 um that the placed design meets.
- `make release-1` and `make release-2` take the limits from their commit's own copies. Neither has run from a clean build folder yet in this form.
- The shared-path credit of the timing models, measured on release 1.0, was not measured again on revision 2.0 or release 2.1.

## Releases

| release | design | judged at | verdict | rebuild |
|---|---|---|---|---|
| 1.0 | commit `744148d` | `94101dc` | `SIGNOFF PASS marabou_lse`; its release run passed on the tenth whole run's build | `make release-1` |
| 1.1 | commit `bf78a84`, an ECO on 1.0's database | `94101dc` | `SIGNOFF OPEN marabou_lse_eco1`, mutants 83.3% | `make release-1` |
| 2.0 | commit `4f3308f`, first judged at `248369a` | `4f3308f` | `SIGNOFF OPEN marabou_lse`, mutants 83.3% | `make release-2` |
| 2.1 | commit `4f3308f`, a metal-only ECO on 2.0's database | `4f3308f` | `SIGNOFF PASS marabou_lse_eco2`; its release run passed on that build | `make release-2` |
| 3.0 | in progress | | not judged yet | `make signoff` |

`make release-1` and `make release-2` check their commit out in a git worktree under the build folder, write the limits files that the commit holds into a lock folder beside it, and run that commit's own `make signoff`, which builds and judges both releases of the commit. Rebuilt so, both gave their earlier verdicts and final DEFs (`runs/signoff_full.rst`). `doc/releases.rst` gives the history and every run of each release.

## Hand-off

`make handoff` builds the views from the final database into `build/handoff/`: the GDS, the routed netlist with and without supplies, the LEF, Liberty timing models at the slow and fast corners, SPEF at both corners, SDC for `func` and `shift`, and the stitching order of the scan chains. The LEF and models are committed in `views/`, and sign-off holds them equal to the built ones. Until revision 3.0 has a final layout, `views/` holds revision 2.0's. The GDS merge writes no time stamps, so two builds of one DEF give the same GDS. The SPEF is extracted from the final DEF as sign-off extracts it, and `make signoff` writes the models again from sign-off's own SPEF and compares them (0.0 ps in every class). The integration notes give the pins, clocks, resets, supply taps, power and IR figures, what changed for the chip in revision 2.0 and in release 2.1, that the block carries no metal fill, and what the views leave out.

## Building

The project needs the installed `signoff` command (`signoff help`), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`. `THREADS` (default 4) sets the thread count of every tool run, and the layout is the same at any count. The whole runs use `THREADS=8`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, the bench against wrong forms of the STACK_EXC logic, the memory-enable rules on the RTL, the flow through placement with the reset tree and spares, the flow gate, equivalence, early sign-off, and the floorplan and gating checks |
| `make final` | the flow to the final DEF and GDS |
| `make signoff` | the flow from an empty build folder, the views, sign-off, the own checks, the floorplan check on the final layout and the views against sign-off's parasitics |
| `make handoff` | the hand-off views |
| `make own-checks` | the project's own checks of the layout, among them `sram-pin-rules`, the memory-enable rules at the macro pins beside every bench run |
| `make reset-tree-figures` | the core reset's depth, recovery and removal slack and arrival spread on the routed layout |
| `make compare-views-signoff` | the timing models written again from sign-off's SPEF and compared with the hand-off models, within 20 ps |
| `make release-1` | releases 1.0 and 1.1, rebuilt and judged from commit `94101dc` |
| `make release-2` | revision 2.0 and release 2.1, rebuilt and judged from commit `4f3308f` |
| `make picture` | the layout pictures in `doc/` |
| `make drc-extra-windows-2` | the kit's extra DRC rules in windows on revision 2.0's checked GDS (`PREVIOUS_DEF` names release 1.0's final DEF) |

The documents are in `doc/`: the specification, the interface, the integration notes, the verification plan, the review table and the releases. `runs/` holds the record of every run that decided something.
