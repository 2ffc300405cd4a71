package gc_pkg;

  // scan width of the lane's scanner and compaction network, 32 to 64
  localparam int SCAN_WIDTH = 64;

  localparam int BITMAP_WORDS = 256;
  localparam int RING_ENTRIES = 512;
  localparam int TAG_COUNT = 512;
  localparam int SWAP_SLOTS = 8;
  localparam int SUPERBLOCK_ENTRIES = 4;

  // load stream beat kinds (load_tuser)
  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_BITMAP = 2'd1;
  localparam logic [1:0] BEAT_PAIR = 2'd2;

  // lane fill kinds (fill_kind)
  localparam logic [1:0] FILL_BITMAP = 2'd0;
  localparam logic [1:0] FILL_PAIR = 2'd1;
  localparam logic [1:0] FILL_CLOSE = 2'd2;

endpackage
