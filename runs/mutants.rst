Mutants on the RTL
==================

``signoff run signoff/ldpc_core.toml --only mutants`` (four cores, about 250 s)
draws 30 mutants over all modules and 20 more in control logic.

The first run caught 27 of 30 and 19 of 20, with four survivors. The bench was
then strengthened: the reference model derives each block's performance
registers from the mapping script's cycle model and the bench compares them
exactly, the loop latency must read exactly 9, and ``lateflip`` gained a block
on which rebuilding phase 2's old sign from the wrong minimum changes the
iteration count (status 0x105 instead of 0x104, found by a model variant of
that fault). The second run caught 28 of 30 and 19 of 20.

.. list-table:: Survivors of the second run
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``sequencer.sv``: bit 3 of the loop-latency count inverted at every step
     - the count runs 1, 10, 3, 12, 5, 14, 7, 0, 9 and is captured after eight
       steps, at 9, as without the fault; a copy with LOOP_LATENCY reading 1
       fails every run
   * - ``sequencer.sv``: ``iteration_running`` stuck at 1
     - the count restarts at every iteration's first read and is read only at a
       decision, which always follows such a read
   * - ``posterior_memory.sv``: the stream read of bank 3 enabled with every
       stream read
     - stream reads happen only in the output state, after the flush, when no
       write can meet the extra read and its data is never selected

Each reason was checked on a mutated copy of the RTL, which passed all ten
runs. The tool could not prove these equivalences in its time limit, so they
stay listed as survivors.

Third run, after the macro inputs were registered
-------------------------------------------------

The RTL change that drives every macro input from a flip-flop moved the draw.
``make mutants`` then caught 29 of 30 and 19 of 20, with one survivor and one
mutant set aside by the tool.

.. list-table:: Survivors of the third run
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``check_message_memory.sv``: bit 1 of ``pending_group`` stuck at 0 where
       a waiting record write keeps its group
     - a record write is requested five cycles after its row's last read, and
       the next read of the same depth group comes at least seven cycles after
       that read, because every layer of both base graphs has degree 3 or more;
       a write therefore never waits, and a probe in all ten runs counted no wait
       (the smallest gap was two cycles, in ``workload``, ``bg2`` and ``z352``)
   * - ``schedule_store.sv``: ``column_seen`` stuck at 0 (control draw)
     - it repeats a column-table write with the same data, so the table holds
       the same contents

A mutated copy with the first fault passed all ten runs, as the reasoning
predicts. The tool cannot prove either equivalence, since its proof lets the
table contents be anything, so both stay listed as survivors.

After the reset change (commit ``3c62490``, runs/reset_distribution.rst) sign-off's
mutant check ran again on the changed RTL with three threads: 29 of 30 and 19 of
20 caught (96.7% and 95%), with the same two survivors as the third run above.
Its coverage check gave 99.8% of lines (913 of 915) and 99.7% of branches (348 of
349); the lines not reached are ``sequencer.sv`` lines 90 and 91, as before.

After the stream ports' reset and the events' second cycle were changed
(commit ``1b9023c``, design review T1 and T3), both checks ran again: mutants
29 of 30 and 19 of 20 with the same two survivors, coverage 99.8% of lines and
99.7% of branches.
