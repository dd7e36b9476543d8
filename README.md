# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each frame's label stack as its incoming-label and tunnel tables say (swap, pop and look up again, push, penultimate-hop pop with the IPv4 TTL and checksum update), and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables and reads the counters over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and about 21,200 cells before scan, and runs at 117.5 MHz.

![Routed layout](doc/layout_routed.png)

The picture is drawn by `make picture` from the routed layout of commit `1ac4f7b`, whose final DEF the clean rebuild of commit `744148d` repeated byte for byte.

## Targets and results

Figures come from the fifth whole sign-off run (`make signoff` from a clean checkout of commit `744148d`, `runs/signoff_full.rst`) and from the project's own checks that the same `make signoff` ran on the same layout, unless the row names another run. They equal those of the fourth run (`--record`, commit `1ac4f7b`, `runs/signoff.csv`) in every figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 8.51 ns | setup slack +1.313 ns, TNS 0 | sign-off `slack` |
| hold, every corner | 0 ns | +0.110 ns (fast corner) | sign-off `slack` |
| register clock | 17.02 ns | met within the same figures | sign-off `slack` |
| scan shift | 40 ns | setup slack +17.41 ns, hold +0.110 ns | sign-off `slack`, mode `shift` |
| sustained rate, 64-byte frames with three labels | 4 cycles a frame | 4.00 at 12 contexts, 4.00 at 6 | bench `workload`; `make bench-contexts6` (commit `9aea959`) |
| first beat in to first beat out | 20 cycles | 18 | bench `latency` |
| die area (goal) | 4,933,400 um2 | 4,933,317 um2 (3141.12 x 1570.56 um) | sign-off `goals` |
| outline and starting utilization | 2:1, 52% | 52.3% at the floorplan, 53.8% placed, 54.7% routed | own check `utilization`; sign-off `placement` |
| static IR drop at 1.25 times full-load power | 2% | 0.85% (9.13 mV on VSS, slow corner, 56.6 mW); 0.78% at the typical corner | own check `ir-full-load`, five TopMetal2 taps a rail |
| static IR drop at the workload run's average power | 1.6% | 0.21% (2.46 mV, 34.2 mW, typical corner) | sign-off `ir` |
| idle standard-cell power | 15% of full load | 8.1% (1.72 of 21.11 mW) | own check `power-shares`, typical corner |
| standard-cell power at 25% load | 40% of full load | 35.4% (7.46 of 21.11 mW) | own check `power-shares` |
| flops behind clock gates | 90% | 99.7% (8,298 of 8,323) | own check `gating-final` |
| SRAMs enabled while idle | none | none in 1,708 idle cycles | own check `sram-enables` |
| incoming-label bank enables against lookups | at most equal | 1,920 for 1,920 lookups | own check `sram-enables` |
| port registers from the mean clock arrival | 0.5 ns | 0.092 ns | sign-off `clocks` |
| clock-pin slew, typical corner | 150 ps | 69 ps | sign-off `clocks` |
| two clock trees, mean insertion difference | 0.15 ns, the allowance at the pins | -0.011 ns slow, -0.039 ns fast | own check `clock-tree` |
| cells | 58,000 (planned 29,000 before scan) | 21,203 after synthesis, 12 contexts | sign-off `size`; `runs/sizing.rst` |
| DRC, LVS, routing, antennas | no marker | none | sign-off `drc`, `lvs`, `routing`, `antenna` (the kit's extra rules: see Status) |
| line and branch coverage | 90% | 99.5% and 98.9% | sign-off `coverage` |
| mutants caught, all and control | 85% and 70% | 86.7% (26 of 30) and 95% | sign-off `mutants` |
| hand-off views against the block | a few ps | 844 of 844 port paths within 5 ps at both corners | own check `check-views` |

Power for the three loads at the typical corner, over each run from its first input beat (own check `power-shares`): idle 2.26 mW (1.72 standard cells, 0.54 SRAMs), 25% load 11.56 mW (7.46, 4.10), full load 53.32 mW (21.11, 32.21). The SRAM figures rest on the kit's typical Liberty and are estimates. The sign-off command's own power figure, 34.2 mW, averages the workload run over its whole length, table loading included, and its `ir` check uses that power. The own check `ir-full-load` uses the full-load window instead, at the slow and the typical corner, and once more with every instance at 1.25 times its power.

## Status

The block is signed off. The fifth whole run (`make signoff` from a clean checkout of commit `744148d`, build folder empty, without `--record`) ended `SIGNOFF PASS marabou_lse`: 30 checks passed, the record check against the fourth run among them, and lock, frozen, levels and faults had nothing to judge. All 17 of the project's own checks passed. `signoff/pending` is empty. The release run passed as well (see Release 1.0).

Closed:

- The specification, interface, integration notes, review table (rows O, L, B, R and C1 to C6) and verification plan in `doc/`.
- The RTL, hand-written and complete at full size, and the testbench and reference model, with eleven runs passing on the RTL and on both netlists from random starts.
- Constraints for `func` and `shift`, synthesis, floorplan on the frozen outline, grid, scan (eight chains of 1,040 or 1,041 flops, one lockup latch), clock trees, routing, ECO stage and GDS, through `make signoff`.
- The balance of the two clock trees, done in the ECO stage on routed parasitics of both corners (`runs/clock_balance.rst`).
- IR drop at 1.25 times full-load power, an own check beside sign-off's figure at the workload run's average power.
- The hand-off views, with their own check and the committed LEF and timing models held equal by sign-off.
- CI (`make ci`): function checks with coverage and mutants, the flow through global placement and its gate, equivalence, early sign-off, floorplan and gating checks.
- The project's own checks, each seen to fail on a bad input.
- The pin-order file of both streams (`flow/pin_order.txt`, written by `flow/pin_order_gen.tcl`).

Open or not run:

- The kit's extra DRC rules, which `--release` leaves out above 10,000 cells, did not finish on the whole die within sign-off's time-out. In 32 overlapping windows they found no marker (`runs/drc_extra_rules.rst`). The kit's density rules are not run, since the block carries no metal fill and density is judged at the chip.
- Four mutants survive, within the bar. One is a lost reset of the frame FIFO's read enable, which holds the FIFO macros enabled through a core reset and shows at no port. The SRAM wrappers assert the rule on the RTL, but sign-off mutates a synthesized model without assertions and lets no bench reach inside the design.

RTL freeze: the RTL was frozen at commit `bfe45b0`. Two changes followed, each with its reason in the review table: clock gates no longer open for a reset (commit `80091dd`, row C3), and the SRAM wrappers assert that no memory is enabled while held in reset (commit `1feb953`, row C2), which leaves the netlist unchanged. The die is 3141.12 um wide and 1570.56 um high, 4.933 mm2, with a core of 3125.76 x 1553.58 um, fixed in the floorplan script.

## Release 1.0

Release 1.0 is the design of commit `744148d`. Later commits change no RTL, testbench, constraint, flow script or main sign-off configuration: they add documents, run records, the layout pictures, the windowed extra-rules check and a longer time-out for the extra-rules run. The tag `v1.0` marks the commit that records the release.

| run | commit | verdict |
|---|---|---|
| `make signoff` from a clean checkout, build folder empty | `744148d` | `SIGNOFF PASS marabou_lse`: 30 passed, the record check among them; own checks 17 of 17 |
| `signoff run signoff/marabou_lse.toml --release`, on that build | `744148d` | `SIGNOFF PASS marabou_lse`: 30 passed, every release bar met |
| the kit's extra DRC rules in 32 windows (`make drc-extra-windows`) | `1ac4f7b`, the same DEF | no marker |

Closed: everything that sign-off judges, and every own check (see Targets and results and Status).

Open: the kit's extra DRC rules have no whole-die run that finished. On one core they did not finish within sign-off's 180-minute time-out, on the release layout or on an earlier one. Run in 32 overlapping windows with a 30 um halo (`make drc-extra-windows`), they gave no marker in any window's own area (`runs/drc_extra_rules.rst`); rules whose context reaches beyond 30 um are seen there only in part. The kit's density rules are not run, because the block carries no metal fill of its own and density is judged at the chip after its fill. Four mutants survive within the bar (see Status).

## Hand-off

`make handoff` builds the views of the block from the final database into `build/handoff/`: the GDS, the routed scan-inserted netlist with and without supplies, the LEF abstract, timing models at the slow and fast corners for `func`, SPEF at both corners, and self-contained SDC files for `func` and `shift`. The LEF and the two timing models are committed under `views/`, and sign-off's `rebuilt` check holds them equal to those just built (`make update-views` refreshes them). The pin-order file is `flow/pin_order.txt`. `doc/integration.rst` gives the path of each view, the pins by side and layer, the clock insertion delays, the pin allowance, the supply taps, the power and IR figures, scan and BIST use, and what the views leave out.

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
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), the flow through global placement with its gate, equivalence of that netlist with the RTL, early sign-off, and the floorplan, gate and gating checks, ending with a line `N passed, M failed` |
| `make synth`, `make place`, `make final` | synthesis, placement, and the whole flow to the final DEF and GDS in `build/` |
| `make signoff` | rebuilds from a clean build folder to the GDS and the hand-off views, runs `signoff run signoff/marabou_lse.toml` and the project's own checks |
| `make own-checks` | scan shift, four-state reset, SRAM enables, power shares, clock trees, utilization, gating, IR at full load and the hand-off views, each with its bad input, on the final layout |
| `make handoff`, `make update-views`, `make check-views` | the hand-off views, their committed copies, and their own check |
| `make drc-extra-rules` | the drc check with the kit's extra rules on the layout in `build/final`, which does not finish on one core within sign-off's time-out |
| `make drc-extra-windows` | the kit's extra rules in 32 overlapping windows side by side, on the layout that `make drc-extra-rules` prepared |
| `make bench-contexts6` | the workload at six header contexts |
| `make picture` | the placed and routed layout pictures in `doc/` |

`CI_FUNCTION_CHECKS` (default `lock,design,bench,coverage,mutants`) sets the checks of the function step of `make ci`. `THREADS` (default 4) sets the thread count of every tool run; the sign-off runs recorded here used `THREADS=8`. `HEADER_CONTEXTS` (default 12) sets the number of header contexts.
