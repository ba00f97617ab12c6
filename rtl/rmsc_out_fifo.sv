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

  logic [11:0] entry [DEPTH];
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  fifo_count;
  logic        empty;

  logic [7:0]  write_pointer_next;
  logic [7:0]  read_pointer_next;
  logic [7:0]  align_count;

  // Pointers wrap at DEPTH
  always_comb begin
    write_pointer_next = write_pointer;
    if (write) begin
      write_pointer_next = (write_pointer == 8'(DEPTH - 1)) ? 8'd0 : write_pointer + 8'd1;
    end
    read_pointer_next = (read_pointer == 8'(DEPTH - 1)) ? 8'd0 : read_pointer + 8'd1;
    if (write_pointer_next >= align_pointer) begin
      align_count = write_pointer_next - align_pointer;
    end else begin
      align_count = write_pointer_next + 8'(DEPTH) - align_pointer;
    end
  end

  // Pointers and occupancy
  // An alignment moves the read pointer to the first pixel of a frame and
  // recounts the occupancy from it. In a frame that keeps the sensor rules
  // the pointer is already there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      empty         <= 1'b1;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      empty         <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      if (align) begin
        read_pointer <= align_pointer;
        fifo_count   <= align_count;
        empty        <= align_count == 8'd0;
      end else begin
        if (read) begin
          read_pointer <= read_pointer_next;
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

  // The read takes the pixel written in the same cycle when the FIFO is
  // empty, so a pixel can leave one cycle after it was companded
  assign read_data      = empty ? write_data : entry[read_pointer];
  assign write_position = write_pointer;

endmodule
