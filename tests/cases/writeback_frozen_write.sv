// Writes one row of a frozen block of partition c at port B on its due edge, as if FREEZE were lost
// for that row. The row is written with the coefficients that the macros already hold, so the replicas
// stay exact. Run with +test=saturation, which freezes pairs a and c.
module writeback_frozen_write;

  int rows = 0;
  logic [3:0] row;
  logic [127:0] data;

  initial begin
    forever begin
      @(negedge ceroxylon_tb.clk_eng);
      if (ceroxylon_tb.dut.u_pair_c.u_sequencer.s4_valid && ceroxylon_tb.dut.u_pair_c.u_sequencer.s4_freeze) begin
        rows++;
        if (rows >= 100)
          break;
      end
    end

    // the row would be on port B in the next cycle
    row = ceroxylon_tb.dut.u_pair_c.u_sequencer.s4_row;
    @(negedge ceroxylon_tb.clk_eng);
    data = {ceroxylon_tb.dut.u_pair_c.u_store.g_macro[3].u_macro.u_sram.u_kit.i_SRAM_2P_behavioral.mem_arr[row],
            ceroxylon_tb.dut.u_pair_c.u_store.g_macro[2].u_macro.u_sram.u_kit.i_SRAM_2P_behavioral.mem_arr[row],
            ceroxylon_tb.dut.u_pair_c.u_store.g_macro[1].u_macro.u_sram.u_kit.i_SRAM_2P_behavioral.mem_arr[row],
            ceroxylon_tb.dut.u_pair_c.u_store.g_macro[0].u_macro.u_sram.u_kit.i_SRAM_2P_behavioral.mem_arr[row]};
    force ceroxylon_tb.dut.u_pair_c.write_enable = 1'b1;
    force ceroxylon_tb.dut.u_pair_c.write_row = row;
    force ceroxylon_tb.dut.u_pair_c.write_data = data;
    $display("fault: row %0d of a frozen block of pair c written at %0.1f ns", row, $realtime);
    @(negedge ceroxylon_tb.clk_eng);
    release ceroxylon_tb.dut.u_pair_c.write_enable;
    release ceroxylon_tb.dut.u_pair_c.write_row;
    release ceroxylon_tb.dut.u_pair_c.write_data;
  end

endmodule

bind ceroxylon_tb writeback_frozen_write u_writeback_frozen_write ();
