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

  localparam int DEPTH = 136;

  logic [11:0]      entry [DEPTH];
  logic [7:0]       write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [7:0]       fifo_count;
  logic             empty;

  logic [7:0]       write_pointer_next;
  logic [DEPTH-1:0] align_select;
  logic [7:0]       align_count;
  logic [11:0]      entry_read;

  // Pointers wrap at DEPTH
  always_comb begin
    write_pointer_next = write_pointer;
    if (write) begin
      write_pointer_next = (write_pointer == 8'(DEPTH - 1)) ? 8'd0 : write_pointer + 8'd1;
    end
    align_select = '0;
    align_select[align_pointer] = 1'b1;
    if (write_pointer_next >= align_pointer) begin
      align_count = write_pointer_next - align_pointer;
    end else begin
      align_count = write_pointer_next + 8'(DEPTH) - align_pointer;
    end
  end

  // Pointers and occupancy
  // The read pointer is one-hot, so the read needs no decoder and each of
  // its bits loads only the twelve gates of its own entry. An alignment
  // moves it to the first pixel of a frame and recounts the occupancy from
  // there. In a frame that keeps the sensor rules it is already there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      fifo_count    <= '0;
      empty         <= 1'b1;
    end else if (clear) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      fifo_count    <= '0;
      empty         <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      if (align) begin
        read_select <= align_select;
        fifo_count  <= align_count;
        empty       <= align_count == 8'd0;
      end else begin
        if (read) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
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

  // Read, one AND-OR tree a bit
  always_comb begin
    entry_read = '0;
    for (int index = 0; index < DEPTH; index++) begin
      entry_read = entry_read | (entry[index] & {12{read_select[index]}});
    end
  end

  // The read takes the pixel written in the same cycle when the FIFO is
  // empty, so a pixel can leave one cycle after it was companded
  assign read_data      = empty ? write_data : entry_read;
  assign write_position = write_pointer;

endmodule
