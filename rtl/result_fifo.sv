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

  // 20 words of two pixels: 40 pixel slots cover the drain's credit loop at one pixel a cycle
  // (specification, section Frame flow). A pointer is a lap bit and a word index 0 to 19, and
  // its Gray code is {lap, gray(index)} on the first lap and {lap, gray(19 - index)} on the
  // second: one bit changes at every step, the wrap included, and pointer 0 is all zeros, the
  // value that both synchronizers reset to.
  localparam int DEPTH = 20;
  localparam logic [4:0] LAST_INDEX = 5'(DEPTH - 1);
  localparam logic [5:0] POSITIONS = 6'(2 * DEPTH);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [5:0] pointer_gray(input logic lap, input logic [4:0] index);
    logic [4:0] folded;
    folded = lap ? LAST_INDEX - index : index;
    return {lap, folded ^ {1'b0, folded[4:1]}};
  endfunction

  // position 0 to 39 along the two laps, from a pointer's Gray code
  function automatic logic [5:0] gray_position(input logic [5:0] gray);
    logic [4:0] folded;
    folded = gray_to_binary(gray[4:0]);
    return gray[5] ? POSITIONS - 6'd1 - {1'b0, folded} : {1'b0, folded};
  endfunction

  logic [64:0] memory [0:DEPTH-1];

  logic        write_reset;
  logic [3:0]  write_reset_age;
  logic        write_lap;
  logic [4:0]  write_index;
  logic        write_lap_next;
  logic [4:0]  write_index_next;
  logic [5:0]  write_pointer_gray;
  logic [5:0]  read_pointer_gray_in_core;
  logic [5:0]  read_position_now;
  logic [5:0]  read_position_seen;
  logic [5:0]  read_step_raw;
  logic [4:0]  read_step;
  logic [4:0]  free_words;
  logic        write_enable;

  logic        read_reset;
  logic [3:0]  read_reset_age;
  logic        read_lap;
  logic [4:0]  read_index;
  logic        read_lap_next;
  logic [4:0]  read_index_next;
  logic [5:0]  read_pointer_gray;
  logic [5:0]  write_pointer_gray_in_fab;
  logic [64:0] head;

  // write half
  assign write_reset = core_reset | fab_reset_in_core;
  assign write_in_reset = write_reset;
  assign write_enable = write & !write_reset;
  assign write_index_next = write_index == LAST_INDEX ? 5'd0 : write_index + 5'd1;
  assign write_lap_next = write_index == LAST_INDEX ? !write_lap : write_lap;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_index] <= {write_last, write_data};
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
      write_lap <= 1'b0;
      write_index <= 5'd0;
      write_pointer_gray <= 6'd0;
    end else if (write_enable) begin
      write_lap <= write_lap_next;
      write_index <= write_index_next;
      write_pointer_gray <= pointer_gray(write_lap_next, write_index_next);
    end
  end

  sync_bit #(.WIDTH(6)) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_reset),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_in_core)
  );

  // The free words are a register, stepped down by each write and up by the read pointer's
  // steps as the synchronizer shows them, so the drain compares two registers. The step is the
  // distance along the laps from the last position seen, which also counts several reads
  // between two clk_core edges.
  assign read_position_now = gray_position(read_pointer_gray_in_core);
  assign read_step_raw = read_position_now - read_position_seen;
  assign read_step = read_position_now < read_position_seen ? 5'(read_step_raw + POSITIONS)
                                                            : read_step_raw[4:0];

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      read_position_seen <= 6'd0;
      free_words <= 5'(DEPTH);
    end else begin
      read_position_seen <= read_position_now;
      free_words <= free_words - {4'd0, write_enable} + read_step;
    end
  end

  // no room while either side is in reset, and a beat held while any word is not yet seen read
  assign write_room = write_reset ? 5'd0 : free_words;
  assign write_occupied = free_words != 5'(DEPTH);

  // read half

  assign read_reset = fab_reset | core_reset_in_fab;
  assign read_valid = !read_reset && (read_pointer_gray != write_pointer_gray_in_fab);
  assign read_index_next = read_index == LAST_INDEX ? 5'd0 : read_index + 5'd1;
  assign read_lap_next = read_index == LAST_INDEX ? !read_lap : read_lap;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_reset_age <= {read_reset_age[2:0], 1'b1};
    end else begin
      read_reset_age <= 4'd0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset && read_reset_age[3]) begin
      read_lap <= 1'b0;
      read_index <= 5'd0;
      read_pointer_gray <= 6'd0;
    end else if (read_pop && read_valid) begin
      read_lap <= read_lap_next;
      read_index <= read_index_next;
      read_pointer_gray <= pointer_gray(read_lap_next, read_index_next);
    end
  end

  sync_bit #(.WIDTH(6)) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_reset),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_in_fab)
  );

  // an index past the last word selects word 0, so the select is defined for every index
  assign head = read_index > LAST_INDEX ? memory[0] : memory[read_index];
  assign read_data = head[63:0];
  assign read_last = head[64];

endmodule
