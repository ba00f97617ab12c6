// ============================================================================
// rmsc_output.sv : output formatter, row scheduler, DDR port, OCLK
// ============================================================================

module rmsc_output (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pin_rst_n,
  input  logic            test_mode,
  input  logic            input_ok,
  input  logic            pix_valid,
  input  logic [15:0]     pix,
  input  logic            sched_status,
  input  logic            sched_row,
  input  logic            sched_last,
  input  logic            frame_start,
  input  logic [11:0]     win_width,
  input  logic [11:0]     win_height,
  input  logic [7:0]      hdr_ratio,
  input  logic [11:0]     line_delay,
  input  logic [8*12-1:0] compand_knee,
  input  logic [11:0]     status_frame,
  input  logic [2:0]      status_errors,
  input  logic [11:0]     status_good,
  input  logic            status_deferred,
  input  logic [11:0]     status_memtest,
  input  logic [11:0]     status_dropped,
  input  logic [2:0]      remosaic_dirs,
  output logic            oclk,
  output logic [11:0]     ser_data,
  output logic            ser_lv,
  output logic            ser_fv
);

  // Pending starts held at once. Five cover LINE_DELAY up to 247 at the
  // shortest line period of 32 PCLK_IN cycles (schedule pulses 49 cycles
  // apart after the synchronizer).
  localparam int QUEUE_DEPTH = 5;

  // A start that comes less than this many cycles after the one before is
  // not queued. Only a frame that breaks the line period rule gives one,
  // and five starts this far apart cover every LINE_DELAY up to 239, so
  // the queue never fills.
  localparam logic [5:0] START_SPACING = 6'd48;

  // Cycles from the due flag to the first pixel at the pads, taken out of
  // LINE_DELAY so that the first pixel is sampled on the first OCLK edge at
  // least LINE_DELAY + 0.5 cycles after the schedule pulse.
  localparam logic [12:0] START_LEAD = 13'd5;

  // A line still running this many cycles before the next start is due is
  // cut, which leaves at least two idle OCLK slots before that start. In a
  // frame that keeps the sensor rules every line ends at least 0.084
  // WIN_WIDTH + 20 cycles before the next start is due.
  localparam logic [12:0] CUT_LEAD = 13'd6;

  // ==========================================================================
  // OCLK divider
  // ==========================================================================

  logic [1:0] div_count;
  logic       div_rise_a;
  logic       div_fall_a;
  logic       div_rise_b;
  logic       div_rise_clk;
  logic       clk_inverted;
  logic       div_fall_clk;
  logic       oclk_div_raw;
  logic       oclk_q_raw;
  logic       oclk_q;

  // Divider clocks
  // The kit has no falling-edge scan flop. div_fall_a is therefore a
  // rising-edge register on the inverted clock, which the test-mode mux
  // replaces by the true clock so that it shifts with its chain. The
  // rising-edge registers pass through the same mux cell, with both inputs
  // on clk, so that both OCLK edges leave through matching clock cells.
  rmsc_clock_mux u_div_rise_mux (
    .func_clk  (clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk       (div_rise_clk)
  );

  rmsc_clock_inv u_div_inv (
    .a   (clk),
    .clk (clk_inverted)
  );

  rmsc_clock_mux u_div_fall_mux (
    .func_clk  (clk_inverted),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk       (div_fall_clk)
  );

  always_ff @(posedge div_rise_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_count  <= 2'd0;
      div_rise_a <= 1'b0;
      div_rise_b <= 1'b0;
    end else begin
      div_count  <= (div_count == 2'd2) ? 2'd0 : div_count + 2'd1;
      div_rise_a <= (div_count == 2'd2);
      div_rise_b <= (div_count == 2'd0);
    end
  end

  always_ff @(posedge div_fall_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_fall_a <= 1'b0;
    end else begin
      div_fall_a <= div_rise_a;
    end
  end

  rmsc_clock_or u_div_or (
    .a   (div_rise_a),
    .b   (div_fall_a),
    .clk (oclk_div_raw)
  );

  rmsc_clock_or u_q_or (
    .a   (div_fall_a),
    .b   (div_rise_b),
    .clk (oclk_q_raw)
  );

  rmsc_clock_mux u_div_mux (
    .func_clk  (oclk_div_raw),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk       (oclk)
  );

  rmsc_clock_mux u_q_mux (
    .func_clk  (oclk_q_raw),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk       (oclk_q)
  );

  // Cycle phases of the divider
  // Reads happen in count 1 and 2 and the DDR source register loads at the
  // end of count 2 (rising bank) and count 0 (falling bank). The first read
  // of a line waits for the next read phase, which aligns the line to the
  // next OCLK edge.
  logic read_phase;
  logic load_phase;

  assign read_phase = (div_count != 2'd0);
  assign load_phase = (div_count != 2'd1);

  // ==========================================================================
  // Frame state and companding
  // ==========================================================================

  logic            armed;
  logic [8*12-1:0] knee_frame;
  logic            compand_valid;
  logic [11:0]     compand_pixel;

  // Accept rows and pixels only after a status line was scheduled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!input_ok) begin
      armed <= 1'b0;
    end else if (sched_status) begin
      armed <= 1'b1;
    end
  end

  // The knees in force change at the next frame start, which can come
  // before the last pixels of the previous frame are companded. They are
  // therefore taken when the status line is scheduled, between the frames'
  // pixels.
  always_ff @(posedge clk) begin
    if (input_ok && sched_status) begin
      knee_frame <= compand_knee;
    end
  end

  rmsc_compand u_compand (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (!input_ok),
    .in_valid  (pix_valid && armed),
    .in_pixel  (pix),
    .knees     (knee_frame),
    .out_valid (compand_valid),
    .out_pixel (compand_pixel)
  );

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  logic        fifo_read;
  logic [11:0] fifo_data;
  logic        fifo_align;
  logic [7:0]  fifo_position;
  logic [7:0]  line_base;

  rmsc_out_fifo u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (!input_ok),
    .write          (compand_valid),
    .write_data     (compand_pixel),
    .read           (fifo_read),
    .read_data      (fifo_data),
    .align          (fifo_align),
    .align_pointer  (line_base),
    .write_position (fifo_position)
  );

  // ==========================================================================
  // Start queue
  // ==========================================================================

  logic [12:0] cycle_stamp;
  logic [12:0] queue_due    [QUEUE_DEPTH];
  logic        queue_status [QUEUE_DEPTH];
  logic        queue_last   [QUEUE_DEPTH];
  logic [7:0]  queue_base   [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;

  logic        push;
  logic        push_spaced;
  logic [5:0]  push_age;
  logic        start_line;
  logic        status_next;
  logic [12:0] head_slack;
  logic [12:0] head_lead;
  logic        head_due;
  logic        head_near;

  logic        line_active;
  logic        line_status;
  logic        line_last;
  logic        frame_active;
  logic [9:0]  last_quad;
  logic [11:0] pixel_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_stamp <= '0;
    end else begin
      cycle_stamp <= cycle_stamp + 13'd1;
    end
  end

  // Cycles since the last queued start, held at its top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_age <= START_SPACING;
    end else if (!input_ok) begin
      push_age <= START_SPACING;
    end else if (push) begin
      push_age <= 6'd1;
    end else if (push_age != START_SPACING) begin
      push_age <= push_age + 6'd1;
    end
  end

  // Due times are compared as 13-bit differences, which stay correct for any
  // LINE_DELAY because a start waits at most 4095 cycles.
  always_comb begin
    push_spaced = push_age == START_SPACING;
    push        = input_ok && push_spaced && (sched_status || (sched_row && armed)) &&
                  (queue_count != 3'(QUEUE_DEPTH));
    head_slack  = cycle_stamp + START_LEAD - queue_due[queue_head];
    head_lead   = cycle_stamp + START_LEAD + CUT_LEAD - queue_due[queue_head];
    start_line  = input_ok && head_due && !line_active;
    status_next = (queue_count != 3'd0) ? queue_status[queue_head] : (push && sched_status);
  end

  // The due flags are registered to keep the compare off the start fanout.
  // They lag a pop by one cycle, which the line that just started covers
  // (the cut flag is held low instead), and a push into an empty queue by
  // one cycle, which only LINE_DELAY below 6 can see.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_due  <= 1'b0;
      head_near <= 1'b0;
    end else begin
      head_due  <= input_ok && (queue_count != 3'd0) && !head_slack[12];
      head_near <= input_ok && (queue_count != 3'd0) && !head_lead[12] && !start_line;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_due[queue_tail]    <= cycle_stamp + {1'b0, line_delay};
      queue_status[queue_tail] <= sched_status;
      queue_last[queue_tail]   <= sched_last && !sched_status;
      queue_base[queue_tail]   <= fifo_position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (!input_ok) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      if (start_line) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      if (push && !start_line) begin
        queue_count <= queue_count + 3'd1;
      end else if (start_line && !push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Line reads
  // ==========================================================================

  logic read_slot;
  logic line_end;
  logic line_cut;
  logic line_close;

  // A status line is pushed at the frame's fourth line start, after the
  // last pixel of the previous frame was written into the FIFO and before
  // the first of its own, so the write position at its push is where its
  // row 0 begins. The status line's start moves the FIFO's read pointer
  // there, which brings the FIFO back in step after a frame whose rows were
  // cut or short.
  assign fifo_align = start_line && queue_status[queue_head];
  assign line_base  = queue_base[queue_head];

  // The frame's framing ends with a line marked last, or with whatever line
  // comes before the next status line, so that ser_fv is low before every
  // status line whatever the previous frame left
  assign read_slot  = line_active && read_phase;
  assign line_end   = read_slot && (pixel_index == {last_quad, 2'b11});
  assign line_cut   = line_active && head_near && !line_end;
  assign line_close = line_last || status_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active  <= 1'b0;
      line_status  <= 1'b0;
      line_last    <= 1'b0;
      frame_active <= 1'b0;
      last_quad    <= '0;
      pixel_index  <= '0;
    end else if (!input_ok) begin
      line_active  <= 1'b0;
      frame_active <= 1'b0;
    end else if (start_line) begin
      line_active <= 1'b1;
      line_status <= queue_status[queue_head];
      line_last   <= queue_last[queue_head];
      pixel_index <= '0;
      // The width is taken once a frame because the rows of the previous
      // frame can still be pending after the next frame start.
      if (queue_status[queue_head]) begin
        frame_active <= 1'b1;
        last_quad    <= win_width[11:2] - 10'd1;
      end
    end else if (line_cut) begin
      line_active <= 1'b0;
      if (line_close) begin
        frame_active <= 1'b0;
      end
    end else if (read_slot) begin
      pixel_index <= pixel_index + 12'd1;
      if (line_end) begin
        line_active <= 1'b0;
        if (line_close) begin
          frame_active <= 1'b0;
        end
      end
    end else if (!line_active && push && sched_status && queue_count == 3'd0) begin
      frame_active <= 1'b0;
    end
  end

  // Status words
  logic [11:0] status_word;

  always_comb begin
    case (pixel_index)
      12'd0:   status_word = 12'h5A5;
      12'd1:   status_word = status_frame;
      12'd2:   status_word = {8'd0, status_deferred, status_errors};
      12'd3:   status_word = status_good;
      12'd4:   status_word = win_width;
      12'd5:   status_word = win_height;
      12'd6:   status_word = {4'd0, hdr_ratio};
      12'd7:   status_word = line_delay;
      12'd8:   status_word = {9'd0, remosaic_dirs};
      12'd9:   status_word = status_memtest;
      12'd10:  status_word = status_dropped;
      default: status_word = 12'd0;
    endcase
  end

  // Read stage
  logic        read_lv;
  logic        read_fv;
  logic        read_status;
  logic [11:0] status_word_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lv     <= 1'b0;
      read_fv     <= 1'b0;
      read_status <= 1'b0;
    end else begin
      read_lv     <= read_slot && input_ok;
      read_fv     <= frame_active && input_ok;
      read_status <= line_status;
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot && line_status) begin
      status_word_read <= status_word;
    end
  end

  // A row's pixel leaves the FIFO in the cycle that loads it into the DDR
  // stage, one cycle after its read slot
  assign fifo_read = read_lv && !read_status;

  // ==========================================================================
  // DDR stage
  // ==========================================================================

  logic [13:0] ddr_next;
  logic [11:0] pixel_out;
  logic [13:0] rise_bank;
  logic [13:0] fall_bank;
  logic [13:0] pad_word;

  always_comb begin
    if (!read_lv) begin
      pixel_out = 12'd0;
    end else if (read_status) begin
      pixel_out = status_word_read;
    end else begin
      pixel_out = fifo_data;
    end
  end

  // The source register loads at the CORE_CLK edge that starts count 0 or
  // count 1 and holds over the edge that starts count 2. Each OCLK_Q edge
  // therefore samples it half a cycle (rising bank) or one cycle (falling
  // bank) after it changed, and never on an edge on which it changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ddr_next <= '0;
    end else if (load_phase) begin
      ddr_next <= {read_fv, read_lv, pixel_out};
    end
  end

  // The falling bank samples ddr_next on the CORE_CLK edge that ends count 1,
  // where OCLK_Q falls. The constraints drop the hold check of that same-edge
  // path, so ddr_next must never load on that edge.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && div_rise_b && !div_fall_a) begin
      assert (!load_phase);
    end
  end

  // The banks release their reset on OCLK_Q edges, through a synchronizer of
  // their own from the reset pin. Released from the core's synchronizer, the
  // release would have only the half core cycle up to the next OCLK_Q edge.
  logic bank_rst_n;

  rmsc_reset_sync u_bank_rst_sync (
    .clk        (oclk_q),
    .rst_n      (pin_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (bank_rst_n)
  );

  // Each bank stores the new word XOR the other bank, so the XOR of both
  // banks follows whichever bank was written last.
  always_ff @(posedge oclk_q or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      rise_bank <= '0;
    end else begin
      rise_bank <= ddr_next ^ fall_bank;
    end
  end

  // Falling bank clock, built as for div_fall_a
  logic oclk_q_inverted;
  logic fall_bank_clk;

  rmsc_clock_inv u_bank_inv (
    .a   (oclk_q),
    .clk (oclk_q_inverted)
  );

  rmsc_clock_mux u_bank_fall_mux (
    .func_clk  (oclk_q_inverted),
    .test_clk  (oclk_q),
    .test_mode (test_mode),
    .clk       (fall_bank_clk)
  );

  always_ff @(posedge fall_bank_clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      fall_bank <= '0;
    end else begin
      fall_bank <= ddr_next ^ rise_bank;
    end
  end

  assign pad_word = rise_bank ^ fall_bank;
  assign ser_fv   = pad_word[13];
  assign ser_lv   = pad_word[12];
  assign ser_data = pad_word[11:0];

endmodule
