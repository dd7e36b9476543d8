# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each label stack from its incoming-label and tunnel tables, and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and 37,641 placed cells.

The head holds revision 3.2: the 140 MHz grade (`clk` 7.14 ns, `s_axil_aclk` 14.28 ns) with revision 3.1's power recovery and a repaired core reset. `rst_n` alone is now sampled by `clk`, so the ports stop at clock edges and no register that survives the reset reads one that it is clearing. The outline, pins, LEF geometry, macros, grid and supply taps are revision 3.1's.

![Routed layout](doc/layout_routed.png)

## Targets and results

Figures come from the whole run of commit `e287249` (`runs/signoff_full.rst`, `runs/reset_repair.rst`), by sign-off or, where it measures nothing, by the own checks. Revision 3.1's are in `doc/releases.rst`.

| target | limit | revision 3.2 (3.1) |
|---|---|---|
| standard-cell power at full load, typical corner | 23.2 mW | **23.30 mW, open** (22.99) |
| idle and 25% load, share of full load | 15%, 40% | 10.1%, 37.2% (9.2%, 36.4%) |
| cell area | 818,102 um2 | 805,169 um2 (802,959) |
| setup in `func`: slow, typical, fast | +0.10 ns | +0.311, +1.583, +2.273 ns (+0.255 slow) |
| hold in `func`: slow, typical, fast | +0.05 ns | +0.315, +0.215, +0.114 ns (+0.114 fast) |
| worst setup path, slow | | context lookup pointer to the lookup address register |
| worst transition, slow; clock-pin slew, typical | 1.07 ns; 150 ps | 1.003 ns; 74 ps |
| mean insertion, `clk` and `s_axil_aclk`, slow and fast | 3.0's ±0.1 ns | 2.351, 2.356; 1.034, 0.990 ns |
| largest clock leaf | 7 sinks | 7 |
| frames of 64 bytes, three labels; latency | 4; 20 cycles | 4.00; 18 cycles |
| IR drop at 1.25 times full load, worst rail: slow, typical | 2% | 0.78%, 0.74% |
| flops behind clock gates | 90% | 98.4% |
| spare groups, farthest standard cell | 250 um | 55 groups, 233.5 um |
| registers outside the core reset reading one that `rst_n` alone clears at no edge | none | none (317 on 3.1) |
| paths through the core reset's clear pins to surviving registers and table enables | met | +0.449 ns slow |
| DRC, LVS, routing, antennas | no marker | none |
| coverage; mutants, all and control | 90%; 85%, 70% | 99.5%, 98.7%; 90% (27 of 30), 95% |

The SRAM power, 38.43 mW at full load, rests on the kit's typical Liberty and is reported apart.

## Status

Revision 3.2 is signed off at the locked limits: the whole run of commit `e287249`, from a clean checkout beside the locked limits with an empty build folder, ended `SIGNOFF PASS marabou_lse` with all 26 own checks, and its `--release` run passed. The RTL is frozen at `31bde6e`. The repair needed a new layout run and no ECO, so no ECO script or patch belongs to this revision.

Open or not run:

- Full-load standard-cell power is 23.30 mW against revision 3.1's 23.2 mW, listed in `signoff/pending`. Six flops on the ungated clock came with the repair, and this layout's clock tree draws 0.3 mW more than revision 3.1's; the shares hold. Sign-off's own goal on standard-cell power was raised to this layout's 19.762 mW with that reason.
- The read offered as `rst_n` falls is carried out and answered OKAY before the core is cleared, rather than held to the release: holding it would need the register stage to read `rst_n` itself at no clock edge.
- Not rerun on this revision: the kit's extra DRC rules in windows (`runs/drc_extra_rules.rst`, revision 3.1), and the rebuilds of releases 1.0 to 3.0.

## Releases

| release | design | verdict of its last whole run | rebuild |
|---|---|---|---|
| 1.0 | `744148d` | `SIGNOFF PASS marabou_lse` | `make release-1` |
| 1.1 | `bf78a84`, ECO on 1.0 | `SIGNOFF PASS marabou_lse_eco1` (earlier runs OPEN on mutants) | `make release-1` |
| 2.0 | `4f3308f` | `SIGNOFF FAIL marabou_lse`: mutants passed, and its pending row then fails | `make release-2` |
| 2.1 | `4f3308f`, ECO on 2.0 | `SIGNOFF PASS marabou_lse_eco2` | `make release-2` |
| 3.0 | `658aafe` | `SIGNOFF PASS marabou_lse` | `make release-3` |
| 3.1 | `a969a9e` | `SIGNOFF PASS marabou_lse` (rebuilt by `make release-3-1` with 3.2 at the head) | `make release-3-1` |
| 3.2 | `e287249` | `SIGNOFF PASS marabou_lse`, release run passed | `make signoff` |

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
| `make release-1`, `-2`, `-3`, `-3-1` | the earlier releases, rebuilt and judged |

The documents are in `doc/`: specification, interface, integration notes, verification plan, review table and releases. `runs/` holds the record of every run that decided something.
