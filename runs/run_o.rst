Run O: scan enable leaves for the clock gates, two ECO rounds
=============================================================

``make signoff NUM_THREADS=13`` from an empty build folder in a clean checkout
of commit ``c1150c6``, on 15 cores. Run N's flow with three changes, each at a
cause that run N's sign-off showed.

Causes and fixes
----------------

Slew on the clock gates' SE pins. Run N's sign-off found 13 SE pins of the
posterior memory's clock gates and their clones over the 320 ps limit at SS
(worst 347 ps). The tree stage clones each clock gate for its clusters of
flip-flops and gave every clone the SE net of the original gate, a leaf of the
``scan_en`` buffer tree. Read on the tree-stage database of run N's flow, such
leaves spanned up to 198 x 9 um and 146 x 62 um with 14 to 28 gates on each,
driven by one BUFx3 or BUFx5. The global route's repair never saw those nets,
because the functional constraints hold ``scan_en`` at 0, and the ECO's repair
left 13 of them. With ``scan_en`` free and placement parasitics, that database
had 189 SE pins over the limit, worst 827 ps at
``u_posterior_memory.u_gather_gate.u_icg/SE``. The tree stage now connects each
gate and clone, once placed at its cluster, to the nearest of the 271 leaves of
the ``scan_en`` tree, at most four gates a leaf. On the same database that left
no SE pin over the limit (worst 223 ps).

Setup on the bank write path. Run N's one ECO round ended at -14.2 ps on three
endpoints, on its own extraction, equal to sign-off's figure. ``ECO_ROUNDS``
is now 2: a second round repairs on the first round's parasitics, and runs only
while setup or hold fails.

Router markers. Run N's ECO route left two M6 spacing markers against the VSS
strap. The ECO's route now reads the markers that the router leaves, takes the
wires of the signal nets that they name, and routes again, at most twice.

Flow figures
------------

From the flow's reports of run O, against run N's. Setup and hold are the
flow's own figures at SS and FF (TT in the ECO), with extracted parasitics
after detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - run N
     - run O
   * - tree, cells / hold buffers
     - 68,726
     - 68,726 / 7,502
   * - global route, first routing, setup at SS
     - -61.6 ps (TNS -12.1 ns)
     - -57.7 ps (TNS -10.9 ns)
   * - global route after repair, setup at SS / hold at FF
     - -27.5 ps / -14.5 ps
     - +4.3 ps / +14.7 ps, 0 overflow
   * - detailed route, extracted, setup at SS / hold at FF
     - not recorded
     - -18.4 ps (TNS -157.4 ps) / +4.9 ps, 2 router markers
   * - ECO round 1, extracted, setup at SS / hold at SS, TT, FF
     - -14.2 ps / +3.4 ps at FF
     - +6.0 ps / +10.4, +8.1, +2.0 ps, 0 router markers
   * - ECO slew after ``repair_design`` with ``scan_en`` free
     - not recorded
     - 1 violation found and buffered, none left
   * - final database, cells / SLVT
     - 73,119 / 4.2%
     - 73,016 / 4.3%

The ECO's first round put one delay buffer on each of 12 capture leaf nets (no
port register or macro among them) and resized or added 45 cells. Setup and
hold then met at every corner on its extraction, so the second round did not
run. Its route ended with 0 markers, so the marker retry did not run either.
The detailed route stage left 2 markers (a short between two signal nets and a
spacing to the VSS strap, both on M6 at x = 62 um, y = 148.6 to 150.4 um), and
the ECO's route of the changed nets cleared them.

The global route came out 31.8 ps better at SS than run N's, from a first
routing only 3.9 ps better. The netlists differ only in the clock gates' SE
connections, which the functional constraints hold constant, so the difference
lies in placement and in the repair's path, not in timing that the change
touches.

Stage times on this machine, against run N's: tree 2,008 s (923), global route
5,184 s (2,901), detailed route 5,217 s (2,717), ECO 3,137 s with one round
(1,411), finish 321 s (149), GDS 43 s (22). The same stages ran about 1.9
times slower.

Sign-off
--------

Sign-off started at 23:08 on the final database, with ``-j 13`` inside
``make signoff``. The release run, ``signoff run signoff/ldpc_core.toml
--release -D build=build/ldpc_core -j 4`` with its own output folder, was
started at the same time on the same database, not after ``make signoff``
ended. On this machine a second full sign-off after the first would not have
ended within the session. The two shared the 15 cores.

Verdicts::

   make signoff (5,752 s):  SIGNOFF FAIL ldpc_core (not signed off): 25 passed; failed: routing, slack,
                            electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release (5,993 s):     SIGNOFF FAIL ldpc_core (not signed off): 26 passed; failed: routing, slack,
                            electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Both fail the same three groups, and only on pending rows with nothing left
under them:

::

   FAIL  routing      6 of 7 items passed, 4143 s
         fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row ldpc_core:routing:rules/Metal_Spacing/M6: remove the row
   FAIL  electrical   13 of 14 items passed, 4453 s
         fail pending/slew/*: nothing fails under the pending row ldpc_core:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 4462 s
         fail pending/setup/func/SS: nothing fails under the pending row ldpc_core:slack:setup/func/SS: remove the row

Setup at SS, the slew limit and the routing rules therefore pass on run O's
block, and their three pending rows are removed. Passed as well: size,
structure, design, bench, coverage, equiv, placement, rtl, gatesim, mutants,
crossings, lvs, drc (0 judged markers, seed 1), grid, power, ir, macros,
parasitics, corners, exceptions, constrained, clocks, sdc and goals. The
release run also passed record.

Sign-off's figures, read from its timing and IR reports of run O (worst slack
over all path groups)::

   func   SS setup +6.0 ps    hold +10.4 ps
   func   TT setup +145.4 ps  hold +8.1 ps
   func   FF setup +192.4 ps  hold +2.0 ps
   shift  SS setup +6,901 ps  hold +10.4 ps (FF +2.0 ps)
   IR     VDD 2.06% (14.4 mV), VSS 2.54% (17.8 mV), estimates

Sign-off's setup and hold equal the flow's figures after the ECO round to the
tenth of a picosecond.

The project's scripts after sign-off: X-propagation passed (560 cycles, 29
AXI accesses, no control output unknown) and the scan flush passed (17 chains,
11,405 flops, 777 shift cycles). Loop latency on the final netlist passed
(9 cycles, 15 at most, and 3,833 cycles per iteration). check_layout passed
(0 of 8 items failed, 0 of 83,336 M7 shapes on a reserved track, SLVT 4.3%,
3,157 of 73,018 cells). ``make buses`` ran. In ``make handoff`` the abstract
check passed (368 signal pins, 2,151 reserved M7 tracks open, the other 4,304
obstructed). The timing models and their comparison with flat timing were
still running at the end of the session and are not recorded.

Run O is not release 1.0. Its commit still lists the three rows that sign-off
now fails as stale, and its release run overlapped the sign-off of
``make signoff`` instead of following it.

drc with a second seed
----------------------

``signoff run signoff/ldpc_core.toml --only drc --seed 2 -j 2`` at commit
``63d4210`` on run O's build folder judged another draw of the deck's windows.
The GDS it read had been written again from run O's final database by ``make
handoff`` (47 s, SHA-256 ``b9c4154c…``) before the run::

   PASS  drc          3 of 3 items passed, 4140 s
         note: the deck ran on 236 of the die's 1176 windows; --seed draws others
         note: 181360 markers lie in 16 rules that stock blocks break too, and are not judged

Run O's drc therefore has no judged marker with seed 1 or seed 2.
