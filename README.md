# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each label stack from its incoming-label and tunnel tables (swap, pop and look up again, push, penultimate-hop pop with the IPv4 update), and passes the frame to the queue manager with its egress port and traffic class, CONTROL.EXC_TC giving the class of exception frames. Software loads the tables and reads the counters over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and 35,177 placed cells (21,224 after synthesis), and runs at 117.5 MHz.

The head of the repository is revision 2.0, an all-layer revision with release 1.1's function: EXC_TC written into the RTL, 42 groups of spare cells so that a later fix can be made in the metal layers alone, and a planned core reset tree in place of the buffer chains that repair had built. Pins, outline, macros, grid and clock plan are release 1.1's.

![Routed layout](doc/layout_routed.png)

Revision 2.0's routed layout, 3141.12 x 1570.56 um (`make picture`). Below, the core reset tree (blue, each driver joined to its loads) and the spare groups (red) over the macros.

![Core reset tree and spare groups](doc/layout_reset_spares.png)

## Targets and results

Figures come from revision 2.0's whole sign-off run of commit `248369a` (`make signoff`, `runs/signoff_full.rst`), from sign-off's checks or the project's own checks on its layout.

| target | limit | revision 2.0 |
|---|---|---|
| setup slack in `func` at 117.5 MHz: slow (1.08 V, 125 C), typical, fast corner | 0 ns | +0.450, +2.274, +3.313 ns |
| hold slack in `func`: slow, typical, fast | 0 ns | +0.348, +0.206, +0.119 ns |
| setup slack in `shift` at 25 MHz: slow, typical, fast | 0 ns | +17.29, +18.18, +18.68 ns |
| hold slack in `shift`: slow, typical, fast | 0 ns | +0.348, +0.206, +0.119 ns |
| frames of 64 bytes with three labels | 4 cycles a frame | 4.00 |
| first beat in to first beat out | 20 cycles | 18 |
| die area | 4.933 mm2 | 4.933 mm2 |
| utilization, floorplan and routed | 52% at the floorplan | 52.3%, 55.2% |
| IR drop at 1.25 times full-load power | 2% | 0.58% slow, 0.54% typical |
| idle standard-cell power | 15% of full load | 8.0% (1.74 of 21.73 mW) |
| standard-cell power at 25% load | 40% of full load | 35.4% (7.70 of 21.73 mW) |
| flops behind clock gates | 90% | 98.7% (8,301 of 8,410, the 84 spare flops ungated) |
| SRAMs enabled while idle | none | none |
| incoming-label bank enables per lookup | one | one (1,920 for 1,920 lookups in the workload run) |
| memory enables in reset, idle, or on two label banks, at the macro pins | none | none, in all 36 bench runs on the RTL and both netlists |
| clock-pin slew, typical corner | 150 ps | 70 ps |
| mean insertion difference of the two clock trees | 0.15 ns | -0.025 ns slow, -0.022 ns fast |
| DRC, LVS, routing, antennas | no marker | none |
| line and branch coverage | 90% | 99.5%, 98.9% |
| mutants caught, all and control | 85%, 70% | **83.3%**, 95% |
| core reset: cells from the synchronizer, recovery slack slow, removal slack fast | 12 cells | 8, +4.775 ns, +0.530 ns |
| spare groups, largest distance from a standard cell | 250 um | 42 groups of 19 cells, 235.5 um |

Full-load power is 53.93 mW at the typical corner (21.73 mW in standard cells), the SRAM share being an estimate from the kit's Liberty. The integration notes give the power and IR figures in full. The worst setup path runs from `m_axis_tready` to the egress output register, where release 1.0's was an SRAM read at +1.313 ns.

## Status

Revision 2.0 is not signed off. The whole run of commit `248369a`, from a clean checkout beside the locked limits with an empty build folder, ended `SIGNOFF OPEN marabou_lse`: every check passed but the mutant score, 25 of 30 (83.3%) against 85%, and all 20 own checks passed. Its release run was not made, because a release run takes nothing from the pending list and so fails on the same score. The draw is release 1.1's, since the RTL holds the same expressions, and so are the five survivors: four registers without reset that are always written before they are read, and a clock-gate enable that changes only power. Three attempts to catch one more found no case in which any of them shows at a port or a register read (`runs/mutants_2_0.rst`). The row in `signoff/pending` gives the figure and cause.

Open or not run:

- The kit's extra DRC rules and its density rules were not run on revision 2.0. The block carries no metal fill.
- No ECO has yet used a spare cell, so the rule for using a spare flop (specification, Spare cells) is untried.

## Releases

| release | design | judged at | verdict | rebuild |
|---|---|---|---|---|
| 1.0 | commit `744148d` | `94101dc` | `SIGNOFF PASS marabou_lse`; its release run passed on the tenth whole run's build | `make release-1 RELEASE_LOCK=<locked limits>` |
| 1.1 | commit `bf78a84`, an ECO on 1.0's database | `94101dc` | `SIGNOFF OPEN marabou_lse_eco1`, mutants 83.3% | `make release-1 RELEASE_LOCK=<locked limits>` |
| 2.0 | commit `248369a` | `248369a` | `SIGNOFF OPEN marabou_lse`, mutants 83.3% | `make signoff` |

`make release-1` checks commit `94101dc` out in a git worktree under the build folder, with the locked limits copied beside it when `RELEASE_LOCK` names them, and runs that commit's own `make signoff`, which builds and judges both releases. Rebuilt so, both gave their earlier verdicts and final DEFs (`runs/signoff_full.rst`). `doc/releases.rst` gives the history and every run of each release.

## Hand-off

`make handoff` builds the views from the final database: the GDS, the routed netlist with and without supplies, the LEF, Liberty timing models at the slow and fast corners, SPEF at both corners, SDC for `func` and `shift`, and the stitching order of the scan chains. The LEF and models are committed in `views/`, and sign-off holds them equal to the built ones. The GDS merge writes no time stamps, so two builds of one DEF give the same GDS. The SPEF is extracted from the final DEF as sign-off extracts it, and `make signoff` writes the models again from sign-off's own SPEF and compares them (0.0 ps in every class). The integration notes give the pins, clocks, resets, supply taps, power and IR figures, what changed for the chip in revision 2.0, and what the views leave out.

## Building

The project needs the installed `signoff` command (`signoff help`), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`. `THREADS` (default 4) sets the thread count of every tool run, and the layout is the same at any count.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, the memory-enable rules on the RTL, the flow through placement with the reset tree and spares, the flow gate, equivalence, early sign-off, and the floorplan and gating checks |
| `make final` | the flow to the final DEF and GDS |
| `make signoff` | the flow from an empty build folder, the views, sign-off, the own checks and the views against sign-off's parasitics |
| `make handoff` | the hand-off views |
| `make own-checks` | the project's own checks of the layout, among them `sram-pin-rules`, the memory-enable rules at the macro pins beside every bench run |
| `make reset-tree-figures` | the core reset's depth, recovery and removal slack and arrival spread on the routed layout |
| `make compare-views-signoff` | the timing models written again from sign-off's SPEF and compared with the hand-off models, within 20 ps |
| `make release-1` | releases 1.0 and 1.1, rebuilt and judged from commit `94101dc` |
| `make picture` | the layout pictures in `doc/` |

The documents are in `doc/`: the specification, the interface, the integration notes, the verification plan, the review table and the releases. `runs/` holds the record of every run that decided something.
