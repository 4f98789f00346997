# Registers and clock gate enables whose next state the functional ECO of
# release 1.6 changes, by name in the synthesized netlists (CELL/PIN for a
# clock gate), and the register that it adds beside the placed register
# whose clock, reset and scan chain it joins
u_apb_regs.u_cdc.cmd_start
u_apb_regs.u_cdc.cmd_abort
u_apb_regs.u_cdc.command_ack[*]
u_apb_regs.u_cdc.status_ack[*]
u_apb_regs.u_cdc.event_pending[*]
u_apb_regs.u_cdc.u_command_gate.u_cell/GATE
u_apb_regs.u_cdc.u_config_gate.u_cell/GATE
u_apb_regs.u_cdc.u_status_gate.u_cell/GATE
+u_apb_regs.u_cdc.reset_echo_last beside u_apb_regs.u_cdc.u_reset_echo_sync.stage1
