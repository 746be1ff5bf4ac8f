// Asynchronous FIFO of symbol words, written in clk_sym and popped in clk_eng.
module cx_symbol_fifo #(
  parameter int WIDTH = 14
) (
  input  logic             clk_sym,
  input  logic             rst_sym_n,
  input  logic             write_enable,   // dropped when the FIFO is full
  input  logic             write_clear,    // engine not up: pointer back to zero
  input  logic [WIDTH-1:0] write_word,
  input  logic             clk_eng,
  input  logic             rst_eng_n,
  input  logic             read_clear,     // symbol side blocked: pointer back to zero
  input  logic             pop,
  output logic             available,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 8;
  localparam int ADDR_W = 3;
  localparam int POINTER_W = ADDR_W + 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_W-1:0]        write_binary;
  logic [POINTER_W-1:0]        write_gray;
  logic [POINTER_W-1:0]        write_next;
  logic [POINTER_W-1:0]        read_binary;
  logic [POINTER_W-1:0]        read_gray;
  logic [POINTER_W-1:0]        read_next;
  logic [POINTER_W-1:0]        write_gray_synced;
  logic [POINTER_W-1:0]        read_gray_synced;
  logic                        full;
  logic                        push;

  function automatic logic [POINTER_W-1:0] gray(input logic [POINTER_W-1:0] binary);
    gray = binary ^ (binary >> 1);
  endfunction

  // WRITE SIDE
  cx_sync #(.WIDTH(POINTER_W)) u_read_sync (
    .clk   (clk_sym),
    .rst_n (rst_sym_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[POINTER_W-1:POINTER_W-2], read_gray_synced[POINTER_W-3:0]};
  assign push = write_enable && !full;
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray <= gray(write_next);
    end
  end

  always_ff @(posedge clk_sym) begin
    if (push && !write_clear) begin
      storage[write_binary[ADDR_W-1:0]] <= write_word;
    end
  end

  // READ SIDE
  cx_sync #(.WIDTH(POINTER_W)) u_write_sync (
    .clk   (clk_eng),
    .rst_n (rst_eng_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign available = read_gray != write_gray_synced;
  assign head = storage[read_binary[ADDR_W-1:0]];
  assign read_next = read_binary + 1'b1;

  assert property (@(posedge clk_eng) disable iff (!rst_eng_n) !pop || available);

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray <= gray(read_next);
    end
  end

endmodule
