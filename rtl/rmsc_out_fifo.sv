// ============================================================================
// rmsc_out_fifo.sv : 136-entry output pixel FIFO in flip-flops
// ============================================================================

module rmsc_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        write,
  input  logic [11:0] write_data,
  input  logic        read,
  output logic [11:0] read_data,
  input  logic        align,
  input  logic [7:0]  align_pointer,
  output logic [7:0]  write_position
);

  localparam int DEPTH  = 136;
  localparam int GROUPS = DEPTH / 8;

  logic [11:0] entry [DEPTH];
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  read_pointer_plus;
  logic [7:0]  fifo_count;
  logic        empty;

  logic [7:0]  write_pointer_next;
  logic [7:0]  read_pointer_next;
  logic [7:0]  align_plus;
  logic [7:0]  align_count;

  logic [11:0] group_data [GROUPS];
  logic [4:0]  read_group;
  logic        stage_bypass;
  logic [11:0] stage_pixel;
  logic        head_written;
  logic        stage_load;

  // Pointers wrap at DEPTH
  always_comb begin
    write_pointer_next = write_pointer;
    if (write) begin
      write_pointer_next = (write_pointer == 8'(DEPTH - 1)) ? 8'd0 : write_pointer + 8'd1;
    end
    align_plus = (align_pointer == 8'(DEPTH - 1)) ? 8'd0 : align_pointer + 8'd1;
    if (write_pointer_next >= align_pointer) begin
      align_count = write_pointer_next - align_pointer;
    end else begin
      align_count = write_pointer_next + 8'(DEPTH) - align_pointer;
    end
    if (align) begin
      read_pointer_next = align_pointer;
    end else if (read) begin
      read_pointer_next = read_pointer_plus;
    end else begin
      read_pointer_next = read_pointer;
    end
  end

  // Pointers and occupancy
  // An alignment moves the read pointer to the first pixel of a frame and
  // recounts the occupancy from it. In a frame that keeps the sensor rules
  // the pointer is already there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      read_pointer_plus <= 8'd1;
      fifo_count        <= '0;
      empty             <= 1'b1;
    end else if (clear) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      read_pointer_plus <= 8'd1;
      fifo_count        <= '0;
      empty             <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      if (align) begin
        read_pointer      <= align_pointer;
        read_pointer_plus <= align_plus;
        fifo_count        <= align_count;
        empty             <= align_count == 8'd0;
      end else begin
        if (read) begin
          read_pointer      <= read_pointer_plus;
          read_pointer_plus <= (read_pointer_plus == 8'(DEPTH - 1)) ? 8'd0 : read_pointer_plus + 8'd1;
        end
        if (write && !read) begin
          fifo_count <= fifo_count + 8'd1;
          empty      <= 1'b0;
        end else if (read && !write) begin
          fifo_count <= fifo_count - 8'd1;
          empty      <= fifo_count == 8'd1;
        end
      end
    end
  end

  // Overflow and underrun are errors in a frame that keeps the sensor rules
  always_ff @(posedge clk) begin
    if (rst_n && !clear && !align) begin
      assert (!(write && !read && fifo_count == 8'(DEPTH)));
      assert (!(read && empty && !write));
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (write && write_pointer == 8'(index)) begin
        entry[index] <= write_data;
      end
    end
  end

  // Read stage: the next read's entry, one of eight in every group, taken a
  // cycle ahead. It loads when the read pointer moves, and when the entry
  // under it is written, which happens only with the FIFO empty; the pixel
  // written then is kept beside the groups.
  assign head_written = write && (write_pointer == read_pointer_next);
  assign stage_load   = read || align || head_written;

  always_ff @(posedge clk) begin
    if (stage_load) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_data[group] <= entry[{5'(group), read_pointer_next[2:0]}];
      end
      read_group   <= read_pointer_next[7:3];
      stage_bypass <= head_written;
      stage_pixel  <= write_data;
    end
  end

  // The read takes the pixel written in the same cycle when the FIFO is
  // empty, so a pixel can leave one cycle after it was companded
  always_comb begin
    if (empty) begin
      read_data = write_data;
    end else if (stage_bypass) begin
      read_data = stage_pixel;
    end else begin
      read_data = group_data[read_group];
    end
  end

  assign write_position = write_pointer;

endmodule
