// -----------------------------------------------------------------------------
// swe_tb.sv : self-checking testbench of swe_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module swe_tb;

  // ===========================================================================
  // Sizes, register map and limits
  // ===========================================================================

  localparam int BEATS             = 24576;
  localparam int RESULTS           = 600;
  localparam int WINDOWS           = 25;
  localparam int BINS              = 24;
  localparam int SLICES            = 8;

  localparam int CASES             = 5;
  localparam int CASE_WAVE         = 0;
  localparam int CASE_EDGE         = 1;
  localparam int CASE_RANDOM       = 2;
  localparam int CASE_FAINT        = 3;
  localparam int CASE_STEPS        = 4;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_FIRST_EDGE   = 8;
  localparam int RING_FIRST_EDGE   = 6;
  localparam int RING_LATENCY      = 19;
  localparam real RING_PERIOD      = 8.0;
  localparam int OPEN_EDGES        = 2;
  localparam int CLEAR_EDGE        = 5;
  localparam int STATUS_SETTLE     = 8;
  localparam int STATUS_RESET      = 72;
  localparam int SWEEP_POSITIONS   = 6;
  localparam int BURST_RESULTS     = 5;

  localparam int NODE_TOP          = 0;
  localparam int NODE_BEYOND       = 9;
  localparam int ADDR_ID           = 'h000;
  localparam int ADDR_K_SPEED      = 'h001;
  localparam int ADDR_K_MOD        = 'h002;
  localparam int ADDR_SLOPE_FLOOR  = 'h003;
  localparam int ADDR_RESULTS      = 'h008;
  localparam int ADDR_ENSEMBLES    = 'h009;
  localparam int ADDR_SLICE_ENS    = 'h008;
  localparam int ADDR_RESTARTS     = 'h009;
  localparam int ID_TOP            = 'h5357;
  localparam int ID_SLICE          = 'h5353;

  localparam int K_SPEED_RESET     = 15750;
  localparam int K_MOD_RESET       = 503;
  localparam int FLOOR_RESET       = 1024;
  localparam int K_SPEED_HALF      = 7875;
  localparam int K_MOD_OTHER       = 1509;
  localparam int K_MOD_WIDE        = 'h9AC3;
  localparam longint SPEED_NUMER   = 64'd15750 * 64'd4096;

  localparam int SETTLE_CYCLES     = 2000;
  localparam int PUSH_LIMIT        = 43500;
  localparam int PRINT_LIMIT       = 12;

  localparam logic [39:0] SATURATED = {8'd0, 16'hFFFF, 16'hFFFF};

  // Expectation modes of a returned ring word
  localparam int WORD_EXACT        = 0;
  localparam int WORD_ANY          = 1;
  localparam int WORD_ZERO_OR      = 2;
  localparam int WORD_COUNTING     = 3;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic         core_clk       = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         core_rst_n     = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic         iq_valid       = 1'b0;
  logic         iq_first       = 1'b0;
  logic [255:0] iq_data        = '0;
  logic         iq_ready;
  logic         res_valid;
  logic         res_ready      = 1'b0;
  logic         res_last;
  logic [39:0]  res_data;
  logic         ring_in_valid  = 1'b0;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [9:0]   scan_in        = '0;
  logic [9:0]   scan_out;
  int           port_errors;

  // Scan inputs change every cycle in every run. With scan_en low no chain
  // may capture them, which the constraints rely on in the func mode.
  always @(negedge core_clk) begin
    scan_in <= 10'($urandom);
  end

  swe_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .iq_valid       (iq_valid),
    .iq_first       (iq_first),
    .iq_data        (iq_data),
    .iq_ready       (iq_ready),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  swe_tb_port_check u_port_check (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .iq_valid       (iq_valid),
    .iq_first       (iq_first),
    .iq_ready       (iq_ready),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_out_valid (ring_out_valid),
    .errors         (port_errors)
  );

  // ===========================================================================
  // Run settings, errors and random numbers
  // ===========================================================================

  string        test_name      = "";
  int           seed           = 1;
  real          core_period    = 0.888;
  real          ring_phase     = 3.137;
  int           bench_errors   = 0;
  longint       cycle          = 0;

  logic [63:0]  test_rng       = 64'h1;
  logic [63:0]  source_rng     = 64'h2;
  logic [63:0]  sink_rng       = 64'h3;
  logic [63:0]  ring_rng       = 64'h4;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic int test_range(int low, int high);
    return low + int'(next_random(test_rng) % (high - low + 1));
  endfunction

  function automatic void report_error(string text);
    bench_errors++;
    if (bench_errors <= 4 * PRINT_LIMIT)
      $display("ERROR at %0t ps (core cycle %0d): %s", $time, cycle, text);
  endfunction

  task automatic fail_now(string text);
    $display("ERROR at %0t ps (core cycle %0d): %s", $time, cycle, text);
    $display("BENCH FAIL %s: %s", test_name, text);
    $finish;
  endtask

  // ===========================================================================
  // Test vectors
  // ===========================================================================

  logic [255:0] iq_mem  [0:CASES*BEATS-1];
  logic [39:0]  res_mem [0:CASES*RESULTS-1];

  function automatic string case_name(int case_id);
    case (case_id)
      CASE_WAVE:  return "wave";
      CASE_EDGE:  return "edge";
      CASE_FAINT: return "faint";
      CASE_STEPS: return "steps";
      default:    return "random";
    endcase
  endfunction

  task automatic require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail_now({"expected file missing: ", path});
    $fclose(fd);
  endtask

  task automatic load_case(int case_id);
    string iq_file;
    string res_file;
    iq_file  = {"tests/cases/", case_name(case_id), ".iq.hex"};
    res_file = {"tests/cases/", case_name(case_id), ".res.hex"};
    require_file(iq_file);
    require_file(res_file);
    $readmemh(iq_file, iq_mem, case_id * BEATS, case_id * BEATS + BEATS - 1);
    $readmemh(res_file, res_mem, case_id * RESULTS, case_id * RESULTS + RESULTS - 1);
  endtask

  // ===========================================================================
  // Scale sets and expected results
  // ===========================================================================

  // The expected files hold results at the reset scale. Another set is
  // predicted from them exactly when K_SPEED divides 15750 and SLOPE_FLOOR is
  // at least 1024, because floor(floor(x) / m) = floor(x / m) and the reset
  // speed bounds |N| to an interval that the new floor either covers or not.
  function automatic logic [40:0] scaled_result(logic [39:0] base, int k_speed, int k_mod, int slope_floor);
    longint speed;
    longint n_low;
    longint n_high;
    longint new_speed;
    longint modulus;

    speed = longint'(base[15:0]);
    if (k_speed == K_SPEED_RESET && k_mod == K_MOD_RESET && slope_floor == FLOOR_RESET)
      return {1'b0, base};
    if (speed == 65535)
      return {1'b0, SATURATED};
    if (k_speed <= 0 || slope_floor < FLOOR_RESET || (K_SPEED_RESET % k_speed) != 0)
      return {1'b1, 40'd0};

    n_high = (speed == 0) ? 64'h7FFF_FFFF : SPEED_NUMER / speed;
    n_low  = SPEED_NUMER / (speed + 1) + 1;
    if (n_high <= slope_floor)
      return {1'b0, SATURATED};
    if (n_low <= slope_floor)
      return {1'b1, 40'd0};

    new_speed = speed / (K_SPEED_RESET / k_speed);
    modulus   = (longint'(k_mod) * new_speed * new_speed) >>> 24;
    if (modulus > 65535)
      modulus = 65535;
    return {1'b0, base[39:32], modulus[15:0], new_speed[15:0]};
  endfunction

  // A floor at the median speed splits the results without any unpredictable one
  function automatic int split_floor(int case_id);
    int     speeds[$];
    longint median;
    longint value;
    for (int i = 0; i < RESULTS; i++)
      if (res_mem[case_id * RESULTS + i][15:0] != 16'hFFFF)
        speeds.push_back(int'(res_mem[case_id * RESULTS + i][15:0]));
    if (speeds.size() == 0)
      return FLOOR_RESET;
    speeds.sort();
    median = longint'(speeds[speeds.size() / 2]);
    value  = (median == 0) ? 65535 : SPEED_NUMER / median;
    if (value < FLOOR_RESET)
      value = FLOOR_RESET;
    if (value > 65535)
      value = 65535;
    return int'(value);
  endfunction

  // Configuration history, the set held by the ring from each cycle on
  longint       hist_cycle[$];
  int           hist_k_speed[$];
  int           hist_k_mod[$];
  int           hist_floor[$];

  int           reg_k_speed    = K_SPEED_RESET;
  int           reg_k_mod      = K_MOD_RESET;
  int           reg_floor      = FLOOR_RESET;

  function automatic void history_push();
    hist_cycle.push_back(cycle);
    hist_k_speed.push_back(reg_k_speed);
    hist_k_mod.push_back(reg_k_mod);
    hist_floor.push_back(reg_floor);
  endfunction

  function automatic string set_text(int entry);
    return $sformatf("{K_SPEED %0d, K_MOD %0d, SLOPE_FLOOR %0d}", hist_k_speed[entry], hist_k_mod[entry], hist_floor[entry]);
  endfunction

  // ===========================================================================
  // Clocks, resets and watchdog
  // ===========================================================================

  int           core_edge      = 0;
  int           ring_edge_rel  = 0;
  longint       ring_edge      = 0;
  bit           ring_reset_seen = 1'b0;
  int           ring_reset_edge = 0;

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  endtask

  task automatic start_watchdog(longint cycles);
    fork
      begin
        #(cycles * core_period);
        fail_now($sformatf("watchdog after %0d core cycles", cycles));
      end
    join_none
  endtask

  // Asynchronous pin changes are kept away from the edges of their own clock
  task automatic core_safe_point();
    @(negedge core_clk);
    #(core_period * (0.05 + 0.004 * real'(test_range(0, 50))));
  endtask

  task automatic ring_safe_point();
    @(negedge ring_clk);
    #(0.2 + 0.01 * real'(test_range(0, 300)));
  endtask

  task automatic avoid_ring_edge();
    real phase;
    phase = ($realtime - ring_phase) / RING_PERIOD;
    phase = phase - $floor(phase);
    if (phase < 0.01 || phase > 0.99)
      #(0.2);
  endtask

  // The sink lets go of the expected results at the second edge of the reset
  task automatic core_reset_pulse(int cycles);
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    ring_rst_n = 1'b0;
    ring_abandon();
    #(cycles * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      ring_reset_pulse(RING_RESET_CYCLES);
    join
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_core_released();
    while (!(core_rst_n && core_edge > CORE_FIRST_EDGE)) @(negedge core_clk);
  endtask

  task automatic wait_ring_released();
    while (!(ring_rst_n && ring_edge_rel >= RING_FIRST_EDGE)) @(negedge ring_clk);
  endtask

  // Start of every run: both domains at least at their minimum reset length.
  // The design's assertions wait for it, because a run may start from random
  // register values (+verilator+rand+reset+2).
  task automatic initial_reset();
    repeat (3) @(posedge ring_clk);
    ring_safe_point();
    fork
      core_reset_pulse(CORE_RESET_CYCLES + 8);
      ring_reset_pulse(RING_RESET_CYCLES + 1);
    join
    $asserton;
  endtask

  // ===========================================================================
  // IQ source
  // ===========================================================================

  int           src_case       = 0;
  int           src_next       = 0;
  int           src_end        = 0;
  bit           src_first_on   = 1'b1;
  int           src_bubble_pct = 0;
  int           src_queue[$];
  int           shown_case     = -1;
  int           shown_index    = -1;
  longint       start_cycles[$];
  int           start_edge     = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      core_edge = 0;
    end else if (core_edge < 1000000) begin
      core_edge = core_edge + 1;
    end

    if (core_rst_n && iq_valid && iq_ready) begin
      if (iq_first) begin
        start_cycles.push_back(cycle);
        start_edge = core_edge;
      end
      if (shown_case == src_case && shown_index == src_next)
        src_next = src_next + 1;
    end

    if (src_next >= src_end && src_queue.size() > 0) begin
      src_case     = src_queue.pop_front();
      src_next     = 0;
      src_end      = BEATS;
      src_first_on = 1'b1;
    end

    if (src_next < src_end && (next_random(source_rng) % 100) >= src_bubble_pct) begin
      iq_valid    <= 1'b1;
      iq_first    <= src_first_on && (src_next == 0);
      iq_data     <= iq_mem[src_case * BEATS + src_next];
      shown_case  = src_case;
      shown_index = src_next;
    end else begin
      iq_valid    <= 1'b0;
      iq_first    <= next_random(source_rng) % 2 == 0;
      iq_data     <= {8{next_random(source_rng)}};
      shown_case  = -1;
      shown_index = -1;
    end
  end

  // Called at a falling edge; the beat on the port then is replaced
  task automatic source_set(int case_id, int first_beat, int end_beat, bit first_on);
    src_queue.delete();
    src_case     = case_id;
    src_next     = first_beat;
    src_end      = end_beat;
    src_first_on = first_on;
  endtask

  task automatic source_ensemble(int case_id);
    source_set(case_id, 0, BEATS, 1'b1);
  endtask

  task automatic source_stop();
    source_set(0, 0, 0, 1'b0);
  endtask

  task automatic wait_source_done();
    while (src_next < src_end || src_queue.size() > 0) @(negedge core_clk);
  endtask

  task automatic check_start_edge(string where);
    if (start_edge != CORE_FIRST_EDGE)
      report_error($sformatf("%s: start beat taken at edge %0d after core reset, expected %0d", where, start_edge, CORE_FIRST_EDGE));
  endtask

  // ===========================================================================
  // Result sink
  // ===========================================================================

  int           exp_queue[$];
  int           snk_index      = 0;
  bit           snk_hold       = 1'b0;
  bit           snk_toggle     = 1'b0;
  bit           snk_steady     = 1'b0;
  int           snk_ready_pct  = 100;
  bit           snk_live       = 1'b0;
  int           snk_reset_edge = 0;
  int           snk_wait       = 0;
  longint       results_held   = 0;
  longint       reset_results  = 0;
  longint       valid_edges    = 0;
  bit           burst_armed    = 1'b0;
  bit           burst_open     = 1'b0;
  int           burst_count    = 0;
  logic [39:0]  bin_results [WINDOWS];
  longint       bin_first      = 0;
  longint       last_bin_first = -1;
  int           bin_entry [BINS];
  longint       results_total  = 0;
  longint       dut_results    = 0;
  longint       dut_ensembles  = 0;
  int           ensembles_done = 0;
  int           mismatches     = 0;
  int           unpredictable  = 0;
  string        bin_log        = "";

  function automatic bit bin_matches(int case_id, int bin, int entry);
    logic [40:0] expected;
    for (int w = 0; w < WINDOWS; w++) begin
      expected = scaled_result(res_mem[case_id * RESULTS + bin * WINDOWS + w],
                               hist_k_speed[entry], hist_k_mod[entry], hist_floor[entry]);
      if (expected[40] || expected[39:0] !== bin_results[w])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A bin may use any set held within SETTLE_CYCLES before its first result
  function automatic void check_bin(int case_id, int bin);
    int          current;
    int          chosen;
    logic [40:0] expected;

    current = -1;
    for (int h = 0; h < hist_cycle.size(); h++)
      if (hist_cycle[h] <= bin_first)
        current = h;

    chosen = -1;
    for (int h = current; h >= 0; h--) begin
      if (h < current && hist_cycle[h + 1] <= bin_first - SETTLE_CYCLES)
        break;
      if (bin_matches(case_id, bin, h)) begin
        chosen = h;
        break;
      end
    end

    bin_entry[bin]  = chosen;
    last_bin_first  = bin_first;
    bin_log = {bin_log, (chosen < 0) ? " ?" : $sformatf(" %0d", chosen)};

    if (chosen < 0) begin
      for (int w = 0; w < WINDOWS; w++) begin
        expected = scaled_result(res_mem[case_id * RESULTS + bin * WINDOWS + w],
                                 hist_k_speed[current], hist_k_mod[current], hist_floor[current]);
        if (expected[40]) begin
          unpredictable++;
        end else if (expected[39:0] !== bin_results[w]) begin
          mismatches++;
          if (mismatches <= PRINT_LIMIT)
            $display("ERROR result %0d of %s (bin %0d window %0d): expected %010h got %010h with set %0d %s",
                     bin * WINDOWS + w, case_name(case_id), bin, w, expected[39:0], bin_results[w],
                     current, set_text(current));
        end
      end
    end
  endfunction

  function automatic void take_result(logic [39:0] data, logic last);
    int case_id;

    results_total++;
    dut_results++;
    if (last)
      dut_ensembles++;

    if (exp_queue.size() == 0) begin
      report_error($sformatf("unexpected result %010h (last %0b)", data, last));
      return;
    end
    case_id = exp_queue[0];

    if (last !== (snk_index == RESULTS - 1))
      report_error($sformatf("res_last %0b on result %0d of %s", last, snk_index, case_name(case_id)));

    if (snk_index % WINDOWS == 0)
      bin_first = cycle;
    bin_results[snk_index % WINDOWS] = data;
    snk_index++;

    if (snk_index % WINDOWS == 0)
      check_bin(case_id, snk_index / WINDOWS - 1);

    if (snk_index == RESULTS) begin
      void'(exp_queue.pop_front());
      snk_index = 0;
      ensembles_done++;
      $display("ensemble %0d (%s) complete at core cycle %0d, set used by each bin:%s",
               ensembles_done, case_name(case_id), cycle, bin_log);
      bin_log = "";
    end
  endfunction

  // A result is transferred at an edge with res_valid and res_ready high,
  // also at the first two edges after core_rst_n falls. Outputs are judged
  // once the first reset has closed the port.
  always @(posedge core_clk) begin
    bit open;

    snk_reset_edge = core_rst_n ? 0 : snk_reset_edge + 1;
    open = snk_live && snk_reset_edge <= OPEN_EDGES;

    // Edges with res_valid, also with the pin low
    if (snk_live && res_valid)
      valid_edges++;

    if (open && res_valid && res_ready) begin
      if (snk_wait > 0)
        results_held++;
      if (snk_toggle && snk_wait > 1)
        report_error($sformatf("result taken after %0d edges with res_ready low while it toggled", snk_wait));
      if (!core_rst_n)
        reset_results++;
      snk_wait = 0;
      take_result(res_data, res_last);
    end else if (open && res_valid) begin
      snk_wait++;
    end

    if (snk_reset_edge == OPEN_EDGES) begin
      snk_wait = 0;
      sink_abandon();
    end
    if (snk_reset_edge > OPEN_EDGES)
      snk_live = 1'b1;

    // After a long hold, the block's four results and the regression's one
    // come at consecutive edges from the first edge with res_ready high
    if (burst_armed && res_ready) begin
      burst_armed = 1'b0;
      burst_open  = 1'b1;
      burst_count = 0;
    end
    if (burst_open) begin
      if (res_valid && res_ready) begin
        burst_count++;
      end else begin
        burst_open = 1'b0;
        $display("%0d results at consecutive edges after res_ready rose", burst_count);
        if (burst_count != BURST_RESULTS)
          report_error($sformatf("%0d results at consecutive edges after res_ready rose, expected %0d",
                                 burst_count, BURST_RESULTS));
      end
    end

    if (snk_hold)
      res_ready <= 1'b0;
    else if (snk_steady)
      res_ready <= 1'b1;
    else if (snk_toggle)
      res_ready <= !res_ready;
    else
      res_ready <= (next_random(sink_rng) % 100) < snk_ready_pct;
  end

  function automatic void sink_abandon();
    exp_queue.delete();
    snk_index     = 0;
    bin_log       = "";
    dut_results   = 0;
    dut_ensembles = 0;
  endfunction

  task automatic expect_ensemble(int case_id);
    exp_queue.push_back(case_id);
  endtask

  task automatic wait_results(longint total);
    while (results_total < total) @(negedge core_clk);
  endtask

  // Waits for a completed bin whose first result came at or after a cycle
  task automatic wait_bin_after(longint from_cycle, longint give_up_total, string what);
    while (last_bin_first < from_cycle) begin
      if (results_total >= give_up_total) begin
        report_error($sformatf("no bin started late enough to check %s", what));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // ===========================================================================
  // Register ring
  // ===========================================================================

  logic [15:0]  tx_header[$];
  logic [15:0]  tx_data[$];
  bit           tx_second      = 1'b0;
  logic [15:0]  tx_hold        = '0;
  int           tx_gap_pct     = 0;

  bit           rx_second      = 1'b0;
  logic [15:0]  rx_header      = '0;
  longint       rx_header_edge = 0;
  longint       words_taken    = 0;

  longint       exp_due[$];
  logic [15:0]  exp_word[$];
  int           exp_mode[$];
  longint       exp_edge[$];
  logic [15:0]  exp_sent[$];
  longint       ring_words_out = 0;

  int           stat_mode      = WORD_ANY;
  longint       count_at_edge [64];

  function automatic logic [15:0] ring_header(bit write, int node, int address);
    return {write, 2'b00, 4'(node), 9'(address)};
  endfunction

  function automatic void expect_word(longint due, logic [15:0] word, int mode, longint edge_taken, logic [15:0] sent);
    exp_due.push_back(due);
    exp_word.push_back(word);
    exp_mode.push_back(mode);
    exp_edge.push_back(edge_taken);
    exp_sent.push_back(sent);
  endfunction

  function automatic void status_expect(int node, int address, output logic [15:0] value, output int mode);
    mode  = stat_mode;
    value = '0;
    if (node == NODE_TOP && address == ADDR_RESULTS) begin
      value = 16'(dut_results);
    end else if (node == NODE_TOP) begin
      value = 16'(dut_ensembles);
    end else if (address == ADDR_SLICE_ENS) begin
      value = 16'(slice_ensembles);
    end else begin
      value = 16'(slice_restarts);
    end
    if (mode == WORD_COUNTING && !(node == NODE_TOP && address == ADDR_RESULTS))
      mode = WORD_ZERO_OR;
  endfunction

  // What the ring returns for one packet, from the registers held by the bench
  function automatic void ring_packet(logic [15:0] head, logic [15:0] data, longint edge_taken);
    bit          write;
    int          node;
    int          address;
    bit          known;
    bit          read_only;
    logic [15:0] value;
    logic [15:0] out_head;
    logic [15:0] out_data;
    int          mode;

    write    = head[15];
    node     = int'(head[12:9]);
    address  = int'(head[8:0]);
    out_head = head;
    out_data = data;
    mode     = WORD_EXACT;
    value    = '0;

    if (head[14]) begin
      // passes untouched
    end else if (node >= NODE_BEYOND) begin
      out_head[12:9] = 4'(node - NODE_BEYOND);
    end else begin
      known     = 1'b0;
      read_only = 1'b1;
      if (node == NODE_TOP) begin
        case (address)
          ADDR_ID:          begin known = 1'b1; value = 16'(ID_TOP); end
          ADDR_K_SPEED:     begin known = 1'b1; read_only = 1'b0; value = 16'(reg_k_speed); end
          ADDR_K_MOD:       begin known = 1'b1; read_only = 1'b0; value = 16'(reg_k_mod); end
          ADDR_SLOPE_FLOOR: begin known = 1'b1; read_only = 1'b0; value = 16'(reg_floor); end
          ADDR_RESULTS,
          ADDR_ENSEMBLES:   begin known = 1'b1; status_expect(node, address, value, mode); end
          default: ;
        endcase
      end else begin
        case (address)
          ADDR_ID:          begin known = 1'b1; value = 16'(ID_SLICE); end
          ADDR_SLICE_ENS,
          ADDR_RESTARTS:    begin known = 1'b1; status_expect(node, address, value, mode); end
          default: ;
        endcase
      end

      out_head[14]   = 1'b1;
      out_head[12:9] = 4'd0;
      if (!known || (write && read_only)) begin
        out_head[13] = 1'b1;
        mode         = WORD_EXACT;
        if (!write)
          out_data = '0;
      end else if (write) begin
        mode = WORD_EXACT;
        if (address == ADDR_K_SPEED)
          reg_k_speed = int'(data);
        else if (address == ADDR_K_MOD)
          reg_k_mod = int'(data);
        else
          reg_floor = int'(data);
        history_push();
      end else begin
        out_data = value;
      end
    end

    expect_word(edge_taken + RING_LATENCY, out_head, WORD_EXACT, edge_taken, head);
    expect_word(edge_taken + 1 + RING_LATENCY, out_data, mode, edge_taken, head);
  endfunction

  function automatic void ring_word_taken(logic [15:0] word);
    if (!(ring_rst_n && ring_edge_rel >= RING_FIRST_EDGE)) begin
      rx_second = 1'b0;
      return;
    end
    words_taken++;
    if (!rx_second) begin
      rx_header      = word;
      rx_header_edge = ring_edge;
      rx_second      = 1'b1;
    end else begin
      rx_second = 1'b0;
      ring_packet(rx_header, word, rx_header_edge);
    end
  endfunction

  function automatic void ring_check_output();
    bit          good;
    logic [15:0] word;
    longint      low;
    longint      high;

    while (exp_due.size() > 0 && exp_due[0] < ring_edge) begin
      report_error($sformatf("ring word of packet %04h missing at edge %0d", exp_sent[0], exp_due[0]));
      void'(exp_due.pop_front());
      void'(exp_word.pop_front());
      void'(exp_mode.pop_front());
      void'(exp_edge.pop_front());
      void'(exp_sent.pop_front());
    end

    if (exp_due.size() > 0 && exp_due[0] == ring_edge) begin
      word = exp_word[0];
      if (!ring_out_valid) begin
        report_error($sformatf("ring word of packet %04h missing, due %0d edges after it was taken", exp_sent[0], RING_LATENCY));
      end else begin
        ring_words_out++;
        case (exp_mode[0])
          WORD_ANY:     good = 1'b1;
          WORD_ZERO_OR: good = ring_out_data === word || ring_out_data === 16'd0;
          WORD_COUNTING: begin
            low  = count_at_edge[(exp_edge[0] - 9) % 64];
            high = count_at_edge[(exp_edge[0] + 3) % 64];
            good = longint'(ring_out_data) >= low && longint'(ring_out_data) <= high;
            if (!good)
              report_error($sformatf("RESULTS read %0d, counted %0d to %0d around the read", ring_out_data, low, high));
            good = 1'b1;
          end
          default:      good = ring_out_data === word;
        endcase
        if (!good)
          report_error($sformatf("ring packet %04h returned %04h, expected %04h", exp_sent[0], ring_out_data, word));
      end
      void'(exp_due.pop_front());
      void'(exp_word.pop_front());
      void'(exp_mode.pop_front());
      void'(exp_edge.pop_front());
      void'(exp_sent.pop_front());
    end else if (ring_out_valid && ring_rst_n) begin
      report_error($sformatf("unexpected ring word %04h at edge %0d", ring_out_data, ring_edge));
    end else if (ring_out_valid) begin
      report_error($sformatf("ring_out_valid high at edge %0d of ring_rst_n low, word %04h", ring_reset_edge, ring_out_data));
    end
  endfunction

  // The first two edges after ring_rst_n falls still return the words due
  // there. Outputs are judged once the first reset has closed the port.
  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      ring_edge_rel = 0;
      ring_reset_edge++;
      if (ring_reset_edge > OPEN_EDGES)
        ring_reset_seen = 1'b1;
    end else begin
      ring_reset_edge = 0;
      if (ring_edge_rel < 1000000)
        ring_edge_rel++;
    end
    count_at_edge[ring_edge % 64] = dut_results;

    if (ring_in_valid)
      ring_word_taken(ring_in_data);
    if (ring_reset_seen)
      ring_check_output();

    if (tx_second) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= tx_hold;
      tx_second     = 1'b0;
    end else if (tx_header.size() > 0 && (next_random(ring_rng) % 100) >= tx_gap_pct) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= tx_header.pop_front();
      tx_hold       = tx_data.pop_front();
      tx_second     = 1'b1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 16'(next_random(ring_rng));
    end
  end

  // Packets still in the ring, and any not yet sent, are lost, except for
  // the words due at the first two edges
  function automatic void ring_abandon();
    tx_header.delete();
    tx_data.delete();
    tx_second = 1'b0;
    rx_second = 1'b0;
    while (exp_due.size() > 0 && exp_due[exp_due.size() - 1] > ring_edge + OPEN_EDGES) begin
      void'(exp_due.pop_back());
      void'(exp_word.pop_back());
      void'(exp_mode.pop_back());
      void'(exp_edge.pop_back());
      void'(exp_sent.pop_back());
    end
    reg_k_speed = K_SPEED_RESET;
    reg_k_mod   = K_MOD_RESET;
    reg_floor   = FLOOR_RESET;
    history_push();
  endfunction

  task automatic ring_send_raw(logic [15:0] head, logic [15:0] data);
    tx_header.push_back(head);
    tx_data.push_back(data);
  endtask

  task automatic ring_write(int node, int address, int value);
    ring_send_raw(ring_header(1'b1, node, address), 16'(value));
  endtask

  task automatic ring_read(int node, int address);
    ring_send_raw(ring_header(1'b0, node, address), 16'(next_random(ring_rng)));
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    while (tx_header.size() > 0 || tx_second || rx_second || exp_due.size() > 0)
      @(negedge ring_clk);
  endtask

  // Waits until a word queued now is taken by the ring at the given edge after release
  task automatic ring_at_release_edge(int edge_number);
    while (!(ring_rst_n && ring_edge_rel == edge_number - 2)) @(negedge ring_clk);
  endtask

  task automatic ring_write_set(int k_speed, int k_mod, int slope_floor);
    ring_write(NODE_TOP, ADDR_K_SPEED, k_speed);
    ring_write(NODE_TOP, ADDR_K_MOD, k_mod);
    ring_write(NODE_TOP, ADDR_SLOPE_FLOOR, slope_floor);
  endtask

  task automatic ring_read_scale();
    ring_read(NODE_TOP, ADDR_ID);
    ring_read(NODE_TOP, ADDR_K_SPEED);
    ring_read(NODE_TOP, ADDR_K_MOD);
    ring_read(NODE_TOP, ADDR_SLOPE_FLOOR);
  endtask

  // ===========================================================================
  // Ports at the fall of a reset pin
  // ===========================================================================

  // iq_ready, res_valid and ring_out_valid keep their values from the fall of
  // their reset pin to the next edge of their clock, once the first reset
  // has closed the ports. The edges themselves are judged by the port
  // checker, the sink and the ring monitor.
  realtime      core_fall_time  = 0.0;
  realtime      ring_fall_time  = 0.0;
  bit           core_fall_due   = 1'b0;
  bit           ring_fall_due   = 1'b0;
  realtime      iq_ready_moved  = -1.0;
  realtime      res_valid_moved = -1.0;
  realtime      ring_out_moved  = -1.0;

  // Edges of both kinds, because a plain @(signal) block runs only once in
  // a Verilator build
  always @(posedge iq_ready or negedge iq_ready)             iq_ready_moved  = $realtime;
  always @(posedge res_valid or negedge res_valid)           res_valid_moved = $realtime;
  always @(posedge ring_out_valid or negedge ring_out_valid) ring_out_moved  = $realtime;

  // Pins set at time 0 fall before the ports have settled
  always @(negedge core_rst_n) begin
    if ($realtime > 0.0) begin
      core_fall_time = $realtime;
      core_fall_due  = 1'b1;
    end
  end

  always @(negedge ring_rst_n) begin
    if ($realtime > 0.0) begin
      ring_fall_time = $realtime;
      ring_fall_due  = 1'b1;
    end
  end

  function automatic void check_held(string port, realtime moved, string pin, realtime fall);
    if (moved >= fall && moved < $realtime)
      report_error($sformatf("%s changed %0.3f ns after %s fell, %0.3f ns before the next edge",
                             port, moved - fall, pin, $realtime - moved));
  endfunction

  always @(posedge core_clk) begin
    if (core_fall_due && $realtime > core_fall_time) begin
      core_fall_due = 1'b0;
      if (snk_live) begin
        check_held("iq_ready", iq_ready_moved, "core_rst_n", core_fall_time);
        check_held("res_valid", res_valid_moved, "core_rst_n", core_fall_time);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_fall_due && $realtime > ring_fall_time) begin
      ring_fall_due = 1'b0;
      if (ring_reset_seen)
        check_held("ring_out_valid", ring_out_moved, "ring_rst_n", ring_fall_time);
    end
  end

  // ===========================================================================
  // Status counters
  // ===========================================================================

  int           slice_ensembles = 0;
  int           slice_restarts  = 0;
  bit           traffic_on      = 1'b0;

  task automatic check_status(int ensembles, int restarts, int mode);
    slice_ensembles = ensembles;
    slice_restarts  = restarts;
    wait_ring(10);
    @(negedge core_clk);
    stat_mode = mode;
    ring_read(NODE_TOP, ADDR_RESULTS);
    ring_read(NODE_TOP, ADDR_ENSEMBLES);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(s + 1, ADDR_SLICE_ENS);
      ring_read(s + 1, ADDR_RESTARTS);
    end
    ring_idle();
    stat_mode = WORD_ANY;
  endtask

  // Core reset of STATUS_RESET ring cycles with RESULTS and ENSEMBLES read
  // back to back. The counters clear at core edge 5 of the reset, and every
  // read whose data word reaches node 0 from eight ring cycles after that
  // edge must return 0. The pin rises 0.1 ns after a falling edge of
  // ring_clk, so that every such reset leaves the status transfer at the
  // same point of the ring cycle. The ring must be idle.
  longint       core_release_edge = 0;

  always @(posedge core_rst_n)
    core_release_edge = ring_edge;

  task automatic status_in_core_reset();
    fork
      begin
        core_rst_n = 1'b0;
        #(STATUS_RESET * RING_PERIOD);
        @(negedge ring_clk);
        #(0.1);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CLEAR_EDGE) @(posedge core_clk);

        // A read queued now has its data word taken at the second edge after the next
        #((STATUS_SETTLE - 2) * RING_PERIOD);
        stat_mode = WORD_EXACT;
        for (int i = 0; i < STATUS_RESET / 2 - STATUS_SETTLE; i++)
          ring_read(NODE_TOP, (i % 2 == 0) ? ADDR_RESULTS : ADDR_ENSEMBLES);
        ring_idle();
        stat_mode = WORD_ANY;
      end
    join
  endtask

  // Waits for the middle of the core cycle after a ring edge whose count from
  // the last core release is position modulo SWEEP_POSITIONS. Resets at
  // every position cover each phase of a status transfer that repeats within
  // that many ring cycles.
  task automatic status_position(int position);
    @(negedge ring_clk);
    while ((ring_edge + 1 - core_release_edge) % SWEEP_POSITIONS != position)
      @(negedge ring_clk);
    @(posedge ring_clk);
    #(0.2);
    core_safe_point();
  endtask

  // Waits for the middle of the ring cycle after a ring edge whose count from
  // the last ring release is position modulo SWEEP_POSITIONS, for the same
  // sweep of the scale set transfer
  longint       ring_release_edge = 0;

  always @(posedge ring_rst_n)
    ring_release_edge = ring_edge;

  task automatic ring_position(int position);
    @(negedge ring_clk);
    while ((ring_edge + 1 - ring_release_edge) % SWEEP_POSITIONS != position)
      @(negedge ring_clk);
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Two ensembles back to back at full rate give the push figure
  task automatic test_workload();
    longint push;

    load_case(CASE_WAVE);
    load_case(CASE_RANDOM);
    start_watchdog(100000);
    initial_reset();

    expect_ensemble(CASE_WAVE);
    expect_ensemble(CASE_RANDOM);
    @(negedge core_clk);
    source_set(0, 0, 0, 1'b0);
    src_queue.push_back(CASE_WAVE);
    src_queue.push_back(CASE_RANDOM);
    wait_results(2 * RESULTS);

    if (start_cycles.size() != 2)
      report_error($sformatf("%0d start beats taken, expected 2", start_cycles.size()));
    push = start_cycles[1] - start_cycles[0];
    $display("FIGURE push_cycles %0d", push);
    if (push > PUSH_LIMIT)
      report_error($sformatf("push of %0d cycles exceeds %0d", push, PUSH_LIMIT));

    check_status(2, 0, WORD_EXACT);
  endtask

  // Bubbles, back-pressure and a stretch without res_ready longer than a
  // correlation. The next ensemble is offered throughout, so a beat taken
  // while the slices still read the ensemble would corrupt the results.
  // res_ready then stays high for eight cycles, so the four results held by
  // the block and the one held by the regression must come out at
  // consecutive edges.
  task automatic test_stalls();
    load_case(CASE_WAVE);
    load_case(CASE_EDGE);
    start_watchdog(120000);
    initial_reset();

    src_bubble_pct = 25;
    snk_ready_pct  = 60;
    expect_ensemble(CASE_WAVE);
    @(negedge core_clk);
    source_ensemble(CASE_WAVE);
    wait_source_done();
    src_bubble_pct = 0;
    src_queue.push_back(CASE_EDGE);

    stat_mode = WORD_COUNTING;
    fork
      begin
        snk_hold = 1'b1;
        wait_core(20000);
        snk_steady  = 1'b1;
        burst_armed = 1'b1;
        snk_hold    = 1'b0;
        wait_core(8);
        snk_steady  = 1'b0;
        if (burst_armed || burst_open)
          report_error("results after the hold not checked");
      end
      while (results_total < RESULTS) begin
        ring_read(NODE_TOP, ADDR_RESULTS);
        wait_ring(test_range(2, 40));
      end
    join
    ring_idle();
    stat_mode = WORD_ANY;

    check_status(1, 0, WORD_EXACT);
  endtask

  // Number formats at their bounds, then exact phase codes next to the clamps
  task automatic test_edge();
    load_case(CASE_EDGE);
    load_case(CASE_STEPS);
    start_watchdog(130000);
    initial_reset();

    src_bubble_pct = 5;
    snk_ready_pct  = 90;
    expect_ensemble(CASE_EDGE);
    expect_ensemble(CASE_STEPS);
    @(negedge core_clk);
    source_ensemble(CASE_EDGE);
    src_queue.push_back(CASE_STEPS);
    wait_results(2 * RESULTS);

    check_status(2, 0, WORD_EXACT);
  endtask

  // Beats without iq_first are dropped, and iq_first inside an ensemble restarts it.
  // Each round's last restart follows a beat of lines 1 to 3 at depth
  // 4b + 1 + round with no gap. Bins complete at every fourth sample there, so
  // over the four rounds a completed bin sits in every stage of the front end
  // when the restart beat arrives.
  task automatic test_restart();
    int first_restart;
    int restart_after;
    int old_case;
    int new_case;

    load_case(CASE_WAVE);
    load_case(CASE_RANDOM);
    start_watchdog(270000);
    initial_reset();
    wait_core_released();

    @(negedge core_clk);
    source_set(CASE_WAVE, 1, 801, 1'b0);
    wait_source_done();
    wait_core(20);

    first_restart = test_range(100, 383);
    for (int round = 0; round < 4; round++) begin
      old_case      = (round % 2 == 0) ? CASE_RANDOM : CASE_WAVE;
      new_case      = (round % 2 == 0) ? CASE_WAVE : CASE_RANDOM;
      restart_after = 384 * test_range(1, 15) + 96 * test_range(1, 3) + 4 * test_range(1, 22) + 1 + round;
      $display("round %0d: restart after beat %0d", round, restart_after);
      expect_ensemble(new_case);
      @(negedge core_clk);

      // First round only, a restart by the ensemble's own start beat
      if (round == 0) begin
        $display("round 0: first restart at beat %0d", first_restart);
        source_ensemble(old_case);
        while (src_next < first_restart) @(negedge core_clk);
      end

      source_set(old_case, 0, restart_after + 1, 1'b1);
      src_queue.push_back(new_case);
      wait_results((round + 1) * RESULTS);
    end

    if (start_cycles.size() != 9)
      report_error($sformatf("%0d start beats taken, expected 9", start_cycles.size()));
    check_status(4, 5, WORD_EXACT);
    ring_read_scale();
    ring_idle();
  endtask

  // Core reset alone in mid-load, in a cycle with iq_ready high, and at the
  // first results of nine ensembles, with ring values kept. Four resets fall
  // at an offset, in cycles, from the edge at which result 3 is due,
  // predicted from the spacing of results 1 and 2: just after that edge, 4.4
  // cycles before it, in the cycle with res_valid high, and just before the
  // edge. These pins fall close to an edge on purpose, and a result due at
  // one of the first two edges of the reset is still taken. In the next
  // five, result 3 waits with res_ready low, which rises at the first edge
  // of the reset. Every reset in the results is long, with the status read
  // during it, and the last five and a final one after a whole ensemble
  // fall at the six positions of the status sweep.
  real         due_offsets [4] = '{0.1, -4.4, -0.7, -0.05};

  task automatic test_core_reset();
    int     reset_beat;
    int     slope_floor;
    int     due_results;
    longint first_cycle;
    longint due_cycle;
    longint taken_before;
    longint taken_expected;
    longint valid_before;
    longint reset_before;
    real    delay;

    load_case(CASE_WAVE);
    load_case(CASE_RANDOM);
    slope_floor = split_floor(CASE_RANDOM);
    start_watchdog(520000);
    initial_reset();
    wait_ring_released();

    ring_write_set(K_SPEED_HALF, K_MOD_OTHER, slope_floor);
    ring_idle();

    reset_beat = test_range(500, 3000);
    @(negedge core_clk);
    source_ensemble(CASE_RANDOM);
    while (src_next < reset_beat) @(negedge core_clk);
    do
      core_safe_point();
    while (!iq_ready);
    source_ensemble(CASE_WAVE);
    core_reset_pulse(CORE_RESET_CYCLES);
    expect_ensemble(CASE_WAVE);
    wait_source_done();
    check_start_edge("reset in loading");

    // Resets in the results
    foreach (due_offsets[r]) begin
      taken_before = results_total;
      wait_results(taken_before + 1);
      first_cycle = cycle;
      wait_results(taken_before + 2);
      due_cycle = 2 * cycle - first_cycle;
      delay     = real'(due_cycle - cycle) - 0.5 + due_offsets[r];
      if (delay <= 0.0)
        report_error($sformatf("results %0d cycles apart, too close for a reset at %0.2f cycles from result 3",
                               cycle - first_cycle, due_offsets[r]));
      else
        #(delay * core_period);

      taken_expected = taken_before + ((due_offsets[r] > 0.0) ? 3 : 2);
      if (results_total != taken_expected)
        report_error($sformatf("%0d results taken before a core reset at %0.2f cycles from result 3, expected %0d",
                               results_total - taken_before, due_offsets[r], taken_expected - taken_before));
      due_results  = (due_offsets[r] < 0.0 && due_offsets[r] > -real'(OPEN_EDGES)) ? 1 : 0;
      valid_before = valid_edges;
      reset_before = reset_results;
      source_ensemble(CASE_RANDOM);
      status_in_core_reset();
      expect_ensemble(CASE_RANDOM);
      $display("core reset at %0.2f cycles from result 3, %0d results after result 2, %0d in the reset",
               due_offsets[r], results_total - taken_before - 2, reset_results - reset_before);
      if (reset_results - reset_before != due_results)
        report_error($sformatf("%0d results taken in a core reset at %0.2f cycles from result 3, expected %0d",
                               reset_results - reset_before, due_offsets[r], due_results));
      wait_core_released();
      ring_read_scale();
      check_status(0, 0, WORD_EXACT);
      check_start_edge($sformatf("reset at %0.2f cycles from result 3", due_offsets[r]));

      wait_source_done();
      if (valid_edges - valid_before != due_results)
        report_error($sformatf("res_valid high at %0d edges from a core reset at %0.2f cycles from result 3 to the end of the next load, expected %0d",
                               valid_edges - valid_before, due_offsets[r], due_results));
    end

    // Result 3 held with res_ready low and taken at the second edge of the
    // reset, at five positions of the status sweep
    for (int position = 0; position < SWEEP_POSITIONS - 1; position++) begin
      taken_before = results_total;
      wait_results(taken_before + 2);
      snk_hold = 1'b1;
      wait_core(20);
      status_position(position);
      if (!res_valid || results_total != taken_before + 2)
        report_error("result 3 not waiting with res_ready low at the core reset");
      $display("core reset at position %0d with result 3 waiting", position);
      valid_before = valid_edges;
      reset_before = reset_results;
      snk_hold     = 1'b0;
      snk_steady   = 1'b1;
      source_ensemble(CASE_RANDOM);
      status_in_core_reset();
      snk_steady   = 1'b0;
      expect_ensemble(CASE_RANDOM);
      if (reset_results - reset_before != 1)
        report_error($sformatf("%0d results taken in a core reset with result 3 waiting, expected 1",
                               reset_results - reset_before));
      if (valid_edges - valid_before != OPEN_EDGES)
        report_error($sformatf("res_valid high at %0d edges of a core reset with result 3 waiting, expected %0d",
                               valid_edges - valid_before, OPEN_EDGES));
      wait_core_released();
      check_status(0, 0, WORD_EXACT);
      check_start_edge("reset with result 3 waiting");
    end

    wait_results(results_total + RESULTS);
    check_status(1, 0, WORD_EXACT);
    ring_read_scale();
    ring_idle();

    // Last position of the sweep, after a whole ensemble
    status_position(SWEEP_POSITIONS - 1);
    $display("core reset at position %0d after a whole ensemble", SWEEP_POSITIONS - 1);
    status_in_core_reset();
    wait_core_released();
    check_status(0, 0, WORD_EXACT);
  endtask

  // Ring reset alone during loading, with a packet in flight, and during
  // results. A last ring reset falls in the cycle in which a read's header
  // leaves the block, with a second read behind it, so the header and data
  // word still come out at the first two edges and the second read does not.
  task automatic test_ring_reset();
    load_case(CASE_RANDOM);
    start_watchdog(70000);
    initial_reset();
    wait_ring_released();

    expect_ensemble(CASE_RANDOM);
    @(negedge core_clk);
    source_ensemble(CASE_RANDOM);
    while (src_next < 2000) @(negedge core_clk);

    ring_write_set(K_SPEED_HALF, K_MOD_OTHER, FLOOR_RESET + 512);
    ring_idle();

    ring_read(NODE_TOP, ADDR_K_SPEED);
    ring_write(NODE_TOP, ADDR_K_MOD, 777);
    ring_read(SLICES, ADDR_ID);
    wait_ring(9);
    ring_safe_point();
    ring_reset_pulse(RING_RESET_CYCLES);

    // Words at edges 4 and 5 are dropped, those at 6 and 7 taken
    ring_at_release_edge(4);
    ring_send_raw(ring_header(1'b0, NODE_TOP, ADDR_ID), 16'h0000);
    ring_read(NODE_TOP, ADDR_K_SPEED);
    ring_idle();
    ring_read_scale();
    ring_idle();

    wait_results(100);
    ring_safe_point();
    ring_reset_pulse(RING_RESET_CYCLES);
    wait_ring_released();
    check_status(0, 0, WORD_COUNTING);
    ring_read_scale();

    wait_results(RESULTS);
    check_status(1, 0, WORD_EXACT);

    ring_read(NODE_TOP, ADDR_ID);
    ring_read(NODE_TOP, ADDR_K_SPEED);
    @(negedge ring_clk);
    while (!(ring_out_valid && exp_due.size() == 4 && exp_due[0] == ring_edge + 1)) @(negedge ring_clk);
    #(0.2 + 0.01 * real'(test_range(0, 300)));
    ring_reset_pulse(RING_RESET_CYCLES);
    wait_ring_released();
    ring_read_scale();
    check_status(1, 0, WORD_EXACT);
  endtask

  // Both resets at once from random traffic, then a full ensemble
  task automatic test_both_resets();
    int  reset_beat;

    load_case(CASE_RANDOM);
    load_case(CASE_EDGE);
    start_watchdog(90000);
    initial_reset();
    wait_ring_released();

    src_bubble_pct = 20;
    snk_ready_pct  = 70;
    tx_gap_pct     = 30;
    reset_beat     = test_range(500, 12000);
    $display("both resets at beat %0d", reset_beat);
    @(negedge core_clk);
    source_ensemble(CASE_RANDOM);

    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        if (test_range(0, 1) == 1)
          ring_write(test_range(0, 10), test_range(0, 12), int'(next_random(test_rng)));
        else
          ring_read(test_range(0, 10), test_range(0, 12));
        wait_ring(test_range(0, 4));
      end
    join_none
    while (src_next < reset_beat) @(negedge core_clk);
    traffic_on = 1'b0;

    ring_safe_point();
    @(negedge core_clk);
    #(core_period * 0.2);
    src_bubble_pct = 0;
    snk_ready_pct  = 100;
    tx_gap_pct     = 0;
    source_ensemble(CASE_EDGE);
    both_reset_pulse();
    expect_ensemble(CASE_EDGE);

    ring_at_release_edge(RING_FIRST_EDGE);
    ring_read_scale();
    ring_idle();
    wait_core_released();
    check_start_edge("both resets");
    check_status(0, 0, WORD_EXACT);

    wait_results(RESULTS);
    check_status(1, 0, WORD_EXACT);
  endtask

  // Displacements of a few codes, where one code in any frame moves the
  // results, at a modulus scale with digits 9, A, C and 3
  task automatic test_faint();
    load_case(CASE_FAINT);
    start_watchdog(70000);
    initial_reset();
    wait_ring_released();

    ring_write(NODE_TOP, ADDR_K_MOD, K_MOD_WIDE);
    ring_idle();
    expect_ensemble(CASE_FAINT);
    @(negedge core_clk);
    source_ensemble(CASE_FAINT);
    wait_results(RESULTS);
    for (int b = 0; b < BINS; b++)
      if (bin_entry[b] != hist_cycle.size() - 1)
        report_error($sformatf("bin %0d did not use the written K_MOD", b));

    check_status(1, 0, WORD_EXACT);
    ring_read_scale();
    ring_idle();
  endtask

  logic [15:0] pattern_list [4]  = '{16'h0000, 16'hFFFF, 16'hA5C3, 16'h5A3C};
  int          unlisted_list [6] = '{'h001, 'h004, 'h007, 'h00A, 'h100, 'h1FF};

  // Every register of every node, errors, pass-through and back-to-back packets
  task automatic test_ring_regs();
    logic [15:0] pattern;

    start_watchdog(40000);
    initial_reset();
    wait_ring_released();
    wait_core_released();

    stat_mode = WORD_EXACT;
    ring_read_scale();
    ring_read(NODE_TOP, ADDR_RESULTS);
    ring_read(NODE_TOP, ADDR_ENSEMBLES);
    for (int node = 1; node <= SLICES; node++) begin
      ring_read(node, ADDR_ID);
      ring_read(node, ADDR_SLICE_ENS);
      ring_read(node, ADDR_RESTARTS);
    end
    ring_idle();
    stat_mode = WORD_ANY;

    // Read and write patterns
    foreach (pattern_list[i]) begin
      pattern = pattern_list[i];
      ring_write(NODE_TOP, ADDR_K_SPEED, pattern);
      ring_write(NODE_TOP, ADDR_K_MOD, ~pattern);
      ring_write(NODE_TOP, ADDR_SLOPE_FLOOR, pattern ^ 16'h0F0F);
      ring_read_scale();
    end
    ring_idle();

    // Consecutive writes to one register
    ring_write(NODE_TOP, ADDR_K_MOD, 16'h1111);
    ring_write(NODE_TOP, ADDR_K_MOD, 16'h2222);
    ring_read(NODE_TOP, ADDR_K_MOD);
    ring_write(NODE_TOP, ADDR_K_MOD, 16'h3333);
    ring_read(NODE_TOP, ADDR_K_MOD);
    ring_idle();

    // Read-only and unlisted addresses
    for (int node = 0; node <= SLICES; node++) begin
      ring_write(node, ADDR_ID, 16'hDEAD);
      ring_write(node, 'h008, 16'h00FF);
      ring_write(node, 'h009, 16'h0F00);
      ring_read(node, ADDR_ID);
      foreach (unlisted_list[i]) begin
        if (node != NODE_TOP || (unlisted_list[i] > ADDR_SLOPE_FLOOR && unlisted_list[i] != 'h008 && unlisted_list[i] != 'h009)) begin
          ring_read(node, unlisted_list[i]);
          ring_write(node, unlisted_list[i], 16'hBEEF);
        end
      end
      if (node != NODE_TOP)
        for (int address = ADDR_K_SPEED; address <= ADDR_SLOPE_FLOOR; address++) begin
          ring_read(node, address);
          ring_write(node, address, 16'h4444);
        end
    end
    ring_read_scale();
    ring_idle();

    // Nodes beyond the ring and packets already done
    for (int node = NODE_BEYOND; node < 16; node++) begin
      ring_read(node, ADDR_ID);
      ring_write(node, ADDR_K_SPEED, 16'h5555);
    end
    ring_send_raw(16'h4000 | ring_header(1'b0, NODE_TOP, ADDR_K_SPEED), 16'h1234);
    ring_send_raw(16'h6000 | ring_header(1'b1, 3, ADDR_ID), 16'h4321);
    ring_send_raw(16'hC000 | ring_header(1'b1, NODE_TOP, ADDR_K_SPEED), 16'h0BAD);
    ring_read_scale();
    ring_idle();

    // The ring keeps working while the core is in reset
    core_safe_point();
    fork
      core_reset_pulse(300);
      begin
        tx_gap_pct = 50;
        for (int i = 0; i < 24; i++) begin
          ring_read(test_range(0, 9), test_range(0, 9) & 'h00B);
          ring_write(NODE_TOP, test_range(1, 3), int'(next_random(test_rng)));
        end
        ring_read_scale();
        ring_idle();
        tx_gap_pct = 0;
      end
    join
    wait_core_released();
    wait_ring(12);
    check_status(0, 0, WORD_EXACT);
    ring_write_set(K_SPEED_RESET, K_MOD_RESET, FLOOR_RESET);
    ring_read_scale();
    ring_idle();

    if (ring_words_out < 400)
      report_error($sformatf("only %0d ring words returned", ring_words_out));
  endtask

  // Eight ensembles back to back carry ENSEMBLES into bit 3. The first four
  // drive res_ready at random with different duty cycles, so results wait
  // for runs of edges. The last four toggle it every cycle, so a result
  // offered at an edge with res_ready low is taken at the next. +ensembles=N
  // runs N ensembles with the same pattern repeated, and 128 carry the
  // counters into bit 7.
  int          ensemble_cases [8] = '{CASE_WAVE, CASE_EDGE, CASE_RANDOM, CASE_STEPS,
                                      CASE_FAINT, CASE_RANDOM, CASE_WAVE, CASE_EDGE};
  int          ready_percents [8] = '{50, 15, 85, 30, 0, 0, 0, 0};

  task automatic test_ensembles();
    int     rounds = 8;
    longint held_before;

    void'($value$plusargs("ensembles=%d", rounds));
    for (int c = 0; c < CASES; c++)
      load_case(c);
    start_watchdog(52500 * rounds);
    initial_reset();

    for (int e = 0; e < rounds; e++)
      expect_ensemble(ensemble_cases[e % 8]);
    @(negedge core_clk);
    source_stop();
    for (int e = 0; e < rounds; e++)
      src_queue.push_back(ensemble_cases[e % 8]);

    // Sink mode of each ensemble, set while no result is due
    for (int e = 0; e < rounds; e++) begin
      snk_toggle    = (ready_percents[e % 8] == 0);
      snk_ready_pct = ready_percents[e % 8];
      held_before   = results_held;
      wait_results((e + 1) * RESULTS);
      $display("ensemble %0d: %0d results held for res_ready", e + 1, results_held - held_before);
      if (results_held == held_before)
        report_error($sformatf("ensemble %0d: no result held for res_ready", e + 1));
    end
    snk_toggle    = 1'b0;
    snk_ready_pct = 100;

    if (start_cycles.size() != rounds)
      report_error($sformatf("%0d start beats taken, expected %0d", start_cycles.size(), rounds));
    check_status(rounds, 0, WORD_EXACT);
  endtask

  // Bins of a whole ensemble that must all use the reset values
  function automatic void check_reset_bins(string what);
    int entry;
    for (int b = 0; b < BINS; b++) begin
      entry = bin_entry[b];
      if (entry < 0 || hist_k_speed[entry] != K_SPEED_RESET || hist_k_mod[entry] != K_MOD_RESET
          || hist_floor[entry] != FLOOR_RESET)
        report_error($sformatf("bin %0d did not use the reset values %s", b, what));
    end
  endfunction

  // A whole ensemble from power-up with ring_rst_n held low. Then a core
  // reset after an even number of writes, ring resets after odd and even,
  // and twice a set that the bench cannot predict written to the core
  // before a ring reset held through a core reset and a whole ensemble.
  task automatic test_config_crossing();
    int     slope_floor;
    longint event_cycle;
    longint base;

    load_case(CASE_WAVE);
    slope_floor = split_floor(CASE_WAVE);
    start_watchdog(210000);

    // Power-up, the core released while the ring stays in reset
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_abandon();
    #(CORE_RESET_CYCLES * core_period);
    core_rst_n = 1'b1;
    $asserton;
    expect_ensemble(CASE_WAVE);
    @(negedge core_clk);
    source_ensemble(CASE_WAVE);
    wait_results(RESULTS);
    check_reset_bins("with ring_rst_n low from power-up");
    ring_safe_point();
    ring_rst_n = 1'b1;
    wait_ring_released();
    base = results_total;

    ring_write(NODE_TOP, ADDR_K_SPEED, 4321);
    ring_write_set(K_SPEED_HALF, K_MOD_OTHER, slope_floor);
    ring_idle();
    wait_core(30);
    core_safe_point();
    source_ensemble(CASE_WAVE);
    core_reset_pulse(CORE_RESET_CYCLES);
    expect_ensemble(CASE_WAVE);
    wait_results(base + 2 * WINDOWS);
    if (bin_entry[0] != hist_cycle.size() - 1 || bin_entry[1] != hist_cycle.size() - 1)
      report_error("first bins after a core reset did not use the written set");

    ring_write_set(K_SPEED_HALF, K_MOD_OTHER, slope_floor);
    ring_idle();
    ring_safe_point();
    ring_reset_pulse(RING_RESET_CYCLES);
    event_cycle = cycle;
    wait_bin_after(event_cycle + SETTLE_CYCLES, base + RESULTS, "ring reset after odd writes");

    ring_write(NODE_TOP, ADDR_K_SPEED, K_SPEED_HALF);
    ring_write_set(K_SPEED_HALF, K_MOD_OTHER, slope_floor);
    ring_idle();
    event_cycle = cycle;
    wait_bin_after(event_cycle + SETTLE_CYCLES, base + RESULTS, "even writes");

    ring_safe_point();
    ring_reset_pulse(RING_RESET_CYCLES);
    event_cycle = cycle;
    wait_bin_after(event_cycle + SETTLE_CYCLES, base + RESULTS, "ring reset after even writes");

    wait_results(base + RESULTS);
    check_status(1, 0, WORD_EXACT);

    // Ring reset held through a core reset, after a set has reached the
    // core. The two ring resets fall half a sweep apart.
    for (int trial = 0; trial < 2; trial++) begin
      ring_write_set(60000, 60000, 3);
      ring_idle();
      wait_ring(16);
      ring_position(trial * SWEEP_POSITIONS / 2);
      ring_rst_n = 1'b0;
      ring_abandon();
      wait_ring(RING_RESET_CYCLES);
      core_safe_point();
      source_ensemble(CASE_WAVE);
      core_reset_pulse(CORE_RESET_CYCLES);
      expect_ensemble(CASE_WAVE);
      wait_results(base + (trial + 2) * RESULTS);
      check_reset_bins($sformatf("with ring_rst_n held low through a core reset, position %0d",
                                 trial * SWEEP_POSITIONS / 2));
      ring_safe_point();
      ring_rst_n = 1'b1;
      wait_ring_released();
      check_status(1, 0, WORD_EXACT);
    end
  endtask

  // Each reset at every core cycle of a transfer from the ring to the core
  task automatic test_reset_in_transfer();
    int     slope_floor;
    longint taken_before;

    load_case(CASE_RANDOM);
    slope_floor = split_floor(CASE_RANDOM);
    start_watchdog(120000);
    initial_reset();

    // Ring reset sweep, the first read after each release proves the reset values
    for (int k = 0; k < 90; k++) begin
      ring_at_release_edge(RING_FIRST_EDGE);
      ring_read(NODE_TOP, ADDR_K_SPEED);
      ring_idle();
      taken_before = words_taken;
      ring_write(NODE_TOP, ADDR_K_SPEED, K_SPEED_HALF);
      while (words_taken < taken_before + 2) @(negedge core_clk);
      repeat (k) @(negedge core_clk);
      #(core_period * 0.3);
      avoid_ring_edge();
      ring_reset_pulse(RING_RESET_CYCLES);
    end
    ring_at_release_edge(RING_FIRST_EDGE);
    ring_read_scale();
    ring_idle();

    // Core reset sweep, the last write leaves the other set in the ring
    ring_write(NODE_TOP, ADDR_K_MOD, K_MOD_OTHER);
    ring_write(NODE_TOP, ADDR_SLOPE_FLOOR, slope_floor);
    ring_idle();
    for (int k = 0; k < 90; k++) begin
      taken_before = words_taken;
      ring_write(NODE_TOP, ADDR_K_SPEED, (k % 2 == 1) ? K_SPEED_HALF : K_SPEED_RESET);
      while (words_taken < taken_before + 2) @(negedge core_clk);
      repeat (k) @(negedge core_clk);
      #(core_period * 0.3);
      if (k == 89)
        source_ensemble(CASE_RANDOM);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_core_released();
    end
    expect_ensemble(CASE_RANDOM);
    check_start_edge("last core reset of the sweep");
    ring_idle();

    wait_results(RESULTS);
    for (int b = 0; b < BINS; b++)
      if (bin_entry[b] != hist_cycle.size() - 1)
        report_error($sformatf("bin %0d did not use the set held in the ring", b));
    check_status(1, 0, WORD_EXACT);
  endtask

  // ===========================================================================
  // Run selection and verdict
  // ===========================================================================

  task automatic finish_test();
    int total;

    wait_core(10);
    if (exp_queue.size() != 0 || snk_index != 0)
      report_error($sformatf("%0d ensembles still expected, %0d results into the current one", exp_queue.size(), snk_index));
    if (mismatches > 0)
      report_error($sformatf("%0d results mismatched", mismatches));
    if (unpredictable > 0)
      $display("%0d results not predicted for their scale set", unpredictable);

    total = bench_errors + port_errors;
    $display("%s: %0d results taken (%0d held for res_ready), %0d ensembles checked, %0d ring words returned, %0d bench and %0d port errors",
             test_name, results_total, results_held, ensembles_done, ring_words_out, bench_errors, port_errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  initial begin : main
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));

    case (test_name)
      "both_resets":       ring_phase = 5.551;
      "ring_reset":        ring_phase = 0.611;
      "reset_in_transfer": ring_phase = 6.907;
      default:             ring_phase = 3.137;
    endcase
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));

    test_rng   = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8);
    source_rng = test_rng ^ 64'h0123_4567_89AB_CDEF;
    sink_rng   = test_rng ^ 64'h0F1E_2D3C_4B5A_6978;
    ring_rng   = test_rng ^ 64'h7766_5544_3322_1100;
    void'(next_random(test_rng));

    history_push();
    $display("%s: core_clk %0.3f ns, ring_clk %0.1f ns from %0.3f ns, seed %0d",
             test_name, core_period, RING_PERIOD, ring_phase, seed);

    fork
      run_core_clock();
      run_ring_clock();
    join_none

    case (test_name)
      "workload":          test_workload();
      "stalls":            test_stalls();
      "edge":              test_edge();
      "restart":           test_restart();
      "core_reset":        test_core_reset();
      "ring_reset":        test_ring_reset();
      "both_resets":       test_both_resets();
      "ring_regs":         test_ring_regs();
      "config_crossing":   test_config_crossing();
      "reset_in_transfer": test_reset_in_transfer();
      "faint":             test_faint();
      "ensembles":         test_ensembles();
      default:             fail_now({"unknown test '", test_name, "'"});
    endcase

    finish_test();
  end

endmodule
