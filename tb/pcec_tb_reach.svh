// Cases for the mutant survivors

// walk scan interrupted by WALK_ENABLE
localparam int SCAN_RECEIVED = 3960;
localparam int SCAN_SPACING = 9;
localparam int SCAN_CLEAR_AFTER = WALK_INTERVAL + 64 + 1;
localparam int SCAN_SET_AFTER = 2 * WALK_INTERVAL + 7;
localparam logic [31:0] WALK_ENABLE_BIT = 32'h02000000;

// Add an echo four samples ahead of the main one, at a quarter of its gain,
// from the end of the fine phase on. It lands on tap 0, before the cursor
// pair, and leaves the seed and the fine decision as the case computed them.
function automatic void add_early_echo();
  int k;
  int line;

  for (k = FINE_SPAN; synthetic_first + k < case_nrx; k++) begin
    line = synthetic_first + k;
    rx_mem[line] = {12'(synthetic_echo(k, synthetic_tau, 0) + synthetic_transmit(k - synthetic_tau + 4, 0)),
                    12'(synthetic_echo(k, synthetic_tau, 1) + synthetic_transmit(k - synthetic_tau + 4, 1))};
  end
  note($sformatf("echo at a quarter of the gain 4 samples ahead from received sample %0d",
                 synthetic_first + FINE_SPAN));
endfunction

// Hold the received stream after tracking sample m, load CANCEL_CFG with
// UPDATE, and send the next sample once the clk side has taken it.
int hold_after = -1;

always @(posedge clk) begin
  if (hold_after >= 0 && handover_active && handover_j > HANDOVER_LEAD + hold_after) begin
    rx_on = 1'b0;
    hold_after = -1;
  end
end

task automatic update_between(int m, logic [31:0] cancel);
  hold_after = m;
  wait_tracking(m + 1, 40 * SCAN_SPACING * WALK_INTERVAL);
  wait_cycles(2);
  if (rx_on)
    fail($sformatf("walk_scan: the stream did not stop after tracking sample %0d", m));

  write_register(CANCEL_CFG, cancel);
  write_register(CTRL, UPDATE);
  wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE in tracking");
  wait_cycles(16);
  note($sformatf("WALK_ENABLE %0d from tracking sample %0d", cancel[25], m + 1));
  rx_on = 1'b1;
endtask

// A balanced echo on the cursor pair, with WALK_ENABLE cleared after tap 1
// of a 32-sample block of tracking and set again after tap 7 of the scan at
// m = 1024. Every scan of the specification decides no step here, whichever
// sample first takes each change, so the model keeps its walk on and the
// block must take no step and refuse none.
task automatic walk_scan_case();
  logic [31:0] cancel;
  int previous;
  longint before_pair;
  longint pair;
  longint after_pair;

  load_case("walk_limit");
  case_name = "walk_scan";
  synthetic_shift = 0;
  previous = case_nrx;
  case_nrx = SCAN_RECEIVED;
  case_ntx = SCAN_RECEIVED;
  for (int line = previous; line < case_nrx; line++) begin
    rx_mem[line] = 24'h0;
    tx_mem[line] = 20'h0;
  end
  rep_latency = case_latency;
  rx_spacing = SCAN_SPACING;
  cancel = case_cancel;
  note($sformatf("case walk_scan: %0d received samples, cursor %0d, spacing %0d", case_nrx, cancel[4:0],
                 rx_spacing));
  configure();
  start_acquisition();

  // add the early echo once the fine request has placed the streams
  while (request_number < 2 && !(file_mode && file_next >= case_nrx))
    wait_cycles(64);
  add_early_echo();

  // clear WALK_ENABLE, then set it inside the scan of the second interval
  wait_tracking(WALK_INTERVAL, 40 * SCAN_SPACING * WALK_INTERVAL);
  update_between(SCAN_CLEAR_AFTER, cancel & ~WALK_ENABLE_BIT);
  update_between(SCAN_SET_AFTER, cancel);

  finish_stream();
  check_decisions();

  // show the energies of the model's last scan
  before_pair = 0;
  pair = 0;
  after_pair = 0;
  for (int k = 0; k < N_TAPS; k++) begin
    if (k < int'(cancel[4:0]))
      before_pair += walk_energy[k];
    else if (k <= int'(cancel[4:0]) + 1)
      pair += walk_energy[k];
    else
      after_pair += walk_energy[k];
  end
  note($sformatf("walk_scan: model energies %0d before, %0d in and %0d after the cursor pair", before_pair,
                 pair, after_pair));
  if (walked_total != 0 || walk_refused != 0)
    fail($sformatf("walk_scan: the model took %0d steps and refused %0d, expected none", walked_total,
                   walk_refused));
  if (walk_energy[0] == 0)
    fail("walk_scan: the early echo left tap 0 empty");
  abort_to_idle();
endtask

task automatic reach_cases(string test_name);
  if (test_name == "walk_earlier")
    walk_scan_case();
endtask
