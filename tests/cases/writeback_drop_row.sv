// Holds the port B enable of macro 1 in partition c low for row 3 of one block. The block is one
// whose error sign is zero, so that its rows are written back unchanged and the replicas stay exact.
module writeback_drop_row;

  int blocks = 0;

  initial begin
    forever begin
      @(negedge ceroxylon_tb.clk_eng);
      if (ceroxylon_tb.dut.u_pair_c.u_sequencer.read_valid && ceroxylon_tb.dut.u_pair_c.u_sequencer.read_row == 4'd0) begin
        blocks++;
        if (blocks >= 200 && ceroxylon_tb.dut.u_pair_c.u_sequencer.block_sign == 2'b00)
          break;
      end
    end

    // cycle 0 of the block; row 3 is on port B in cycle 8
    repeat (8)
      @(negedge ceroxylon_tb.clk_eng);
    force ceroxylon_tb.dut.u_pair_c.u_store.g_macro[1].u_macro.write_enable = 1'b0;
    $display("fault: macro 1 of pair c held off for row %0d at %0.1f ns, block %0d",
             ceroxylon_tb.dut.u_pair_c.write_row, $realtime, blocks);
    @(negedge ceroxylon_tb.clk_eng);
    release ceroxylon_tb.dut.u_pair_c.u_store.g_macro[1].u_macro.write_enable;
  end

endmodule

bind ceroxylon_tb writeback_drop_row u_writeback_drop_row ();
