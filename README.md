# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each frame's label stack as its incoming-label and tunnel tables say (swap, pop and look up again, push, penultimate-hop pop with the IPv4 TTL and checksum update), and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables and reads the counters over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and about 21,200 cells before scan, and runs at 117.5 MHz. Release 1.0 is the block as first signed off. Release 1.1 adds a traffic class of its own for exception frames (CONTROL.EXC_TC), made as an ECO on release 1.0's routed database.

![Routed layout](doc/layout_routed.png)

The picture is drawn by `make picture` from release 1.0's routed layout (commit `1ac4f7b`, whose final DEF every clean rebuild since has repeated byte for byte). Release 1.1 adds fifteen cells to it and looks the same at this scale.

## Targets and results

Figures come from the whole run (`make signoff THREADS=8` from a clean clone of commit `bf78a84` with the locked limits beside it and the build folder empty, `runs/signoff_full.rst`, sixth run) and from the project's own checks that the same `make signoff` ran on each layout, unless the row names another run. Where release 1.1 shows "same", its figure equals release 1.0's to the digits given.

| target | limit | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 8.51 ns | setup slack +1.313 ns, TNS 0 | same | sign-off `slack` |
| hold, every corner | 0 ns | +0.110 ns (fast corner) | same | sign-off `slack` |
| register clock | 17.02 ns | met within the same figures | same | sign-off `slack` |
| scan shift | 40 ns | setup slack +17.41 ns, hold +0.110 ns | same | sign-off `slack`, mode `shift` |
| sustained rate, 64-byte frames with three labels | 4 cycles a frame | 4.00 at 12 contexts, 4.00 at 6 | 4.00 at 12 contexts | bench `workload`; `make bench-contexts6` (commit `9aea959`) |
| first beat in to first beat out | 20 cycles | 18 | same | bench `latency` |
| die area (goal) | 4,933,400 um2 | 4,933,317 um2 (3141.12 x 1570.56 um) | same | sign-off `goals` |
| outline and starting utilization | 2:1, 52% | 52.3% at the floorplan, 53.8% placed, 54.7% routed | 54.7% routed | own check `utilization`; sign-off `placement` |
| static IR drop at 1.25 times full-load power | 2% | 0.79% (8.54 mV on VSS, slow corner, 55.9 mW); 0.78% at the typical corner | same | own check `ir-full-load`, five TopMetal2 taps a rail |
| static IR drop at the workload run's average power | 1.6% | 0.21% (2.46 mV, 34.2 mW, typical corner) | same | sign-off `ir` |
| idle standard-cell power | 15% of full load | 8.1% (1.73 of 21.25 mW) | same | own check `power-shares`, typical corner |
| standard-cell power at 25% load | 40% of full load | 35.4% (7.51 of 21.25 mW) | same | own check `power-shares` |
| flops behind clock gates | 90% | 99.7% (8,298 of 8,323) | 99.7% (8,301 of 8,326) | own check `gating-final` |
| SRAMs enabled while idle | none | none in 1,708 idle cycles | same | own check `sram-enables` |
| incoming-label bank enables against lookups | at most equal | 1,920 for 1,920 lookups | same | own check `sram-enables` |
| port registers from the mean clock arrival | 0.5 ns | 0.092 ns | same | sign-off `clocks` |
| clock-pin slew, typical corner | 150 ps | 69 ps | same | sign-off `clocks` |
| two clock trees, mean insertion difference | 0.15 ns, the allowance at the pins | +0.066 ns slow, -0.086 ns fast | same | own check `clock-tree` |
| cells | 58,000 (planned 29,000 before scan) | 21,203 after synthesis, 12 contexts | 21,224 after synthesis; 15 cells added by the ECO | sign-off `size` and `frozen`; `runs/sizing.rst` |
| DRC, LVS, routing, antennas | no marker | none | none | sign-off `drc`, `lvs`, `routing`, `antenna` (the kit's extra rules: see Status) |
| line and branch coverage | 90% | 99.5% and 98.9% | same | sign-off `coverage` |
| mutants caught, all and control | 85% and 70% | 86.7% (26 of 30) and 95% | 83.3% (25 of 30), open, and 95% | sign-off `mutants` |
| hand-off views against the block | a few ps | 844 of 844 port paths within 5 ps at both corners | same | own check `check-views` |
| ECO: cells added, moved, removed, resized (goals) | 15, 0, 0, 0 | | 15, 0, 0, 0 | sign-off `frozen`, `goals` |
| ECO: nets routed again (goal) | 60 | | 54 | sign-off `frozen`, `goals` |

Power for the three loads at the typical corner, over each run from its first input beat (own check `power-shares`): idle 2.27 mW (1.73 standard cells, 0.55 SRAMs), 25% load 11.61 mW (7.51, 4.10), full load 53.46 mW (21.25, 32.21), the same within 0.01 mW on both releases. The SRAM figures rest on the kit's typical Liberty and are estimates. The sign-off command's own power figure, 34.2 mW, averages the workload run over its whole length, table loading included, and its `ir` check uses that power. The own check `ir-full-load` uses the full-load window instead, at the slow and the typical corner, and once more with every instance at 1.25 times its power. The own checks extract nominal parasitics from the database that they judge, so their clock-tree and IR figures differ slightly from those that release 1.0's records give, which used sign-off's parasitics.

## Status

Release 1.0 is signed off, and release 1.1 is not. The sixth whole run (`make signoff` from a clean clone of commit `bf78a84`, with the locked limits beside it, so that `lock` was judged) ended `SIGNOFF PASS marabou_lse` with 31 checks passed, lock and record among them, and `SIGNOFF OPEN marabou_lse_eco1` with 31 checks passed and the mutant score open. All 17 of the project's own checks passed on each layout. The flow rebuilt release 1.0's final DEF and database byte for byte, and the ECO's as well. The release run of release 1.0 on that build passed with `lock` judged, and that of release 1.1 failed on the mutant score alone (see the release sections). `signoff/pending` holds the one open item.

Closed:

- The specification, interface, integration notes, review table (rows O, L, B, R, C1 to C6, D1 to D6 and E1 to E5) and verification plan in `doc/`.
- The RTL, hand-written and complete at full size, and the testbench and reference model, with eleven runs passing on the RTL and on both netlists from random starts, and release 1.1's twelfth run, `exc_tc`, on the patched RTL and both of its netlists.
- Constraints for `func` and `shift`, synthesis, floorplan on the frozen outline, grid, scan (eight chains of 1,040 or 1,041 flops, one lockup latch), clock trees, routing, ECO stage and GDS, through `make signoff`.
- Release 1.1's ECO on release 1.0's routed database (`eco/exc_tc.tcl`), with its own sign-off configuration, frozen keeps and goals, and its own hand-off views.
- The balance of the two clock trees, done in the ECO stage on routed parasitics of both corners (`runs/clock_balance.rst`).
- IR drop at 1.25 times full-load power, an own check beside sign-off's figure at the workload run's average power.
- The hand-off views of both releases, with their own check and the committed LEF and timing models held equal by sign-off.
- CI (`make ci`): function checks of both releases with coverage and mutants, the flow through global placement and its gate, equivalence, early sign-off, floorplan and gating checks.
- The project's own checks on both layouts, each seen to fail on a bad input.
- The pin-order file of both streams (`flow/pin_order.txt`, written by `flow/pin_order_gen.tcl`).

Open or not run:

- Release 1.1's mutant score is 83.3% (25 of 30) against 85% (`signoff/pending`). On the patched RTL the sign-off command draws another set of mutants. Two new survivors, registers without reset in the BIST controller and the lookup unit, are always written before they are read, so no test can show them, and three are release 1.0's survivors. No mutant in the logic that the patch changes survives. Release 1.1 is therefore not signed off, and its release run cannot pass.
- The kit's extra DRC rules, which `--release` leaves out above 10,000 cells, did not finish on the whole die within sign-off's time-out. In 32 overlapping windows they found no marker on release 1.0 (`runs/drc_extra_rules.rst`). They were not run on release 1.1. The kit's density rules are not run, since the block carries no metal fill and density is judged at the chip.
- Release 1.0's four surviving mutants are within its bar. One is a lost reset of the frame FIFO's read enable, which holds the FIFO macros enabled through a core reset and shows at no port. The SRAM wrappers assert the rule on the RTL, but sign-off mutates a synthesized model without assertions and lets no bench reach inside the design.
- The core reset reaches the ingress registers through about 25 small buffers in series, which the repair steps built (5.3 ns of the period at the slow corner, recovery slack +2.45 ns). It is met, but it is not a planned reset tree (review row D4). Neither release changes it.

RTL freeze: the RTL was frozen at commit `bfe45b0`. Two changes followed, each with its reason in the review table: clock gates no longer open for a reset (commit `80091dd`, row C3), and the SRAM wrappers assert that no memory is enabled while held in reset (commit `1feb953`, row C2), which leaves the netlist unchanged. Release 1.1 changes the RTL only through the patch in `eco/`. The die is 3141.12 um wide and 1570.56 um high, 4.933 mm2, with a core of 3125.76 x 1553.58 um, fixed in the floorplan script.

## Release 1.1

Release 1.1 is the design of commit `bf78a84`: release 1.0's database with the ECO of `eco/exc_tc.tcl`, the patched RTL and testbench that make builds from `eco/`, and the sign-off configuration `signoff/marabou_lse_eco1.toml`. Later commits change only documents, run records and the ECO picture. The ECO adds three scan flops for EXC_TC on a leaf of the register group's gated clock, their load, read-back and result-class cells and three repair buffers, moves no cell of release 1.0, and routes 54 nets again (`runs/eco1_exc_tc.rst`). It is an all-layer change, because the block has no spare cells.

![ECO cells](doc/layout_eco1.png)

The picture (`make doc/layout_eco1.png`) shows the ECO's cells in green and the wires of their nets in yellow, from the register block (left, about 930 um from the west edge) to the action unit (right), 1,120 by 200 um of the die.

| run | commit | verdict |
|---|---|---|
| `signoff run signoff/marabou_lse_eco1.toml --record` | `239da07` | `SIGNOFF OPEN marabou_lse_eco1`: 30 passed, mutants open; the ECO's figures written to `runs/signoff.csv` |
| `make signoff` from a clean clone with the locked limits beside it, build folder empty | `bf78a84` | `SIGNOFF OPEN marabou_lse_eco1`: 31 passed, lock, frozen, goals and record among them; mutants open (83.3%) |
| `signoff run signoff/marabou_lse_eco1.toml --release`, on that build | `bf78a84` | `SIGNOFF FAIL marabou_lse_eco1`: 31 passed, the mutant score failed, since a release run takes no open item |

Closed: the ECO's function, logic, timing, layout and deck checks, its frozen keeps and goals, its hand-off views, and every own check on its layout.

Open: the mutant score (83.3% against 85%), and therefore the release run. The kit's extra DRC rules and density rules were not run on its layout.

## Release 1.0

Release 1.0 is the design of commit `744148d`. Later commits change no RTL, testbench or constraint of release 1.0. The one change to its flow scripts is in the ECO stage, which now always extracts its own parasitics, the path that a clean build always took (review row D2), and a clean rebuild after it gives the same final DEF and database byte for byte. Later commits also add documents, run records, the layout pictures, the windowed extra-rules check, a longer time-out for the extra-rules run, release 1.1, and the own checks' extraction of their own parasitics. The repository holds no tag: each release is named here by its commit.

| run | commit | verdict |
|---|---|---|
| `make signoff` from a clean checkout, build folder empty | `744148d` | `SIGNOFF PASS marabou_lse`: 30 passed, the record check among them; own checks 17 of 17 |
| `signoff run signoff/marabou_lse.toml --release`, on that build | `744148d` | `SIGNOFF PASS marabou_lse`: 30 passed, every release bar met; `lock` had nothing to judge, since that checkout had no locked limits beside it |
| the kit's extra DRC rules in 32 windows (`make drc-extra-windows`) | `1ac4f7b`, the same DEF | no marker |
| `make signoff` from a clean clone with the locked limits beside it, build folder empty | `bf78a84`, the same DEF and database | `SIGNOFF PASS marabou_lse`: 31 passed, lock and record among them |
| `signoff run signoff/marabou_lse.toml --release`, on that build, with the locked limits beside it | `bf78a84`, the same DEF and database | `SIGNOFF PASS marabou_lse`: 31 passed, lock and record among them, every release bar met |

Closed: everything that sign-off judges, and every own check (see Targets and results and Status).

Open: the kit's extra DRC rules have no whole-die run that finished. On one core they did not finish within sign-off's 180-minute time-out, on the release layout or on an earlier one. Run in 32 overlapping windows with a 30 um halo (`make drc-extra-windows`), they gave no marker in any window's own area (`runs/drc_extra_rules.rst`); rules whose context reaches beyond 30 um are seen there only in part. The kit's density rules are not run, because the block carries no metal fill of its own and density is judged at the chip after its fill. Four mutants survive within the bar (see Status).

## Hand-off

`make handoff` builds the views of the block from the final database into `build/handoff/`: the GDS, the routed scan-inserted netlist with and without supplies, the LEF abstract, timing models at the slow and fast corners for `func`, SPEF at both corners, and self-contained SDC files for `func` and `shift`. The LEF and the two timing models are committed under `views/`, and sign-off's `rebuilt` check holds them equal to those just built (`make update-views` refreshes them). The pin-order file is `flow/pin_order.txt`. `make eco-handoff` builds release 1.1's views the same way into `build/eco1/handoff/`, and its LEF and timing models are committed as `views/marabou_lse_eco1*` (`make eco-update-views`). Its LEF is identical to release 1.0's, and `make eco-compare-views` lists the timing arcs that moved. `doc/integration.rst` gives the path of each view, the pins by side and layer, the clock insertion delays, the pin allowance, the supply taps, the power and IR figures, scan and BIST use, and what the views leave out.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, table entries, counters and the order of requests on shared resources.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst`: the testbench, its runs and the project's own checks.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of layout and sign-off runs, and a record of each run that decided something.

## Building

The project needs the installed `signoff` command (the sign-off of every check, `signoff help`), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) of both releases, the flow through global placement with its gate, equivalence of that netlist with the RTL, early sign-off, and the floorplan, gate and gating checks, ending with a line `N passed, M failed` |
| `make synth`, `make place`, `make final` | synthesis, placement, and the whole flow to the final DEF and GDS in `build/` |
| `make signoff` | rebuilds both releases from a clean build folder to the GDS and the hand-off views, runs `signoff run` on `signoff/marabou_lse.toml` and `signoff/marabou_lse_eco1.toml`, and the project's own checks on both layouts |
| `make eco-final`, `make eco-synth` | release 1.1: the patched sources, the ECO on release 1.0's final database and its GDS, and the patched RTL's own synthesis |
| `make eco-own-checks`, `make eco-handoff`, `make eco-compare-views` | the own checks, hand-off views and timing-arc comparison of release 1.1 |
| `make own-checks` | scan shift, four-state reset, SRAM enables, power shares, clock trees, utilization, gating, IR at full load and the hand-off views, each with its bad input, on release 1.0's final layout |
| `make handoff`, `make update-views`, `make check-views` | the hand-off views, their committed copies, and their own check |
| `make drc-extra-rules` | the drc check with the kit's extra rules on the layout in `build/final`, which does not finish on one core within sign-off's time-out |
| `make drc-extra-windows` | the kit's extra rules in 32 overlapping windows side by side, on the layout that `make drc-extra-rules` prepared |
| `make bench-contexts6` | the workload at six header contexts |
| `make picture` | the placed and routed layout pictures in `doc/` |

`CI_FUNCTION_CHECKS` (default `lock,design,bench,coverage,mutants`) sets the checks of the function steps of `make ci`, for release 1.0 and for release 1.1. A fresh clone ran `make ci` in 12 to 14 minutes with `THREADS=4`, while a sign-off run shared the machine. `THREADS` (default 4) sets the thread count of every tool run; the sign-off runs recorded here used `THREADS=8`. `HEADER_CONTEXTS` (default 12) sets the number of header contexts.
