--- a/constraints/lsi_shift.sdc
+++ b/constraints/lsi_shift.sdc
@@ -53,13 +53,3 @@
 }
 set_output_delay {*}$core -max 20.0 $outputs
 set_output_delay {*}$core -min 0.0  $outputs
-
-# ============================================================================
-# Control port
-# ============================================================================
-
-# The control port answers a write in its data phase straight from its
-# inputs. Shift moves no data from port to port and test mode defines no
-# control port behaviour, so these feedthroughs are not timed in shift.
-set_false_path -from [get_ports -filter "direction == input" ctl_*] \
-    -to [get_ports -filter "direction == output" ctl_*]
