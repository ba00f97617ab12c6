// ============================================================================
// rmsc_window.sv : 5x5 window shift register with border fill
// ============================================================================

module rmsc_window #(
  parameter int PIXEL_BITS = 12
) (
  input  logic                      clk,
  input  logic                      shift,
  input  logic                      first_column,
  input  logic                      right_edge,
  input  logic                      column_odd,
  input  logic [1:0]                base,
  input  logic                      top_live,
  input  logic                      top_swap,
  input  logic                      bottom_live,
  input  logic [4*PIXEL_BITS-1:0]   stored,
  input  logic [PIXEL_BITS-1:0]     live,
  output logic [25*PIXEL_BITS-1:0]  window
);

  logic [PIXEL_BITS-1:0] rotated [4];
  logic [PIXEL_BITS-1:0] current [5];
  logic [PIXEL_BITS-1:0] previous [5];
  logic [PIXEL_BITS-1:0] before_previous [2];
  logic [PIXEL_BITS-1:0] feed [5];
  logic [PIXEL_BITS-1:0] pixel [25];
  logic                  swapped [5];
  logic [1:0]            source;

  // Row sources
  // Window row k reads macro (base + k) mod 4. Rows -2 and -1 are row 2,
  // taken live in the pass that receives row 2 and from macro 2 (rotated
  // position 3) in the pass after it.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      source     = base + 2'(k);
      rotated[k] = stored[source*PIXEL_BITS +: PIXEL_BITS];
    end
    current[0] = top_live ? live : (top_swap ? rotated[3] : rotated[0]);
    current[1] = top_live ? live : rotated[1];
    current[2] = rotated[2];
    current[3] = rotated[3];
    current[4] = bottom_live ? live : rotated[0];
    swapped[0] = top_swap;
    swapped[1] = top_live;
    swapped[2] = 1'b0;
    swapped[3] = 1'b0;
    swapped[4] = 1'b0;
  end

  // Column feed
  // The window takes column t-1 while column t is current. Row -1 takes
  // column (t-1) XOR 1 instead, which is column t or column t-2.
  always_comb begin
    feed[0] = ~swapped[0] ? previous[0] : (column_odd ? current[0] : before_previous[0]);
    feed[1] = ~swapped[1] ? previous[1] : (column_odd ? current[1] : before_previous[1]);
    feed[2] = previous[2];
    feed[3] = previous[3];
    feed[4] = previous[4];
  end

  // Shift with column fill
  // At x = 0 columns -2 and -1 load columns 2 and 3 (swapped in row -1).
  // At x = W-2 and W-1 the right column repeats the column four places left.
  always_ff @(posedge clk) begin
    if (shift) begin
      for (int k = 0; k < 5; k++) begin
        pixel[k*5+4] <= right_edge ? pixel[k*5+1] : feed[k];
        pixel[k*5+3] <= pixel[k*5+4];
        pixel[k*5+2] <= pixel[k*5+3];
        pixel[k*5+1] <= first_column ? (swapped[k] ? previous[k] : current[k]) : pixel[k*5+2];
        pixel[k*5+0] <= first_column ? feed[k] : pixel[k*5+1];
        previous[k] <= current[k];
      end
      before_previous[0] <= previous[0];
      before_previous[1] <= previous[1];
    end
  end

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      window[i*PIXEL_BITS +: PIXEL_BITS] = pixel[i];
    end
  end

endmodule
