module frame_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        fab_reset,
  input  logic        ring_reset,

  input  logic        lane_enable,
  input  logic [1:0]  lane_waiting,
  input  logic [1:0]  lane_tag0,
  input  logic [1:0]  lane_tag1,
  output logic [1:0]  lane_close,
  output logic [1:0]  lane_sync,
  output logic [1:0]  lane_accumulate,

  input  logic [1:0]  photon_valid,
  input  logic [1:0]  photon_ready,
  input  logic [1:0]  capture_valid,
  input  logic [1:0]  lane_busy,
  input  logic        router_busy,
  input  logic        request_pending,
  input  logic        banks_busy,
  input  logic        clear_busy,
  input  logic        drain_busy,
  input  logic        result_busy,
  input  logic        fifo_occupied,
  input  logic        frame_done,
  input  logic        frame_lost,

  output logic        clear_start,
  output logic        drain_start,
  output logic        frame_mismatch,

  output logic        status_completed,
  output logic        status_lost,
  output logic        status_mismatch,

  output logic        enable_input,
  output logic        enable_banks,
  output logic        enable_drain,
  output logic        enable_classifier
);

  typedef enum logic [3:0] {
    FRAME_CLEAR_START,
    FRAME_CLEAR_SETTLE,
    FRAME_CLEAR,
    FRAME_CLOSED,
    FRAME_SYNC,
    FRAME_ACCUMULATE,
    FRAME_FLUSH,
    FRAME_ABORT,
    FRAME_DRAIN_START,
    FRAME_DRAIN_SETTLE,
    FRAME_DRAIN
  } frame_state_t;

  frame_state_t frame_state;
  frame_state_t frame_state_next;

  logic tags_equal;
  logic lane1_behind;
  logic lane1_behind_register;
  logic markers_in;
  logic pipeline_empty;
  logic clearing;
  logic draining;
  logic clearing_next;
  logic draining_next;
  logic lanes_synced;
  logic enable_sync;
  logic disabled_in_drain;
  logic frame_done_seen;

  assign tags_equal = (lane_tag0 == lane_tag1);
  assign lane1_behind = (lane_tag0 == lane_tag1 + 2'd1);

  // updates still on their way to the bank SRAMs
  assign pipeline_empty = ~|capture_valid & ~|lane_busy & ~router_busy & ~banks_busy;

  assign clearing = (frame_state == FRAME_CLEAR_START)
                  | (frame_state == FRAME_CLEAR_SETTLE)
                  | (frame_state == FRAME_CLEAR);
  assign draining = (frame_state == FRAME_DRAIN_START)
                  | (frame_state == FRAME_DRAIN_SETTLE)
                  | (frame_state == FRAME_DRAIN);

  // lane_enable = 1 sends both lanes to SYNC once, in whatever state it lands, so a lane that
  // has taken its marker is never sent back to SYNC by a second command. Lanes enabled during a
  // drain, an abort or a clear wait there for the clear before they may enter ACCUMULATE.
  assign enable_sync = lane_enable & ~lanes_synced;

  // frame state
  always_comb begin
    frame_state_next = frame_state;
    lane_sync = 2'b00;
    lane_accumulate = 2'b00;
    markers_in = 1'b0;
    case (frame_state)
      FRAME_CLEAR_START: begin
        frame_state_next = FRAME_CLEAR_SETTLE;
      end
      FRAME_CLEAR_SETTLE: begin
        frame_state_next = FRAME_CLEAR;
      end
      FRAME_CLEAR: begin
        if (!clear_busy) begin
          frame_state_next = (lanes_synced | enable_sync) ? FRAME_SYNC : FRAME_CLOSED;
        end
      end
      FRAME_CLOSED: begin
        if (lane_enable) begin
          frame_state_next = FRAME_SYNC;
        end
      end
      FRAME_SYNC: begin
        if (!lane_enable) begin
          frame_state_next = FRAME_ABORT;
        end else if (lane_waiting == 2'b11) begin
          if (tags_equal) begin
            frame_state_next = FRAME_ACCUMULATE;
            lane_accumulate = 2'b11;
          end else if (lane1_behind) begin
            lane_sync = 2'b10;
          end else begin
            lane_sync = 2'b01;
          end
        end
      end
      FRAME_ACCUMULATE: begin
        if (!lane_enable) begin
          frame_state_next = FRAME_ABORT;
        end else if (lane_waiting == 2'b11) begin
          frame_state_next = FRAME_FLUSH;
          markers_in = 1'b1;
        end
      end
      FRAME_FLUSH: begin
        if (!lane_enable) begin
          frame_state_next = FRAME_ABORT;
        end else if (pipeline_empty && !drain_busy && !result_busy) begin
          frame_state_next = FRAME_DRAIN_START;
        end
      end
      FRAME_ABORT: begin
        if (pipeline_empty && !drain_busy) begin
          frame_state_next = FRAME_CLEAR_START;
        end
      end
      FRAME_DRAIN_START: begin
        frame_state_next = FRAME_DRAIN_SETTLE;
      end
      FRAME_DRAIN_SETTLE: begin
        frame_state_next = FRAME_DRAIN;
      end
      FRAME_DRAIN: begin
        if (!drain_busy) begin
          if (!lane_enable || disabled_in_drain) begin
            frame_state_next = FRAME_ABORT;
          end else if (!frame_mismatch) begin
            frame_state_next = FRAME_ACCUMULATE;
            lane_accumulate = 2'b11;
          end else begin
            frame_state_next = FRAME_SYNC;
            lane_sync = lane1_behind_register ? 2'b10 : 2'b01;
          end
        end
      end
      default: begin
        frame_state_next = FRAME_ABORT;
      end
    endcase
    if (enable_sync) begin
      lane_sync = 2'b11;
    end
  end

  // the banks start their own sweep when reset ends, so no clear_start is issued here
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state <= FRAME_CLEAR;
    end else begin
      frame_state <= frame_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lanes_synced <= 1'b0;
    end else if (!lane_enable) begin
      lanes_synced <= 1'b0;
    end else if (enable_sync) begin
      lanes_synced <= 1'b1;
    end
  end

  // a disable during a drain discards the partial frame behind it even if lane_enable is 1 again when
  // the sweep ends
  always_ff @(posedge clk) begin
    if (reset) begin
      disabled_in_drain <= 1'b0;
    end else if (!draining) begin
      disabled_in_drain <= 1'b0;
    end else if (!lane_enable) begin
      disabled_in_drain <= 1'b1;
    end
  end

  // lanes close at once when lane_enable falls
  assign lane_close = {2{~lane_enable}};

  assign clear_start = (frame_state == FRAME_CLEAR_START);
  assign drain_start = (frame_state == FRAME_DRAIN_START);

  // frame tags
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_mismatch <= 1'b0;
      lane1_behind_register <= 1'b0;
    end else if (markers_in) begin
      frame_mismatch <= ~tags_equal;
      lane1_behind_register <= lane1_behind;
    end
  end

  // frame_done comes from the drain's gated clock, so only its rising edge counts in case the
  // drain gate closes while it is still high.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_done_seen <= 1'b0;
      status_completed <= 1'b0;
      status_lost <= 1'b0;
      status_mismatch <= 1'b0;
    end else begin
      frame_done_seen <= frame_done;
      status_completed <= frame_done & ~frame_done_seen & ~frame_lost;
      status_lost <= frame_done & ~frame_done_seen & frame_lost;
      status_mismatch <= markers_in & ~tags_equal;
    end
  end

  // gate enables
  assign clearing_next = (frame_state_next == FRAME_CLEAR_START)
                       | (frame_state_next == FRAME_CLEAR_SETTLE)
                       | (frame_state_next == FRAME_CLEAR);
  assign draining_next = (frame_state_next == FRAME_DRAIN_START)
                       | (frame_state_next == FRAME_DRAIN_SETTLE)
                       | (frame_state_next == FRAME_DRAIN);

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_input <= 1'b1;
      enable_banks <= 1'b1;
      enable_drain <= 1'b1;
      enable_classifier <= 1'b1;
    end else begin
      enable_input <= |(photon_valid & photon_ready)
                    | |capture_valid
                    | |lane_busy
                    | router_busy
                    | request_pending
                    | ring_reset;
      enable_banks <= |capture_valid
                    | |lane_busy
                    | router_busy
                    | banks_busy
                    | clear_busy
                    | clearing_next
                    | draining_next
                    | drain_busy;
      enable_drain <= draining_next
                    | drain_busy
                    | result_busy
                    | fab_reset;
      enable_classifier <= draining_next
                         | drain_busy
                         | result_busy
                         | fifo_occupied
                         | fab_reset;
    end
  end

endmodule
