module gc_lane_fill
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [1:0]  beat_kind,
  input  logic [63:0] beat_data,

  input  logic [1:0]  superblocks_pending,
  input  logic [8:0]  words_scanned,
  output logic        superblock_push,
  output logic [8:0]  superblock_words,

  input  logic [2:0]  record_count,
  output logic        record_push,
  output logic [14:0] record_entries,

  input  logic [9:0]  ring_freed,
  output logic [9:0]  ring_written,

  output logic        bitmap_enable,
  output logic        bitmap_write,
  output logic [7:0]  bitmap_addr,
  output logic [63:0] bitmap_wdata,
  input  logic [63:0] bitmap_rdata,

  output logic        ring_enable,
  output logic [8:0]  ring_addr,
  output logic [31:0] ring_wdata
);

  typedef enum logic [1:0] {
    IDLE,
    BITMAP,
    PAIRS
  } phase_t;

  phase_t      phase;
  logic [7:0]  word;
  logic [13:0] pairs_left;
  logic [5:0]  pairs_added;
  logic [14:0] entries;
  logic        second_half;
  logic        any_live;
  logic [7:0]  first_live;

  logic        finder_start;
  logic [7:0]  finder_first;
  logic        finder_stop;
  logic        finder_read;
  logic [7:0]  finder_word;
  logic        pair_valid;
  logic [1:0]  pair_live;
  logic        pair_take;

  // beat decode
  logic head_bitmap;
  logic head_pair;
  logic head_close;

  assign head_bitmap = beat_valid && beat_kind == FILL_BITMAP;
  assign head_pair = beat_valid && beat_kind == FILL_PAIR;
  assign head_close = beat_valid && beat_kind == FILL_CLOSE;

  // live pairs of a bitmap word
  logic [31:0] word_pairs;
  logic [5:0]  word_pair_count;
  logic        word_live;

  always_comb begin
    for (int pair = 0; pair < 32; pair++) begin
      word_pairs[pair] = beat_data[2 * pair] | beat_data[2 * pair + 1];
    end
    word_pair_count = '0;
    for (int pair = 0; pair < 32; pair++) begin
      word_pair_count = word_pair_count + 6'(word_pairs[pair]);
    end
  end

  assign word_live = word_pairs != 32'd0;

  // a word is written only once the scanner has read that word of the previous superblock
  logic word_free;
  logic last_word;
  logic empty_close;
  logic record_ready;
  logic bitmap_accept;

  assign word_free = superblocks_pending == 2'd0 || (superblocks_pending == 2'd1 && {1'b0, word} < words_scanned);
  assign last_word = word == 8'd255;
  assign empty_close = last_word && !any_live && !word_live;
  assign record_ready = record_count != 3'd4;
  assign bitmap_accept = head_bitmap && phase != PAIRS && word_free && (!empty_close || record_ready);

  // ring writes of a pair beat
  logic [9:0] ring_used;
  logic       ring_space;
  logic       both_live;
  logic       beat_done;
  logic       final_write;
  logic       upper_half;
  logic       pair_write;

  assign ring_used = ring_written - ring_freed;
  assign ring_space = ring_used < 10'(RING_ENTRIES);
  assign both_live = pair_live == 2'b11;
  assign beat_done = !both_live || second_half;
  assign final_write = beat_done && pairs_left == 14'd1;
  assign upper_half = both_live ? second_half : pair_live[1];
  assign pair_write = head_pair && phase == PAIRS && pair_valid && ring_space && (!final_write || record_ready);
  assign pair_take = pair_write && beat_done;

  // early close, and beats that do not fit the phase
  logic close_accept;
  logic drop;

  assign close_accept = head_close && (phase == IDLE || record_ready);
  assign drop = beat_valid && (beat_kind == 2'd3 || (head_pair && phase != PAIRS) || (head_bitmap && phase == PAIRS));

  assign beat_ready = bitmap_accept || pair_take || close_accept || drop;

  // superblock records
  assign superblock_push = (bitmap_accept && last_word) || (close_accept && phase == BITMAP);
  assign superblock_words = bitmap_accept ? 9'(BITMAP_WORDS) : {1'b0, word};
  assign record_push = (bitmap_accept && empty_close) || (pair_write && final_write) || (close_accept && phase != IDLE);
  assign record_entries = pair_write ? entries + 1'b1 : entries;

  assign finder_start = bitmap_accept && last_word && !empty_close;
  assign finder_first = any_live ? first_live : word;
  assign finder_stop = (pair_write && final_write) || (close_accept && phase == PAIRS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      word <= '0;
      pairs_left <= '0;
      pairs_added <= '0;
      entries <= '0;
      second_half <= 1'b0;
      any_live <= 1'b0;
      first_live <= '0;
      ring_written <= '0;
    end else begin
      // a word's live pairs count one cycle late, long before its first pair beat
      pairs_added <= bitmap_accept ? word_pair_count : 6'd0;
      pairs_left <= pairs_left + 14'(pairs_added) - 14'(pair_take);

      if (bitmap_accept) begin
        word <= word + 1'b1;
        any_live <= any_live || word_live;
        if (!any_live) begin
          first_live <= word;
        end
        if (!last_word) begin
          phase <= BITMAP;
        end else if (empty_close) begin
          phase <= IDLE;
        end else begin
          phase <= PAIRS;
        end
      end

      if (pair_write) begin
        entries <= entries + 1'b1;
        second_half <= !beat_done;
        ring_written <= ring_written + 1'b1;
      end

      if (finder_stop || (close_accept && phase == BITMAP)) begin
        phase <= IDLE;
        word <= '0;
        pairs_left <= '0;
        entries <= '0;
        any_live <= 1'b0;
      end
    end
  end

  gc_lane_pair_finder u_pair_finder (
    .clk,
    .rst_n,
    .start(finder_start),
    .start_word(finder_first),
    .stop(finder_stop),
    .read(finder_read),
    .read_word(finder_word),
    .read_data(bitmap_rdata),
    .pair_valid,
    .pair_live,
    .pair_take
  );

  // bitmap port a, shared by word writes and pair finder reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap_enable <= 1'b0;
      bitmap_write <= 1'b0;
    end else begin
      bitmap_enable <= bitmap_accept || finder_read;
      bitmap_write <= bitmap_accept;
    end
  end

  always_ff @(posedge clk) begin
    bitmap_addr <= bitmap_accept ? word : finder_word;
    if (bitmap_accept) begin
      bitmap_wdata <= beat_data;
    end
  end

  // ring port a
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_enable <= 1'b0;
    end else begin
      ring_enable <= pair_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_write) begin
      ring_addr <= ring_written[8:0];
      ring_wdata <= upper_half ? beat_data[63:32] : beat_data[31:0];
    end
  end

endmodule
