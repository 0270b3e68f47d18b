--- a/flow/pdn.tcl
+++ b/flow/pdn.tcl
@@ -53,8 +53,11 @@
 set m8_narrow_width 0.46
 add_pdn_stripe -grid core -layer M8 -width $m8_narrow_width -spacing [expr {$m8_pitch / 2 - $m8_narrow_width}] \
   -pitch $m8_pitch -offset [strap_offset [expr {$vdd_y + 3 * $m6_pitch / 4}] $core_bottom $m8_pitch] -starts_with POWER
-add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
-  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -starts_with POWER
+# M9 in pairs: two 1.6 um straps of each net, a quarter pitch (2.7 um) apart, in each 10.8 um pitch, since M9 may
+# be at most 2 um wide (M9.W.5); at SS the register files' static drop on VSS was 3.06% with one strap of each net
+# and 2.38% with the pairs (runs/ir_ss.rst)
+add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 4 - $m9_width}] \
+  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -nets {VDD VDD VSS VSS}
 add_pdn_connect -grid core -layers {M1 M5}
 add_pdn_connect -grid core -layers {M5 M6}
 # at most 8 rows in the M5 to M8 stacks: their M6 pad then stays under the 640 nm M6 width limit (M6.W.2), and
