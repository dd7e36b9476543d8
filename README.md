# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each label stack from its incoming-label and tunnel tables, and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and 37,584 placed cells.

The head holds revision 3.1: revision 3.0's 140 MHz grade (`clk` 7.14 ns, `s_axil_aclk` 14.28 ns) with 10.8% less standard-cell power, as a drop-in on the same outline, pins, LEF, macros, grid, supply taps, function and cycle counts. Placement and repair price the bench's full-load activity, clock leaves take seven sinks, recovery resizes with slack to spare, and three RTL masks keep data pins still where no frame writes them.

![Routed layout](doc/layout_routed.png)

## Targets and results

Figures come from the whole run of commit `a969a9e` (`runs/signoff_full.rst`, `runs/power_recovery.rst`), by sign-off or, where it measures nothing, by the own checks. Revision 3.0's are in `doc/releases.rst`.

| target | limit | revision 3.1 (3.0) |
|---|---|---|
| standard-cell power at full load, typical corner | 23.2 mW | 22.99 mW (25.78) |
| idle and 25% load, share of full load | 15%, 40% | 9.2%, 36.4% (9.1%, 36.1%) |
| cell area | 818,102 um2 | 802,959 um2 |
| setup in `func`: slow, typical, fast | +0.10 ns | +0.255, +1.516, +2.222 ns (+0.400 slow) |
| hold in `func`: slow, typical, fast | +0.05 ns | +0.338, +0.208, +0.114 ns (+0.116 fast) |
| worst setup path, every corner | | `m_axis_tready` to the egress output register |
| worst transition, slow; clock-pin slew, typical | 1.07 ns; 150 ps | 0.971 ns; 77 ps |
| mean insertion, `clk` and `s_axil_aclk`, slow and fast | 3.0's ±0.1 ns | 2.336, 2.332; 1.031, 0.981 ns |
| largest clock leaf | 7 sinks | 7 |
| frames of 64 bytes, three labels; latency | 4; 20 cycles | 4.00; 18 cycles |
| IR drop at 1.25 times full load, VDD: slow, typical | 2% | 1.36%, 1.27% |
| flops behind clock gates | 90% | 98.4% |
| spare groups, farthest standard cell | 250 um | 54 groups, 233.9 um |
| DRC, LVS, routing, antennas | no marker | none |
| coverage; mutants, all and control | 90%; 85%, 70% | 99.5%, 98.9%; 90% (27 of 30), 95% |

The SRAM power, 38.36 mW at full load, rests on the kit's typical Liberty and is reported apart.

## Status

Revision 3.1 is signed off: the whole run of commit `a969a9e`, from a clean checkout beside the locked limits with an empty build folder, ended `SIGNOFF PASS marabou_lse` with all 22 own checks, and its `--release` run passed. `signoff/pending` holds no row. The RTL is frozen at `8e09ce1`.

Open or not run:

- Mutants: 27 of 30 in every run on this RTL, one above the bar; earlier RTL read 26 or 27 between runs.
- The kit's extra DRC rules ran apart in 122 windows over the whole die, spares, reset trunks, macro clock branches and egress: no marker (`runs/drc_extra_rules.rst`). Density is not run: the block carries no fill.

## Releases

| release | design | verdict when rebuilt (this revision's runs) | rebuild |
|---|---|---|---|
| 1.0 | `744148d` | `SIGNOFF PASS marabou_lse` | `make release-1` |
| 1.1 | `bf78a84`, ECO on 1.0 | `SIGNOFF PASS marabou_lse_eco1` (earlier runs OPEN on mutants) | `make release-1` |
| 2.0 | `4f3308f` | `SIGNOFF FAIL marabou_lse`: mutants passed, and its pending row then fails | `make release-2` |
| 2.1 | `4f3308f`, ECO on 2.0 | `SIGNOFF PASS marabou_lse_eco2` | `make release-2` |
| 3.0 | `658aafe` | `SIGNOFF PASS marabou_lse` | `make release-3` |
| 3.1 | `a969a9e` | `SIGNOFF PASS marabou_lse`, release run passed | `make signoff` |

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
| `make release-1`, `-2`, `-3` | the earlier releases, rebuilt and judged |

The documents are in `doc/`: specification, interface, integration notes, verification plan, review table and releases. `runs/` holds the record of every run that decided something.
