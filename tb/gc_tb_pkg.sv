package gc_tb_pkg;

  import gc_model_pkg::*;

  typedef struct packed {
    logic [1:0]  lane;
    logic [1:0]  kind;
    logic        last;
    logic [63:0] data;
  } gc_beat_t;

  // xorshift64*, so that a seed gives the same run in every simulator
  class gc_random;
    longint unsigned state = 1;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next() >> 33;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  // unique LBAs from a counter through a bijective mix, or picks from a pool
  class gc_lba_source;
    logic [31:0] counter = 0;
    logic [31:0] pool [$];
    gc_random    rng;

    function new(gc_random rng, logic [31:0] start);
      this.rng = rng;
      counter = start;
    endfunction

    function logic [31:0] next();
      logic [31:0] x;
      if (pool.size() > 0) return pool[rng.below(pool.size())];
      counter++;
      x = counter;
      x ^= x >> 16;
      x *= 32'h7FEB_352D;
      x ^= x >> 15;
      x *= 32'h846C_A68B;
      x ^= x >> 16;
      return x;
    endfunction
  endclass

  class gc_plan;
    int          lane = 0;
    logic [31:0] base = 0;
    logic [63:0] bitmap [WORDS];
    logic [31:0] lba [UNITS];
    int          live = 0;
    gc_beat_t    beats [$];

    function new(int lane, logic [31:0] base);
      this.lane = lane;
      this.base = base;
      foreach (bitmap[i]) bitmap[i] = 0;
    endfunction

    function void set_live(int u);
      if (!bitmap[u / 64][u % 64]) live++;
      bitmap[u / 64][u % 64] = 1;
    endfunction

    function bit is_live(int u);
      return bitmap[u / 64][u % 64];
    endfunction

    function void spread(gc_random rng, int count);
      int needed;
      needed = count;
      for (int u = 0; u < UNITS; u++) begin
        if (rng.below(UNITS - u) < needed) begin
          set_live(u);
          needed--;
        end
      end
    endfunction

    function void span(int first, int last_unit);
      for (int u = first; u <= last_unit; u++) set_live(u);
    endfunction

    function void name_units(gc_lba_source source);
      for (int u = 0; u < UNITS; u++) lba[u] = is_live(u) ? source.next() : 32'h0;
    endfunction

    function gc_beat_t make_beat(logic [1:0] kind, logic [63:0] data, bit last);
      gc_beat_t b;
      b.lane = lane[1:0];
      b.kind = kind;
      b.data = data;
      b.last = last;
      return b;
    endfunction

    function void build();
      int last_pair;
      beats.delete();
      beats.push_back(make_beat(KIND_HEADER, {32'hA5A5_0000, base}, 0));
      last_pair = -1;
      for (int p = 0; p < PAIRS; p++) if (is_live(2 * p) || is_live(2 * p + 1)) last_pair = p;
      for (int w = 0; w < WORDS; w++) beats.push_back(make_beat(KIND_BITMAP, bitmap[w], w == WORDS - 1 && last_pair < 0));
      for (int p = 0; p <= last_pair; p++) begin
        if (is_live(2 * p) || is_live(2 * p + 1)) begin
          logic [31:0] low, high;
          low = is_live(2 * p) ? lba[2 * p] : 32'hDEAD_0000 | p;
          high = is_live(2 * p + 1) ? lba[2 * p + 1] : 32'hDEAD_8000 | p;
          beats.push_back(make_beat(KIND_PAIR, {high, low}, p == last_pair));
        end
      end
    endfunction
  endclass

  class gc_axi_txn;
    bit            write = 0;
    logic [11:0]   addr = 0;
    logic [31:0]   data = 0;
    logic [3:0]    strb = 0;
    logic [1:0]    resp = 0;
    logic [31:0]   rdata = 0;
    bit            shown = 0;
    bit            accepted = 0;
    bit            done = 0;
    bit            abandoned = 0;
    longint        accept_edge = 0;
    gc_read_expect outcome;
    bit            okay_allowed = 0;
    bit            slverr_allowed = 0;
    bit            deferred = 0;
    int            aw_wait = 0;
    int            w_wait = 0;
    bit            aw_done = 0;
    bit            w_done = 0;

    function new(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      this.write = write;
      this.addr = addr;
      this.data = data;
      this.strb = strb;
    endfunction
  endclass

endpackage
