package pacc_model_pkg;

  localparam int PIXELS = 1024;
  localparam int BEATS = 512;
  localparam int BINS = 256;
  localparam int MAX_REGIONS = 12;
  localparam int COUNT_LIMIT = 4095;

  localparam logic [7:0] ADDRESS_IRF_A = 8'h08;
  localparam logic [7:0] ADDRESS_IRF_B = 8'h09;
  localparam logic [7:0] ADDRESS_DIM_THRESHOLD = 8'h0A;
  localparam logic [7:0] ADDRESS_REGION_BASE = 8'h10;

  localparam logic [3:0] LABEL_SATURATED = 4'hC;
  localparam logic [3:0] LABEL_LOST = 4'hD;
  localparam logic [3:0] LABEL_DIM = 4'hE;
  localparam logic [3:0] LABEL_NONE = 4'hF;

  typedef struct {
    logic signed [15:0] irf_a;
    logic signed [15:0] irf_b;
    logic [11:0]        dim_threshold;
    logic signed [11:0] centre_g [MAX_REGIONS];
    logic signed [11:0] centre_s [MAX_REGIONS];
    logic [24:0]        radius [MAX_REGIONS];
    logic               enable [MAX_REGIONS];
  } settings_t;

  class pacc_model;

    int region_count;

    logic [23:0] table_word [2][BINS];

    settings_t staged;
    settings_t active;

    int   count [PIXELS];
    int   cosine_sum [PIXELS];
    int   sine_sum [PIXELS];
    bit   saturated [PIXELS];
    bit   lane_seen [PIXELS][2];

    int frames_completed;
    int frames_lost;
    int tag_mismatches;

    function new(int regions = 8);
      region_count = regions;
      set_reset_values(staged);
      set_reset_values(active);
      clear_frame();
      frames_completed = 0;
      frames_lost = 0;
      tag_mismatches = 0;
    endfunction

    static function void set_reset_values(ref settings_t settings);
      settings.irf_a = 16'sh1000;
      settings.irf_b = '0;
      settings.dim_threshold = '0;
      for (int region = 0; region < MAX_REGIONS; region++) begin
        settings.centre_g[region] = '0;
        settings.centre_s[region] = '0;
        settings.radius[region] = '0;
        settings.enable[region] = 1'b0;
      end
    endfunction

    static function int clamp(longint value);
      if (value > 2047) begin
        return 2047;
      end
      if (value < -2048) begin
        return -2048;
      end
      return int'(value);
    endfunction

    function void clear_frame();
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        count[pixel] = 0;
        cosine_sum[pixel] = 0;
        sine_sum[pixel] = 0;
        saturated[pixel] = 1'b0;
        lane_seen[pixel][0] = 1'b0;
        lane_seen[pixel][1] = 1'b0;
      end
    endfunction

    // resets

    function void reset_core();
      set_reset_values(active);
      clear_frame();
      frames_completed = 0;
      frames_lost = 0;
      tag_mismatches = 0;
    endfunction

    function void reset_ring();
      set_reset_values(staged);
    endfunction

    // tables

    function void write_table(int lane, int bin, logic [31:0] data);
      table_word[lane][bin] = data[23:0];
    endfunction

    function logic [31:0] read_table(int lane, int bin);
      return {8'h00, table_word[lane][bin]};
    endfunction

    // staged settings

    function int region_of(logic [7:0] address);
      int offset;
      offset = int'(address) - int'(ADDRESS_REGION_BASE);
      if (offset < 0 || offset >= 2 * region_count) begin
        return -1;
      end
      return offset / 2;
    endfunction

    function void write_staged(logic [7:0] address, logic [31:0] data);
      int region;
      region = region_of(address);
      if (address == ADDRESS_IRF_A) begin
        staged.irf_a = data[15:0];
      end else if (address == ADDRESS_IRF_B) begin
        staged.irf_b = data[15:0];
      end else if (address == ADDRESS_DIM_THRESHOLD) begin
        staged.dim_threshold = data[11:0];
      end else if (region >= 0 && address[0] == 1'b0) begin
        staged.centre_g[region] = data[11:0];
        staged.centre_s[region] = data[23:12];
      end else if (region >= 0) begin
        staged.radius[region] = data[24:0];
        staged.enable[region] = data[31];
      end
    endfunction

    function logic [31:0] read_staged(logic [7:0] address);
      int region;
      region = region_of(address);
      if (address == ADDRESS_IRF_A) begin
        return {16'h0000, staged.irf_a};
      end
      if (address == ADDRESS_IRF_B) begin
        return {16'h0000, staged.irf_b};
      end
      if (address == ADDRESS_DIM_THRESHOLD) begin
        return {20'h00000, staged.dim_threshold};
      end
      if (region >= 0 && address[0] == 1'b0) begin
        return {8'h00, staged.centre_s[region], staged.centre_g[region]};
      end
      if (region >= 0) begin
        return {staged.enable[region], 6'b000000, staged.radius[region]};
      end
      return '0;
    endfunction

    function void commit();
      active = staged;
    endfunction

    // accumulation

    function void add_photon(int lane, int pixel, int microtime);
      logic [23:0] word;
      word = table_word[lane][microtime];
      if (count[pixel] + 1 > COUNT_LIMIT) begin
        saturated[pixel] = 1'b1;
        return;
      end
      count[pixel] += 1;
      cosine_sum[pixel] += int'($signed(word[11:0]));
      sine_sum[pixel] += int'($signed(word[23:12]));
      lane_seen[pixel][lane] = 1'b1;
    endfunction

    // drain arithmetic

    function logic [31:0] pixel_word(int pixel, bit mismatch);
      int g;
      int s;
      int quotient_g;
      int quotient_s;
      int rotated_g;
      int rotated_s;
      longint a;
      longint b;
      longint distance_g;
      longint distance_s;
      longint distance_squared;
      logic [3:0] label;

      if (count[pixel] == 0) begin
        g = 0;
        s = 0;
      end else begin
        quotient_g = cosine_sum[pixel] / count[pixel];
        quotient_s = sine_sum[pixel] / count[pixel];
        g = clamp(longint'(quotient_g));
        s = clamp(longint'(quotient_s));
      end

      a = longint'(active.irf_a);
      b = longint'(active.irf_b);
      rotated_g = clamp((a * g - b * s + 2048) >>> 12);
      rotated_s = clamp((b * g + a * s + 2048) >>> 12);

      label = LABEL_NONE;
      if (saturated[pixel]) begin
        label = LABEL_SATURATED;
      end else if (count[pixel] == 0 || count[pixel] < int'(active.dim_threshold)) begin
        label = LABEL_DIM;
      end else begin
        for (int region = region_count - 1; region >= 0; region--) begin
          distance_g = longint'(rotated_g) - longint'(active.centre_g[region]);
          distance_s = longint'(rotated_s) - longint'(active.centre_s[region]);
          distance_squared = distance_g * distance_g + distance_s * distance_s;
          if (active.enable[region] && distance_squared <= longint'(active.radius[region])) begin
            label = 4'(region);
          end
        end
      end

      return {mismatch, lane_seen[pixel][1], lane_seen[pixel][0], saturated[pixel], label,
              12'(rotated_s), 12'(rotated_g)};
    endfunction

    function void finish_frame(bit mismatch, ref logic [63:0] beats[$]);
      for (int beat = 0; beat < BEATS; beat++) begin
        beats.push_back({pixel_word(2 * beat + 1, mismatch), pixel_word(2 * beat, mismatch)});
      end
      frames_completed += 1;
      if (mismatch) begin
        tag_mismatches += 1;
      end
      clear_frame();
    endfunction

    function logic [63:0] lost_beat();
      return {2{4'h0, LABEL_LOST, 24'h000000}};
    endfunction

    // frames without a packet

    function void lose_frame(bit mismatch);
      frames_lost += 1;
      if (mismatch) begin
        tag_mismatches += 1;
      end
      clear_frame();
    endfunction

    function void discard_frame();
      clear_frame();
    endfunction

    function logic [31:0] status();
      return {8'(tag_mismatches), 8'(frames_lost), 16'(frames_completed)};
    endfunction

  endclass

endpackage
