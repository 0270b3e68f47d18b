First global route
==================

``flow/global_route.tcl`` ran on the first clock tree (cts_first_tree.rst)
with eight threads, M2 to M7 for signals and the reserved M7 tracks blocked.

Routing
-------

The first pass overflowed in local hot spots, and 30 extra iterations cleared
them (23 minutes 44 seconds):

::

   Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        2028228    571841   28.19%      0 / 0 / 0
   M4        1716944    455704   26.54%      0 / 0 / 0
   M7        1356452    147056   10.84%      0 / 0 / 0
   Total    11055275   2218003   20.06%      0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1436048 um
   8_congestion-10.rpt: 81 congested gcells, 8 in the bank channel
   8_congestion-20.rpt: 15 congested gcells, 0 in the bank channel

The bank channel (design-review finding R5) routes without overflow.

Timing
------

::

   after first routing
     slow  setup wns   -361.5 tns   -84928.0   hold wns   -124.5 tns    -6154.6
     fast  setup wns   -107.6 tns     -310.7   hold wns   -127.9 tns   -23141.9
   setup repair on global-route parasitics
     final | ... | -261.813 | -20118.7 | -71560.0 | 1493 | u_schedule_store.u_upper.u_macro/addr_in[5]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3129 endpoints with hold violations.

Setup repair stopped at -262 ps with 1,493 failing endpoints. The hold repair
that followed (3,129 endpoints at -149 ps, most of them scan-chain links into SI
pins) had not finished after 40 minutes and was stopped, so no detailed route
was started. Detailed routing waits for timing that is nearly met.

Pin access on the turned macros
-------------------------------

``pin_access``, which detailed routing runs first, stops on the turned
256x256 macros::

   [ERROR DRT-0073] No access point for u_check_message_memory.g_depth[0].g_group[0].u_record.u_macro/rd_out[0]

It fails already on the macro-placement checkpoint, before the power grid or
any cell exists. One macro alone in an empty die gives the same error in R90,
MXR90 and R270, and passes in R0 and MX. Neither moving the macro along x,
clearing everything near the pin, nor any ``pin_access`` option changes it.
The lowest-numbered connected pin of each turned macro gets no access point.
The global route above therefore ran without pin access. Before detailed
routing, the floorplan must give the turned macros reachable pins, either by a
project-owned LEF view of the macro declared under ``[[macro]]`` or by another
orientation reviewed against R5.

Diagnosis
---------

The worst endpoints are macro inputs: the schedule macros' address pins and,
next, the check-message and bank macros. Two causes add up. The macro clock pins
lead the registers by about 100 ps at SS, as R12 asks, and that lead comes
straight off every path into a macro. The paths that compute the schedule
address (the sequencer's fetch-ahead with its hold decision) and the
check-message write arbitration still run logic between their flops and the
macro pins. Global-route parasitics then add about 160 ps over the placement
estimate on these paths.

What follows: drive every macro input from a flop with no logic after it (the
next address and enables decided a cycle earlier), restitch the scan chains in
clock-tree order, and cut the register spread of the tree, before routing
again.
