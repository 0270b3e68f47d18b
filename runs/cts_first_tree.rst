First clock tree, and lane clock gates shared by lane group
===========================================================

The first clock tree (``flow/cts.tcl`` on the placed database of
first_placement.rst, eight threads, 1,722 s) built the ``clk`` tree with the 26
macro clock pins on a separate branch ahead of the registers, balanced
``axi_clk`` to it, and repaired setup and hold at SS and FF.

::

   slow   clk registers      mean 552.9  first 487.1  last 650.5  spread 163.4  sinks 9603
   slow   clk macro pins     mean 450.7  macro lead 102.2 ps
   fast   clk registers      mean 326.2  first 281.6  last 412.3  spread 130.7
   fast   macro lead 67.7 ps, axi_clk minus clk 4.5 ps
   hold buffers 14341

The mean macro lead meets the 55 ps at FF that design-review finding R12 asks
for, and 21 of the 26 pins lead by 70 to 88 ps. The five pins of column 0 (three
check-message macros and both clocks of register file 0) lead by only 16 to
24 ps, because their branch is about 200 um long, so R12 is not met there.
However, the register spread of 131 ps at FF cost 14,341 hold buffers and took
the cells from 49,484 to 66,920. Counted by endpoint, 8,986 of those buffers
end at lane registers, 4,197 at other registers and 654 at macro inputs.

Attempt: lane gates shared by lane group
----------------------------------------

Each of the 32 lanes had six clock gates with the same six broadcast enables.
A copy of the RTL moved them to one set of six for each lane group of eight
lanes (24 gates instead of 192, 77 in the netlist instead of 245), with the
function unchanged: all ten bench runs passed. The same flow on the same
outline gave:

.. list-table::
   :header-rows: 1

   * - after repair
     - gate per lane
     - gate per lane group
   * - clk insertion, SS / FF mean (ps)
     - 552.9 / 326.2
     - 469.6 / 274.2
   * - spread, SS / FF (ps)
     - 163.4 / 130.7
     - 160.0 / 103.1
   * - macro lead, SS / FF (ps)
     - 102.2 / 67.7
     - 60.5 / 37.4
   * - hold buffers
     - 14,341
     - 16,142
   * - cells
     - 66,920
     - 68,533
   * - setup WNS / TNS at SS (ps)
     - -100.7 / -11,616
     - -107.3 / -13,990
   * - hold WNS at FF (ps)
     - -99.4
     - -59.5

Buffers at lane registers fell from 8,986 to 6,901. However, the register tree
came 52 ps earlier at FF while the macro branch did not move, so the lead fell
to 37 ps (under R12's 55) and the macro inputs took 5,056 buffers instead of
654. The spread itself comes from the ungated branch of 741 sinks (487 to 650
ps at SS) and not from the lane gates. The change was therefore not taken.

What follows
------------

The spread must be cut on the ungated branch, and the macro branch must follow
the register tree, before gate sharing can pay. Many of the remaining buffers
sit on scan paths (the worst hold endpoint after global routing is an SI pin),
so the chains are to be restitched in clock-tree order after the tree. Not run
on this attempt: routing, sign-off timing, gate-level and scan simulation.
