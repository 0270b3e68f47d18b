Reset distribution
==================

Run I2's whole sign-off run missed setup at SS by 32.2 ps on 77 endpoints
(runs/second_signoff_run.rst), and every one of them started at the ``rst_n``
port::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_check_message_memory.g_depth[0].chip_enable_reg
   slack (VIOLATED)  -32.2

The reset has a 445 ps input budget and, before the change, ran straight from
the pin to registers and clock-gate enables across the block, the check-message
array at the north edge included. Useful skew cannot move an input port's
path, and the same paths were already among the worst after detailed placement
of run K::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_sequencer.core_result[0]_reg
   slack (VIOLATED)  -28.1

Fix
---

Commit ``3c62490`` registers ``rst_n`` in a flip-flop beside its pin and again
in one flip-flop per ``clk`` unit, so the pin has one load and the reset reaches
every unit in a full cycle. The core acts on the reset two cycles after the pin
(RESET_LATENCY = 2 in the specification). ``axi_rst_n`` stays direct: it
resets only the ``axi_clk`` registers beside the south pins, with 890 ps of
budget. The unit registers carry ``keep``, because synthesis merged the six
registers with one input into one.

Synthesis gives 48,849 cells against 48,797 for the previous RTL, with 9 more
flip-flops: the 7 reset registers and 2 that synthesis had shared between
``hd_output`` and ``posterior_memory``, which now have different resets.

Function
--------

The bench was rewritten for the latency from the specification, and the
xprop test expects it too.

.. list-table::
   :header-rows: 1

   * - check
     - new RTL
     - previous RTL
   * - ``make test`` (lock, design, bench)
     - 14 of 14 items pass
     - 2 of 10 bench runs fail (``resets``: ``llr_ready`` fell at edge k+0;
       ``tables``: ``llr_ready`` rose at edge m+0)
   * - tests/xprop/run.sh on the synthesized netlist
     - pass, 560 cycles sampled
     - fail, ``llr_ready`` high at edges m and m+1

The bench's new checks were also seen to fail on scratch copies of the RTL
with one reset register instead of two, with three, with ``hd_output`` one
register from the pin, with ``llr_input`` leaving reset an edge late, with
``core_in_reset`` an edge early, and with ``hd_valid`` held through the reset.
The first beat after a core reset is taken at edge m+3 in all four bench
cases, table commits at m+1 and m+2 and at k+3 and k+4 are answered SLVERR,
and those at m+3, m+4, k+1 and k+2 OKAY.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS at SS
     - TNS at SS
     - ``rst_n`` paths among the worst
   * - run K (previous RTL)
     - detailed placement, ideal clocks
     - -28.4 ps
     - -333.7 ps
     - yes, down to -28.1 ps
   * - run L (this RTL, schedule macros east)
     - detailed placement, ideal clocks
     - -1.3 ps
     - -1.7 ps
     - none

Run L's placement also has the schedule macros moved
(runs/schedule_fetch.rst), so its WNS is the effect of both changes. Its
later stages are in runs/runs.rst. Mutants and coverage were run again on
the changed RTL (runs/mutants.rst).
