# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each label stack from its incoming-label and tunnel tables (swap, pop and look up again, push, penultimate-hop pop with the IPv4 update), and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables and reads the counters over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and about 34,500 placed cells (21,200 after synthesis), and runs at 117.5 MHz. Release 1.1 adds a traffic class for exception frames (CONTROL.EXC_TC), made as an ECO on release 1.0's routed database.

![Routed layout](doc/layout_routed.png)

Release 1.0's routed layout, 3141.12 x 1570.56 um (`make picture`). Release 1.1 adds fifteen cells and looks the same at this scale.

## Targets and results

Figures come from the tenth whole run (`make signoff` of commit `b7bc09c`, `runs/signoff_full.rst`), from sign-off's checks or the project's own checks on each layout. "Same" means equal to release 1.0's figure to the digits shown.

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| setup slack at 117.5 MHz, slow corner (1.08 V, 125 C) | 0 ns | +1.313 ns | same |
| hold slack, every corner | 0 ns | +0.110 ns | same |
| scan shift at 25 MHz | 0 ns | +17.41 ns setup | same |
| frames of 64 bytes with three labels | 4 cycles a frame | 4.00 | same |
| first beat in to first beat out | 20 cycles | 18 | same |
| die area | 4.933 mm2 | 4.933 mm2 | same |
| utilization, floorplan and routed | 52% at the floorplan | 52.3%, 54.7% | 54.7% routed |
| IR drop at 1.25 times full-load power | 2% | 0.85% slow, 0.78% typical | same |
| idle standard-cell power | 15% of full load | 8.1% (1.72 of 21.11 mW) | same |
| standard-cell power at 25% load | 40% of full load | 35.4% (7.46 of 21.11 mW) | same |
| flops behind clock gates | 90% | 99.7% | 99.7% |
| SRAMs enabled while idle | none | none | none |
| memory enables in reset, idle, or on two label banks, at the macro pins | none | none, in every bench run on RTL and netlists | same |
| clock-pin slew, typical corner | 150 ps | 69 ps | same |
| mean insertion difference of the two clock trees | 0.15 ns | -0.011 ns slow, -0.039 ns fast | same |
| DRC, LVS, routing, antennas | no marker | none | none |
| line and branch coverage | 90% | 99.5%, 98.9% | same |
| mutants caught, all and control | 85%, 70% | 86.7%, 95% | **83.3%**, 95% |
| ECO: cells added, moved, removed, resized; nets rerouted | 15, 0, 0, 0; 60 | | 15, 0, 0, 0; 54 |

Full-load power is 53.32 mW at the typical corner (21.11 mW in standard cells), the SRAM share being an estimate from the kit's Liberty. The own power, IR-drop and clock-tree figures rest on parasitics extracted as sign-off extracts them, and moved slightly from earlier runs when that extraction replaced the layout tool's. The integration notes give the power and IR figures in full, and `doc/releases.rst` gives every run of both releases.

## Status

Release 1.0 is signed off: `SIGNOFF PASS marabou_lse` in the tenth whole run, with `lock` and `record` judged and all 19 own checks passed, and its release run on that build passed too. Release 1.1 is not signed off: `SIGNOFF OPEN marabou_lse_eco1`, with every check passed but the mutant score, 25 of 30 (83.3%) against 85%, and all 19 own checks passed on its layout. The row in `signoff/pending` is marked as a limit of the sign-off command. Surviving mutant 2 (the frame FIFO's read enable without reset) keeps the FIFO macros enabled through a core reset, which the specification forbids. The project's check of the memory-enable rules at the macro pins catches it beside the bench, in the command's own mutated model too, but the command fails a bench that binds into the design, so its score counts the bench alone. The other four survivors change nothing at a port, a register read or a memory pin, and the command's proofs of all five stop at a CPU limit that no setting raises (`runs/eco1_mutant_proofs.rst`, `runs/sram_pin_rules.rst`).

Open or not run on either release:

- The kit's extra DRC rules have no whole-die run that finished. In 32 overlapping windows they found no marker on either layout (`runs/drc_extra_rules.rst`). Density rules are not run, because the block carries no metal fill.
- The core reset reaches the ingress through about 25 buffers in series, with +2.45 ns of recovery slack (review row D4).

## Release 1.0

Release 1.0 is the design of commit `744148d`. The ninth and tenth whole runs rebuilt its final DEF and database byte for byte as the eighth had built them. Its timing models in `views/` were written again at commit `0192958` from parasitics extracted as sign-off extracts them (review row D7). The first models were up to 0.32 ns optimistic at the slow corner, and a chip timed with them should be timed again. Its bench stays as it is; the check of the memory-enable rules runs beside it (review row E7). `doc/releases.rst` gives every run of both releases.

## Hand-off

`make handoff` and `make eco-handoff` build each release's views from its final database: the GDS, the routed netlist with and without supplies, the LEF, Liberty timing models at the slow and fast corners, SPEF at both corners and SDC for `func` and `shift`. The LEF and models are committed in `views/`, and sign-off holds them equal to the built ones. The SPEF is extracted from the final DEF as sign-off extracts it, and `make signoff` writes the models again from sign-off's own SPEF and compares them: in the tenth whole run every table of both releases equals them at both corners (0.0 ps). The integration notes give the pins, clocks, resets, supply taps, power and IR figures, and what the views leave out.

## Building

The project needs the installed `signoff` command (`signoff help`), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`. `THREADS` (default 4) sets the thread count of every tool run.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both releases, the memory-enable rules on both releases' RTL, the flow through global placement with its gate, equivalence, early sign-off, and the floorplan and gating checks |
| `make final`, `make eco-final` | release 1.0's flow to the final DEF and GDS, and release 1.1's ECO on it |
| `make signoff` | both releases from an empty build folder, sign-off of each, the own checks on both layouts, and the views against sign-off's parasitics |
| `make handoff`, `make eco-handoff` | the hand-off views of each release |
| `make own-checks`, `make eco-own-checks` | the project's own checks of each layout, among them `sram-pin-rules`, the memory-enable rules at the macro pins beside every bench run |
| `make compare-views-signoff`, `make eco-compare-views-signoff` | each release's timing models written again from sign-off's SPEF and compared with the hand-off models, within 20 ps |
| `make drc-extra-windows`, `make eco-drc-extra-windows` | the kit's extra DRC rules in 32 windows, on the GDS that sign-off prepared |

The documents are in `doc/`: the specification, the interface, the integration notes, the verification plan, the review table and the releases. `runs/` holds the record of every run that decided something.
