# Registers whose next state the functional ECO of release 1.5 changes, by
# name in the synthesized netlists, and the registers that it adds, each
# beside the placed register whose clock, reset and scan chain it joins
u_apb_regs.status_busy
u_apb_regs.status_request
u_apb_regs.u_cdc.u_apb_reset_sync.stage1
+u_apb_regs.apb_up beside u_apb_regs.status_busy
+u_apb_regs.u_apb_echo_sync.stage1 beside u_apb_regs.status_busy
+u_apb_regs.u_apb_echo_sync.q beside u_apb_regs.status_busy
