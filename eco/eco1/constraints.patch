--- a/constraints/cache_slice_func.sdc
+++ b/constraints/cache_slice_func.sdc
@@ -72,6 +72,5 @@
 set_false_path -hold -from [get_ports rst_n]
 
 # recency loop
-# The first ECO adds about 40 gates a bank to this loop, so the base keeps it 100 ps inside the
-# period; synthesis and repair would otherwise size it down to the clock like any other path.
-set_max_delay 852 -to [get_pins -hierarchical {*u_recency.update_word*/D *u_recency.write_word*/D}]
+# The base kept this loop 100 ps inside the period for the first functional change, which takes that
+# room, so the loop is timed against the clock like any other path.
