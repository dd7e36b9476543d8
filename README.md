# Marabou-LSE

Marabou-LSE is the MPLS label-switching engine of a carrier Ethernet access switch. It takes frames from the parser on a 128-bit AXI4-Stream, rewrites each label stack from its incoming-label and tunnel tables (swap, pop and look up again, push, penultimate-hop pop with the IPv4 update), and passes the frame to the queue manager with its egress port and traffic class. Software loads the tables and reads the counters over AXI4-Lite. The block is flat, on IHP SG13G2, with fourteen SRAM macros and about 34,500 placed cells (21,200 after synthesis), and runs at 117.5 MHz. Release 1.1 adds a traffic class for exception frames (CONTROL.EXC_TC), made as an ECO on release 1.0's routed database.

![Routed layout](doc/layout_routed.png)

Release 1.0's routed layout, 3141.12 x 1570.56 um (`make picture`). Release 1.1 adds fifteen cells and looks the same at this scale.

## Targets and results

Figures come from the eighth whole run (`make signoff` of commit `f2bdc42`, `runs/signoff_full.rst`), from sign-off's checks or the project's own checks on each layout. "Same" means equal to release 1.0's figure to the digits shown.

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| setup slack at 117.5 MHz, slow corner (1.08 V, 125 C) | 0 ns | +1.313 ns | same |
| hold slack, every corner | 0 ns | +0.110 ns | same |
| scan shift at 25 MHz | 0 ns | +17.41 ns setup | same |
| frames of 64 bytes with three labels | 4 cycles a frame | 4.00 | same |
| first beat in to first beat out | 20 cycles | 18 | same |
| die area | 4.933 mm2 | 4.933 mm2 | same |
| utilization, floorplan and routed | 52% at the floorplan | 52.3%, 54.7% | 54.7% routed |
| IR drop at 1.25 times full-load power | 2% | 0.79% slow, 0.78% typical | same |
| idle standard-cell power | 15% of full load | 8.1% (1.73 of 21.25 mW) | same |
| standard-cell power at 25% load | 40% of full load | 35.4% (7.51 of 21.25 mW) | same |
| flops behind clock gates | 90% | 99.7% | 99.7% |
| SRAMs enabled while idle | none | none | none |
| clock-pin slew, typical corner | 150 ps | 69 ps | same |
| mean insertion difference of the two clock trees | 0.15 ns | +0.066 ns slow, -0.086 ns fast | same |
| DRC, LVS, routing, antennas | no marker | none | none |
| line and branch coverage | 90% | 99.5%, 98.9% | same |
| mutants caught, all and control | 85%, 70% | 86.7%, 95% | **83.3%**, 95% |
| ECO: cells added, moved, removed, resized; nets rerouted | 15, 0, 0, 0; 60 | | 15, 0, 0, 0; 54 |

Full-load power is 53.46 mW at the typical corner (21.25 mW in standard cells), the SRAM share being an estimate from the kit's Liberty. The integration notes give the power and IR figures in full, and `doc/releases.rst` gives every run of both releases.

## Status

Release 1.0 is signed off: `SIGNOFF PASS marabou_lse` in the eighth whole run, with `lock` and `record` judged and all 17 own checks passed, and its release run on that build passed too. Release 1.1 is not signed off: `SIGNOFF OPEN marabou_lse_eco1`, with every check passed but the mutant score, 25 of 30 (83.3%) against 85%, and all 17 own checks passed on its layout. The row in `signoff/pending` is marked as a limit of the sign-off command. Its proofs of the five surviving mutants end at a CPU limit of 20 s that its `patience` setting does not raise, although release 1.0's proofs settled two of the same mutants in under 5 s. In their place, the release 1.1 bench has a case for each survivor in which a missing reset or load would show. These pass, and each survivor made by hand passes them too (`runs/eco1_mutant_proofs.rst`).

Open or not run on either release:

- The kit's extra DRC rules have no whole-die run that finished. In 32 overlapping windows they found no marker on either layout (`runs/drc_extra_rules.rst`). Density rules are not run, because the block carries no metal fill.
- The core reset reaches the ingress through about 25 buffers in series, with +2.45 ns of recovery slack (review row D4).
- The hand-off views are extracted with less via resistance and capacitance than sign-off's, so their clock-to-output and input hold arcs are up to 0.32 ns optimistic at the slow corner. The integration notes give the margin (review row D7).

## Building

The project needs the installed `signoff` command (`signoff help`), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`. `THREADS` (default 4) sets the thread count of every tool run.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both releases, the flow through global placement with its gate, equivalence, early sign-off, and the floorplan and gating checks |
| `make final`, `make eco-final` | release 1.0's flow to the final DEF and GDS, and release 1.1's ECO on it |
| `make signoff` | both releases from an empty build folder, sign-off of each, and the own checks on both layouts |
| `make handoff`, `make eco-handoff` | the hand-off views of each release |
| `make drc-extra-windows`, `make eco-drc-extra-windows` | the kit's extra DRC rules in 32 windows, on the GDS that sign-off prepared |

The documents are in `doc/`: the specification, the interface, the integration notes, the verification plan, the review table and the releases. `runs/` holds the record of every run that decided something.
