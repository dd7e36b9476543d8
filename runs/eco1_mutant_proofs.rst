Release 1.1 mutant proofs
=========================

Release 1.1's mutant score is 25 of 30 (83.3%) against the bar of 85%, so its
configuration ends SIGNOFF OPEN. The sign-off command draws its mutants from
the patched RTL, and five of the 30 survive::

    fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)

The sign-off command replaces a mutant whose proof shows that no output
changes, and one whose only effect is on a RAM's idle pins or unused reads.
Each proof has two parts, whose logs lie in the mutants folder
(``mutants/proofs``). The first is a bounded equivalence check of the mutated
model against the original (``proofN.log``), with the SRAM macros cut out, so
that their pins count as outputs. The second is a reachability proof
(``spreadN.log``) that the difference never reaches a real output. This record
covers three attempts to settle the five survivors, in the order in which they
were made. The design, the mutant draw and the bar were not changed.

What the proofs reached
-----------------------

The logs are those of the record run of commit ``239da07``. The whole run of
commit ``bf78a84`` gave the same verdicts, with the same frames within one.
Both proofs run under a CPU limit, 20 s for the first and 21 s for the
second, which includes reading and reducing the model.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Mutant
     - Change
     - Equivalence check
     - Reachability proof, when cut
   * - 2
     - ``u_frame_fifo.read_enable`` without reset
     - differs in frame 7, at a cut output
     - frame 12, 363 clauses, 20.5 s
   * - 6
     - ``u_contexts.g_context[9].frame_end_stored`` without reset
     - no difference to its limit of 8 frames
     - frame 3, 1,337 clauses, 10.5 s
   * - 9
     - ``u_mbist.element`` without reset
     - no difference to its limit of 8 frames
     - frame 2, 351 clauses, 3.2 s
   * - 17
     - ``u_lookup.next_row_c`` without reset
     - no difference to its limit of 8 frames
     - frame 3, 625 clauses, 10.5 s
   * - 21
     - ``u_realigner.drop`` stuck at 0 in the previous-beat gate's enable
     - no difference to its limit of 8 frames
     - frame 3, 586 clauses, 8.9 s

Lines from the logs::

    proof2.log    Output 0 of miter "proof_proof_miter" was asserted in frame 7. Time =     0.00 sec
    proof9.log    No output failed in 7 frames.  Time =     0.13 sec
                  Reached limit on the number of timeframes (8).
    spread2.log    12 : 0 4 8 24 26 44 61 78 122 131 261 853 568       11   363     20.48 sec
    spread9.log     2 : 0 257 117                                      10   351      3.15 sec
    spread17.log    3 : 0 25 188 574                                   12   625     10.47 sec

More time cannot change the equivalence checks. Mutant 2 changes a cut
output, the read enable of the frame FIFO's macros during and after a core
reset, and the other four ran to the check's limit of eight frames, which is a
depth and not a time. Each of the five can therefore only be settled by its
reachability proof, and all five of those were still running when their CPU
limit ended them.

* Mutants 9 and 17 can plausibly be settled with more time. Release 1.0's run
  of commit ``bf78a84`` proved the same two mutants equivalent, mutant 9 at
  frame 17 in 4.1 s and mutant 17 at frame 6 in 0.7 s. On the patched RTL
  their proofs start from a larger model and were cut at frames 2 and 3.
* Mutant 2 may be set aside with more time, since its reachability proof had
  reached frame 12, the depth at which the proof of mutant 31 closed in 15 s.
* Mutants 6 and 21 are release 1.0's survivors, whose proofs were also cut at
  frame 3 on release 1.0. More time may settle them, but no run has shown
  progress beyond that depth.

Giving the proofs time
----------------------

``patience = 10`` was set in ``signoff/marabou_lse_eco1.toml``, since the proofs
that closed needed up to 15 s, and those of mutants 9 and 17 needed 14 to 15
more frames than they reached. Release 1.0's configuration has no
``patience``. The run::

    signoff run signoff/marabou_lse_eco1.toml -j 8 --only mutants --out build/signoff/eco1-patience10

ended in 172 s with the same figure and the same five survivors::

    OPEN  mutants      1 of 2 items passed, 172 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)

No proof was decided. The command lines beside the logs show why. The proofs
still ran with the same CPU limits (``prlimit --cpu=20`` for the equivalence
check and ``--cpu=21`` for the reachability proof), and the reachability
proofs stopped at the same depths (mutant 2 at frame 12 in 18.2 s, mutant 17
at frame 4 in 10.0 s, mutant 9 at frame 2 in 2.9 s). The sign-off command
documents ``patience`` as a multiplier of every tool's time-out, but these
limits do not follow it, so the command offers no way to give its mutant
proofs more time. This is listed as a limit of the command in the pending
row. No mutant was redrawn, so there was no replacement to test, and the
record rows did not change. ``patience = 10`` stays in the configuration with
its reason, so that the proofs get the time once the command applies it to
them. Meanwhile it only lengthens the other checks' time-outs.

Tests where a missing reset would show
--------------------------------------

The release 1.1 bench (``eco/tb.patch``) gained the cases on which each
survivor's argument rests. They stay in the bench although none catches a
survivor. No run was added, so the bench keeps its twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - run
     - survivor
     - case
   * - ``bist``
     - 9, ``u_mbist.element``
     - A core reset 4,000 cycles after START, in march element 4 (descending), with EXC_TC, EXC_PORT and TTL_PIPE set and a frame offered at the reset. STATUS, BIST_RESULT, CONTROL, TABLE_CMD and the counters are read from the first cycle after the release, and a new BIST run must end clean after 5,125 cycles. The frame then leaves exactly once the tables are loaded again.
   * - ``resets``
     - 17, ``u_lookup.next_row_c``
     - A core reset in the cycle after the decode of a pop and before the lookup of the next label, once with a swap and once with a penultimate-hop pop behind the pop. A pop chain is offered from the first cycle after the release and taken when ``s_axis_tready`` first rises, with six frames behind it.
   * - ``resets``
     - 2, ``u_frame_fifo.read_enable``
     - A core reset three cycles into the output of a 600-byte frame, with both streams in mid-frame and the FIFO read enable at 1, then eight frames that shift their data.
   * - ``resets``
     - 6, ``frame_end_stored`` of context 9
     - A core reset six cycles after the TLAST of the frame in context 9, behind a stalled output, then nine frames and a 333-byte frame with input gaps that takes context 9 and starts to leave before its end record is written.
   * - ``errors``
     - 21, the previous-beat gate
     - Six rounds of dropped frames (stack errors over several beats, and frames cut before or inside a label), each followed with no gap by push and penultimate-hop pop frames, behind a stalled or a slow output.

Each case was also run against a copy of the patched RTL with the survivor's
change made by hand, with sign-off's simulator command line, on all twelve
runs with seed 1 and on ``errors``, ``resets`` and ``bist`` with seeds 2 to 5.
The unchanged RTL passed every one of these runs.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Mutant
     - Caught
     - What the run showed
   * - 2
     - no
     - The read enable stays 1 through the reset and three cycles after it. Its one extra capture loads the FIFO's read-data register, which the realigner ignores, since its in-flight flags were reset, and a real read overwrites it before the next beat. The SRAM wrapper's assertion that no memory is enabled while held in reset fails in ``resets`` and ``exc_tc``, but sign-off's mutated model has no assertions.
   * - 6
     - no
     - Context 9 keeps the old end record until the new frame's record is written. Its end fields are used only once the end-valid flag is set, which the same write sets.
   * - 9
     - no
     - The element register keeps 1 or 4 through the reset. The entry phase, which the reset restores, sets the next element to 0 before any march step uses it.
   * - 17
     - no
     - The register keeps its old row, but the reset clears the reissue flag, and the next decode writes the row on the same edge that can set the flag again.
   * - 21
     - no
     - The previous-beat register skipped 25 to 39 loads a run. It is read only for the output beats after a frame's first, and the frame's own first beat reloads it.

The sign-off command then ran the mutants again on the new bench::

    signoff run signoff/marabou_lse_eco1.toml -j 6 --only design,bench,coverage,mutants --out build/signoff/eco1-tests14

    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 50 s
    OPEN  mutants      1 of 2 items passed, 245 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)

The draw was the same, and the same five survived. The twelve runs took
1.29 s of simulation together (1.44 s before), and coverage stayed at
99.50% of lines and 98.95% of branches.

Result
------

==================================  ==================  ==================  ==================
Figure                              Record run          patience = 10       New tests
==================================  ==================  ==================  ==================
mutants caught, all                 25 of 30 (83.3%)    25 of 30 (83.3%)    25 of 30 (83.3%)
control mutants caught              19 of 20 (95%)      19 of 20 (95%)      19 of 20 (95%)
survivors proved or set aside       0 of 5              0 of 5              0 of 5
mutants run time                    381 s               172 s               245 s
==================================  ==================  ==================  ==================

The score stays below the bar. Each survivor changes nothing at a port, a
register read or a memory pin in any case tried, apart from the memory enable
of mutant 2 during reset, which only an RTL assertion sees. The sign-off
command's proofs of the five are cut by a CPU limit that ``patience`` does not
raise. The row in ``signoff/pending`` keeps the figure and gives this cause,
and release 1.1 is not signed off.

Trying the proofs again
-----------------------

The mutants were run once more on commit ``f2bdc42``, on a newly installed
machine with the same sign-off command (1.6d), to see whether the proofs'
limit had changed::

    make eco-source
    signoff run signoff/marabou_lse_eco1.toml --only mutants --out build/signoff/eco1-mut-retry

    OPEN  mutants      1 of 2 items passed, 157 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)
            note: all: set aside by rule, without proof, and redrawn: 19, 31. ...

The same five survived (2, 6, 9, 17 and 21), and control mutant 109 again
survived within its bar (19 of 20). Mutant 31, which the seventh whole run
proved equivalent, was set aside by rule here, so which of the two verdicts
a replacement gets varies between runs, while the score does not. The
command lines beside the proof logs still carry ``prlimit --cpu=20`` (57
proofs) and ``prlimit --cpu=21`` (16), with ``patience = 10`` in the
configuration, so the limit of the pending row stands.

Without ``patience``, and the rules at the memory pins
------------------------------------------------------

``patience = 10`` settled no proof in any of the runs above: the proofs kept
their CPU limits of 20 and 21 s, and the setting only multiplied every other
check's time-out. It was removed from the ECO configuration, and the mutants
were run again with their own output folder::

    signoff run signoff/marabou_lse_eco1.toml -j 6 --only design,bench,coverage,mutants --out build/signoff/eco1-mutants-17

    PASS  bench        16 of 16 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 54 s
    OPEN  mutants      1 of 2 items passed, 276 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)

The draw, the verdicts and the proof limits (``prlimit --cpu=20`` on 57
proofs, ``--cpu=21`` on 16) were the same as with ``patience = 10``, and mutants
19 and 31 were set aside by rule. The score was 25 of 30 before and after, and
no bench, coverage or mutant figure moved, so the record rows were not renewed.

The specification's rules at the memory pins, which survivor 2 breaks, are now
judged at the pins of every macro by a check of the project's own
(``runs/sram_pin_rules.rst``). It could not join the bench, because the sign-off
command fails a bench that binds into the design. Beside the bench, on the
sign-off command's own mutated model of this run, it fails survivor 2 in
``resets`` and ``exc_tc`` and passes the other four survivors and the model
with no mutant on. The sign-off figure stays at 25 of 30 (83.3%), since the
command runs its mutants on the bench alone, and the pending row keeps that
figure with this cause.
