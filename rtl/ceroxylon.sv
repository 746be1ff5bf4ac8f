// Ceroxylon-EC top level: crossings, symbol bus, block sequencing, replica alignment and registers.
module ceroxylon
  import cx_pkg::*;
(
  input  logic               clk_eng,
  input  logic               clk_sym,
  input  logic               rst_eng_n,
  input  logic               rst_sym_n,
  input  logic [SYM_W-1:0]   tx_sym_a,
  input  logic [SYM_W-1:0]   tx_sym_b,
  input  logic [SYM_W-1:0]   tx_sym_c,
  input  logic [SYM_W-1:0]   tx_sym_d,
  input  logic [ERR_W-1:0]   slc_err_a,
  input  logic [ERR_W-1:0]   slc_err_b,
  input  logic [ERR_W-1:0]   slc_err_c,
  input  logic [ERR_W-1:0]   slc_err_d,
  output logic [REP_W-1:0]   replica_a,
  output logic [REP_W-1:0]   replica_b,
  output logic [REP_W-1:0]   replica_c,
  output logic [REP_W-1:0]   replica_d,
  input  logic               clk_reg,
  input  logic               rst_reg_n,
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [9:0]         reg_addr,
  input  logic [15:0]        reg_wdata,
  output logic               reg_ack,
  output logic [15:0]        reg_rdata,
  input  logic               scan_en,
  input  logic               test_mode,
  // Chains 16 to 18 are stitched by the flow, so their scan inputs have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int SYMBOLS_W = 4 * SYM_W;
  localparam int WORD_W = SYMBOLS_W + 2;
  localparam int BUS_W = SYMBOLS_W + 2;
  localparam int START = SYMBOLS_W + 1;
  localparam int VALID = SYMBOLS_W;
  localparam int SETTINGS_W = L_OFFSET_W + 1 + 2 * MU_W;
  localparam int STATUS_W = ERR_W + 3;

  logic                              test_enable;
  logic                              eng_reset_n;
  logic                              sym_reset_n;
  logic                              reg_reset_n;
  logic                              engine_up;
  logic                              sym_up;
  logic                              engine_up_west;
  logic                              partitions_ready;
  logic                              sym_blocked;
  logic                              sym_engine_down;
  logic                              reg_blocked;
  logic                              engine_sym_blocked;
  logic                              engine_reg_blocked;

  logic [3:0][SYM_W-1:0]             tx_sym;
  logic [3:0][ERR_W-1:0]             slc_err;
  logic [3:0][REP_W-1:0]             replica;

  logic                              fifo_write_clear;
  logic                              fifo_read_clear;
  logic                              write_enable;
  logic [WORD_W-1:0]                 write_word;
  logic                              available;
  logic [WORD_W-1:0]                 head;
  logic                              pop;
  logic [BUS_W-1:0]                  bus_source;
  logic [BUS_W-1:0]                  bus_centre;
  logic [3:0][BUS_W-1:0]             bus_in;
  logic [3:0][BUS_W-1:0]             bus_stage;
  logic [3:0][SYMBOLS_W-1:0]         sym_word;
  logic                              dropped;
  logic                              busy_done;
  logic [4:0]                        busy_cycles;
  logic                              dropped_west;
  logic                              busy_done_west;
  logic [4:0]                        busy_cycles_west;

  logic [3:0]                        pair_engine_blocked;
  logic [3:0]                        pair_sym_blocked;
  logic [3:0]                        ready;
  logic [3:0][1:0]                   err_sign;
  logic [3:0]                        start_bit;
  logic [3:0]                        rep_valid;
  logic [3:0][COLUMNS*REP_W-1:0]     rep_data;
  logic [3:0]                        coef_sat;
  logic [3:0]                        err_event;
  logic [3:0][ERR_W-1:0]             err_magnitude;
  logic [3:0]                        late_event;
  logic [3:0][STATUS_W-1:0]          status_west;
  logic [3:0]                        err_event_west;
  logic [3:0][ERR_W-1:0]             err_magnitude_west;
  logic [3:0]                        coef_sat_west;
  logic [3:0]                        late_event_west;

  logic [L_OFFSET_W-1:0]             err_delay;
  logic [3:0][MU_W-1:0]              mu_echo;
  logic [3:0][MU_W-1:0]              mu_next;
  logic [3:0]                        freeze;
  logic [3:0][SETTINGS_W-1:0]        settings_pair;
  logic [3:0][L_OFFSET_W-1:0]        pair_err_delay;
  logic [3:0][MU_W-1:0]              pair_mu_echo;
  logic [3:0][MU_W-1:0]              pair_mu_next;
  logic [3:0]                        pair_freeze;

  logic                              request;
  logic                              access_we;
  logic [9:0]                        access_addr;
  logic [15:0]                       access_wdata;
  logic                              engine_ack;
  logic [15:0]                       engine_rdata;

  assign test_enable = scan_en | test_mode;
  assign tx_sym = {tx_sym_d, tx_sym_c, tx_sym_b, tx_sym_a};
  assign slc_err = {slc_err_d, slc_err_c, slc_err_b, slc_err_a};
  assign replica_a = replica[0];
  assign replica_b = replica[1];
  assign replica_c = replica[2];
  assign replica_d = replica[3];

  // RESETS
  cx_reset_control u_reset (
    .clk_eng            (clk_eng),
    .clk_sym            (clk_sym),
    .clk_reg            (clk_reg),
    .rst_eng_pin_n      (rst_eng_n),
    .rst_sym_pin_n      (rst_sym_n),
    .rst_reg_pin_n      (rst_reg_n),
    .test_mode          (test_mode),
    .partitions_ready   (partitions_ready),
    .engine_up_west     (engine_up_west),
    .rst_eng_n          (eng_reset_n),
    .rst_sym_n          (sym_reset_n),
    .rst_reg_n          (reg_reset_n),
    .engine_up          (engine_up),
    .sym_up             (sym_up),
    .sym_blocked        (sym_blocked),
    .sym_engine_down    (sym_engine_down),
    .reg_blocked        (reg_blocked),
    .engine_sym_blocked (engine_sym_blocked),
    .engine_reg_blocked (engine_reg_blocked)
  );

  // The readies change only at a reset and at the end of the store clear, all four in one cycle, and
  // go straight to the up flag register, so the engine is up one cycle after its store is cleared.
  assign partitions_ready = &ready;

  cx_pipe #(.WIDTH(1), .STAGES(2)) u_up_west (
    .clk   (clk_eng),
    .rst_n (eng_reset_n),
    .d     (engine_up),
    .q     (engine_up_west)
  );

  // SYMBOL PATH
  // Both FIFO pointers go back to zero while either side is not up, and no word moves, so the
  // pointers agree again before the first word even when a reset pin pulse was too short to reset.
  assign fifo_write_clear = sym_engine_down || !sym_up;
  assign fifo_read_clear = engine_sym_blocked || !engine_up;

  cx_symbol_input u_symbol_input (
    .clk_sym      (clk_sym),
    .rst_n        (sym_reset_n),
    .tx_sym       (tx_sym),
    .blocked      (sym_blocked || !sym_up),
    .write_enable (write_enable),
    .word         (write_word)
  );

  cx_symbol_fifo #(.WIDTH(WORD_W)) u_fifo (
    .clk_sym      (clk_sym),
    .rst_sym_n    (sym_reset_n),
    .write_enable (write_enable),
    .write_clear  (fifo_write_clear),
    .write_word   (write_word),
    .clk_eng      (clk_eng),
    .rst_eng_n    (eng_reset_n),
    .read_clear   (fifo_read_clear),
    .pop          (pop),
    .available    (available),
    .head         (head)
  );

  cx_block_sequencer u_sequencer (
    .clk_eng     (clk_eng),
    .rst_n       (eng_reset_n),
    .engine_up   (engine_up),
    .blocked     (engine_sym_blocked),
    .available   (available),
    .head        (head),
    .pop         (pop),
    .bus         (bus_source),
    .dropped     (dropped),
    .busy_done   (busy_done),
    .busy_cycles (busy_cycles)
  );

  cx_pipe #(.WIDTH(7), .STAGES(2)) u_sequencer_west (
    .clk   (clk_eng),
    .rst_n (eng_reset_n),
    .d     ({dropped, busy_done, busy_cycles}),
    .q     ({dropped_west, busy_done_west, busy_cycles_west})
  );

  // SYMBOL BUS
  cx_pipe #(.WIDTH(BUS_W), .STAGES(1)) u_bus_centre (
    .clk   (clk_eng),
    .rst_n (eng_reset_n),
    .d     (bus_source),
    .q     (bus_centre)
  );

  assign bus_in[0] = bus_stage[1];
  assign bus_in[1] = bus_centre;
  assign bus_in[2] = bus_centre;
  assign bus_in[3] = bus_stage[2];

  for (genvar p = 0; p < 4; p++) begin : g_bus
    cx_pipe #(.WIDTH(BUS_W), .STAGES(1)) u_stage (
      .clk   (clk_eng),
      .rst_n (eng_reset_n),
      .d     (bus_in[p]),
      .q     (bus_stage[p])
    );
  end

  // Each partition takes its own pair in sym_word[2:0], then pairs p+1, p+2 and p+3.
  assign sym_word[0] = bus_stage[0][SYMBOLS_W-1:0];
  assign sym_word[1] = {bus_stage[1][2:0], bus_stage[1][11:3]};
  assign sym_word[2] = {bus_stage[2][5:0], bus_stage[2][11:6]};
  assign sym_word[3] = {bus_stage[3][8:0], bus_stage[3][11:9]};

  // PAIR CROSSINGS
  for (genvar p = 0; p < 4; p++) begin : g_pair
    // Stages from the centre of the north strip: pairs b and c sit next to it, a and d one partition further.
    localparam int HOPS = (p == 1 || p == 2) ? 1 : 2;

    logic [$clog2(COLUMNS)-1:0] position;
    logic                       block_bit;

    cx_pipe #(.WIDTH(1), .STAGES(HOPS + 1)) u_engine_blocked (
      .clk   (clk_eng),
      .rst_n (eng_reset_n),
      .d     (engine_sym_blocked),
      .q     (pair_engine_blocked[p])
    );

    cx_pipe #(.WIDTH(1), .STAGES(1)) u_sym_blocked (
      .clk   (clk_sym),
      .rst_n (sym_reset_n),
      .d     (sym_blocked),
      .q     (pair_sym_blocked[p])
    );

    cx_symbol_counter u_counter (
      .clk_sym   (clk_sym),
      .rst_n     (sym_reset_n),
      .position  (position),
      .block_bit (block_bit)
    );

    cx_error_crossing u_error (
      .clk_sym       (clk_sym),
      .rst_sym_n     (sym_reset_n),
      .test_enable   (test_enable),
      .slc_err       (slc_err[p]),
      .block_last    (position == $bits(position)'(COLUMNS - 1)),
      .block_bit     (block_bit),
      .clk_eng       (clk_eng),
      .rst_eng_n     (eng_reset_n),
      .blocked       (pair_engine_blocked[p]),
      .start_in      (bus_in[p][START]),
      .err_sign      (err_sign[p]),
      .start_bit     (start_bit[p]),
      .err_event     (err_event[p]),
      .err_magnitude (err_magnitude[p])
    );

    cx_replica_align u_replica (
      .clk_eng        (clk_eng),
      .rst_eng_n      (eng_reset_n),
      .test_enable    (test_enable),
      .engine_blocked (pair_engine_blocked[p]),
      .blk_start      (bus_stage[p][START]),
      .start_bit      (start_bit[p]),
      .rep_valid      (rep_valid[p]),
      .rep_data       (rep_data[p]),
      .late_event     (late_event[p]),
      .clk_sym        (clk_sym),
      .rst_sym_n      (sym_reset_n),
      .sym_blocked    (pair_sym_blocked[p]),
      .position       (position),
      .block_bit      (block_bit),
      .replica        (replica[p])
    );

    // Settings run east from the register file with at least one stage per partition passed. Every
    // pair's settings path is one stage longer than its start path from the sequencer, so a register
    // write takes effect in all four partitions from the same block.
    cx_pipe #(.WIDTH(SETTINGS_W), .STAGES(HOPS + 2)) u_settings (
      .clk   (clk_eng),
      .rst_n (eng_reset_n),
      .d     ({err_delay, freeze[p], mu_next[p], mu_echo[p]}),
      .q     (settings_pair[p])
    );

    assign {pair_err_delay[p], pair_freeze[p], pair_mu_next[p], pair_mu_echo[p]} = settings_pair[p];

    // Status runs west to the register file, one stage per partition.
    cx_pipe #(.WIDTH(STATUS_W), .STAGES(p + 1)) u_status (
      .clk   (clk_eng),
      .rst_n (eng_reset_n),
      .d     ({late_event[p], coef_sat[p], err_event[p], err_magnitude[p]}),
      .q     (status_west[p])
    );

    assign {late_event_west[p], coef_sat_west[p], err_event_west[p], err_magnitude_west[p]} = status_west[p];
  end

  // PARTITIONS
  cx_pair u_pair_a (
    .clk_eng   (clk_eng),
    .rst_eng_n (eng_reset_n),
    .sym_valid (bus_stage[0][VALID]),
    .sym_word  (sym_word[0]),
    .blk_start (bus_stage[0][START]),
    .err_sign  (err_sign[0]),
    .mu_echo   (pair_mu_echo[0]),
    .mu_next   (pair_mu_next[0]),
    .freeze    (pair_freeze[0]),
    .err_delay (pair_err_delay[0]),
    .rep_valid (rep_valid[0]),
    .rep_data  (rep_data[0]),
    .coef_sat  (coef_sat[0]),
    .ready     (ready[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  cx_pair u_pair_b (
    .clk_eng   (clk_eng),
    .rst_eng_n (eng_reset_n),
    .sym_valid (bus_stage[1][VALID]),
    .sym_word  (sym_word[1]),
    .blk_start (bus_stage[1][START]),
    .err_sign  (err_sign[1]),
    .mu_echo   (pair_mu_echo[1]),
    .mu_next   (pair_mu_next[1]),
    .freeze    (pair_freeze[1]),
    .err_delay (pair_err_delay[1]),
    .rep_valid (rep_valid[1]),
    .rep_data  (rep_data[1]),
    .coef_sat  (coef_sat[1]),
    .ready     (ready[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  cx_pair u_pair_c (
    .clk_eng   (clk_eng),
    .rst_eng_n (eng_reset_n),
    .sym_valid (bus_stage[2][VALID]),
    .sym_word  (sym_word[2]),
    .blk_start (bus_stage[2][START]),
    .err_sign  (err_sign[2]),
    .mu_echo   (pair_mu_echo[2]),
    .mu_next   (pair_mu_next[2]),
    .freeze    (pair_freeze[2]),
    .err_delay (pair_err_delay[2]),
    .rep_valid (rep_valid[2]),
    .rep_data  (rep_data[2]),
    .coef_sat  (coef_sat[2]),
    .ready     (ready[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  cx_pair u_pair_d (
    .clk_eng   (clk_eng),
    .rst_eng_n (eng_reset_n),
    .sym_valid (bus_stage[3][VALID]),
    .sym_word  (sym_word[3]),
    .blk_start (bus_stage[3][START]),
    .err_sign  (err_sign[3]),
    .mu_echo   (pair_mu_echo[3]),
    .mu_next   (pair_mu_next[3]),
    .freeze    (pair_freeze[3]),
    .err_delay (pair_err_delay[3]),
    .rep_valid (rep_valid[3]),
    .rep_data  (rep_data[3]),
    .coef_sat  (coef_sat[3]),
    .ready     (ready[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  assign scan_out[TOP_CHAINS-1:4*PAIR_CHAINS] = '0;

  // REGISTER PORT
  cx_reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .rst_n        (reg_reset_n),
    .blocked      (reg_blocked),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .engine_ack   (engine_ack),
    .engine_rdata (engine_rdata)
  );

  cx_reg_file u_reg_file (
    .clk_eng       (clk_eng),
    .rst_n         (eng_reset_n),
    .test_enable   (test_enable),
    .engine_up     (engine_up_west),
    .blocked       (engine_reg_blocked),
    .request       (request),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .engine_ack    (engine_ack),
    .engine_rdata  (engine_rdata),
    .err_delay     (err_delay),
    .mu_echo       (mu_echo),
    .mu_next       (mu_next),
    .freeze        (freeze),
    .err_event     (err_event_west),
    .err_magnitude (err_magnitude_west),
    .coef_sat      (coef_sat_west),
    .late_event    (late_event_west),
    .dropped       (dropped_west),
    .busy_done     (busy_done_west),
    .busy_cycles   (busy_cycles_west)
  );

endmodule
