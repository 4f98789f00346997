# Modes, macros, scan, exceptions and crossings of every pcec configuration

[[mode]]
name = "func"
sdc = ["constraints/pcec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcec_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where scan chain 3 passes from pclk to clk flops"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word-aligned, so the APB byte address bits 1:0 are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_request", "u_apb_regs.status_request", "u_apb_regs.u_cdc.command_ack", "u_apb_regs.u_cdc.core_reset_flag", "u_apb_regs.u_cdc.status_ack", "u_apb_regs.u_core_reset_sync.q"]
reason = "request and acknowledge toggles of the command and status handshakes, and the core-reset flag and its echo, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset port, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset port, released through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold"]
to = ["u_apb_regs.u_cdc.active_config"]
reason = "configuration held in pclk from the UPDATE write on, loaded in clk when the synchronized command toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_cdc.status_hold"]
to = ["u_apb_regs.status_copy"]
reason = "status snapshot held in clk from its capture on, copied in pclk when the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_cdc.event_hold"]
to = ["u_apb_regs.irq_status"]
reason = "interrupt events held with the status snapshot and taken in pclk with it"
