// Block sequencer: pops symbol words onto the bus and starts complete blocks.
module cx_block_sequencer
  import cx_pkg::*;
(
  input  logic                 clk_eng,
  input  logic                 rst_n,
  input  logic                 engine_up,      // every partition ready
  input  logic                 blocked,        // symbol side in reset or not up
  input  logic                 available,
  input  logic [4*SYM_W+1:0]   head,
  output logic                 pop,
  output logic [4*SYM_W+1:0]   bus,            // start, word valid, symbols
  output logic                 dropped,        // one-cycle pulse per dropped block
  output logic                 busy_done,      // one-cycle pulse when a block's row sequence ends
  output logic [4:0]           busy_cycles
);

  localparam int SYMBOLS_W = 4 * SYM_W;
  localparam int LAST = SYMBOLS_W;
  localparam int BLOCK_BIT = SYMBOLS_W + 1;
  localparam int COUNT_W = $clog2(COLUMNS + 2);
  localparam int GAP_W = $clog2(ROWS + 1);

  logic                 word_valid;
  logic [SYMBOLS_W+1:0] word;
  logic                 start;
  logic [COUNT_W-1:0]   count;          // words of the block in collection
  logic [COUNT_W-1:0]   count_next;
  logic                 count_bit;      // block bit of those words
  logic                 complete;
  logic [GAP_W-1:0]     gap;            // cycles since the last start, saturating
  logic                 spacing_done;

  // POP
  // A block-last word stays in the FIFO until its start can come ROWS cycles after the previous one,
  // so a start that arrives early through synchronizer jitter is delayed, not dropped.
  assign spacing_done = gap >= GAP_W'(ROWS - 2) && !start && !(word_valid && word[LAST]);
  assign pop = available && engine_up && !blocked && (!head[LAST] || spacing_done);

  always_ff @(posedge clk_eng or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= pop;
      if (pop) begin
        word <= head;
      end
    end
  end

  // BLOCK COUNT
  always_comb begin
    count_next = count + 1'b1;
    if (count != '0 && word[BLOCK_BIT] != count_bit) begin
      count_next = COUNT_W'(1);
    end else if (count == '1) begin
      count_next = count;
    end
  end

  assign complete = count_next == COUNT_W'(COLUMNS);

  always_ff @(posedge clk_eng or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      count_bit <= 1'b0;
      start <= 1'b0;
      dropped <= 1'b0;
    end else begin
      start <= 1'b0;
      dropped <= 1'b0;
      if (blocked || !engine_up) begin
        count <= '0;
      end else if (word_valid && word[LAST]) begin
        start <= complete;
        dropped <= !complete;
        count <= '0;
      end else if (word_valid) begin
        count <= count_next;
        count_bit <= word[BLOCK_BIT];
      end
    end
  end

  // START SPACING
  always_ff @(posedge clk_eng or negedge rst_n) begin
    if (!rst_n) begin
      gap <= GAP_W'(ROWS);
      busy_done <= 1'b0;
    end else begin
      if (start) begin
        gap <= GAP_W'(1);
      end else if (gap != GAP_W'(ROWS)) begin
        gap <= gap + 1'b1;
      end
      busy_done <= gap == GAP_W'(ROWS - 1);
    end
  end

  assign busy_cycles = 5'(gap);

  // START SPACING CHECK
  assert property (@(posedge clk_eng) disable iff (!rst_n) !start || gap == GAP_W'(ROWS));
  assign bus = {start, word_valid, word[SYMBOLS_W-1:0]};

endmodule
