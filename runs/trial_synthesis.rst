Trial synthesis at 32 lanes
===========================

The first synthesis of the full RTL (``make synth``, Yosys with ``read_slang``,
ABC to the ASAP7 LVT Liberty at the SS corner, target 889 ps) kept ``LANES`` at
32, as design-review finding R4 requires, and counted the cells by unit with the
hierarchy kept (``build/ldpc_core/reports/synth_units.txt``).

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
   * - ``check_node_lane``
     - 32
     - 24,576
   * - ``posterior_memory``
     - 1
     - 10,743
   * - ``barrel_shifter``
     - 2
     - 5,384
   * - ``sequencer``
     - 1
     - 1,337
   * - ``check_message_memory``
     - 1
     - 1,143
   * - ``schedule_store``
     - 1
     - 948
   * - ``hd_output``
     - 1
     - 647
   * - ``axi_lite_slave``
     - 1
     - 610
   * - ``llr_input``
     - 1
     - 558
   * - ``intermediate_buffer``
     - 1
     - 59
   * - total, hierarchy kept
     -
     - 46,272

The flat netlist that the flow places has 43,237 cells and 6,261 um2 of cell
area, with 9,729 flip-flops. Detailed placement, with its repair buffers,
brings the count to 49,484, near the planned 48,000 placed cells before the
clock tree and hold buffers, which the plan counted at 8,000.

Against the plan's estimate the lanes are larger (768 cells each against about
600) and the rotators smaller. Two causes were seen in the netlist: every
DFFHQN flip-flop has an inverting output, so about 180 inverters a lane follow
the flops, and ASAP7 has no 2:1 multiplexer cell, so each selected bit costs
about two cells. ``LANES`` stays 32 and the planned size stands.
