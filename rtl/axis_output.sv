module axis_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset_in_fab,

  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_last,
  output logic        fifo_pop,

  output logic        axis_tvalid,
  output logic [63:0] axis_tdata,
  output logic        axis_tlast,
  input  logic        axis_tready
);

  // both pixels g = s = 0, label 4'hD, flags 0
  localparam logic [63:0] LOST_BEAT = 64'h0D000000_0D000000;

  logic beat_valid;
  logic packet_open;
  logic abort_pending;
  logic transfer;
  logic output_free;
  logic packet_open_next;
  logic abort;
  logic load_lost;
  logic load_word;

  assign axis_tvalid = beat_valid & ~reset;
  assign transfer = axis_tvalid & axis_tready;
  assign output_free = !beat_valid || transfer;
  assign packet_open_next = transfer ? !axis_tlast : packet_open;

  // a core reset drops the FIFO words behind the beat on the port, and an open packet is then
  // closed by one lost beat before any word of a later frame is taken
  assign abort = abort_pending || core_reset_in_fab;
  assign load_lost = output_free && abort && packet_open_next;
  assign load_word = output_free && !abort && fifo_valid;
  assign fifo_pop = load_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      packet_open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      beat_valid <= load_lost || load_word || !output_free;
      packet_open <= packet_open_next;
      abort_pending <= core_reset_in_fab || (abort_pending && !output_free);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axis_tlast <= 1'b0;
    end else if (load_lost) begin
      axis_tlast <= 1'b1;
    end else if (load_word) begin
      axis_tlast <= fifo_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_lost) begin
      axis_tdata <= LOST_BEAT;
    end else if (load_word) begin
      axis_tdata <= fifo_data;
    end
  end

endmodule
