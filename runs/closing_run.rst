Closing run (run N)
===================

``make signoff NUM_THREADS=13`` from an empty build folder in a clean checkout
of commit ``5647dce``, on 15 cores. Sign-off's drc was also run with
``--seed 2`` on the same database (``signoff run signoff/ldpc_core.toml
-D build=build/ldpc_core --only drc --seed 2 -j 6``).

Verdicts
--------

* ``make signoff``: **SIGNOFF FAIL** (23 checks passed; failed: routing, drc,
  slack, clocks, electrical). The project's own scripts that follow it all
  passed: X-propagation, scan chain trace and flush (17 chains, 11,405 flops),
  loop latency on the final netlist (9 cycles, 15 at most), check_layout
  (0 of 8 items failed, no M7 shape on a reserved track), ``make buses`` and
  ``make handoff`` (abstract check, timing models at SS and FF).
* drc with ``--seed 2``: SIGNOFF PARTIAL, the drc check passed (0 judged
  markers).

Sign-off's lines for the failed checks::

   FAIL  drc          3 of 4 items passed
         fail pending/rule/V1.S.3: nothing fails under the pending row ldpc_core:drc:rule/V1.S.3: remove the row
   FAIL  electrical   7 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row ldpc_core:electrical:port_buffers: remove the row
         fail slew/func/SS: 13 pins over; worst u_posterior_memory.g_register[2].u_gate.u_icg_clone1/SE 0.3474 ns (at most 0.32)
         fail slew/func/TT: 6 pins over; ...  fail slew/func/FF: 4 pins over; ... (the same pins in mode shift)
   FAIL  slack        35 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row ldpc_core:slack:hold/*: remove the row
         fail setup/func/SS: -0.014171 ns (at least 0), u_posterior_memory.write_tag[4]_reg/QN to
              u_posterior_memory.bank_write_word[1][189]_reg/D; 3 of 28085 endpoints miss, by 0.0146 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/port_skew/*: nothing fails under the pending row ldpc_core:clocks:port_skew/*: remove the row
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M6: 2 in routing/violations.txt: VSS and _16447_ at 258.704 149.877 um,
              VSS and g_lane[23].u_lane.q_in[3] at 258.704 147.638 um

Four of the failures are pending rows with nothing left under them (V1.S.3,
port buffers, hold, port skew); they are removed from the pending list after
this run. What remains: setup at SS by 14.2 ps on three endpoints of the bank
write path, 13 slew misses on the SE pins of the posterior memory's clock gates
and their clones, and two M6 spacing markers of the router against the VSS strap.

Figures
-------

From sign-off's report of run N unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - run N
     - run I2 (previous whole sign-off)
   * - setup at SS, func
     - -14.2 ps, 3 endpoints
     - -32.2 ps, 77 endpoints
   * - setup at TT / FF, func
     - +144.5 / +186.3 ps
     -
   * - hold at SS / TT / FF
     - +4.1 / +14.9 / +3.4 ps
     - -0.7 ps at SS
   * - port skew
     - 25.5 ps (limit 44.45)
     - 60.0 ps
   * - clock skew (sign-off's figure)
     - 89.2 ps
     -
   * - register clock arrival, clk, SS / TT / FF
     - 597.1 / 434.1 / 340.2 ps
     -
   * - IR drop, worst rail
     - 2.54% (17.8 mV), estimate
     - 3.99% VDD, 3.86% VSS
   * - power (TT)
     - 233.5 mW, of which macros 189.8 mW, clock 16.2 mW; estimate
     - 233.7 mW
   * - synthesized cells / placed cells
     - 48,949 / 73,119
     - 48,775 / 73,717
   * - cell area
     - 10,802.6 um2
     - 10,603.5 um2
   * - wire length
     - 1,271,261 um
     - 1,305,520 um
   * - drc judged markers (seed 1 / seed 2)
     - 0 / 0
     - 269 V1.S.3
   * - router markers
     - 2 (M6 spacing)
     -

Power and IR drop rest on the SRAMs' typical-only views and the
specification's macro powers, and are estimates.

Flow figures (reports of run N)::

   stage               time      setup at SS          hold at FF
   tree (7_cts)        923 s     68,726 cells
   global route        2,901 s   first routing -61.6 ps (TNS -12.1 ns); after repair -27.5 ps (TNS -0.33 ns), hold -14.5 ps
   detailed route      2,717 s
   ECO, one round      1,411 s   -14.2 ps (TNS -14.6 ps), hold +3.4 ps
   finish / gds        149 / 22 s
   sign-off            about 48 min at -j 13 (3,089 s to the routing check)

Synthesis to detailed placement took about 6 minutes. The global route's repair
worked to the new 30 ps setup margin (commit ``5647dce``): it ended 27.5 ps
short at SS, against 24.2 ps in run L2 at a zero margin, and the routed block
after one ECO round stood at -14.2 ps, against -57.8 ps for run L2 before any
ECO. The global route's hold at FF after repair read -14.5 ps; the ECO round
closed it (+3.4 ps at FF in sign-off).

Open after this run: the three setup endpoints, the clock-gate SE slews and the
two M6 markers. The gate clones get their SE from the original gate's
``scan_en`` net; the reading is that no repair after the tree buffers that net,
not yet tested by a run. No further run was made in this session.
