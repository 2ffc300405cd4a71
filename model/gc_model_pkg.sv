package gc_model_pkg;

  localparam int LANES = 4;
  localparam int UNITS = 16384;
  localparam int WORDS = 256;
  localparam int PAIRS = 8192;
  localparam int TAGS = 512;
  localparam int SLOTS = 8;
  localparam int OPEN_LIMIT = 4;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_BITMAP = 2'd1;
  localparam logic [1:0] KIND_PAIR = 2'd2;
  localparam logic [1:0] KIND_UNUSED = 2'd3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_DST_BASE = 12'h004;
  localparam logic [11:0] REG_DST_COUNT = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_DST_NEXT = 12'h014;
  localparam logic [11:0] REG_DST_LEFT = 12'h018;
  localparam logic [11:0] REG_MOVES_ISSUED = 12'h020;
  localparam logic [11:0] REG_UNITS_RETIRED = 12'h024;
  localparam logic [11:0] REG_UNITS_DROPPED = 12'h028;
  localparam logic [11:0] REG_ERR_BEAT = 12'h02C;
  localparam logic [11:0] REG_ERR_CPL = 12'h030;
  localparam logic [11:0] REG_ERR_RSP = 12'h034;
  localparam logic [11:0] REG_ERR_RANGE = 12'h038;
  localparam logic [11:0] REG_SB_DONE0 = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5347_4301;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // counter indices
  localparam int CNT_MOVES = 0;
  localparam int CNT_RETIRED = 1;
  localparam int CNT_DROPPED = 2;
  localparam int CNT_ERR_BEAT = 3;
  localparam int CNT_ERR_CPL = 4;
  localparam int CNT_ERR_RSP = 5;
  localparam int CNT_ERR_RANGE = 6;
  localparam int CNT_SB_DONE = 7;
  localparam int COUNTERS = 11;

  // Events that happen inside the block (allocation, beat parsing, superblock
  // completion, commit transfer) are not visible at the ports. Reads of the
  // registers they drive are held to these windows instead of exact values.
  localparam int ALLOC_SLACK = 4;
  localparam int APPLY_BOUND = 16;
  localparam int RESET_WINDOW = 16;
  localparam int QUIET_CYCLES = 1000;

  typedef class gc_superblock;

  class gc_unit;
    int           lane = 0;
    int           unit = 0;
    gc_superblock sb;
    logic [31:0]  src = 0;
    logic [31:0]  lba = 0;
    logic [31:0]  dst = 0;
    int           tag = -1;
    int           slot = -1;
    bit           applied = 0;
    longint       move_edge = 0;
    longint       cpl_edge = 0;
    longint       valid_edge = 0;
    longint       req_edge = 0;
    longint       response_edge = 0;
  endclass

  class gc_superblock;
    int          lane = 0;
    logic [31:0] base = 0;
    logic [63:0] bitmap [WORDS];
    int          words = 0;
    int          live_pairs [$];
    int          pairs_taken = 0;
    bit          ended = 0;
    int          moves_expected = 0;
    int          moves_issued = 0;
    int          responses = 0;
    longint      done_edge = -1;

    function new(int lane, logic [31:0] base);
      this.lane = lane;
      this.base = base;
    endfunction

    function bit unit_live(int u);
      return bitmap[u / 64][u % 64];
    endfunction

    function void find_live_pairs();
      live_pairs.delete();
      for (int p = 0; p < PAIRS; p++) begin
        if (unit_live(2 * p) || unit_live(2 * p + 1)) live_pairs.push_back(p);
      end
    endfunction

    function bit complete();
      return ended && moves_issued == moves_expected && responses == moves_expected;
    endfunction
  endclass

  class gc_lane_model;
    int           index = 0;
    gc_superblock open;
    bit           is_open = 0;
    gc_superblock active [$];
    gc_unit       waiting [$];
    int           done = 0;

    function new(int index);
      this.index = index;
    endfunction

    function void clear();
      is_open = 0;
      active.delete();
      waiting.delete();
    endfunction

    local function void close();
      open.ended = 1;
      is_open = 0;
    endfunction

    local function void start(logic [31:0] base);
      open = new(index, base);
      is_open = 1;
      active.push_back(open);
    endfunction

    local function void take_pair(logic [63:0] data);
      int p;
      p = open.live_pairs[open.pairs_taken];
      open.pairs_taken++;
      for (int half = 0; half < 2; half++) begin
        int u;
        u = 2 * p + half;
        if (open.unit_live(u)) begin
          gc_unit item;
          item = new();
          item.lane = index;
          item.unit = u;
          item.sb = open;
          item.src = open.base + u;
          item.lba = half ? data[63:32] : data[31:0];
          item.tag = -1;
          waiting.push_back(item);
          open.moves_expected++;
        end
      end
    endfunction

    // returns the number of beat order errors the beat causes
    function int beat(logic [1:0] kind, logic [63:0] data, bit last);
      int count;
      count = 0;
      if (kind == KIND_UNUSED) return 1;
      if (!is_open) begin
        if (kind != KIND_HEADER) return 1;
        start(data[31:0]);
        if (last) begin
          close();
          count++;
        end
        return count;
      end
      case (kind)
        KIND_HEADER: begin
          close();
          count++;
          start(data[31:0]);
          if (last) begin
            close();
            count++;
          end
        end
        KIND_BITMAP: begin
          if (open.words == WORDS) return 1;
          open.bitmap[open.words] = data;
          open.words++;
          if (open.words == WORDS) begin
            open.find_live_pairs();
            if (open.live_pairs.size() == 0) begin
              if (!last) count++;
              close();
            end else if (last) begin
              close();
              count++;
            end
          end else if (last) begin
            close();
            count++;
          end
        end
        default: begin
          if (open.words < WORDS) return 1;
          take_pair(data);
          if (open.pairs_taken == open.live_pairs.size()) begin
            if (!last) count++;
            close();
          end else if (last) begin
            close();
            count++;
          end
        end
      endcase
      return count;
    endfunction

    function int open_count();
      return active.size();
    endfunction
  endclass

  // a header taken while its lane held four superblocks
  class gc_header_wait;
    int           lane = 0;
    gc_superblock ahead;
    longint       taken = 0;
    longint       behind_edge = -1;
    int           behind_lane = -1;

    function bit waiting();
      return ahead.done_edge < 0;
    endfunction
  endclass

  class gc_range;
    logic [31:0] base;
    logic [31:0] count;
    longint      taken;
    bit          uncertain;

    function new(logic [31:0] base, logic [31:0] count, longint taken, bit uncertain);
      this.base = base;
      this.count = count;
      this.taken = taken;
      this.uncertain = uncertain;
    endfunction
  endclass

  // allowed values of a register read, as a set of windows base + 0..span
  class gc_read_expect;
    logic [11:0] addr = 0;
    bit          okay_allowed = 0;
    bit          slverr_allowed = 0;
    logic [31:0] mask = 32'hFFFF_FFFF;
    logic [31:0] window_base [$];
    logic [31:0] window_span [$];
    int          counter = -1;
    longint      taken = 0;

    function void allow(logic [31:0] base, logic [31:0] span);
      window_base.push_back(base);
      window_span.push_back(span);
    endfunction

    // a full mask checks windows, a partial one only the bits it selects
    function bit value_ok(logic [31:0] value);
      foreach (window_base[i]) begin
        if (mask == 32'hFFFF_FFFF) begin
          if (value - window_base[i] <= window_span[i]) return 1;
        end else if (((value ^ window_base[i]) & mask) == 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function string describe();
      string text;
      text = "";
      foreach (window_base[i]) begin
        if (window_span[i] == 0) text = {text, $sformatf(" 0x%08h", window_base[i])};
        else text = {text, $sformatf(" 0x%08h+0..%0d", window_base[i], window_span[i])};
      end
      if (mask != 32'hFFFF_FFFF) text = {text, $sformatf(" (mask 0x%08h)", mask)};
      return text;
    endfunction
  endclass

  class gc_model;
    gc_lane_model lanes [LANES];

    gc_unit       tag_unit [TAGS];
    gc_unit       moved [logic [31:0]];
    gc_unit       staged [$];
    gc_unit       slot_unit [SLOTS];
    longint       slot_busy_edge [SLOTS];
    int           lba_at_cache [logic [31:0]];

    logic [31:0]  count [COUNTERS];
    logic [31:0]  count_before [COUNTERS];
    logic [31:0]  read_floor [COUNTERS];

    logic [31:0]  dst_next = 0;
    logic [31:0]  dst_left = 0;
    gc_range      commits [$];
    longint       last_move_stall_edge = -1000000;
    longint       last_move_seen_edge = -1000000;

    logic [31:0]  reg_dst_base = 0;
    logic [31:0]  reg_dst_count = 0;
    bit           range_written = 0;
    longint       last_commit_edge = -1000000;
    bit           commit_unsure = 0;
    bit           commit_held = 0;
    longint       held_until = -1000000;

    bit           clk_reset = 1;
    longint       clk_reset_change_edge = 0;
    bit           clk_release_waiting = 0;

    logic [31:0]  forward_map [logic [31:0]];

    gc_header_wait header_waits [$];

    longint       now = 0;
    longint       last_activity_edge = 0;
    string        errors [$];

    function new();
      foreach (lanes[i]) lanes[i] = new(i);
      clear_clk_side();
    endfunction

    function void error(string text);
      errors.push_back($sformatf("edge %0d: %s", now, text));
    endfunction

    function void clear_clk_side();
      foreach (lanes[i]) lanes[i].clear();
      header_waits.delete();
      foreach (tag_unit[i]) tag_unit[i] = null;
      staged.delete();
      foreach (slot_unit[i]) begin
        slot_unit[i] = null;
        slot_busy_edge[i] = -1000000;
      end
      lba_at_cache.delete();
      moved.delete();
      foreach (count[i]) begin
        count[i] = 0;
        count_before[i] = 0;
        read_floor[i] = 0;
      end
      foreach (lanes[i]) lanes[i].done = 0;
      dst_next = 0;
      dst_left = 0;
      commits.delete();
      last_move_stall_edge = -1000000;
      last_move_seen_edge = -1000000;
    endfunction

    // edge bookkeeping
    function void begin_edge(longint now);
      this.now = now;
      foreach (count[i]) count_before[i] = count[i];
      expire_commits();
    endfunction

    function void activity();
      last_activity_edge = now;
    endfunction

    function bit quiet();
      return now - last_activity_edge >= QUIET_CYCLES;
    endfunction

    // resets

    // a commit taken shortly before the clk side enters reset may have been
    // applied and cleared, or may wait through the reset and apply after it
    function void clk_reset_assert();
      gc_range recent [$];
      foreach (commits[k]) begin
        if (now <= commits[k].taken + APPLY_BOUND) begin
          commits[k].uncertain = 1;
          recent.push_back(commits[k]);
        end
      end
      if (commit_maybe_pending() || commit_unsure) commit_held = 1;
      clear_clk_side();
      commits = recent;
      clk_reset = 1;
      clk_reset_change_edge = now;
      clk_release_waiting = 0;
    endfunction

    function void clk_reset_port_release();
      clk_release_waiting = 1;
    endfunction

    // the clk side counts as out of reset once its ports accept again
    function void clk_reset_release();
      if (commit_held) held_until = now + APPLY_BOUND;
      commit_held = 0;
      clk_reset = 0;
      clk_release_waiting = 0;
      clk_reset_change_edge = now - RESET_WINDOW - 1;
    endfunction

    function bit clk_reset_settled();
      return !clk_release_waiting && now - clk_reset_change_edge > RESET_WINDOW;
    endfunction

    // a commit taken shortly before the register side resets may or may not
    // reach the clk side
    function void cfg_reset_effect();
      foreach (commits[k]) begin
        if (commit_held || now <= commits[k].taken + APPLY_BOUND) commits[k].uncertain = 1;
      end
      cfg_reset();
    endfunction

    function void commit_abandoned(longint accept_edge);
      gc_range item;
      item = new(reg_dst_base, reg_dst_count, accept_edge, 1);
      commits.push_back(item);
      commit_unsure = 0;
    endfunction

    function void cfg_reset();
      reg_dst_base = 0;
      reg_dst_count = 0;
      range_written = 0;
      commit_unsure = 0;
      commit_held = 0;
      last_commit_edge = -1000000;
    endfunction

    // load stream

    // A header for a full lane waits in the input stage until the superblock
    // four places ahead of it completes. Only one more beat fits behind it.
    function void load_beat(logic [1:0] lane, logic [1:0] kind, logic [63:0] data, bit last);
      int beat_errors;
      foreach (header_waits[i]) begin
        if (header_waits[i].waiting() && header_waits[i].behind_edge < 0) begin
          header_waits[i].behind_edge = now;
          header_waits[i].behind_lane = lane;
        end
      end
      drop_header_waits();
      if (kind == KIND_HEADER && lanes[lane].open_count() >= OPEN_LIMIT) begin
        gc_header_wait held;
        held = new();
        held.lane = lane;
        held.ahead = lanes[lane].active[lanes[lane].open_count() - OPEN_LIMIT];
        held.taken = now;
        header_waits.push_back(held);
      end
      beat_errors = lanes[lane].beat(kind, data, last);
      count[CNT_ERR_BEAT] += beat_errors;
      settle_lane(lane);
      activity();
    endfunction

    function void drop_header_waits();
      for (int i = header_waits.size() - 1; i >= 0; i--) begin
        if (!header_waits[i].waiting()) header_waits.delete(i);
      end
    endfunction

    // load_tready as sampled before this edge's transfers
    function void check_load_ready(bit ready);
      if (!ready) return;
      foreach (header_waits[i]) begin
        if (header_waits[i].waiting() && header_waits[i].behind_edge >= 0)
          error($sformatf("load_tready high with the header for lane %0d taken at edge %0d and a beat behind it, while superblock 0x%08h of that lane is not complete",
                          header_waits[i].lane, header_waits[i].taken, header_waits[i].ahead.base));
      end
    endfunction

    function void settle_lane(int lane);
      while (lanes[lane].active.size() > 0 && lanes[lane].active[0].complete()) begin
        lanes[lane].active[0].done_edge = now;
        void'(lanes[lane].active.pop_front());
        lanes[lane].done++;
        count[CNT_SB_DONE + lane]++;
      end
    endfunction

    // destination range
    local function void take_destination(logic [31:0] dst);
      dst_next = dst + 1;
      dst_left = dst_left - 1;
      if (dst_left == 0) count[CNT_ERR_RANGE]++;
    endfunction

    local function void apply_commit(int k);
      gc_range chosen;
      chosen = commits[k];
      for (int i = 0; i <= k; i++) void'(commits.pop_front());
      dst_next = chosen.base;
      dst_left = chosen.count;
    endfunction

    function void expire_commits();
      for (int k = commits.size() - 1; k >= 0; k--) begin
        if (!commits[k].uncertain && now > commits[k].taken + APPLY_BOUND
            && last_move_seen_edge < commits[k].taken) begin
          apply_commit(k);
          return;
        end
      end
    endfunction

    function void commit_accepted(logic [31:0] base, logic [31:0] count_value, bit uncertain);
      gc_range item;
      item = new(base, count_value, now, uncertain);
      commits.push_back(item);
    endfunction

    local function void check_destination(logic [31:0] dst, longint valid_edge);
      bit old_allowed;
      old_allowed = 1;
      foreach (commits[k]) begin
        if (!commits[k].uncertain && valid_edge > commits[k].taken + APPLY_BOUND
            && last_move_stall_edge < commits[k].taken)
          old_allowed = 0;
      end
      if (old_allowed && dst_left != 0 && dst == dst_next) begin
        for (int k = commits.size() - 1; k >= 0; k--) begin
          if (commits[k].uncertain && valid_edge > commits[k].taken + APPLY_BOUND
              && last_move_stall_edge < commits[k].taken)
            commits.delete(k);
        end
        take_destination(dst);
        return;
      end
      foreach (commits[k]) begin
        if (commits[k].count != 0 && dst == commits[k].base) begin
          apply_commit(k);
          take_destination(dst);
          return;
        end
      end
      if (dst_left == 0 && commits.size() == 0)
        error($sformatf("move to 0x%08h while the destination range is empty", dst));
      else if (!old_allowed)
        error($sformatf("move to 0x%08h, expected 0x%08h from the range committed at edge %0d",
                        dst, commits[commits.size() - 1].base, commits[commits.size() - 1].taken));
      else
        error($sformatf("move to 0x%08h, expected 0x%08h", dst, dst_next));
      if (dst_left != 0) take_destination(dst_next);
    endfunction

    function void move_stalled();
      last_move_stall_edge = now;
    endfunction

    // moves
    function void move(logic [8:0] tag, logic [31:0] src, logic [31:0] dst, longint valid_edge);
      gc_unit item;
      int found;
      activity();
      last_move_seen_edge = now;
      count[CNT_MOVES]++;
      found = -1;
      for (int l = 0; l < LANES; l++) begin
        if (lanes[l].waiting.size() > 0 && lanes[l].waiting[0].src == src) found = l;
      end
      if (found < 0) begin
        string heads;
        heads = "";
        for (int l = 0; l < LANES; l++) begin
          if (lanes[l].waiting.size() > 0) heads = {heads, $sformatf(" lane %0d 0x%08h", l, lanes[l].waiting[0].src)};
          else heads = {heads, $sformatf(" lane %0d none", l)};
        end
        error($sformatf("move from 0x%08h tag %0d is not the next unit of any lane (next:%s)", src, tag, heads));
        return;
      end
      item = lanes[found].waiting.pop_front();
      moved[src] = item;
      item.dst = dst;
      item.tag = tag;
      item.move_edge = now;
      item.sb.moves_issued++;
      check_destination(dst, valid_edge);
      if (tag_unit[tag] != null)
        error($sformatf("move tag %0d issued while it is in flight since edge %0d", tag, tag_unit[tag].move_edge));
      tag_unit[tag] = item;
    endfunction

    // a completion returns the unit it stages, or null for an error
    function gc_unit completion(logic [8:0] tag);
      gc_unit item;
      activity();
      item = tag_unit[tag];
      if (item == null || item.move_edge == now) begin
        count[CNT_ERR_CPL]++;
        return null;
      end
      tag_unit[tag] = null;
      item.cpl_edge = now;
      staged.push_back(item);
      return item;
    endfunction

    function bit lba_busy(logic [31:0] lba);
      return lba_at_cache.exists(lba) && lba_at_cache[lba] > 0;
    endfunction

    function int busy_slots();
      int total;
      total = 0;
      foreach (slot_unit[i]) if (slot_unit[i] != null) total++;
      return total;
    endfunction

    // swap requests and responses
    function void check_request_valid(logic [2:0] slot);
      if (slot_unit[slot] != null)
        error($sformatf("swap request valid on slot %0d, busy since edge %0d", slot, slot_unit[slot].req_edge));
    endfunction

    function void check_lowest_slot(logic [2:0] slot, longint valid_edge, int window);
      for (int s = 0; s < slot; s++) begin
        if (slot_busy_edge[s] < valid_edge - window && slot_unit[s] == null)
          error($sformatf("swap request took slot %0d while slot %0d had been free since before edge %0d",
                          slot, s, valid_edge - window));
      end
    endfunction

    function gc_unit request(logic [2:0] slot, logic [31:0] lba, logic [31:0] src, logic [31:0] dst);
      gc_unit item;
      activity();
      if (staged.size() == 0) begin
        error($sformatf("swap request lba 0x%08h src 0x%08h with no completion waiting", lba, src));
        return null;
      end
      item = staged.pop_front();
      if (lba != item.lba || src != item.src || dst != item.dst)
        error($sformatf("swap request lba 0x%08h src 0x%08h dst 0x%08h, expected lba 0x%08h src 0x%08h dst 0x%08h (tag %0d)",
                        lba, src, dst, item.lba, item.src, item.dst, item.tag));
      if (slot_unit[slot] != null)
        error($sformatf("swap request on busy slot %0d", slot));
      if (lba_busy(lba))
        error($sformatf("second swap for lba 0x%08h in flight at the map cache", lba));
      item.req_edge = now;
      item.slot = slot;
      slot_unit[slot] = item;
      slot_busy_edge[slot] = now;
      if (lba_at_cache.exists(lba)) lba_at_cache[lba]++;
      else lba_at_cache[lba] = 1;
      return item;
    endfunction

    // a response returns the unit it retires, or null for an error
    function gc_unit response(logic [2:0] slot, bit applied);
      gc_unit item;
      activity();
      item = slot_unit[slot];
      if (item == null) begin
        count[CNT_ERR_RSP]++;
        return null;
      end
      slot_unit[slot] = null;
      slot_busy_edge[slot] = now;
      lba_at_cache[item.lba]--;
      if (lba_at_cache[item.lba] == 0) lba_at_cache.delete(item.lba);
      item.applied = applied;
      item.response_edge = now;
      if (applied) count[CNT_RETIRED]++;
      else count[CNT_DROPPED]++;
      item.sb.responses++;
      settle_lane(item.lane);
      return item;
    endfunction

    // forward map
    function void map_set(logic [31:0] lba, logic [31:0] address);
      forward_map[lba] = address;
    endfunction

    function bit map_swap(logic [31:0] lba, logic [31:0] expected, logic [31:0] replacement);
      if (forward_map.exists(lba) && forward_map[lba] == expected) begin
        forward_map[lba] = replacement;
        return 1;
      end
      return 0;
    endfunction

    // register side
    function bit commit_maybe_pending();
      return now <= last_commit_edge + APPLY_BOUND || commit_held || now <= held_until;
    endfunction

    function bit range_unsure();
      foreach (commits[k]) if (commits[k].uncertain) return 1;
      return 0;
    endfunction

    function logic [31:0] status_known_mask();
      logic [31:0] mask;
      mask = 32'hFFFF_FFF0;
      if (!commit_unsure) begin
        mask[1] = 1;
        if (!commit_maybe_pending()) mask[0] = 1;
      end
      if (quiet() && !commit_maybe_pending() && !range_unsure()) mask[2] = 1;
      if (clk_reset_settled()) mask[3] = 1;
      return mask;
    endfunction

    function logic [31:0] status_value();
      logic [31:0] value;
      value = 0;
      value[1] = range_written;
      value[2] = (dst_left == 0) && commits.size() == 0;
      value[3] = clk_reset;
      return value;
    endfunction

    function bit is_clk_register(logic [11:0] addr);
      return (addr >= REG_DST_NEXT && addr <= REG_DST_LEFT) || (addr >= REG_MOVES_ISSUED && addr <= REG_ERR_RANGE)
             || (addr >= REG_SB_DONE0 && addr <= REG_SB_DONE0 + 12);
    endfunction

    function bit is_mapped(logic [11:0] addr);
      if (addr[1:0] != 0) return 0;
      return addr <= REG_STATUS || is_clk_register(addr);
    endfunction

    local function int counter_of(logic [11:0] addr);
      case (addr)
        REG_MOVES_ISSUED: return CNT_MOVES;
        REG_UNITS_RETIRED: return CNT_RETIRED;
        REG_UNITS_DROPPED: return CNT_DROPPED;
        REG_ERR_BEAT: return CNT_ERR_BEAT;
        REG_ERR_CPL: return CNT_ERR_CPL;
        REG_ERR_RSP: return CNT_ERR_RSP;
        REG_ERR_RANGE: return CNT_ERR_RANGE;
        default: return CNT_SB_DONE + (addr - REG_SB_DONE0) / 4;
      endcase
    endfunction

    local function void destination_windows(gc_read_expect outcome, bit want_next);
      int slack;
      bit old_possible;
      slack = quiet() ? 0 : ALLOC_SLACK;
      old_possible = 1;
      foreach (commits[k]) begin
        if (!commits[k].uncertain && now > commits[k].taken + APPLY_BOUND) old_possible = 0;
      end
      if (old_possible) begin
        int reach;
        reach = (dst_left < slack) ? int'(dst_left) : slack;
        if (want_next) outcome.allow(dst_next, reach);
        else outcome.allow(dst_left - reach, reach);
      end
      foreach (commits[k]) begin
        if (commits[k].taken < now) begin
          int reach;
          reach = (commits[k].count < slack) ? int'(commits[k].count) : slack;
          if (want_next) outcome.allow(commits[k].base, reach);
          else outcome.allow(commits[k].count - reach, reach);
        end
      end
    endfunction

    // expectation for a read whose address is taken at this edge
    function gc_read_expect read(logic [11:0] addr);
      gc_read_expect outcome;
      outcome = new();
      outcome.addr = addr;
      outcome.taken = now;
      outcome.mask = 32'hFFFF_FFFF;
      outcome.counter = -1;
      if (!is_mapped(addr)) begin
        outcome.slverr_allowed = 1;
        return outcome;
      end
      if (is_clk_register(addr)) begin
        if (!clk_reset_settled()) begin
          outcome.slverr_allowed = 1;
          outcome.okay_allowed = 1;
          outcome.mask = 0;
          outcome.allow(0, 0);
          return outcome;
        end
        if (clk_reset) begin
          outcome.slverr_allowed = 1;
          return outcome;
        end
      end
      outcome.okay_allowed = 1;
      case (addr)
        REG_ID: outcome.allow(ID_VALUE, 0);
        REG_DST_BASE: outcome.allow(reg_dst_base, 0);
        REG_DST_COUNT: outcome.allow(reg_dst_count, 0);
        REG_COMMIT: outcome.allow(0, 0);
        REG_STATUS: begin
          outcome.mask = status_known_mask();
          outcome.allow(status_value(), 0);
        end
        REG_DST_NEXT: destination_windows(outcome, 1);
        REG_DST_LEFT: destination_windows(outcome, 0);
        default: begin
          int index;
          index = counter_of(addr);
          outcome.counter = index;
          if (index == CNT_ERR_BEAT || index >= CNT_SB_DONE) begin
            if (quiet()) outcome.allow(count_before[index], 0);
            else outcome.allow(read_floor[index], count_before[index] - read_floor[index]);
          end else if (index == CNT_ERR_RANGE) begin
            if (quiet()) outcome.allow(count_before[index], 0);
            else outcome.allow(count_before[index], 1);
          end else begin
            outcome.allow(count_before[index], 0);
          end
        end
      endcase
      return outcome;
    endfunction

    // checks a read response against its expectation
    function void read_done(gc_read_expect outcome, logic [1:0] resp, logic [31:0] data);
      if (resp == RESP_OKAY && outcome.okay_allowed) begin
        if (!outcome.value_ok(data))
          error($sformatf("read of 0x%03h taken at edge %0d returned 0x%08h, expected%s",
                          outcome.addr, outcome.taken, data, outcome.describe()));
        else if (outcome.counter >= 0 && data > read_floor[outcome.counter])
          read_floor[outcome.counter] = data;
      end else if (resp == RESP_SLVERR && outcome.slverr_allowed) begin
        if (data != 0)
          error($sformatf("read of 0x%03h answered SLVERR with data 0x%08h", outcome.addr, data));
      end else begin
        error($sformatf("read of 0x%03h taken at edge %0d answered %s", outcome.addr, outcome.taken,
                        resp == RESP_OKAY ? "OKAY" : (resp == RESP_SLVERR ? "SLVERR" : "a reserved code")));
      end
    endfunction

    // response codes a write may get
    function void write_codes(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                              output bit okay_allowed, output bit slverr_allowed);
      okay_allowed = 0;
      slverr_allowed = 0;
      if (!is_mapped(addr)) begin
        slverr_allowed = 1;
        return;
      end
      if (addr != REG_COMMIT || !(strb[0] && data[0])) begin
        okay_allowed = 1;
        return;
      end
      if (!clk_reset_settled()) begin
        okay_allowed = 1;
        slverr_allowed = 1;
        return;
      end
      if (clk_reset) begin
        slverr_allowed = 1;
        return;
      end
      if (commit_unsure) begin
        okay_allowed = 1;
        slverr_allowed = 1;
        return;
      end
      if (!range_written) begin
        slverr_allowed = 1;
        return;
      end
      if (commit_maybe_pending()) slverr_allowed = 1;
      okay_allowed = 1;
    endfunction

    // Applies a write taken at this edge. A commit whose outcome depends on the
    // response is left to commit_resolved.
    function bit write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      bit okay_allowed, slverr_allowed;
      write_codes(addr, data, strb, okay_allowed, slverr_allowed);
      if (!okay_allowed) return 0;
      if (addr == REG_DST_BASE || addr == REG_DST_COUNT) begin
        logic [31:0] value;
        value = (addr == REG_DST_BASE) ? reg_dst_base : reg_dst_count;
        for (int b = 0; b < 4; b++) if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
        if (addr == REG_DST_BASE) reg_dst_base = value;
        else reg_dst_count = value;
        range_written = 1;
        return 0;
      end
      if (addr == REG_COMMIT && strb[0] && data[0]) begin
        if (slverr_allowed) begin
          commit_unsure = 1;
          return 1;
        end
        commit_accepted(reg_dst_base, reg_dst_count, 0);
        range_written = 0;
        last_commit_edge = now;
        if (clk_reset) commit_held = 1;
      end
      return 0;
    endfunction

    function void commit_resolved(logic [1:0] resp, longint accept_edge, bit uncertain);
      commit_unsure = 0;
      if (resp != RESP_OKAY) return;
      begin
        gc_range item;
        item = new(reg_dst_base, reg_dst_count, accept_edge, uncertain);
        commits.push_back(item);
      end
      range_written = 0;
      last_commit_edge = accept_edge;
      if (clk_reset) commit_held = 1;
    endfunction

    function bit idle();
      foreach (lanes[i]) begin
        if (lanes[i].active.size() > 0 || lanes[i].waiting.size() > 0) return 0;
      end
      return staged.size() == 0 && busy_slots() == 0;
    endfunction

    function int units_waiting();
      int total;
      total = 0;
      foreach (lanes[i]) total += lanes[i].waiting.size();
      return total;
    endfunction

    function int tags_in_flight();
      int total;
      total = 0;
      foreach (tag_unit[i]) if (tag_unit[i] != null) total++;
      return total;
    endfunction
  endclass

endpackage
