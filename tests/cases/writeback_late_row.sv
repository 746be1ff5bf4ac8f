// Writes row 15 of one block of partition b one cycle late, with its own data, into a cycle in which
// port B is otherwise idle. The coefficients are the same when the next block reads the row.
module writeback_late_row;

  int blocks = 0;
  logic [127:0] data;

  initial begin
    forever begin
      @(negedge ceroxylon_tb.clk_eng);
      if (ceroxylon_tb.dut.u_pair_b.u_sequencer.read_valid && ceroxylon_tb.dut.u_pair_b.u_sequencer.read_row == 4'd0) begin
        blocks++;
        if (blocks >= 300)
          break;
      end
    end

    // cycle 0 of the block; row 15 is on port B in cycle 20, and nothing is due in cycle 21
    // unless the next block started 16 cycles after this one
    repeat (20)
      @(negedge ceroxylon_tb.clk_eng);
    if (ceroxylon_tb.dut.u_pair_b.u_sequencer.s4_valid)
      $display("fault: not placed, port B busy in cycle 21");
    else begin
      data = ceroxylon_tb.dut.u_pair_b.write_data;
      force ceroxylon_tb.dut.u_pair_b.write_enable = 1'b0;
      $display("fault: row %0d of pair b held back at %0.1f ns, block %0d", ceroxylon_tb.dut.u_pair_b.write_row,
               $realtime, blocks);
      @(negedge ceroxylon_tb.clk_eng);
      force ceroxylon_tb.dut.u_pair_b.write_enable = 1'b1;
      force ceroxylon_tb.dut.u_pair_b.write_row = 4'd15;
      force ceroxylon_tb.dut.u_pair_b.write_data = data;
      @(negedge ceroxylon_tb.clk_eng);
      release ceroxylon_tb.dut.u_pair_b.write_enable;
      release ceroxylon_tb.dut.u_pair_b.write_row;
      release ceroxylon_tb.dut.u_pair_b.write_data;
    end
  end

endmodule

bind ceroxylon_tb writeback_late_row u_writeback_late_row ();
