// Replica ping-pong buffer of one pair and its read-out at 52 symbol periods.
module cx_replica_align
  import cx_pkg::*;
(
  input  logic                       clk_eng,
  input  logic                       rst_eng_n,
  input  logic                       test_enable,
  input  logic                       engine_blocked,   // symbol side in reset or not up
  input  logic                       blk_start,        // as the partition sees it
  input  logic                       start_bit,        // that block's number, low bit
  input  logic                       rep_valid,
  input  logic [COLUMNS*REP_W-1:0]   rep_data,
  output logic                       late_event,
  input  logic                       clk_sym,
  input  logic                       rst_sym_n,
  input  logic                       sym_blocked,      // engine in reset or not up
  input  logic [$clog2(COLUMNS)-1:0] position,         // of the symbol sampled on the next edge
  input  logic                       block_bit,
  output logic [REP_W-1:0]           replica
);

  localparam int COLUMN_W = $clog2(COLUMNS);
  localparam int ELAPSED_W = $clog2(READ_BLOCKS + 1);

  logic [1:0]                     entry_valid;    // blocks in flight, entry 0 the oldest
  logic [1:0]                     entry_bit;
  logic [1:0]                     entry_discard;
  logic [1:0]                     valid_next;
  logic [1:0]                     bit_next;
  logic [1:0]                     discard_next;
  logic                           write;
  logic [1:0]                     half_clk;
  logic [1:0][COLUMNS*REP_W-1:0]  half;
  logic [1:0]                     written;
  logic                           late_synced;
  logic                           late_seen;
  logic [1:0]                     written_synced;
  logic [1:0]                     snapshot;
  logic                           slot;
  logic                           slot_half;
  logic                           fresh;
  logic                           reading;
  logic                           read_half;
  logic [COLUMN_W-1:0]            column;
  logic                           reading_next;
  logic                           read_half_next;
  logic [COLUMN_W-1:0]            column_next;
  logic                           late_toggle;
  logic [COLUMNS*REP_W-1:0]       read_data;
  logic [ELAPSED_W-1:0]           elapsed;         // blocks since the symbol side left reset, saturating
  logic                           reads_enabled;

  // BLOCKS IN FLIGHT
  // Starts come at least ROWS cycles apart and a block returns 22 cycles after its start, so two
  // entries are enough. Blocks in flight while the symbol side is blocked are processed but not sent.
  always_comb begin
    valid_next = entry_valid;
    bit_next = entry_bit;
    discard_next = entry_discard;
    if (rep_valid) begin
      valid_next = {1'b0, entry_valid[1]};
      bit_next[0] = entry_bit[1];
      discard_next[0] = entry_discard[1];
    end
    if (blk_start && !valid_next[0]) begin
      valid_next[0] = 1'b1;
      bit_next[0] = start_bit;
      discard_next[0] = 1'b0;
    end else if (blk_start) begin
      valid_next[1] = 1'b1;
      bit_next[1] = start_bit;
      discard_next[1] = 1'b0;
    end
    if (engine_blocked) begin
      discard_next = discard_next | valid_next;
    end
  end

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      entry_valid <= '0;
      entry_bit <= '0;
      entry_discard <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_bit <= bit_next;
      entry_discard <= discard_next;
    end
  end

  // BLOCK ORDER CHECK
  // Every returning block was started, and no start finds both entries taken.
  assert property (@(posedge clk_eng) disable iff (!rst_eng_n) !rep_valid || entry_valid[0]);
  assert property (@(posedge clk_eng) disable iff (!rst_eng_n) !blk_start || !entry_valid[1] || rep_valid);

  // PING-PONG HALVES
  assign write = rep_valid && entry_valid[0] && !entry_discard[0] && !engine_blocked;

  for (genvar h = 0; h < 2; h++) begin : g_half
    cx_clock_gate u_half_gate (
      .clk         (clk_eng),
      .enable      (write && entry_bit[0] == 1'(h)),
      .test_enable (test_enable),
      .gated_clk   (half_clk[h])
    );

    logic [COLUMNS*REP_W-1:0] data;

    always_ff @(posedge half_clk[h]) begin
      data <= rep_data;
    end

    assign half[h] = data;
  end

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      written <= '0;
    end else if (write) begin
      written[entry_bit[0]] <= !written[entry_bit[0]];
    end
  end

  // LATE EVENTS
  cx_sync u_late_sync (
    .clk   (clk_eng),
    .rst_n (rst_eng_n),
    .d     (late_toggle),
    .q     (late_synced)
  );

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      late_seen <= 1'b0;
      late_event <= 1'b0;
    end else begin
      late_seen <= late_synced;
      late_event <= late_synced != late_seen && !engine_blocked;
    end
  end

  // READ START
  cx_sync #(.WIDTH(2)) u_written_sync (
    .clk   (clk_sym),
    .rst_n (rst_sym_n),
    .d     (written),
    .q     (written_synced)
  );

  // Block b is read from the edge that samples position READ_POSITION of block b + READ_BLOCKS.
  // The first READ_BLOCKS blocks have no block to read and send zero without a late event.
  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      elapsed <= '0;
    end else if (position == COLUMN_W'(COLUMNS - 1) && !reads_enabled) begin
      elapsed <= elapsed + 1'b1;
    end
  end

  assign reads_enabled = elapsed == ELAPSED_W'(READ_BLOCKS);
  assign slot = position == COLUMN_W'(READ_POSITION);
  assign slot_half = block_bit ^ READ_BLOCKS[0];
  assign fresh = reads_enabled && !sym_blocked && written_synced[slot_half] != snapshot[slot_half];

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      snapshot <= '0;
      late_toggle <= 1'b0;
    end else begin
      if (sym_blocked) begin
        snapshot <= written_synced;
      end else if (slot) begin
        snapshot[slot_half] <= written_synced[slot_half];
      end
      if (slot && reads_enabled && !fresh) begin
        late_toggle <= !late_toggle;
      end
    end
  end

  // READ OUT
  assign reading_next = slot ? fresh : reading;
  assign read_half_next = slot ? slot_half : read_half;
  assign column_next = slot ? '0 : column + 1'b1;
  assign read_data = read_half_next ? half[1] : half[0];

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      reading <= 1'b0;
      read_half <= 1'b0;
      column <= '0;
      replica <= '0;
    end else begin
      reading <= reading_next;
      read_half <= read_half_next;
      column <= column_next;
      replica <= reading_next ? read_data[column_next*REP_W +: REP_W] : '0;
    end
  end

endmodule
