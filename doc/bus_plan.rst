Bus plan
========

The floorplan of :doc:`specification` puts the posterior banks in the south
centre, the lane row across the middle and the check-message array along the
north edge, with the streams at the west and east pins and the control units in
the south. The decoder's data therefore moves between these regions on a few
wide buses, and every bus that runs farther than 100 um is planned below. Single
control signals, the resets and the scan chains are not buses and are left out.

Stations are the register stages between a bus's endpoints, as the RTL has
them. The pipeline table of :doc:`specification` places those of the data path
by cycle. No repeater is placed by hand. ``repair_design`` after global
placement and after global routing, and ``repair_timing`` for setup and hold,
insert the buffers and inverters. Cells cannot sit over a macro, so a bus that
crosses macros has its repeaters on either side of them. The macros block M1 to
M4. Over a macro a north-south run is left M5 and M7 and an east-west run M6,
while elsewhere the router uses M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 16 6 20 20 14 14 10

   * - bus
     - bits
     - from
     - to
     - layers
     - stations
     - repeaters
   * - read distribution
     - 256
     - posterior banks, bank channel
     - lane input registers, lane row
     - M5 and M7 over the upper banks
     - 2: read register, rotated register
     - band below the lane row
   * - write gather
     - 256
     - lane output registers, lane row
     - posterior banks, bank channel
     - M5 and M7 over the upper banks
     - 2: gather register, bank write registers
     - band below the lane row
   * - check-message read, row 0
     - 1024
     - array row 0, north edge
     - lane record registers
     - M5 and M7 over rows 1 and 2
     - 0
     - none over the array
   * - check-message read, row 1
     - 1024
     - array row 1
     - lane record registers
     - M5 and M7 over row 2
     - 0
     - none over the array
   * - check-message read, row 2
     - 1024
     - array row 2
     - lane record registers
     - M2 to M7 (under 100 um)
     - 0
     - as repaired
   * - check-message write
     - 1024
     - lane new-record registers
     - array rows 0 to 2, one net per bit
     - M5 and M7 over the lower rows
     - 0
     - none over the array
   * - LLR input
     - 192
     - west pins ``llr_data``
     - posterior banks (256 bits after sign extension)
     - M2 to M7
     - 2: beat register at the pins, bank write registers
     - as repaired
   * - hard decisions
     - 32
     - posterior banks
     - east pins ``hd_data``
     - M2 to M7
     - 3: read register, sign register, output register, with the 4-entry
       queue beside the output register
     - as repaired
   * - lane control
     - 25
     - sequencer, array read select
     - every lane's registers and clock gates
     - M2 to M7
     - 0
     - fan-out trees along the lane row
   * - lane status
     - 64
     - lane parity registers and phase-2 compare
     - sequencer, one register for each lane group
     - M2 to M7
     - 0
     - as repaired
   * - block configuration
     - 15
     - ``llr_input`` block registers
     - lanes, sequencer, schedule store, ``hd_output``
     - M2 to M7
     - 0
     - as repaired
   * - record address and control
     - 22
     - sequencer, ``check_message_memory``
     - array, 12 macros
     - M5 and M7 over the lower rows
     - 1: array input registers
     - none over the array
   * - bank address and control
     - 22
     - sequencer, ``hd_output``
     - posterior banks
     - M2 to M7
     - 1: bank input registers
     - as repaired
   * - Q write
     - 256
     - lane Q registers
     - register file of the lane group
     - M2 to M7
     - 0
     - as repaired
   * - Q read
     - 256
     - register file of the lane group
     - lane output registers
     - M2 to M7 (under 100 um)
     - 0
     - as repaired
   * - buffer address and control
     - 14
     - sequencer, ``intermediate_buffer`` pointers
     - the four register files
     - M2 to M7
     - 0
     - as repaired
   * - schedule address
     - 10
     - sequencer
     - schedule macros
     - M2 to M7
     - 1: schedule input registers
     - as repaired
   * - schedule entry
     - 34
     - schedule macros
     - sequencer
     - M2 to M7
     - 0
     - as repaired
   * - table write
     - 53
     - ``axi_lite_slave`` table registers (``axi_clk``)
     - schedule store (``clk``)
     - M6 over the lower banks
     - 0
     - as repaired
   * - table read
     - 36
     - schedule macros and column table (``clk``)
     - ``axi_lite_slave`` (``axi_clk``)
     - M6 over the lower banks
     - 0
     - as repaired

The bits of the address and control buses are the signals of the unit
interfaces (:doc:`units`). The measured figures of every bus (span, layers,
repeaters, routed length and worst stage slack at the slow corner) are given in
the run record *Bus plan, measured*, which ``flow/reports/buses.tcl`` generates
from the routed database.
