// Symbol path of the top from the input register to the centre of the bus.
module symbol_path
  import cx_pkg::*;
#(
  parameter bit NORMALIZE = 1'b0          // code 100 shown as 000 on the bus
) (
  input  logic                   clk_sym,
  input  logic                   sym_reset_n,
  input  logic [3:0][SYM_W-1:0]  tx_sym,
  input  logic                   sym_blocked,
  input  logic                   sym_engine_down,
  input  logic                   sym_up,
  input  logic                   clk_eng,
  input  logic                   eng_reset_n,
  input  logic                   engine_sym_blocked,
  input  logic                   engine_up,
  output logic [4*SYM_W+1:0]     bus,
  output logic                   dropped,
  output logic                   busy_done,
  output logic [4:0]             busy_cycles
);

  localparam int WORD_W = 4 * SYM_W + 2;

  logic              write_enable;
  logic [WORD_W-1:0] write_word;
  logic              available;
  logic [WORD_W-1:0] head;
  logic              pop;
  logic [WORD_W-1:0] bus_source;
  logic [WORD_W-1:0] bus_centre;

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
    .write_clear  (sym_engine_down || !sym_up),
    .write_word   (write_word),
    .clk_eng      (clk_eng),
    .rst_eng_n    (eng_reset_n),
    .read_clear   (engine_sym_blocked || !engine_up),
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

  cx_pipe #(.WIDTH(WORD_W), .STAGES(1)) u_bus_centre (
    .clk   (clk_eng),
    .rst_n (eng_reset_n),
    .d     (bus_source),
    .q     (bus_centre)
  );

  // The mutant's side has code 100 shown as 000, so that its bus must equal the design's, which
  // never carries 100, with 100 made 000. The partition's own proof covers that change.
  assign bus[WORD_W-1:4*SYM_W] = bus_centre[WORD_W-1:4*SYM_W];

  for (genvar s = 0; s < 4; s++) begin : g_symbol
    logic [SYM_W-1:0] code;

    assign code = bus_centre[SYM_W*s +: SYM_W];
    assign bus[SYM_W*s +: SYM_W] = (NORMALIZE && code == 3'b100) ? 3'b000 : code;
  end

endmodule
