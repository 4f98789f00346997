// Register file against mutant 10

module mutant10_miter
  import pcec_pkg::*;
(
  input  logic pclk,
  input  logic prst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [7:0] paddr,
  input  logic [31:0] pwdata,
  input  logic start_waiting,
  input  status_t core_status,
  input  logic event_track,
  input  logic event_error
);

  // Hold both resets in the first step of the global clock
  logic first;
  logic prst_n_held;
  logic rst_n_held;

  mutant10_first_step u_first (
    .first(first)
  );

  assign prst_n_held = prst_n & ~first;
  assign rst_n_held = rst_n & ~first;

  // original
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  config_t active_config;
  logic cmd_start;
  logic cmd_abort;

  pcec_apb_regs u_original (
    .pclk(pclk),
    .prst_n(prst_n_held),
    .clk(clk),
    .rst_n(rst_n_held),
    .scan_en(scan_en),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .active_config(active_config),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .start_waiting(start_waiting),
    .core_status(core_status),
    .event_track(event_track),
    .event_error(event_error)
  );

  // mutant
  logic [31:0] mutant_prdata;
  logic mutant_pready;
  logic mutant_pslverr;
  logic mutant_irq;
  config_t mutant_active_config;
  logic mutant_cmd_start;
  logic mutant_cmd_abort;

  pcec_apb_regs_mutant u_mutant (
    .pclk(pclk),
    .prst_n(prst_n_held),
    .clk(clk),
    .rst_n(rst_n_held),
    .scan_en(scan_en),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(mutant_prdata),
    .pready(mutant_pready),
    .pslverr(mutant_pslverr),
    .irq(mutant_irq),
    .active_config(mutant_active_config),
    .cmd_start(mutant_cmd_start),
    .cmd_abort(mutant_cmd_abort),
    .start_waiting(start_waiting),
    .core_status(core_status),
    .event_track(event_track),
    .event_error(event_error)
  );

`ifdef LEGAL_INPUTS
  // restrict the inputs to a well-behaved bus and clock environment
  mutant10_step_rules u_step_rules (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n_held),
    .prst_n(prst_n_held),
    .scan_en(scan_en)
  );

  mutant10_apb_rules u_apb_rules (
    .pclk(pclk),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pready(pready)
  );
`endif

  // compare every output in every step
  logic mismatch;

  assign mismatch = (prdata != mutant_prdata)
                    | (pready != mutant_pready)
                    | (pslverr != mutant_pslverr)
                    | (irq != mutant_irq)
                    | (active_config != mutant_active_config)
                    | (cmd_start != mutant_cmd_start)
                    | (cmd_abort != mutant_cmd_abort);

  always_comb begin
    assert (!mismatch);
  end

endmodule
