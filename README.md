# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each label stack from its incoming-label and tunnel tables, and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and 38,058 placed cells.

The head holds revision 3.0, the 140 MHz grade: `clk` at 7.14 ns, `s_axil_aclk` at 14.28 ns, and release 2.1's CONTROL.STACK_EXC in the RTL, on revision 2.0's outline, pins, macros, grid and supply taps. Each single-port macro is clocked about 0.7 ns ahead of its capture registers, and the FIFO row leaves one wide gap west of the `m_axis` pins for the egress.

![Routed layout](doc/layout_routed.png)

## Targets and results

Figures come from the whole run of commit `658aafe` (`runs/signoff_full.rst`), by sign-off or, where it measures nothing, by the project's own checks.

| target | limit | revision 3.0 |
|---|---|---|
| setup slack in `func`: slow (1.08 V, 125 C), typical, fast | 0 ns | +0.400, +1.657, +2.313 ns |
| worst setup path: slow; typical and fast | | incoming-label bank 0 read capture; `s_axis_tvalid` to the ingress ready register |
| hold slack in `func`: slow, typical, fast | 0 ns | +0.335, +0.206, +0.116 ns |
| setup and hold slack in `shift` at 25 MHz, worst corner | 0 ns | +17.07 ns, +0.116 ns |
| single-port read, worst bank, slow; early clock of the ten macros; their inputs | 0 ns | +0.400 ns; 0.69 to 0.86 ns; +1.75 ns |
| stream and register port paths, block's own timing, slow corner | 0 ns | streams +0.439 ns (`s_axis_tvalid`), `m_axis_tready` +0.492 ns; register interface +2.04 ns |
| worst transition, slow; clock-pin slew, typical | 1.07 ns; 150 ps | 0.873 ns; 74 ps |
| frames of 64 bytes with three labels; first beat in to first beat out | 4 cycles; 20 cycles | 4.00 cycles (17.9 Gb/s); 18 cycles |
| idle and 25% load standard-cell power, share of full load | 15%, 40% | 9.1%, 36.1% |
| full-load power, typical corner | | 64.15 mW, 25.78 mW of it in standard cells |
| IR drop at 1.25 times full load, worst rail: slow, typical | 2% | 0.86%, 0.80% (VDD) |
| flops behind clock gates | 90% | 98.4% (8,302 of 8,433, the 106 spare flops ungated) |
| SRAMs enabled while idle; bank enables per lookup; enables at the macro pins in reset, idle or on two banks | none; one; none | none; one (1,920 for 1,920); none in 36 runs on the RTL and both netlists |
| mean insertion difference of the two clock trees: slow, fast | 0.15 ns | +0.009, -0.040 ns |
| spare groups of 19 cells, farthest standard cell of the final layout | 250 um | 53 groups, 230.3 um |
| DRC, LVS, routing, antennas | no marker | none |
| line and branch coverage; mutants caught, all and control | 90%; 85%, 70% | 99.5%, 98.9%; 86.7% (26 of 30), 95% |
| die area, utilization at the floorplan | 4.933 mm2, 52% | 4.933 mm2, 52.3% |

The SRAM share of the power rests on the kit's typical Liberty and is an estimate.

## Status

Revision 3.0 is signed off. The whole run of commit `658aafe`, from a clean checkout beside the locked limits with an empty build folder, ended `SIGNOFF PASS marabou_lse` (31 passed), with all 21 own checks, the final floorplan check and the views check passing, and its `--release` run on that build passed too. The RTL is frozen at `62c6b2c`, since skew, floorplan, placement and repair closed timing. `signoff/pending` holds no row.

Open or not run:

- The mutant score is 26 of 30, exactly the bar, and rests on proofs that have ended differently between runs (27 of 30 earlier on the same RTL).
- The kit's extra DRC rules, which a release of this size leaves out, ran apart in 121 windows over the spare groups, the reset trunks, the 14 macro clock branches, the egress and a grid over the die, with no marker (`runs/drc_extra_rules.rst`). Density was not run, because the block carries no metal fill and the chip integrator fills it.

## Releases

| release | design | judged at | verdict | rebuild |
|---|---|---|---|---|
| 1.0 | commit `744148d` | `94101dc` | `SIGNOFF PASS marabou_lse` | `make release-1` |
| 1.1 | commit `bf78a84`, an ECO on 1.0 | `94101dc` | `SIGNOFF OPEN marabou_lse_eco1`, mutants 83.3% | `make release-1` |
| 2.0 | commit `4f3308f` | `4f3308f` | `SIGNOFF OPEN marabou_lse`, mutants 83.3% | `make release-2` |
| 2.1 | commit `4f3308f`, a metal-only ECO on 2.0 | `4f3308f` | `SIGNOFF PASS marabou_lse_eco2` | `make release-2` |
| 3.0 | commit `658aafe` | `658aafe` | `SIGNOFF PASS marabou_lse`; its release run passed on that build | `make signoff` |

`make release-1` and `make release-2` check their commit out in a git worktree under the build folder, write the limits files that the commit holds into a lock folder beside it, and run that commit's own `make signoff`. Run from an empty build folder, each gave its commit's earlier verdicts with final DEFs equal to the earlier runs' (`runs/signoff_full.rst`). The history of every release is in `doc/releases.rst`.

## Building

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout, and the tools listed in `tools/README.rst`. `THREADS` (default 4) sets every tool's thread count.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, the bench against wrong STACK_EXC logic, memory-pin rules on the RTL, the flow through placement, the flow gate, equivalence, early sign-off, floorplan and gating checks |
| `make signoff` | the flow from an empty build folder, the views, sign-off, the own checks and the views against sign-off's parasitics |
| `make handoff` | GDS, netlists, LEF, Liberty at both corners, SPEF, SDC by mode and the scan stitching order, in `build/handoff/` |
| `make timing-classes` | worst slack by path class and each macro's early clock |
| `make release-1`, `make release-2` | the earlier releases, rebuilt and judged |
| `make picture` | the layout pictures in `doc/` |

The documents are in `doc/`: the specification, the interface, the integration notes, the verification plan, the review table and the releases. `runs/` holds the record of every run that decided something.
