# The APB reset's crossing into clk up to release 1.4, where the clk side
# synchronized the reset itself. From release 1.5 the reset reaches the clk
# side only as the flag apb_up (signoff/pcec_echo.toml).

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2"]
reason = "the synchronized APB reset reaches the clk domain only through the two-flop synchronizer that gates the clk side's capture"
