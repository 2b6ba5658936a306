--- a/constraints/mokolo_sgm.func.sdc
+++ b/constraints/mokolo_sgm.func.sdc
@@ -79,7 +79,7 @@
 set apb_synchronizers [get_cells {u_regs.u_commit_ack_sync.stage1_reg u_regs.u_start_ack_sync.stage1_reg u_regs.u_tag_request_sync.stage1_reg u_regs.u_configured_sync.stage1_reg u_regs.u_running_sync.stage1_reg u_regs.u_core_active_sync.stage1_reg}]
 set core_synchronizers [get_cells {u_regs.u_commit_request_sync.stage1_reg u_regs.u_start_request_sync.stage1_reg u_regs.u_tag_ack_sync.stage1_reg}]
 set transfer [get_cells u_regs.transfer_*]
-set core_copy [get_cells {u_regs.cfg_width* u_regs.cfg_height* u_regs.cfg_p1* u_regs.cfg_p2*}]
+set core_copy [get_cells {u_regs.cfg_width* u_regs.cfg_height* u_regs.cfg_p1* u_regs.cfg_p2* u_regs.cfg_conf_min*}]
 
 # core levels into their APB synchronizers
 set_max_delay 941 -ignore_clock_latency -from $core_levels -to $apb_synchronizers
--- a/constraints/mokolo_sgm.shift.sdc
+++ b/constraints/mokolo_sgm.shift.sdc
@@ -57,7 +57,7 @@
 set apb_synchronizers [get_cells {u_regs.u_commit_ack_sync.stage1_reg u_regs.u_start_ack_sync.stage1_reg u_regs.u_tag_request_sync.stage1_reg u_regs.u_configured_sync.stage1_reg u_regs.u_running_sync.stage1_reg u_regs.u_core_active_sync.stage1_reg}]
 set core_synchronizers [get_cells {u_regs.u_commit_request_sync.stage1_reg u_regs.u_start_request_sync.stage1_reg u_regs.u_tag_ack_sync.stage1_reg}]
 set transfer [get_cells u_regs.transfer_*]
-set core_copy [get_cells {u_regs.cfg_width* u_regs.cfg_height* u_regs.cfg_p1* u_regs.cfg_p2*}]
+set core_copy [get_cells {u_regs.cfg_width* u_regs.cfg_height* u_regs.cfg_p1* u_regs.cfg_p2* u_regs.cfg_conf_min*}]
 
 # core levels into their APB synchronizers
 set_max_delay 941 -ignore_clock_latency -from $core_levels -to $apb_synchronizers
