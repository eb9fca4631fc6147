module photon_input (
  input  logic        clk,
  input  logic        clk_input,
  input  logic        reset,
  input  logic        fab_reset,
  input  logic        scan_en,

  input  logic        photon_valid,
  input  logic [9:0]  photon_pixel,
  input  logic [7:0]  photon_microtime,
  input  logic        photon_eof,
  output logic        photon_ready,

  input  logic        lane_close,
  input  logic        lane_sync,
  input  logic        lane_accumulate,
  output logic        lane_waiting,
  output logic [1:0]  lane_tag,
  output logic        capture_fire,
  output logic        capture_valid,
  output logic        lookup_stall,
  output logic        lane_busy,

  output logic        update_valid,
  output logic [9:0]  update_pixel,
  output logic [11:0] update_cosine,
  output logic [11:0] update_sine,
  input  logic        update_hold,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [23:0] table_write_data,
  output logic        table_done,
  output logic [23:0] table_read_data
);

  typedef enum logic [2:0] {
    LANE_CLOSED,
    LANE_SYNC,
    LANE_SYNC_WAIT,
    LANE_ACCUMULATE,
    LANE_DONE
  } lane_state_t;

  lane_state_t lane_state;
  lane_state_t lane_state_next;
  logic        ready_register;
  logic        beat_accepted;
  logic        marker_accepted;
  logic        photon_accepted;

  logic [9:0]  capture_pixel;
  logic [7:0]  capture_microtime;

  wire  [1:0][9:0] skid_pixel;
  wire  [1:0][7:0] skid_microtime;
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_clk;

  logic        head_valid;
  logic [9:0]  head_pixel;
  logic [7:0]  head_microtime;

  logic        read_valid;
  logic [9:0]  read_pixel;
  logic [7:0]  read_microtime;
  logic        reread;
  logic        read_new;

  logic        table_grant;
  logic        table_granted;
  logic        table_enable;
  logic        table_write_enable;
  logic [7:0]  table_port_address;
  logic [23:0] table_port_read_data;

  // port handshake
  assign photon_ready = ready_register & ~reset & ~fab_reset;
  assign beat_accepted = photon_valid & photon_ready;
  assign marker_accepted = beat_accepted & photon_eof;
  assign photon_accepted = beat_accepted & ~photon_eof & (lane_state == LANE_ACCUMULATE);

  // lane state
  always_comb begin
    lane_state_next = lane_state;
    if (lane_close) begin
      lane_state_next = LANE_CLOSED;
    end else if (lane_sync) begin
      lane_state_next = LANE_SYNC;
    end else if (lane_accumulate) begin
      lane_state_next = LANE_ACCUMULATE;
    end else if (marker_accepted && lane_state == LANE_SYNC) begin
      lane_state_next = LANE_SYNC_WAIT;
    end else if (marker_accepted && lane_state == LANE_ACCUMULATE) begin
      lane_state_next = LANE_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_state <= LANE_CLOSED;
      lane_tag <= 2'd0;
    end else begin
      lane_state <= lane_state_next;
      if (marker_accepted) begin
        lane_tag <= photon_pixel[1:0];
      end
    end
  end

  // lane commands go only to a lane that takes no beat in that cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      command_during_beat: assert (!(beat_accepted && (lane_sync || lane_accumulate)));
    end
  end

  assign lane_waiting = (lane_state == LANE_SYNC_WAIT) | (lane_state == LANE_DONE);

  // ready is granted only while the skid FIFO could take two more stalls, so a beat accepted
  // now always finds room even if the next two edges are both stalled.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ((lane_state_next == LANE_SYNC) | (lane_state_next == LANE_ACCUMULATE))
                        & (({1'b0, skid_count_next} + {2'b00, photon_accepted}) <= 3'd1);
    end
  end

  // capture register
  assign capture_fire = photon_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= photon_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (photon_accepted) begin
      capture_pixel <= photon_pixel;
      capture_microtime <= photon_microtime;
    end
  end

  // lookup head: skid FIFO first, else the capture register
  assign head_valid = (skid_count != 2'd0) | capture_valid;
  assign head_pixel = (skid_count != 2'd0) ? skid_pixel[skid_read_pointer] : capture_pixel;
  assign head_microtime = (skid_count != 2'd0) ? skid_microtime[skid_read_pointer] : capture_microtime;

  // table port use at the coming edge
  // a held table data register with a read behind it re-reads the same bin, because the
  // macro output is valid for one cycle only.
  assign reread = update_hold & update_valid & read_valid;
  assign table_grant = table_request & ~table_granted & ~reread;
  assign read_new = head_valid & ~reread & ~table_grant;
  assign lookup_stall = head_valid & table_grant;

  assign skid_pop = read_new & (skid_count != 2'd0);
  assign skid_push = capture_valid & ((skid_count != 2'd0) | ~read_new);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // skid FIFO
  always_ff @(posedge clk_input) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
    end
  end

  // each entry has a clock gate of its own
  for (genvar entry = 0; entry < 2; entry++) begin : skid
    clock_gate u_local_entry (
      .clk(clk_input),
      .enable(skid_push && skid_write_pointer == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk(skid_clk[entry])
    );

    logic [9:0] entry_pixel;
    logic [7:0] entry_microtime;

    always_ff @(posedge skid_clk[entry]) begin
      entry_pixel <= capture_pixel;
      entry_microtime <= capture_microtime;
    end

    assign skid_pixel[entry] = entry_pixel;
    assign skid_microtime[entry] = entry_microtime;
  end

  // table read stage
  always_ff @(posedge clk_input) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (!reread) begin
      read_valid <= read_new;
    end
  end

  always_ff @(posedge clk_input) begin
    if (read_new) begin
      read_pixel <= head_pixel;
      read_microtime <= head_microtime;
    end
  end

  assign table_enable = reread | table_grant | read_new;
  assign table_write_enable = table_grant & table_write;

  always_comb begin
    if (table_grant) begin
      table_port_address = table_address;
    end else if (reread) begin
      table_port_address = read_microtime;
    end else begin
      table_port_address = head_microtime;
    end
  end

  table_ram u_table (
    .clk(clk_input),
    .enable(table_enable),
    .write(table_write_enable),
    .address(table_port_address),
    .write_data(table_write_data),
    .read_data(table_port_read_data)
  );

  assign table_read_data = table_port_read_data;

  // the request stays up until the bridge sees done, one edge after the access, so the
  // granted flag keeps it from taking the port twice.
  always_ff @(posedge clk_input) begin
    if (reset) begin
      table_granted <= 1'b0;
    end else begin
      table_granted <= table_grant;
    end
  end

  assign table_done = table_granted;

  // table data register
  always_ff @(posedge clk_input) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else if (!(update_hold && update_valid)) begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_input) begin
    if (read_valid && !(update_hold && update_valid)) begin
      update_pixel <= read_pixel;
      update_cosine <= table_port_read_data[11:0];
      update_sine <= table_port_read_data[23:12];
    end
  end

  assign lane_busy = (skid_count != 2'd0) | read_valid | update_valid;

endmodule
