// ============================================================================
// rmsc_capture.sv : sensor capture, flush line timer, input FIFO
// ============================================================================

module rmsc_capture (
  input  logic        pclk,
  input  logic        wr_rst_n,
  input  logic        clk,
  input  logic        rd_rst_n,
  input  logic [11:0] sen_data,
  input  logic        sen_lv,
  input  logic        sen_fv,
  output logic        word_valid,
  output logic [11:0] word_data,
  output logic        word_lv,
  output logic        word_fv,
  output logic        word_line_start
);

  localparam int DEPTH      = 8;
  localparam int WORD_WIDTH = 15;
  localparam int FLUSH_ROWS = 4;

  // ==========================================================================
  // PCLK_IN domain
  // ==========================================================================

  logic [11:0] sen_data_q;
  logic        sen_lv_q;
  logic        sen_fv_q;
  logic        lv_prev;
  logic        fv_prev;
  logic        real_line_start;
  logic        fv_fall;
  logic        flush_armed;
  logic        flush_line_start;
  logic        line_start;
  logic [11:0] line_count;
  logic [11:0] line_period;
  logic [2:0]  flush_left;

  // Pad capture registers
  // These carry no reset and keep sampling while the FIFO is held in reset.
  // The first word written after release then holds the true sen_fv of the
  // cycle before, so a frame that starts right after release is still seen.
  always_ff @(posedge pclk) begin
    sen_data_q <= sen_data;
    sen_lv_q   <= sen_lv;
    sen_fv_q   <= sen_fv;
  end

  always_ff @(posedge pclk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      lv_prev <= 1'b0;
      fv_prev <= 1'b0;
    end else begin
      lv_prev <= sen_lv_q;
      fv_prev <= sen_fv_q;
    end
  end

  // Line starts, real and flush
  assign real_line_start  = sen_fv_q & sen_lv_q & ~lv_prev;
  assign fv_fall          = ~sen_fv_q & fv_prev;
  assign flush_armed      = fv_fall | (flush_left != 3'd0);
  assign flush_line_start = ~sen_fv_q & flush_armed & (line_count == line_period);
  assign line_start       = real_line_start | flush_line_start;

  // Line period counter
  always_ff @(posedge pclk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      line_count  <= '0;
      line_period <= '0;
    end else begin
      if (line_start) begin
        line_count <= 12'd1;
      end else if (line_count != 12'hfff) begin
        line_count <= line_count + 12'd1;
      end

      if (real_line_start) begin
        line_period <= line_count;
      end
    end
  end

  // Flush line timer
  always_ff @(posedge pclk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      flush_left <= '0;
    end else if (fv_fall) begin
      flush_left <= flush_line_start ? 3'(FLUSH_ROWS - 1) : 3'(FLUSH_ROWS);
    end else if (flush_line_start) begin
      flush_left <= flush_left - 3'd1;
    end
  end

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  logic [WORD_WIDTH-1:0] fifo_word [DEPTH];
  logic [3:0]            write_binary;
  logic [3:0]            write_binary_next;
  logic [3:0]            write_gray;
  logic [3:0]            read_gray_pclk;
  logic                  fifo_full;
  logic [3:0]            read_binary;
  logic [3:0]            read_binary_next;
  logic [3:0]            read_gray;
  logic [3:0]            write_gray_clk;
  logic                  fifo_empty;

  // Write side
  assign fifo_full         = write_gray == {~read_gray_pclk[3:2], read_gray_pclk[1:0]};
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge pclk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (!fifo_full) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // A full FIFO drops the word rather than overwrite one not yet read
  always_ff @(posedge pclk) begin
    if (!fifo_full) begin
      fifo_word[write_binary[2:0]] <= {sen_data_q, sen_lv_q, sen_fv_q, line_start};
    end
  end

  // Pointer crossings
  rmsc_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (pclk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_pclk)
  );

  rmsc_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  // Read side
  assign fifo_empty       = read_gray == write_gray_clk;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      word_valid  <= 1'b0;
    end else begin
      word_valid <= ~fifo_empty;
      if (!fifo_empty) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      word_lv         <= 1'b0;
      word_fv         <= 1'b0;
      word_line_start <= 1'b0;
    end else if (!fifo_empty) begin
      word_lv         <= fifo_word[read_binary[2:0]][2];
      word_fv         <= fifo_word[read_binary[2:0]][1];
      word_line_start <= fifo_word[read_binary[2:0]][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!fifo_empty) begin
      word_data <= fifo_word[read_binary[2:0]][14:3];
    end
  end

endmodule
