Mutants of revision 2.0
=======================

The sign-off command's mutant check was run on revision 2.0's RTL and testbench (commit ``a7a9dfa``, the first with
EXC_TC in the RTL and one table-bank wrapper) by itself, into its own folder::

    signoff run signoff/marabou_lse.toml -j 4 --only mutants --out build/signoff/dev-mutants

    FAIL  mutants      1 of 2 items passed, 306 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)
            note: survivor 2 (all): rtl/lse_frame_fifo.sv:68: u_frame_fifo.read_enable is never reset
            note: survivor 6 (all): rtl/lse_context_store.sv:268: u_contexts.g_context[9].frame_end_stored is never reset
            note: survivor 9 (all): rtl/lse_mbist.sv:138: u_mbist.element is never reset
            note: survivor 16 (all): rtl/lse_lookup.sv:462: u_lookup.next_row_c is never reset
            note: survivor 20 (all): rtl/lse_realigner.sv:167: u_realigner.drop stuck at 0 in 'consume = 1'b1;',
                  in the logic of u_realigner.u_previous_gate.enable

Control logic passed, 19 of 20 (95%) against 70%. The draw is taken from the text of each expression, and revision
2.0's RTL holds release 1.1's expressions, so the draw is release 1.1's and so are the five survivors (numbered 2,
6, 9, 17 and 21 there, see the record of release 1.1's mutant proofs). No register was added for the reset tree, so
no mutant of the draw lies in it. The draw was not changed.

Attempts
--------

Three attempts were made to catch one more survivor, which would bring the score to the bar of 26.

1. **A case for each survivor at a port.** Each changed register was traced to every place where it is read, to find
   a sequence of resets and traffic in which it shows at a port or a register read: a core reset in the middle of
   BIST, of a table command, of a dropped frame and of an output frame, and context 9 reached first after a reset.
   None was found, for the reasons in the table below, so no case was added to the testbench. A case that the
   unmutated design passes and that cannot tell a mutant from it would only lengthen the runs, which take about 38 s
   of the 40 s allowed.
2. **Random starts and seeds.** Every run of the testbench was repeated on the sign-off command's own mutated model,
   with each survivor switched on and with none, with seeds 1 to 4 and from all-zero, all-one and random starts:
   864 runs. Every run ended with ``BENCH PASS``.
3. **A proof by the project's equivalence tool.** Survivor 9 was made by hand in a copy of the RTL (the reset of
   ``element`` taken out of the reset branch), synthesized as the flow synthesizes, and compared with the
   unmutated RTL by the equivalence job of the flow, with both resets named and held for four cycles. The search
   ended undecided at its budget of 1,500 s::

       Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1299 s;
       no-proof no relation between the registers was found

   Without the resets named it had stopped earlier and asked for them. The tool could not settle the survivor
   either way, so this attempt neither catches nor proves it.

Why each survivor shows nowhere
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - reason
   * - 2
     - The read enable stays high through a core reset and falls within three cycles after the release, with one
       extra read of FIFO address 0 captured into the read-data register. The realigner takes that register only in
       the cycle after its own in-flight flag for a read, and the reset cleared those flags. A real read needs a
       written beat, so it comes later and overwrites the register, and a read of address 0 at the same moment
       captures the same word. The only difference is at the macro pins, where the memory enable is high in the
       reset. The project's own check of the memory-enable rules catches this (``runs/sram_pin_rules.rst``), but the
       testbench cannot reach the pins.
   * - 6
     - The end flag of a context and its end record are loaded under the same condition on the same edge. The fetch
       reads the record only with the flag set, and the output decision reads it only through last-beat marks that
       the same flag produced. The output registers load only with a valid beat.
   * - 9
     - The element is written only while a run is in progress, and the reset returns the controller to its entry
       phase. There the next element is 0 whatever the register holds, and the first running cycle writes 0 before
       any march step reads it.
   * - 16
     - The flag that lets a pop go round again is set only on an edge that also loads the next row from the same
       lookup, because both follow the read stage's valid bit. The reset clears the flag, and a table command takes
       its row from the command.
   * - 20
     - The previous-beat register skips its loads while a dropped frame is discarded. It reaches the output only
       for a pushed entry, from the frame's second output beat on, and by then the frame's own first beat has
       loaded it. For a frame that is not dropped the gate is unchanged. In the first beat every byte that the shift
       could take from it is replaced by the current beat or the new entries.

Result
------

========================  ==================  ==================
figure                    before attempts     after attempts
========================  ==================  ==================
mutants caught, all       25 of 30 (83.3%)    25 of 30 (83.3%)
control mutants caught    19 of 20 (95%)      19 of 20 (95%)
bench runs                12                  12
bench time                about 38 s          unchanged
========================  ==================  ==================

The mutants check was not run again, because the testbench did not change. The item stays in ``signoff/pending``
with this figure and cause, and revision 2.0 is not signed off on it. The whole sign-off runs of revision 2.0 give
the same score (``runs/signoff_full.rst``). The arguments above were made by reading the RTL against the
specification and were not proved by any tool.
