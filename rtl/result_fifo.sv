module result_fifo (
  input  logic        write_clk,
  input  logic        core_reset,
  input  logic        fab_reset_in_core,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_last,
  output logic [4:0]  write_room,
  output logic        write_in_reset,
  output logic        write_occupied,

  input  logic        read_clk,
  input  logic        fab_reset,
  input  logic        core_reset_in_fab,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic        read_last,
  input  logic        read_pop
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [64:0] memory [0:DEPTH-1];

  logic        write_reset;
  logic [3:0]  write_reset_age;
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_gray;
  logic [4:0]  write_pointer_next;
  logic [4:0]  read_pointer_gray_in_core;
  logic [4:0]  read_pointer_in_core;
  logic [4:0]  write_used;
  logic        write_enable;

  logic        read_reset;
  logic [3:0]  read_reset_age;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_gray;
  logic [4:0]  read_pointer_next;
  logic [4:0]  write_pointer_gray_in_fab;
  logic [64:0] head;

  // write half
  assign write_reset = core_reset | fab_reset_in_core;
  assign write_in_reset = write_reset;
  assign write_enable = write & !write_reset;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_pointer[3:0]] <= {write_last, write_data};
    end
  end

  // a pointer is cleared only after four cycles in reset, so the other half, which sees the
  // same reset pin through its own synchronizer, is in reset before the multi-bit jump arrives
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_reset_age <= {write_reset_age[2:0], 1'b1};
    end else begin
      write_reset_age <= 4'd0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset && write_reset_age[3]) begin
      write_pointer <= 5'd0;
      write_pointer_gray <= 5'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ {1'b0, write_pointer_next[4:1]};
    end
  end

  sync_bit #(.WIDTH(5)) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_reset),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_in_core)
  );

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      read_pointer_in_core <= 5'd0;
    end else begin
      read_pointer_in_core <= gray_to_binary(read_pointer_gray_in_core);
    end
  end

  // room from the current write pointer and the last read pointer seen
  assign write_used = write_pointer - read_pointer_in_core;
  assign write_occupied = write_used != 5'd0;

  always_comb begin
    if (write_reset || write_used > 5'(DEPTH)) begin
      write_room = 5'd0;
    end else begin
      write_room = 5'(DEPTH) - write_used;
    end
  end

  // read half

  assign read_reset = fab_reset | core_reset_in_fab;
  assign read_valid = !read_reset && (read_pointer_gray != write_pointer_gray_in_fab);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_reset_age <= {read_reset_age[2:0], 1'b1};
    end else begin
      read_reset_age <= 4'd0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset && read_reset_age[3]) begin
      read_pointer <= 5'd0;
      read_pointer_gray <= 5'd0;
    end else if (read_pop && read_valid) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ {1'b0, read_pointer_next[4:1]};
    end
  end

  sync_bit #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_reset),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_in_fab)
  );

  assign head = memory[read_pointer[3:0]];
  assign read_data = head[63:0];
  assign read_last = head[64];

endmodule
