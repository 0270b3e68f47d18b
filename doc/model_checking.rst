Posterior memory model checking
===============================

The ordering rules of the posterior memory (in-flight stall, collision,
collision stall, drain, read select, layer-change bubbles and iteration wait,
see :doc:`specification`, Schedule and banks) are checked in two Murphi models
before the RTL of ``posterior_memory`` and ``sequencer`` is written. The
pipeline model follows the bank channel cycle by cycle with the design's
latencies. The message model drops the timing and lets every message between
the issue logic, the banks, the collision registers and the lanes wait for an
arbitrary time. Both are checked with Rumur 2025.02.02 (Debian package
``rumur``), and the generated verifiers are compiled with GCC 12.4 at ``-O2
-mcx16``.

``make model`` runs ``model/murphi/run_models.sh``, which generates, compiles
and runs each check below with four threads and a limit of 300 s, and writes
the logs and a summary under ``build/model_checking/``. It exits non-zero on
any violated property, deadlock, liveness failure, cover that is never
reached, time-out, tool error or missing tool. ``run_models.sh --breaks`` runs
the broken variants of `Counterexamples`_ instead and fails unless every one of
them produces its counterexample. The models are not part of CI.

Data abstraction
----------------

A window's data is abstracted to an age per copy (bank word, collision
register, pipeline entry). Every read of a window ages all copies of it by
one, saturating at 2, and the write-back carries the age that its read found.
Because a window is read once before each update, a copy of age 0 is exactly
the value that a sequential layered decoder would read next, and a read that
finds an age other than 0 has read a stale value. Order needs no property of
its own, because a read that overtakes a write-back, or a drain or
write-back that overtakes a later one of the same window, leaves a copy of the
wrong age and fails the data checks. The rotation, the lane
arithmetic and the check messages do not take part in the ordering and are
left out.

Pipeline model
--------------

``model/murphi/posterior_pipeline.m`` holds the column table (base bank of each
column), the banks (window w of column c in bank (b_c + w) mod B at address c x
A + w div B, for B banks), the collision registers with bank and address tags,
the scoreboard, the write-back queue from phase 2 to the write register, the
sequencer position and the current layer. One firing of the ``clock`` rule is
one clock edge, in this order:

#. The read of the current circulant is issued unless the hold count
   (bubbles or iteration wait) is non-zero, its window is in the scoreboard,
   the scoreboard is full, or the write register's bank equals the read's bank
   while every collision register is occupied.
#. The read takes the data of a collision register whose tag matches, else
   the bank's, and ages every copy of its window.
#. The write register's window invalidates every collision register with its
   tag. It then goes to the lowest free collision register if its bank is read
   at this edge, else to its bank, and leaves the scoreboard.
#. Every bank that is neither read nor written back at this edge drains its
   lowest-numbered collision register.
#. When the read was the last of its row-window, the row's windows are
   placed in the write-back queue at LOOP_LATENCY + i edges ahead (9 + i for
   circulant i). A queue slot that is already taken means that two
   row-windows are in phase 2 together.

The schedule is built one layer at a time when the previous layer's last read
has issued. A layer can have any degree from 2 to 3, distinct columns in any
order, any shift r and any start row-window j0. A layer end can also end the
iteration, which holds the next read until d + 7 cycles after the last one, or
end the decode, which flushes the pipeline, checks the banks and starts the
next block. Every repeated schedule of the model's size is therefore covered,
and so are layer sequences that do not repeat.

Message model
-------------

``model/murphi/bank_messages.m`` has the agents and messages below, with one
channel of each kind per window.

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - expected state of the receiver
   * - read
     - issue logic, bank
     - the lanes wait for the window, and no write-back of it is outstanding
   * - select
     - bank, collision registers
     - (in the normal design, within the bank cycle of the read)
   * - read data
     - bank, lanes
     - lanes wait for the window
   * - write-back
     - lanes, bank
     - window is in the scoreboard
   * - retire
     - bank, issue logic
     - window is in the scoreboard
   * - drain
     - collision register, bank
     - bank idle in that cycle

A bank cycle is one atomic step that serves a read, a write-back, a read and a
write-back together (collision, or the collision stall when every register is
occupied), or a drain. Any message can be delivered at any time after it was
sent, so drains, write-backs and reads of different windows are interleaved
in every order. A message that arrives in a state that does not expect it is
an error, and so is a second message of one kind for one window.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - form
     - models
   * - every read returns the latest written value of its window (age 0)
     - assertion at the read
     - both
   * - the latest written value is the one a read would find: age 1 while the
       window is in flight, else 0
     - invariant
     - both
   * - at most one collision register per address
     - invariant
     - both
   * - a colliding write-back finds a free collision register
     - assertion
     - pipeline
   * - one row-window at a time in phase 2 (no two write-backs in one cycle)
     - assertion
     - pipeline
   * - the scoreboard holds exactly the windows in flight, within its size
     - invariant
     - pipeline
   * - no write-back is lost: after the flush every bank word has age 0
     - assertion
     - pipeline
   * - every read eventually issues
     - liveness, stuttering deadlock detection
     - both
   * - every collision register eventually drains
     - liveness
     - messages
   * - in-flight stall (also at an iteration's first read), scoreboard full,
       collision, collision registers full, collision stall, read select hit,
       bubble, iteration wait, flush with an occupied register
     - cover, must be reached
     - pipeline, most also in messages

Results
-------

The checks ran with four threads. The search time is Rumur's own, and the
summary file also gives the wall time with generation and compilation.

.. list-table::
   :header-rows: 1

   * - check
     - banks
     - collision registers
     - columns x W
     - degree
     - scoreboard
     - loop latency
     - states
     - rules fired
     - search
   * - pipeline_2bank_w2
     - 2
     - 2
     - 3 x 2
     - 2 to 3
     - 4
     - 9
     - 423,478
     - 502,128
     - 8 s
   * - pipeline_4bank_w2
     - 4
     - 2
     - 3 x 2
     - 2 to 3
     - 4
     - 9
     - 2,985,555
     - 3,372,324
     - 50 s
   * - pipeline_2bank_w1
     - 2
     - 2
     - 6 x 1
     - 2 to 3
     - 5
     - 9
     - 2,992,002
     - 4,351,254
     - 140 s
   * - pipeline_2bank_w1_latency3
     - 2
     - 2
     - 5 x 1
     - 2 to 3
     - 4
     - 3
     - 247,943
     - 383,368
     - 7 s
   * - messages_2bank
     - 2
     - 2
     - 4 windows
     -
     -
     -
     - 21,793
     - 115,154
     - under 1 s
   * - messages_4bank
     - 4
     - 2
     - 4 windows
     -
     -
     -
     - 174,845
     - 900,244
     - 9 s

No property failed and every cover was reached. The rules of the
specification hold at these sizes, and no counterexample was found against
them.

Counterexamples
---------------

Each rule was removed or weakened once, through a constant in the model, and
each change gave the counterexample below. The edge numbers count clock edges
from the first read. Each counterexample is also a directed test for the
bench.

.. list-table::
   :header-rows: 1

   * - variant
     - check
     - result
   * - ``BREAK_INFLIGHT_STALL``
     - pipeline, 2 banks, W = 2
     - stale read
   * - ``BREAK_COLLISION_STALL``
     - pipeline, 2 banks, W = 2
     - colliding write-back with no free register
   * - ``BREAK_BUBBLES``
     - pipeline, 2 banks, W = 1, 6 columns
     - two row-windows in phase 2
   * - ``BREAK_INVALIDATE``
     - pipeline, W = 1, 5 columns, loop latency 3
     - stale collision register shadows the bank
   * - ``SCOREBOARD_SIZE: 2``
     - pipeline, 2 banks, W = 2
     - deadlock
   * - ``BREAK_INVALIDATE``
     - messages
     - stale collision register shadows the bank
   * - ``BREAK_EARLY_RETIRE``
     - messages
     - write-back of a window no longer in flight
   * - ``BREAK_LATE_SELECT``
     - messages
     - stale read

In-flight stall removed
   Every column is on bank 0, so window w is on bank w. Layer 1 (degree 2,
   columns 0 and 1, shifts 0) reads row-window 0 at edges 1 and 2 and
   row-window 1 at edges 3 and 4, so column 0, window 1 is written back at
   edge 13. Layer 2 (column 0 with shift 1, then column 1) is held by the full
   scoreboard until edge 12 and then reads column 0, window 1, taking the
   bank's old word. With the stall that read waits until edge 14. The test is
   a layer whose first read is a window of the previous layer's last
   row-window, with every read checked against the reference model.

Collision stall removed
   Every column is on bank 0, so window w is on bank w. At edge 12 the
   write-back of column 1, window 1 collides with the read of column 2,
   window 1 on bank 1 and goes to register 0. At edge 13 the write-back of
   column 0, window 1 collides with the read of column 1, window 1 (taken from
   register 0) and goes to register 1. Bank 1 has been busy at both edges,
   so neither register has drained when, at edge 14, the write-back of column
   1, window 0 meets the read of column 2, window 0 on bank 0. The test
   collides on one bank until every collision register is occupied and
   collides again on another bank at the next edge. The read must be held for
   one cycle and the write-back must go to its bank.

Bubbles removed
   A layer of degree 3 reads at edges 1 to 3, so its write-backs fall at
   edges 12 to 14. The next layer (degree 2, other columns, nothing in
   flight) reads at edges 4 and 5, and its first write-back also falls at
   edge 14. With the bubble its reads move to edges 5 and 6. The test runs
   base graph 1, layers 3 to 4, with an assertion that one row-window at a
   time is in phase 2.

Invalidate removed (pipeline)
   Every column is on bank 0, and the loop latency is 3. Layer 1 reads
   columns 0 and 1 at edges 1 and 2, and layer 2 reads them again. At edge 6
   the write-back of column 1 collides with layer 2's read of column 0 and
   goes to register 0, and at edge 7 layer 2 reads column 1 from the
   register. Layer 3 reads columns 2 and 3 at edges 8 and 9 and layer 2 writes
   back at edges 10 and 11, so bank 0 is busy at every edge from 6 to 11 and
   register 0 never drains. At edge 11 column 1 is written back to bank 0
   while register 0 still holds its previous value, which the next read of
   column 1, or the drain, would take. The test keeps a bank busy from the
   collision of a window until that window's next write-back, then reads the
   window and checks the flushed banks.

Scoreboard smaller than the row degree
   With two entries and a row of degree 3, the first two reads fill the
   scoreboard and the third is held. The row's write-backs are scheduled only
   after its last read, so nothing ever leaves the scoreboard. The scoreboard
   must hold at least the largest row degree (19 against 32 entries).

Invalidate removed (messages)
   Every window is on bank 0. The write-back of window 0 meets the read of
   window 1 and goes to register 0. Window 0 is read again from the register,
   and its next write-back reaches bank 0 in a cycle without a read, before
   the register has drained. The register then shadows the bank with the
   older value.

Early retire
   The lanes clear the scoreboard entry of window 0 when they send its
   write-back. The retire reaches the issue logic before bank 0 has taken the
   write-back, which then arrives for a window no longer in flight, and a new
   read of window 0 could reach the bank ahead of it. The test reads a window
   in the cycle after its write-back, once with the write-back going to the
   bank and once into a collision register.

Late select
   The tag compare is moved one step after the bank read. The write-back of
   window 0 meets the read of window 1 on bank 0 and goes to register 0.
   Window 0 is read again from bank 0 (old word), register 0 drains in the
   next idle cycle of bank 0, and the late compare then misses and keeps the
   old word. The test reads a window held in a collision register when its
   bank is idle in the following cycle.

``run_models.sh --breaks`` searches with one thread, so that it finds the
shortest trace every time, and writes each trace in full and without
symmetry reduction to ``build/model_checking/<check>/verifier.log``.

Decisions
---------

The specification left these points open, and the models fix them as
follows. The RTL must follow them.

* The read select compares the tags and takes the data of the collision
  registers as they stand in the cycle after the read's issue edge, which is
  the cycle in which the bank outputs its word. The drain rule only keeps a
  register from draining at the read's own edge, and it can drain at the next
  one. A pipeline station added between the bank output and the select must
  therefore capture the matching register's data at the same edge as the
  bank's word. The pipeline model compares against the registers before the
  issue edge's own updates, which gives the same result, because the
  in-flight stall keeps that edge's write-back off the read's window and the
  drain rule keeps the read's bank from draining.
* The collision stall counts the registers occupied before the edge. A
  register that this edge's write-back invalidates or that drains at this
  edge does not count as free. The write-back invalidates first and then
  takes the lowest-numbered free register.
* The scoreboard-full test also uses the count before the edge, so the
  window written back at that edge still counts.
* The scoreboard entry is cleared at the edge at which the write-back goes to
  its bank or to a collision register, never earlier.
* A bank is busy in a cycle if it is read or written back, including a
  write-back that went to a collision register. Each bank drains at most one
  register per cycle, and different banks drain in the same cycle.
* The bubble count runs in cycles from the cycle after the previous layer's
  last read, and stall cycles count towards it.
* The first read of an iteration is issued no earlier than d + 7 cycles
  after the last read of the previous one. At the loop latency of 9, the last
  write-back comes one cycle later, so that read can meet a window in flight
  and the in-flight stall, not the iteration wait, orders it (the cover for
  this case is reached).
* The message model keeps one channel of each kind per window, and a second
  message of a kind for a window in flight is an error.
* Columns are a symmetric type, so column permutations are explored once.

At the design's loop latency of 9 and the sizes above, no collision register
survives to the next write-back of its window. Every bank has an idle cycle
first, so removing the invalidate gives no counterexample there. The design
itself runs far more windows than the scoreboard holds, with a read and a
write-back in nearly every cycle. The loop latency 3 check and the message
model cover this case and show that the invalidate is needed. In the same way
the bubbles only matter once the next layer's windows are not in flight, which
needs W = 1 with at least five columns and a scoreboard of five.

Limits
------

The models leave out:

* the design's sizes: 4 collision registers (2 here), a 32-entry scoreboard
  (4 or 5), degrees up to 19 (2 to 3), W up to 12 (1 or 2) and 68 columns (3
  to 6)
* the base graphs themselves, since the schedules are arbitrary and do not
  repeat per iteration
* the loop latency with added pipeline stations, other than the single
  compressed latency of 3
* the data: rotation, lane arithmetic, records, check-message memory and the
  intermediate buffer (phase-2 exclusivity is checked through the write-back
  slots)
* the outcome of the termination test, which is chosen freely at each layer
  end
* the load and output streams, the schedule-table fetch, resets and table
  access
* in the message model, all timing: one read per cycle, the bubbles and the
  phase-2 order
