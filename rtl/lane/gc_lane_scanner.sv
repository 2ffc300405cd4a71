module gc_lane_scanner
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        superblock_push,
  input  logic [8:0]  superblock_words,
  output logic [1:0]  superblocks_pending,
  output logic [8:0]  words_scanned,

  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [63:0] read_data,

  output logic        token_valid,
  output logic        token_end,
  output logic [13:0] token_offset,
  input  logic        token_take,
  input  logic        discard
);

  localparam int STEPS = 64 / SCAN_WIDTH;
  localparam int PART_BITS = $clog2(STEPS);
  localparam int STEP_BITS = 8 + PART_BITS;
  localparam int INDEX_BITS = $clog2(SCAN_WIDTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int GROUPS = SCAN_WIDTH / 8;
  localparam int LEVELS = $clog2(GROUPS);
  localparam logic [STEP_BITS-1:0] PART_MASK = STEP_BITS'(STEPS - 1);

  // superblocks with a complete bitmap
  logic                 superblock_valid;
  logic                 superblock_done;
  logic [8:0]           superblock_size;
  logic [STEP_BITS-1:0] last_step;

  gc_lane_fifo #(
    .WIDTH(9),
    .DEPTH(2)
  ) u_superblocks (
    .clk,
    .rst_n,
    .flush(1'b0),
    .in_valid(superblock_push),
    .in_data(superblock_words),
    .out_valid(superblock_valid),
    .out_ready(superblock_done),
    .out_data(superblock_size),
    .count(superblocks_pending)
  );

  assign last_step = STEP_BITS'(superblock_size * STEPS - 1);

  // word reads
  logic [STEP_BITS-1:0] issue_step;
  logic                 issue_done;
  logic                 issue;
  logic                 accept;
  logic                 flush;
  logic                 count_ready;

  logic                 memory_valid;
  logic                 capture_valid;
  logic [STEP_BITS-1:0] read_step;
  logic [STEP_BITS-1:0] memory_step;
  logic [STEP_BITS-1:0] capture_step;
  logic                 read_last;
  logic                 memory_last;
  logic                 capture_last;
  logic [63:0]          capture_data;

  // a word that the count stage cannot take is dropped and read again
  assign accept = capture_valid && count_ready;
  assign flush = capture_valid && !count_ready;
  assign issue = superblock_valid && !issue_done && count_ready;
  assign superblock_done = accept && capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= '0;
      issue_done <= 1'b0;
      read_enable <= 1'b0;
      memory_valid <= 1'b0;
      capture_valid <= 1'b0;
      words_scanned <= '0;
    end else begin
      read_enable <= issue;
      memory_valid <= read_enable && !flush;
      capture_valid <= memory_valid && !flush;

      if (flush) begin
        issue_step <= capture_step;
        issue_done <= 1'b0;
      end else if (superblock_done) begin
        issue_step <= '0;
        issue_done <= 1'b0;
      end else if (issue) begin
        issue_step <= issue_step + 1'b1;
        issue_done <= issue_step == last_step;
      end

      if (superblock_done) begin
        words_scanned <= '0;
      end else if (accept && (capture_step & PART_MASK) == PART_MASK) begin
        words_scanned <= 9'(capture_step >> PART_BITS) + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= 8'(issue_step >> PART_BITS);
    read_step <= issue_step;
    read_last <= issue_step == last_step;
    memory_step <= read_step;
    memory_last <= read_last;
    capture_step <= memory_step;
    capture_last <= memory_last;
    capture_data <= read_data;
  end

  // live bits per group of eight
  logic                   count_valid;
  logic                   count_clk;
  logic                   rank_ready;
  logic [STEP_BITS-1:0]   capture_part;
  logic [SCAN_WIDTH-1:0]  capture_live;
  logic [GROUPS-1:0][3:0] group_next;
  logic [SCAN_WIDTH-1:0]  count_live;
  logic [GROUPS-1:0][3:0] count_group;
  logic [STEP_BITS-1:0]   count_step;
  logic                   count_last;

  assign capture_part = capture_step & PART_MASK;
  assign capture_live = SCAN_WIDTH'(capture_data >> (SCAN_WIDTH * int'(capture_part)));
  assign count_ready = !count_valid || rank_ready;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int position = 0; position < 8; position++) begin
        group_next[group] = group_next[group] + 4'(capture_live[8 * group + position]);
      end
    end
  end

  gc_clock_gate u_count_gate (
    .clk,
    .enable(accept),
    .scan_en,
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_live <= capture_live;
    count_group <= group_next;
    count_step <= capture_step;
    count_last <= capture_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= accept || (count_valid && !rank_ready);
    end
  end

  // rank of each bit in the step
  logic                                  rank_valid;
  logic                                  rank_load;
  logic                                  rank_clk;
  logic                                  bank_load;
  logic [GROUPS-1:0][COUNT_BITS-1:0]     group_sum [LEVELS+1];
  logic [SCAN_WIDTH-1:0]                 rank_live;
  logic [SCAN_WIDTH-1:0][INDEX_BITS-1:0] rank;
  logic [COUNT_BITS-1:0]                 rank_count;
  logic [STEP_BITS-1:0]                  rank_step;
  logic                                  rank_last;

  assign rank_ready = !rank_valid || bank_load;
  assign rank_load = count_valid && rank_ready;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_sum[0][group] = COUNT_BITS'(count_group[group]);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      if (group >= (1 << level)) begin : g_add
        assign group_sum[level + 1][group] = group_sum[level][group] + group_sum[level][group - (1 << level)];
      end else begin : g_pass
        assign group_sum[level + 1][group] = group_sum[level][group];
      end
    end
  end

  gc_clock_gate u_rank_gate (
    .clk,
    .enable(rank_load),
    .scan_en,
    .gated_clk(rank_clk)
  );

  // a bit's rank never exceeds its index, so each rank is only as wide as that needs
  assign rank[0] = '0;

  for (genvar bit_index = 1; bit_index < SCAN_WIDTH; bit_index++) begin : g_rank
    localparam int BITS = $clog2(bit_index + 1);
    localparam int GROUP = bit_index / 8;

    logic [2:0]      below;
    logic [BITS-1:0] value_next;
    logic [BITS-1:0] value;

    always_comb begin
      below = '0;
      for (int lower = 8 * GROUP; lower < bit_index; lower++) begin
        below = below + 3'(count_live[lower]);
      end
    end

    if (GROUP == 0) begin : g_first
      assign value_next = BITS'(below);
    end else begin : g_later
      assign value_next = BITS'(group_sum[LEVELS][GROUP - 1] + COUNT_BITS'(below));
    end

    always_ff @(posedge rank_clk) begin
      value <= value_next;
    end

    assign rank[bit_index] = INDEX_BITS'(value);
  end

  always_ff @(posedge rank_clk) begin
    rank_live <= count_live;
    rank_count <= group_sum[LEVELS][GROUPS - 1];
    rank_step <= count_step;
    rank_last <= count_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= rank_load || (rank_valid && !bank_load);
    end
  end

  // double-buffered offsets
  logic [SCAN_WIDTH-1:0][INDEX_BITS-1:0] compact_offsets;
  logic [1:0]                            bank_full;
  logic                                  write_bank;
  logic                                  read_bank;
  logic [SCAN_WIDTH-1:0][INDEX_BITS-1:0] bank_offsets [2];
  logic [COUNT_BITS-1:0]                 bank_count [2];
  logic [STEP_BITS-1:0]                  bank_step [2];
  logic [1:0]                            bank_last;

  assign bank_load = rank_valid && !bank_full[write_bank];

  gc_lane_compactor u_compactor (
    .live(rank_live),
    .rank,
    .offsets(compact_offsets)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    gc_lane_offset_bank u_bank (
      .clk,
      .scan_en,
      .load(bank_load && write_bank == bank),
      .load_offsets(compact_offsets),
      .load_count(rank_count),
      .load_step(rank_step),
      .load_last(rank_last),
      .offsets(bank_offsets[bank]),
      .count(bank_count[bank]),
      .step(bank_step[bank]),
      .last(bank_last[bank])
    );
  end

  // offsets leave one per cycle, then the end token of the superblock
  logic [COUNT_BITS-1:0] slot;
  logic                  current_full;
  logic                  current_last;
  logic [COUNT_BITS-1:0] current_count;
  logic                  offsets_left;
  logic                  bank_free;

  assign current_full = bank_full[read_bank];
  assign current_last = bank_last[read_bank];
  assign current_count = bank_count[read_bank];
  assign offsets_left = slot != current_count;

  assign token_valid = current_full && (offsets_left ? !discard : current_last);
  assign token_end = !offsets_left;
  assign token_offset = {bank_step[read_bank], bank_offsets[read_bank][slot[INDEX_BITS-1:0]]};

  always_comb begin
    if (!current_full) begin
      bank_free = 1'b0;
    end else if (offsets_left) begin
      bank_free = !discard && token_take && slot + 1'b1 == current_count && !current_last;
    end else begin
      bank_free = !current_last || token_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= '0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      slot <= '0;
    end else begin
      if (bank_load) begin
        bank_full[write_bank] <= 1'b1;
        write_bank <= !write_bank;
      end
      if (bank_free) begin
        bank_full[read_bank] <= 1'b0;
        read_bank <= !read_bank;
        slot <= '0;
      end else if (current_full && offsets_left) begin
        if (discard) begin
          slot <= current_count;
        end else if (token_take) begin
          slot <= slot + 1'b1;
        end
      end
    end
  end

endmodule
