module gc_lane
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [1:0]  fill_kind,
  input  logic [63:0] fill_data,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic        desc_end,
  output logic [45:0] desc_data,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // registered lane reset
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // scan chains are stitched after synthesis
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 2'b00;

  // fill port
  logic        beat_valid;
  logic        beat_ready;
  logic [1:0]  beat_kind;
  logic [63:0] beat_data;

  gc_lane_fill_buffer u_fill_buffer (
    .clk,
    .rst_n(lane_rst_n),
    .fill_valid,
    .fill_ready,
    .fill_kind,
    .fill_data,
    .beat_valid,
    .beat_ready,
    .beat_kind,
    .beat_data
  );

  // memories
  logic        bitmap_a_enable;
  logic        bitmap_a_write;
  logic [7:0]  bitmap_a_addr;
  logic [63:0] bitmap_a_wdata;
  logic [63:0] bitmap_a_rdata;
  logic        bitmap_b_enable;
  logic [7:0]  bitmap_b_addr;
  logic [63:0] bitmap_b_rdata;
  logic        revmap_a_enable;
  logic [8:0]  revmap_a_addr;
  logic [31:0] revmap_a_wdata;
  logic [31:0] unused_revmap_a_rdata;
  logic        revmap_b_enable;
  logic [8:0]  revmap_b_addr;
  logic [31:0] revmap_b_rdata;

  gc_sram_2p_256x32 u_bitmap_lo (
    .clk,
    .a_enable(bitmap_a_enable),
    .a_write(bitmap_a_write),
    .a_addr(bitmap_a_addr),
    .a_wdata(bitmap_a_wdata[31:0]),
    .a_rdata(bitmap_a_rdata[31:0]),
    .b_enable(bitmap_b_enable),
    .b_write(1'b0),
    .b_addr(bitmap_b_addr),
    .b_wdata(32'd0),
    .b_rdata(bitmap_b_rdata[31:0])
  );

  gc_sram_2p_256x32 u_bitmap_hi (
    .clk,
    .a_enable(bitmap_a_enable),
    .a_write(bitmap_a_write),
    .a_addr(bitmap_a_addr),
    .a_wdata(bitmap_a_wdata[63:32]),
    .a_rdata(bitmap_a_rdata[63:32]),
    .b_enable(bitmap_b_enable),
    .b_write(1'b0),
    .b_addr(bitmap_b_addr),
    .b_wdata(32'd0),
    .b_rdata(bitmap_b_rdata[63:32])
  );

  gc_sram_2p_512x32 u_revmap (
    .clk,
    .a_enable(revmap_a_enable),
    .a_write(1'b1),
    .a_addr(revmap_a_addr),
    .a_wdata(revmap_a_wdata),
    .a_rdata(unused_revmap_a_rdata),
    .b_enable(revmap_b_enable),
    .b_write(1'b0),
    .b_addr(revmap_b_addr),
    .b_wdata(32'd0),
    .b_rdata(revmap_b_rdata)
  );

  // bitmap, pair and close beats
  logic [1:0]  superblocks_pending;
  logic [8:0]  words_scanned;
  logic        superblock_push;
  logic [8:0]  superblock_words;
  logic [2:0]  record_count;
  logic        record_push;
  logic [14:0] record_entries;
  logic        record_valid;
  logic        record_take;
  logic [14:0] record_head;
  logic [9:0]  ring_written;
  logic [9:0]  ring_freed;

  gc_lane_fill u_fill (
    .clk,
    .rst_n(lane_rst_n),
    .beat_valid,
    .beat_ready,
    .beat_kind,
    .beat_data,
    .superblocks_pending,
    .words_scanned,
    .superblock_push,
    .superblock_words,
    .record_count,
    .record_push,
    .record_entries,
    .ring_freed,
    .ring_written,
    .bitmap_enable(bitmap_a_enable),
    .bitmap_write(bitmap_a_write),
    .bitmap_addr(bitmap_a_addr),
    .bitmap_wdata(bitmap_a_wdata),
    .bitmap_rdata(bitmap_a_rdata),
    .ring_enable(revmap_a_enable),
    .ring_addr(revmap_a_addr),
    .ring_wdata(revmap_a_wdata)
  );

  // ring entries received for each closed superblock
  gc_lane_fifo #(
    .WIDTH(15),
    .DEPTH(4)
  ) u_records (
    .clk,
    .rst_n(lane_rst_n),
    .flush(1'b0),
    .in_valid(record_push),
    .in_data(record_entries),
    .out_valid(record_valid),
    .out_ready(record_take),
    .out_data(record_head),
    .count(record_count)
  );

  // scanner
  logic        token_valid;
  logic        token_end;
  logic [13:0] token_offset;
  logic        token_take;
  logic        discard;

  gc_lane_scanner u_scanner (
    .clk,
    .rst_n(lane_rst_n),
    .scan_en,
    .superblock_push,
    .superblock_words,
    .superblocks_pending,
    .words_scanned,
    .read_enable(bitmap_b_enable),
    .read_addr(bitmap_b_addr),
    .read_data(bitmap_b_rdata),
    .token_valid,
    .token_end,
    .token_offset,
    .token_take,
    .discard
  );

  // lookup and descriptor port
  gc_lane_lookup u_lookup (
    .clk,
    .rst_n(lane_rst_n),
    .token_valid,
    .token_end,
    .token_offset,
    .token_take,
    .discard,
    .record_valid,
    .record_entries(record_head),
    .record_take,
    .ring_written,
    .ring_freed,
    .ring_enable(revmap_b_enable),
    .ring_addr(revmap_b_addr),
    .ring_rdata(revmap_b_rdata),
    .desc_valid,
    .desc_ready,
    .desc_end,
    .desc_data
  );

endmodule
