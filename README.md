# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each label stack from its incoming-label and tunnel tables, and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and 37,209 placed cells.

The head holds revision 3.3: the 140 MHz grade (`clk` 7.14 ns, `s_axil_aclk` 14.28 ns) with revision 3.1's power recovery and both resets taken at clock edges. `rst_n` alone is sampled by `clk` (revision 3.2), and `s_axil_aresetn` alone by `s_axil_aclk`, so no register that survives either reset reads one that it is clearing. The outline, pins, LEF geometry, macros, grid and supply taps are revision 3.1's.

![Routed layout](doc/layout_routed.png)

## Targets and results

Figures come from the whole run of commit `c9f5a70` (`runs/signoff_full.rst`, `runs/clock_transition.rst`), by sign-off or, where it measures nothing, by the own checks; in parentheses, revision 3.3's first layout (commit `f5feade`). Earlier revisions' are in `doc/releases.rst`.

| target | limit | revision 3.3 (first layout) |
|---|---|---|
| standard-cell power at full load, typical corner | 23.2 mW | 22.94 mW (23.12) |
| idle and 25% load, share of full load | 15%, 40% | 8.1%, 36.1% (8.8%, 36.6%) |
| cell area | 818,102 um2 | 799,621 um2 (802,908) |
| setup in `func`: slow, typical, fast | +0.10 ns | +0.279, +1.573, +2.277 ns (+0.169 slow) |
| hold in `func`: slow, typical, fast | +0.05 ns | +0.352, +0.204, +0.101 ns (+0.096 fast) |
| worst setup path, slow | | `u_lookup.index_b[2]` to `u_lookup.may_reissue_c` |
| worst transition, slow; clock-pin slew, typical | 1.07 ns; 150 ps | 0.971 ns; 82 ps |
| clock transition at every pin of the clock network: slow, typical, fast, in `func` and `shift` | 0.35 ns | 0.214, 0.143, 0.112 ns (0.525 ns slow, missed) |
| mean insertion, `clk` and `s_axil_aclk`, slow and fast | 3.0's ±0.1 ns | 2.319, 2.354; 1.006, 0.988 ns |
| largest clock leaf | 7 sinks | 7 |
| frames of 64 bytes, three labels; latency | 4; 20 cycles | 4.00; 18 cycles |
| IR drop at 1.25 times full load, worst rail: slow, typical | 2% | 0.72%, 0.68% |
| flops behind clock gates | 90% | 98.4% |
| spare groups, farthest standard cell | 250 um | 54 groups, 232.2 um |
| registers outside a reset reading one that it alone clears at no edge: `rst_n`, `s_axil_aresetn` | none | none, none |
| paths through the core reset's and the stage reset's clear pins | met | +1.077, +0.950 ns slow (+0.035, +0.953) |
| DRC, LVS, routing, antennas | no marker | none |
| coverage; mutants, all and control | 90%; 85%, 70% | 99.5%, 98.7%; 90% (27 of 30), 100% |

The SRAM power, 38.41 mW at full load, rests on the kit's typical Liberty and is reported apart.

## Status

Revision 3.3 is signed off at the locked limits: the whole runs of commits `c9f5a70` and `00dbbdb` (the renewed record, the tightened power goal and the documents), each from a clean checkout beside the locked limits with an empty build folder, ended `SIGNOFF PASS marabou_lse` with all 31 own checks passing, and both `--release` runs passed. Both final DEFs equal the development build's, and later commits change only documents. The RTL is frozen at `f1644ec`. Revision 3.3's layout was made again for the clock transition limit: the frame FIFO's four macros take the clock from a row buffer and two pair buffers of their own, and no tree net carries a stub along the FIFO row (`runs/clock_transition.rst`). The placement did not change, so the scan stitching order is that of the first layout. No ECO on a routed database was needed, so no ECO script or patch belongs to this revision.

## Known issues

None is open. A check of every clock-path pin against the constraints' clock transition limit, which the sign-off command here does not make, found on commit `caa9b60`, which held revision 3.3's first layout:

- `marabou_lse:electrical:slew/func/slow_1p08V_125C`: 6 pins over 0.35 ns, 0.5228 ns worst;
- `marabou_lse:electrical:slew/func/typ_1p20V_25C`: 3 pins, 0.4295 ns;
- `marabou_lse:electrical:slew/func/fast_1p32V_m40C`: 1 pin, 0.3611 ns;
- `marabou_lse:electrical:slew/shift/slow_1p08V_125C`: 6 pins, 0.5228 ns;
- two more items of the same check, not named in its summary.

The own `clock-tree` check judges every pin of both clock networks in both modes at all three corners, so it covers these six. On the present layout it passes everywhere: 0.214 ns at the slow corner, 0.143 ns typical and 0.112 ns fast, in `func` and in `shift`, with sign-off's parasitics. On the first layout it fails in both modes, at 6, 3 and 1 pins at the slow, typical and fast corners (0.525, 0.432 and 0.364 ns worst, the FIFO slice 3 macro's clock buffer each time), which matches the counts above.

Open or not run:

- The testbench does not see a core side that keeps its toggles through a register interface reset: the only effect is an internal read of ID that never reaches the pins.
- The 2,056 endpoints that the core reset check leaves unjudged (registers without reset, FIFO macros) reach -1.371 ns at the slow corner.
- The kit's extra DRC rules were not run on the present layout; on the first layout of revision 3.3 they ran in 122 windows with no marker outside the SRAM macros (`runs/drc_extra_rules.rst`). `make release-3-2` rebuilt revision 3.2 with the first layout's head: `SIGNOFF PASS`, 31 passed, own checks 26 of 26, final DEF equal to its whole run. The rebuilds of releases 1.0 to 3.2 were not rerun with the present head.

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
| 3.3 | `c9f5a70` | `SIGNOFF PASS marabou_lse`, release run passed | `make signoff` |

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
