--- constraints/wcb_top.sdc
+++ constraints/wcb_top.sdc
@@ -45,10 +45,11 @@
 set register_block [at_mean_arrival axi_clk]
 
 # Mesh request ports
+# The revised mesh stop gives both ports 500 ps in and 500 ps for ready.
 set mesh_inputs [get_ports {mesh*_valid mesh*_addr* mesh*_data* mesh*_be* mesh*_id*}]
-set_input_delay {*}$core -max 400 $mesh_inputs
+set_input_delay {*}$core -max 500 $mesh_inputs
 set_input_delay {*}$core -min 0 $mesh_inputs
-set_output_delay {*}$core -max 400 [get_ports mesh*_ready]
+set_output_delay {*}$core -max 500 [get_ports mesh*_ready]
 set_output_delay {*}$core -min 0 [get_ports mesh*_ready]
 
 # Scheduler ports
