`timescale 1ns/1ps

module fourstate_tb;

  // TIMING
  localparam real ENG_HALF_NS = 3.636;
  localparam real SYM_HALF_NS = 4.0;
  localparam real REG_HALF_NS = 20.0;
  localparam real RESET_LOW_NS = 2.0;
  localparam real REG_RELEASE_NS = 401.0;
  localparam real ENG_RELEASE_NS = 411.0;
  localparam real SYM_RELEASE_NS = 421.0;
  localparam real BURST_NS = 800.0;
  localparam real END_NS = 3000.0;
  localparam real WATCHDOG_NS = 20000.0;

  localparam int SYM_ENTRY_EDGES = 6;      // replicas are zero this many clk_sym edges after the pin falls
  localparam int REG_ENTRY_EDGES = 3;      // reg_ack and reg_rdata are low this many clk_reg edges after
  localparam int MARGIN_EDGES = 2;
  localparam int BURST_SYMBOLS = 128;
  localparam int ACK_WAIT_EDGES = 60;

  localparam int OUTPUTS = 6;
  localparam int REPORTED = 5;             // unknowns printed per output

  // PORTS
  logic        clk_eng = 1'b0;
  logic        clk_sym = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_eng_n = 1'bx;
  logic        rst_sym_n = 1'bx;
  logic        rst_reg_n = 1'bx;
  logic [2:0]  tx_sym_a = 'x;
  logic [2:0]  tx_sym_b = 'x;
  logic [2:0]  tx_sym_c = 'x;
  logic [2:0]  tx_sym_d = 'x;
  logic [7:0]  slc_err_a = 'x;
  logic [7:0]  slc_err_b = 'x;
  logic [7:0]  slc_err_c = 'x;
  logic [7:0]  slc_err_d = 'x;
  logic [13:0] replica_a;
  logic [13:0] replica_b;
  logic [13:0] replica_c;
  logic [13:0] replica_d;
  logic        reg_req = 1'bx;
  logic        reg_we = 1'bx;
  logic [9:0]  reg_addr = 'x;
  logic [15:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [18:0] scan_in = 'x;
  logic [18:0] scan_out;

  ceroxylon dut (
    .clk_eng   (clk_eng),
    .clk_sym   (clk_sym),
    .rst_eng_n (rst_eng_n),
    .rst_sym_n (rst_sym_n),
    .tx_sym_a  (tx_sym_a),
    .tx_sym_b  (tx_sym_b),
    .tx_sym_c  (tx_sym_c),
    .tx_sym_d  (tx_sym_d),
    .slc_err_a (slc_err_a),
    .slc_err_b (slc_err_b),
    .slc_err_c (slc_err_c),
    .slc_err_d (slc_err_d),
    .replica_a (replica_a),
    .replica_b (replica_b),
    .replica_c (replica_c),
    .replica_d (replica_d),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  always #(ENG_HALF_NS) clk_eng = !clk_eng;
  always #(SYM_HALF_NS) clk_sym = !clk_sym;
  always #(REG_HALF_NS) clk_reg = !clk_reg;

  // RESET PINS
  initial begin
    #(RESET_LOW_NS);
    rst_eng_n = 1'b0;
    rst_sym_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
  end

  initial begin
    #(REG_RELEASE_NS);
    rst_reg_n = 1'b1;
  end

  initial begin
    #(ENG_RELEASE_NS);
    rst_eng_n = 1'b1;
  end

  initial begin
    #(SYM_RELEASE_NS);
    rst_sym_n = 1'b1;
  end

  // UNKNOWN CHECK
  logic       sym_checking = 1'b0;
  logic       reg_checking = 1'b0;
  int         checked [OUTPUTS];
  int         unknown [OUTPUTS];
  int         nonzero [OUTPUTS];
  int         failures = 0;
  string      name [OUTPUTS];

  initial begin
    name[0] = "replica_a";
    name[1] = "replica_b";
    name[2] = "replica_c";
    name[3] = "replica_d";
    name[4] = "reg_ack";
    name[5] = "reg_rdata";
    for (int i = 0; i < OUTPUTS; i++) begin
      checked[i] = 0;
      unknown[i] = 0;
      nonzero[i] = 0;
    end
  end

  initial begin
    wait (rst_sym_n === 1'b0);
    repeat (SYM_ENTRY_EDGES + MARGIN_EDGES) @(posedge clk_sym);
    sym_checking = 1'b1;
    $display("checking replicas from %0.3f ns", $realtime);
  end

  initial begin
    wait (rst_reg_n === 1'b0);
    repeat (REG_ENTRY_EDGES + MARGIN_EDGES) @(posedge clk_reg);
    reg_checking = 1'b1;
    $display("checking reg_ack and reg_rdata from %0.3f ns", $realtime);
  end

  task automatic check(input int index, input int width, input logic [15:0] value);
    string bits;

    checked[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= REPORTED) begin
        bits = "";
        for (int i = width - 1; i >= 0; i--) begin
          bits = {bits, value[i] === 1'b0 ? "0" : value[i] === 1'b1 ? "1" : value[i] === 1'bz ? "z" : "x"};
        end
        $display("UNKNOWN %s = %0d'b%s at %0.3f ns", name[index], width, bits, $realtime);
      end
    end else if (value != 16'd0) begin
      nonzero[index]++;
    end
  endtask

  // Both edges are checked, so a value that is unknown for half a period is also caught.
  always @(clk_sym) begin
    if (sym_checking) begin
      check(0, 14, {2'b00, replica_a});
      check(1, 14, {2'b00, replica_b});
      check(2, 14, {2'b00, replica_c});
      check(3, 14, {2'b00, replica_d});
    end
  end

  always @(clk_reg) begin
    if (reg_checking) begin
      check(4, 1, {15'd0, reg_ack});
      check(5, 16, reg_rdata);
    end
  end

  // SYMBOLS AND ERRORS
  int seed = 7;

  task automatic drive_symbols(input logic random);
    tx_sym_a = random ? 3'($random(seed)) : 3'd0;
    tx_sym_b = random ? 3'($random(seed)) : 3'd0;
    tx_sym_c = random ? 3'($random(seed)) : 3'd0;
    tx_sym_d = random ? 3'($random(seed)) : 3'd0;
    slc_err_a = random ? 8'($random(seed)) : 8'd0;
    slc_err_b = random ? 8'($random(seed)) : 8'd0;
    slc_err_c = random ? 8'($random(seed)) : 8'd0;
    slc_err_d = random ? 8'($random(seed)) : 8'd0;
  endtask

  // Symbols and errors stay unknown through the reset, and the transmitter drives idle zeros from
  // the release of the symbol pin, before the edge that samples symbol 0.
  logic burst_done = 1'b0;

  initial begin
    wait (rst_sym_n === 1'b1);
    drive_symbols(1'b0);
    #(BURST_NS - SYM_RELEASE_NS);
    @(negedge clk_sym);
    repeat (BURST_SYMBOLS) begin
      drive_symbols(1'b1);
      @(negedge clk_sym);
    end
    drive_symbols(1'b0);
    burst_done = 1'b1;
  end

  // REGISTER HOST
  // Address, direction and write data are unknown whenever no request is up.
  task automatic access(input logic write, input logic [9:0] address, input logic [15:0] data,
                        output logic [15:0] read_value);
    int waited;

    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_WAIT_EDGES) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("FAIL no reg_ack for address 0x%03h after %0d clk_reg edges", address, waited);
      failures++;
    end
    read_value = reg_rdata;

    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_WAIT_EDGES) begin
      @(posedge clk_reg);
      waited++;
    end
  endtask

  logic        host_done = 1'b0;
  logic [15:0] read_value;

  // The first access is raised while the engine is still clearing its store, so it is held.
  initial begin
    wait (rst_reg_n === 1'b1);
    repeat (REG_ENTRY_EDGES + 2) @(posedge clk_reg);
    access(1'b1, 10'h010, 16'h0077, read_value);

    access(1'b0, 10'h000, 'x, read_value);
    if (read_value !== 16'hCE01) begin
      $display("FAIL ID read 0x%04h, expected 0xce01", read_value);
      failures++;
    end

    wait (burst_done);
    #((16 + 52) * 2 * SYM_HALF_NS);
    access(1'b0, 10'h013, 'x, read_value);
    $display("ERR_MAG_A 0x%04h", read_value);
    access(1'b0, 10'h011, 'x, read_value);
    $display("STATUS_A 0x%04h", read_value);
    host_done = 1'b1;
  end

  // SUMMARY
  initial begin
    fork
      begin
        wait (host_done);
        if ($realtime < END_NS) begin
          #(END_NS - $realtime);
        end
      end
      begin
        #(WATCHDOG_NS);
        $display("FAIL watchdog at %0.3f ns", $realtime);
        failures++;
      end
    join_any

    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%-9s %6d edges checked, %5d unknown, %5d nonzero", name[i], checked[i], unknown[i],
               nonzero[i]);
      if (checked[i] == 0 || unknown[i] != 0) begin
        failures++;
      end
    end

    // Without a nonzero replica the burst never reached the datapath registers.
    for (int i = 0; i < 4; i++) begin
      if (nonzero[i] == 0) begin
        $display("FAIL %s never left zero during the burst", name[i]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
