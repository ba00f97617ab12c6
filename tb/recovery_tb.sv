// ============================================================================
// recovery_tb.sv : recovery, FIFO window and pclk_rst_n chip testbench
// ============================================================================

`timescale 1ns / 1ps

module recovery_tb;

  // ==========================================================================
  // Limits and file encoding
  // ==========================================================================

  localparam int STIM_SIZE   = 1 << 17;
  localparam int EXPECT_SIZE = 1 << 17;
  localparam int MAX_LINES   = 8192;
  localparam int MAX_FRAMES  = 256;
  localparam int MAX_ROWS    = 32;
  localparam int MAX_REPORTS = 25;

  localparam real CORE_PERIOD = 7.500;
  localparam real PCLK_PERIOD = 11.880;

  localparam logic [3:0] OP_WORD   = 4'h0;
  localparam logic [3:0] OP_IDLE   = 4'h1;
  localparam logic [3:0] OP_BLANK  = 4'h2;
  localparam logic [3:0] OP_RESET  = 4'h3;
  localparam logic [3:0] OP_RESUME = 4'h5;
  localparam logic [3:0] OP_ASSERT = 4'h6;
  localparam logic [3:0] OP_END    = 4'hF;

  localparam logic [3:0] EXP_PIXEL   = 4'h0;
  localparam logic [3:0] EXP_FRAME   = 4'h1;
  localparam logic [3:0] EXP_ROW     = 4'h2;
  localparam logic [3:0] EXP_SKIP    = 4'h3;
  localparam logic [3:0] EXP_RESET   = 4'h4;
  localparam logic [3:0] EXP_MEMTEST = 4'h7;
  localparam logic [3:0] EXP_END     = 4'hF;

  localparam int KIND_LINE  = 0;
  localparam int KIND_RESET = 1;
  localparam int KIND_END   = 2;
  localparam int KIND_SKIP  = 3;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        pclk_rst_n = 1'b1;
  logic        pclk_in    = 1'b0;
  logic [11:0] sen_data   = '0;
  logic        sen_lv     = 1'b0;
  logic        sen_fv     = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [4:0]  scan_in    = '0;
  wire         oclk;
  wire  [11:0] ser_data;
  wire         ser_lv;
  wire         ser_fv;
  wire  [4:0]  scan_out;

  ribwort_rmsc dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .pclk_rst_n (pclk_rst_n),
    .pclk_in    (pclk_in),
    .sen_data   (sen_data),
    .sen_lv     (sen_lv),
    .sen_fv     (sen_fv),
    .oclk       (oclk),
    .ser_data   (ser_data),
    .ser_lv     (ser_lv),
    .ser_fv     (ser_fv),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name;
  string run_name;
  string case_dir;
  string stim_file;
  string expect_file;
  int    seed = 1;
  int    ppm = 0;
  // 1 keeps the RTL's assertions armed through a frame that breaks the rules
  int    broken_assertions = 0;
  // Power-up from the simulator's random start: the first reset's pins (1
  // rst_n alone, 3 both) and its length in ns
  int    power_up = 0;
  real   power_up_ns = 0.0;
  real   pclk_period = 0.0;
  real   pclk_phase = 0.0;
  real   oclk_period = 3.0 * CORE_PERIOD;
  bit    started = 1'b0;
  bit    judging = 1'b0;
  int    error_count = 0;
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int junk(int index);
    return ((index * 'h2C5) ^ 'h135) & 'hFFF;
  endfunction

  task automatic report(string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR [%s] at %0.3f ns: %s", run_name, $realtime, message);
    else if (error_count == MAX_REPORTS + 1)
      $display("ERROR [%s] further errors are counted, not printed", run_name);
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [20:0] stimulus [STIM_SIZE];
  logic [20:0] expected [EXPECT_SIZE];

  int line_count = 0;
  int line_kind   [MAX_LINES];
  int line_first  [MAX_LINES];
  int line_length [MAX_LINES];
  int line_frame  [MAX_LINES];
  int line_row    [MAX_LINES];
  int line_delay  [MAX_LINES];
  bit line_opt    [MAX_LINES];
  bit line_last   [MAX_LINES];

  task automatic load_vectors();
    int frame;
    int delay;
    int height;
    int index;
    logic [3:0] kind;

    foreach (stimulus[i]) stimulus[i] = 21'h100000;
    foreach (expected[i]) expected[i] = 21'h100000;
    $readmemh(stim_file, stimulus);
    $readmemh(expect_file, expected);
    if (stimulus[0][20] || expected[0][20])
      $fatal(1, "BENCH FAIL: cannot read %s or %s", stim_file, expect_file);

    frame = -1;
    delay = 0;
    height = 0;
    index = expected[0][19:16] == EXP_MEMTEST ? 1 : 0;
    forever begin
      if (index >= EXPECT_SIZE || expected[index][20] || line_count >= MAX_LINES)
        $fatal(1, "BENCH FAIL: %s has no end entry within its limits", expect_file);
      kind = expected[index][19:16];
      if (kind == EXP_FRAME || kind == EXP_ROW) begin
        line_kind[line_count]  = KIND_LINE;
        line_first[line_count] = index + 1;
        line_opt[line_count]   = expected[index][15];
        if (kind == EXP_FRAME) begin
          frame  = int'(expected[index][14:0]);
          delay  = int'(expected[index + 8][11:0]);
          height = int'(expected[index + 6][11:0]);
          line_row[line_count] = -1;
        end else begin
          line_row[line_count] = int'(expected[index][14:0]);
        end
        line_frame[line_count] = frame;
        line_delay[line_count] = delay;
        line_last[line_count]  = line_row[line_count] == height - 1;
        index++;
        while (expected[index][20:16] == {1'b0, EXP_PIXEL}) index++;
        line_length[line_count] = index - line_first[line_count];
        line_count++;
      end else if (kind == EXP_SKIP) begin
        line_kind[line_count]  = KIND_SKIP;
        line_frame[line_count] = int'(expected[index][14:0]);
        line_count++;
        index++;
      end else if (kind == EXP_RESET) begin
        line_kind[line_count] = KIND_RESET;
        line_count++;
        index++;
      end else if (kind == EXP_END) begin
        line_kind[line_count] = KIND_END;
        line_count++;
        break;
      end else begin
        $fatal(1, "BENCH FAIL: %s entry %0d (0x%05x) is not a header", expect_file, index,
               expected[index][19:0]);
      end
    end

    // A skipped frame ends where the status line of the frame after it is due
    for (int line = 0; line < line_count; line++)
      if (line_kind[line] == KIND_SKIP
          && !(line + 1 < line_count && line_kind[line + 1] == KIND_LINE && line_row[line + 1] < 0
               && line_frame[line + 1] == line_frame[line] + 1))
        $fatal(1, "BENCH FAIL: %s: skipped frame %0d is not followed by the next frame's status line",
               expect_file, line_frame[line]);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    longint edge_count;
    wait (started);
    edge_count = 0;
    forever begin
      #((real'(edge_count) + 0.5) * CORE_PERIOD - $realtime) core_clk = 1'b1;
      #((real'(edge_count) + 1.0) * CORE_PERIOD - $realtime) core_clk = 1'b0;
      edge_count++;
    end
  end

  real pclk_next_rise = 0.0;

  initial begin : pclk_clock
    longint edge_count;
    wait (started);
    edge_count = 1;
    forever begin
      pclk_next_rise = pclk_phase + real'(edge_count) * pclk_period;
      #(pclk_next_rise - $realtime) pclk_in = 1'b1;
      pclk_next_rise = pclk_phase + real'(edge_count + 1) * pclk_period;
      #(pclk_phase + (real'(edge_count) + 0.5) * pclk_period - $realtime) pclk_in = 1'b0;
      edge_count++;
    end
  end

  // Distance in ns from t to the nearest edge of either clock
  function automatic real edge_distance(real t);
    real units;
    real nearest;
    real distance;
    units = (t - 0.5 * CORE_PERIOD) / (0.5 * CORE_PERIOD);
    nearest = units - $floor(units + 0.5);
    distance = (nearest < 0.0 ? -nearest : nearest) * 0.5 * CORE_PERIOD;
    units = (t - pclk_phase) / (0.5 * pclk_period);
    nearest = units - $floor(units + 0.5);
    nearest = (nearest < 0.0 ? -nearest : nearest) * 0.5 * pclk_period;
    return nearest < distance ? nearest : distance;
  endfunction

  // Move t later until both reset edges stay 0.3 ns clear of every clock
  // edge, so that no reset edge meets a clock edge in one time step.
  function automatic real clear_of_edges(real t, real length);
    while (edge_distance(t) < 0.3 || edge_distance(t + length) < 0.3) t += 0.25;
    return t;
  endfunction

  // ==========================================================================
  // Sensor driver
  // ==========================================================================

  event  reset_event;
  int    reset_kind = 0;
  real   reset_length = 0.0;
  real   reset_assert_time = 0.0;
  int    reset_count = 0;
  bit    stim_done = 1'b0;
  real   stim_done_time = 0.0;
  real   max_line_period = 0.0;

  // Input line starts, at the PCLK_IN edge that samples the first word
  real   row_time   [MAX_FRAMES][MAX_ROWS];
  real   row_period [MAX_FRAMES];
  int    row_count  [MAX_FRAMES];
  int    input_frames = 0;

  initial begin : driver
    int  position;
    int  run_left;
    int  run_index;
    int  slack_left;
    int  resume;
    int  junk_index;
    bit  in_reset;
    int  row;
    bit  previous_fv;
    bit  previous_lv;
    int  whole;
    real fraction;
    logic [20:0] entry;

    wait (started);
    position = 0;
    run_left = 0;
    run_index = 0;
    slack_left = 0;
    resume = 0;
    in_reset = 0;
    junk_index = 0;
    row = -1;
    previous_fv = 0;
    previous_lv = 0;
    foreach (row_count[i]) row_count[i] = 0;

    forever begin
      @(negedge pclk_in);

      if (in_reset && slack_left == 0 && reset_assert_time + reset_length < pclk_next_rise) begin
        in_reset = 0;
        position = resume;
      end
      if (in_reset && slack_left > 0) begin
        entry = stimulus[position];
        position++;
        slack_left--;
        sen_fv   = entry[13];
        sen_lv   = entry[12];
        sen_data = entry[11:0];
      end else if (in_reset) begin
        // Inputs while a reset is asserted: the line goes on for two words
        sen_data = 12'(junk(junk_index + 100));
        if (junk_index >= 2) begin
          sen_lv = 1'b0;
          sen_fv = 1'b0;
        end
        junk_index++;
      end else if (run_left > 0) begin
        sen_data = 12'(junk(run_index));
        run_index++;
        run_left--;
      end else if (!stim_done) begin
        entry = stimulus[position];
        position++;
        while (entry[19:16] == OP_ASSERT) begin
          set_assertions(entry[0]);
          entry = stimulus[position];
          position++;
        end
        case (entry[19:16])
          OP_WORD: begin
            sen_fv   = entry[13];
            sen_lv   = entry[12];
            sen_data = entry[11:0];
          end
          OP_IDLE, OP_BLANK: begin
            sen_fv   = entry[19:16] == OP_BLANK;
            sen_lv   = 1'b0;
            sen_data = 12'(junk(0));
            run_index = 1;
            run_left = int'(entry[15:0]) - 1;
          end
          OP_RESET: begin
            // The reset lands 0 to 7 slack words and a random fraction of a
            // PCLK_IN period on, both drawn from the seed
            whole = int'(next_random() % 8);
            fraction = real'(next_random() % 1000) / 1000.0;
            reset_kind = int'(entry[13:12]);
            reset_length = real'(entry[11:0]);
            reset_assert_time = clear_of_edges(pclk_next_rise + (real'(whole) + fraction) * pclk_period,
                                               reset_length);
            resume = position;
            while (resume < STIM_SIZE - 1 && stimulus[resume][20:16] != {1'b0, OP_RESUME}) resume++;
            if (stimulus[resume][20:16] != {1'b0, OP_RESUME})
              $fatal(1, "BENCH FAIL: reset at stimulus entry %0d has no resume entry", position - 1);
            resume++;
            in_reset = 1;
            junk_index = 0;
            -> reset_event;
            entry = stimulus[position];
            position++;
            slack_left = whole;
            sen_fv   = entry[13];
            sen_lv   = entry[12];
            sen_data = entry[11:0];
          end
          OP_END: begin
            stim_done = 1;
            stim_done_time = $realtime;
            sen_fv   = 1'b0;
            sen_lv   = 1'b0;
            sen_data = '0;
          end
          default: $fatal(1, "BENCH FAIL: stimulus entry %0d (0x%05x) not understood", position - 1, entry);
        endcase
      end

      // Line starts as the chip samples them
      @(posedge pclk_in);
      if (sen_fv && !previous_fv) begin
        input_frames++;
        row = -1;
      end
      if (sen_fv && sen_lv && !previous_lv && input_frames > 0 && input_frames <= MAX_FRAMES) begin
        row++;
        if (row < MAX_ROWS) begin
          row_time[input_frames - 1][row] = $realtime;
          row_count[input_frames - 1] = row + 1;
        end
        if (row == 1) begin
          row_period[input_frames - 1] = $realtime - row_time[input_frames - 1][0];
          if (row_period[input_frames - 1] > max_line_period)
            max_line_period = row_period[input_frames - 1];
        end
      end
      previous_fv = sen_fv;
      previous_lv = sen_lv;
    end
  end

  // ==========================================================================
  // RTL assertions
  // ==========================================================================

  // A frame that breaks the sensor rules may underrun or overflow the output
  // FIFO, which the datasheet allows. The stimulus turns the assertions off
  // from row 4 of such a frame, before its pixels reach the FIFO, and on
  // again from row 3 of the next frame, before that frame's pixels do.
  task automatic set_assertions(bit armed);
    if (broken_assertions != 0) return;
    if (armed) begin
      $asserton(0, dut);
      $display("[%s] at %0.3f ns: RTL assertions armed", run_name, $realtime);
    end else begin
      $assertoff(0, dut);
      $display("[%s] at %0.3f ns: RTL assertions off", run_name, $realtime);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit  aborting = 1'b0;
  real rst_fall_time = 0.0;
  string reset_names [4] = '{"none", "rst_n", "pclk_rst_n", "rst_n and pclk_rst_n"};

  initial begin : resets
    wait (started);
    forever begin
      @(reset_event);
      #(reset_assert_time - $realtime);
      if (reset_kind[0]) rst_n = 1'b0;
      if (reset_kind[1]) pclk_rst_n = 1'b0;
      if (reset_kind[0]) rst_fall_time = $realtime;
      $display("[%s] reset %0d: %s asserted at %0.3f ns for %0.1f ns", run_name, reset_count + 1,
               reset_names[reset_kind], $realtime, reset_length);
      aborting = 1;
      reset_count++;

      // Output must stop within four OCLK periods
      #(4.0 * oclk_period + 0.05);
      if (ser_lv || ser_fv)
        report($sformatf("reset %0d: output still active four OCLK periods after the reset",
                         reset_count));
      finish_abort();

      #(reset_assert_time + reset_length - $realtime);
      rst_n = 1'b1;
      pclk_rst_n = 1'b1;
    end
  end

  // Outputs held low while rst_n is low
  always @(posedge core_clk or negedge core_clk) begin
    if (judging && !rst_n && $realtime > rst_fall_time && (oclk || ser_lv || ser_fv || ser_data != '0))
      report($sformatf("oclk %b ser_lv %b ser_fv %b ser_data 0x%03x while rst_n is low",
                       oclk, ser_lv, ser_fv, ser_data));
  end

  // ==========================================================================
  // Reset probe
  // ==========================================================================

  // First white-box probe. The core's synchronous units take
  // u_core.fifo_rd_rst_n as input_ok, so it may change only at a CORE_CLK
  // rising edge, within that edge's delta cycles, also when pclk_rst_n
  // alone changes between edges.
  bit  probing = 1'b0;
  real core_rise_time = -1.0;
  int  probe_changes = 0;
  int  probe_falls = 0;
  int  probe_errors = 0;

  always @(posedge core_clk) core_rise_time = $realtime;

  always @(dut.u_core.fifo_rd_rst_n) begin
    if (probing && rst_n) begin
      probe_changes++;
      if (!dut.u_core.fifo_rd_rst_n) probe_falls++;
      if ($realtime != core_rise_time || !core_clk) begin
        probe_errors++;
        report($sformatf("u_core.fifo_rd_rst_n %s %0.3f ns after the CORE_CLK rising edge at %0.3f ns",
                         dut.u_core.fifo_rd_rst_n ? "rises" : "falls", $realtime - core_rise_time,
                         core_rise_time));
      end
    end
  end

  // ==========================================================================
  // Word-order probe
  // ==========================================================================

  // Second white-box probe. Every word the core takes from the input FIFO
  // must be a word sampled at the pins, in the order sampled, with none
  // skipped. After pclk_rst_n or rst_n falls the read side may go on for a
  // few CORE_CLK edges, but only with words sampled before the fall. After
  // the release any number of leading words may be missing, so the first
  // words taken are looked up among those sampled since the release, and
  // strict order holds from there.
  localparam int WORD_RING = 1 << 16;
  localparam int MAX_CANDIDATES = 16;
  localparam int MATCH_RUN = 8;

  logic [13:0] sampled_word [WORD_RING];
  real         sampled_time [WORD_RING];
  longint      sampled_count = 0;

  bit     input_held = 1'b0;
  longint held_from = 0;
  real    held_time = 0.0;
  longint search_from = 0;
  real    release_time = 0.0;
  bit     in_order = 1'b0;
  longint next_word = 0;
  longint candidates [$];
  int     candidate_run = 0;

  logic [13:0] taken_before;
  bit     valid_before = 1'b0;
  bit     ok_before = 1'b0;
  real    negedge_time = 0.0;
  real    stop_time = -1.0;

  int     words_taken = 0;
  int     order_starts = 0;
  int     order_errors = 0;

  function automatic string word_text(logic [13:0] word);
    return $sformatf("0x%03x lv %b fv %b", word[13:2], word[1], word[0]);
  endfunction

  function automatic string sampled_text(longint index);
    return $sformatf("%s sampled at %0.3f ns", word_text(sampled_word[index % WORD_RING]),
                     sampled_time[index % WORD_RING]);
  endfunction

  // Where a newer word was sampled, for the report
  function automatic string newer_place(logic [13:0] word, longint from);
    for (longint index = sampled_count - 1; index >= from && index >= sampled_count - 64; index--)
      if (sampled_word[index % WORD_RING] == word)
        return $sformatf(", the word sampled at %0.3f ns", sampled_time[index % WORD_RING]);
    return "";
  endfunction

  task automatic order_error(string message);
    order_errors++;
    report($sformatf("word-order probe: %s", message));
  endtask

  // Words as the chip samples them
  always @(posedge pclk_in) begin
    sampled_word[sampled_count % WORD_RING] = {sen_data, sen_lv, sen_fv};
    sampled_time[sampled_count % WORD_RING] = $realtime;
    sampled_count++;
  end

  always @(rst_n or pclk_rst_n) begin
    if (!(rst_n && pclk_rst_n) && !input_held) begin
      input_held = 1;
      held_from = sampled_count;
      held_time = $realtime;
    end else if (rst_n && pclk_rst_n && input_held) begin
      input_held = 0;
      search_from = sampled_count;
      release_time = $realtime;
      in_order = 0;
      candidates.delete();
    end
  end

  // Read side values as the next CORE_CLK edge takes them
  always @(negedge core_clk) begin
    taken_before = {dut.u_core.u_capture.word_data, dut.u_core.u_capture.word_lv,
                    dut.u_core.u_capture.word_fv};
    valid_before = dut.u_core.u_capture.word_valid;
    ok_before = dut.u_core.fifo_rd_rst_n;
    negedge_time = $realtime;
  end

  always @(negedge dut.u_core.fifo_rd_rst_n or negedge rst_n) stop_time = $realtime;

  // A fall between the negedge and this edge stops the take. A fall in this
  // edge's own time step comes from this edge and does not.
  always @(posedge core_clk) begin
    if (judging && rst_n && ok_before && valid_before
        && !(stop_time > negedge_time && stop_time < $realtime))
      take_word(taken_before);
  end

  task automatic take_word(logic [13:0] word);
    longint limit;
    longint kept [$];
    words_taken++;
    limit = input_held ? held_from : sampled_count;

    if (in_order) begin
      if (next_word >= limit) begin
        order_error($sformatf("took %s, and no word sampled before the reset fall at %0.3f ns is left%s",
                              word_text(word), held_time, newer_place(word, held_from)));
        in_order = 0;
        search_from = next_word;
      end else if (sampled_word[next_word % WORD_RING] != word) begin
        order_error($sformatf("took %s, expected %s%s", word_text(word), sampled_text(next_word),
                              newer_place(word, next_word)));
        in_order = 0;
        search_from = next_word;
      end else begin
        next_word++;
      end
      return;
    end

    // First words after a release: candidates are followed until one is left
    if (candidates.size() == 0) begin
      for (longint index = search_from; index < limit && candidates.size() < MAX_CANDIDATES; index++)
        if (index >= sampled_count - WORD_RING && sampled_word[index % WORD_RING] == word)
          candidates.push_back(index + 1);
      candidate_run = 1;
      if (candidates.size() == 0) begin
        if (search_from < limit)
          order_error($sformatf("took %s, none of the words from the %s on", word_text(word),
                                sampled_text(search_from)));
        else if (input_held)
          order_error($sformatf("took %s, and no word sampled before the reset fall at %0.3f ns is left%s",
                                word_text(word), held_time, newer_place(word, held_from)));
        else
          order_error($sformatf("took %s before any word was sampled after the release at %0.3f ns",
                                word_text(word), release_time));
        return;
      end
    end else begin
      foreach (candidates[i])
        if (candidates[i] < limit && sampled_word[candidates[i] % WORD_RING] == word)
          kept.push_back(candidates[i] + 1);
      if (kept.size() == 0) begin
        order_error($sformatf("took %s, expected %s%s", word_text(word), sampled_text(candidates[0]),
                              newer_place(word, candidates[0])));
        search_from = candidates[0];
        candidates.delete();
        return;
      end
      candidates = kept;
      candidate_run++;
    end
    if (candidates.size() == 1 || candidate_run >= MATCH_RUN) begin
      in_order = 1;
      next_word = candidates[0];
      candidates.delete();
      order_starts++;
    end
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================

  int  next_line = 0;
  int  current = 0;
  bit  in_line = 1'b0;
  bit  in_frame = 1'b0;
  bit  skipping = 1'b0;
  bit  skip_line = 1'b0;
  int  skipped_lines = 0;
  int  pixel = 0;
  bit  previous_ser_lv = 1'b0;
  bit  previous_ser_fv = 1'b0;
  int  lines_checked = 0;
  int  frames_checked = 0;
  int  pixel_errors = 0;

  real delay_min = 0.0;
  real delay_max = 0.0;
  int  offsets_taken = 0;

  function automatic string line_name(int line);
    if (line_row[line] < 0) return $sformatf("frame %0d status line", line_frame[line]);
    return $sformatf("frame %0d row %0d", line_frame[line], line_row[line]);
  endfunction

  // A skipped frame lasts until the LINE_DELAY after input row 3 of the next
  // frame, where that frame's status line is due
  function automatic bit skip_over(int line);
    int frame;
    frame = line_frame[line] + 1;
    if (frame >= MAX_FRAMES || frame >= input_frames || row_count[frame] < 4) return 0;
    return $realtime >= row_time[frame][3] + real'(line_delay[line + 1]) * CORE_PERIOD;
  endfunction

  task automatic compare_pixel(int line, int index, logic [11:0] value);
    logic [11:0] wanted;
    wanted = expected[line_first[line] + index][11:0];
    if (value !== wanted) begin
      pixel_errors++;
      report($sformatf("%s pixel %0d: got 0x%03x, expected 0x%03x", line_name(line), index,
                       value, wanted));
    end
  endtask

  // Skip what the reset cut off, up to and past its marker
  task automatic finish_abort();
    if (in_line && !line_opt[current])
      report($sformatf("%s cut by reset %0d after %0d pixels", line_name(current), reset_count, pixel));
    in_line = 0;
    in_frame = 0;
    while (next_line < line_count && line_kind[next_line] == KIND_LINE) begin
      if (!line_opt[next_line])
        report($sformatf("%s never left before reset %0d", line_name(next_line), reset_count));
      next_line++;
    end
    if (next_line < line_count && line_kind[next_line] == KIND_RESET) next_line++;
    else report($sformatf("reset %0d has no marker in the expected output", reset_count));
    previous_ser_lv = ser_lv;
    previous_ser_fv = ser_fv;
    aborting = 0;
  endtask

  task automatic start_line(real now);
    real delay;
    int  frame;
    int  row;

    if (next_line >= line_count || line_kind[next_line] != KIND_LINE) begin
      report(aborting ? "a line started after the reset" : "a line started where none is expected");
      return;
    end
    current = next_line;
    next_line++;
    in_line = 1;
    pixel = 0;
    frame = line_frame[current];
    row = line_row[current];

    // ser_fv rises with the status line and stays high to the last row
    if (row < 0) begin
      if (previous_ser_fv || !ser_fv)
        report($sformatf("ser_fv does not rise with the %s (ser_fv %b before, %b now)", line_name(current),
                         previous_ser_fv, ser_fv));
      in_frame = 1;
    end else if (!ser_fv || !in_frame) begin
      report($sformatf("%s starts outside a frame (ser_fv %b)", line_name(current), ser_fv));
    end

    // Start after LINE_DELAY from input row r + 4, or row 3 for the status line
    if (frame >= MAX_FRAMES || frame >= input_frames) return;
    if (row < 0) begin
      if (row_count[frame] < 4) return;
      delay = now - row_time[frame][3] - real'(line_delay[current]) * CORE_PERIOD;
    end else if (row < MAX_ROWS && row < row_count[frame]) begin
      delay = now - row_time[frame][row] - 4.0 * row_period[frame] - real'(line_delay[current]) * CORE_PERIOD;
    end else begin
      return;
    end
    if (delay < 0.0 || delay > 16.0 * CORE_PERIOD)
      report($sformatf("%s starts %0.3f ns after LINE_DELAY (%0d cycles) has run out",
                       line_name(current), delay, line_delay[current]));
    if (offsets_taken == 0 || delay < delay_min) delay_min = delay;
    if (offsets_taken == 0 || delay > delay_max) delay_max = delay;
    offsets_taken++;
  endtask

  task automatic end_line();
    in_line = 0;
    if (pixel != line_length[current]) begin
      if (aborting && line_opt[current]) return;
      report($sformatf("%s has %0d pixels, not %0d", line_name(current), pixel, line_length[current]));
    end
    lines_checked++;
    if (line_last[current]) begin
      in_frame = 0;
      frames_checked++;
    end
  endtask

  always @(posedge oclk or negedge oclk) begin
    if (judging && rst_n) begin
      // Lines of a frame that broke the rules are counted, not checked
      if (!skipping && next_line < line_count && line_kind[next_line] == KIND_SKIP && !in_line) begin
        skipping = 1;
        in_frame = 0;
        $display("[%s] at %0.3f ns: output of frame %0d not checked", run_name, $realtime,
                 line_frame[next_line]);
      end
      if (skipping && !skip_line && !(ser_lv && !previous_ser_lv) && skip_over(next_line)) begin
        skipping = 0;
        $display("[%s] at %0.3f ns: checking again after %0d lines of frame %0d (ser_fv %b)", run_name,
                 $realtime, skipped_lines, line_frame[next_line], ser_fv);
        next_line++;
      end

      if (skipping) begin
        if (ser_lv && !previous_ser_lv) begin
          skip_line = 1;
          skipped_lines++;
        end else if (!ser_lv) begin
          skip_line = 0;
        end
      end else if (ser_lv && !previous_ser_lv) begin
        start_line($realtime);
        if (in_line) begin
          compare_pixel(current, 0, ser_data);
          pixel = 1;
        end
      end else if (ser_lv && in_line) begin
        if (pixel < line_length[current]) compare_pixel(current, pixel, ser_data);
        else if (pixel == line_length[current])
          report($sformatf("%s runs past %0d pixels", line_name(current), line_length[current]));
        pixel++;
      end else if (!ser_lv && previous_ser_lv && in_line) begin
        end_line();
      end

      if (!skipping) begin
        if (!ser_lv && ser_data != '0)
          report($sformatf("ser_data 0x%03x while ser_lv is low", ser_data));
        if (!ser_lv && in_frame && !ser_fv && !aborting)
          report("ser_fv falls inside a frame");
        if (!ser_lv && !in_frame && ser_fv && !aborting)
          report($sformatf("ser_fv high outside a frame, before %s",
                           next_line < line_count && line_kind[next_line] == KIND_LINE
                           ? line_name(next_line) : "the end"));
      end
      previous_ser_lv = ser_lv;
      previous_ser_fv = ser_fv;
    end
  end

  // OCLK is CORE_CLK divided by three, high for 1.5 periods
  real oclk_rise_time = 0.0;
  bit  oclk_seen = 1'b0;

  always @(posedge oclk or negedge oclk) begin
    if (judging && rst_n && pclk_rst_n) begin
      if (oclk) begin
        if (oclk_seen && ($realtime - oclk_rise_time - oclk_period > 0.01
                          || oclk_rise_time + oclk_period - $realtime > 0.01))
          report($sformatf("OCLK period %0.3f ns", $realtime - oclk_rise_time));
        oclk_rise_time = $realtime;
        oclk_seen = 1;
      end else if (oclk_seen && ($realtime - oclk_rise_time - 1.5 * CORE_PERIOD > 0.01
                                 || oclk_rise_time + 1.5 * CORE_PERIOD - $realtime > 0.01)) begin
        report($sformatf("OCLK high for %0.3f ns", $realtime - oclk_rise_time));
      end
    end else begin
      oclk_seen = 0;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    real release_time;
    real limit;

    if (!$value$plusargs("test=%s", test_name)) test_name = "short_frame";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 0;
    if (!$value$plusargs("broken_assertions=%d", broken_assertions)) broken_assertions = 0;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/recovery";
    if (!$value$plusargs("power_up=%d", power_up)) power_up = 0;
    if (!$value$plusargs("power_up_ns=%f", power_up_ns)) power_up_ns = 0.0;
    if (power_up != 0 && ((power_up != 1 && power_up != 3) || power_up_ns <= 0.0))
      $fatal(1, "BENCH FAIL: +power_up=%0d +power_up_ns=%0.1f is not a power-up reset", power_up, power_up_ns);
    stim_file = $sformatf("%s/%s.stim.hex", case_dir, test_name);
    expect_file = $sformatf("%s/%s.expect.hex", case_dir, test_name);
    run_name = $sformatf("%s,seed=%0d,ppm=%0d", test_name, seed, ppm);

    // PCLK_IN off by ppm, start phase from the seed
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0) random_state = 1;
    void'(next_random());
    pclk_period = PCLK_PERIOD / (1.0 + real'(ppm) * 1.0e-6);
    pclk_phase = real'(next_random() % 100000) / 100000.0 * pclk_period;

    load_vectors();
    $display("[%s] CORE_CLK %0.3f ns, PCLK_IN %0.5f ns, phase %0.3f ns, %0d expected lines",
             run_name, CORE_PERIOD, pclk_period, pclk_phase, line_count);
    started = 1;

    // First reset 1 ns in, both or at power-up as the run says
    #1.0;
    rst_n = 1'b0;
    pclk_rst_n = power_up == 1;
    rst_fall_time = $realtime;
    judging = power_up == 0;
    if (power_up != 0) release_time = clear_of_edges(1.0 + power_up_ns, 0.0);
    else release_time = clear_of_edges(200.0 + pclk_phase, 0.0);
    #(release_time - $realtime);
    rst_n = 1'b1;
    pclk_rst_n = 1'b1;

    // From a random start the checks begin four OCLK periods after the
    // release. A two-state simulator gives no falling edge on a reset net
    // that starts at 0, so the registers behind it keep their drawn values
    // until their own clock's next edge, and the output banks see no OCLK_Q
    // edge until the release. Silicon clears them while the net is low.
    if (power_up != 0) begin
      #(4.0 * oclk_period);
      judging = 1;
      $display("[%s] power-up from a random start: %s low for %0.1f ns, checks from %0.3f ns", run_name,
               reset_names[power_up], release_time - rst_fall_time, $realtime);
    end
    #(4.0 * CORE_PERIOD);
    probing = 1;

    // Stimulus, then the tail of the output
    wait (stim_done);
    limit = stim_done_time + 20.0 * max_line_period + 100000.0;
    while ($realtime < limit && !(next_line < line_count && line_kind[next_line] == KIND_END && !in_line))
      #(100.0);
    if (!(next_line < line_count && line_kind[next_line] == KIND_END))
      report($sformatf("watchdog: output stopped at expected line %0d of %0d (%s)", next_line, line_count,
                       next_line < line_count && line_kind[next_line] == KIND_LINE ? line_name(next_line)
                       : next_line < line_count && line_kind[next_line] == KIND_SKIP ? "skipped frame"
                       : "marker"));
    #(2.0 * max_line_period + 1000.0);

    // Summary
    $display("[%s] %0d lines and %0d whole frames checked, %0d pixel mismatches, %0d lines not checked",
             run_name, lines_checked, frames_checked, pixel_errors, skipped_lines);
    if (offsets_taken > 0)
      $display("[%s] line start after LINE_DELAY %0.2f to %0.2f CORE_CLK cycles", run_name,
               delay_min / CORE_PERIOD, delay_max / CORE_PERIOD);
    else
      report("no output line was measured");
    $display("[%s] probe: u_core.fifo_rd_rst_n changed %0d times (%0d falls), %0d away from a CORE_CLK rising edge",
             run_name, probe_changes, probe_falls, probe_errors);
    if (reset_count > 0 && probe_falls == 0)
      report($sformatf("%0d resets and no fall of u_core.fifo_rd_rst_n", reset_count));
    $display("[%s] word-order probe: %0d words taken, in order from %0d starts, %0d out of order",
             run_name, words_taken, order_starts, order_errors);
    if (words_taken == 0) report("word-order probe: no word taken from the input FIFO");

    $display("[%s] %0.1f us simulated", run_name, $realtime / 1000.0);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("[%s] %0d errors", run_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #(30.0e6);
    $display("ERROR [%s] watchdog: simulation still running at 30 ms", run_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
