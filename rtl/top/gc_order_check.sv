module gc_order_check
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic        beat_last,
  input  logic [5:0]  beat_live_pairs,
  input  logic        beat_any_live,
  output logic        beat_done,
  input  logic        entry_free,
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [1:0]  fill_kind,
  output logic        alloc_valid,
  output logic        alloc_skip,
  output logic        skip_previous,
  output logic [1:0]  beat_errors
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_BITMAP,
    EXPECT_PAIRS
  } phase_t;

  phase_t      phase;
  logic [7:0]  words;
  logic [13:0] pairs;
  logic        close_owed;

  logic        is_header;
  logic        is_bitmap;
  logic        is_pair;
  logic        forward;
  logic        lane_open;
  logic        superblock_open;
  logic        last_word;
  logic        last_pair;
  logic [13:0] pairs_total;
  logic        none_live;
  logic        beat_seen;

  assign is_header = beat_kind == BEAT_HEADER;
  assign is_bitmap = beat_kind == BEAT_BITMAP;
  assign is_pair = beat_kind == BEAT_PAIR;
  assign forward = (is_bitmap && phase == EXPECT_BITMAP) || (is_pair && phase == EXPECT_PAIRS);
  assign superblock_open = phase != EXPECT_HEADER;
  assign lane_open = (phase == EXPECT_BITMAP && words != 8'd0) || phase == EXPECT_PAIRS;
  assign last_word = words == 8'd255;
  assign last_pair = pairs == 14'd1;
  assign pairs_total = pairs + 14'(beat_live_pairs);
  assign none_live = pairs == 14'd0 && !beat_any_live;

  // a close owed to the lane goes out before any later beat of this lane
  assign beat_seen = beat_valid && !close_owed;

  always_comb begin
    if (!beat_seen) begin
      beat_done = 1'b0;
    end else if (is_header) begin
      beat_done = entry_free;
    end else if (forward) begin
      beat_done = fill_ready;
    end else begin
      beat_done = 1'b1;
    end
  end

  assign fill_valid = close_owed || (beat_seen && forward);
  assign fill_kind = close_owed ? FILL_CLOSE : (is_bitmap ? FILL_BITMAP : FILL_PAIR);

  assign alloc_valid = beat_done && is_header;
  assign alloc_skip = beat_last;
  assign skip_previous = phase == EXPECT_BITMAP && words == 8'd0;

  // order errors of the beat taken this cycle
  always_comb begin
    beat_errors = 2'd0;
    if (beat_done) begin
      if (is_header) begin
        beat_errors = 2'(superblock_open) + 2'(beat_last);
      end else if (!forward) begin
        beat_errors = 2'd1;
      end else if (is_bitmap && last_word) begin
        if (none_live) begin
          beat_errors = 2'(!beat_last);
        end else begin
          beat_errors = 2'(beat_last);
        end
      end else if (is_pair && last_pair) begin
        beat_errors = 2'(!beat_last);
      end else begin
        beat_errors = 2'(beat_last);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= EXPECT_HEADER;
      words <= 8'd0;
      pairs <= 14'd0;
      close_owed <= 1'b0;
    end else begin
      if (close_owed && fill_ready) begin
        close_owed <= 1'b0;
      end

      if (beat_done && is_header) begin
        close_owed <= lane_open;
        words <= 8'd0;
        pairs <= 14'd0;
        phase <= beat_last ? EXPECT_HEADER : EXPECT_BITMAP;
      end else if (beat_done && forward && is_bitmap) begin
        words <= words + 8'd1;
        pairs <= pairs_total;
        if (last_word && none_live) begin
          phase <= EXPECT_HEADER;
        end else if (beat_last) begin
          close_owed <= 1'b1;
          phase <= EXPECT_HEADER;
        end else if (last_word) begin
          phase <= EXPECT_PAIRS;
        end
      end else if (beat_done && forward) begin
        pairs <= pairs - 14'd1;
        if (last_pair) begin
          phase <= EXPECT_HEADER;
        end else if (beat_last) begin
          close_owed <= 1'b1;
          phase <= EXPECT_HEADER;
        end
      end
    end
  end

endmodule
