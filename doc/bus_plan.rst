Bus plan
========

The floorplan of :doc:`specification` puts the posterior banks in the south
centre, the lane row across the middle and the check-message array along the
north edge, with the streams at the west and east pins and the control units in
the south. The decoder's data therefore moves between these regions on a few
wide buses. The table below lists every bus that runs farther than 100 um, and
some shorter ones, with the layers, stations and repeaters built in run O.
These as-built columns come from run O's routed database (commit ``c1150c6``)
through ``flow/reports/buses.tcl`` and its run record *Bus plan, measured*.
Single control signals, the resets and the scan chains are not buses and are
left out.

Stations are the register stages between a bus's endpoints, as the RTL has
them. The pipeline table of :doc:`specification` places those of the data path
by cycle. No repeater is placed by hand. ``repair_design`` after global
placement and after global routing, and ``repair_timing`` for setup and hold,
insert the buffers and inverters. Cells cannot sit over a macro, so a bus that
crosses macros has its repeaters on either side of them.

The macros block M1 to M4. The plan left M5 and M7 for a north-south run over
a macro and M6 for an east-west run, with M2 to M7 elsewhere. As built, every
bus but one was routed on all six layers from M2 to M7. Block configuration has
no M5 share in the record. The read distribution and write gather buses,
planned on M5 and M7 over the upper banks, have their largest share on M4, and
M5 and M7 are not among their three largest layers. The check-message reads of
rows 0 and 1 are the only buses whose two largest layers are M5 and M7. The
table write and table read buses, planned on M6 over the lower banks, have their
largest share on M3, and M6 carries 1% of the table write and 2% of the table
read. The record gives the layer shares of a whole bus, not of the part over a
macro, so it does not show which layers a bus takes over the macros. The record
shows the planned stations on every bus.

Six buses span less than 100 um as built. These are the check-message read of
row 2, Q write, schedule address, schedule entry, table write and table read.
Q read, which the plan put under 100 um, spans 130.8 um.

.. list-table::
   :header-rows: 1
   :widths: 14 6 18 18 16 16 12

   * - bus
     - bits
     - from
     - to
     - layers in run O (three largest shares)
     - stations in run O
     - repeaters per bit in run O
   * - read distribution
     - 256
     - posterior banks, bank channel
     - lane input registers, lane row
     - M4 24%, M6 20%, M2 16%
     - 2: read register, rotated register
     - mean 4.6, max 10
   * - write gather
     - 256
     - lane output registers, lane row
     - posterior banks, bank channel
     - M4 25%, M2 21%, M6 18%
     - 2: gather register, bank write registers
     - mean 13.4, max 20
   * - check-message read, row 0
     - 1024
     - array row 0, north edge
     - lane record registers
     - M5 28%, M7 26%, M3 13%
     - 0
     - mean 1.9, max 4
   * - check-message read, row 1
     - 1024
     - array row 1
     - lane record registers
     - M7 19%, M5 19%, M4 18%
     - 0
     - mean 1.1, max 3
   * - check-message read, row 2
     - 1024
     - array row 2
     - lane record registers
     - M2 36%, M4 24%, M3 22%
     - 0
     - mean 1.7, max 4
   * - check-message write
     - 1024
     - lane new-record registers
     - array rows 0 to 2, one net per bit
     - M7 29%, M3 19%, M5 15%
     - 0
     - mean 2.9, max 5
   * - LLR input
     - 192
     - west pins ``llr_data``
     - posterior banks (256 bits after sign extension)
     - M2 26%, M4 21%, M3 18%
     - 2: beat register, bank write registers
     - mean 20.5, max 41
   * - hard decisions
     - 32
     - posterior banks
     - east pins ``hd_data``
     - M2 30%, M4 20%, M6 15%
     - 3: read register, sign register, output register, with the output
       queue on a parallel path from the sign register to the output register
     - mean 8.3, max 13
   * - lane control
     - 25
     - sequencer, array read select
     - every lane's registers and clock gates
     - M2 30%, M4 25%, M3 24%
     - 0
     - mean 13.3, max 38
   * - lane status
     - 64
     - lane parity registers and phase-2 compare
     - sequencer, one register for each lane group
     - M7 26%, M3 19%, M2 16%
     - 0
     - mean 1.6, max 6
   * - block configuration
     - 15
     - ``llr_input`` block registers
     - lanes, sequencer, schedule store, ``hd_output``
     - M2 40%, M4 25%, M3 21%
     - 0
     - mean 4.7, max 21
   * - record address and control
     - 22
     - sequencer, ``check_message_memory``
     - array, 12 macros
     - M6 26%, M7 20%, M3 18%
     - 1: array input registers
     - mean 0.7, max 16
   * - bank address and control
     - 22
     - sequencer, ``hd_output``
     - posterior banks
     - M2 30%, M4 26%, M3 26%
     - 1: bank input registers
     - mean 0.7, max 4
   * - Q write
     - 256
     - lane Q registers
     - register file of the lane group
     - M3 30%, M2 27%, M4 22%
     - 0
     - mean 1.1, max 2
   * - Q read
     - 256
     - register file of the lane group
     - lane output registers
     - M4 38%, M2 22%, M3 17%
     - 0
     - mean 0.8, max 6
   * - buffer address and control
     - 14
     - sequencer, ``intermediate_buffer`` pointers
     - the four register files
     - M6 38%, M4 30%, M2 11%
     - 0
     - mean 6.6, max 9
   * - schedule address
     - 10
     - sequencer
     - schedule macros
     - M3 42%, M2 23%, M5 18%
     - 1: schedule input registers
     - mean 0.4, max 3
   * - schedule entry
     - 34
     - schedule macros
     - sequencer
     - M3 60%, M7 23%, M4 7%
     - 0
     - mean 1.2, max 3
   * - table write
     - 53
     - ``axi_lite_slave`` table registers (``axi_clk``)
     - schedule store (``clk``)
     - M3 58%, M5 20%, M2 15%
     - 0
     - mean 3.2, max 9
   * - table read
     - 36
     - schedule macros and column table (``clk``)
     - ``axi_lite_slave`` (``axi_clk``)
     - M3 50%, M2 27%, M7 15%
     - 0
     - mean 1.2, max 3

The bits of the address and control buses are the signals of the unit
interfaces (:doc:`units`). For the control, status and address buses the record
counts as bits the registers that drive the bus, so its bit counts can differ
from those above.

The layers are the three largest shares of a bus's routed wire. The repeaters
are the mean and the maximum per bit. Repeaters behind logic that merges bits,
as at the address and control pins, are counted in the record's totals only.
The record also gives every layer share, the span, the total repeaters, the
routed length and the worst stage slack at the slow corner.
