package cx_model_pkg;

  import cx_pkg::COLUMNS;

  // SIZES
  localparam int PAIRS = 4;
  localparam int ECHO_TAPS = 80;
  localparam int NEXT_TAPS = 16;
  localparam int TAPS = ECHO_TAPS + 3 * NEXT_TAPS;
  localparam int ROWS = 16;
  localparam int L_MIN = 53;
  localparam int L_MAX = 68;
  localparam int HISTORY = L_MAX + ECHO_TAPS;    // oldest symbol the update reads is m - 147
  localparam int LATENCY = 52;

  // REGISTER MAP
  localparam bit [9:0] ADDR_ID = 10'h000;
  localparam bit [9:0] ADDR_ERR_DELAY = 10'h001;
  localparam bit [9:0] ADDR_BUSY_CYCLES = 10'h002;
  localparam bit [9:0] ADDR_DROPPED = 10'h003;
  localparam bit [9:0] ADDR_CTRL = 10'h010;      // pair p at + 0x010 p
  localparam bit [9:0] ADDR_STATUS = 10'h011;
  localparam bit [9:0] ADDR_LATE_COUNT = 10'h012;
  localparam bit [9:0] ADDR_ERR_MAG = 10'h013;
  localparam bit [15:0] ID_VALUE = 16'hCE01;
  localparam bit [15:0] CTRL_RESET = 16'h0044;
  localparam bit [15:0] CTRL_MASK = 16'h0177;
  localparam bit [3:0] ERR_DELAY_RESET = 4'd7;

  typedef bit [2:0] code_t;
  typedef code_t [PAIRS-1:0][COLUMNS-1:0] block_codes_t;
  typedef bit [PAIRS-1:0][7:0] block_errors_t;

  typedef struct packed {
    bit [PAIRS-1:0][15:0] ctrl;
    bit [3:0] err_delay;
    bit [4:0] busy_cycles;
    bit [7:0] dropped;
    bit [PAIRS-1:0] late;
    bit [PAIRS-1:0] coef_sat;
    bit [PAIRS-1:0][7:0] late_count;
    bit [PAIRS-1:0][11:0] err_mag;
  } cx_regs_t;

  function automatic int pair_address(int pair, bit [9:0] offset);
    return 16 * (pair + 1) + int'(offset) - 16;
  endfunction

  function automatic int level(code_t code);
    case (code)
      3'b001: return 1;
      3'b010: return 2;
      3'b110: return -2;
      3'b111: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic cx_regs_t reset_regs();
    cx_regs_t regs = '0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PAIRS; p++)
      regs.ctrl[p] = CTRL_RESET;
    regs.err_delay = ERR_DELAY_RESET;
    return regs;
  endfunction

  function automatic bit [15:0] read_regs(cx_regs_t regs, bit [9:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_ERR_DELAY: return {12'd0, regs.err_delay};
      ADDR_BUSY_CYCLES: return {11'd0, regs.busy_cycles};
      ADDR_DROPPED: return {8'd0, regs.dropped};
      default: ;
    endcase
    /*verilator unroll_disable*/
    for (int p = 0; p < PAIRS; p++) begin
      if (int'(addr) == pair_address(p, ADDR_CTRL))
        return regs.ctrl[p];
      if (int'(addr) == pair_address(p, ADDR_STATUS))
        return {14'd0, regs.coef_sat[p], regs.late[p]};
      if (int'(addr) == pair_address(p, ADDR_LATE_COUNT))
        return {8'd0, regs.late_count[p]};
      if (int'(addr) == pair_address(p, ADDR_ERR_MAG))
        return {4'd0, regs.err_mag[p]};
    end
    return 16'h0000;
  endfunction

  function automatic cx_regs_t write_regs(cx_regs_t regs, bit [9:0] addr, bit [15:0] data);
    if (addr == ADDR_ERR_DELAY)
      regs.err_delay = data[3:0];
    if (addr == ADDR_DROPPED)
      regs.dropped = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PAIRS; p++) begin
      if (int'(addr) == pair_address(p, ADDR_CTRL))
        regs.ctrl[p] = data & CTRL_MASK;
      if (int'(addr) == pair_address(p, ADDR_STATUS)) begin
        if (data[0])
          regs.late[p] = 0;
        if (data[1])
          regs.coef_sat[p] = 0;
      end
      if (int'(addr) == pair_address(p, ADDR_LATE_COUNT))
        regs.late_count[p] = 0;
    end
    return regs;
  endfunction

  // RANDOM NUMBERS
  // A private xorshift keeps every stream independent of the simulator's seed.
  class cx_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function code_t pam5();
      case (range(0, 4))
        0: return 3'b110;
        1: return 3'b111;
        2: return 3'b000;
        3: return 3'b001;
        default: return 3'b010;
      endcase
    endfunction
  endclass

  // WHOLE BLOCK
  // Loops are kept rolled (unroll_disable) so that the model compiles quickly
  // into every bench that uses it.
  class cx_model;
    int coef [PAIRS][TAPS];                      // pair, 8 * row + lane
    int history [PAIRS][HISTORY];                // pair, age (0 is the newest symbol)
    cx_regs_t regs;
    int replica [PAIRS][COLUMNS];                // last block's replicas
    bit [PAIRS-1:0] block_sat;                   // last block's clamps
    int blocks;

    function new();
      reset_engine();
    endfunction

    function cx_model clone();
      cx_model copy = new this;
      return copy;
    endfunction

    function void reset_engine();
      /*verilator unroll_disable*/
      foreach (coef[p, i])
        coef[p][i] = 0;
      /*verilator unroll_disable*/
      foreach (history[p, age])
        history[p][age] = 0;
      /*verilator unroll_disable*/
      foreach (replica[p, j])
        replica[p][j] = 0;
      regs = reset_regs();
      block_sat = '0;
      blocks = 0;
    endfunction

    function bit same(cx_model other);
      if (regs != other.regs)
        return 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PAIRS; p++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < TAPS; i++)
          if (coef[p][i] != other.coef[p][i])
            return 0;
        /*verilator unroll_disable*/
        for (int age = 0; age < HISTORY; age++)
          if (history[p][age] != other.history[p][age])
            return 0;
      end
      return 1;
    endfunction

    function void shift_history(block_codes_t codes);
      /*verilator unroll_disable*/
      for (int p = 0; p < PAIRS; p++) begin
        /*verilator unroll_disable*/
        for (int age = HISTORY - 1; age >= COLUMNS; age--)
          history[p][age] = history[p][age - COLUMNS];
        /*verilator unroll_disable*/
        for (int age = 0; age < COLUMNS; age++)
          history[p][age] = level(codes[p][COLUMNS - 1 - age]);
      end
    endfunction

    function void filter();
      /*verilator unroll_disable*/
      for (int p = 0; p < PAIRS; p++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < COLUMNS; j++) begin
          int acc = 0;
          int base = COLUMNS - 1 - j;
          /*verilator unroll_disable*/
          for (int k = 0; k < ECHO_TAPS; k++)
            acc += coef[p][k] * history[p][base + k];
          /*verilator unroll_disable*/
          for (int q = 1; q < PAIRS; q++) begin
            int other = (p + q) % PAIRS;
            int first = ECHO_TAPS + (q - 1) * NEXT_TAPS;
            /*verilator unroll_disable*/
            for (int k = 0; k < NEXT_TAPS; k++)
              acc += coef[p][first + k] * history[other][base + k];
          end
          replica[p][j] = saturate((acc + 32) >>> 6, -8192, 8191);
        end
      end
    endfunction

    function void update(block_errors_t errors);
      int delay = L_MIN + int'(regs.err_delay);
      block_sat = '0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PAIRS; p++) begin
        int error = int'($signed(errors[p]));
        int sign = (error > 0) ? 1 : (error < 0) ? -1 : 0;
        int mu_echo = int'(regs.ctrl[p][2:0]);
        int mu_next = int'(regs.ctrl[p][6:4]);
        bit freeze = regs.ctrl[p][8];
        bit clamped = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < TAPS; i++) begin
          int mu = (i < ECHO_TAPS) ? mu_echo : mu_next;
          int source = (i < ECHO_TAPS) ? p : (p + 1 + (i - ECHO_TAPS) / NEXT_TAPS) % PAIRS;
          int age = delay + ((i < ECHO_TAPS) ? i : (i - ECHO_TAPS) % NEXT_TAPS);
          int sum = coef[p][i] + sign * history[source][age] * (1 << mu);
          int value = saturate(sum, -32768, 32767);
          if (value != sum)
            clamped = 1;
          if (!freeze)
            coef[p][i] = value;
        end
        block_sat[p] = clamped && !freeze;
        regs.coef_sat[p] |= block_sat[p];
        regs.err_mag[p] = regs.err_mag[p] - (regs.err_mag[p] >> 4) + 12'(error < 0 ? -error : error);
      end
    endfunction

    // One started block: settings come from the registers as they stand now.
    function void process_block(block_codes_t codes, block_errors_t errors);
      shift_history(codes);
      filter();
      update(errors);
      regs.busy_cycles = 5'(ROWS);
      blocks++;
    endfunction

    function void drop_block();
      if (regs.dropped != 8'hFF)
        regs.dropped++;
    endfunction

    function void late_event(int pair);
      regs.late[pair] = 1;
      if (regs.late_count[pair] != 8'hFF)
        regs.late_count[pair]++;
    endfunction

    function bit [15:0] read(bit [9:0] addr);
      return read_regs(regs, addr);
    endfunction

    function void write(bit [9:0] addr, bit [15:0] data);
      regs = write_regs(regs, addr, data);
    endfunction
  endclass

  // ECHO AND NEXT CHANNEL
  // Taps are in coefficient units, so a converged canceller holds exactly these
  // values. The slicer error is the residual (echo minus replica) in steps of
  // 8 replica units, plus one unit of noise.
  class cx_channel;
    localparam int RING = 256;
    int taps [PAIRS][TAPS];
    int ring [PAIRS][RING];                      // symbol levels, newest at count - 1
    int count;
    int echo [PAIRS][$];
    int delay;
    int noise;
    cx_random random;

    function new(int seed, int delay_periods, int noise_units = 1);
      random = new(seed);
      delay = delay_periods;
      noise = noise_units;
      /*verilator unroll_disable*/
      foreach (taps[p, i])
        taps[p][i] = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PAIRS; p++) begin
        int main_tap = random.range(1, 3);
        int amplitude = random.range(6000, 10000);
        int reflection = random.range(20, 60);
        /*verilator unroll_disable*/
        for (int k = 0; k < 7; k++)
          taps[p][main_tap + k] = ((k % 2 == 1) ? -amplitude : amplitude) >>> (k + k / 2);
        /*verilator unroll_disable*/
        for (int k = 0; k < 3; k++)
          taps[p][reflection + k] = (random.range(0, 1) == 1 ? 1 : -1) * random.range(200, 900) >>> k;
        /*verilator unroll_disable*/
        for (int q = 1; q < PAIRS; q++) begin
          int base = ECHO_TAPS + (q - 1) * NEXT_TAPS;
          int coupling = random.range(800, 2500);
          int first = random.range(0, 3);
          /*verilator unroll_disable*/
          for (int k = 0; k < 4; k++)
            taps[p][base + first + k] = ((k % 2 == 1) ? -coupling : coupling) >>> k;
        end
      end
    endfunction

    function void restart();
      count = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PAIRS; p++)
        echo[p].delete();
    endfunction

    function int symbols();
      return count;
    endfunction

    function int symbol_level(int pair, int n);
      if (n < 0 || n >= count || n < count - RING)
        return 0;
      return ring[pair][n % RING];
    endfunction

    // Appends symbol n of every pair and forms its echo.
    function void push(code_t codes [PAIRS]);
      int n = count;
      /*verilator unroll_disable*/
      for (int p = 0; p < PAIRS; p++)
        ring[p][n % RING] = level(codes[p]);
      count++;
      /*verilator unroll_disable*/
      for (int p = 0; p < PAIRS; p++) begin
        int sum = 0;
        /*verilator unroll_disable*/
        for (int k = 0; k < ECHO_TAPS && k <= n; k++)
          sum += taps[p][k] * ring[p][(n - k) % RING];
        /*verilator unroll_disable*/
        for (int q = 1; q < PAIRS; q++) begin
          int other = (p + q) % PAIRS;
          int first = ECHO_TAPS + (q - 1) * NEXT_TAPS;
          /*verilator unroll_disable*/
          for (int k = 0; k < NEXT_TAPS && k <= n; k++)
            sum += taps[p][first + k] * ring[other][(n - k) % RING];
        end
        echo[p].push_back(sum);
      end
    endfunction

    // Slicer error of symbol n once its replica is known.
    function int slicer_error(int pair, int n, int replica);
      int residual = (n < 0 || n >= echo[pair].size()) ? 0 : echo[pair][n] - 64 * replica;
      int error = (residual + 256) >>> 9;
      if (noise > 0)
        error += random.range(-noise, noise);
      return saturate(error, -128, 127);
    endfunction

    function real misalignment(cx_model model);
      real distance = 0.0;
      real size = 0.0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PAIRS; p++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < TAPS; i++) begin
          distance += real'((taps[p][i] - model.coef[p][i]) * (taps[p][i] - model.coef[p][i]));
          size += real'(taps[p][i] * taps[p][i]);
        end
      end
      return $sqrt(distance / size);
    endfunction
  endclass

endpackage
