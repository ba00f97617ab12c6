// ============================================================================
// rmsc_weight_rows.sv : two rotating ghost weight rows and filter taps
// ============================================================================

module rmsc_weight_rows #(
  parameter int LAG = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        input_ok,
  input  logic [11:0] width,
  input  logic        column_tick,
  input  logic        row_start,
  input  logic        pass_centre,
  input  logic        pass_read,
  input  logic        pass_write,
  input  logic        pass_above,
  input  logic        ghost_valid,
  input  logic [3:0]  ghost,
  output logic [1:0]  sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [63:0] sram_rdata,
  output logic [35:0] filter_weights,
  output logic        idle
);

  localparam int START_PHASE = (8 - (LAG % 8)) % 8;

  // ==========================================================================
  // Column counters
  // ==========================================================================

  // The row-start tick is weight column -LAG, one ghost column per tick
  logic [3:0]         count;
  logic signed [12:0] end_offset;
  logic [2:0]         phase;
  logic [7:0]         word;
  logic [3:0]         count_next;
  logic signed [12:0] end_next;
  logic [7:0]         word_next;
  logic               tick_1;
  logic               start_1;

  always_comb begin
    if (row_start) begin
      count_next = 4'd0;
      end_next   = -(13'(width) + 13'(LAG));
      word_next  = (LAG > 0) ? 8'hff : 8'h00;
    end else begin
      count_next = (count == 4'd15) ? count : count + 4'd1;
      end_next   = (end_offset < 13'sd8) ? end_offset + 13'sd1 : end_offset;
      word_next  = (phase == 3'd7) ? word + 8'd1 : word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 4'd15;
      end_offset <= 13'sd8;
      phase      <= 3'd0;
      word       <= 8'd0;
      tick_1     <= 1'b0;
      start_1    <= 1'b0;
    end else begin
      tick_1  <= column_tick;
      start_1 <= column_tick & row_start;
      if (column_tick) begin
        count      <= count_next;
        end_offset <= end_next;
        phase      <= row_start ? 3'(START_PHASE) : phase + 3'd1;
        word       <= word_next;
      end
    end
  end

  // ==========================================================================
  // Pass settings
  // ==========================================================================

  // centre is the macro holding row c; the other holds row c-1 and takes
  // row c+1 behind the reads
  logic centre;
  logic read_on;
  logic write_on;
  logic above_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre   <= 1'b0;
      read_on  <= 1'b0;
      write_on <= 1'b0;
      above_on <= 1'b0;
    end else if (!input_ok) begin
      read_on  <= 1'b0;
      write_on <= 1'b0;
    end else if (start_1) begin
      centre   <= pass_centre;
      read_on  <= pass_read;
      write_on <= pass_write;
      above_on <= pass_above;
    end
  end

  // ==========================================================================
  // Column pipeline
  // ==========================================================================

  logic       read_1;
  logic       write_1;
  logic       write_2;
  logic       write_3;
  logic       tick_2;
  logic       tick_3;
  logic [2:0] phase_2;
  logic [2:0] phase_3;
  logic [2:0] phase_4;
  logic       inside_2;
  logic       inside_3;

  assign read_1  = tick_1 & read_on & (phase == 3'd7)
                 & (int'(count) >= LAG - 1) & (end_offset < -13'sd1);
  assign write_1 = tick_1 & write_on & (phase == 3'd0)
                 & (int'(count) >= 8 + LAG) & (end_offset < 13'sd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_2  <= 1'b0;
      tick_3  <= 1'b0;
      write_2 <= 1'b0;
      write_3 <= 1'b0;
    end else begin
      tick_2  <= tick_1;
      tick_3  <= tick_2;
      write_2 <= write_1;
      write_3 <= write_2;
    end
  end

  always_ff @(posedge clk) begin
    phase_2  <= phase;
    phase_3  <= phase_2;
    phase_4  <= phase_3;
    inside_2 <= end_offset < 13'sd0;
    inside_3 <= inside_2;
  end

  // ==========================================================================
  // Memory access
  // ==========================================================================

  // Both macros are read two cycles after the tick of phase 7. Row c+1 is
  // written four cycles after the tick of phase 0, when the ghost weight of
  // the next word's first column arrives. Ticks of phases 7 and 0 are at
  // least seven ticks apart in the other order, so a read and a write never
  // share a cycle. The word counter can serve the write address four cycles
  // late because it moves only once every eight columns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 2'd0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable[0] <= read_1 | (write_3 & centre);
      sram_enable[1] <= read_1 | (write_3 & ~centre);
      sram_write     <= write_3;
    end
  end

  assign idle = (end_offset == 13'sd8) & ~write_2 & ~write_3 & ~|sram_enable;

  always_ff @(posedge clk) begin
    if (write_3) begin
      sram_addr <= word - 8'd1;
    end else if (read_1) begin
      sram_addr <= word + 8'd1;
    end
  end

  // ==========================================================================
  // Packing, unpacking and filter taps
  // ==========================================================================

  logic [3:0]  pack [8];
  logic [3:0]  stored [2];
  logic [3:0]  above_new;
  logic [3:0]  centre_new;
  logic [11:0] older;
  logic [11:0] newer;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sram_wdata[k*4 +: 4] = pack[k];
    end
  end

  // Weights beyond the row, and row c-1 above row 0, are zero
  always_ff @(posedge clk) begin
    if (tick_3) begin
      for (int m = 0; m < 2; m++) begin
        if (inside_3 & (above_on | (centre == 1'(m)))) begin
          stored[m] <= sram_rdata[m*32 + 4*phase_3 +: 4];
        end else begin
          stored[m] <= 4'd0;
        end
      end
    end
  end

  assign above_new  = centre ? stored[0] : stored[1];
  assign centre_new = centre ? stored[1] : stored[0];

  // Columns x-1 and x. Every pass ends on column W, which is all zero, so
  // column -1 of the next pass needs no clearing.
  always_ff @(posedge clk) begin
    if (ghost_valid) begin
      pack[phase_4] <= ghost;
      older         <= newer;
      newer         <= {ghost, centre_new, above_new};
    end
  end

  assign filter_weights = {ghost,      newer[11:8], older[11:8],
                           centre_new, newer[7:4],  older[7:4],
                           above_new,  newer[3:0],  older[3:0]};

endmodule
