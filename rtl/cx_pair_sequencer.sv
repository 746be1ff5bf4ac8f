// Row sequencer, store clear and the control pipeline of the partition.
module cx_pair_sequencer
  import cx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   blk_start,
  input  logic [1:0]             err_sign,
  input  logic [MU_W-1:0]        mu_echo,
  input  logic [MU_W-1:0]        mu_next,
  input  logic                   freeze,
  input  logic [L_OFFSET_W-1:0]  err_delay,
  input  logic                   row_saturated,   // update of the row in stage 4 clamped
  output logic [1:0]             block_sign,
  output logic [L_OFFSET_W-1:0]  block_delay,
  output logic                   read_valid,
  output logic [3:0]             read_row,
  output logic [ROWS-1:0]        select_row,
  output logic                   s1_valid,
  output logic                   s2_valid,
  output logic [MU_W-1:0]        s2_mu,
  output logic                   s3_valid,
  output logic                   s4_valid,
  output logic                   s3_first,
  output logic                   s5_last,
  output logic                   write_enable,
  output logic [3:0]             write_row,
  output logic                   rep_valid,
  output logic                   coef_sat,
  output logic                   ready
);

  logic [MU_W-1:0] block_mu_echo;
  logic [MU_W-1:0] block_mu_next;
  logic            block_freeze;
  logic            clear_active;
  logic [3:0]      clear_row;
  logic [3:0]      s1_row;
  logic [3:0]      s2_row;
  logic [3:0]      s3_row;
  logic [3:0]      s4_row;
  logic [MU_W-1:0] s1_mu;
  logic            s1_freeze;
  logic            s2_freeze;
  logic            s3_freeze;
  logic            s4_freeze;
  logic            s4_first;
  logic            block_saturated;

  // BLOCK SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sign <= '0;
      block_delay <= '0;
      block_mu_echo <= '0;
      block_mu_next <= '0;
      block_freeze <= 1'b0;
    end else if (blk_start) begin
      block_sign <= err_sign;
      block_delay <= err_delay;
      block_mu_echo <= mu_echo;
      block_mu_next <= mu_next;
      block_freeze <= freeze;
    end
  end

  // STORE CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= '0;
      ready <= 1'b0;
    end else begin
      if (clear_active) begin
        clear_row <= clear_row + 4'd1;
      end
      if (clear_row == 4'(ROWS - 1)) begin
        clear_active <= 1'b0;
      end
      ready <= !clear_active;
    end
  end

  // ROW READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_row <= '0;
      select_row <= '0;
    end else begin
      if (blk_start) begin
        read_valid <= 1'b1;
        read_row <= '0;
        select_row <= ROWS'(1);
      end else begin
        if (read_row == 4'(ROWS - 1)) begin
          read_valid <= 1'b0;
        end
        if (read_valid) begin
          read_row <= read_row + 4'd1;
        end
        select_row <= select_row << 1;
      end
    end
  end

  // ROW PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
      s5_last <= 1'b0;
      s1_row <= '0;
      s2_row <= '0;
      s3_row <= '0;
      s4_row <= '0;
      s1_mu <= '0;
      s2_mu <= '0;
      s1_freeze <= 1'b0;
      s2_freeze <= 1'b0;
      s3_freeze <= 1'b0;
      s4_freeze <= 1'b0;
    end else begin
      s1_valid <= read_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s4_first <= s3_first;
      s5_last <= s4_valid && s4_row == 4'(ROWS - 1);
      s1_row <= read_row;
      s2_row <= s1_row;
      s3_row <= s2_row;
      s4_row <= s3_row;
      s1_mu <= (read_row < 4'(ECHO_ROWS)) ? block_mu_echo : block_mu_next;
      s2_mu <= s1_mu;
      s1_freeze <= block_freeze;
      s2_freeze <= s1_freeze;
      s3_freeze <= s2_freeze;
      s4_freeze <= s3_freeze;
    end
  end

  assign s3_first = s3_row == '0;

  // WRITEBACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_row <= '0;
    end else if (clear_active) begin
      write_enable <= 1'b1;
      write_row <= clear_row;
    end else begin
      write_enable <= s4_valid && !s4_freeze;
      write_row <= s4_row;
    end
  end

  // BLOCK RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_saturated <= 1'b0;
      rep_valid <= 1'b0;
      coef_sat <= 1'b0;
    end else begin
      if (s4_valid) begin
        block_saturated <= (block_saturated && !s4_first) || (row_saturated && !s4_freeze);
      end
      rep_valid <= s5_last;
      coef_sat <= s5_last && block_saturated;
    end
  end

  // PENDING WRITE CHECK
  // A read must never meet a writeback of the same row that is still on its way to port B.
  assert property (@(posedge clk) disable iff (!ready)
    !(read_valid &&
      ((s1_valid && !s1_freeze && s1_row == read_row) ||
       (s2_valid && !s2_freeze && s2_row == read_row) ||
       (s3_valid && !s3_freeze && s3_row == read_row) ||
       (s4_valid && !s4_freeze && s4_row == read_row) ||
       (write_enable && write_row == read_row))));

endmodule
