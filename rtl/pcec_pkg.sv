// pcec parameters and codes

package pcec_pkg;

  // canceller size
  localparam int N_TAPS = 12;
  localparam int TAP_PAIRS = (N_TAPS + 1) / 2;
  localparam int LINE_DEPTH = N_TAPS + 2;

  // stream alignment leads
  localparam int ACQ_LEAD = 4;
  localparam int HANDOVER_LEAD = 5;

  // fine search
  localparam int FINE_HYPOTHESES = 128;
  localparam int FINE_WARMUP = 128;
  localparam int FINE_BACKOFF = 64;

  // frequency and gain seed
  localparam int SEED_BLOCKS = 5;
  localparam int SEED_BLOCK_LOG2 = 6;
  localparam int DECIDE_SAMPLES = 144;

  // state codes
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_FILL = 4'd1;
  localparam logic [3:0] STATE_COARSE = 4'd2;
  localparam logic [3:0] STATE_FINE = 4'd3;
  localparam logic [3:0] STATE_DECIDE = 4'd4;
  localparam logic [3:0] STATE_HANDOVER = 4'd5;
  localparam logic [3:0] STATE_TRACK = 4'd6;
  localparam logic [3:0] STATE_ERROR = 4'd7;

  // error codes
  localparam logic [3:0] ERROR_NONE = 4'd0;
  localparam logic [3:0] ERROR_NO_COARSE_PEAK = 4'd1;
  localparam logic [3:0] ERROR_NO_FINE_PEAK = 4'd2;
  localparam logic [3:0] ERROR_SATURATION = 4'd3;
  localparam logic [3:0] ERROR_UNDERFLOW = 4'd4;

  // active configuration, loaded by an UPDATE command
  typedef struct packed {
    logic [2:0] frame_log2;
    logic [3:0] coarse_pshift;
    logic [3:0] fine_pshift;
    logic [7:0] coarse_thr;
    logic [7:0] fine_thr;
    logic [15:0] coarse_k;
    logic [15:0] fine_l;
    logic [23:0] base_delay;
    logic [3:0] rx_dshift;
    logic [3:0] rep_dshift;
    logic [4:0] rx_fshift;
    logic [4:0] rep_fshift;
    logic [4:0] cursor;
    logic [4:0] mu_shift;
    logic [4:0] ft_shift;
    logic ft_enable;
    logic walk_enable;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    frame_log2: 3'd5,
    coarse_pshift: 4'd8,
    fine_pshift: 4'd8,
    coarse_thr: 8'd48,
    fine_thr: 8'd96,
    coarse_k: 16'd64,
    fine_l: 16'd255,
    base_delay: 24'd68,
    rx_dshift: 4'd0,
    rep_dshift: 4'd0,
    rx_fshift: 5'd0,
    rep_fshift: 5'd0,
    cursor: 5'd0,
    mu_shift: 5'd8,
    ft_shift: 5'd0,
    ft_enable: 1'b0,
    walk_enable: 1'b0
  };

  // acquisition fields of the configuration, taken at START
  typedef struct packed {
    logic [2:0] frame_log2;
    logic [3:0] coarse_pshift;
    logic [3:0] fine_pshift;
    logic [7:0] coarse_thr;
    logic [7:0] fine_thr;
    logic [15:0] coarse_k;
    logic [15:0] fine_l;
    logic [23:0] base_delay;
    logic [3:0] rx_dshift;
    logic [3:0] rep_dshift;
    logic [4:0] rx_fshift;
    logic [4:0] rep_fshift;
    logic [4:0] cursor;
  } acquisition_t;

  function automatic acquisition_t acquisition_fields(input config_t full);
    return '{frame_log2: full.frame_log2, coarse_pshift: full.coarse_pshift, fine_pshift: full.fine_pshift,
             coarse_thr: full.coarse_thr, fine_thr: full.fine_thr, coarse_k: full.coarse_k, fine_l: full.fine_l,
             base_delay: full.base_delay, rx_dshift: full.rx_dshift, rep_dshift: full.rep_dshift,
             rx_fshift: full.rx_fshift, rep_fshift: full.rep_fshift, cursor: full.cursor};
  endfunction

  // status published from clk to pclk
  typedef struct packed {
    logic [3:0] state;
    logic [3:0] error_code;
    logic saturation;
    logic [10:0] coarse_bin;
    logic [16:0] coarse_peak;
    logic [6:0] fine_tau;
    logic [2:0] fine_frac;
    logic [16:0] fine_peak;
    logic [23:0] final_delay;
    logic [23:0] frequency;
    logic [15:0] rx_drops;
    logic [15:0] underflows;
    logic [17:0] walk;
    logic [17:0] seed_i;
    logic [17:0] seed_q;
  } status_t;

endpackage
