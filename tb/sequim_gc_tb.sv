`timescale 1ns/1ps

module sequim_gc_tb;

  import gc_model_pkg::*;
  import gc_tb_pkg::*;

  real   period_ns = 8.70;
  string test = "workload";
  int    seed = 1;
  bit    verbose = 1'b0;

  // ports
  logic        clk = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_cfg_n = 1'b0;

  logic        load_tvalid = 1'b0;
  logic        load_tready;
  logic [63:0] load_tdata = '0;
  logic [1:0]  load_tdest = '0;
  logic [1:0]  load_tuser = '0;
  logic        load_tlast = 1'b0;

  logic        move_valid;
  logic        move_ready = 1'b0;
  logic [8:0]  move_tag;
  logic [31:0] move_src;
  logic [31:0] move_dst;

  logic        cpl_valid = 1'b0;
  logic        cpl_ready;
  logic [8:0]  cpl_tag = '0;

  logic        swap_req_valid;
  logic        swap_req_ready = 1'b0;
  logic [2:0]  swap_req_slot;
  logic [31:0] swap_req_lba;
  logic [31:0] swap_req_src;
  logic [31:0] swap_req_dst;

  logic        swap_rsp_valid = 1'b0;
  logic        swap_rsp_ready;
  logic [2:0]  swap_rsp_slot = '0;
  logic        swap_rsp_applied = 1'b0;

  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  sequim_gc dut (
    .clk(clk),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .rst_cfg_n(rst_cfg_n),
    .load_tvalid(load_tvalid),
    .load_tready(load_tready),
    .load_tdata(load_tdata),
    .load_tdest(load_tdest),
    .load_tuser(load_tuser),
    .load_tlast(load_tlast),
    .move_valid(move_valid),
    .move_ready(move_ready),
    .move_tag(move_tag),
    .move_src(move_src),
    .move_dst(move_dst),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .swap_req_valid(swap_req_valid),
    .swap_req_ready(swap_req_ready),
    .swap_req_slot(swap_req_slot),
    .swap_req_lba(swap_req_lba),
    .swap_req_src(swap_req_src),
    .swap_req_dst(swap_req_dst),
    .swap_rsp_valid(swap_rsp_valid),
    .swap_rsp_ready(swap_rsp_ready),
    .swap_rsp_slot(swap_rsp_slot),
    .swap_rsp_applied(swap_rsp_applied),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Inputs change at the falling edge of clk and outputs are sampled just
  // before the rising edge, both from this process. Inputs that changed at the
  // rising edge could reach flops behind the clock gates in the same time step.
  localparam real SAMPLE_LEAD_NS = 0.1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD_NS);
      sample_outputs();
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk = 1'b0;
      apply_inputs();
    end
  end

  // inputs for the next cycle
  logic        next_load_tvalid = 1'b0;
  gc_beat_t    next_load = '0;
  logic        next_move_ready = 1'b0;
  logic        next_cpl_valid = 1'b0;
  logic [8:0]  next_cpl_tag = '0;
  logic        next_swap_req_ready = 1'b0;
  logic        next_swap_rsp_valid = 1'b0;
  logic [2:0]  next_swap_rsp_slot = '0;
  logic        next_swap_rsp_applied = 1'b0;
  logic        next_rready = 1'b0;
  logic        next_bready = 1'b0;

  // outputs as they stand before the next rising edge
  logic        seen_load_tready = 1'b0;
  logic        seen_move_valid = 1'b0;
  logic [8:0]  seen_move_tag = '0;
  logic [31:0] seen_move_src = '0;
  logic [31:0] seen_move_dst = '0;
  logic        seen_cpl_ready = 1'b0;
  logic        seen_swap_req_valid = 1'b0;
  logic [2:0]  seen_swap_req_slot = '0;
  logic [31:0] seen_swap_req_lba = '0;
  logic [31:0] seen_swap_req_src = '0;
  logic [31:0] seen_swap_req_dst = '0;
  logic        seen_swap_rsp_ready = 1'b0;
  logic        seen_awready = 1'b0;
  logic        seen_wready = 1'b0;
  logic        seen_bvalid = 1'b0;
  logic [1:0]  seen_bresp = '0;
  logic        seen_arready = 1'b0;
  logic        seen_rvalid = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0]  seen_rresp = '0;

  // bench state
  gc_model      model;
  gc_random     rng;
  gc_lba_source names;
  longint       edge_count = 0;
  bit           monitor = 1'b0;
  bit           finished = 1'b0;
  longint       edge_limit = 400000;
  longint       last_progress_edge = 0;

  // reset bookkeeping in clk edges, where a port change after edge a takes effect at edge a + 2
  longint clk_assert_edge = 0;
  longint clk_release_edge = -1;
  longint clk_up_edge = -1;
  bit     clk_in_reset = 1'b1;
  longint cfg_effect_edge = 3;
  longint cfg_release_effect_edge = -1;
  longint cfg_open_edge = -1;
  bit     cfg_in_reset = 1'b1;
  bit     cfg_pending_effect = 1'b0;

  function automatic void bench_fail(string text);
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL test=%s seed=%0d edge %0d: %s", test, seed, edge_count, text);
    $finish;
  endfunction

  function automatic longint next_cfg_edge(longint after);
    // rising edges of clk_cfg fall on odd clk edges
    return (after % 2 == 0) ? after + 1 : after + 2;
  endfunction

  // load source

  gc_beat_t lane_beats [LANES][$];
  gc_beat_t serial_beats [$];
  bit       source_serial = 1'b0;
  bit       source_during_reset = 1'b0;
  bit       beat_valid = 1'b0;
  gc_beat_t beat_now = '0;

  // headers for a lane that holds four superblocks are held back, unless a run offers them on purpose
  bit       offer_full_lane = 1'b0;

  // cycles without a new beat after a header for a full lane is taken
  int       full_header_gap = 0;
  longint   source_resume_edge = 0;

  function automatic bit header_blocked(gc_beat_t beat);
    return !offer_full_lane && beat.kind == KIND_HEADER && model.lanes[beat.lane].open_count() >= OPEN_LIMIT;
  endfunction

  function automatic void drive_source();
    if (!beat_valid && edge_count >= source_resume_edge && (rst_n || source_during_reset)) begin
      if (source_serial) begin
        if (serial_beats.size() > 0 && !header_blocked(serial_beats[0])) begin
          beat_now = serial_beats.pop_front();
          beat_valid = 1'b1;
        end
      end else begin
        int start;
        start = rng.below(LANES);
        for (int k = 0; k < LANES; k++) begin
          int lane;
          lane = (start + k) % LANES;
          if (!beat_valid && lane_beats[lane].size() > 0 && !header_blocked(lane_beats[lane][0])) begin
            beat_now = lane_beats[lane].pop_front();
            beat_valid = 1'b1;
          end
        end
      end
    end
    next_load_tvalid = beat_valid;
    next_load = beat_now;
  endfunction

  function automatic int beats_left();
    int total;
    total = serial_beats.size() + (beat_valid ? 1 : 0);
    foreach (lane_beats[l]) total += lane_beats[l].size();
    return total;
  endfunction

  function automatic void source_reset();
    serial_beats.delete();
    foreach (lane_beats[l]) lane_beats[l].delete();
    beat_valid = 1'b0;
    next_load_tvalid = 1'b0;
    load_tvalid = 1'b0;
  endfunction

  // flash back end

  int     flash_latency_min = 20;
  int     flash_latency_max = 900;
  int     move_ready_permille = 1000;
  bit     move_hold = 1'b0;
  bit     cpl_hold = 1'b0;
  int     cpl_spacing = 0;
  longint cpl_last_edge = 0;
  longint flash_bucket [1024][$];
  longint flash_ready [$];
  longint flash_serial [TAGS] = '{default: 0};
  bit     flash_has [TAGS] = '{default: 0};
  int     flash_outstanding = 0;
  longint move_serial = 0;
  int     cpl_inject [$];
  bit     cpl_present = 1'b0;
  int     cpl_now = 0;
  bit     cpl_same_cycle = 1'b0;
  bit     cpl_during_reset = 1'b0;
  int     same_cycle_done = 0;

  function automatic void flash_accept(int tag);
    longint due;
    move_serial++;
    if (!flash_has[tag]) flash_outstanding++;
    flash_has[tag] = 1'b1;
    flash_serial[tag] = move_serial;
    due = edge_count + rng.range(flash_latency_min, flash_latency_max);
    flash_bucket[due % 1024].push_back(move_serial * TAGS + tag);
  endfunction

  function automatic int flash_pick();
    while (flash_ready.size() > 0) begin
      int index;
      longint entry;
      int tag;
      index = rng.below(flash_ready.size());
      entry = flash_ready[index];
      flash_ready[index] = flash_ready[flash_ready.size() - 1];
      void'(flash_ready.pop_back());
      tag = int'(entry % TAGS);
      if (flash_has[tag] && flash_serial[tag] == entry / TAGS) return tag;
    end
    return -1;
  endfunction

  function automatic void drive_flash();
    int slot_index;
    bit ready;
    slot_index = int'((edge_count + 1) % 1024);
    while (flash_bucket[slot_index].size() > 0) flash_ready.push_back(flash_bucket[slot_index].pop_front());
    ready = rst_n && !move_hold && rng.chance(move_ready_permille);
    if ((rst_n || cpl_during_reset) && !cpl_present) begin
      if (cpl_same_cycle && seen_move_valid && !move_ready && !move_hold) begin
        cpl_now = seen_move_tag;
        cpl_present = 1'b1;
        ready = 1'b1;
        cpl_same_cycle = 1'b0;
        same_cycle_done++;
      end else if (cpl_inject.size() > 0) begin
        cpl_now = cpl_inject.pop_front();
        cpl_present = 1'b1;
      end else if (!cpl_hold && edge_count + 1 - cpl_last_edge >= cpl_spacing) begin
        int tag;
        tag = flash_pick();
        if (tag >= 0) begin
          cpl_now = tag;
          cpl_present = 1'b1;
        end
      end
    end
    if (cpl_same_cycle && seen_move_valid) ready = 1'b0;
    next_move_ready = ready;
    next_cpl_valid = cpl_present;
    next_cpl_tag = cpl_now[8:0];
  endfunction

  function automatic void flash_reset();
    foreach (flash_bucket[i]) flash_bucket[i].delete();
    flash_ready.delete();
    foreach (flash_has[i]) flash_has[i] = 1'b0;
    flash_outstanding = 0;
    cpl_inject.delete();
    cpl_present = 1'b0;
    cpl_same_cycle = 1'b0;
    next_move_ready = 1'b0;
    next_cpl_valid = 1'b0;
    move_ready = 1'b0;
    cpl_valid = 1'b0;
  endfunction


  // map cache

  typedef struct packed {
    logic [2:0]  slot;
    logic [31:0] lba;
    logic [31:0] src;
    logic [31:0] dst;
  } gc_swap_t;

  int       map_latency_min = 1;
  int       map_latency_max = 12;
  bit       map_every_cycle = 1'b0;
  bit       map_hold = 1'b0;
  bit       map_descending = 1'b0;
  int       map_descend_step = 0;
  bit       map_took = 1'b0;
  bit       map_park = 1'b0;
  gc_swap_t map_bucket [64][$];
  gc_swap_t map_late [$];
  gc_swap_t map_parked [$];
  bit       rsp_present = 1'b0;
  logic [2:0] rsp_slot_now = '0;
  bit       rsp_applied_now = 1'b0;
  int       rsp_inject [$];
  bit       rsp_on_waiting = 1'b0;
  int       rsp_on_waiting_done = 0;

  function automatic void map_accept(gc_swap_t swap);
    int latency;
    int first;
    bit placed;
    map_took = 1'b1;
    placed = 1'b0;
    if (map_park) begin
      map_parked.push_back(swap);
      return;
    end
    if (map_descending) begin
      first = 12 - map_descend_step;
      map_descend_step = (map_descend_step + 1) % 6;
    end else begin
      first = rng.range(map_latency_min, map_latency_max);
    end
    for (int k = 0; k <= map_latency_max - map_latency_min && !placed; k++) begin
      latency = map_latency_min + (first - map_latency_min + k) % (map_latency_max - map_latency_min + 1);
      if (map_bucket[(edge_count + latency) % 64].size() == 0) begin
        map_bucket[(edge_count + latency) % 64].push_back(swap);
        placed = 1'b1;
      end
    end
    if (!placed) map_late.push_back(swap);
  endfunction

  function automatic void drive_map();
    int slot_index;
    slot_index = int'((edge_count + 1) % 64);
    if (rst_n && !rsp_present) begin
      gc_swap_t swap;
      bit have;
      have = 1'b0;
      if (map_bucket[slot_index].size() > 0) begin
        swap = map_bucket[slot_index].pop_front();
        have = 1'b1;
      end else if (map_late.size() > 0) begin
        swap = map_late.pop_front();
        have = 1'b1;
      end
      if (have) begin
        rsp_present = 1'b1;
        rsp_slot_now = swap.slot;
        rsp_applied_now = model.map_swap(swap.lba, swap.src, swap.dst);
      end else if (rsp_on_waiting && seen_swap_req_valid && !swap_req_ready) begin
        rsp_present = 1'b1;
        rsp_slot_now = seen_swap_req_slot;
        rsp_applied_now = 1'b1;
        rsp_on_waiting = 1'b0;
        rsp_on_waiting_done++;
      end else if (rsp_inject.size() > 0) begin
        int slot;
        slot = rsp_inject.pop_front();
        rsp_present = 1'b1;
        rsp_slot_now = slot[2:0];
        rsp_applied_now = slot[3];
      end
    end else if (rsp_present && map_bucket[slot_index].size() > 0) begin
      map_late.push_back(map_bucket[slot_index].pop_front());
    end
    next_swap_req_ready = rst_n && !map_hold && (map_every_cycle || !map_took) && !rsp_on_waiting;
    next_swap_rsp_valid = rsp_present;
    next_swap_rsp_slot = rsp_slot_now;
    next_swap_rsp_applied = rsp_applied_now;
    map_took = 1'b0;
  endfunction

  // answers held back beyond the 12-cycle bound, released one slot at a time
  function automatic void map_release(int slot);
    foreach (map_parked[i]) begin
      if (map_parked[i].slot == slot) begin
        map_late.push_back(map_parked[i]);
        map_parked.delete(i);
        return;
      end
    end
  endfunction

  function automatic void map_reset();
    foreach (map_bucket[i]) map_bucket[i].delete();
    map_late.delete();
    map_parked.delete();
    rsp_inject.delete();
    rsp_present = 1'b0;
    rsp_on_waiting = 1'b0;
    map_took = 1'b0;
    next_swap_req_ready = 1'b0;
    next_swap_rsp_valid = 1'b0;
    swap_req_ready = 1'b0;
    swap_rsp_valid = 1'b0;
  endfunction

  function automatic int map_count();
    int total;
    total = map_late.size() + map_parked.size() + (rsp_present ? 1 : 0);
    foreach (map_bucket[i]) total += map_bucket[i].size();
    return total;
  endfunction

  // host

  int          host_permille = 0;
  logic [31:0] host_address = 32'hF000_0000;
  int          host_writes = 0;

  function automatic void drive_host();
    if (rst_n && rng.chance(host_permille)) begin
      int tag;
      tag = rng.below(TAGS);
      if (model.tag_unit[tag] != null) begin
        model.map_set(model.tag_unit[tag].lba, host_address);
        host_address++;
        host_writes++;
      end
    end
  endfunction

  // AXI4-Lite master

  gc_axi_txn read_queue [$];
  gc_axi_txn write_queue [$];
  gc_axi_txn read_shown;
  gc_axi_txn write_shown;
  gc_axi_txn read_open;
  gc_axi_txn write_open;

  // Channel state is kept in flags because one Verilator optimization dropped
  // tests of these handles against null.
  bit        read_shown_valid = 1'b0;
  bit        write_shown_valid = 1'b0;
  bit        read_open_valid = 1'b0;
  bit        write_open_valid = 1'b0;
  bit        rready_hold = 1'b0;
  bit        bready_hold = 1'b0;
  bit        reads_overlap = 1'b0;
  bit        writes_overlap = 1'b0;
  bit        axi_probe = 1'b0;
  logic [11:0] poll_list [$];
  int        poll_index = 0;
  int        pending_seen = 0;

  function automatic gc_axi_txn post_read(logic [11:0] addr);
    gc_axi_txn txn;
    txn = new(1'b0, addr, 32'h0, 4'h0);
    read_queue.push_back(txn);
    return txn;
  endfunction

  function automatic gc_axi_txn post_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    gc_axi_txn txn;
    txn = new(1'b1, addr, data, strb);
    write_queue.push_back(txn);
    return txn;
  endfunction

  // address and data shown this many clk_cfg edges after the write comes up
  function automatic gc_axi_txn post_split_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                                 int aw_wait, int w_wait);
    gc_axi_txn txn;
    txn = post_write(addr, data, strb);
    txn.aw_wait = aw_wait;
    txn.w_wait = w_wait;
    return txn;
  endfunction

  // shown at once, for accesses placed on a given edge
  function automatic void show_read(gc_axi_txn txn);
    read_shown = txn;
    read_shown_valid = 1'b1;
    txn.shown = 1'b1;
    axil_arvalid = 1'b1;
    axil_araddr = txn.addr;
  endfunction

  function automatic void show_write(gc_axi_txn txn);
    write_shown = txn;
    write_shown_valid = 1'b1;
    txn.shown = 1'b1;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_awaddr = txn.addr;
    axil_wdata = txn.data;
    axil_wstrb = txn.strb;
  endfunction

  function automatic void abandon(gc_axi_txn txn);
    if (txn.write && txn.accepted && txn.deferred) model.commit_abandoned(txn.accept_edge);
    txn.abandoned = 1'b1;
    txn.done = 1'b1;
  endfunction

  function automatic void axi_reset_effect();
    // a commit shown at the edge where the reset takes hold may still have been taken
    if (write_shown_valid && axil_awvalid && seen_awready && write_shown.addr == REG_COMMIT
        && write_shown.strb[0] && write_shown.data[0] && model.range_written) begin
      write_shown.accepted = 1'b1;
      write_shown.deferred = 1'b1;
      write_shown.accept_edge = edge_count;
    end
    if (read_shown_valid) abandon(read_shown);
    if (write_shown_valid) abandon(write_shown);
    if (read_open_valid) abandon(read_open);
    if (write_open_valid) abandon(write_open);
    read_shown_valid = 1'b0;
    write_shown_valid = 1'b0;
    read_open_valid = 1'b0;
    write_open_valid = 1'b0;
    foreach (read_queue[i]) abandon(read_queue[i]);
    foreach (write_queue[i]) abandon(write_queue[i]);
    read_queue.delete();
    write_queue.delete();
    poll_list.delete();
    model.cfg_reset_effect();
  endfunction

  function automatic void observe_axi();
    // read address first: a read taken with a write sees the old value
    if (axil_arvalid && seen_arready) begin
      if (read_open_valid) bench_fail("read address taken while a read response is waiting");
      read_shown.accepted = 1'b1;
      read_shown.accept_edge = edge_count;
      read_shown.outcome = model.read(read_shown.addr);
      read_open = read_shown;
      read_open_valid = 1'b1;
      read_shown_valid = 1'b0;
    end
    if (seen_rvalid && axil_rready) begin
      if (!read_open_valid || read_open.accept_edge == edge_count) begin
        bench_fail("read response without a read in progress");
      end else begin
        if (verbose) $display("%0d: read 0x%03h taken %0d: %0h 0x%08h", edge_count, read_open.addr,
                              read_open.accept_edge, seen_rresp, seen_rdata);
        model.read_done(read_open.outcome, seen_rresp, seen_rdata);
        if (read_open.addr == REG_STATUS && seen_rresp == RESP_OKAY && seen_rdata[0]) pending_seen++;
        read_open.resp = seen_rresp;
        read_open.rdata = seen_rdata;
        read_open.done = 1'b1;
        read_open_valid = 1'b0;
      end
    end
    if (write_shown_valid && ((axil_awvalid && seen_awready) || (axil_wvalid && seen_wready))) begin
      if (write_open_valid) bench_fail("write taken while a write response is waiting");
      if (axil_awvalid && seen_awready) write_shown.aw_done = 1'b1;
      if (axil_wvalid && seen_wready) write_shown.w_done = 1'b1;
    end
    if (write_shown_valid && write_shown.aw_done && write_shown.w_done) begin
      write_shown.accepted = 1'b1;
      write_shown.accept_edge = edge_count;
      model.write_codes(write_shown.addr, write_shown.data, write_shown.strb,
                        write_shown.okay_allowed, write_shown.slverr_allowed);
      write_shown.deferred = model.write(write_shown.addr, write_shown.data, write_shown.strb);
      write_open = write_shown;
      write_open_valid = 1'b1;
      write_shown_valid = 1'b0;
    end
    if (seen_bvalid && axil_bready) begin
      if (!write_open_valid || write_open.accept_edge == edge_count) begin
        bench_fail("write response without a write in progress");
      end else begin
        write_open.resp = seen_bresp;
        if (verbose) $display("%0d: write 0x%03h 0x%08h/%b taken %0d: %0h", edge_count, write_open.addr,
                              write_open.data, write_open.strb, write_open.accept_edge, seen_bresp);
        if (!((seen_bresp == RESP_OKAY && write_open.okay_allowed) || (seen_bresp == RESP_SLVERR && write_open.slverr_allowed)))
          bench_fail($sformatf("write of 0x%08h to 0x%03h taken at edge %0d answered 0x%0h", write_open.data,
                               write_open.addr, write_open.accept_edge, seen_bresp));
        if (write_open.deferred) model.commit_resolved(seen_bresp, write_open.accept_edge, 1'b0);
        write_open.done = 1'b1;
        write_open_valid = 1'b0;
      end
    end
  endfunction

  function automatic void drive_axi();
    bit open;
    if (write_shown_valid) begin
      if (write_shown.aw_wait > 0) write_shown.aw_wait--;
      if (write_shown.w_wait > 0) write_shown.w_wait--;
    end
    open = !cfg_in_reset || axi_probe;
    if (open && !read_shown_valid && (!read_open_valid || reads_overlap)) begin
      if (read_queue.size() > 0) begin
        read_shown = read_queue.pop_front();
        read_shown_valid = 1'b1;
      end else if (poll_list.size() > 0) begin
        read_shown = new(1'b0, poll_list[poll_index % poll_list.size()], 32'h0, 4'h0);
        read_shown_valid = 1'b1;
        poll_index++;
      end
    end
    if (open && !write_shown_valid && (!write_open_valid || writes_overlap) && write_queue.size() > 0) begin
      write_shown = write_queue.pop_front();
      write_shown_valid = 1'b1;
      write_shown.shown = 1'b1;
    end
    next_rready = !rready_hold;
    next_bready = !bready_hold;
  endfunction

  // protocol watch

  bit          move_waiting = 1'b0;
  logic [72:0] move_payload = '0;
  longint      move_valid_edge = 0;
  bit          req_waiting = 1'b0;
  logic [98:0] req_payload = '0;
  longint      req_valid_edge = 0;
  bit          r_waiting = 1'b0;
  logic [33:0] r_payload = '0;
  bit          b_waiting = 1'b0;
  logic [1:0]  b_payload = '0;

  // completion to request bound
  gc_unit probe_unit;
  bit     probe_active = 1'b0;
  longint probe_edge = 0;
  int     probe_count = 0;
  int     probe_max = 0;

  // run statistics
  int     last_cpl_tag = -1;
  int     cpls_taken = 0;
  int     max_busy_slots = 0;
  longint first_beat_edge = -1;
  longint first_cpl_edge = -1;
  int     headers_taken [LANES] = '{0, 0, 0, 0};

  // port record of the last header taken for a full lane
  gc_header_wait full_header;
  bit            full_header_valid = 1'b0;
  longint        full_ready_low_edge = -1;
  longint        full_ready_high_edge = -1;
  longint        full_resumed_edge = -1;

  // figure window
  int     responses_done = 0;
  int     figure_low = -1;
  int     figure_high = -1;
  longint figure_low_edge = -1;
  longint figure_high_edge = -1;

  function automatic bit clk_ports_live();
    return !clk_in_reset && clk_up_edge >= 0;
  endfunction

  function automatic void check_clk_protocol();
    bit blocked;
    // no transfer while the clk side is in reset
    blocked = edge_count >= clk_assert_edge + 3 && (clk_release_edge < 0 || edge_count <= clk_release_edge + 2);
    if (blocked) begin
      if (seen_load_tready || seen_cpl_ready || seen_swap_rsp_ready)
        bench_fail("a clk port is ready while the clk side is in reset");
      if (seen_move_valid || seen_swap_req_valid)
        bench_fail("a move or swap request is valid while the clk side is in reset");
    end
    if (clk_in_reset && clk_release_edge >= 0 && seen_swap_rsp_ready && !blocked) begin
      clk_in_reset = 1'b0;
      clk_up_edge = edge_count;
      model.clk_reset_release();
    end
    if (clk_in_reset && clk_release_edge >= 0 && edge_count > clk_release_edge + 11)
      bench_fail($sformatf("clk ports not ready %0d cycles after the reset was released", edge_count - clk_release_edge));
    if (clk_ports_live() && !seen_swap_rsp_ready)
      bench_fail("swap_rsp_ready low while the clk side is out of reset");

    // load port held behind a header for a full lane
    model.check_load_ready(seen_load_tready);
    if (full_header_valid) begin
      if (!seen_load_tready && full_ready_low_edge < 0) full_ready_low_edge = edge_count;
      if (seen_load_tready && full_ready_low_edge >= 0 && full_ready_high_edge < 0) full_ready_high_edge = edge_count;
    end

    // valid held until ready, payload stable
    if (move_waiting && clk_ports_live()) begin
      if (!seen_move_valid) bench_fail("move_valid dropped before move_ready");
      else if ({seen_move_tag, seen_move_src, seen_move_dst} != move_payload) bench_fail("move payload changed while waiting");
    end
    if (req_waiting && clk_ports_live()) begin
      if (!seen_swap_req_valid) bench_fail("swap_req_valid dropped before swap_req_ready");
      else if ({seen_swap_req_slot, seen_swap_req_lba, seen_swap_req_src, seen_swap_req_dst} != req_payload)
        bench_fail("swap request payload changed while waiting");
    end
    if (seen_move_valid && !move_waiting) move_valid_edge = edge_count - 1;
    if (seen_swap_req_valid && !req_waiting && clk_ports_live()) begin
      req_valid_edge = edge_count - 1;
      model.check_lowest_slot(seen_swap_req_slot, req_valid_edge, 8);
      if (model.staged.size() > 0) model.staged[0].valid_edge = req_valid_edge;
    end
    if (seen_swap_req_valid && clk_ports_live()) model.check_request_valid(seen_swap_req_slot);

    // completion to request bound
    if (probe_active) begin
      if (seen_swap_req_valid && seen_swap_req_src == probe_unit.src && seen_swap_req_lba == probe_unit.lba) begin
        int latency;
        latency = int'(edge_count - 1 - probe_edge);
        probe_count++;
        if (latency > probe_max) probe_max = latency;
        probe_active = 1'b0;
      end else if (edge_count - 1 - probe_edge >= 6) begin
        bench_fail($sformatf("no swap request 6 cycles after the uncontended completion of tag %0d at edge %0d",
                             probe_unit.tag, probe_edge));
      end
    end
  endfunction

  function automatic void observe_clk();
    bit had_staged;
    if (swap_rsp_valid && seen_swap_rsp_ready) begin
      gc_unit item;
      item = model.response(swap_rsp_slot, swap_rsp_applied);
      if (item != null) responses_done++;
      rsp_present = 1'b0;
      last_progress_edge = edge_count;
    end
    had_staged = model.staged.size() > 0 || seen_swap_req_valid;
    req_waiting = 1'b0;
    if (seen_swap_req_valid && swap_req_ready) begin
      gc_swap_t swap;
      void'(model.request(seen_swap_req_slot, seen_swap_req_lba, seen_swap_req_src, seen_swap_req_dst));
      swap.slot = seen_swap_req_slot;
      swap.lba = seen_swap_req_lba;
      swap.src = seen_swap_req_src;
      swap.dst = seen_swap_req_dst;
      map_accept(swap);
      if (model.busy_slots() > max_busy_slots) max_busy_slots = model.busy_slots();
      last_progress_edge = edge_count;
    end else if (seen_swap_req_valid) begin
      req_waiting = clk_ports_live();
      req_payload = {seen_swap_req_slot, seen_swap_req_lba, seen_swap_req_src, seen_swap_req_dst};
    end
    move_waiting = 1'b0;
    if (seen_move_valid && move_ready) begin
      model.move(seen_move_tag, seen_move_src, seen_move_dst, move_valid_edge);
      flash_accept(seen_move_tag);
      last_progress_edge = edge_count;
    end else if (seen_move_valid) begin
      // a move waiting at the port already holds its destination
      model.move_stalled();
      model.activity();
      move_waiting = clk_ports_live();
      move_payload = {seen_move_tag, seen_move_src, seen_move_dst};
    end
    if (cpl_valid && seen_cpl_ready) begin
      gc_unit item;
      item = model.completion(cpl_tag);
      cpl_present = 1'b0;
      cpl_last_edge = edge_count;
      if (first_cpl_edge < 0) first_cpl_edge = edge_count;
      if (item != null) begin
        if (flash_has[cpl_tag]) flash_outstanding--;
        flash_has[cpl_tag] = 1'b0;
        last_cpl_tag = cpl_tag;
        cpls_taken++;
        if (!had_staged && model.busy_slots() < SLOTS && !model.lba_busy(item.lba) && !probe_active) begin
          probe_unit = item;
          probe_active = 1'b1;
          probe_edge = edge_count;
        end
      end
      last_progress_edge = edge_count;
    end
    if (load_tvalid && seen_load_tready) begin
      model.load_beat(load_tdest, load_tuser, load_tdata, load_tlast);
      if (full_header_valid) begin
        if (full_header.behind_edge >= 0 && edge_count > full_header.behind_edge && full_resumed_edge < 0)
          full_resumed_edge = edge_count;
      end
      if (model.header_waits.size() > 0) begin
        gc_header_wait newest;
        newest = model.header_waits[model.header_waits.size() - 1];
        if (newest.taken == edge_count) begin
          full_header = newest;
          full_header_valid = 1'b1;
          full_ready_low_edge = -1;
          full_ready_high_edge = -1;
          full_resumed_edge = -1;
          source_resume_edge = edge_count + full_header_gap;
        end
      end
      if (load_tuser == KIND_HEADER) headers_taken[load_tdest]++;
      if (first_beat_edge < 0) first_beat_edge = edge_count;
      beat_valid = 1'b0;
      last_progress_edge = edge_count;
    end

    if (figure_low >= 0 && figure_low_edge < 0 && responses_done >= figure_low) figure_low_edge = edge_count;
    if (figure_high >= 0 && figure_high_edge < 0 && responses_done >= figure_high) figure_high_edge = edge_count;
  endfunction

  function automatic void check_cfg_protocol();
    bit blocked;
    bit aw_held;
    bit w_held;
    blocked = cfg_effect_edge >= 0 && edge_count >= cfg_effect_edge + 2
              && (cfg_release_effect_edge < 0 || edge_count <= cfg_release_effect_edge);
    if (blocked) begin
      if (seen_arready || seen_awready || seen_wready)
        bench_fail("an AXI4-Lite channel is ready while clk_cfg is in reset");
      if (seen_rvalid || seen_bvalid) bench_fail("an AXI4-Lite response is valid while clk_cfg is in reset");
    end
    if (cfg_open_edge >= 0 && edge_count >= cfg_open_edge && !cfg_pending_effect) begin
      if (!read_open_valid && !seen_arready) bench_fail("axil_arready low with no read response waiting");
      // a write address or data taken alone closes its own channel only
      aw_held = write_shown_valid && write_shown.aw_done;
      w_held = write_shown_valid && write_shown.w_done;
      if (!write_open_valid && (seen_awready == aw_held || seen_wready == w_held))
        bench_fail($sformatf("axil_awready %b and axil_wready %b with no write response waiting, address %s and data %s",
                             seen_awready, seen_wready, aw_held ? "held" : "not taken", w_held ? "held" : "not taken"));
      if (!aw_held && !w_held && seen_awready != seen_wready) bench_fail("axil_awready and axil_wready differ");
      if (r_waiting) begin
        if (!seen_rvalid) bench_fail("axil_rvalid dropped before axil_rready");
        else if ({seen_rresp, seen_rdata} != r_payload) bench_fail("read response changed while waiting");
      end
      if (b_waiting) begin
        if (!seen_bvalid) bench_fail("axil_bvalid dropped before axil_bready");
        else if (seen_bresp != b_payload) bench_fail("write response changed while waiting");
      end
    end
    r_waiting = seen_rvalid && !axil_rready;
    r_payload = {seen_rresp, seen_rdata};
    b_waiting = seen_bvalid && !axil_bready;
    b_payload = seen_bresp;
  endfunction

  // per edge

  function automatic void apply_inputs();
    load_tvalid = next_load_tvalid;
    load_tdata = next_load.data;
    load_tdest = next_load.lane;
    load_tuser = next_load.kind;
    load_tlast = next_load.last;
    move_ready = next_move_ready;
    cpl_valid = next_cpl_valid;
    cpl_tag = next_cpl_tag;
    swap_req_ready = next_swap_req_ready;
    swap_rsp_valid = next_swap_rsp_valid;
    swap_rsp_slot = next_swap_rsp_slot;
    swap_rsp_applied = next_swap_rsp_applied;
    axil_arvalid = read_shown_valid;
    if (read_shown_valid) axil_araddr = read_shown.addr;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (write_shown_valid) begin
      axil_awvalid = !write_shown.aw_done && write_shown.aw_wait == 0;
      axil_wvalid = !write_shown.w_done && write_shown.w_wait == 0;
      axil_awaddr = write_shown.addr;
      axil_wdata = write_shown.data;
      axil_wstrb = write_shown.strb;
    end
    axil_rready = next_rready;
    axil_bready = next_bready;
  endfunction

  function automatic void sample_outputs();
    seen_load_tready = load_tready;
    seen_move_valid = move_valid;
    seen_move_tag = move_tag;
    seen_move_src = move_src;
    seen_move_dst = move_dst;
    seen_cpl_ready = cpl_ready;
    seen_swap_req_valid = swap_req_valid;
    seen_swap_req_slot = swap_req_slot;
    seen_swap_req_lba = swap_req_lba;
    seen_swap_req_src = swap_req_src;
    seen_swap_req_dst = swap_req_dst;
    seen_swap_rsp_ready = swap_rsp_ready;
    seen_awready = axil_awready;
    seen_wready = axil_wready;
    seen_bvalid = axil_bvalid;
    seen_bresp = axil_bresp;
    seen_arready = axil_arready;
    seen_rvalid = axil_rvalid;
    seen_rdata = axil_rdata;
    seen_rresp = axil_rresp;
    if (monitor) begin
      if ($isunknown({load_tready, move_valid, cpl_ready, swap_req_valid, swap_rsp_ready}))
        bench_fail("X on a clk control output");
      if (move_valid === 1'b1 && $isunknown({move_tag, move_src, move_dst})) bench_fail("X on the move payload");
      if (swap_req_valid === 1'b1 && $isunknown({swap_req_slot, swap_req_lba, swap_req_src, swap_req_dst}))
        bench_fail("X on the swap request payload");
      if (edge_count > cfg_effect_edge + 1) begin
        if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
          bench_fail("X on an AXI4-Lite control output");
        if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) bench_fail("X on axil_bresp");
        if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata})) bench_fail("X on the read response");
      end
    end
  endfunction

  always @(posedge clk) begin
    bit cfg_edge;
    cfg_edge = clk_cfg;
    edge_count++;
    model.begin_edge(edge_count);
    if (edge_count == 4) monitor = 1'b1;
    if (monitor) begin
      check_clk_protocol();
      observe_clk();
      if (cfg_edge) begin
        if (cfg_pending_effect && edge_count >= cfg_effect_edge) begin
          cfg_pending_effect = 1'b0;
          axi_reset_effect();
          r_waiting = 1'b0;
          b_waiting = 1'b0;
        end else begin
          check_cfg_protocol();
          observe_axi();
        end
      end
    end
    drive_source();
    drive_flash();
    drive_map();
    drive_host();
    if (cfg_in_reset && cfg_open_edge >= 0 && edge_count + 2 >= cfg_open_edge) cfg_in_reset = 1'b0;
    if (cfg_edge) drive_axi();
    if (model.errors.size() > 0) bench_fail(model.errors[0]);
    if (edge_count > edge_limit) bench_fail($sformatf("watchdog: run longer than %0d cycles", edge_limit));
    if (monitor && edge_count - last_progress_edge > 20000 && !model.idle())
      bench_fail("watchdog: no transfer for 20000 cycles with work outstanding");
  end

  // sequencing

  logic [31:0] next_base = 32'h1000_0000;
  int          planned_units = 0;
  int          planned_superblocks [LANES] = '{0, 0, 0, 0};

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic assert_clk_reset(bit keep_source = 1'b0);
    @(negedge clk);
    clk_reset_now(keep_source);
  endtask

  function automatic void clk_reset_now(bit keep_source = 1'b0);
    rst_n = 1'b0;
    clk_assert_edge = edge_count;
    clk_release_edge = -1;
    clk_in_reset = 1'b1;
    move_waiting = 1'b0;
    req_waiting = 1'b0;
    probe_active = 1'b0;
    model.clk_reset_assert();
    planned_units = 0;
    foreach (planned_superblocks[l]) planned_superblocks[l] = 0;
    foreach (headers_taken[l]) headers_taken[l] = 0;
    flash_reset();
    map_reset();
    if (!keep_source) source_reset();
  endfunction

  task automatic release_clk_reset();
    @(negedge clk);
    rst_n = 1'b1;
    clk_release_edge = edge_count;
    first_beat_edge = -1;
    first_cpl_edge = -1;
    model.clk_reset_port_release();
  endtask

  task automatic assert_cfg_reset();
    rst_cfg_n = 1'b0;
    cfg_effect_edge = next_cfg_edge(edge_count) + 2;
    cfg_release_effect_edge = -1;
    cfg_open_edge = -1;
    cfg_in_reset = 1'b1;
    cfg_pending_effect = 1'b1;
  endtask

  task automatic release_cfg_reset();
    rst_cfg_n = 1'b1;
    cfg_release_effect_edge = next_cfg_edge(edge_count) + 2;
    cfg_open_edge = cfg_release_effect_edge + 2;
  endtask

  task automatic wait_cfg_open();
    while (edge_count < cfg_open_edge) @(negedge clk);
  endtask

  task automatic wait_txn(gc_axi_txn txn, int limit = 2000);
    longint start;
    start = edge_count;
    while (!txn.done) begin
      @(negedge clk);
      if (edge_count - start > limit) bench_fail($sformatf("AXI4-Lite access to 0x%03h not answered", txn.addr));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    gc_axi_txn txn;
    txn = post_read(addr);
    wait_txn(txn);
    data = txn.rdata;
    resp = txn.resp;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    gc_axi_txn txn;
    txn = post_write(addr, data, strb);
    wait_txn(txn);
    resp = txn.resp;
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, logic [1:0] wanted, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    reg_write(addr, data, strb, resp);
    if (resp != wanted) bench_fail($sformatf("write to 0x%03h answered 0x%0h, wanted 0x%0h", addr, resp, wanted));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [1:0] wanted, output logic [31:0] data);
    logic [1:0] resp;
    reg_read(addr, data, resp);
    if (resp != wanted) bench_fail($sformatf("read of 0x%03h answered 0x%0h, wanted 0x%0h", addr, resp, wanted));
  endtask

  task automatic commit_range(logic [31:0] base, logic [31:0] count);
    expect_write(REG_DST_BASE, base, RESP_OKAY);
    expect_write(REG_DST_COUNT, count, RESP_OKAY);
    expect_write(REG_COMMIT, 32'h1, RESP_OKAY);
  endtask

  task automatic read_all_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    for (int a = 0; a <= 12'h04C; a += 4) reg_read(a[11:0], data, resp);
  endtask

  function automatic gc_plan new_plan(int lane);
    gc_plan plan;
    plan = new(lane, next_base);
    next_base += 32'h0001_0000;
    return plan;
  endfunction

  function automatic void name_plan(gc_plan plan);
    plan.name_units(names);
    for (int u = 0; u < UNITS; u++) if (plan.is_live(u)) model.map_set(plan.lba[u], plan.base + u);
    plan.build();
  endfunction

  function automatic void queue_plan(gc_plan plan);
    foreach (plan.beats[i]) begin
      if (source_serial) serial_beats.push_back(plan.beats[i]);
      else lane_beats[plan.lane].push_back(plan.beats[i]);
    end
    planned_units += plan.live;
    planned_superblocks[plan.lane]++;
  endfunction

  function automatic gc_plan spread_plan(int lane, int live);
    gc_plan plan;
    plan = new_plan(lane);
    plan.spread(rng, live);
    name_plan(plan);
    return plan;
  endfunction

  function automatic gc_plan span_plan(int lane, int first, int last_unit);
    gc_plan plan;
    plan = new_plan(lane);
    plan.span(first, last_unit);
    name_plan(plan);
    return plan;
  endfunction

  task automatic wait_drained(int limit = 200000);
    longint start;
    start = edge_count;
    while (!(model.idle() && beats_left() == 0 && flash_outstanding == 0 && map_count() == 0 && !cpl_present)) begin
      @(negedge clk);
      if (edge_count - start > limit)
        bench_fail($sformatf("traffic not drained after %0d cycles: %0d units waiting, %0d tags in flight, %0d staged, %0d beats left",
                             limit, model.units_waiting(), model.tags_in_flight(), model.staged.size(), beats_left()));
    end
  endtask

  task automatic wait_quiet();
    while (!model.quiet()) @(negedge clk);
    cycles(2);
  endtask

  // every register, once nothing has moved for a while, against exact values
  task automatic check_quiet();
    wait_quiet();
    read_all_registers();
    for (int l = 0; l < LANES; l++) begin
      if (model.lanes[l].done != planned_superblocks[l])
        bench_fail($sformatf("lane %0d completed %0d superblocks, %0d were sent", l, model.lanes[l].done, planned_superblocks[l]));
    end
  endtask

  task automatic wait_responses(int count, int limit = 200000);
    longint start;
    start = edge_count;
    while (responses_done < count) begin
      @(negedge clk);
      if (edge_count - start > limit) bench_fail($sformatf("only %0d of %0d swap responses", responses_done, count));
    end
  endtask

  task automatic start_figure();
    figure_low = responses_done + planned_units / 10;
    figure_high = responses_done + planned_units * 9 / 10;
    figure_low_edge = -1;
    figure_high_edge = -1;
  endtask

  task automatic report_figure();
    longint span_edges;
    int value;
    span_edges = figure_high_edge - figure_low_edge;
    if (figure_low_edge < 0 || figure_high_edge < 0 || span_edges <= 0) bench_fail("figure window not reached");
    value = int'(longint'(figure_high - figure_low) * 1000 / span_edges);
    $display("FIGURE retired_per_kcycle %0d", value);
    if (value < 450) bench_fail($sformatf("retired_per_kcycle %0d is below 450", value));
  endtask

  task automatic initial_reset();
    cycles(10);
    release_cfg_reset();
    release_clk_reset();
    wait_cfg_open();
    while (clk_in_reset) @(negedge clk);
  endtask

  task automatic finish_pass();
    if (model.errors.size() > 0) bench_fail(model.errors[0]);
    cycles(4);
    if (finished) return;
    finished = 1'b1;
    $display("edges %0d, moves %0d, responses %0d, host writes %0d, bound probes %0d (max %0d cycles)",
             edge_count, model.count[CNT_MOVES], responses_done, host_writes, probe_count, probe_max);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs

  // throughput runs

  localparam int ROUNDS = 1;

  task automatic run_workload();
    map_latency_min = 12;
    map_latency_max = 12;
    host_permille = 5;
    commit_range(32'h4000_0000, 32'h0100_0000);
    for (int round = 0; round < ROUNDS; round++) begin
      for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 4096));
    end
    start_figure();
    wait_drained();
    report_figure();
    check_quiet();
  endtask

  task automatic run_serial();
    map_latency_min = 12;
    map_latency_max = 12;
    host_permille = 5;
    source_serial = 1'b1;
    commit_range(32'h4000_0000, 32'h0100_0000);
    for (int k = 0; k < ROUNDS * LANES; k++) queue_plan(spread_plan(k % LANES, 4096));
    start_figure();
    wait_drained();
    report_figure();
    check_quiet();
  endtask

  task automatic run_clustered();
    map_latency_min = 12;
    map_latency_max = 12;
    host_permille = 5;
    source_serial = 1'b1;
    commit_range(32'h4000_0000, 32'h0100_0000);
    for (int k = 0; k < ROUNDS * LANES; k++) queue_plan(span_plan(k % LANES, 0, 4095));
    start_figure();
    wait_drained();
    report_figure();
    check_quiet();
  endtask

  // resets

  // A lane reads its queue of superblock records from the entry after the
  // last record taken. Three superblocks a lane before rst_n leave that entry
  // at 3, and the superblocks after the release grow in size, each sent once
  // the one before has completed. A queue that kept its read entry over the
  // reset would give a superblock the record of an earlier, smaller one and
  // drop its last units.
  task automatic record_reset_case();
    int latency_max;
    latency_max = flash_latency_max;
    flash_latency_max = 100;
    commit_range(32'h3000_0000, 32'h0001_0000);
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 4));
    end
    wait_drained();
    assert_clk_reset();
    cycles(RESET_WINDOW + 4);
    release_clk_reset();
    while (clk_in_reset) @(negedge clk);
    commit_range(32'h3100_0000, 32'h0001_0000);
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 2 << (2 * k)));
      wait_drained();
    end
    check_quiet();
    flash_latency_max = latency_max;
  endtask

  task automatic run_reset_clk();
    logic [31:0] data;
    gc_axi_txn   access;
    record_reset_case();
    commit_range(32'h4000_0000, 32'h0010_0000);
    for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 4096));
    cycles(3000);
    if (model.count[CNT_MOVES] == 0) bench_fail("no traffic before the reset");

    assert_clk_reset();
    cycles(RESET_WINDOW + 4);
    expect_read(REG_MOVES_ISSUED, RESP_SLVERR, data);
    expect_read(REG_SB_DONE0 + 12, RESP_SLVERR, data);
    expect_write(REG_DST_BASE, 32'h5000_0000, RESP_OKAY);
    expect_write(REG_DST_COUNT, 32'h0010_0000, RESP_OKAY);
    expect_write(REG_COMMIT, 32'h1, RESP_SLVERR);
    expect_write(REG_ERR_CPL, 32'h55, RESP_OKAY);
    expect_read(REG_STATUS, RESP_OKAY, data);
    if (data[3:1] != 3'b111) bench_fail($sformatf("STATUS 0x%08h during the clk reset", data));

    // offered while in reset, to be taken in the first cycle the ports accept
    source_during_reset = 1'b1;
    queue_plan(spread_plan(2, 4096));
    cpl_during_reset = 1'b1;
    cpl_inject.push_back(37);
    cycles(24);
    release_clk_reset();
    while (load_tready !== 1'b1) @(negedge clk);
    access = new(1'b0, REG_ERR_CPL, 32'h0, 4'h0);
    read_shown = access;
    read_shown_valid = 1'b1;
    axil_arvalid = 1'b1;
    axil_araddr = REG_ERR_CPL;
    wait_txn(access);
    if (access.resp != RESP_OKAY) bench_fail("first register access after the clk reset refused");
    while (cpl_present) @(negedge clk);
    source_during_reset = 1'b0;
    cpl_during_reset = 1'b0;
    if (model.count[CNT_ERR_CPL] != 1) bench_fail("completion offered during the reset not taken once");
    $display("after the clk reset released after edge %0d: ports ready at edge %0d, beat taken at %0d, completion at %0d, read at %0d",
             clk_release_edge, clk_up_edge, first_beat_edge, first_cpl_edge, access.accept_edge);
    if (first_beat_edge != clk_up_edge || first_cpl_edge != clk_up_edge || access.accept_edge > clk_up_edge + 1)
      bench_fail("transfers held through the clk reset not taken in the first cycle the ports accept");

    // traffic again with the range written during the reset
    expect_write(REG_COMMIT, 32'h1, RESP_OKAY);
    for (int lane = 0; lane < LANES; lane++) if (lane != 2) queue_plan(spread_plan(lane, 2048));
    cycles(2500);

    // a short pulse in traffic
    assert_clk_reset();
    cycles(1);
    release_clk_reset();
    while (clk_in_reset) @(negedge clk);
    commit_range(32'h6000_0000, 32'h0010_0000);
    for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 1024));
    wait_drained();
    check_quiet();
  endtask

  task automatic cfg_reset_around_commit(int variant, logic [31:0] base, logic [31:0] count);
    gc_axi_txn commit;
    gc_axi_txn probe_read;
    gc_axi_txn probe_write;
    expect_write(REG_DST_BASE, base, RESP_OKAY);
    expect_write(REG_DST_COUNT, count, RESP_OKAY);
    if (variant == 3) begin
      // shown only from the edge before the one at which the reset takes hold
      while (edge_count % 2 == 0) @(negedge clk);
      assert_cfg_reset();
      axi_probe = 1'b1;
      commit = post_write(REG_COMMIT, 32'h1, 4'hF);
    end else begin
      commit = post_write(REG_COMMIT, 32'h1, 4'hF);
      case (variant)
        0: while (!commit.shown) @(negedge clk);
        1: begin
          while (!commit.shown) @(negedge clk);
          @(negedge clk);
        end
        default: while (!commit.accepted) @(negedge clk);
      endcase
      assert_cfg_reset();
    end
    while (edge_count <= cfg_effect_edge + 2) @(negedge clk);
    axi_probe = 1'b1;
    probe_read = post_read(REG_DST_BASE);
    probe_write = post_write(REG_ID, 32'h0, 4'hF);
    cycles(20);
    release_cfg_reset();
    wait_txn(probe_read);
    wait_txn(probe_write);
    axi_probe = 1'b0;
    wait_cfg_open();
    if (probe_read.accept_edge != cfg_open_edge || probe_write.accept_edge != cfg_open_edge)
      bench_fail($sformatf("accesses held over the clk_cfg reset taken at edges %0d and %0d, expected %0d",
                           probe_read.accept_edge, probe_write.accept_edge, cfg_open_edge));
    cycles(200);
    if (model.commits.size() > 0) bench_fail("commit around the clk_cfg reset still undecided after 200 cycles");
    $display("clk_cfg reset variant %0d: commit %s and %s", variant, commit.accepted ? "taken" : "not taken",
             model.dst_next - base <= count ? "applied" : "not applied");
  endtask

  task automatic run_reset_cfg();
    logic [31:0] data;
    commit_range(32'h4000_0000, 32'h0000_4000);
    for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 2048));
    cycles(2000);

    cfg_reset_around_commit(0, 32'h5000_0000, 32'h0000_0C00);
    read_all_registers();
    cycles(800);
    cfg_reset_around_commit(1, 32'h5100_0000, 32'h0000_0C00);
    cycles(800);
    cfg_reset_around_commit(2, 32'h5200_0000, 32'h0000_0C00);
    read_all_registers();
    cycles(800);
    cfg_reset_around_commit(3, 32'h5300_0000, 32'h0000_0C00);
    cycles(800);

    // no commit near this one: the range in use must carry on
    @(negedge clk);
    assert_cfg_reset();
    cycles(30);
    release_cfg_reset();
    wait_cfg_open();
    read_all_registers();

    commit_range(32'h5400_0000, 32'h0010_0000);
    wait_drained();
    check_quiet();
    expect_read(REG_DST_NEXT, RESP_OKAY, data);
    if (data - 32'h5400_0000 > 32'h0010_0000) bench_fail("last range not in use at the end");
  endtask

  // stalls

  task automatic run_stalls();
    int peak_tags;
    flash_latency_min = 20;
    flash_latency_max = 400;
    commit_range(32'h4000_0000, 32'h0100_0000);
    queue_plan(span_plan(0, 0, UNITS - 1));
    queue_plan(span_plan(1, 0, UNITS - 1));
    cycles(1500);

    move_hold = 1'b1;
    cycles(4000);
    if (load_tready !== 1'b0) $display("note: load stream still accepted after 4000 cycles of move_ready low");
    move_hold = 1'b0;
    cycles(1500);

    cpl_hold = 1'b1;
    peak_tags = 0;
    repeat (4000) begin
      @(negedge clk);
      if (model.tags_in_flight() > peak_tags) peak_tags = model.tags_in_flight();
    end
    cpl_hold = 1'b0;
    $display("tags in flight with completions held: %0d", peak_tags);

    move_ready_permille = 300;
    cycles(2000);
    move_ready_permille = 1000;
    wait_drained();
    check_quiet();
  endtask

  // superblock boundaries

  function automatic gc_plan custom_plan(int lane, int kind, logic [31:0] base = 32'h0);
    gc_plan plan;
    plan = new_plan(lane);
    if (base != 0) plan.base = base;
    case (kind)
      0: for (int u = 0; u < UNITS / 2; u++) if (rng.chance(250)) plan.set_live(u);
      1: ;
      2: plan.set_live(lane == 0 ? 12345 : (lane == 1 ? 0 : (lane == 2 ? 16383 : 8192)));
      default: begin
        plan.set_live(0);
        plan.set_live(1);
        plan.set_live(37);
        plan.set_live(63);
        plan.set_live(16320);
        plan.set_live(16350);
        plan.set_live(16383);
      end
    endcase
    name_plan(plan);
    return plan;
  endfunction

  // word k of a lane's block of 64 has bits k to 63 live, so bit i takes every rank from 0 to i
  function automatic gc_plan rank_plan(int lane);
    gc_plan plan;
    plan = new_plan(lane);
    for (int k = 0; k < 64; k++) begin
      for (int i = k; i < 64; i++) plan.set_live(64 * (64 * lane + k) + i);
    end
    name_plan(plan);
    return plan;
  endfunction

  task automatic run_boundaries();
    int order [LANES][4] = '{'{0, 1, 2, 3}, '{2, 3, 0, 1}, '{3, 0, 1, 2}, '{1, 1, 2, 0}};
    commit_range(32'h4000_0000, 32'h0100_0000);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        logic [31:0] base;
        base = (lane == 2 && k == 0) ? 32'hFFFF_E000 : 32'h0;
        queue_plan(custom_plan(lane, order[lane][k], base));
      end
    end
    for (int lane = 0; lane < LANES; lane++) queue_plan(rank_plan(lane));
    wait_drained();
    check_quiet();
    full_lane_cases();
  endtask

  // protocol errors

  function automatic int free_tag();
    for (int k = 0; k < 64; k++) begin
      int tag;
      tag = rng.below(TAGS);
      if (model.tag_unit[tag] == null && !(seen_move_valid && seen_move_tag == tag)) return tag;
    end
    return -1;
  endfunction

  function automatic int busy_tag(int other);
    for (int k = 0; k < TAGS; k++) begin
      int tag;
      tag = (other + 1 + k) % TAGS;
      if (model.tag_unit[tag] != null && flash_has[tag]) return tag;
    end
    return -1;
  endfunction

  task automatic wait_cpl_taken(int count);
    longint start;
    start = edge_count;
    while (cpls_taken < count && edge_count - start < 3000) @(negedge clk);
  endtask

  function automatic void queue_header(int lane, bit last);
    gc_plan plan;
    plan = new_plan(lane);
    serial_beats.push_back(plan.make_beat(KIND_HEADER, {32'hA5A5_0000, plan.base}, last));
    planned_superblocks[lane]++;
  endfunction

  task automatic wait_beats_taken(int limit = 20000);
    longint start;
    start = edge_count;
    while (beats_left() > 0) begin
      @(negedge clk);
      if (edge_count - start > limit) bench_fail($sformatf("%0d load beats not taken", beats_left()));
    end
  endtask

  // superblocks that end on their header, or at the next header, never reach the lane
  task automatic header_cases(int lane);

    // headers that end at once, until the held superblock comes second in a group of four
    while (headers_taken[lane] % 4 != 1) begin
      queue_header(lane, 1'b1);
      wait_beats_taken();
    end

    // two superblocks that end on their header, then a complete one, behind a held one
    move_hold = 1'b1;
    queue_plan(spread_plan(lane, 2));
    queue_header(lane, 1'b1);
    queue_header(lane, 1'b1);
    queue_plan(spread_plan(lane, 2));
    wait_beats_taken();
    cycles(100);
    move_hold = 1'b0;
    wait_drained();

    // headers with no bitmap word, each ended by the next, the last ending itself
    move_hold = 1'b1;
    queue_plan(spread_plan(lane, 2));
    queue_header(lane, 1'b0);
    queue_header(lane, 1'b0);
    queue_header(lane, 1'b1);
    wait_beats_taken();
    cycles(100);
    move_hold = 1'b0;
    wait_drained();
  endtask

  task automatic run_errors();
    gc_plan plan;
    gc_beat_t beat;
    int first_tag;
    int second_tag;
    int taken;
    commit_range(32'h4000_0000, 32'h0100_0000);

    // wrong kinds and load_tuser 3 ahead of every lane's first header
    for (int lane = 0; lane < LANES; lane++) begin
      beat = '{lane: 2'(lane), kind: KIND_BITMAP, last: 1'b1, data: 64'hFFFF};
      lane_beats[lane].push_back(beat);
      beat.kind = KIND_PAIR;
      beat.last = 1'b0;
      lane_beats[lane].push_back(beat);
      beat.kind = KIND_UNUSED;
      beat.last = 1'b1;
      lane_beats[lane].push_back(beat);
    end

    // lane 0: an early end among the pairs, then complete superblocks
    plan = spread_plan(0, 4096);
    while (plan.beats.size() > 1 + WORDS + 100) void'(plan.beats.pop_back());
    plan.beats[plan.beats.size() - 1].last = 1'b1;
    queue_plan(plan);
    queue_plan(spread_plan(0, 1024));
    queue_plan(spread_plan(0, 1024));

    // lane 1: a header in mid-superblock
    plan = spread_plan(1, 4096);
    while (plan.beats.size() > 1 + WORDS + 50) void'(plan.beats.pop_back());
    queue_plan(plan);
    queue_plan(spread_plan(1, 1024));

    // lane 2: wrong kinds inside a superblock, and no load_tlast on the last beat
    plan = spread_plan(2, 2048);
    beat = plan.make_beat(KIND_PAIR, 64'h1234, 1'b0);
    plan.beats.insert(11, beat);
    beat = plan.make_beat(KIND_BITMAP, 64'hFFFF_FFFF, 1'b0);
    plan.beats.insert(1 + WORDS + 1 + 20, beat);
    beat = plan.make_beat(KIND_UNUSED, 64'h0, 1'b1);
    plan.beats.insert(1 + WORDS + 1 + 40, beat);
    plan.beats[plan.beats.size() - 1].last = 1'b0;
    queue_plan(plan);
    queue_plan(spread_plan(2, 1024));

    // lane 3: early ends on the header and in the bitmap
    plan = spread_plan(3, 1024);
    while (plan.beats.size() > 1) void'(plan.beats.pop_back());
    plan.beats[0].last = 1'b1;
    queue_plan(plan);
    plan = spread_plan(3, 1024);
    while (plan.beats.size() > 1 + 100) void'(plan.beats.pop_back());
    plan.beats[plan.beats.size() - 1].last = 1'b1;
    queue_plan(plan);
    queue_plan(spread_plan(3, 1024));

    // completions and responses that match nothing in flight
    cycles(1500);
    for (int k = 0; k < 12; k++) begin
      int tag;
      tag = free_tag();
      if (tag >= 0) cpl_inject.push_back(tag);
      cycles(rng.range(1, 40));
      taken = cpls_taken;
      wait_cpl_taken(taken + 1);
      cpl_inject.push_back(last_cpl_tag);
      cycles(rng.range(1, 40));
      cpl_same_cycle = 1'b1;
      cycles(rng.range(5, 40));
      for (int s = 0; s < SLOTS; s++) begin
        if (model.slot_unit[s] == null && !seen_swap_req_valid) begin
          rsp_inject.push_back(s + 8 * rng.below(2));
          break;
        end
      end
      cycles(rng.range(1, 40));
      rsp_on_waiting = 1'b1;
      cycles(rng.range(20, 60));
    end
    if (same_cycle_done == 0 || rsp_on_waiting_done == 0) bench_fail("error cases not reached");

    // a repeat while the first copy waits behind a busy map cache, tags nearly all in use
    queue_plan(spread_plan(0, 2048));
    queue_plan(spread_plan(1, 2048));
    cpl_hold = 1'b1;
    while (model.tags_in_flight() < TAGS - 12) @(negedge clk);
    map_hold = 1'b1;
    cycles(30);
    first_tag = busy_tag(rng.below(TAGS));
    cpl_inject.push_back(first_tag);
    second_tag = busy_tag(first_tag);
    cpl_inject.push_back(second_tag);
    taken = cpls_taken;
    wait_cpl_taken(taken + 2);
    cycles(3);
    if (model.staged.size() < 2) bench_fail("completions not waiting behind the map cache");
    cpl_inject.push_back(second_tag);
    cycles(10);
    $display("repeat of tag %0d with %0d tags in flight and %0d completions waiting", second_tag,
             model.tags_in_flight(), model.staged.size());
    map_hold = 1'b0;
    cpl_hold = 1'b0;
    wait_drained();

    // a completion for every tag, with none in flight
    for (int tag = 0; tag < TAGS; tag++) cpl_inject.push_back(tag);
    while (cpl_inject.size() > 0 || cpl_present) @(negedge clk);

    source_serial = 1'b1;
    for (int lane = 0; lane < LANES; lane++) header_cases(lane);
    source_serial = 1'b0;
    check_quiet();
  endtask

  // destination range

  // the commit is taken at the edge where the clk reset takes hold, so the clk side applies it after the release
  task automatic commit_into_clk_reset(logic [31:0] base, logic [31:0] count);
    gc_axi_txn   commit;
    logic [31:0] data;
    expect_write(REG_DST_BASE, base, RESP_OKAY);
    expect_write(REG_DST_COUNT, count, RESP_OKAY);
    while (edge_count % 2 == 0) @(negedge clk);
    commit = new(1'b1, REG_COMMIT, 32'h1, 4'hF);
    show_write(commit);
    clk_reset_now();
    wait_txn(commit);
    if (commit.resp != RESP_OKAY) bench_fail("commit at the edge where the clk reset takes hold refused");
    cycles(RESET_WINDOW + 4);
    expect_read(REG_STATUS, RESP_OKAY, data);
    if (data[0] !== 1'b1) bench_fail($sformatf("STATUS 0x%08h in the clk reset, with a commit not yet applied", data));
  endtask

  task automatic run_range();
    logic [31:0] data;
    logic [1:0]  resp;
    gc_axi_txn   first;
    gc_axi_txn   second;
    gc_axi_txn   status;
    int          rejected;
    longint      target;
    logic [1:0]  wanted;
    commit_range(32'h4000_0000, 32'd1000);
    queue_plan(spread_plan(0, 4096));
    queue_plan(spread_plan(1, 4096));

    // the range runs out and moves wait
    while (model.count[CNT_MOVES] < 1000) @(negedge clk);
    wait_quiet();
    read_all_registers();
    if (model.count[CNT_ERR_RANGE] != 1) bench_fail("range not used up");
    commit_range(32'h4100_0000, 32'd2000);
    while (model.count[CNT_MOVES] < 1500) @(negedge clk);

    // commits in traffic replace the rest of the range, one of them across the top of the address space
    for (int k = 0; k < 8; k++) begin
      logic [31:0] base;
      base = (k == 3) ? 32'hFFFF_FF00 : 32'h4200_0000 + 32'h0010_0000 * k;
      expect_write(REG_DST_BASE, base, RESP_OKAY);
      expect_write(REG_DST_COUNT, 32'd600, RESP_OKAY);
      cycles(rng.range(0, 7));
      expect_write(REG_COMMIT, 32'h1, RESP_OKAY);
      cycles(k == 3 ? 1000 : rng.range(60, 300));
    end

    // a commit without a new range is refused
    wait_quiet();
    expect_write(REG_COMMIT, 32'h1, RESP_SLVERR);
    read_all_registers();

    // a commit while the previous one may still be pending, as fast as the slave takes writes
    rejected = 0;
    writes_overlap = 1'b1;
    poll_list.push_back(REG_STATUS);
    for (int k = 0; k < 4; k++) begin
      void'(post_write(REG_DST_BASE, 32'h4400_0000 + 32'h0010_0000 * k, 4'hF));
      void'(post_write(REG_DST_COUNT, 32'd3000, 4'hF));
      first = post_write(REG_COMMIT, 32'h1, 4'hF);
      void'(post_write(REG_DST_BASE, 32'h4480_0000 + 32'h0010_0000 * k, 4'hF));
      second = post_write(REG_COMMIT, 32'h1, 4'hF);
      wait_txn(second);
      if (first.resp != RESP_OKAY) bench_fail("commit refused");
      if (second.resp == RESP_SLVERR) rejected++;
      cycles(100);
    end
    writes_overlap = 1'b0;
    poll_list.delete();
    $display("commits refused while one was pending: %0d of 4, COMMIT_PENDING seen in %0d reads", rejected,
             pending_seen);

    // after a clk reset alone the old range is still not rewritten
    commit_range(32'h4500_0000, 32'd3000);
    cycles(500);
    assert_clk_reset();
    cycles(20);
    release_clk_reset();
    while (clk_in_reset) @(negedge clk);
    reg_read(REG_STATUS, data, resp);
    expect_write(REG_COMMIT, 32'h1, RESP_SLVERR);
    expect_write(REG_DST_COUNT, 32'h0001_0000, RESP_OKAY, 4'b0100);
    expect_write(REG_DST_BASE, 32'h4600_0000, RESP_OKAY, 4'b1000);
    expect_write(REG_COMMIT, 32'h1, RESP_OKAY);
    queue_plan(spread_plan(2, 2048));
    queue_plan(spread_plan(3, 2048));
    wait_drained();
    check_quiet();

    // a range of count 0 leaves the moves waiting, with no range error
    commit_range(32'h4700_0000, 32'd0);
    queue_plan(spread_plan(1, 256));
    wait_beats_taken();
    wait_quiet();
    read_all_registers();
    commit_range(32'h4710_0000, 32'h0001_0000);
    wait_drained();
    check_quiet();

    // a second commit at the first clk_cfg edge after the release finds the first one pending
    commit_into_clk_reset(32'h4800_0000, 32'd3000);
    expect_write(REG_DST_BASE, 32'h0, RESP_OKAY, 4'b0000);

    // released after an even edge, so that the clk side applies the held commit at a clk_cfg edge
    while (edge_count % 2 == 0) @(negedge clk);
    release_clk_reset();
    target = next_cfg_edge(clk_release_edge + 2);
    while (edge_count < target - 1) @(negedge clk);
    status = new(1'b0, REG_STATUS, 32'h0, 4'h0);
    second = new(1'b1, REG_COMMIT, 32'h1, 4'hF);
    show_read(status);
    show_write(second);
    wait_txn(status);
    wait_txn(second);
    if (status.accept_edge != target || second.accept_edge != target)
      bench_fail($sformatf("STATUS read and commit taken at edges %0d and %0d, expected %0d", status.accept_edge,
                           second.accept_edge, target));
    wanted = (status.rdata[3] || status.rdata[0] || !status.rdata[1]) ? RESP_SLVERR : RESP_OKAY;
    if (status.resp == RESP_OKAY && second.resp != wanted)
      bench_fail($sformatf("commit answered 0x%0h with STATUS 0x%08h at the same edge", second.resp, status.rdata));
    $display("STATUS 0x%08h and commit answered 0x%0h at edge %0d, the first clk_cfg edge after the release after edge %0d",
             status.rdata, second.resp, target, clk_release_edge);
    if (!(status.rdata[3] == 1'b0 && status.rdata[1:0] == 2'b11 && second.resp == RESP_SLVERR))
      bench_fail("commit refused as pending not reached");
    while (clk_in_reset) @(negedge clk);
    cycles(2 * APPLY_BOUND);
    expect_read(REG_DST_NEXT, RESP_OKAY, data);
    if (data != 32'h4800_0000) bench_fail($sformatf("DST_NEXT 0x%08h, the commit held over the clk reset not applied", data));
    expect_read(REG_STATUS, RESP_OKAY, data);
    if (data[0] !== 1'b0) bench_fail($sformatf("STATUS 0x%08h, COMMIT_PENDING set after the held commit was applied", data));
    expect_write(REG_DST_BASE, 32'h4900_0000, RESP_OKAY);
    expect_write(REG_COMMIT, 32'h1, RESP_OKAY);
    queue_plan(spread_plan(0, 512));
    wait_drained();
    check_quiet();

    // a range written while a commit waits out the clk reset belongs to the next commit
    commit_into_clk_reset(32'h4A00_0000, 32'd3000);
    expect_write(REG_DST_BASE, 32'h4B00_0000, RESP_OKAY);
    release_clk_reset();
    while (clk_in_reset) @(negedge clk);
    cycles(2 * APPLY_BOUND);
    expect_read(REG_DST_NEXT, RESP_OKAY, data);
    if (data != 32'h4A00_0000) bench_fail($sformatf("DST_NEXT 0x%08h after the commit of 0x4a000000", data));
    check_quiet();
  endtask

  // compare-and-swap hazards

  // pairs of moves of one LBA, the second completed this many cycles before
  // (+) or after (-) the response that frees the first
  int hazard_offsets [] = '{8, 6, 5, 4, 3, 2, 1, 0, -1, -2};

  function automatic int tag_of_src(logic [31:0] src);
    for (int t = 0; t < TAGS; t++) if (model.tag_unit[t] != null && model.tag_unit[t].src == src) return t;
    return -1;
  endfunction

  task automatic hazard_case(int lane, int offset, int copies);
    gc_plan plan;
    logic [31:0] lba;
    int tags [$];
    longint start;
    gc_unit first;
    longint target;
    plan = new_plan(lane);
    lba = names.next();
    for (int u = 0; u < copies; u++) begin
      plan.set_live(u);
      plan.lba[u] = lba;
    end
    model.map_set(lba, plan.base);
    plan.build();
    queue_plan(plan);
    start = edge_count;
    tags.delete();
    while (tags.size() < copies) begin
      @(negedge clk);
      tags.delete();
      for (int u = 0; u < copies; u++) if (tag_of_src(plan.base + u) >= 0) tags.push_back(tag_of_src(plan.base + u));
      if (edge_count - start > 5000) bench_fail("scripted hazard moves not issued");
    end
    first = model.tag_unit[tags[0]];
    cpl_inject.push_back(tags[0]);
    while (first.req_edge == 0) @(negedge clk);
    target = first.req_edge + 12 - offset;
    for (int k = 1; k < copies; k++) begin
      while (edge_count < target - 2 + (k - 1)) @(negedge clk);
      cpl_inject.push_back(tags[k]);
    end
    if (copies > 2) begin
      while (edge_count < first.req_edge + 13) @(negedge clk);
      model.map_set(lba, host_address);
      host_address++;
    end
    wait_drained(5000);
  endtask

  // directed cases from model checking of the compare-and-swap protocol

  function automatic gc_plan one_unit_plan(int lane, logic [31:0] base, logic [31:0] lba, bit map_entry);
    gc_plan plan;
    plan = new_plan(lane);
    if (base != 0) plan.base = base;
    plan.set_live(0);
    plan.lba[0] = lba;
    if (map_entry) model.map_set(lba, plan.base);
    plan.build();
    return plan;
  endfunction

  task automatic wait_moved(logic [31:0] src, output gc_unit item);
    longint start;
    start = edge_count;
    while (!model.moved.exists(src)) begin
      @(negedge clk);
      if (edge_count - start > 5000) bench_fail($sformatf("unit at 0x%08h not moved", src));
    end
    item = model.moved[src];
  endtask

  task automatic wait_answered(gc_unit item);
    longint start;
    start = edge_count;
    while (item.response_edge == 0) begin
      @(negedge clk);
      if (edge_count - start > 5000) bench_fail($sformatf("no swap response for the unit at 0x%08h", item.src));
    end
  endtask

  task automatic wait_sb_done(int lane);
    logic [31:0] data;
    logic [1:0]  resp;
    longint start;
    start = edge_count;
    data = 0;
    while (data != model.lanes[lane].done) begin
      reg_read(REG_SB_DONE0 + 12'(4 * lane), data, resp);
      if (edge_count - start > 5000) bench_fail($sformatf("SB_DONE_%0d stays at %0d", lane, data));
    end
  endtask

  function automatic void complete(gc_unit item);
    cpl_inject.push_back(item.tag);
  endfunction

  function automatic void expect_case(bit condition, string name);
    if (!condition) bench_fail($sformatf("directed case %s", name));
  endfunction

  task automatic case_removed_destination();
    gc_plan first;
    gc_plan second;
    gc_unit old_copy;
    gc_unit new_copy;
    logic [31:0] lba;
    commit_range(32'h7000_0000, 32'd64);
    lba = names.next();
    first = one_unit_plan(0, 32'h0, lba, 1'b1);
    queue_plan(first);
    wait_moved(first.base, old_copy);
    second = one_unit_plan(1, old_copy.dst, lba, 1'b0);
    queue_plan(second);
    wait_moved(old_copy.dst, new_copy);
    complete(new_copy);
    cycles(10);
    complete(old_copy);
    wait_answered(old_copy);
    wait_answered(new_copy);
    expect_case(new_copy.req_edge < old_copy.req_edge && !new_copy.applied && old_copy.applied
                && model.forward_map[lba] == old_copy.dst, "re-moved destination");

    // again, loaded only once SB_DONE_0 has counted the first superblock
    lba = names.next();
    first = one_unit_plan(0, 32'h0, lba, 1'b1);
    queue_plan(first);
    wait_moved(first.base, old_copy);
    complete(old_copy);
    wait_answered(old_copy);
    wait_sb_done(0);
    second = one_unit_plan(1, old_copy.dst, lba, 1'b0);
    queue_plan(second);
    wait_moved(old_copy.dst, new_copy);
    complete(new_copy);
    wait_answered(new_copy);
    expect_case(old_copy.applied && new_copy.applied && model.forward_map[lba] == old_copy.dst + 1,
                "re-moved destination after SB_DONE");
    commit_range(32'h4800_0000, 32'h0010_0000);
  endtask

  task automatic case_head_of_line();
    gc_plan old_plan;
    gc_plan host_plan;
    gc_plan other_plan;
    gc_unit old_copy;
    gc_unit host_copy;
    gc_unit other;
    logic [31:0] lba;
    lba = names.next();
    old_plan = one_unit_plan(0, 32'h0, lba, 1'b1);
    host_plan = one_unit_plan(1, 32'h0, lba, 1'b0);
    other_plan = one_unit_plan(2, 32'h0, names.next(), 1'b1);
    queue_plan(old_plan);
    queue_plan(host_plan);
    queue_plan(other_plan);
    wait_moved(old_plan.base, old_copy);
    wait_moved(host_plan.base, host_copy);
    wait_moved(other_plan.base, other);
    model.map_set(lba, host_plan.base);
    complete(old_copy);
    complete(host_copy);
    complete(other);
    wait_answered(old_copy);
    wait_answered(host_copy);
    wait_answered(other);
    expect_case(host_copy.cpl_edge == old_copy.cpl_edge + 1 && other.cpl_edge == host_copy.cpl_edge + 1,
                "head-of-line wait, completions not back to back");
    expect_case(old_copy.valid_edge - old_copy.cpl_edge <= 6 && host_copy.slot == old_copy.slot
                && host_copy.valid_edge == old_copy.response_edge && !old_copy.applied && host_copy.applied
                && other.req_edge > host_copy.req_edge, "head-of-line wait");
  endtask

  task automatic case_same_lba_pair();
    gc_plan old_plan;
    gc_plan host_plan;
    gc_unit old_copy;
    gc_unit host_copy;
    logic [31:0] lba;
    map_every_cycle = 1'b1;
    lba = names.next();
    old_plan = one_unit_plan(0, 32'h0, lba, 1'b1);
    host_plan = one_unit_plan(1, 32'h0, lba, 1'b0);
    queue_plan(old_plan);
    queue_plan(host_plan);
    wait_moved(old_plan.base, old_copy);
    wait_moved(host_plan.base, host_copy);
    model.map_set(lba, host_plan.base);
    complete(old_copy);
    complete(host_copy);
    wait_answered(old_copy);
    wait_answered(host_copy);
    map_every_cycle = 1'b0;
    expect_case(host_copy.valid_edge >= old_copy.response_edge && host_copy.req_edge > old_copy.req_edge,
                "same-LBA pair");
  endtask

  task automatic case_no_free_slot();
    gc_plan plan;
    gc_unit units [$];
    gc_unit answered;
    logic [31:0] errors;
    errors = model.count[CNT_ERR_RSP];
    map_every_cycle = 1'b1;
    map_park = 1'b1;
    plan = span_plan(3, 0, SLOTS);
    queue_plan(plan);
    for (int u = 0; u <= SLOTS; u++) begin
      gc_unit item;
      wait_moved(plan.base + u, item);
      units.push_back(item);
    end
    for (int u = 0; u < SLOTS; u++) complete(units[u]);
    repeat (200) if (model.busy_slots() < SLOTS) @(negedge clk);
    expect_case(model.busy_slots() == SLOTS, "no free slot, eight slots not busy");
    complete(units[SLOTS]);
    cycles(30);
    expect_case(units[SLOTS].valid_edge == 0, "no free slot, ninth request issued");
    answered = model.slot_unit[5];
    map_park = 1'b0;
    map_release(5);
    wait_answered(answered);
    while (units[SLOTS].req_edge == 0) @(negedge clk);
    for (int slot = 0; slot < SLOTS; slot++) map_release(slot);
    foreach (units[u]) wait_answered(units[u]);
    map_every_cycle = 1'b0;
    expect_case(units[SLOTS].slot == 5 && units[SLOTS].valid_edge == answered.response_edge
                && model.count[CNT_ERR_RSP] == errors, "no free slot");
  endtask

  task automatic case_unsent_slot();
    gc_plan plan;
    gc_unit item;
    int slot;
    logic [31:0] errors;
    logic [31:0] retired;
    plan = span_plan(0, 0, 0);
    queue_plan(plan);
    wait_moved(plan.base, item);
    errors = model.count[CNT_ERR_RSP];
    retired = model.count[CNT_RETIRED];
    map_hold = 1'b1;
    complete(item);
    while (!(swap_req_valid === 1'b1 && swap_req_src == item.src)) @(negedge clk);
    slot = swap_req_slot;
    rsp_inject.push_back(slot);
    while (model.count[CNT_ERR_RSP] == errors) @(negedge clk);

    // the request and a response for its slot at one edge
    @(negedge clk);
    map_hold = 1'b0;
    swap_req_ready = 1'b1;
    swap_rsp_valid = 1'b1;
    swap_rsp_slot = slot[2:0];
    swap_rsp_applied = 1'b1;
    rsp_present = 1'b1;
    rsp_slot_now = slot[2:0];
    @(negedge clk);
    void'(post_read(REG_ERR_RSP));
    void'(post_read(REG_UNITS_RETIRED));
    wait_answered(item);
    expect_case(model.count[CNT_ERR_RSP] == errors + 2 && model.count[CNT_RETIRED] == retired + 1,
                "response for an unsent slot");
  endtask

  task automatic case_dropped_response();
    gc_plan old_plan;
    gc_plan host_plan;
    gc_unit old_copy;
    gc_unit host_copy;
    logic [31:0] lba;
    logic [31:0] dropped;
    lba = names.next();
    old_plan = one_unit_plan(0, 32'h0, lba, 1'b1);
    host_plan = one_unit_plan(1, 32'h0, lba, 1'b0);
    queue_plan(old_plan);
    queue_plan(host_plan);
    wait_moved(old_plan.base, old_copy);
    wait_moved(host_plan.base, host_copy);
    dropped = model.count[CNT_DROPPED];
    model.map_set(lba, host_plan.base);
    complete(old_copy);
    wait_answered(old_copy);
    complete(host_copy);
    wait_answered(host_copy);
    expect_case(!old_copy.applied && host_copy.applied && model.count[CNT_DROPPED] == dropped + 1
                && host_copy.valid_edge - host_copy.cpl_edge <= 6, "dropped response");
  endtask

  task automatic case_tag_reuse();
    gc_plan plan;
    gc_unit old_move;
    int tag;
    int steady;
    int last_count;
    bit reused;
    plan = span_plan(0, 0, TAGS + 63);
    queue_plan(plan);
    steady = 0;
    last_count = 0;
    while (steady < 100) begin
      @(negedge clk);
      if (model.tags_in_flight() == last_count && model.tags_in_flight() > 0) steady++;
      else steady = 0;
      last_count = model.tags_in_flight();
    end
    map_hold = 1'b1;
    tag = busy_tag(rng.below(TAGS));
    old_move = model.tag_unit[tag];
    complete(old_move);
    reused = 1'b0;
    repeat (200) begin
      @(negedge clk);
      if (!reused && old_move.req_edge == 0 && model.tag_unit[tag] != null && model.tag_unit[tag].src != old_move.src)
        reused = 1'b1;
    end
    map_hold = 1'b0;
    wait_answered(old_move);
    $display("tag %0d %s before the swap request of its previous move", tag, reused ? "reissued" : "not reissued");
    cpl_hold = 1'b0;
    wait_drained();
    cpl_hold = 1'b1;
  endtask

  task automatic case_latency();
    gc_plan plan;
    gc_unit units [$];
    plan = span_plan(3, 0, 2);
    queue_plan(plan);
    for (int u = 0; u < 3; u++) begin
      gc_unit item;
      wait_moved(plan.base + u, item);
      units.push_back(item);
    end
    complete(units[0]);
    wait_answered(units[0]);
    complete(units[1]);
    complete(units[2]);
    wait_answered(units[1]);
    wait_answered(units[2]);
    foreach (units[u]) expect_case(units[u].valid_edge - units[u].cpl_edge <= 6, "latency");
    expect_case(units[2].cpl_edge == units[1].cpl_edge + 1, "latency, completions not back to back");
  endtask

  task automatic case_reset_in_flight();
    logic [31:0] counts_then [COUNTERS];
    int tag;
    int slot;
    cpl_hold = 1'b0;
    queue_plan(span_plan(1, 0, 299));
    while (!(model.busy_slots() > 0 && model.tags_in_flight() > 8)) @(negedge clk);
    tag = busy_tag(rng.below(TAGS));
    slot = 0;
    while (model.slot_unit[slot] == null) slot++;
    assert_clk_reset();
    cycles(5);
    release_clk_reset();
    while (clk_in_reset) @(negedge clk);
    counts_then = model.count;
    cpl_inject.push_back(tag);
    rsp_inject.push_back(slot);
    cycles(60);
    for (int i = 0; i < COUNTERS; i++) begin
      if (i == CNT_ERR_CPL || i == CNT_ERR_RSP) expect_case(model.count[i] == counts_then[i] + 1, "reset with work in flight");
      else expect_case(model.count[i] == counts_then[i], "reset with work in flight, counter changed");
    end
    cpl_hold = 1'b1;
  endtask

  task automatic case_reset_after_swap();
    gc_plan plan;
    gc_unit item;
    logic [31:0] data;
    commit_range(32'h7100_0000, 32'd64);
    plan = span_plan(2, 0, 0);
    queue_plan(plan);
    wait_moved(plan.base, item);
    complete(item);
    while (!rsp_present) @(negedge clk);
    clk_reset_now();
    expect_case(model.forward_map[plan.lba[0]] == item.dst, "reset after an applied swap, map not written");
    cycles(5);
    release_clk_reset();
    while (clk_in_reset) @(negedge clk);
    expect_read(REG_DST_NEXT, RESP_OKAY, data);
    expect_case(data == 0, "reset after an applied swap, DST_NEXT");
    expect_read(REG_DST_LEFT, RESP_OKAY, data);
    expect_case(data == 0, "reset after an applied swap, DST_LEFT");
    plan = span_plan(2, 0, 3);
    queue_plan(plan);
    cycles(200);
    expect_case(model.count[CNT_MOVES] == 0, "reset after an applied swap, move before the commit");
    commit_range(32'h7200_0000, 32'h0010_0000);
    wait_moved(plan.base, item);
    expect_case(item.dst == 32'h7200_0000, "reset after an applied swap, first destination");
    cpl_hold = 1'b0;
    wait_drained();
  endtask

  task automatic model_check_cases();
    map_latency_min = 12;
    map_latency_max = 12;
    cpl_hold = 1'b1;
    case_removed_destination();
    read_all_registers();
    case_head_of_line();
    read_all_registers();
    case_same_lba_pair();
    read_all_registers();
    case_no_free_slot();
    read_all_registers();
    case_unsent_slot();
    read_all_registers();
    case_dropped_response();
    read_all_registers();
    case_latency();
    read_all_registers();
    case_tag_reuse();
    read_all_registers();
    case_reset_in_flight();
    read_all_registers();
    case_reset_after_swap();
    read_all_registers();
    cpl_hold = 1'b0;
  endtask

  task automatic run_hazards();
    commit_range(32'h4000_0000, 32'h0100_0000);

    // paired moves of one LBA
    map_latency_min = 12;
    map_latency_max = 12;
    cpl_hold = 1'b1;
    foreach (hazard_offsets[i]) hazard_case(i % LANES, hazard_offsets[i], 2);
    hazard_case(1, 0, 3);
    hazard_case(2, 2, 4);
    cpl_hold = 1'b0;
    model_check_cases();
    commit_range(32'h4900_0000, 32'h0100_0000);

    // a handful of LBAs over many moves, with host writes
    map_latency_min = 1;
    map_latency_max = 12;
    flash_latency_min = 5;
    flash_latency_max = 80;
    host_permille = 20;
    for (int k = 0; k < 6; k++) names.pool.push_back(names.next());
    for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 512));
    wait_drained();
    names.pool.delete();
    host_permille = 0;

    // a map cache taking a request every cycle, so that all eight slots fill
    map_every_cycle = 1'b1;
    map_latency_min = 12;
    map_latency_max = 12;
    flash_latency_min = 5;
    flash_latency_max = 40;
    max_busy_slots = 0;
    queue_plan(spread_plan(0, 2048));
    queue_plan(spread_plan(1, 2048));
    wait_drained();
    map_every_cycle = 1'b0;
    if (max_busy_slots != SLOTS) bench_fail($sformatf("at most %0d slots busy", max_busy_slots));

    // completion to request without contention
    map_latency_min = 1;
    map_latency_max = 12;
    flash_latency_min = 20;
    flash_latency_max = 200;
    cpl_spacing = 30;
    probe_count = 0;
    queue_plan(spread_plan(2, 64));
    queue_plan(spread_plan(3, 64));
    wait_drained();
    cpl_spacing = 0;
    $display("completion to swap request without contention: %0d measured, at most %0d cycles", probe_count, probe_max);
    if (probe_count < 100) bench_fail($sformatf("only %0d uncontended completions measured", probe_count));
    check_quiet();
  endtask

  // registers

  task automatic back_to_back_completions(int count);
    for (int k = 0; k < count; k++) cpl_inject.push_back(TAGS - 1 - k);
    while (cpl_inject.size() > 0 || cpl_present) @(negedge clk);
  endtask

  task automatic back_to_back_responses(int count);
    for (int k = 0; k < count; k++) rsp_inject.push_back(k % SLOTS);
    while (rsp_inject.size() > 0 || rsp_present) @(negedge clk);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    gc_axi_txn   read;
    gc_axi_txn   write;
    gc_axi_txn   held [$];
    logic [11:0] unmapped [6] = '{12'h01C, 12'h03C, 12'h050, 12'h07C, 12'h800, 12'hFFC};

    wait_quiet();
    read_all_registers();

    // byte strobes
    expect_write(REG_DST_BASE, 32'h1234_5678, RESP_OKAY);
    expect_write(REG_DST_BASE, 32'hAAAA_AAAA, RESP_OKAY, 4'b0001);
    expect_write(REG_DST_BASE, 32'hBBBB_BBBB, RESP_OKAY, 4'b0100);
    expect_write(REG_DST_COUNT, 32'hCCCC_CCCC, RESP_OKAY, 4'b1010);
    expect_write(REG_DST_COUNT, 32'h0000_0100, RESP_OKAY, 4'b0011);
    read_all_registers();

    // read-only, clk side and unmapped offsets
    expect_write(REG_ID, 32'h0, RESP_OKAY);
    expect_write(REG_STATUS, 32'hF, RESP_OKAY);
    expect_write(REG_DST_NEXT, 32'h1234, RESP_OKAY);
    expect_write(REG_MOVES_ISSUED, 32'h5, RESP_OKAY);
    expect_write(REG_SB_DONE0 + 12, 32'h7, RESP_OKAY);
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
      expect_read(unmapped[i], RESP_SLVERR, data);
    end
    read_all_registers();

    // commit rules
    expect_write(REG_COMMIT, 32'h0, RESP_OKAY);
    expect_write(REG_COMMIT, 32'hFFFF_FFFE, RESP_OKAY);
    read = post_read(REG_STATUS);
    write = post_write(REG_COMMIT, 32'h1, 4'hF);
    wait_txn(read);
    wait_txn(write);
    if (read.accept_edge != write.accept_edge) bench_fail("read and write not taken at one edge");
    if (write.resp != RESP_OKAY) bench_fail("commit refused");
    expect_write(REG_COMMIT, 32'h1, RESP_SLVERR);
    read_all_registers();

    // a read and a write of one register at one edge
    for (int k = 0; k < 2; k++) begin
      logic [11:0] addr;
      addr = k ? REG_DST_COUNT : REG_DST_BASE;
      read = post_read(addr);
      write = post_write(addr, 32'h0C0F_FEE0 + k, 4'hF);
      wait_txn(read);
      wait_txn(write);
      if (read.accept_edge != write.accept_edge) bench_fail("read and write not taken at one edge");
    end

    // one read and one write at a time
    rready_hold = 1'b1;
    bready_hold = 1'b1;
    reads_overlap = 1'b1;
    writes_overlap = 1'b1;
    held.push_back(post_read(REG_ID));
    held.push_back(post_read(REG_DST_BASE));
    held.push_back(post_write(REG_DST_BASE, 32'h4000_0000, 4'hF));
    held.push_back(post_write(REG_DST_COUNT, 32'h0000_2000, 4'hF));
    cycles(40);
    if (!held[0].accepted || held[1].accepted || !held[2].accepted || held[3].accepted)
      bench_fail("second access taken while a response was waiting");
    rready_hold = 1'b0;
    bready_hold = 1'b0;
    foreach (held[i]) wait_txn(held[i]);
    reads_overlap = 1'b0;
    writes_overlap = 1'b0;

    // address and data on different edges, either one first
    write = post_split_write(REG_DST_BASE, 32'h4A00_0000, 4'hF, 2, 0);
    read = post_read(REG_DST_BASE);
    wait_txn(write);
    wait_txn(read);
    write = post_split_write(REG_DST_COUNT, 32'h0000_0400, 4'b0011, 0, 3);
    wait_txn(write);
    write = post_split_write(REG_ID, 32'h0, 4'hF, 1, 0);
    wait_txn(write);
    write = post_split_write(12'h050, 32'h1, 4'hF, 0, 1);
    wait_txn(write);
    read_all_registers();
    write = post_split_write(REG_COMMIT, 32'h1, 4'hF, 1, 0);
    wait_txn(write);
    read_all_registers();
    write = post_split_write(REG_DST_COUNT, 32'h0000_2000, 4'hF, 0, 1);
    wait_txn(write);

    // clk side registers and commits while the clk side is in reset
    expect_write(REG_COMMIT, 32'h1, RESP_OKAY);
    cycles(50);
    assert_clk_reset();
    cycles(RESET_WINDOW + 4);
    expect_read(REG_DST_LEFT, RESP_SLVERR, data);
    expect_write(REG_DST_BASE, 32'h4800_0000, RESP_OKAY);
    expect_write(REG_COMMIT, 32'h1, RESP_SLVERR);
    expect_write(REG_ERR_RANGE, 32'h1, RESP_OKAY);
    read_all_registers();
    release_clk_reset();
    while (clk_in_reset) @(negedge clk);
    expect_write(REG_COMMIT, 32'h1, RESP_OKAY);

    // some traffic to move the counters, read while it runs
    poll_list.push_back(REG_MOVES_ISSUED);
    poll_list.push_back(REG_UNITS_RETIRED);
    poll_list.push_back(REG_DST_NEXT);
    poll_list.push_back(REG_DST_LEFT);
    poll_list.push_back(REG_STATUS);
    queue_plan(spread_plan(0, 512));
    queue_plan(spread_plan(3, 512));
    wait_drained();
    poll_list.delete();
    check_quiet();

    // counters read on both phases of clk_cfg around back-to-back events
    poll_list.push_back(REG_ERR_CPL);
    poll_list.push_back(REG_ERR_RSP);
    for (int k = 0; k < 4; k++) begin
      cycles(k + 1);
      back_to_back_completions(7);
      cycles(k + 3);
      back_to_back_responses(7);
    end
    cycles(20);
    poll_list.delete();
    check_quiet();

    // writes that select no byte, and a commit whose bit 0 is not selected
    expect_write(REG_DST_BASE, 32'h5555_5555, RESP_OKAY, 4'b0000);
    expect_write(REG_DST_COUNT, 32'h6666_6666, RESP_OKAY, 4'b0000);
    read_all_registers();
    expect_write(REG_COMMIT, 32'h1, RESP_OKAY, 4'b1110);
    read_all_registers();
    expect_write(REG_COMMIT, 32'h1, RESP_OKAY, 4'b0001);
    check_quiet();
  endtask

  // superblock completion

  task automatic run_completion();
    gc_plan plan;
    gc_superblock tracked;
    int outstanding;
    longint risen_edge;
    commit_range(32'h4000_0000, 32'h0100_0000);
    flash_latency_min = 900;
    flash_latency_max = 990;
    poll_list.push_back(REG_SB_DONE0);
    poll_list.push_back(REG_SB_DONE0 + 4);
    poll_list.push_back(REG_SB_DONE0);
    poll_list.push_back(REG_UNITS_RETIRED);

    // one superblock, with many moves in flight when its last beat passes
    plan = spread_plan(0, 4096);
    queue_plan(plan);
    while (model.lanes[0].active.size() == 0) @(negedge clk);
    tracked = model.lanes[0].active[0];
    while (!tracked.ended) @(negedge clk);
    outstanding = tracked.moves_issued - tracked.responses;
    $display("moves without a swap response when the last beat passed: %0d", outstanding);
    if (outstanding < 400) bench_fail($sformatf("only %0d moves outstanding at the end of the superblock", outstanding));
    while (tracked.done_edge < 0) @(negedge clk);
    risen_edge = -1;
    while (risen_edge < 0) begin
      @(negedge clk);
      if (model.read_floor[CNT_SB_DONE] >= 1) risen_edge = edge_count;
      if (edge_count - tracked.done_edge > 2000) bench_fail("SB_DONE_0 did not rise");
    end
    $display("SB_DONE_0 seen %0d cycles after the last response", risen_edge - tracked.done_edge);

    // bursts of responses and errors, counters polled
    flash_latency_min = 20;
    flash_latency_max = 300;
    map_descending = 1'b1;
    poll_list.delete();
    poll_list.push_back(REG_UNITS_RETIRED);
    poll_list.push_back(REG_UNITS_DROPPED);
    poll_list.push_back(REG_ERR_RSP);
    poll_list.push_back(REG_ERR_CPL);
    poll_list.push_back(REG_SB_DONE0 + 8);
    host_permille = 30;
    queue_plan(spread_plan(1, 2048));
    queue_plan(spread_plan(2, 2048));
    queue_plan(custom_plan(3, 1));
    queue_plan(spread_plan(3, 512));
    for (int k = 0; k < 20; k++) begin
      cycles(rng.range(50, 200));
      for (int b = 0; b < 3; b++) begin
        int tag;
        tag = free_tag();
        if (tag >= 0) cpl_inject.push_back(tag);
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (model.slot_unit[s] == null && !seen_swap_req_valid && rsp_inject.size() < 2) rsp_inject.push_back(s);
      end
    end
    wait_drained();
    map_descending = 1'b0;
    host_permille = 0;
    poll_list.delete();
    check_quiet();
    held_entry_cases();
  endtask

  // Four superblocks a lane, one after the other, so that each of the 16
  // superblock entries of the block holds one of them. Each has 512 live
  // units and takes every tag while completions are held, so that 512 of its
  // moves wait for a response when its end passes. Completions stay held for
  // 1,100 cycles more while SB_DONE_k is polled, and are then released.
  task automatic held_entry_cases();
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        gc_superblock tracked;
        longint       start;
        cpl_hold = 1'b1;
        poll_list.delete();
        poll_list.push_back(REG_SB_DONE0 + 12'(4 * lane));
        queue_plan(spread_plan(lane, TAGS));
        start = edge_count;
        while (model.lanes[lane].active.size() == 0 || model.lanes[lane].active[0].moves_issued < TAGS) begin
          @(negedge clk);
          if (edge_count - start > 10000)
            bench_fail($sformatf("lane %0d: superblock of %0d units not moved with completions held", lane, TAGS));
        end
        tracked = model.lanes[lane].active[0];
        if (model.tags_in_flight() != TAGS)
          bench_fail($sformatf("lane %0d: %0d tags in flight, expected all %0d", lane, model.tags_in_flight(), TAGS));
        cycles(1100);
        if (tracked.done_edge >= 0) bench_fail($sformatf("lane %0d: superblock complete with completions held", lane));
        cpl_hold = 1'b0;
        wait_drained();
      end
    end
    poll_list.delete();
    $display("superblock entries held with %0d moves waiting: 16", TAGS);
    check_quiet();
  endtask

  // four superblocks held on one lane

  // a superblock that ends early on its first bitmap word, which is all dead
  function automatic void queue_one_word(int lane);
    gc_plan plan;
    plan = new_plan(lane);
    serial_beats.push_back(plan.make_beat(KIND_HEADER, {32'hA5A5_0000, plan.base}, 1'b0));
    serial_beats.push_back(plan.make_beat(KIND_BITMAP, 64'h0, 1'b1));
    planned_superblocks[lane]++;
  endfunction

  // With moves held, the first superblock keeps its descriptors and the two one-word ones keep their
  // ends in the lane, so the last word of the all-dead fourth arrives with three superblocks closed and
  // unfinished in the lane, the most that four superblocks in a lane allow.
  task automatic queue_held_four(int lane);
    queue_plan(span_plan(lane, UNITS - 64, UNITS - 1));
    queue_one_word(lane);
    queue_one_word(lane);
    queue_plan(custom_plan(lane, 1));
  endtask

  // A fifth superblock offered while the lane holds four. Behind its header comes its own first
  // word at once, or, after a gap, a superblock of the next lane.
  task automatic offer_fifth(int lane, bit other_behind);
    gc_plan fifth;
    int     waiting_beats;
    longint start;
    move_hold = 1'b1;
    queue_held_four(lane);
    fifth = custom_plan(lane, 1);
    queue_plan(fifth);
    waiting_beats = fifth.beats.size();
    if (other_behind) begin
      gc_plan other;
      other = spread_plan((lane + 1) % LANES, 2);
      foreach (other.beats[i]) serial_beats.insert(serial_beats.size() - (fifth.beats.size() - 1), other.beats[i]);
      planned_units += other.live;
      planned_superblocks[(lane + 1) % LANES]++;
      waiting_beats += other.beats.size();
    end
    start = edge_count;
    while (beat_valid || serial_beats.size() > waiting_beats) begin
      @(negedge clk);
      if (edge_count - start > 20000) bench_fail($sformatf("the four superblocks of lane %0d not taken", lane));
    end
    if (model.lanes[lane].open_count() != OPEN_LIMIT)
      bench_fail($sformatf("lane %0d holds %0d superblocks, not %0d", lane, model.lanes[lane].open_count(), OPEN_LIMIT));

    full_header_valid = 1'b0;
    full_header_gap = other_behind ? 20 : 0;
    offer_full_lane = 1'b1;
    start = edge_count + 2;
    cycles(300);
    offer_full_lane = 1'b0;
    if (!full_header_valid) begin
      bench_fail($sformatf("fifth header for lane %0d, offered from edge %0d, not taken", lane, start));
      return;
    end
    move_hold = 1'b0;
    wait_drained();
    full_header_gap = 0;
    $display("lane %0d: fifth header offered at edge %0d and taken at %0d, a beat for lane %0d behind it at %0d, load_tready low from %0d, oldest superblock complete at %0d, load_tready high from %0d, next beat at %0d",
             lane, start, full_header.taken, full_header.behind_lane, full_header.behind_edge, full_ready_low_edge,
             full_header.ahead.done_edge, full_ready_high_edge, full_resumed_edge);
    full_header_valid = 1'b0;
  endtask

  task automatic full_lane_cases();
    source_serial = 1'b1;

    // four superblocks on each lane in turn behind a held move port, then released
    for (int lane = 0; lane < LANES; lane++) begin
      move_hold = 1'b1;
      queue_held_four(lane);
      wait_beats_taken();
      cycles(300);
      if (model.lanes[lane].open_count() != OPEN_LIMIT)
        bench_fail($sformatf("lane %0d holds %0d superblocks, not %0d", lane, model.lanes[lane].open_count(), OPEN_LIMIT));
      move_hold = 1'b0;
      wait_drained();
    end
    check_quiet();

    for (int lane = 0; lane < LANES; lane++) offer_fifth(lane, lane % 2 == 1);
    source_serial = 1'b0;
    check_quiet();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = new(longint'(seed));
    names = new(rng, 32'h0100_0000 * seed);
    model = new();
    model.cfg_reset();
    next_base = 32'h1000_0000 + 32'h0100_0000 * (seed % 16);
    initial_reset();
    case (test)
      "workload": run_workload();
      "serial": run_serial();
      "clustered": run_clustered();
      "reset_clk": run_reset_clk();
      "reset_cfg": run_reset_cfg();
      "stalls": run_stalls();
      "boundaries": run_boundaries();
      "errors": run_errors();
      "range": run_range();
      "hazards": run_hazards();
      "registers": run_registers();
      "completion": run_completion();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
    finish_pass();
  end

endmodule
