// ============================================================================
// rmsc_out_fifo.sv : 128-entry output pixel FIFO in flip-flops
// ============================================================================

module rmsc_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        write,
  input  logic [11:0] write_data,
  input  logic        read,
  output logic [11:0] read_data
);

  logic [11:0] entry [128];
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  fifo_count;

  logic [11:0] group_data [16];
  logic [3:0]  read_group;

  // Pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (write && !read) begin
        fifo_count <= fifo_count + 8'd1;
      end else if (read && !write) begin
        fifo_count <= fifo_count - 8'd1;
      end
    end
  end

  // Overflow and underrun are design errors
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(write && !read && fifo_count == 8'd128));
      assert (!(read && fifo_count == 8'd0));
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int index = 0; index < 128; index++) begin
      if (write && write_pointer == 7'(index)) begin
        entry[index] <= write_data;
      end
    end
  end

  // Read stage 1: one of eight entries in every group
  always_ff @(posedge clk) begin
    if (read) begin
      for (int group = 0; group < 16; group++) begin
        group_data[group] <= entry[{4'(group), read_pointer[2:0]}];
      end
      read_group <= read_pointer[6:3];
    end
  end

  // Read stage 2 is the group select, registered by the caller
  assign read_data = group_data[read_group];

endmodule
