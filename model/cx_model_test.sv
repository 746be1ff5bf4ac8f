`timescale 1ns/1ps
module cx_model_test;

  import cx_pkg::COLUMNS;
  import cx_model_pkg::*;

  task automatic run();
    int blocks = 3000;
    int seed = 1;
    int err_delay = 7;
    int mu_echo = 5;
    int mu_next = 4;
    int skew = 0;
    int polarity = 1;
    int window = 64;
    int delay;
    int failures = 0;
    real first_error = 0.0;
    real last_error = 0.0;
    real start_misalignment;
    real end_misalignment;
    real next_error;
    cx_model model;
    cx_channel channel;
    cx_random source;
    int replicas [PAIRS][$];
    int errors [PAIRS][$];

    // OPTIONS
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("err_delay=%d", err_delay));
    void'($value$plusargs("mu_echo=%d", mu_echo));
    void'($value$plusargs("mu_next=%d", mu_next));
    void'($value$plusargs("skew=%d", skew));
    if ($test$plusargs("invert"))
      polarity = -1;
    delay = L_MIN + err_delay;

    // SET-UP
    model = new();
    channel = new(seed, delay + skew);
    source = new(seed + 1000);
    for (int p = 0; p < PAIRS; p++)
      model.write(10'(pair_address(p, ADDR_CTRL)), 16'((mu_next << 4) | mu_echo));
    model.write(ADDR_ERR_DELAY, 16'(err_delay));
    start_misalignment = channel.misalignment(model);
    $display("model test: %0d blocks, L = %0d, channel delay %0d, mu %0d/%0d, seed %0d",
             blocks, delay, channel.delay, mu_echo, mu_next, seed);
    $display("  block  misalignment  mean|err|  ERR_MAG a..d");

    // CLOSED LOOP
    // The slicer error of symbol n - L is sampled with symbol n, from the replica
    // that left 52 periods after symbol n - L entered.
    for (int b = 0; b < blocks; b++) begin
      block_codes_t codes;
      block_errors_t block_errors;
      real block_error = 0.0;

      if (b == blocks / 3 || b == 2 * blocks / 3) begin
        mu_echo = (mu_echo > 2) ? mu_echo - 2 : 0;
        mu_next = (mu_next > 2) ? mu_next - 2 : 0;
        for (int p = 0; p < PAIRS; p++)
          model.write(10'(pair_address(p, ADDR_CTRL)), 16'((mu_next << 4) | mu_echo));
        $display("  %5d  step sizes now %0d/%0d", b, mu_echo, mu_next);
      end

      for (int j = 0; j < COLUMNS; j++) begin
        code_t sample [PAIRS];
        int n = b * COLUMNS + j;
        for (int p = 0; p < PAIRS; p++) begin
          sample[p] = source.pam5();
          codes[p][j] = sample[p];
        end
        channel.push(sample);
        for (int p = 0; p < PAIRS; p++) begin
          int source_n = n - channel.delay;
          int replica = (source_n >= 0) ? replicas[p][source_n] : 0;
          int error = channel.slicer_error(p, source_n, replica);
          errors[p].push_back(error);
          block_error += real'(error < 0 ? -error : error);
        end
      end
      for (int p = 0; p < PAIRS; p++)
        block_errors[p] = 8'(saturate(polarity * errors[p][b * COLUMNS + COLUMNS - 1], -128, 127));
      model.process_block(codes, block_errors);
      for (int p = 0; p < PAIRS; p++)
        for (int j = 0; j < COLUMNS; j++)
          replicas[p].push_back(model.replica[p][j]);

      block_error /= real'(PAIRS * COLUMNS);
      if (b < window)
        first_error += block_error / real'(window);
      if (b >= blocks - window)
        last_error += block_error / real'(window);
      if (b % (blocks / 10) == 0 || b == blocks - 1)
        $display("  %5d  %12.4f  %9.2f  %4d %4d %4d %4d", b, channel.misalignment(model),
                 block_error, model.regs.err_mag[0], model.regs.err_mag[1],
                 model.regs.err_mag[2], model.regs.err_mag[3]);
    end

    // RESULT
    end_misalignment = channel.misalignment(model);
    $display("FIGURE model_misalignment_start %0.4f", start_misalignment);
    $display("FIGURE model_misalignment_end %0.4f", end_misalignment);
    $display("FIGURE model_error_first %0.2f", first_error);
    $display("FIGURE model_error_last %0.2f", last_error);
    if (end_misalignment > 0.05) begin
      $display("ERROR coefficients did not converge: misalignment %0.4f above 0.05", end_misalignment);
      failures++;
    end
    next_error = first_error / 10.0;
    if (last_error > next_error) begin
      $display("ERROR residual error fell from %0.2f to %0.2f only, less than tenfold",
               first_error, last_error);
      failures++;
    end
    if (model.regs.coef_sat != 0) begin
      $display("ERROR a coefficient saturated");
      failures++;
    end
    if (failures == 0)
      $display("MODEL PASS");
    else
      $fatal(1, "MODEL FAIL");
  endtask

  initial begin
    run();
    $finish;
  end

endmodule
