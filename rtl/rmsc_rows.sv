// ============================================================================
// rmsc_rows.sv : four rotating row buffers, packing and window
// ============================================================================

module rmsc_rows #(
  parameter int PIXEL_BITS   = 12,
  parameter int WORD_PIXELS  = 5,
  parameter int LAG          = 0,
  parameter int FIRST_WINDOW = -1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                input_ok,
  input  logic [11:0]                         width,
  input  logic                                column_tick,
  input  logic                                row_start,
  input  logic [1:0]                          pass_base,
  input  logic                                pass_top_live,
  input  logic                                pass_top_swap,
  input  logic                                pass_write,
  input  logic                                pass_window,
  input  logic [1:0]                          pass_tag,
  input  logic                                pack_valid,
  input  logic [PIXEL_BITS-1:0]               pack_data,
  output logic [3:0]                          sram_enable,
  output logic                                sram_write,
  output logic [8:0]                          sram_addr,
  output logic [WORD_PIXELS*PIXEL_BITS-1:0]   sram_wdata,
  input  logic [4*WORD_PIXELS*PIXEL_BITS-1:0] sram_rdata,
  output logic                                window_valid,
  output logic [25*PIXEL_BITS-1:0]            window,
  output logic [1:0]                          window_tag,
  output logic [1:0]                          window_column,
  output logic                                window_last,
  output logic                                idle
);

  localparam int WORD_BITS   = WORD_PIXELS * PIXEL_BITS;
  localparam int LAST_PHASE  = WORD_PIXELS - 1;
  localparam int START_PHASE = (WORD_PIXELS - (LAG % WORD_PIXELS)) % WORD_PIXELS;

  // ==========================================================================
  // Column counters
  // ==========================================================================

  // The row-start tick is column -LAG. count holds the tick number up to 7,
  // end_offset the column minus the width, saturating at 8 past the end.
  logic [2:0]         count;
  logic signed [12:0] end_offset;
  logic [2:0]         phase;
  logic [8:0]         word;
  logic [1:0]         column_low;
  logic [2:0]         count_next;
  logic signed [12:0] end_next;
  logic [2:0]         phase_next;
  logic [8:0]         word_next;
  logic [1:0]         low_next;
  logic               tick_1;
  logic               start_1;

  always_comb begin
    if (row_start) begin
      count_next = 3'd0;
      end_next   = -(13'(width) + 13'(LAG));
      phase_next = 3'(START_PHASE);
      word_next  = (LAG > 0) ? 9'h1ff : 9'h000;
      low_next   = 2'(4 - (LAG % 4));
    end else begin
      count_next = (count == 3'd7) ? count : count + 3'd1;
      end_next   = (end_offset < 13'sd8) ? end_offset + 13'sd1 : end_offset;
      phase_next = (phase == 3'(LAST_PHASE)) ? 3'd0 : phase + 3'd1;
      word_next  = (phase == 3'(LAST_PHASE)) ? word + 9'd1 : word;
      low_next   = column_low + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 3'd7;
      end_offset <= 13'sd8;
      phase      <= 3'd0;
      word       <= 9'd0;
      column_low <= 2'd0;
      tick_1     <= 1'b0;
      start_1    <= 1'b0;
    end else begin
      tick_1  <= column_tick;
      start_1 <= column_tick & row_start;
      if (column_tick) begin
        count      <= count_next;
        end_offset <= end_next;
        phase      <= phase_next;
        word       <= word_next;
        column_low <= low_next;
      end
    end
  end

  // ==========================================================================
  // Pass settings, sampled one cycle after the row start
  // ==========================================================================

  logic [1:0] base;
  logic       top_live;
  logic       top_swap;
  logic       write_on;
  logic       window_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base       <= 2'd0;
      top_live   <= 1'b0;
      top_swap   <= 1'b0;
      write_on   <= 1'b0;
      window_on  <= 1'b0;
      window_tag <= 2'd0;
    end else if (!input_ok) begin
      write_on  <= 1'b0;
      window_on <= 1'b0;
    end else if (start_1) begin
      base       <= pass_base;
      top_live   <= pass_top_live;
      top_swap   <= pass_top_swap;
      write_on   <= pass_write;
      window_on  <= pass_window;
      window_tag <= pass_tag;
    end
  end

  // ==========================================================================
  // Memory access
  // ==========================================================================

  // Suffix n marks stage n, n cycles after the column tick: access and
  // packing in stage 2, unpacking in 3, window shift in 4, output in 5.
  // A word is read in stage 2 of the last column of the word before it, so
  // the read register changes between the unpacking of those two columns.
  // It is written in stage 2 of the first column of the next word, while the
  // packing register still holds it whole. Reads and writes fall on
  // different phases and never share a cycle, and the top row of a macro
  // is read a word ahead of the new row being written over it.
  logic read_1;
  logic write_1;
  logic first_read;

  assign read_1  = tick_1 & window_on & (phase == 3'(LAST_PHASE))
                 & (int'(count) >= LAG - 1) & (end_offset < -13'sd1);
  assign write_1 = tick_1 & write_on & (phase == 3'd0)
                 & (int'(count) >= WORD_PIXELS + LAG) & (end_offset < 13'(WORD_PIXELS));

  // With no lag the row-start tick is column 0 itself, so word 0 of every
  // macro is read one cycle earlier, straight from the row start.
  if (LAG == 0) begin : g_early_read
    assign first_read = column_tick & row_start;
  end else begin : g_late_read
    assign first_read = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 4'd0;
      sram_write  <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        sram_enable[m] <= first_read | read_1 | (write_1 & (base == 2'(m)));
      end
      sram_write <= write_1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      sram_addr <= 9'd0;
    end else if (write_1) begin
      sram_addr <= word - 9'd1;
    end else if (read_1) begin
      sram_addr <= word + 9'd1;
    end
  end

  // Eight ticks past the row's end no access is left to issue
  assign idle = (end_offset == 13'sd8) & ~|sram_enable;

  // ==========================================================================
  // Column pipeline
  // ==========================================================================

  logic       tick_2;
  logic       tick_3;
  logic       tick_4;
  logic [2:0] phase_2;
  logic [2:0] phase_3;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic       valid_1;
  logic [5:0] flags_1;
  logic [5:0] flags_2;
  logic [5:0] flags_3;
  logic [5:0] flags_4;

  // Window flags: first column, right edge, odd column, last column, x low bits
  assign valid_1 = window_on & (int'(count) >= FIRST_WINDOW + 3 + LAG) & (end_offset <= 13'sd2);
  assign flags_1 = {count == 3'(3 + LAG),
                    (end_offset == 13'sd1) | (end_offset == 13'sd2),
                    column_low[0],
                    end_offset == 13'sd2,
                    column_low + 2'd1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_2  <= 1'b0;
      tick_3  <= 1'b0;
      tick_4  <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      tick_2  <= tick_1;
      tick_3  <= tick_2;
      tick_4  <= tick_3;
      valid_2 <= tick_1 & valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    phase_2 <= phase;
    phase_3 <= phase_2;
    flags_2 <= flags_1;
    flags_3 <= flags_2;
    flags_4 <= flags_3;
  end

  // ==========================================================================
  // Packing and unpacking
  // ==========================================================================

  logic [PIXEL_BITS-1:0] pack [WORD_PIXELS];
  logic [PIXEL_BITS-1:0] stored [4];
  logic [PIXEL_BITS-1:0] live;
  logic [PIXEL_BITS-1:0] read_pixels [4][WORD_PIXELS];

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      pack[phase_2] <= pack_data;
    end
  end

  always_comb begin
    for (int k = 0; k < WORD_PIXELS; k++) begin
      sram_wdata[k*PIXEL_BITS +: PIXEL_BITS] = pack[k];
      for (int m = 0; m < 4; m++) begin
        read_pixels[m][k] = sram_rdata[m*WORD_BITS + k*PIXEL_BITS +: PIXEL_BITS];
      end
    end
  end

  // The macro output holds between reads, so each word is unpacked straight
  // from the wrapper's read register over its five or four columns.
  always_ff @(posedge clk) begin
    if (tick_3) begin
      for (int m = 0; m < 4; m++) begin
        stored[m] <= read_pixels[m][phase_3];
      end
      live <= pack[phase_3];
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  rmsc_window #(
    .PIXEL_BITS (PIXEL_BITS)
  ) u_window (
    .clk          (clk),
    .shift        (tick_4),
    .first_column (flags_4[5]),
    .right_edge   (flags_4[4]),
    .column_odd   (flags_4[3]),
    .base         (base),
    .top_live     (top_live),
    .top_swap     (top_swap),
    .bottom_live  (write_on),
    .stored       ({stored[3], stored[2], stored[1], stored[0]}),
    .live         (live),
    .window       (window)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= valid_4 & input_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (tick_4) begin
      window_last   <= flags_4[2];
      window_column <= flags_4[1:0];
    end
  end

endmodule
