# Registers whose next state the functional ECO of release 1.3 changes, by
# name in the synthesized netlists, and the clock gate whose enable it
# changes (CELL/PIN)
u_apb_regs.pready
u_apb_regs.pslverr
u_apb_regs.prdata[*]
u_apb_regs.write_accepted
u_apb_regs.u_access_gate.u_cell/GATE
u_canceller.scan_active
