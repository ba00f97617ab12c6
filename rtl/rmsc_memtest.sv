// ============================================================================
// rmsc_memtest.sv : March C- sequencer of the SRAM self-test
// ============================================================================

module rmsc_memtest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        input_ok,
  input  logic        request,
  input  logic [3:0]  request_inject,
  input  logic        frame_start_now,
  input  logic        frame_drop_now,
  input  logic        access_done,
  input  logic [9:0]  fail,
  output logic        active,
  output logic [8:0]  control,
  output logic [9:0]  inject,
  output logic [11:0] status_memtest,
  output logic [11:0] status_dropped
);

  // ==========================================================================
  // Request and start
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_FRAME,
    STATE_WAIT_END,
    STATE_RUN
  } state_t;

  state_t     state;
  logic [3:0] inject_code;
  logic       start;
  logic       finish;

  // A frame start on the edge that would start the test takes the test to
  // the end of that frame instead
  assign start = (state == STATE_WAIT_END) & access_done & ~frame_start_now & input_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      inject_code <= 4'hf;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request) begin
            state       <= STATE_WAIT_FRAME;
            inject_code <= request_inject;
          end
        end
        STATE_WAIT_FRAME: begin
          if (frame_start_now) begin
            state <= STATE_WAIT_END;
          end
        end
        STATE_WAIT_END: begin
          if (!input_ok) begin
            state <= STATE_WAIT_FRAME;
          end else if (start) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // March sequence
  // ==========================================================================

  // Elements M0 to M5: w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down;
  // r0 up. The solid background runs first, then the alternate one.
  logic       sequence_on;
  logic       background;
  logic [2:0] element;
  logic [8:0] word;
  logic       second;
  logic [2:0] tail;
  logic       two_access;
  logic       word_last;
  logic       element_last;
  logic       sequence_last;
  logic       element_value;

  assign two_access    = (element != 3'd0) & (element != 3'd5);
  assign word_last     = ~two_access | second;
  assign element_last  = word_last & (word == 9'd511);
  assign sequence_last = element_last & (element == 3'd5) & background;

  // Read value of the element; its write, if any, is the complement
  assign element_value = (element == 3'd2) | (element == 3'd4);

  logic port;
  logic op_valid;
  logic op_write;
  logic op_value;
  logic op_background;
  logic op_restart;
  logic op_down;
  logic op_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      port          <= 1'b0;
      sequence_on   <= 1'b0;
      background    <= 1'b0;
      element       <= 3'd0;
      word          <= 9'd0;
      second        <= 1'b0;
      tail          <= 3'd0;
      op_valid      <= 1'b0;
      op_write      <= 1'b0;
      op_value      <= 1'b0;
      op_background <= 1'b0;
      op_restart    <= 1'b0;
      op_down       <= 1'b0;
      op_step       <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      port        <= 1'b1;
      sequence_on <= 1'b1;
      background  <= 1'b0;
      element     <= 3'd0;
      word        <= 9'd0;
      second      <= 1'b0;
      tail        <= 3'd0;
    end else if (active) begin
      op_valid <= sequence_on;
      if (sequence_on) begin
        op_write      <= (element == 3'd0) | second;
        op_value      <= (element == 3'd0) ? 1'b0 : element_value ^ second;
        op_background <= background;
        op_restart    <= (word == 9'd0) & ~second;
        op_down       <= (element == 3'd3) | (element == 3'd4);
        op_step       <= word_last;

        second <= two_access & ~second;
        if (word_last) begin
          word <= word + 9'd1;
        end
        if (element_last) begin
          element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
          if (element == 3'd5) begin
            background <= 1'b1;
          end
        end
        if (sequence_last) begin
          sequence_on <= 1'b0;
          tail        <= 3'd1;
        end
      end else begin
        // Port off one idle cycle after the last access, window closed once
        // the last read has reached its fail bit
        tail <= tail + 3'd1;
        if (tail == 3'd2) begin
          port <= 1'b0;
        end
        if (tail == 3'd5) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign finish = active & ~sequence_on & (tail == 3'd5);

  assign control = {active, port, op_valid, op_write, op_value, op_background, op_restart, op_down, op_step};

  // Injected compare error, decoded once per test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (start) begin
      for (int m = 0; m < 10; m++) begin
        inject[m] <= inject_code == 4'(m);
      end
    end
  end

  // ==========================================================================
  // Result and status
  // ==========================================================================

  logic [9:0]  result;
  logic        ended;
  logic        ended_new;
  logic [11:0] dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result    <= '0;
      ended     <= 1'b0;
      ended_new <= 1'b0;
    end else if (finish) begin
      result    <= fail;
      ended     <= 1'b1;
      ended_new <= 1'b1;
    end else if (frame_start_now) begin
      ended_new <= 1'b0;
    end
  end

  // A dropped frame needs the window open and a kept one needs it closed, so
  // the two never meet on one edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (frame_start_now) begin
      dropped <= '0;
    end else if (frame_drop_now && dropped != 12'hfff) begin
      dropped <= dropped + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_memtest <= '0;
      status_dropped <= '0;
    end else if (frame_start_now) begin
      status_memtest <= {ended_new, ended, result};
      status_dropped <= dropped;
    end
  end

endmodule
