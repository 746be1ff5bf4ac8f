// Register file in clk_eng: settings, status and counters of the register map.
module cx_reg_file
  import cx_pkg::*;
(
  input  logic                        clk_eng,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        engine_up,
  input  logic                        blocked,          // register side in reset or not up
  input  logic                        request,          // from clk_reg
  input  logic                        access_we,
  input  logic [9:0]                  access_addr,
  // No field of the map lies in data bits 15:9 or 7.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                 access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        engine_ack,
  output logic [15:0]                 engine_rdata,
  output logic [L_OFFSET_W-1:0]       err_delay,
  output logic [3:0][MU_W-1:0]        mu_echo,
  output logic [3:0][MU_W-1:0]        mu_next,
  output logic [3:0]                  freeze,
  input  logic [3:0]                  err_event,
  input  logic [3:0][ERR_W-1:0]       err_magnitude,
  input  logic [3:0]                  coef_sat,
  input  logic [3:0]                  late_event,
  input  logic                        dropped,
  input  logic                        busy_done,
  input  logic [4:0]                  busy_cycles
);

  localparam logic [15:0] IDENTIFICATION = 16'hCE01;
  localparam int MAG_W = 12;

  logic                  request_synced;
  logic                  serve;
  logic                  write_strobe;
  logic                  read_strobe;
  logic                  global_hit;
  logic [3:0]            pair_hit;
  logic [3:0]            late_counted;
  logic [3:0]            write_ctrl;
  logic [3:0]            write_status;
  logic [3:0]            write_late_count;
  logic                  write_err_delay;
  logic                  write_dropped;
  logic                  settings_clk;
  logic                  status_clk;
  logic                  rdata_clk;
  logic [3:0]            late;
  logic [3:0]            saturated;
  logic [3:0][7:0]       late_count;
  logic [3:0][MAG_W-1:0] err_mag;
  logic [7:0]            dropped_count;
  logic [4:0]            busy;
  logic [15:0]           read_value;

  // ACCESS
  cx_sync u_request_sync (
    .clk   (clk_eng),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign serve = request_synced && !engine_ack && engine_up && !blocked;
  assign write_strobe = serve && access_we;
  assign read_strobe = serve && !access_we;

  always_ff @(posedge clk_eng or negedge rst_n) begin
    if (!rst_n) begin
      engine_ack <= 1'b0;
    end else if (!request_synced || blocked) begin
      engine_ack <= 1'b0;
    end else if (serve) begin
      engine_ack <= 1'b1;
    end
  end

  // DECODE
  assign global_hit = access_addr[9:2] == '0;
  for (genvar p = 0; p < 4; p++) begin : g_decode
    assign pair_hit[p] = access_addr[9:7] == '0 && access_addr[6:4] == 3'(p + 1) && access_addr[3:2] == '0;
    assign write_ctrl[p] = write_strobe && pair_hit[p] && access_addr[1:0] == 2'd0;
    assign write_status[p] = write_strobe && pair_hit[p] && access_addr[1:0] == 2'd1;
    assign write_late_count[p] = write_strobe && pair_hit[p] && access_addr[1:0] == 2'd2;
  end
  assign write_err_delay = write_strobe && global_hit && access_addr[1:0] == 2'd1;
  assign write_dropped = write_strobe && global_hit && access_addr[1:0] == 2'd3;

  // SETTINGS
  // The gate also opens in reset, so the nonzero reset values load even where the reset was low
  // from the first clock edge and never fell.
  cx_clock_gate u_settings_gate (
    .clk         (clk_eng),
    .enable      (write_strobe || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_delay <= L_OFFSET_W'(7);
      mu_echo <= {4{MU_W'(4)}};
      mu_next <= {4{MU_W'(4)}};
      freeze <= '0;
    end else begin
      if (write_err_delay) begin
        err_delay <= access_wdata[L_OFFSET_W-1:0];
      end
      for (int p = 0; p < 4; p++) begin
        if (write_ctrl[p]) begin
          mu_echo[p] <= access_wdata[2:0];
          mu_next[p] <= access_wdata[6:4];
          freeze[p] <= access_wdata[8];
        end
      end
    end
  end

  // STATUS AND COUNTERS
  // An event in the cycle of a clearing write wins, so a set bit stays set and a count restarts at 1.
  assign late_counted = late_event & {4{engine_up}};

  cx_clock_gate u_status_gate (
    .clk         (clk_eng),
    .enable      (write_strobe || |err_event || |coef_sat || |late_counted || dropped || busy_done),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= '0;
      saturated <= '0;
      late_count <= '0;
      err_mag <= '0;
      dropped_count <= '0;
      busy <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        late[p] <= late_counted[p] || (late[p] && !(write_status[p] && access_wdata[0]));
        saturated[p] <= coef_sat[p] || (saturated[p] && !(write_status[p] && access_wdata[1]));
        if (write_late_count[p]) begin
          late_count[p] <= {7'd0, late_counted[p]};
        end else if (late_counted[p] && late_count[p] != 8'hFF) begin
          late_count[p] <= late_count[p] + 8'd1;
        end
        if (err_event[p]) begin
          err_mag[p] <= err_mag[p] - (err_mag[p] >> 4) + MAG_W'(err_magnitude[p]);
        end
      end
      if (write_dropped) begin
        dropped_count <= {7'd0, dropped};
      end else if (dropped && dropped_count != 8'hFF) begin
        dropped_count <= dropped_count + 8'd1;
      end
      if (busy_done) begin
        busy <= busy_cycles;
      end
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    if (global_hit) begin
      case (access_addr[1:0])
        2'd0: read_value = IDENTIFICATION;
        2'd1: read_value = {12'd0, err_delay};
        2'd2: read_value = {11'd0, busy};
        2'd3: read_value = {8'd0, dropped_count};
      endcase
    end
    for (int p = 0; p < 4; p++) begin
      if (pair_hit[p]) begin
        case (access_addr[1:0])
          2'd0: read_value = {7'd0, freeze[p], 1'b0, mu_next[p], 1'b0, mu_echo[p]};
          2'd1: read_value = {14'd0, saturated[p], late[p]};
          2'd2: read_value = {8'd0, late_count[p]};
          2'd3: read_value = {4'd0, err_mag[p]};
        endcase
      end
    end
  end

  cx_clock_gate u_rdata_gate (
    .clk         (clk_eng),
    .enable      (read_strobe),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_rdata <= '0;
    end else begin
      engine_rdata <= read_value;
    end
  end

endmodule
