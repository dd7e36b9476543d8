Memory-enable rules at the SRAM pins
====================================

The Marabou-LSE specification (section Memories) states three rules at the pins
of the fourteen SRAM macros: no memory enable in the core reset, none while the
block is idle, and at most one incoming-label bank enabled at an edge. Until
this record, only assertions in the RTL of the SRAM wrappers and the lookup
unit judged them. Assertions are not in the sign-off command's mutated model,
nor in any netlist, so no run on the synthesized, final or ECO netlist judged
these rules. Surviving mutant 2 of release 1.1, the frame FIFO's read enable
without reset, breaks the first rule and shows at no port.

The runs below were made on the build of the eighth whole run (commit
``f2bdc42``) with the scripts of this record's commit. Every run name is one of
the bench's runs.

A monitor in the bench: refused by sign-off
-------------------------------------------

A monitor bound to the two macro cells (``bind RM_IHPSG13_1P_512x64_c2_bm_bist``
and ``bind RM_IHPSG13_2P_256x32_c2_bm_bist``) sees the same pins in the RTL, in
every netlist and in the mutated model, since those cells are the same
instances in all of them. It was first added to a copy of release 1.1's bench,
with the bench calling its verdict before ``BENCH PASS``, and run by the
sign-off command::

    signoff run <copy of the ECO configuration> --only design,bench

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            .../lse_macro_rules.sv:79 bind RM_IHPSG13_1P_512x64_c2_bm_bist,
            .../lse_macro_rules.sv:84 bind RM_IHPSG13_2P_256x32_c2_bm_bist

The sign-off command counts a bind as reaching inside the design, which its
bench rules forbid, so the monitor cannot be part of the bench that it runs,
and its mutant runs cannot see the pins. (The bench runs of that copy failed
too, on a fault of that first draft, which judged a report made at 0 ns, before
the first clock edge; the draft was not kept.) The monitor therefore stands beside the bench
as one of the project's own checks, and release 1.1's bench (``eco/tb.patch``)
is unchanged.

The check
---------

``checks/sram_pin_rules.sv`` holds the checker that is bound to each macro cell
and a judge, a second simulation top beside ``marabou_lse_tb``. Each checker
reports the enables that are high or unknown at each rising edge of their
clock pin (``A_MEN`` and ``B_MEN`` at ``A_CLK`` and ``B_CLK``, ``A_BIST_MEN`` and
``B_BIST_MEN`` at the BIST clock pins). The judge works out the windows of each
rising edge of ``clk`` from the values just before it and judges the reports
half a cycle later:

- the core reset: from the first rising edge after ``rst_n`` falls through the
  second after it rises, the release cycles of the reset synchronizer, as the
  specification now states;
- idle, in the ``idle`` run: every valid signal of the ports low for more than
  64 edges, this one included, the idle cycles of the own SRAM-enable check;
- at most one incoming-label bank with ``A_MEN`` high, by the macro's instance
  path (``u_lookup``).

Nothing is judged before the first edge at which ``rst_n`` is low, since the
gate-level runs start from X. At the end the judge prints ``PIN RULES PASS``
only if it was bound to 14 macros, 8 of them incoming-label banks, and every
rule had edges to judge. ``make sram-pin-rules`` runs it beside every run of the
bench, on the RTL, the synthesized netlist and the final netlist of the layout
judged (for release 1.1, the ECO's netlist), and ``checks/sram_pin_rules.py``
passes a run only with exit status 0, ``BENCH PASS`` and ``PIN RULES PASS``. Both
releases' own checks run it; CI runs it on both releases' RTL.

Release 1.1, on the ECO build of the eighth whole run (36 runs in 25 s)::

      form   run             edges  in reset   idle   enables  label edges  verdict
      rtl    workload         4193        12      0     23072         1944  pass
      rtl    idle             3917        12   1708       272           42  pass
      rtl    resets           8719       140      0     16621          612  pass
      rtl    bist            21985        36      0    195330          498  pass
      rtl    exc_tc          16359        24      0     89252          558  pass
      ...
    sram pin rules: 36 runs passed, 0 failed

Every figure is the same on the synthesized and the final netlist. Release 1.0
passed its 33 runs on its RTL, synthesized and final netlists. Sign-off's own
final netlist of release 1.1 (``layout/final.v`` of the eighth whole run's
ECO sign-off) passed its 12 runs too.

The bad input
-------------

``make sram-pin-rules-bad`` copies the RTL with the frame FIFO's read enable
taken out of the reset branch (``tests/cases/fifo_read_enable_no_reset.py``),
which is survivor 2's change made by hand, and runs ``resets`` from a random
two-state start, as the sign-off command's mutant runs start. The judge fails
it in the core reset that the bench asserts three cycles into the output of a
600-byte frame::

    PIN RULES FAIL B_MEN of marabou_lse_tb.dut.u_frame_fifo.g_slice[0].u_sram.u_macro.u_enable_rules
      high at 12284.185 ns, in the core reset (resets)
    the check rejected the RTL

From the four-state start of the own runs, the same copy fails in every run at
the first reset, whose edges see the read enable unknown.

The sign-off command's mutated model
------------------------------------

``make eco-pin-rules-mutants`` runs the judge beside the bench on the mutated
model of a sign-off mutants run of release 1.1 (its ``mutated.v``, with the
mutant chosen at run time), from a random two-state start, for the five
survivors and with no mutant on. On the mutants run of this record
(``build/signoff`` folder ``eco1-mutants-17``, 72 runs in 145 s):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mutant
     - result
   * - none
     - all 12 runs pass
   * - 2
     - fails ``resets`` (``B_MEN`` of FIFO slice 0 high at 12,284 ns, in the core reset) and ``exc_tc`` (at 72,884 ns); the other 10 pass
   * - 6, 9, 17, 21
     - all 12 runs pass

So the judge catches survivor 2 in the sign-off command's own model, and the
other four survivors change nothing at the macro pins either. This does not
change the sign-off figure, 25 of 30, since the command runs its mutants on the
bench alone. The row in ``signoff/pending`` gives this cause.

Not done
--------

- Release 1.0's bench, like release 1.1's, is unchanged. The check runs beside
  both, so both releases' layouts are judged.
- The check was not run on the netlists with a random two-state start, only
  from X, as the other gate-level own checks run.
