// Partition with the top's reset synchronizer and edge flops around it.
module pair_context
  import cx_pkg::*;
#(
  parameter bit TEST_MODES = 1'b0,        // capture and shift allowed as well as function
  parameter bit [2:0] ZERO_CODE = 3'b000, // replaced by code 000 before the partition
  parameter bit COPY_VIEW = 1'b0,         // group copies shown while the half sums can load them
  parameter bit RESET_FROM_PIN = 1'b0,    // the pin resets the partition without the synchronizer
  parameter bit SYMBOL_VIEW = 1'b0,       // stored symbols shown with code 100 made 000
  localparam int COPY_W = 4 * 4 * COEF_W + COLUMNS * 4 * 3,
  localparam int VIEW_CODES = 4 + 4 * COLUMNS + OWN_DEPTH + 3 * OTHER_DEPTH + 2 * SLICE + 3 * LANES
) (
  input  logic                     rst_pin_n,
  input  logic                     test_mode_pin,
  input  logic                     scan_en_pin,
  input  logic                     sym_valid,
  input  logic [4*SYM_W-1:0]       sym_word,
  input  logic                     blk_start,
  input  logic [1:0]               err_sign,
  input  logic [MU_W-1:0]          mu_echo,
  input  logic [MU_W-1:0]          mu_next,
  input  logic                     freeze,
  input  logic [L_OFFSET_W-1:0]    err_delay,
  input  logic [PAIR_CHAINS-1:0]   scan_in,
  output logic                     rep_valid,
  output logic [COLUMNS*REP_W-1:0] rep_data,
  output logic                     ready,
  output logic                     coef_sat_west,
  output logic [PAIR_CHAINS-1:0]   scan_out,
  output logic [2*COPY_W-1:0]      copy_view,
  output logic [VIEW_CODES*SYM_W-1:0] symbol_view
);

  localparam int INPUTS_W = 1 + 4 * SYM_W + 1 + 2 + 2 * MU_W + 1 + L_OFFSET_W;

  logic                 clk_eng;
  logic                 test_mode;
  logic                 scan_en;
  logic                 rst_synced;
  logic                 rst_n;
  logic [4*SYM_W-1:0]   word;
  logic                 edge_valid;
  logic [4*SYM_W-1:0]   edge_word;
  logic                 edge_start;
  logic [1:0]           edge_sign;
  logic [MU_W-1:0]      edge_mu_echo;
  logic [MU_W-1:0]      edge_mu_next;
  logic                 edge_freeze;
  logic [L_OFFSET_W-1:0] edge_delay;
  logic                 coef_sat;

  // CLOCK
  // The engine clock toggles on every step of the proof, so that every two steps hold one edge.
  formal_clock u_clock (
    .clock (clk_eng)
  );

  // MODES
  // Function, capture and shift as the integration notes define them: scan_en is high only with
  // test_mode.
  assign test_mode = TEST_MODES ? test_mode_pin : 1'b0;
  assign scan_en = TEST_MODES ? scan_en_pin & test_mode_pin : 1'b0;

  // SYMBOL CODES
  // One side gets every symbol as it is and the other with ZERO_CODE made 000, so an equal result
  // shows that the partition takes ZERO_CODE for 000 wherever it appears.
  for (genvar s = 0; s < 4; s++) begin : g_symbol
    logic [SYM_W-1:0] code;

    assign code = sym_word[SYM_W*s +: SYM_W];
    assign word[SYM_W*s +: SYM_W] = (code == ZERO_CODE) ? 3'b000 : code;
  end

  // TOP FLOPS
  cx_reset_sync #(.DELAY(20)) u_reset (
    .clk       (clk_eng),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_synced)
  );

  // A pin pulse may then fall between two edges, which the specification's minimum width rules out.
  assign rst_n = RESET_FROM_PIN ? rst_pin_n : rst_synced;

  cx_pipe #(.WIDTH(INPUTS_W), .STAGES(1)) u_inputs (
    .clk   (clk_eng),
    .rst_n (rst_n),
    .d     ({sym_valid, word, blk_start, err_sign, mu_echo, mu_next, freeze, err_delay}),
    .q     ({edge_valid, edge_word, edge_start, edge_sign, edge_mu_echo, edge_mu_next, edge_freeze, edge_delay})
  );

  cx_pipe #(.WIDTH(1), .STAGES(1)) u_status (
    .clk   (clk_eng),
    .rst_n (rst_n),
    .d     (coef_sat),
    .q     (coef_sat_west)
  );

  // PARTITION
  cx_pair u_pair (
    .clk_eng   (clk_eng),
    .rst_eng_n (rst_n),
    .sym_valid (edge_valid),
    .sym_word  (edge_word),
    .blk_start (edge_start),
    .err_sign  (edge_sign),
    .mu_echo   (edge_mu_echo),
    .mu_next   (edge_mu_next),
    .freeze    (edge_freeze),
    .err_delay (edge_delay),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .coef_sat  (coef_sat),
    .ready     (ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // COPY VIEW
  // The half-sum registers load the column sums only while s3_valid or the test enable is high, so
  // the copies that feed the column sums are compared only then.
  if (COPY_VIEW) begin : g_view
    logic                 loading;
    logic [COPY_W-1:0]    upper_copies;
    logic [COPY_W-1:0]    lower_copies;

    assign loading = u_pair.s3_valid || u_pair.test_enable;

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign upper_copies[64*g +: 64] = u_pair.u_upper.g_group[g].coef_copy;
      assign lower_copies[64*g +: 64] = u_pair.u_lower.g_group[g].coef_copy;

      for (genvar c = 0; c < 4; c++) begin : g_column
        for (genvar l = 0; l < 4; l++) begin : g_lane
          localparam int AT = 256 + 12 * (4 * g + c) + 3 * l;

          assign upper_copies[AT +: 3] = u_pair.u_upper.g_group[g].g_column[4*g+c].g_lane[l].decoded;
          assign lower_copies[AT +: 3] = u_pair.u_lower.g_group[g].g_column[4*g+c].g_lane[l].decoded;
        end
      end
    end

    assign copy_view = loading ? {lower_copies, upper_copies} : '0;
  end else begin : g_no_view
    assign copy_view = '0;
  end

  // SYMBOL VIEW
  // Every register that holds symbols, with code 100 made 000. The side that gets code 100 as 000
  // holds these values already, so comparing the view adds the invariant that pdr would otherwise
  // have to find for each of the 400 history entries.
  if (SYMBOL_VIEW) begin : g_symbol_view
    logic [VIEW_CODES*SYM_W-1:0] codes;

    assign codes = {edge_word, u_pair.u_history.staging, u_pair.own_history, u_pair.other_history,
                    u_pair.u_select.s1_slice, u_pair.s2_slice, u_pair.u_select.s1_update, u_pair.s2_update,
                    u_pair.u_update.symbol};

    for (genvar c = 0; c < VIEW_CODES; c++) begin : g_code
      logic [SYM_W-1:0] code;

      assign code = codes[SYM_W*c +: SYM_W];
      assign symbol_view[SYM_W*c +: SYM_W] = (code == 3'b100) ? 3'b000 : code;
    end
  end else begin : g_no_symbol_view
    assign symbol_view = '0;
  end

endmodule
