`timescale 1ns/1ps

// SRAM MONITOR
// The coefficient macro's simulation model reports each access that it takes on a clock edge. The
// testbench counts the writeback from these reports, so that it needs nothing inside the design.
package cx_sram_monitor_pkg;

  typedef struct {
    longint time_ps;
    bit [5:0] address;
  } access_t;

  string paths [$];
  access_t reads [int][$];
  access_t writes [int][$];
  int other_accesses [int];                      // port A writes and port B reads

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int add_macro(string path);
    paths.push_back(path);
    other_accesses[paths.size() - 1] = 0;
    return paths.size() - 1;
  endfunction

  function automatic void port_a(int macro, bit write, bit read, bit [5:0] address);
    access_t access = '{now_ps(), address};
    if (write)
      other_accesses[macro]++;
    else if (read)
      reads[macro].push_back(access);
  endfunction

  function automatic void port_b(int macro, bit write, bit read, bit [5:0] address);
    access_t access = '{now_ps(), address};
    if (write)
      writes[macro].push_back(access);
    else if (read)
      other_accesses[macro]++;
  endfunction

endpackage

module ceroxylon_tb;

  import cx_pkg::COLUMNS;
  import cx_model_pkg::*;

  localparam real SYM_PERIOD = 8.0;
  localparam real REG_PERIOD = 40.0;
  localparam real REG_FIRST_FALL = 31.0;
  localparam int FOREVER = 1 << 30;
  localparam int READ_TIMEOUT = 400;             // clk_reg cycles

  typedef bit [PAIRS-1:0][COLUMNS-1:0][13:0] replica_block_t;
  typedef enum int {STARTED, STARTED_OR_DROPPED, DROPPED_COUNTED, DROPPED_SILENT, LOST, UNKNOWN} engine_fate_t;
  typedef enum int {EXACT, ZERO, UNCHECKED} output_fate_t;
  typedef enum int {SYMBOLS_PAM5, SYMBOLS_UNUSED, SYMBOLS_FIXED} symbol_mode_t;
  typedef enum int {ERRORS_CLOSED, ERRORS_FIXED} error_mode_t;

  typedef struct {
    int epoch;
    int number;
    realtime first_time;                         // edge that samples the first symbol
    realtime last_time;                          // edge that samples the last symbol
    realtime start_min;                          // bounds of the engine's block start
    realtime start_max;
    realtime pop_max;                            // last word taken by the engine
    realtime read_time;                          // read start on the symbol side
    block_codes_t codes;
    block_errors_t errors;
    engine_fate_t engine;
    output_fate_t outcome;
    bit late;
    bit decided;
  } block_t;

  typedef struct {
    realtime earliest;
    realtime latest;
    cx_regs_t regs;
  } reg_state_t;

  typedef struct {
    bit [9:0] addr;
    bit [15:0] data;
    realtime landing_min;
    realtime acknowledged;
    bit done;
    bit optional;                                // cut by a register reset, may never land
  } setting_write_t;

  // MODEL BRANCH
  // A register write that meets a block start has two outcomes; every outcome
  // runs as its own branch until the replicas tell them apart.
  class bench_branch;
    cx_model model;
    int applied;
    replica_block_t replicas [int];
    reg_state_t states [$];

    function new();
      model = new();
      applied = 0;
    endfunction

    function bench_branch copy();
      bench_branch other = new this;
      other.model = model.clone();
      return other;
    endfunction

    function void note(realtime earliest, realtime latest);
      reg_state_t state;
      state.earliest = earliest;
      state.latest = latest;
      state.regs = model.regs;
      states.push_back(state);
      while (states.size() > 1 && states[1].latest < $realtime - 5000.0)
        void'(states.pop_front());
    endfunction

    function bit same(bench_branch other);
      if (applied != other.applied || !model.same(other.model))
        return 0;
      if (replicas.num() != other.replicas.num())
        return 0;
      foreach (replicas[key])
        if (!other.replicas.exists(key) || other.replicas[key] != replicas[key])
          return 0;
      return 1;
    endfunction
  endclass

  // PORTS
  real eng_period = 7.272;
  logic clk_eng = 1'b0;
  logic clk_sym = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_eng_n = 1'b0;
  logic rst_sym_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [PAIRS-1:0][2:0] tx_sym = '0;
  logic [PAIRS-1:0][7:0] slc_err = '0;
  logic [13:0] replica_a;
  logic [13:0] replica_b;
  logic [13:0] replica_c;
  logic [13:0] replica_d;
  logic test_mode = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic [18:0] scan_out;
  logic [18:0] scan_in = 19'h5a5a5;

  ceroxylon dut (
    .clk_eng   (clk_eng),
    .clk_sym   (clk_sym),
    .rst_eng_n (rst_eng_n),
    .rst_sym_n (rst_sym_n),
    .tx_sym_a  (tx_sym[0]),
    .tx_sym_b  (tx_sym[1]),
    .tx_sym_c  (tx_sym[2]),
    .tx_sym_d  (tx_sym[3]),
    .slc_err_a (slc_err[0]),
    .slc_err_b (slc_err[1]),
    .slc_err_c (slc_err[2]),
    .slc_err_d (slc_err[3]),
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
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SCAN INPUTS
  // The scan inputs carry noise in every run, so that a path from them into
  // the function breaks the bit-exact checks. Sign-off's functional mode
  // leaves them untimed on this ground.
  always @(negedge clk_eng) begin
    scan_in <= {scan_in[17:0], scan_in[18] ^ scan_in[5]};
  end

  // CLOCKS
  initial begin
    #1.1;
    forever begin
      clk_eng = 1'b1;
      #(eng_period / 2.0);
      clk_eng = 1'b0;
      #(eng_period / 2.0);
    end
  end

  initial begin
    #5.0;
    forever begin
      clk_sym = 1'b1;
      #(SYM_PERIOD / 2.0);
      clk_sym = 1'b0;
      #(SYM_PERIOD / 2.0);
    end
  end

  initial begin
    #(REG_FIRST_FALL - REG_PERIOD / 2.0);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // RUN STATE
  string test_name = "workload";
  int failures = 0;
  int notes = 0;
  cx_random stimulus;
  cx_channel channel;
  bench_branch branches [$];
  setting_write_t settings_log [$];
  cx_regs_t shadow;                              // CTRL and ERR_DELAY as the host wrote them
  block_t blocks [int];
  int pending [$];
  int ambiguous_late [PAIRS];
  int ambiguous_drops = 0;
  bit [9:0] unknown_addr [$];
  bit model_paused = 0;
  int most_branches = 1;
  int saturated_replicas = 0;
  int unused_sent = 0;
  realtime resync_time = -1.0;
  int checked_blocks = 0;
  int column_checks = 0;

  symbol_mode_t symbol_mode = SYMBOLS_PAM5;
  error_mode_t error_mode = ERRORS_CLOSED;
  code_t fixed_codes [PAIRS];
  int fixed_errors [PAIRS];
  bit junk_errors = 0;
  int unused_percent = 30;

  // symbol side
  int sym_edge = -1;
  realtime edge_times [$];
  int epoch = 0;
  int epoch_start = FOREVER;                     // edge that samples symbol 0
  int zero_from = 8;                             // edge from which replicas must be zero
  realtime sym_fall_time [int];                  // pin fall that ended each epoch
  realtime sym_blocked_max [int];                // latest time the engine stops taking its words
  bit sym_pulse_narrow [int];                    // pulse that the engine may miss
  bit [PAIRS-1:0][2:0] sent_codes [$];
  bit [PAIRS-1:0][7:0] sent_errors [$];
  int observed [PAIRS][$];
  bit [PAIRS-1:0][13:0] edge_replicas [$];
  int expected_stream [PAIRS][$];
  int block_error_sum [$];

  // engine reset
  realtime eng_fall_time = -1.0;
  bit eng_risen = 1;
  realtime up_min = 0.0;
  realtime up_max = 0.0;
  int eng_cycle = 0;
  int engine_edge [longint];                     // edge number by time in ps
  realtime engine_edge_times [$];
  typedef struct {
    realtime fall;
    realtime up;                                 // latest time the engine is up again
  } engine_reset_t;
  engine_reset_t engine_resets [$];

  // register side
  int reg_edge = -1;
  int reg_fall_edge = -FOREVER;
  int reg_rise_edge = -FOREVER;
  int req_edge = -FOREVER;

  always @(posedge clk_eng) begin
    eng_cycle++;
    engine_edge[cx_sram_monitor_pkg::now_ps()] = eng_cycle;
    engine_edge_times.push_back($realtime);
  end

  // CHECK REPORTING
  function automatic void fail(string message);
    failures++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (failures >= 12) begin
      $display("BENCH FAIL: %s, stopped after %0d errors", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    notes++;
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string pair_name(int pair);
    return (pair == 0) ? "a" : (pair == 1) ? "b" : (pair == 2) ? "c" : "d";
  endfunction

  function automatic int block_key(int block_epoch, int number);
    return block_epoch * 1000000 + number;
  endfunction

  // Position of a time within the block grid of the current epoch, in symbol periods.
  function automatic real grid_position(realtime t);
    real periods = (t - edge_times[epoch_start]) / SYM_PERIOD;
    real blocks_in = $floor(periods / real'(COLUMNS));
    return periods - blocks_in * real'(COLUMNS);
  endfunction

  function automatic bit symbol_side_samples(int index);
    return index >= epoch_start && (zero_from <= epoch_start || index < zero_from);
  endfunction

  // MODEL EVENTS
  function automatic void note_all(realtime earliest, realtime latest);
    foreach (branches[i])
      branches[i].note(earliest, latest);
  endfunction

  function automatic void prune_branches();
    bench_branch kept [$];
    foreach (branches[i]) begin
      bit duplicate = 0;
      foreach (kept[k])
        if (kept[k].same(branches[i]))
          duplicate = 1;
      if (!duplicate)
        kept.push_back(branches[i]);
    end
    branches = kept;
    if (branches.size() > 48)
      fail($sformatf("bench: %0d model branches open", branches.size()));
  endfunction

  function automatic bit is_setting(bit [9:0] addr);
    if (addr == ADDR_ERR_DELAY)
      return 1;
    for (int p = 0; p < PAIRS; p++)
      if (int'(addr) == pair_address(p, ADDR_CTRL))
        return 1;
    return 0;
  endfunction

  // Settings are captured at the block start, so a write whose landing window
  // overlaps the start window leaves two outcomes.
  function automatic void capture_settings(realtime start_min, realtime start_max);
    bench_branch work [$];
    bench_branch result [$];
    work = branches;
    while (work.size() > 0) begin
      bench_branch branch = work.pop_front();
      while (branch.applied < settings_log.size()) begin
        setting_write_t entry = settings_log[branch.applied];
        if (entry.landing_min > start_max)
          break;
        if (entry.optional) begin
          bench_branch other = branch.copy();
          other.applied++;
          work.push_back(other);
        end
        if (entry.done && entry.acknowledged < start_min) begin
          branch.model.write(entry.addr, entry.data);
          branch.applied++;
          continue;
        end
        begin
          bench_branch other = branch.copy();
          other.model.write(entry.addr, entry.data);
          other.applied++;
          work.push_back(other);
        end
        break;
      end
      result.push_back(branch);
    end
    branches = result;
  endfunction

  function automatic void resync_history(int first_symbol);
    foreach (branches[i]) begin
      cx_model model = branches[i].model;
      for (int p = 0; p < PAIRS; p++)
        for (int age = 0; age < HISTORY; age++)
          model.history[p][age] = channel.symbol_level(p, first_symbol - 1 - age);
    end
  endfunction

  // FATE OF A BLOCK
  function automatic void decide(ref block_t block);
    realtime blocked_min;
    block.engine = STARTED;
    block.outcome = EXACT;
    block.late = 0;
    block.decided = 1;

    if (model_paused || (resync_time >= 0.0 && block.first_time < resync_time)) begin
      block.engine = UNKNOWN;
      block.outcome = UNCHECKED;
      return;
    end

    // symbol reset that ends the block's epoch
    if (sym_fall_time.exists(block.epoch)) begin
      blocked_min = sym_fall_time[block.epoch] + 2.0 * eng_period;
      if (block.pop_max < blocked_min) begin
      end else if (block.last_time + SYM_PERIOD > sym_blocked_max[block.epoch]) begin
        block.engine = DROPPED_SILENT;
        block.outcome = ZERO;
        return;
      end else begin
        block.engine = STARTED_OR_DROPPED;
        block.outcome = ZERO;
        return;
      end
    end

    // engine reset
    // The first symbol written after the engine is up is sampled on the 2nd or
    // 3rd clk_sym edge after the up flag rises.
    if (eng_fall_time >= 0.0 && block.start_max >= eng_fall_time) begin
      realtime resume_min = up_min + SYM_PERIOD;
      realtime resume_max = up_max + 3.0 * SYM_PERIOD;
      block.outcome = ZERO;
      block.late = 1;
      if (block.start_min < eng_fall_time || !eng_risen || block.last_time <= resume_min) begin
        block.engine = LOST;
      end else if (block.first_time > resume_max) begin
        block.engine = STARTED;
        block.outcome = EXACT;
        block.late = 0;
      end else if (block.first_time <= resume_min && block.last_time > resume_max) begin
        block.engine = DROPPED_COUNTED;
      end else begin
        note($sformatf("bench: block %0d against the engine's return is not unique", block.number));
        block.engine = UNKNOWN;
        block.outcome = UNCHECKED;
        block.late = 0;
        ambiguous_drops++;
        for (int p = 0; p < PAIRS; p++)
          ambiguous_late[p]++;
      end
    end else if (eng_fall_time >= 0.0 && block.read_time > eng_fall_time - SYM_PERIOD) begin
      if (block.read_time > eng_fall_time + 4.0 * SYM_PERIOD) begin
        block.outcome = ZERO;
        block.late = 1;
      end else begin
        note($sformatf("bench: block %0d is read as the engine reset falls", block.number));
        block.outcome = UNCHECKED;
      end
    end
  endfunction

  function automatic void run_block(int key);
    block_t block = blocks[key];
    decide(block);
    case (block.engine)
      STARTED: begin
        if (resync_time >= 0.0) begin
          resync_history(block.number * COLUMNS);
          resync_time = -1.0;
        end
        capture_settings(block.start_min, block.start_max);
        if (branches.size() > most_branches)
          most_branches = branches.size();
        foreach (branches[i]) begin
          replica_block_t packed_replicas;
          branches[i].model.process_block(block.codes, block.errors);
          for (int p = 0; p < PAIRS; p++)
            for (int j = 0; j < COLUMNS; j++)
              packed_replicas[p][j] = 14'(branches[i].model.replica[p][j]);
          branches[i].replicas[key] = packed_replicas;
        end
        note_all(block.last_time, block.last_time + SYM_PERIOD + 40.0 * eng_period);
        prune_branches();
      end
      // A block that ends as the symbol reset falls may or may not start; its
      // replicas are never sent, so only later blocks tell the outcomes apart.
      // After a pulse that the engine may miss, the start can also copy an
      // error hold register that the symbol reset has just cleared.
      STARTED_OR_DROPPED: begin
        bench_branch dropped [$];
        bench_branch cleared [$];
        int variants = (sym_pulse_narrow.exists(block.epoch)) ? 1 << PAIRS : 1;
        foreach (branches[i])
          dropped.push_back(branches[i].copy());
        capture_settings(block.start_min, block.start_max);
        foreach (branches[i]) begin
          for (int kept = 0; kept < variants - 1; kept++) begin
            bench_branch other = branches[i].copy();
            block_errors_t errors = block.errors;
            for (int p = 0; p < PAIRS; p++)
              if (!kept[p])
                errors[p] = 8'h00;
            other.model.process_block(block.codes, errors);
            cleared.push_back(other);
          end
          branches[i].model.process_block(block.codes, block.errors);
        end
        foreach (cleared[i])
          branches.push_back(cleared[i]);
        note_all(block.last_time, block.last_time + SYM_PERIOD + 40.0 * eng_period);
        foreach (dropped[i])
          branches.push_back(dropped[i]);
        prune_branches();
      end
      DROPPED_COUNTED: begin
        foreach (branches[i])
          branches[i].model.drop_block();
        note_all(block.last_time, block.start_max);
      end
      default: ;
    endcase
    blocks[key] = block;
  endfunction

  function automatic void run_due_blocks();
    while (pending.size() > 0 && blocks[pending[0]].start_max <= $realtime)
      run_block(pending.pop_front());
  endfunction

  // SYMBOL SIDE
  function automatic void expect_zero(int index, bit [PAIRS-1:0][13:0] value, string reason);
    for (int p = 0; p < PAIRS; p++)
      if (value[p] != 0)
        fail($sformatf("replica_%s is 0x%04h at symbol edge %0d, expected zero (%s)",
                       pair_name(p), value[p], index, reason));
  endfunction

  function automatic void check_replica(int symbol, bit [PAIRS-1:0][13:0] value);
    int number = symbol / COLUMNS;
    int column = symbol % COLUMNS;
    int key = block_key(epoch, number);
    bench_branch matching [$];
    if (!blocks.exists(key)) begin
      fail($sformatf("bench: no record of block %0d", number));
      return;
    end
    case (blocks[key].outcome)
      ZERO: expect_zero(symbol, value, $sformatf("block %0d is late", number));
      UNCHECKED: ;
      default: begin
        if (!blocks[key].decided) begin
          fail($sformatf("bench: block %0d due before it was modelled", number));
          return;
        end
        foreach (branches[i]) begin
          if (!branches[i].replicas.exists(key))
            continue;
          if (branches[i].replicas[key][0][column] == value[0] && branches[i].replicas[key][1][column] == value[1]
              && branches[i].replicas[key][2][column] == value[2] && branches[i].replicas[key][3][column] == value[3])
            matching.push_back(branches[i]);
        end
        column_checks++;
        // Report the pairs that no branch explains, else the mix of branches.
        if (matching.size() == 0) begin
          int reported = 0;
          for (int p = 0; p < PAIRS; p++) begin
            bit [13:0] want = branches[0].replicas.exists(key) ? branches[0].replicas[key][p][column] : 14'h0;
            bit explained = 0;
            foreach (branches[i])
              if (branches[i].replicas.exists(key) && branches[i].replicas[key][p][column] == value[p])
                explained = 1;
            if (!explained) begin
              fail($sformatf("replica_%s of symbol %0d (block %0d column %0d) is %0d, model %0d (%0d branches)",
                             pair_name(p), symbol, number, column, $signed(value[p]), $signed(want),
                             branches.size()));
              reported++;
            end
          end
          if (reported == 0)
            fail($sformatf("replicas of symbol %0d (block %0d column %0d) match no single model branch", symbol,
                           number, column));
        end else begin
          branches = matching;
        end
        for (int p = 0; p < PAIRS; p++) begin
          if (expected_stream[p].size() == symbol)
            expected_stream[p].push_back(int'($signed(value[p])));
          if (value[p] == 14'h1FFF || value[p] == 14'h2000)
            saturated_replicas++;
        end
        if (column == COLUMNS - 1) begin
          foreach (branches[i])
            branches[i].replicas.delete(key);
          if (matching.size() > 0)
            checked_blocks++;
        end
      end
    endcase
  endfunction

  function automatic void observe(int index);
    bit [PAIRS-1:0][13:0] value = {replica_d, replica_c, replica_b, replica_a};
    edge_replicas.push_back(value);
    if (index < 8)
      return;
    if (zero_from > epoch_start) begin
      if (index >= zero_from) begin
        expect_zero(index, value, "symbol side in reset");
        return;
      end
    end
    if (index < epoch_start + LATENCY) begin
      expect_zero(index, value, "no block due yet");
      return;
    end
    for (int p = 0; p < PAIRS; p++)
      observed[p].push_back(int'($signed(value[p])));
    check_replica(index - epoch_start - LATENCY, value);
  endfunction

  function automatic void collect(int index);
    int n;
    block_t block;
    if (!symbol_side_samples(index))
      return;
    n = index - epoch_start;
    if (n % COLUMNS != COLUMNS - 1)
      return;
    block.epoch = epoch;
    block.number = n / COLUMNS;
    block.first_time = edge_times[index - COLUMNS + 1];
    block.last_time = edge_times[index];
    block.start_min = block.last_time;
    block.start_max = block.last_time + SYM_PERIOD + 12.0 * eng_period;
    block.pop_max = block.last_time + SYM_PERIOD + 5.0 * eng_period;
    if (model_paused)
      block.start_max = block.last_time;
    block.read_time = block.last_time + real'(LATENCY - COLUMNS + 1) * SYM_PERIOD;
    for (int j = 0; j < COLUMNS; j++)
      for (int p = 0; p < PAIRS; p++)
        block.codes[p][j] = sent_codes[n - COLUMNS + 1 + j][p];
    block.errors = sent_errors[n];
    block.decided = 0;
    block.outcome = EXACT;
    block.late = 0;
    block_error_sum.push_back(0);
    for (int p = 0; p < PAIRS; p++) begin
      int error = int'($signed(sent_errors[n][p]));
      block_error_sum[block_error_sum.size() - 1] += (error < 0) ? -error : error;
    end
    blocks[block_key(epoch, block.number)] = block;
    pending.push_back(block_key(epoch, block.number));
  endfunction

  // A late block raises its late event when the symbol side starts reading it.
  function automatic void read_start(int index);
    int offset;
    int key;
    realtime arrival_max;
    if (!symbol_side_samples(index))
      return;
    offset = index - epoch_start - LATENCY;
    if (offset < 0 || offset % COLUMNS != 0)
      return;
    key = block_key(epoch, offset / COLUMNS);
    if (!blocks.exists(key) || !blocks[key].late || !eng_risen)
      return;
    arrival_max = edge_times[index] + SYM_PERIOD + 4.0 * eng_period;
    if (edge_times[index] > up_max) begin
      foreach (branches[i])
        for (int p = 0; p < PAIRS; p++)
          branches[i].model.late_event(p);
      note_all(edge_times[index], arrival_max);
    end else if (arrival_max >= up_min) begin
      note($sformatf("bench: late event of block %0d meets the engine's return", offset / COLUMNS));
      for (int p = 0; p < PAIRS; p++)
        ambiguous_late[p]++;
    end
  endfunction

  function automatic void drive(int index);
    int n;
    bit [PAIRS-1:0][2:0] codes;
    bit [PAIRS-1:0][7:0] errors;
    code_t sample [PAIRS];
    if (!symbol_side_samples(index)) begin
      for (int p = 0; p < PAIRS; p++) begin
        tx_sym[p] = 3'(stimulus.next());
        slc_err[p] = 8'(stimulus.next());
      end
      return;
    end
    n = index - epoch_start;
    for (int p = 0; p < PAIRS; p++) begin
      case (symbol_mode)
        SYMBOLS_FIXED: sample[p] = fixed_codes[p];
        SYMBOLS_UNUSED: sample[p] = (stimulus.range(1, 100) <= unused_percent) ? 3'(stimulus.range(3, 5))
                                                                              : stimulus.pam5();
        default: sample[p] = stimulus.pam5();
      endcase
      codes[p] = sample[p];
      if (sample[p] inside {3'b011, 3'b100, 3'b101})
        unused_sent++;
    end
    channel.push(sample);
    for (int p = 0; p < PAIRS; p++) begin
      int error;
      if (error_mode == ERRORS_FIXED) begin
        error = fixed_errors[p];
      end else begin
        int source = n - channel.delay;
        int replica = (source >= 0 && source < observed[p].size()) ? observed[p][source] : 0;
        error = channel.slicer_error(p, source, replica);
      end
      if (junk_errors && n % COLUMNS != COLUMNS - 1)
        error = stimulus.range(-128, 127);
      errors[p] = 8'(error);
    end
    sent_codes.push_back(codes);
    sent_errors.push_back(errors);
    tx_sym = codes;
    slc_err = errors;
  endfunction

  always @(posedge clk_sym) begin
    sym_edge++;
    edge_times.push_back($realtime);
  end

  always @(negedge clk_sym) begin
    if (sym_edge >= 0 && channel != null) begin
      observe(sym_edge);
      collect(sym_edge);
      read_start(sym_edge);
      run_due_blocks();
      drive(sym_edge + 1);
    end
  end

  // REGISTER PORT MONITOR
  // Outputs are sampled 1 ns after the clk_reg edge that launched them; the host
  // drives on the falling edge, so reg_req here is what that edge sampled.
  bit ack_before = 0;
  bit [15:0] rdata_before = 0;
  always @(posedge clk_reg) begin
    reg_edge++;
    #1.0;
    if (reg_edge > 6) begin
      bit ack = reg_ack;
      if (!ack && reg_rdata != 16'h0)
        fail($sformatf("reg_rdata is 0x%04h while reg_ack is low", reg_rdata));
      if (ack && !reg_req)
        fail("reg_ack is high after an edge that sampled reg_req low");
      if (ack && reg_edge >= reg_fall_edge + 3 && reg_edge <= reg_rise_edge + 4)
        fail("reg_ack is high while the register side is in reset");
      if (ack && !ack_before) begin
        if (reg_edge - req_edge < 2)
          fail($sformatf("reg_ack rose %0d edge(s) after the request was sampled", reg_edge - req_edge));
        if (eng_fall_time >= 0.0 && $realtime > eng_fall_time + 4.0 * REG_PERIOD
            && (!eng_risen || $realtime < up_min))
          fail("reg_ack rose while the engine was in reset or clearing its store");
      end
      if (ack && ack_before && reg_rdata != rdata_before)
        fail($sformatf("reg_rdata changed from 0x%04h to 0x%04h while reg_ack was high", rdata_before, reg_rdata));
      if (!ack && ack_before && reg_req && !(reg_edge >= reg_fall_edge + 3 && reg_edge <= reg_rise_edge + 4))
        fail("reg_ack fell while reg_req was held");
      if (ack_before && reg_req && reg_edge > reg_fall_edge && reg_edge < reg_fall_edge + 3 && !ack)
        fail("reg_ack fell before the third edge of the register reset");
      ack_before = ack;
      rdata_before = reg_rdata;
    end
  end

  // REGISTER HOST
  task automatic raise_request(input bit write, input bit [9:0] addr, input bit [15:0] data, input int log_index,
                               output realtime t_req);
    @(negedge clk_reg);
    reg_addr = addr;
    reg_we = write;
    reg_wdata = write ? data : 16'(stimulus.next());
    reg_req = 1'b1;
    req_edge = reg_edge + 1;
    t_req = $realtime;
    if (log_index >= 0)
      settings_log[log_index].landing_min = t_req;
  endtask

  task automatic await_ack(output bit [15:0] rdata, output realtime t_ack);
    int waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < READ_TIMEOUT);
    if (!reg_ack)
      fail($sformatf("no reg_ack for %s of 0x%03h within %0d cycles", reg_we ? "write" : "read", reg_addr,
                     READ_TIMEOUT));
    rdata = reg_rdata;
    t_ack = $realtime;
  endtask

  // The request always falls on a clk_reg falling edge, so that the block
  // samples it low for at least one edge.
  task automatic release_request(input int hold);
    if ($rtoi(($realtime - REG_FIRST_FALL) * 1000.0) % $rtoi(REG_PERIOD * 1000.0) != 0)
      @(negedge clk_reg);
    repeat (hold)
      @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'(stimulus.next());
    reg_addr = 10'(stimulus.next());
    reg_wdata = 16'(stimulus.next());
  endtask

  task automatic access(input bit write, input bit [9:0] addr, input bit [15:0] data, input int hold,
                        input int log_index, output bit [15:0] rdata, output realtime t_req,
                        output realtime t_ack);
    raise_request(write, addr, data, log_index, t_req);
    await_ack(rdata, t_ack);
    release_request(hold);
  endtask

  function automatic int log_setting(bit [9:0] addr, bit [15:0] data);
    setting_write_t entry;
    if (!is_setting(addr))
      return -1;
    entry.addr = addr;
    entry.data = data;
    entry.landing_min = FOREVER;
    entry.acknowledged = 0.0;
    entry.done = 0;
    entry.optional = 0;
    settings_log.push_back(entry);
    return settings_log.size() - 1;
  endfunction

  function automatic void setting_done(int index, realtime t_ack);
    settings_log[index].acknowledged = t_ack;
    settings_log[index].done = 1;
    shadow = write_regs(shadow, settings_log[index].addr, settings_log[index].data);
  endfunction

  // Status registers change with blocks and late events, so a read may return
  // any value that the register held while the access could have landed.
  function automatic void accepted_values(bit [9:0] addr, realtime t_req, realtime t_ack, ref bit [15:0] values [$]);
    foreach (branches[i]) begin
      int last = branches[i].states.size() - 1;
      for (int s = 0; s <= last; s++) begin
        reg_state_t state = branches[i].states[s];
        if (state.earliest > t_ack)
          continue;
        if (s < last && branches[i].states[s + 1].latest < t_req)
          continue;
        values.push_back(read_regs(state.regs, addr));
        for (int p = 0; p < PAIRS; p++) begin
          cx_regs_t variant;
          for (int extra = 1; extra <= ambiguous_drops; extra++) begin
            variant = state.regs;
            variant.dropped = (int'(variant.dropped) + extra > 255) ? 8'hFF : variant.dropped + 8'(extra);
            values.push_back(read_regs(variant, addr));
          end
          for (int extra = 1; extra <= ambiguous_late[p]; extra++) begin
            variant = state.regs;
            variant.late[p] = 1;
            variant.late_count[p] = (int'(variant.late_count[p]) + extra > 255) ? 8'hFF
                                                                                : variant.late_count[p] + 8'(extra);
            values.push_back(read_regs(variant, addr));
          end
        end
      end
    end
  endfunction

  // The host runs every queued access from one process, so the access and its
  // checks exist once in the compiled bench however often a run calls them.
  typedef enum int {JOB_READ, JOB_CHECK, JOB_EXPECT, JOB_WRITE} job_kind_t;

  typedef struct {
    job_kind_t kind;
    bit [9:0] addr;
    bit [15:0] data;
    int hold;
  } host_job_t;

  host_job_t jobs [$];
  int jobs_issued = 0;
  int jobs_done = 0;
  bit [15:0] job_result;

  task automatic run_job(host_job_t job);
    bit [15:0] data;
    bit [15:0] values [$];
    realtime t_req;
    realtime t_ack;
    bit known = 1;
    int index = (job.kind == JOB_WRITE) ? log_setting(job.addr, job.data) : -1;
    access(job.kind == JOB_WRITE, job.addr, job.data, job.hold, index, data, t_req, t_ack);
    job_result = data;
    case (job.kind)
      JOB_WRITE: begin
        if (data != 16'h0)
          fail($sformatf("reg_rdata is 0x%04h during the acknowledge of a write", data));
        if (index >= 0) begin
          setting_done(index, t_ack);
        end else begin
          foreach (branches[i])
            branches[i].model.write(job.addr, job.data);
          note_all(t_req, t_ack);
          if (job.addr == ADDR_DROPPED)
            ambiguous_drops = 0;
          for (int p = 0; p < PAIRS; p++)
            if (int'(job.addr) == pair_address(p, ADDR_LATE_COUNT)
                || (int'(job.addr) == pair_address(p, ADDR_STATUS) && job.data[0]))
              ambiguous_late[p] = 0;
        end
      end
      JOB_EXPECT: begin
        if (data != job.data)
          fail($sformatf("read of 0x%03h returned 0x%04h, expected 0x%04h", job.addr, data, job.data));
      end
      JOB_CHECK: begin
        foreach (unknown_addr[i])
          if (unknown_addr[i] == job.addr)
            known = 0;
        if (known && is_setting(job.addr)) begin
          if (data != read_regs(shadow, job.addr))
            fail($sformatf("read of 0x%03h returned 0x%04h, written 0x%04h", job.addr, data,
                           read_regs(shadow, job.addr)));
        end else if (known) begin
          bit found = 0;
          string list = "";
          #(2.0 * SYM_PERIOD + 12.0 * eng_period);
          accepted_values(job.addr, t_req, t_ack, values);
          foreach (values[i]) begin
            if (values[i] == data)
              found = 1;
            if (i < 8)
              list = {list, $sformatf(" 0x%04h", values[i])};
          end
          if (!found)
            fail($sformatf("read of 0x%03h returned 0x%04h, model allows%s", job.addr, data, list));
        end
      end
      default: ;
    endcase
  endtask

  initial begin
    forever begin
      wait (jobs.size() > 0);
      run_job(jobs[0]);
      void'(jobs.pop_front());
      jobs_done++;
    end
  end

  task automatic host(input job_kind_t kind, input bit [9:0] addr, input bit [15:0] data = 0, input int hold = 0);
    int ticket;
    host_job_t job;
    job.kind = kind;
    job.addr = addr;
    job.data = data;
    job.hold = hold;
    jobs.push_back(job);
    jobs_issued++;
    ticket = jobs_issued;
    wait (jobs_done >= ticket);
  endtask

  task automatic reg_read(input bit [9:0] addr, output bit [15:0] data);
    host(JOB_READ, addr);
    data = job_result;
  endtask

  task automatic check_read(input bit [9:0] addr, input int hold = 0);
    host(JOB_CHECK, addr, 0, hold);
  endtask

  task automatic expect_read(input bit [9:0] addr, input bit [15:0] want);
    host(JOB_EXPECT, addr, want);
  endtask

  task automatic reg_write(input bit [9:0] addr, input bit [15:0] data, input int hold = 0);
    host(JOB_WRITE, addr, data, hold);
  endtask

  task automatic write_ctrl(input int pair, input int mu_echo, input int mu_next, input bit freeze = 0);
    host(JOB_WRITE, 10'(pair_address(pair, ADDR_CTRL)), 16'((int'(freeze) << 8) | (mu_next << 4) | mu_echo));
  endtask

  task automatic check_status_all();
    bit [9:0] addresses [$] = '{ADDR_DROPPED, ADDR_BUSY_CYCLES, ADDR_ERR_DELAY};
    for (int p = 0; p < PAIRS; p++)
      for (int offset = 0; offset < 4; offset++)
        addresses.push_back(10'(pair_address(p, ADDR_CTRL) + offset));
    foreach (addresses[i])
      host(JOB_CHECK, addresses[i]);
  endtask

  // TIMING HELPERS
  task automatic wait_blocks(input int count);
    repeat (count * COLUMNS)
      @(negedge clk_sym);
  endtask

  // Returns on the falling clk_sym edge after the edge at block position `position`.
  task automatic wait_position(input int position);
    do
      @(negedge clk_sym);
    while (sym_edge < epoch_start || (sym_edge - epoch_start) % COLUMNS != position);
  endtask

  // RESETS
  // Every pin is held low long enough for its whole synchronizer to fill, so
  // the start does not depend on the initial state of the reset flops.
  // Assertions stay off until the engine reset has acted. The engine enters
  // reset 22 of its own edges after the pin falls, and until then its flops,
  // the internal reset among them, hold their power-up values.
  task automatic power_up();
    $assertoff;
    repeat (40)
      @(negedge clk_eng);
    $asserton;
    rst_eng_n = 1'b1;
    up_min = $realtime + 39.0 * eng_period;
    up_max = $realtime + 40.0 * eng_period;
    engine_resets.push_back('{0.0, up_max});
    repeat (3)
      @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_rise_edge = reg_edge;
    repeat (6)
      @(negedge clk_reg);
  endtask

  task automatic start_traffic();
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
    epoch_start = sym_edge + 7;
  endtask

  // A hold of 0 gives a pulse of 1 ns around a clk_sym edge, which the engine
  // may miss; it then sees the reset only through the symbol side's up flag.
  task automatic symbol_reset(input int hold_periods, input int position, input bit access_after = 1);
    int rise_edge;
    wait_position(position);
    zero_from = sym_edge + 6;
    if (hold_periods == 0)
      #(SYM_PERIOD / 2.0 - 0.5);
    rst_sym_n = 1'b0;
    sym_fall_time[epoch] = $realtime;
    sym_blocked_max[epoch] = $realtime + ((hold_periods == 0) ? 3.0 * SYM_PERIOD + 3.0 * eng_period
                                                               : 2.0 * eng_period);
    if (hold_periods == 0)
      sym_pulse_narrow[epoch] = 1;
    $display("symbol reset at %0.1f ns (block position %0.1f), held %0d periods", $realtime,
             grid_position($realtime), hold_periods);
    if (hold_periods == 0)
      #(1.0);
    repeat (hold_periods)
      @(negedge clk_sym);
    rst_sym_n = 1'b1;
    rise_edge = sym_edge;

    // A pulse shorter than the reset delay lands after the rise, so the old
    // epoch is still sent until the domain enters reset.
    while (sym_edge < zero_from)
      @(negedge clk_sym);
    epoch++;
    epoch_start = rise_edge + 7;
    sent_codes.delete();
    sent_errors.delete();
    for (int p = 0; p < PAIRS; p++) begin
      observed[p].delete();
      expected_stream[p].delete();
    end
    channel.restart();
    if (access_after) begin
      check_read(ADDR_DROPPED);
      check_read(10'(pair_address(0, ADDR_LATE_COUNT)));
    end
  endtask

  // The fall comes about 5 periods after a read start, so the block being read is
  // sent whole and the next one is late. The rise is placed so that the engine
  // is up between the arrival of one late event and the next block boundary.
  task automatic engine_reset(input realtime hold_ns, input bit align = 1);
    if (align)
      wait_position(8);
    @(negedge clk_eng);
    rst_eng_n = 1'b0;
    eng_fall_time = $realtime;
    eng_risen = 0;
    engine_resets.push_back('{$realtime, FOREVER});
    $display("engine reset at %0.1f ns (block position %0.1f)", $realtime, grid_position($realtime));
    foreach (blocks[key]) begin
      if (blocks[key].decided && blocks[key].outcome == EXACT && blocks[key].read_time > $realtime - SYM_PERIOD) begin
        if (blocks[key].read_time > eng_fall_time + 4.0 * SYM_PERIOD) begin
          blocks[key].outcome = ZERO;
          blocks[key].late = 1;
        end else begin
          note($sformatf("bench: block %0d is read as the engine reset falls", blocks[key].number));
          blocks[key].outcome = UNCHECKED;
        end
      end
    end
    fork
      begin
        #(21.5 * eng_period);
        foreach (branches[i]) begin
          branches[i].model.reset_engine();
          while (branches[i].applied < settings_log.size() && settings_log[branches[i].applied].done
                 && settings_log[branches[i].applied].acknowledged < $realtime)
            branches[i].applied++;
        end
        shadow = reset_regs();
        for (int p = 0; p < PAIRS; p++)
          ambiguous_late[p] = 0;
        ambiguous_drops = 0;
        note_all($realtime, $realtime);
      end
    join_none
    #(hold_ns);
    do
      @(negedge clk_eng);
    while (grid_position($realtime + 39.5 * eng_period) < 9.6 || grid_position($realtime + 39.5 * eng_period) > 11.2);
    rst_eng_n = 1'b1;
    up_min = $realtime + 39.0 * eng_period;
    up_max = $realtime + 40.0 * eng_period;
    engine_resets[$].up = up_max;
    foreach (settings_log[i])
      if (!settings_log[i].done && settings_log[i].landing_min < up_min)
        settings_log[i].landing_min = up_min;
    eng_risen = 1;
    $display("engine reset released at %0.1f ns, up expected at block position %0.1f to %0.1f", $realtime,
             grid_position(up_min), grid_position(up_max));
  endtask

  task automatic register_reset(input int hold_cycles);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_fall_edge = reg_edge;
    reg_rise_edge = FOREVER;
    repeat (hold_cycles)
      @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_rise_edge = reg_edge;
  endtask

  // SET-UP
  task automatic configure(input int mu_echo, input int mu_next, input int err_delay = 7);
    for (int p = 0; p < PAIRS; p++)
      write_ctrl(p, mu_echo, mu_next);
    reg_write(ADDR_ERR_DELAY, 16'(err_delay));
  endtask

  task automatic start(input int seed, input int err_delay = 7);
    int offset = 0;
    void'($value$plusargs("seed=%d", offset));
    stimulus = new(seed + 100 * offset);
    channel = new(seed + 100 * offset + 17, L_MIN + err_delay);
    note_all(0.0, 0.0);
    power_up();
    #(40.0 * eng_period);
  endtask

  // FIGURES
  function automatic int measured_latency();
    int best = -1;
    for (int latency = LATENCY - 8; latency <= LATENCY + 8; latency++) begin
      int hits = 0;
      int compared = 0;
      for (int i = 0; i < expected_stream[0].size(); i++) begin
        int index = epoch_start + i + latency;
        if (index >= edge_replicas.size())
          break;
        for (int p = 0; p < PAIRS; p++) begin
          compared++;
          if (int'($signed(edge_replicas[index][p])) == expected_stream[p][i])
            hits++;
        end
      end
      if (compared > 1000 && hits == compared)
        best = latency;
    end
    return best;
  endfunction

  function automatic real mean_block_error(int first, int count);
    real sum = 0.0;
    for (int b = first; b < first + count; b++)
      sum += real'(block_error_sum[b]);
    return sum / real'(count * PAIRS);
  endfunction

  // WRITEBACK COUNT
  // The row that port A of a partition's macros reads on engine edge e is due at port B on edge
  // e + 5. A block that starts with FREEZE set owes no rows, and one that meets an engine reset may
  // lose its rows. In an engine reset and while the engine clears its store, port B writes rows
  // that no read explains.
  localparam int WRITE_DELAY = 5;                // edges from a row's read to its write
  localparam int ROW_OWED = 0;
  localparam int ROW_OPTIONAL = 1;               // FREEZE or an engine reset not known for the block
  localparam int ROW_FROZEN = 2;

  typedef struct {
    int due;
    int rows;
    int deferred;
    int dropped;
    int optional;
    int frozen;
    int partial_writes;
    int partial_reads;
    int stray;
    int other_accesses;
    int off_edge;
    bit complete;
  } writeback_count_t;

  function automatic realtime engine_edge_time(int edge_number);
    if (edge_number < 1)
      return 0.0;
    if (edge_number > engine_edge_times.size())
      return engine_edge_times[$] + real'(edge_number - engine_edge_times.size()) * eng_period;
    return engine_edge_times[edge_number - 1];
  endfunction

  function automatic bit in_engine_reset(int edge_number);
    realtime t = engine_edge_time(edge_number);
    foreach (engine_resets[i])
      if (t >= engine_resets[i].fall && t <= engine_resets[i].up + 2.0 * eng_period)
        return 1;
    return 0;
  endfunction

  // FREEZE of a pair as a block that starts at start_time takes it: 0 or 1, or 2 where a write
  // may or may not have landed by then. An engine reset returns it to 0 and erases earlier writes.
  function automatic int freeze_at(int pair, realtime start_time);
    realtime margin = 2.0 * eng_period;
    realtime cleared = -1.0;
    bit [1:0] possible = 2'b01;
    foreach (engine_resets[i])
      if (engine_resets[i].fall < start_time)
        cleared = engine_resets[i].fall;
    foreach (settings_log[i]) begin
      setting_write_t entry = settings_log[i];
      if (int'(entry.addr) != pair_address(pair, ADDR_CTRL) || entry.landing_min > start_time + margin)
        continue;
      if (entry.done && entry.acknowledged < cleared)
        continue;
      if (entry.done && !entry.optional && entry.landing_min >= cleared && entry.acknowledged < start_time - margin)
        possible = 2'b00;
      possible[entry.data[8]] = 1'b1;
    end
    return (possible == 2'b01) ? 0 : (possible == 2'b10) ? 1 : 2;
  endfunction

  function automatic int row_kind(int pair, int start_edge, int due_edge);
    realtime start_time = engine_edge_time(start_edge);
    realtime due_time = engine_edge_time(due_edge);
    int freeze;
    foreach (engine_resets[i])
      if (due_time >= engine_resets[i].fall && start_time <= engine_resets[i].up + 2.0 * eng_period)
        return ROW_OPTIONAL;
    freeze = freeze_at(pair, start_time);
    return (freeze == 0) ? ROW_OWED : (freeze == 1) ? ROW_FROZEN : ROW_OPTIONAL;
  endfunction

  // Partition of a macro, from the letter after "u_pair_" in its instance path.
  function automatic int path_pair(string path);
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_pair_") begin
        int pair = int'(path[i + 7]) - int'("a");
        if (pair >= 0 && pair < PAIRS)
          return pair;
      end
    return -1;
  endfunction

  // Rows of the blocks that start from open_edge to close_edge are counted. The rows of other
  // blocks are still matched, so that their writes are not taken as stray.
  function automatic writeback_count_t count_writeback(int open_edge, int close_edge);
    writeback_count_t total = '{default: 0};
    int macros [PAIRS][$];

    foreach (cx_sram_monitor_pkg::paths[i]) begin
      int p = path_pair(cx_sram_monitor_pkg::paths[i]);
      if (p < 0)
        fail($sformatf("writeback: macro %s is in no partition", cx_sram_monitor_pkg::paths[i]));
      else
        macros[p].push_back(i);
      total.other_accesses += cx_sram_monitor_pkg::other_accesses[i];
    end
    total.complete = 1;
    for (int p = 0; p < PAIRS; p++)
      if (macros[p].size() != cx_pkg::MACROS) begin
        fail($sformatf("writeback: %0d macro models report for pair %s", macros[p].size(), pair_name(p)));
        total.complete = 0;
      end
    if (!total.complete)
      return total;

    for (int p = 0; p < PAIRS; p++) begin
      bit [cx_pkg::MACROS-1:0] enables [2][int];  // port A reads, port B writes, by edge
      int rows [2][int];                         // row of each edge, -1 where the macros differ
      int due_row [int];
      int due_kind [int];
      bit due_counted [int];
      bit edges [int];
      int outstanding [ROWS];                    // -1 none, 0 not counted, 1 counted

      // accesses by engine edge
      foreach (macros[p][k]) begin
        cx_sram_monitor_pkg::access_t accesses [2][$];
        if (cx_sram_monitor_pkg::reads.exists(macros[p][k]))
          accesses[0] = cx_sram_monitor_pkg::reads[macros[p][k]];
        if (cx_sram_monitor_pkg::writes.exists(macros[p][k]))
          accesses[1] = cx_sram_monitor_pkg::writes[macros[p][k]];
        for (int port = 0; port < 2; port++)
          foreach (accesses[port][i]) begin
            int e;
            int row = int'(accesses[port][i].address);
            if (!engine_edge.exists(accesses[port][i].time_ps)) begin
              total.off_edge++;
              continue;
            end
            e = engine_edge[accesses[port][i].time_ps];
            if (!enables[port].exists(e)) begin
              enables[port][e] = '0;
              rows[port][e] = row;
            end else if (rows[port][e] != row) begin
              rows[port][e] = -1;
            end
            enables[port][e][k] = 1'b1;
          end
      end

      // schedule
      foreach (enables[0][e]) begin
        int r = rows[0][e];
        int start_edge = e - r - 1;
        int due_edge = e + WRITE_DELAY;
        if (enables[0][e] != '1 || r < 0 || r >= ROWS) begin
          if (!in_engine_reset(e))
            total.partial_reads++;
          continue;
        end
        if (due_edge < open_edge)
          continue;
        due_row[due_edge] = r;
        due_kind[due_edge] = row_kind(p, start_edge, due_edge);
        due_counted[due_edge] = start_edge >= open_edge && start_edge <= close_edge;
        edges[due_edge] = 1'b1;
      end
      foreach (enables[1][e])
        if (e >= open_edge)
          edges[e] = 1'b1;

      // writes against the schedule
      foreach (outstanding[r])
        outstanding[r] = -1;
      foreach (edges[e]) begin
        bit any = enables[1].exists(e);
        bit written = any && &enables[1][e] && rows[1][e] >= 0 && rows[1][e] < ROWS;
        bit excused = in_engine_reset(e);
        bit on_time = 0;
        if (any && !written && !excused)
          total.partial_writes++;
        if (due_row.exists(e)) begin
          int r = due_row[e];
          bit owed = due_kind[e] == ROW_OWED && due_counted[e];
          if (outstanding[r] == 1)
            total.dropped++;
          outstanding[r] = -1;
          if (due_kind[e] == ROW_FROZEN) begin
            total.frozen += int'(due_counted[e]);
          end else begin
            on_time = written && rows[1][e] == r;
            total.due += int'(owed);
            total.rows += int'(owed && on_time);
            total.optional += int'(due_kind[e] == ROW_OPTIONAL && due_counted[e]);
            if (!on_time)
              outstanding[r] = int'(owed);
          end
        end
        if (written && !on_time) begin
          int r = rows[1][e];
          if (outstanding[r] >= 0) begin
            total.deferred += int'(outstanding[r] == 1);
            outstanding[r] = -1;
          end else if (!excused) begin
            total.stray++;
          end
        end
      end
      foreach (outstanding[r])
        total.dropped += int'(outstanding[r] == 1);
    end
    return total;
  endfunction

  // Blocks of the last 40 engine cycles are not counted, so that a row deferred by up to 19 cycles
  // still shows as deferred and not as dropped.
  function automatic void report_writeback(int open_edge, bit figures);
    int close_edge = eng_cycle - 40;
    writeback_count_t total = count_writeback(open_edge, close_edge);
    if (!total.complete)
      return;
    $display("writeback from engine edge %0d, blocks started up to edge %0d: %0d rows due, %0d on time, %0d deferred,",
             open_edge, close_edge, total.due, total.rows, total.deferred);
    $display("  %0d dropped, %0d not decided, %0d frozen, %0d partial writes, %0d partial reads, %0d stray writes",
             total.dropped, total.optional, total.frozen, total.partial_writes, total.partial_reads, total.stray);
    if (figures) begin
      $display("FIGURE writeback_rows_due %0d", total.due);
      $display("FIGURE writeback_rows %0d", total.rows);
      $display("FIGURE writeback_deferred %0d", total.deferred);
      $display("FIGURE writeback_dropped %0d", total.dropped);
    end
    if (total.rows != total.due || total.deferred != 0 || total.dropped != 0)
      fail($sformatf("writeback: %0d of %0d rows on time, %0d deferred, %0d dropped", total.rows, total.due,
                     total.deferred, total.dropped));
    if (total.partial_writes != 0 || total.partial_reads != 0 || total.stray != 0)
      fail($sformatf("writeback: %0d partial writes, %0d partial reads, %0d stray writes", total.partial_writes,
                     total.partial_reads, total.stray));
    if (total.other_accesses != 0 || total.off_edge != 0)
      fail($sformatf("writeback: %0d writes at port A or reads at port B, %0d accesses off the engine edges",
                     total.other_accesses, total.off_edge));
  endfunction

  // RUNS
  task automatic run_workload();
    int blocks_wanted = 1040;
    int err_delay = 7;
    int latency;
    bit [15:0] busy;
    bit [15:0] magnitude;
    real error_first;
    real error_last;
    real err_mag_first = 0.0;
    real err_mag_last = 0.0;
    realtime sustained_start;
    int writeback_open;
    void'($value$plusargs("blocks=%d", blocks_wanted));
    void'($value$plusargs("err_delay=%d", err_delay));
    start(1, err_delay);
    configure(5, 4, err_delay);
    start_traffic();
    sustained_start = $realtime;
    writeback_open = eng_cycle;
    wait_blocks(40);
    for (int p = 0; p < PAIRS; p++) begin
      reg_read(10'(pair_address(p, ADDR_ERR_MAG)), magnitude);
      err_mag_first += real'(magnitude) / real'(PAIRS);
    end

    // step sizes fall twice as the canceller converges
    for (int stage = 0; stage < 4; stage++) begin
      wait_blocks(blocks_wanted / 4 - 24);
      check_read(10'(pair_address(stage, ADDR_ERR_MAG)));
      if (stage < 2)
        for (int p = 0; p < PAIRS; p++)
          write_ctrl(p, 3 - 2 * stage, 2 - 2 * stage);
      check_read(ADDR_BUSY_CYCLES);
    end
    wait_blocks(40);
    for (int p = 0; p < PAIRS; p++) begin
      reg_read(10'(pair_address(p, ADDR_ERR_MAG)), magnitude);
      err_mag_last += real'(magnitude) / real'(PAIRS);
    end
    check_status_all();
    reg_read(ADDR_BUSY_CYCLES, busy);

    latency = measured_latency();
    error_first = mean_block_error(4, 64);
    error_last = mean_block_error(block_error_sum.size() - 64, 64);
    $display("mean |err| at the block ends: %0.2f in blocks 4 to 67, %0.2f in the last 64", error_first, error_last);
    $display("ERR_MAG, mean of the pairs: %0.1f after 40 blocks, %0.1f at the end", err_mag_first, err_mag_last);
    if (error_last * 3.0 > error_first || err_mag_last * 2.0 > err_mag_first)
      fail("closed loop did not converge");
    if (latency != LATENCY)
      fail($sformatf("replica latency measured as %0d periods", latency));
    if (checked_blocks < 1024)
      fail($sformatf("only %0d blocks checked", checked_blocks));
    $display("FIGURE replica_latency %0d", latency);
    $display("FIGURE busy_cycles %0d", busy);
    $display("FIGURE sustained_blocks %0d", checked_blocks);
    $display("FIGURE sustained_start_ns %0.0f", sustained_start);
    $display("FIGURE sustained_end_ns %0.0f", $realtime);
    $display("FIGURE err_mag_start %0.1f", err_mag_first);
    $display("FIGURE err_mag_end %0.1f", err_mag_last);

    report_writeback(writeback_open, 1);
  endtask

  // Block starts 16 engine cycles apart: the engine clock is set so that a
  // block of 16 symbol periods spans 16.0x engine cycles.
  task automatic run_back_to_back();
    int blocks_wanted = 240;
    int first_cycle;
    int first_block;
    real cycles_per_block;
    void'($value$plusargs("blocks=%d", blocks_wanted));
    start(2, 0);
    configure(5, 4, 0);
    start_traffic();
    wait_blocks(6);
    first_cycle = eng_cycle;
    first_block = checked_blocks;
    wait_blocks(blocks_wanted);
    cycles_per_block = real'(eng_cycle - first_cycle) / real'(blocks_wanted);
    check_status_all();
    $display("engine cycles per block available: %0.3f, blocks checked: %0d", cycles_per_block,
             checked_blocks - first_block);
    if (cycles_per_block >= 17.0)
      fail($sformatf("engine clock too slow for this run: %0.3f cycles per block", cycles_per_block));
    $display("FIGURE block_cycles %0d", $rtoi(cycles_per_block));
  endtask

  task automatic run_reset_symbol();
    real nominal = eng_period;
    start(3);
    configure(5, 4);
    start_traffic();
    wait_blocks(30);
    symbol_reset(40, 10);
    wait_blocks(40);
    check_status_all();

    // pulse shorter than the reset delay
    symbol_reset(1, 6);
    wait_blocks(12);
    check_status_all();

    // A 1 ns pulse as a block starts, at the slowest engine clock, leaves that
    // block in flight until after the engine sees the symbol side up again.
    // Its replicas must not be written, or block 0 is read as late.
    @(negedge clk_eng);
    eng_period = 7.99;
    wait_blocks(4);
    symbol_reset(0, 15);
    wait_blocks(12);
    check_status_all();
    @(negedge clk_eng);
    eng_period = nominal;

    symbol_reset(70, 10, 0);
    wait_blocks(12);
    check_status_all();
    symbol_reset(50, 15);
    wait_blocks(40);
    check_status_all();
  endtask

  task automatic run_reset_engine();
    bit [15:0] data;
    start(4, 15);
    configure(3, 5, 15);
    start_traffic();
    wait_blocks(30);
    check_status_all();
    engine_reset(300.0);
    configure(3, 5, 15);
    wait_blocks(50);
    check_status_all();
    expect_read(ADDR_DROPPED, 16'h0001);
    for (int p = 0; p < PAIRS; p++) begin
      expect_read(10'(pair_address(p, ADDR_STATUS)), 16'h0001);
      expect_read(10'(pair_address(p, ADDR_LATE_COUNT)), 16'h0003);
    end

    // saturating blocks up to the reset
    symbol_mode = SYMBOLS_FIXED;
    error_mode = ERRORS_FIXED;
    fixed_codes = '{3'b010, 3'b110, 3'b110, 3'b010};
    fixed_errors = '{90, -70, 110, -50};
    configure(7, 7, 15);
    wait_blocks(140);
    check_status_all();
    for (int p = 0; p < PAIRS; p++) begin
      reg_read(10'(pair_address(p, ADDR_STATUS)), data);
      if (!data[1])
        fail($sformatf("STATUS_%s is 0x%04h before the engine reset, no coefficient saturated", pair_name(p), data));
    end

    // The reset lands while a block is in the pipeline. ERR_DELAY is written
    // to its maximum while the engine is in reset, so the first block after it
    // updates from the oldest history, which must be all zero by then.
    fork
      engine_reset(300.0);
      begin
        wait (rst_eng_n == 1'b0);
        #(24.0 * eng_period);
        reg_write(ADDR_ERR_DELAY, 16'd15);
      end
    join
    symbol_mode = SYMBOLS_PAM5;
    configure(6, 7, 15);
    wait_blocks(8);
    check_status_all();
    for (int p = 0; p < PAIRS; p++) begin
      reg_read(10'(pair_address(p, ADDR_STATUS)), data);
      if (data[1])
        fail($sformatf("STATUS_%s is 0x%04h after the engine reset, COEF_SAT kept", pair_name(p), data));
    end
    error_mode = ERRORS_CLOSED;
    wait_blocks(30);
    check_status_all();

    engine_reset(900.0);
    reg_read(ADDR_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID read as 0x%04h after the engine reset", data));
    configure(4, 4, 15);
    wait_blocks(20);
    check_status_all();
  endtask

  task automatic run_reset_register();
    int index;
    bit [15:0] data;
    realtime t_req;
    realtime t_ack;
    int rise_edge;
    int waited;
    start(5);
    configure(5, 4);
    start_traffic();
    wait_blocks(10);

    // acknowledged read held across a register reset
    raise_request(0, ADDR_ID, 0, -1, t_req);
    await_ack(data, t_ack);
    repeat (2)
      @(negedge clk_reg);
    register_reset(5);
    rise_edge = reg_edge;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < READ_TIMEOUT);
    if (!reg_ack || reg_rdata != ID_VALUE)
      fail($sformatf("request held across the register reset: ack %0b, data 0x%04h", reg_ack, reg_rdata));
    if (reg_edge - rise_edge != 7)
      fail($sformatf("request held across the register reset acknowledged on edge %0d after the rise, not 7",
                     reg_edge - rise_edge));
    release_request(0);

    // write cut by a register reset: it may or may not take effect
    index = log_setting(10'(pair_address(1, ADDR_CTRL)), 16'h0023);
    settings_log[index].optional = 1;
    raise_request(1, 10'(pair_address(1, ADDR_CTRL)), 16'h0023, index, t_req);
    register_reset(4);
    release_request(0);
    settings_log[index].acknowledged = $realtime;
    settings_log[index].done = 1;
    repeat (6)
      @(negedge clk_reg);
    reg_read(10'(pair_address(1, ADDR_CTRL)), data);
    if (data != 16'h0045 && data != 16'h0023)
      fail($sformatf("CTRL_B read as 0x%04h after a write cut by the register reset", data));
    shadow.ctrl[1] = data;
    write_ctrl(1, 5, 4);

    // access in the first cycle after the reset
    wait_blocks(3);
    register_reset(7);
    rise_edge = reg_edge;
    index = log_setting(10'(pair_address(2, ADDR_CTRL)), 16'h0023);
    raise_request(1, 10'(pair_address(2, ADDR_CTRL)), 16'h0023, index, t_req);
    await_ack(data, t_ack);
    setting_done(index, t_ack);
    if (reg_edge - rise_edge != 7)
      fail($sformatf("request raised after the register reset acknowledged on edge %0d after the rise, not 7",
                     reg_edge - rise_edge));
    release_request(0);
    check_read(10'(pair_address(2, ADDR_CTRL)));
    wait_blocks(20);
    check_status_all();
  endtask

  task automatic run_register_writes();
    int writes = 100;
    void'($value$plusargs("writes=%d", writes));
    start(6);
    configure(5, 4);
    start_traffic();
    wait_blocks(12);
    for (int w = 0; w < writes; w++) begin
      int choice = stimulus.range(0, 9);
      if (choice < 7) begin
        int pair = stimulus.range(0, PAIRS - 1);
        write_ctrl(pair, stimulus.range(1, 6), stimulus.range(0, 5), stimulus.range(0, 4) == 0);
      end else begin
        reg_write(ADDR_ERR_DELAY, 16'(stimulus.range(0, 15)));
      end
      if (stimulus.range(0, 3) == 0)
        check_read(choice < 7 ? 10'(pair_address(stimulus.range(0, PAIRS - 1), ADDR_CTRL)) : ADDR_ERR_DELAY);
      repeat (stimulus.range(0, 40))
        @(negedge clk_sym);
    end
    wait_blocks(10);
    check_status_all();
    $display("register writes: %0d settings writes, %0d model branches open at the end", settings_log.size(),
             branches.size());
  endtask

  task automatic run_unused_codes();
    start(7, 15);
    symbol_mode = SYMBOLS_UNUSED;
    junk_errors = 1;
    configure(5, 4, 15);
    start_traffic();
    wait_blocks(60);
    check_status_all();
    unused_percent = 100;
    wait_blocks(20);
    unused_percent = 30;
    wait_blocks(60);
    check_status_all();
  endtask

  // Fixed symbols and error signs drive the coefficients to both limits at the
  // top step size; pairs a and b saturate positive, c and d negative.
  task automatic run_saturation();
    start(8);
    symbol_mode = SYMBOLS_FIXED;
    error_mode = ERRORS_FIXED;
    fixed_codes = '{3'b010, 3'b110, 3'b010, 3'b110};
    fixed_errors = '{127, 127, -128, -128};
    configure(7, 7);
    start_traffic();
    wait_blocks(40);
    check_status_all();
    wait_blocks(110);
    check_status_all();

    // status clear once no update moves
    fixed_errors = '{0, 0, 0, 0};
    wait_blocks(6);
    for (int p = 0; p < PAIRS; p++) begin
      reg_write(10'(pair_address(p, ADDR_STATUS)), 16'h0000);
      check_read(10'(pair_address(p, ADDR_STATUS)));
      reg_write(10'(pair_address(p, ADDR_STATUS)), 16'h0001);
      check_read(10'(pair_address(p, ADDR_STATUS)));
      reg_write(10'(pair_address(p, ADDR_STATUS)), 16'hFFFE);
      check_read(10'(pair_address(p, ADDR_STATUS)));
    end

    // freeze on a and c with random symbols
    symbol_mode = SYMBOLS_PAM5;
    for (int p = 0; p < PAIRS; p++)
      fixed_errors[p] = (p % 2 == 0) ? 90 : -100;
    write_ctrl(0, 7, 7, 1);
    write_ctrl(2, 7, 7, 1);
    wait_blocks(30);
    check_status_all();
    write_ctrl(0, 6, 3, 0);
    error_mode = ERRORS_CLOSED;
    wait_blocks(30);
    check_status_all();
  endtask

  // Clock too slow: late blocks, drops and both saturating counters. Errors
  // are zero from before the slow phase, so no coefficient moves and the model
  // is resynchronized on the symbol history afterwards.
  task automatic run_late();
    real slow_period = 9.0;
    int slow_blocks = 330;
    real nominal = eng_period;
    void'($value$plusargs("slow_ns=%f", slow_period));
    void'($value$plusargs("slow_blocks=%d", slow_blocks));
    start(9);
    configure(5, 4);
    start_traffic();
    wait_blocks(40);
    error_mode = ERRORS_FIXED;
    fixed_errors = '{0, 0, 0, 0};
    wait_blocks(6);
    check_status_all();

    wait_position(0);
    model_paused = 1;
    unknown_addr = '{ADDR_DROPPED, ADDR_BUSY_CYCLES};
    for (int p = 0; p < PAIRS; p++) begin
      unknown_addr.push_back(10'(pair_address(p, ADDR_STATUS)));
      unknown_addr.push_back(10'(pair_address(p, ADDR_LATE_COUNT)));
      unknown_addr.push_back(10'(pair_address(p, ADDR_ERR_MAG)));
    end
    @(negedge clk_eng);
    eng_period = slow_period;
    $display("engine clock slowed to %0.3f ns at %0.1f ns", slow_period, $realtime);
    wait_blocks(slow_blocks);

    // At 32 symbol periods the engine frees one FIFO place per cycle, always at
    // the same block position, so it receives a long run of words of one block
    // parity with no block end.
    @(negedge clk_eng);
    eng_period = 32.0 * SYM_PERIOD;
    $display("engine clock slowed to %0.3f ns at %0.1f ns", eng_period, $realtime);
    wait_blocks(96);
    @(negedge clk_eng);
    eng_period = slow_period;
    expect_read(ADDR_DROPPED, 16'h00FF);
    for (int p = 0; p < PAIRS; p++) begin
      expect_read(10'(pair_address(p, ADDR_LATE_COUNT)), 16'h00FF);
      expect_read(10'(pair_address(p, ADDR_STATUS)), 16'h0001);
    end

    @(negedge clk_eng);
    eng_period = nominal;
    $display("engine clock back to %0.3f ns at %0.1f ns", nominal, $realtime);
    wait_blocks(24);
    reg_write(ADDR_DROPPED, 16'h1234);
    for (int p = 0; p < PAIRS; p++) begin
      reg_write(10'(pair_address(p, ADDR_STATUS)), 16'h0002);
      expect_read(10'(pair_address(p, ADDR_STATUS)), 16'h0001);
      reg_write(10'(pair_address(p, ADDR_STATUS)), 16'h0001);
      reg_write(10'(pair_address(p, ADDR_LATE_COUNT)), 16'h0000);
    end
    expect_read(ADDR_DROPPED, 16'h0000);
    wait_position(0);
    foreach (branches[i]) begin
      cx_model model = branches[i].model;
      model.regs.dropped = 0;
      model.regs.late = '0;
      model.regs.late_count = '0;
      model.regs.coef_sat = '0;
      model.regs.busy_cycles = 5'(ROWS);
    end
    note_all($realtime, $realtime);
    resync_time = $realtime;
    model_paused = 0;
    unknown_addr = '{};
    for (int p = 0; p < PAIRS; p++)
      unknown_addr.push_back(10'(pair_address(p, ADDR_ERR_MAG)));
    wait_blocks(30);
    check_status_all();
    error_mode = ERRORS_CLOSED;
    wait_blocks(20);
    check_status_all();
  endtask

  task automatic run_register_map();
    bit [9:0] unmapped [] = '{10'h004, 10'h005, 10'h00F, 10'h014, 10'h01F, 10'h024, 10'h02F, 10'h034,
                               10'h044, 10'h04F, 10'h050, 10'h053, 10'h080, 10'h0FF, 10'h100, 10'h101,
                               10'h110, 10'h113, 10'h200, 10'h210, 10'h240, 10'h243, 10'h3F0, 10'h3FF};
    bit [9:0] mapped [$];
    start(10);

    // reset values
    mapped = '{ADDR_ID, ADDR_ERR_DELAY, ADDR_BUSY_CYCLES, ADDR_DROPPED};
    for (int p = 0; p < PAIRS; p++)
      for (int offset = 0; offset < 4; offset++)
        mapped.push_back(10'(pair_address(p, ADDR_CTRL) + offset));
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_ERR_DELAY, 16'h0007);
    for (int p = 0; p < PAIRS; p++)
      expect_read(10'(pair_address(p, ADDR_CTRL)), CTRL_RESET);
    foreach (mapped[i])
      check_read(mapped[i]);
    foreach (unmapped[i])
      expect_read(unmapped[i], 16'h0000);

    // writes of all ones, then of zero
    foreach (unmapped[i])
      reg_write(unmapped[i], 16'hFFFF);
    foreach (mapped[i])
      reg_write(mapped[i], 16'hFFFF);
    foreach (mapped[i])
      check_read(mapped[i]);
    expect_read(10'(pair_address(3, ADDR_CTRL)), 16'h0177);
    expect_read(ADDR_ERR_DELAY, 16'h000F);
    foreach (unmapped[i])
      expect_read(unmapped[i], 16'h0000);
    foreach (mapped[i])
      reg_write(mapped[i], 16'h0000);
    foreach (mapped[i])
      check_read(mapped[i]);

    // single fields
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      reg_write(10'(pair_address(bit_index % PAIRS, ADDR_CTRL)), 16'(1 << bit_index));
      check_read(10'(pair_address(bit_index % PAIRS, ADDR_CTRL)));
      reg_write(ADDR_ERR_DELAY, 16'(1 << bit_index));
      check_read(ADDR_ERR_DELAY);
    end
    reg_write(10'h210, 16'h0155);
    expect_read(10'h010, 16'h0000);

    // live registers during traffic
    configure(5, 4);
    start_traffic();
    wait_blocks(20);
    check_status_all();
    for (int p = 0; p < PAIRS; p++) begin
      reg_write(10'(pair_address(p, ADDR_ERR_MAG)), 16'hFFFF);
      check_read(10'(pair_address(p, ADDR_ERR_MAG)));
    end
    reg_write(ADDR_BUSY_CYCLES, 16'h0000);
    check_read(ADDR_BUSY_CYCLES);
    reg_write(ADDR_ID, 16'h0000);
    expect_read(ADDR_ID, ID_VALUE);
    foreach (unmapped[i])
      expect_read(unmapped[i], 16'h0000);
    wait_blocks(4);
    check_status_all();

    // in test mode the pins reset their domains directly
    wait_position(6);
    test_mode = 1'b1;
    rst_sym_n = 1'b0;
    rst_reg_n = 1'b0;
    zero_from = sym_edge + 1;
    reg_fall_edge = reg_edge - 2;
    reg_rise_edge = FOREVER;
    repeat (3)
      @(negedge clk_reg);
  endtask

  task automatic run_handshake();
    bit [15:0] data;
    realtime t_req;
    realtime t_ack;
    int index;
    start(11);
    configure(5, 4);
    start_traffic();
    wait_blocks(8);

    // back-to-back accesses, each raised one edge after the last was released
    for (int i = 0; i < 6; i++) begin
      write_ctrl(i % PAIRS, i, 7 - i);
      check_read(ADDR_ID);
      check_read(10'(pair_address(i % PAIRS, ADDR_CTRL)));
      check_read(ADDR_ERR_DELAY);
    end
    configure(5, 4);

    // write acknowledged, request held through an engine reset
    reg_write(10'(pair_address(0, ADDR_CTRL)), 16'h0135, 0);
    index = log_setting(10'(pair_address(0, ADDR_CTRL)), 16'h0126);
    raise_request(1, 10'(pair_address(0, ADDR_CTRL)), 16'h0126, index, t_req);
    await_ack(data, t_ack);
    setting_done(index, t_ack);
    engine_reset(400.0);
    while ($realtime < up_max + 30.0 * REG_PERIOD)
      @(negedge clk_reg);
    if (!reg_ack)
      fail("reg_ack fell during the engine reset while reg_req was held");
    release_request(0);
    expect_read(10'(pair_address(0, ADDR_CTRL)), CTRL_RESET);
    expect_read(ADDR_ID, ID_VALUE);
    configure(5, 4);
    wait_blocks(6);

    // read held through an engine reset keeps its data
    raise_request(0, ADDR_ID, 0, -1, t_req);
    await_ack(data, t_ack);
    if (data != ID_VALUE)
      fail($sformatf("ID read as 0x%04h", data));
    engine_reset(300.0);
    repeat (20)
      @(negedge clk_reg);
    release_request(0);
    configure(5, 4);
    wait_blocks(6);

    // requests raised while the engine is in reset are held until it is up
    fork
      engine_reset(500.0);
      begin
        wait (rst_eng_n == 1'b0);
        #(6.0 * REG_PERIOD);
        write_ctrl(2, 1, 6);
        if ($realtime < up_min)
          fail("write acknowledged before the engine was up");
        check_read(10'(pair_address(2, ADDR_CTRL)));
        check_read(ADDR_ERR_DELAY);
      end
    join
    configure(5, 4);
    wait_blocks(6);

    // engine reset as the engine answers a write: the write is either erased
    // with an early acknowledge or carried out once the engine is up
    for (int offset = 20; offset <= 80; offset += 15) begin
      bit [15:0] value = 16'(offset);
      index = log_setting(10'(pair_address(3, ADDR_CTRL)), value);
      raise_request(1, 10'(pair_address(3, ADDR_CTRL)), value, index, t_req);
      fork
        begin
          #(real'(offset));
          engine_reset(300.0, 0);
        end
        begin
          await_ack(data, t_ack);
          setting_done(index, t_ack);
        end
      join
      $display("engine reset %0.1f ns after a write request, acknowledge %0.1f ns after the reset",
               eng_fall_time - t_req, t_ack - eng_fall_time);
      release_request(0);
      check_read(10'(pair_address(3, ADDR_CTRL)));
      configure(5, 4);
      wait_blocks(4);
    end
    wait_blocks(30);
    check_status_all();
  endtask

  // MAIN
  initial begin
    real period_ns = 7.272;
    real eng_ns;
    realtime limit_ns;
    void'($value$plusargs("test=%s", test_name));
    limit_ns = (test_name == "workload") ? 250000.0 : 120000.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    eng_period = period_ns;
    if (test_name == "back_to_back")
      eng_period = 7.99;
    if ($value$plusargs("eng_ns=%f", eng_ns))
      eng_period = eng_ns;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    $display("test %s, clk_eng %0.3f ns, clk_sym %0.1f ns, clk_reg %0.1f ns", test_name, eng_period, SYM_PERIOD,
             REG_PERIOD);
    begin
      bench_branch first = new();
      branches.push_back(first);
    end
    shadow = reset_regs();
    for (int p = 0; p < PAIRS; p++)
      ambiguous_late[p] = 0;
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL: %s, watchdog at %0.0f ns", test_name, limit_ns);
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "back_to_back": run_back_to_back();
      "reset_sym": run_reset_symbol();
      "reset_eng": run_reset_engine();
      "reset_reg": run_reset_register();
      "reg_writes": run_register_writes();
      "unused_codes": run_unused_codes();
      "saturation": run_saturation();
      "late": run_late();
      "regmap": run_register_map();
      "handshake": run_handshake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (test_name != "workload")
      report_writeback(0, 0);

    $display("%s: %0d blocks checked bit-exact (%0d replica columns, %0d of them saturated), %0d unused codes sent",
             test_name, checked_blocks, column_checks, saturated_replicas, unused_sent);
    $display("%s: %0d settings writes, at most %0d model branches open, %0d notes", test_name, settings_log.size(),
             most_branches, notes);
    if (failures > 0 || checked_blocks == 0)
      $display("BENCH FAIL: %s, %0d errors", test_name, failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
