# Registers whose next state the functional ECO of release 1.4 changes, by
# name in the synthesized netlists, and the clock gate whose enable it
# changes (CELL/PIN)
u_apb_regs.u_cdc.command_ack[2]
u_apb_regs.u_cdc.u_config_gate.u_cell/GATE
u_apb_regs.command_issued[0]
u_apb_regs.command_issued[2]
u_apb_regs.command_request[0]
u_apb_regs.command_request[2]
u_canceller.walk_armed
u_canceller.walk_later
u_canceller.walk_limit
