# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each label stack from its incoming-label and tunnel tables, and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and 37,476 placed cells.

The head holds revision 3.3: the 140 MHz grade (`clk` 7.14 ns, `s_axil_aclk` 14.28 ns) with revision 3.1's power recovery and both resets taken at clock edges. `rst_n` alone is sampled by `clk` (revision 3.2), and `s_axil_aresetn` alone by `s_axil_aclk`, so no register that survives either reset reads one that it is clearing. The outline, pins, LEF geometry, macros, grid and supply taps are revision 3.1's.

![Routed layout](doc/layout_routed.png)

## Targets and results

Figures come from the whole run of commit `f5feade` (`runs/signoff_full.rst`, `runs/register_reset_repair.rst`), by sign-off or, where it measures nothing, by the own checks. Earlier revisions' are in `doc/releases.rst`.

| target | limit | revision 3.3 (3.2) |
|---|---|---|
| standard-cell power at full load, typical corner | 23.2 mW | 23.12 mW (23.30) |
| idle and 25% load, share of full load | 15%, 40% | 8.8%, 36.6% (10.1%, 37.2%) |
| cell area | 818,102 um2 | 802,908 um2 (805,169) |
| setup in `func`: slow, typical, fast | +0.10 ns | +0.169, +1.455, +2.184 ns (+0.311 slow) |
| hold in `func`: slow, typical, fast | +0.05 ns | +0.356, +0.197, +0.096 ns (+0.114 fast) |
| worst setup path, slow | | `s_axis_tvalid` to the `s_axis_tready` register |
| worst transition, slow; clock-pin slew, typical | 1.07 ns; 150 ps | 0.968 ns; 81 ps |
| clock transition inside the trees, slow | 0.35 ns | **0.525 ns: missed at six clock buffer inputs** |
| mean insertion, `clk` and `s_axil_aclk`, slow and fast | 3.0's ±0.1 ns | 2.374, 2.345; 1.051, 0.985 ns |
| largest clock leaf | 7 sinks | 7 |
| frames of 64 bytes, three labels; latency | 4; 20 cycles | 4.00; 18 cycles |
| IR drop at 1.25 times full load, worst rail: slow, typical | 2% | 0.69%, 0.65% |
| flops behind clock gates | 90% | 98.4% |
| spare groups, farthest standard cell | 250 um | 54 groups, 232.2 um |
| registers outside a reset reading one that it alone clears at no edge: `rst_n`, `s_axil_aresetn` | none | none, none (126 for `s_axil_aresetn` on 3.2) |
| paths through the core reset's and the stage reset's clear pins | met | +0.035, +0.953 ns slow |
| DRC, LVS, routing, antennas | no marker | none |
| coverage; mutants, all and control | 90%; 85%, 70% | 99.5%, 98.7%; 90% (27 of 30), 100% |

The SRAM power, 38.42 mW at full load, rests on the kit's typical Liberty and is reported apart.

## Status

Revision 3.3 is signed off at the locked limits: the whole run of commit `f5feade`, from a clean checkout beside the locked limits with an empty build folder, ended `SIGNOFF PASS marabou_lse` with all 30 own checks of that commit, and its `--release` run passed. The head adds a clock transition part to the own `clock-tree` check, which fails on this layout (below), and `clock-transition-bad`; the flow and the layout are unchanged. The RTL is frozen at `f1644ec`. The repair needed a new layout run and no ECO on a routed database, so no ECO script or patch belongs to this revision.

Open or not run:

- The testbench does not see a core side that keeps its toggles through a register interface reset: the only effect is an internal read of ID that never reaches the pins.
- The core reset's paths through clear pins pass by 0.035 ns at the slow corner. The 2,056 endpoints that the check leaves unjudged (registers without reset, FIFO macros) reach -1.149 ns there.
- The clock transition limit of 0.35 ns (specification, Budgets), which holds for every clock net, is missed at six clock buffer inputs inside the tree at the slow corner: 0.525 ns worst, at the FIFO slice 3 macro's clock buffer, whose tree net has its driver 1,900 um away along the axes; 0.364 ns there at the fast corner. Sign-off judges only the register and macro clock pins, which meet it (81 ps at the typical corner). The own `clock-tree` check now judges every pin of the clock network, and fails on this layout; it is the one own check that fails at the head. Repeaters on the long clock wires met the limit (0.244 and 0.320 ns) but raised full-load standard-cell power to 23.506 and 23.273 mW, over the 23.2 mW target, so the layout was kept (`runs/clock_transition.rst`; the repeater scripts stand in commits `74d89ad` and `5c1fdc5`).
- The kit's extra DRC rules ran in 122 windows on this layout with no marker outside the SRAM macros (`runs/drc_extra_rules.rst`). `make release-3-2` rebuilt revision 3.2 with this head: `SIGNOFF PASS`, 31 passed, own checks 26 of 26, final DEF equal to its whole run. The rebuilds of releases 1.0 to 3.1 were not rerun.

## Releases

| release | design | verdict of its last whole run | rebuild |
|---|---|---|---|
| 1.0 | `744148d` | `SIGNOFF PASS marabou_lse` | `make release-1` |
| 1.1 | `bf78a84`, ECO on 1.0 | `SIGNOFF PASS marabou_lse_eco1` (earlier runs OPEN on mutants) | `make release-1` |
| 2.0 | `4f3308f` | `SIGNOFF FAIL marabou_lse`: mutants passed, and its pending row then fails | `make release-2` |
| 2.1 | `4f3308f`, ECO on 2.0 | `SIGNOFF PASS marabou_lse_eco2` | `make release-2` |
| 3.0 | `658aafe` | `SIGNOFF PASS marabou_lse` | `make release-3` |
| 3.1 | `a969a9e` | `SIGNOFF PASS marabou_lse` (rebuilt by `make release-3-1` with 3.2 at the head) | `make release-3-1` |
| 3.2 | `e287249` | `SIGNOFF PASS marabou_lse` (rebuilt by `make release-3-2` with 3.3 at the head) | `make release-3-2` |
| 3.3 | `f5feade` | `SIGNOFF PASS marabou_lse`, release run passed | `make signoff` |

Each `make release-N` checks its commit out in a git worktree under the build folder, writes the limits that the commit holds into a lock folder beside it and runs that commit's `make signoff`; every final DEF equalled the earlier runs'. The history is in `doc/releases.rst`.

## Building

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout and the tools in `tools/README.rst`. `THREADS` (default 4) sets every tool's thread count.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, wrong-RTL bench cases, memory-pin rules, the flow through placement, equivalence, early sign-off, floorplan and gating checks |
| `make signoff` | the flow from an empty build folder, the views, sign-off, the own checks and the views against sign-off's parasitics |
| `make handoff` | GDS, netlists, LEF, Liberty, SPEF, SDC and the scan stitching order, in `build/handoff/` |
| `make power-breakdown` | power by class of cell at the three loads |
| `make timing-classes` | worst slack by path class and each macro's early clock |
| `make release-1`, `-2`, `-3`, `-3-1`, `-3-2` | the earlier releases, rebuilt and judged |

The documents are in `doc/`: specification, interface, integration notes, verification plan, review table and releases. `runs/` holds the record of every run that decided something.
