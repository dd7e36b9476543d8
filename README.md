# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each frame's label stack as its incoming-label and tunnel tables say (swap, pop and look up again, push, penultimate-hop pop with the IPv4 TTL and checksum update), and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables and reads the counters over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and about 21,000 cells before scan, and runs at 117.5 MHz.

![Routed layout](doc/layout_routed.png)

The picture is drawn by `make picture` from the routed layout of commit `ac49215`.

## Targets and results

Figures come from the third whole sign-off run (`make signoff`, commit `ac49215`, recorded in `runs/signoff.csv` and `runs/signoff_full.rst`), and from the project's own checks that the same `make signoff` ran on the same layout, unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 8.51 ns | setup slack +1.184 ns, TNS 0 | sign-off `slack` |
| hold, every corner | 0 ns | +0.083 ns (fast corner) | sign-off `slack` |
| register clock | 17.02 ns | met within the same figures | sign-off `slack` |
| scan shift | 40 ns | setup slack +16.74 ns, hold +0.083 ns | sign-off `slack`, mode `shift` |
| sustained rate, 64-byte frames with three labels | 4 cycles a frame | 4.00 at 12 contexts, 4.00 at 6 | bench `workload`; `make bench-contexts6` (commit `9aea959`) |
| first beat in to first beat out | 20 cycles | 18 | bench `latency` |
| outline and starting utilization | 2:1, 52% | die 3141.12 x 1570.56 um, 52.3% at the floorplan, 54.9% routed | sign-off `placement`; own check `utilization` |
| static IR drop at full-load power | 1.6% (2% at 1.25 times the power) | 0.21% (2.5 mV) | sign-off `ir`, five TopMetal2 taps a rail |
| idle standard-cell power | 15% of full load | 8.0% (1.69 of 21.21 mW) | own check `power-shares`, typical corner |
| standard-cell power at 25% load | 40% of full load | 35.3% (7.48 of 21.21 mW) | own check `power-shares` |
| flops behind clock gates | 90% | 99.7% (8,298 of 8,323) | own check `gating-final` |
| SRAMs enabled while idle | none | none in 1,708 idle cycles | own check `sram-enables` |
| incoming-label bank enables against lookups | at most equal | 1,920 for 1,920 lookups | own check `sram-enables` |
| port registers from the mean clock arrival | 0.5 ns | 0.144 ns | sign-off `clocks` |
| clock-pin slew, typical corner | 150 ps | 99 ps | sign-off `clocks` |
| two clock trees, mean insertion difference | 0.15 ns, the allowance at the pins | 0.222 ns slow (open), 0.068 ns fast | own check `clock-tree` |
| cells | 58,000 (planned 29,000 before scan) | 21,185 after synthesis, 12 contexts | sign-off `size`; `runs/sizing.rst` |
| DRC, LVS, routing, antennas | no marker | none, clean | sign-off `drc`, `lvs`, `routing`, `antenna` (the kit's extra DRC rules not run) |
| line and branch coverage | 90% | 99.5% and 98.9% | sign-off `coverage` |
| mutants caught, all and control | 85% and 70% | 80% (open) and 90% | sign-off `mutants` |

Power for the three loads at the typical corner, over each run from its first input beat (own check `power-shares`): idle 2.24 mW (1.69 standard cells, 0.55 SRAMs), 25% load 11.58 mW (7.48, 4.10), full load 53.41 mW (21.21, 32.20). The SRAM figures rest on the kit's typical Liberty and are estimates. The sign-off command's own power figure, 34.5 mW, averages the workload run over its whole length, table loading included.

## Status

The design is not signed off. The third whole run ended `SIGNOFF OPEN`: 28 checks pass and the mutant score is open, and one of the project's own checks misses. Both stand in `signoff/pending` with their figures.

Closed:

- The specification, interface, integration notes, review table and verification plan in `doc/`.
- The RTL, hand-written and complete at full size, and the testbench and reference model, with eleven runs passing on the RTL and on both netlists from random starts.
- Constraints for `func` and `shift`, synthesis, floorplan, grid, scan (eight chains of 1,040 or 1,041 flops, one lockup latch), clock trees, routing, ECO stage and GDS, through `make signoff`.
- CI (`make ci`): function checks with coverage and mutants, the flow through global placement and its gate, equivalence, early sign-off, floorplan and gating checks.
- The project's own checks, each seen to fail on a bad input.
- The port register skew, closed by a root buffer for the ingress input gate (`runs/clock_skew.rst`).
- The pin-order file of both streams (`flow/pin_order.txt`, written by `flow/pin_order_gen.tcl`).

Open:

- Mutants, 80% against 85%: six survivors change nothing that a port shows (lost resets on registers that their gates clock during reset, a counter gate's test enable, a gate enable that only saves power).
- The two clock trees' mean insertion delays differ by 0.222 ns at the slow corner after routing, against the 0.15 ns allowed at the pins (own check `clock-tree`). The balance chain at the `s_axil_aclk` root is sized on placement estimates. Inter-clock paths are timed with these latencies and pass.

Not run: the kit's extra DRC rules (`extra_rules = false`) and its density rules.

RTL freeze: the RTL is frozen at commit `bfe45b0`, its last change. The die is 3141.12 um wide and 1570.56 um high, 4.933 mm2, with a core of 3125.76 x 1553.58 um. Later RTL changes need a reason from a report, a review or a failing test.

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
| `make signoff` | rebuilds from a clean build folder to the GDS, runs `signoff run signoff/marabou_lse.toml` and the project's own checks |
| `make own-checks` | scan shift, four-state reset, power shares, SRAM enables, clock trees, utilization and gating on the final layout |
| `make bench-contexts6` | the workload at six header contexts |

`CI_FUNCTION_CHECKS` (default `lock,design,bench,coverage,mutants`) sets the checks of the function step of `make ci`. `THREADS` (default 4) sets the thread count of every tool run. `HEADER_CONTEXTS` (default 12) sets the number of header contexts.
