`timescale 1ns/1ps

// Lockstep comparison of two copies of sequim_gc: the design under test
// (module sequim_gc, instance dut) and the reference (the same RTL with every
// module prefixed by ref_, instance gold), driven by the same random port
// traffic. Every output port of both is compared before every rising edge of
// clk, and the first mismatch ends the run. See tests/lockstep/README.rst.
//
// Plusargs: +seed=N, +cycles=N (clk cycles), +period_ns=R (8.00), +verbose.
// Defines: LOCKSTEP_NO_VIEW leaves out the register view, LOCKSTEP_NO_WRAP the
// counter presets near 2^32 (both reach into the designs by name).

module lockstep_tb;

  // ------------------------------------------------------------------ settings
  real     period_ns = 8.00;
  longint  cycles = 400000;
  int      seed = 1;
  bit      verbose = 1'b0;
  localparam real SAMPLE_LEAD_NS = 0.1;

  // ------------------------------------------------------------ shared inputs
  logic        clk = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        load_tvalid = 1'b0;
  logic [63:0] load_tdata = '0;
  logic [1:0]  load_tdest = '0;
  logic [1:0]  load_tuser = '0;
  logic        load_tlast = 1'b0;
  logic        move_ready = 1'b0;
  logic        cpl_valid = 1'b0;
  logic [8:0]  cpl_tag = '0;
  logic        swap_req_ready = 1'b0;
  logic        swap_rsp_valid = 1'b0;
  logic [2:0]  swap_rsp_slot = '0;
  logic        swap_rsp_applied = 1'b0;
  logic        axil_awvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bready = 1'b0;
  logic        axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;

  // ------------------------------------------------ outputs, d_ dut, g_ gold
  logic        d_load_tready, g_load_tready;
  logic        d_move_valid, g_move_valid;
  logic [8:0]  d_move_tag, g_move_tag;
  logic [31:0] d_move_src, g_move_src;
  logic [31:0] d_move_dst, g_move_dst;
  logic        d_cpl_ready, g_cpl_ready;
  logic        d_swap_req_valid, g_swap_req_valid;
  logic [2:0]  d_swap_req_slot, g_swap_req_slot;
  logic [31:0] d_swap_req_lba, g_swap_req_lba;
  logic [31:0] d_swap_req_src, g_swap_req_src;
  logic [31:0] d_swap_req_dst, g_swap_req_dst;
  logic        d_swap_rsp_ready, g_swap_rsp_ready;
  logic        d_axil_awready, g_axil_awready;
  logic        d_axil_wready, g_axil_wready;
  logic        d_axil_bvalid, g_axil_bvalid;
  logic [1:0]  d_axil_bresp, g_axil_bresp;
  logic        d_axil_arready, g_axil_arready;
  logic        d_axil_rvalid, g_axil_rvalid;
  logic [31:0] d_axil_rdata, g_axil_rdata;
  logic [1:0]  d_axil_rresp, g_axil_rresp;
  logic [9:0]  d_scan_out, g_scan_out;

  sequim_gc dut (
    .clk(clk), .clk_cfg(clk_cfg), .rst_n(rst_n), .rst_cfg_n(rst_cfg_n),
    .load_tvalid(load_tvalid), .load_tready(d_load_tready), .load_tdata(load_tdata),
    .load_tdest(load_tdest), .load_tuser(load_tuser), .load_tlast(load_tlast),
    .move_valid(d_move_valid), .move_ready(move_ready), .move_tag(d_move_tag),
    .move_src(d_move_src), .move_dst(d_move_dst),
    .cpl_valid(cpl_valid), .cpl_ready(d_cpl_ready), .cpl_tag(cpl_tag),
    .swap_req_valid(d_swap_req_valid), .swap_req_ready(swap_req_ready), .swap_req_slot(d_swap_req_slot),
    .swap_req_lba(d_swap_req_lba), .swap_req_src(d_swap_req_src), .swap_req_dst(d_swap_req_dst),
    .swap_rsp_valid(swap_rsp_valid), .swap_rsp_ready(d_swap_rsp_ready), .swap_rsp_slot(swap_rsp_slot),
    .swap_rsp_applied(swap_rsp_applied),
    .axil_awvalid(axil_awvalid), .axil_awready(d_axil_awready), .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid), .axil_wready(d_axil_wready), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb),
    .axil_bvalid(d_axil_bvalid), .axil_bready(axil_bready), .axil_bresp(d_axil_bresp),
    .axil_arvalid(axil_arvalid), .axil_arready(d_axil_arready), .axil_araddr(axil_araddr),
    .axil_rvalid(d_axil_rvalid), .axil_rready(axil_rready), .axil_rdata(d_axil_rdata), .axil_rresp(d_axil_rresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(d_scan_out)
  );

  ref_sequim_gc gold (
    .clk(clk), .clk_cfg(clk_cfg), .rst_n(rst_n), .rst_cfg_n(rst_cfg_n),
    .load_tvalid(load_tvalid), .load_tready(g_load_tready), .load_tdata(load_tdata),
    .load_tdest(load_tdest), .load_tuser(load_tuser), .load_tlast(load_tlast),
    .move_valid(g_move_valid), .move_ready(move_ready), .move_tag(g_move_tag),
    .move_src(g_move_src), .move_dst(g_move_dst),
    .cpl_valid(cpl_valid), .cpl_ready(g_cpl_ready), .cpl_tag(cpl_tag),
    .swap_req_valid(g_swap_req_valid), .swap_req_ready(swap_req_ready), .swap_req_slot(g_swap_req_slot),
    .swap_req_lba(g_swap_req_lba), .swap_req_src(g_swap_req_src), .swap_req_dst(g_swap_req_dst),
    .swap_rsp_valid(swap_rsp_valid), .swap_rsp_ready(g_swap_rsp_ready), .swap_rsp_slot(swap_rsp_slot),
    .swap_rsp_applied(swap_rsp_applied),
    .axil_awvalid(axil_awvalid), .axil_awready(g_axil_awready), .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid), .axil_wready(g_axil_wready), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb),
    .axil_bvalid(g_axil_bvalid), .axil_bready(axil_bready), .axil_bresp(g_axil_bresp),
    .axil_arvalid(axil_arvalid), .axil_arready(g_axil_arready), .axil_araddr(axil_araddr),
    .axil_rvalid(g_axil_rvalid), .axil_rready(axil_rready), .axil_rdata(g_axil_rdata), .axil_rresp(g_axil_rresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(g_scan_out)
  );

  // ------------------------------------------------------------- run state
  longint edge_count = 0;          // rising edges of clk so far; clk_cfg rises at odd ones
  bit     finished = 1'b0;
  longint compared_cycles = 0;
  longint view_checks = 0;

  // ------------------------------------------------------------------ random
  longint unsigned rs = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rs = rs ^ (rs << 13);
    rs = rs ^ (rs >> 7);
    rs = rs ^ (rs << 17);
    return rs[63:32];
  endfunction

  function automatic int unsigned below(int unsigned n);
    return (n == 0) ? 0 : rnd() % n;
  endfunction

  function automatic int unsigned between(int unsigned lo, int unsigned hi);
    return lo + below(hi - lo + 1);
  endfunction

  function automatic bit pm(int unsigned permille);
    return below(1000) < permille;
  endfunction

  function automatic longint unsigned rnd64();
    return {rnd(), rnd()};
  endfunction

  // ------------------------------------------------------------ comparison
  function automatic string hex_of(logic [63:0] value, int width);
    string text;
    text = "";
    for (int i = (width + 3) / 4 - 1; i >= 0; i--) begin
      logic [3:0] nibble;
      nibble = value[4*i +: 4];
      if (4 * i + 4 > width) begin
        for (int b = width - 4 * i; b < 4; b++) nibble[b] = 1'b0;
      end
      if ($isunknown(nibble)) text = {text, (nibble === 4'bzzzz) ? "z" : "x"};
      else text = {text, $sformatf("%h", nibble)};
    end
    return {"0x", text};
  endfunction

  function automatic void mismatch(string what, logic [63:0] d, logic [63:0] g, int width);
    if (finished) return;
    finished = 1'b1;
    $display("LOCKSTEP MISMATCH seed=%0d clk cycle %0d (clk_cfg cycle %0d): %s: dut %s gold %s",
             seed, edge_count + 1, (edge_count + 2) / 2, what, hex_of(d, width), hex_of(g, width));
    $display("LOCKSTEP RUN FAIL seed=%0d: first mismatch at clk cycle %0d, %s", seed, edge_count + 1, what);
    $finish;
  endfunction

  function automatic void check_port(string name, logic [63:0] d, logic [63:0] g, int width);
    if (d !== g) mismatch({"port ", name}, d, g, width);
  endfunction

  // every output, just before the rising edge that acts on it; the AXI4-Lite
  // outputs change only at clk_cfg edges, so this compares them in every
  // clk_cfg cycle as well (twice)
  function automatic void compare_ports();
    check_port("load_tready", 64'(d_load_tready), 64'(g_load_tready), 1);
    check_port("move_valid", 64'(d_move_valid), 64'(g_move_valid), 1);
    check_port("move_tag", 64'(d_move_tag), 64'(g_move_tag), 9);
    check_port("move_src", 64'(d_move_src), 64'(g_move_src), 32);
    check_port("move_dst", 64'(d_move_dst), 64'(g_move_dst), 32);
    check_port("cpl_ready", 64'(d_cpl_ready), 64'(g_cpl_ready), 1);
    check_port("swap_req_valid", 64'(d_swap_req_valid), 64'(g_swap_req_valid), 1);
    check_port("swap_req_slot", 64'(d_swap_req_slot), 64'(g_swap_req_slot), 3);
    check_port("swap_req_lba", 64'(d_swap_req_lba), 64'(g_swap_req_lba), 32);
    check_port("swap_req_src", 64'(d_swap_req_src), 64'(g_swap_req_src), 32);
    check_port("swap_req_dst", 64'(d_swap_req_dst), 64'(g_swap_req_dst), 32);
    check_port("swap_rsp_ready", 64'(d_swap_rsp_ready), 64'(g_swap_rsp_ready), 1);
    check_port("axil_awready", 64'(d_axil_awready), 64'(g_axil_awready), 1);
    check_port("axil_wready", 64'(d_axil_wready), 64'(g_axil_wready), 1);
    check_port("axil_bvalid", 64'(d_axil_bvalid), 64'(g_axil_bvalid), 1);
    check_port("axil_bresp", 64'(d_axil_bresp), 64'(g_axil_bresp), 2);
    check_port("axil_arready", 64'(d_axil_arready), 64'(g_axil_arready), 1);
    check_port("axil_rvalid", 64'(d_axil_rvalid), 64'(g_axil_rvalid), 1);
    check_port("axil_rdata", 64'(d_axil_rdata), 64'(g_axil_rdata), 32);
    check_port("axil_rresp", 64'(d_axil_rresp), 64'(g_axil_rresp), 2);
    check_port("scan_out", 64'(d_scan_out), 64'(g_scan_out), 10);
    compared_cycles++;
  endfunction

  localparam int REGS = 20;
  localparam string REG_NAME [REGS] = '{
    "ID", "DST_BASE", "DST_COUNT", "COMMIT", "STATUS", "DST_NEXT", "DST_LEFT", "CONTROL",
    "MOVES_ISSUED", "UNITS_RETIRED", "UNITS_DROPPED", "ERR_BEAT", "ERR_CPL", "ERR_RSP", "ERR_RANGE",
    "ERR_FLAGS", "SB_DONE_0", "SB_DONE_1", "SB_DONE_2", "SB_DONE_3"};

`ifndef LOCKSTEP_NO_VIEW
  // Register view: the value that a read taken at this clk_cfg edge returns,
  // for every register of releases 1.1 and 1.3 but ID, COMMIT (constant) and
  // CONTROL and STATUS bit 4 (release 1.3 only, compared through the port).
  // Built from the inputs of each copy's u_regfile, the register file's own
  // range registers, and its clk_in_reset, which blanks every clk side value.
  logic [31:0] d_view [REGS];
  logic [31:0] g_view [REGS];
  bit          view_used [REGS] = '{0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};

`define LOCKSTEP_VIEW(arr, inst) \
    arr[1] = inst.u_regfile.range_base; \
    arr[2] = inst.u_regfile.range_count; \
    arr[4] = {28'd0, inst.u_regfile.clk_in_reset, inst.u_regfile.dst_left == 32'd0, \
              inst.u_regfile.range_written, inst.u_regfile.commit_request}; \
    arr[5] = inst.u_regfile.dst_next; \
    arr[6] = inst.u_regfile.dst_left; \
    arr[8] = inst.u_regfile.moves_issued; \
    arr[9] = inst.u_regfile.units_retired; \
    arr[10] = inst.u_regfile.units_dropped; \
    arr[11] = inst.u_regfile.err_beat; \
    arr[12] = inst.u_regfile.err_cpl; \
    arr[13] = inst.u_regfile.err_rsp; \
    arr[14] = inst.u_regfile.err_range; \
    arr[15] = {28'd0, inst.u_regfile.err_flags}; \
    arr[16] = inst.u_regfile.sb_done_count[0]; \
    arr[17] = inst.u_regfile.sb_done_count[1]; \
    arr[18] = inst.u_regfile.sb_done_count[2]; \
    arr[19] = inst.u_regfile.sb_done_count[3]; \
    if (inst.u_regfile.clk_in_reset === 1'b1) begin \
      for (int r = 5; r < REGS; r++) if (r != 7) arr[r] = 32'd0; \
    end

  function automatic void compare_view();
    `LOCKSTEP_VIEW(d_view, dut)
    `LOCKSTEP_VIEW(g_view, gold)
    // only where a read can be taken: the register file out of reset
    if (dut.u_regfile.rst_n !== 1'b1 && gold.u_regfile.rst_n !== 1'b1) return;
    for (int r = 0; r < REGS; r++) begin
      if (view_used[r] && d_view[r] !== g_view[r]) begin
        mismatch($sformatf("register %s (0x%03h), as a read taken at this clk_cfg edge returns it",
                           REG_NAME[r], 4 * r), 64'(d_view[r]), 64'(g_view[r]), 32);
        return;
      end
    end
    view_checks++;
  endfunction
`endif

  // -------------------------------------------------------------- statistics
  longint st_beats = 0, st_moves = 0, st_cpl_good = 0, st_cpl_bad = 0, st_cpl_same_edge = 0;
  longint st_swap_req = 0, st_rsp = 0, st_rsp_bad = 0, st_rsp_same_edge = 0;
  longint st_ev_retired = 0, st_ev_dropped = 0, st_ev_beat = 0, st_ev_cpl = 0, st_ev_rsp = 0;
  longint st_ev_range = 0, st_ev_sb = 0, st_commits = 0;
  longint st_hold_sets = 0, st_hold_clears = 0, st_held_waiting = 0, st_holding_read = 0;
  longint st_rst_clk = 0, st_rst_cfg = 0, st_rst_both = 0, st_recover = 0;
  longint st_flag_clears = 0, st_slverr_reads = 0, st_slverr_writes = 0, st_unknown = 0;
  longint st_reads_ok [REGS];
  longint st_writes [REGS];
  longint st_wraps [11];
  longint st_presets = 0;
  longint st_superblocks = 0, st_beat_faults = 0;
  // corners reached, from gold's own signals
  longint cn_commit_move = 0, cn_flag_set_clear = 0, cn_lba_wait = 0, cn_no_slot = 0, cn_no_tag = 0;
  longint cn_no_dst = 0, cn_cpl_full = 0, cn_lane_full = 0, cn_stream_blocked = 0;
  localparam string CNT_NAME [11] = '{"MOVES_ISSUED", "UNITS_RETIRED", "UNITS_DROPPED", "ERR_BEAT",
    "ERR_CPL", "ERR_RSP", "ERR_RANGE", "SB_DONE_0", "SB_DONE_1", "SB_DONE_2", "SB_DONE_3"};
  logic [31:0] prev_cnt [11];

  // --------------------------------------------------------- episode knobs
  longint episode_end = 0;
  int move_mode;            // 0 always ready, 1 random, 2 bursts of stall
  int move_ready_pm;
  int move_stall_left = 0;
  int cpl_lo, cpl_hi, cpl_err_pm, cpl_same_pm, cpl_issue_pm;
  bit swap_every_cycle;
  int swap_ready_pm, rsp_lo, rsp_hi, rsp_err_pm, rsp_same_pm, applied_pm;
  int load_gap_pm, load_interleave, lane_mask, beat_err_pm, lba_pool;
  int axi_read_pm, axi_write_pm, rready_pm, bready_pm, split_pm;
  int hold_start_pm, hold_lo, hold_hi;
  int refill_pm;

  function automatic void new_episode();
    episode_end = edge_count + between(2000, 20000);
    move_mode = below(3);
    move_ready_pm = between(100, 950);
    case (below(4))
      0: begin cpl_lo = 1; cpl_hi = 8; end
      1: begin cpl_lo = 1; cpl_hi = 60; end
      2: begin cpl_lo = 20; cpl_hi = 900; end
      default: begin cpl_lo = 300; cpl_hi = 1000; end
    endcase
    cpl_err_pm = (below(3) == 0) ? 0 : between(1, 40);
    cpl_same_pm = (below(3) == 0) ? 0 : between(5, 60);
    cpl_issue_pm = (below(3) == 0) ? between(100, 900) : 1000;
    swap_ready_pm = (below(3) == 0) ? between(50, 600) : 1000;
    // the map cache takes a request every two cycles and answers within 12,
    // or (as the bench's no-free-slot case does) takes one every cycle and
    // parks its answers for longer, so that all eight slots fill
    swap_every_cycle = 1'b0;
    case (below(8))
      0, 1, 2: begin rsp_lo = 1; rsp_hi = 3; end
      3, 4: begin rsp_lo = 1; rsp_hi = 11; end
      5, 6: begin rsp_lo = 11; rsp_hi = 11; end
      default: begin rsp_lo = 12; rsp_hi = 40; swap_every_cycle = 1'b1; end
    endcase
    rsp_err_pm = (below(3) == 0) ? 0 : between(1, 15);
    rsp_same_pm = (below(3) == 0) ? 0 : between(5, 100);
    applied_pm = (below(2) == 0) ? 1000 : between(300, 990);
    load_gap_pm = (below(2) == 0) ? 0 : between(10, 700);
    load_interleave = below(3) != 0;
    lane_mask = (below(3) == 0) ? between(1, 15) : 15;
    beat_err_pm = (below(3) == 0) ? 0 : between(1, 6);
    lba_pool = (below(3) == 0) ? (1 << between(1, 7)) : 0;
    axi_read_pm = (below(4) == 0) ? between(50, 500) : 1000;
    axi_write_pm = between(20, 300);
    rready_pm = (below(3) == 0) ? between(200, 900) : 1000;
    bready_pm = (below(3) == 0) ? between(200, 900) : 1000;
    split_pm = between(0, 500);
    hold_start_pm = (below(3) == 0) ? 0 : between(1, 2);
    hold_lo = between(2, 100);
    hold_hi = hold_lo + between(0, 600);
    refill_pm = between(30, 600);
    if (verbose) $display("edge %0d: episode to %0d, move mode %0d, cpl %0d..%0d err %0d, rsp %0d..%0d err %0d, beat err %0d",
                          edge_count, episode_end, move_mode, cpl_lo, cpl_hi, cpl_err_pm, rsp_lo, rsp_hi, rsp_err_pm,
                          beat_err_pm);
  endfunction

  // ------------------------------------------------------------ load source
  int          lane_phase [4];     // 0 expects a header, 1 bitmap words, 2 LBA pairs
  int          lane_word [4];
  int          lane_density [4];   // live bit = AND of this many random words (0: none, 9: all)
  int          lane_wlo [4];
  int          lane_whi [4];
  bit          lane_any [4];
  int          lane_pairs [4][$];
  int          lane_cur = 0;
  longint      load_blocked = 0;
  longint      last_progress = 0;

  function automatic void reset_lanes();
    for (int k = 0; k < 4; k++) begin
      lane_phase[k] = 0;
      lane_pairs[k].delete();
    end
  endfunction

  function automatic logic [31:0] pick_lba();
    if (lba_pool != 0) return 32'h0100_0000 + below(lba_pool);
    return rnd();
  endfunction

  function automatic logic [63:0] bitmap_word(int k, int w);
    logic [63:0] word;
    if (w < lane_wlo[k] || w > lane_whi[k] || lane_density[k] == 0) return 64'd0;
    if (lane_density[k] >= 9) return '1;
    word = '1;
    for (int i = 0; i < lane_density[k]; i++) word = word & rnd64();
    return word;
  endfunction

  // the next beat of lane k's superblock as the specification sends it
  function automatic void next_beat(int k, output logic [1:0] kind, output logic [63:0] data,
                                    output logic last, output bit ends);
    ends = 1'b0;
    last = 1'b0;
    case (lane_phase[k])
      0: begin
        kind = 2'd0;
        case (below(4))
          0: data = {rnd(), 32'hFFFF_F000 | 32'(below(4096))};
          1: data = {rnd(), 32'(below(65536))};
          default: data = rnd64();
        endcase
        lane_phase[k] = 1;
        lane_word[k] = 0;
        lane_any[k] = 1'b0;
        lane_pairs[k].delete();
        // live units: none, a few, tens, hundreds, or (rarely) thousands,
        // at a density of 2^-d within a window of bitmap words
        case (below(10))
          0: lane_density[k] = 0;
          1: lane_density[k] = 9;
          default: lane_density[k] = between(1, 8);
        endcase
        begin
          int units;
          int words;
          case (below(10))
            0, 1: units = between(1, 8);
            2, 3, 4: units = between(8, 64);
            5, 6, 7, 8: units = between(64, 512);
            default: units = between(512, 2048);
          endcase
          words = (lane_density[k] == 9) ? (units + 63) / 64 : (units << lane_density[k]) / 64;
          if (words < 1) words = 1;
          if (words > 256) words = 256;
          lane_wlo[k] = below(257 - words);
          lane_whi[k] = lane_wlo[k] + words - 1;
        end
        st_superblocks++;
      end
      1: begin
        kind = 2'd1;
        data = bitmap_word(k, lane_word[k]);
        for (int i = 0; i < 32; i++) begin
          if (data[2*i] || data[2*i+1]) begin
            lane_pairs[k].push_back(32 * lane_word[k] + i);
            lane_any[k] = 1'b1;
          end
        end
        if (lane_word[k] == 255) begin
          if (!lane_any[k]) begin
            last = 1'b1;
            ends = 1'b1;
            lane_phase[k] = 0;
          end else begin
            lane_phase[k] = 2;
          end
        end
        lane_word[k]++;
      end
      default: begin
        kind = 2'd2;
        void'(lane_pairs[k].pop_front());
        data = {pick_lba(), pick_lba()};
        if (lane_pairs[k].size() == 0) begin
          last = 1'b1;
          ends = 1'b1;
          lane_phase[k] = 0;
        end
      end
    endcase
  endfunction

  function automatic void make_beat();
    int k;
    logic [1:0] kind;
    logic [63:0] data;
    logic last;
    bit ends;
    int tries;
    // lane choice
    if (load_interleave || lane_phase[lane_cur] == 0) begin
      tries = 0;
      do begin
        k = below(4);
        tries++;
      end while (!lane_mask[k] && tries < 16);
      lane_cur = k;
    end
    k = lane_cur;
    if (beat_err_pm != 0 && pm(beat_err_pm)) begin
      st_beat_faults++;
      case (below(6))
        0: begin  // a beat of kind 3, dropped
          kind = 2'd3;
          data = rnd64();
          last = rnd() & 1;
        end
        1: begin  // a beat of the wrong kind for the lane's phase, dropped
          kind = (lane_phase[k] == 1) ? 2'd2 : (lane_phase[k] == 2) ? 2'd1 : 2'(between(1, 2));
          data = rnd64();
          last = rnd() & 1;
        end
        2: begin  // an early end on the next beat
          next_beat(k, kind, data, last, ends);
          last = 1'b1;
          lane_phase[k] = 0;
        end
        3: begin  // a missing end: a header while the superblock is open
          lane_phase[k] = 0;
          next_beat(k, kind, data, last, ends);
          if (pm(300)) begin
            last = 1'b1;
            lane_phase[k] = 0;
          end
        end
        default: begin  // no load_tlast on the last beat
          next_beat(k, kind, data, last, ends);
          last = 1'b0;
        end
      endcase
    end else begin
      next_beat(k, kind, data, last, ends);
    end
    load_tdest = 2'(k);
    load_tuser = kind;
    load_tdata = data;
    load_tlast = last;
  endfunction

  // -------------------------------------------------- flash back end (moves)
  bit  in_flight [512];
  int  due_bucket [1024][$];
  int  cpl_due [$];
  int  completed_recent [$];

  function automatic void drop_back_end();
    for (int t = 0; t < 512; t++) in_flight[t] = 1'b0;
    for (int b = 0; b < 1024; b++) due_bucket[b].delete();
    cpl_due.delete();
    cpl_valid = 1'b0;
  endfunction

  function automatic int unsigned free_tag();
    int t;
    for (int i = 0; i < 16; i++) begin
      t = below(512);
      if (!in_flight[t]) return t;
    end
    return 512;
  endfunction

  // ------------------------------------------------------ map cache (swaps)
  int     rsp_slot [$];
  longint rsp_due [$];
  bit     rsp_applied [$];
  bit     req_taken_last = 1'b0;

  function automatic void drop_map_cache();
    rsp_slot.delete();
    rsp_due.delete();
    rsp_applied.delete();
    swap_rsp_valid = 1'b0;
  endfunction

  // ------------------------------------------------------- AXI4-Lite master
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } write_t;

  write_t      write_queue [$];
  bit          wr_active = 1'b0;
  bit          aw_done = 1'b0;
  bit          w_done = 1'b0;
  int          aw_wait = 0;
  int          w_wait = 0;
  int          b_wait = 0;
  write_t      wr_cur;
  bit          rd_active = 1'b0;
  bit          ar_done = 1'b0;
  int          ar_wait = 0;
  int          r_wait = 0;
  logic [11:0] rd_addr;
  bit          hold_shadow = 1'b0;
  longint      hold_until = 0;

  function automatic logic [11:0] reg_addr(int r);
    return 12'(4 * r) | 12'(below(4));
  endfunction

  function automatic int reg_of(logic [11:0] addr);
    return (addr[11:2] < REGS) ? int'(addr[11:2]) : -1;
  endfunction

  function automatic void queue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    write_t w;
    w.addr = addr;
    w.data = data;
    w.strb = strb;
    write_queue.push_back(w);
  endfunction

  function automatic logic [3:0] pick_strb();
    return pm(850) ? 4'hF : 4'(rnd());
  endfunction

  function automatic void queue_refill();
    logic [31:0] base;
    logic [31:0] count;
    case (below(4))
      0: base = 32'hFFFF_FFFF - below(64);
      1: base = 32'(below(1 << 20));
      default: base = rnd();
    endcase
    case (below(8))
      0: count = between(1, 4);
      1, 2: count = between(1, 40);
      3, 4: count = between(40, 600);
      5: count = between(600, 5000);
      6: count = pm(500) ? 32'hFFFF_FFFF : rnd();
      default: count = between(10, 200);
    endcase
    queue_write(reg_addr(1), base, pick_strb());
    queue_write(reg_addr(2), count, pick_strb());
    queue_write(reg_addr(3), pm(950) ? 32'd1 : rnd(), pm(950) ? 4'hF : pick_strb());
  endfunction

  function automatic void queue_random_write();
    int r;
    case (below(10))
      0: r = 1;
      1: r = 2;
      2: r = 3;
      3, 4: r = 15;
      5: r = 7;
      6: r = -1;
      default: r = below(REGS);
    endcase
    if (r < 0) begin
      queue_write(12'h050 + 12'(below(4096 - 80)), rnd(), pick_strb());
    end else if (r == 15) begin
      queue_write(reg_addr(15), pm(800) ? 32'(between(1, 15)) : rnd(), pick_strb());
    end else if (r == 7) begin
      // CONTROL with random data and strobes, outside the hold controller
      queue_write(reg_addr(7), rnd(), 4'(rnd()));
    end else if (r == 3) begin
      queue_write(reg_addr(3), pm(700) ? 32'd1 : rnd(), pick_strb());
    end else begin
      queue_write(reg_addr(r), rnd(), pick_strb());
    end
  endfunction

  // ------------------------------------------------------------------ resets
  longint next_rst_clk = 0;
  longint rst_clk_release = 0;
  longint next_rst_cfg = 0;
  longint rst_cfg_release = 0;

  function automatic longint reset_length();
    case (below(6))
      0: return 1;
      1: return 2;
      2: return between(3, 6);
      3: return between(7, 40);
      4: return between(40, 300);
      default: return between(1, 20);
    endcase
  endfunction

  function automatic void assert_clk_reset();
    rst_n = 1'b0;
    rst_clk_release = edge_count + reset_length();
    st_rst_clk++;
    // the back end and the map cache drop their work; the load source
    // mostly starts over, or keeps its beat offered through the reset
    drop_back_end();
    drop_map_cache();
    if (pm(700)) begin
      reset_lanes();
      load_tvalid = 1'b0;
    end
  endfunction

  function automatic void assert_cfg_reset();
    rst_cfg_n = 1'b0;
    rst_cfg_release = edge_count + reset_length();
    st_rst_cfg++;
  endfunction

  // ---------------------------------------------------- counter presets
`ifndef LOCKSTEP_NO_WRAP
  longint next_preset = 0;
  logic [31:0] preset_value [11];

  // a value near 2^32 - 1 with the low bits of the counter now, so that the
  // error flags, which watch those bits, see no event
  function automatic logic [31:0] near_top(logic [31:0] now, int span, int low_bits);
    logic [31:0] value;
    logic [31:0] mask;
    mask = (32'd1 << low_bits) - 32'd1;
    value = 32'hFFFF_FFFF - 32'(below(span + 1));
    return (value & ~mask) | (now & mask);
  endfunction

  // deposits the same values into the counters of both copies
  logic [3:0][31:0] preset_sb;

  task automatic preset_counters();
    preset_value[0] = near_top(gold.u_event_counters.moves_issued, 40, 0);
    preset_value[1] = near_top(gold.u_event_counters.units_retired, 40, 0);
    preset_value[2] = near_top(gold.u_event_counters.units_dropped, 6, 0);
    preset_value[3] = near_top(gold.u_event_counters.err_beat, 6, 2);
    preset_value[4] = near_top(gold.u_event_counters.err_cpl, 6, 1);
    preset_value[5] = near_top(gold.u_event_counters.err_rsp, 6, 1);
    preset_value[6] = near_top(gold.u_event_counters.err_range, 2, 1);
    for (int k = 0; k < 4; k++) begin
      preset_value[7 + k] = near_top(gold.u_event_counters.sb_done_count[k], 2, 0);
      preset_sb[k] = preset_value[7 + k];
    end
    force dut.u_event_counters.moves_issued = preset_value[0];
    force gold.u_event_counters.moves_issued = preset_value[0];
    force dut.u_event_counters.units_retired = preset_value[1];
    force gold.u_event_counters.units_retired = preset_value[1];
    force dut.u_event_counters.units_dropped = preset_value[2];
    force gold.u_event_counters.units_dropped = preset_value[2];
    force dut.u_event_counters.err_beat = preset_value[3];
    force gold.u_event_counters.err_beat = preset_value[3];
    force dut.u_event_counters.err_cpl = preset_value[4];
    force gold.u_event_counters.err_cpl = preset_value[4];
    force dut.u_event_counters.err_rsp = preset_value[5];
    force gold.u_event_counters.err_rsp = preset_value[5];
    force dut.u_event_counters.err_range = preset_value[6];
    force gold.u_event_counters.err_range = preset_value[6];
    force dut.u_event_counters.sb_done_count = preset_sb;
    force gold.u_event_counters.sb_done_count = preset_sb;
    #(0.01);
    release dut.u_event_counters.moves_issued;
    release gold.u_event_counters.moves_issued;
    release dut.u_event_counters.units_retired;
    release gold.u_event_counters.units_retired;
    release dut.u_event_counters.units_dropped;
    release gold.u_event_counters.units_dropped;
    release dut.u_event_counters.err_beat;
    release gold.u_event_counters.err_beat;
    release dut.u_event_counters.err_cpl;
    release gold.u_event_counters.err_cpl;
    release dut.u_event_counters.err_rsp;
    release gold.u_event_counters.err_rsp;
    release dut.u_event_counters.err_range;
    release gold.u_event_counters.err_range;
    release dut.u_event_counters.sb_done_count;
    release gold.u_event_counters.sb_done_count;
    st_presets++;
    if (verbose) $display("edge %0d: counters preset near 2^32", edge_count);
  endtask

  bit preset_now = 1'b0;
  always @(negedge clk) begin
    if (preset_now) begin
      preset_now = 1'b0;
      preset_counters();
    end
  end
`endif

  // gold's counters: wraps seen, for the run's report
  function automatic void watch_counters();
    logic [31:0] now [11];
    now[0] = gold.u_event_counters.moves_issued;
    now[1] = gold.u_event_counters.units_retired;
    now[2] = gold.u_event_counters.units_dropped;
    now[3] = gold.u_event_counters.err_beat;
    now[4] = gold.u_event_counters.err_cpl;
    now[5] = gold.u_event_counters.err_rsp;
    now[6] = gold.u_event_counters.err_range;
    for (int k = 0; k < 4; k++) now[7 + k] = gold.u_event_counters.sb_done_count[k];
    for (int c = 0; c < 11; c++) begin
      if (!$isunknown(prev_cnt[c]) && !$isunknown(now[c]) && prev_cnt[c] >= 32'hFFFF_FF00 && now[c] < 32'h0000_0100
          && gold.rst_clk_n === 1'b1) st_wraps[c]++;
      prev_cnt[c] = now[c];
    end
  endfunction

  // ------------------------------------------------------------ each cycle
  // samples of gold's outputs before the edge, which the models act on
  logic        s_load_tready, s_move_valid, s_cpl_ready, s_swap_req_valid, s_swap_rsp_ready;
  logic [8:0]  s_move_tag;
  logic [2:0]  s_swap_req_slot;
  logic        s_awready, s_wready, s_bvalid, s_arready, s_rvalid;
  logic [1:0]  s_bresp, s_rresp;
  logic [31:0] s_rdata;

  function automatic void sample();
    compare_ports();
`ifndef LOCKSTEP_NO_VIEW
    if ((edge_count + 1) % 2 == 1) compare_view();
`endif
    s_load_tready = g_load_tready;
    s_move_valid = g_move_valid;
    s_move_tag = g_move_tag;
    s_cpl_ready = g_cpl_ready;
    s_swap_req_valid = g_swap_req_valid;
    s_swap_req_slot = g_swap_req_slot;
    s_swap_rsp_ready = g_swap_rsp_ready;
    s_awready = g_axil_awready;
    s_wready = g_axil_wready;
    s_bvalid = g_axil_bvalid;
    s_bresp = g_axil_bresp;
    s_arready = g_axil_arready;
    s_rvalid = g_axil_rvalid;
    s_rresp = g_axil_rresp;
    s_rdata = g_axil_rdata;
    // events that gold's counters count at this edge
    if (gold.rst_clk_n === 1'b1) begin
      if (gold.u_event_counters.unit_retired === 1'b1) st_ev_retired++;
      if (gold.u_event_counters.unit_dropped === 1'b1) st_ev_dropped++;
      if (gold.u_event_counters.beat_errors !== 2'd0 && !$isunknown(gold.u_event_counters.beat_errors))
        st_ev_beat += gold.u_event_counters.beat_errors;
      if (gold.u_event_counters.cpl_error === 1'b1) st_ev_cpl++;
      if (gold.u_event_counters.response_error === 1'b1) st_ev_rsp++;
      if (gold.u_event_counters.range_used_up === 1'b1) st_ev_range++;
      for (int k = 0; k < 4; k++) if (gold.u_event_counters.sb_done[k] === 1'b1) st_ev_sb++;
      if (gold.u_packer.commit_apply === 1'b1) st_commits++;
      if (gold.u_packer.hold === 1'b1 && gold.desc_valid === 1'b1 && gold.desc_end === 1'b0) st_held_waiting++;
      if (gold.u_packer.commit_apply === 1'b1 && gold.u_packer.move_packed === 1'b1) cn_commit_move++;
      if ((gold.u_event_counters.flag_clear & gold.u_event_counters.flag_set) !== 4'd0
          && !$isunknown(gold.u_event_counters.flag_clear & gold.u_event_counters.flag_set)) cn_flag_set_clear++;
      if (gold.u_swap_engine.fifo_count !== 2'd0) begin
        if (gold.u_swap_engine.hazard === 1'b1) cn_lba_wait++;
        else if (gold.u_swap_engine.free_now === 8'd0) cn_no_slot++;
      end
      if (gold.desc_valid === 1'b1 && gold.desc_end === 1'b0 && gold.u_packer.hold === 1'b0) begin
        if (gold.tag_valid === 1'b0) cn_no_tag++;
        else if (gold.dst_left === 32'd0) cn_no_dst++;
      end
      if (cpl_valid && gold.port_enable === 1'b1 && g_cpl_ready === 1'b0) cn_cpl_full++;
      if (gold.u_load_router.head_valid === 1'b1 && gold.u_load_router.head_beat.kind === 2'd0
          && gold.entry_free[gold.u_load_router.head_beat.lane] === 1'b0) cn_lane_full++;
      if (load_tvalid && gold.port_enable === 1'b1 && g_load_tready === 1'b0) cn_stream_blocked++;
    end
  endfunction

  function automatic void step();
    bit cfg_edge;
    bit progress;
    longint now;
    now = edge_count;
    cfg_edge = (now % 2) == 1;
    progress = 1'b0;

    watch_counters();

    // --- transfers at the edge just passed
    if (load_tvalid && s_load_tready === 1'b1) begin
      st_beats++;
      progress = 1'b1;
      load_tvalid = 1'b0;
    end
    if (cpl_valid && s_cpl_ready === 1'b1) begin
      progress = 1'b1;
      if (in_flight[cpl_tag]) begin
        in_flight[cpl_tag] = 1'b0;
        st_cpl_good++;
        completed_recent.push_back(cpl_tag);
        if (completed_recent.size() > 32) void'(completed_recent.pop_front());
      end else begin
        st_cpl_bad++;
      end
      cpl_valid = 1'b0;
    end
    if (s_move_valid === 1'b1 && move_ready) begin
      int d;
      st_moves++;
      progress = 1'b1;
      in_flight[s_move_tag] = 1'b1;
      d = between(cpl_lo, cpl_hi);
      due_bucket[(now + d) % 1024].push_back(s_move_tag);
    end
    req_taken_last = 1'b0;
    if (swap_rsp_valid && s_swap_rsp_ready === 1'b1) begin
      st_rsp++;
      progress = 1'b1;
      swap_rsp_valid = 1'b0;
    end
    if (s_swap_req_valid === 1'b1 && swap_req_ready) begin
      st_swap_req++;
      progress = 1'b1;
      req_taken_last = 1'b1;
      rsp_slot.push_back(s_swap_req_slot);
      rsp_due.push_back(now + between(rsp_lo, rsp_hi));
      rsp_applied.push_back(pm(applied_pm));
    end
    if (cfg_edge) begin
      if (axil_awvalid && s_awready === 1'b1) begin
        axil_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (axil_wvalid && s_wready === 1'b1) begin
        axil_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (s_bvalid === 1'b1 && axil_bready) begin
        int r;
        r = reg_of(wr_cur.addr);
        if (wr_active && aw_done && w_done) begin
          if (s_bresp == 2'b10) st_slverr_writes++;
          else if (r >= 0) begin
            st_writes[r]++;
            if (r == 7 && wr_cur.strb[0]) begin
              if (wr_cur.data[0] && !hold_shadow) begin
                st_hold_sets++;
                hold_until = now + between(hold_lo, hold_hi);
              end
              if (!wr_cur.data[0] && hold_shadow) st_hold_clears++;
              hold_shadow = wr_cur.data[0];
            end
            if (r == 15 && wr_cur.strb[0] && wr_cur.data[3:0] != 4'd0) st_flag_clears++;
          end
          if (r < 0) st_unknown++;
          wr_active = 1'b0;
        end
      end
      if (axil_arvalid && s_arready === 1'b1) begin
        axil_arvalid = 1'b0;
        ar_done = 1'b1;
      end
      if (s_rvalid === 1'b1 && axil_rready) begin
        int r;
        r = reg_of(rd_addr);
        if (rd_active && ar_done) begin
          if (s_rresp == 2'b10) st_slverr_reads++;
          else if (r >= 0) begin
            st_reads_ok[r]++;
            if (r == 4 && s_rdata[4]) st_holding_read++;
          end
          if (r < 0) st_unknown++;
          rd_active = 1'b0;
        end
      end
    end

    if (progress) last_progress = now;
    if (load_tvalid && s_load_tready !== 1'b1) load_blocked++;
    else load_blocked = 0;

    // --- episodes, resets, presets
    if (now >= episode_end) new_episode();

    if (!rst_n && now >= rst_clk_release) begin
      rst_n = 1'b1;
      next_rst_clk = now + between(2000, 60000);
    end else if (rst_n && now >= next_rst_clk) begin
      assert_clk_reset();
      if (rst_cfg_n && pm(150)) begin
        assert_cfg_reset();
        st_rst_both++;
      end
    end else if (rst_n && gold.rst_clk_n === 1'b1 && !hold_shadow && now - last_progress > 20000) begin
      // no transfer on any port for 20,000 cycles: start over
      st_recover++;
      assert_clk_reset();
    end
    if (!rst_cfg_n && now >= rst_cfg_release) begin
      rst_cfg_n = 1'b1;
      next_rst_cfg = now + between(3000, 80000);
    end else if (rst_cfg_n && now >= next_rst_cfg) begin
      assert_cfg_reset();
    end
    if (gold.u_regfile.rst_n !== 1'b1) hold_shadow = 1'b0;

`ifndef LOCKSTEP_NO_WRAP
    if (now >= next_preset && gold.rst_clk_n === 1'b1) begin
      preset_now = 1'b1;
      next_preset = now + between(5000, 40000);
    end
`endif

    // --- load source
    if (!load_tvalid && !pm(load_gap_pm)) begin
      make_beat();
      load_tvalid = 1'b1;
    end

    // --- flash back end
    case (move_mode)
      0: move_ready = 1'b1;
      1: move_ready = pm(move_ready_pm);
      default: begin
        if (move_stall_left > 0) begin
          move_stall_left--;
          move_ready = 1'b0;
        end else begin
          move_ready = 1'b1;
          if (pm(5)) move_stall_left = between(1, 2000);
        end
      end
    endcase
    begin
      int b;
      b = int'(now % 1024);
      for (int i = 0; i < due_bucket[b].size(); i++) begin
        if (in_flight[due_bucket[b][i]]) cpl_due.push_back(due_bucket[b][i]);
      end
      due_bucket[b].delete();
    end
    if (!cpl_valid) begin
      if (cpl_same_pm != 0 && g_move_valid === 1'b1 && g_cpl_ready === 1'b1 && pm(cpl_same_pm)) begin
        // the completion of a move at the edge of the move's own transfer
        move_ready = 1'b1;
        cpl_valid = 1'b1;
        cpl_tag = g_move_tag;
        st_cpl_same_edge++;
      end else if (cpl_err_pm != 0 && pm(cpl_err_pm)) begin
        int unsigned t;
        if (completed_recent.size() > 0 && pm(500)) begin
          t = completed_recent[below(completed_recent.size())];
          if (in_flight[t]) t = 512;
        end else begin
          t = free_tag();
        end
        if (t < 512) begin
          cpl_valid = 1'b1;
          cpl_tag = 9'(t);
        end
      end else if (cpl_due.size() > 0 && pm(cpl_issue_pm)) begin
        int i;
        i = below(cpl_due.size());
        cpl_valid = 1'b1;
        cpl_tag = 9'(cpl_due[i]);
        cpl_due.delete(i);
      end
    end

    // --- map cache
    swap_req_ready = (swap_every_cycle || !req_taken_last) && pm(swap_ready_pm);
    if (!swap_rsp_valid) begin
      int best;
      best = -1;
      for (int i = 0; i < rsp_due.size(); i++) begin
        if (rsp_due[i] <= now && (best < 0 || rsp_due[i] < rsp_due[best])) best = i;
      end
      if (rsp_same_pm != 0 && swap_req_ready && g_swap_req_valid === 1'b1 && g_swap_rsp_ready === 1'b1
          && pm(rsp_same_pm)) begin
        // a response at the edge of its own request's transfer
        swap_rsp_valid = 1'b1;
        swap_rsp_slot = g_swap_req_slot;
        swap_rsp_applied = rnd() & 1;
        st_rsp_same_edge++;
      end else if (rsp_err_pm != 0 && pm(rsp_err_pm)) begin
        // a slot with no request out
        int s;
        bit used;
        s = below(8);
        used = 1'b0;
        foreach (rsp_slot[i]) if (rsp_slot[i] == s) used = 1'b1;
        if (!used && !(g_swap_req_valid === 1'b1 && g_swap_req_slot == 3'(s))) begin
          swap_rsp_valid = 1'b1;
          swap_rsp_slot = 3'(s);
          swap_rsp_applied = rnd() & 1;
          st_rsp_bad++;
        end
      end else if (best >= 0) begin
        swap_rsp_valid = 1'b1;
        swap_rsp_slot = 3'(rsp_slot[best]);
        swap_rsp_applied = rsp_applied[best];
        rsp_slot.delete(best);
        rsp_due.delete(best);
        rsp_applied.delete(best);
      end
    end

    // --- AXI4-Lite master, on the clk_cfg side: inputs change after a clk_cfg edge
    if (cfg_edge) begin
      // hold controller and range refills
      if (!hold_shadow && hold_start_pm != 0 && pm(hold_start_pm) && write_queue.size() < 4) begin
        queue_write(reg_addr(7), 32'd1 | (rnd() & 32'hFFFF_FFFE), 4'(rnd()) | 4'd1);
      end
      if (hold_shadow && now >= hold_until && write_queue.size() < 4) begin
        queue_write(reg_addr(7), rnd() & 32'hFFFF_FFFE, 4'(rnd()) | 4'd1);
        hold_until = now + 4 * hold_hi + 1000;
      end
      if (write_queue.size() == 0) begin
        if (gold.u_packer.dst_left === 32'd0 && pm(refill_pm)) queue_refill();
        else if (pm(axi_write_pm / 4)) queue_refill();
        else if (pm(axi_write_pm)) queue_random_write();
      end
      // write channel
      if (wr_active && aw_done && w_done) begin
        b_wait++;
        if (b_wait > 64) wr_active = 1'b0;  // the response was lost to a clk_cfg reset
      end
      if (!wr_active && write_queue.size() > 0) begin
        wr_cur = write_queue.pop_front();
        wr_active = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        b_wait = 0;
        aw_wait = pm(split_pm) ? between(0, 3) : 0;
        w_wait = pm(split_pm) ? between(0, 3) : 0;
      end
      if (wr_active && !aw_done && !axil_awvalid) begin
        if (aw_wait == 0) begin
          axil_awvalid = 1'b1;
          axil_awaddr = wr_cur.addr;
        end else aw_wait--;
      end
      if (wr_active && !w_done && !axil_wvalid) begin
        if (w_wait == 0) begin
          axil_wvalid = 1'b1;
          axil_wdata = wr_cur.data;
          axil_wstrb = wr_cur.strb;
        end else w_wait--;
      end
      axil_bready = pm(bready_pm);
      // read channel
      if (rd_active && ar_done) begin
        r_wait++;
        if (r_wait > 64) rd_active = 1'b0;
      end
      if (!rd_active && pm(axi_read_pm)) begin
        int r;
        r = pm(30) ? -1 : below(REGS);
        rd_addr = (r < 0) ? 12'h050 + 12'(below(4096 - 80)) : reg_addr(r);
        rd_active = 1'b1;
        ar_done = 1'b0;
        r_wait = 0;
        ar_wait = pm(split_pm / 2) ? between(1, 3) : 0;
      end
      if (rd_active && !ar_done && !axil_arvalid) begin
        if (ar_wait == 0) begin
          axil_arvalid = 1'b1;
          axil_araddr = rd_addr;
        end else ar_wait--;
      end
      axil_rready = pm(rready_pm);
      scan_in = 10'(rnd());
    end
  endfunction

  // ----------------------------------------------------------------- report
  function automatic string pad(string text);
    string out;
    out = text;
    while (out.len() < 13) out = {out, " "};
    return out;
  endfunction

  task automatic finish_run();
    string thin;
    if (finished) return;
    finished = 1'b1;
    thin = "";
    $display("cycles %0d compared (clk), %0d clk_cfg edges with the register view compared", compared_cycles,
             view_checks);
    $display("load: %0d beats, %0d superblocks started, %0d beat faults sent; ERR_BEAT events %0d",
             st_beats, st_superblocks, st_beat_faults, st_ev_beat);
    $display("moves %0d, completions %0d in flight and %0d not (%0d at the move's own edge); ERR_CPL events %0d",
             st_moves, st_cpl_good, st_cpl_bad, st_cpl_same_edge, st_ev_cpl);
    $display("swap requests %0d, responses %0d (%0d on a free slot sent, %0d at the request's own edge): retired %0d, dropped %0d, ERR_RSP %0d",
             st_swap_req, st_rsp, st_rsp_bad, st_rsp_same_edge, st_ev_retired, st_ev_dropped, st_ev_rsp);
    $display("commits applied %0d, ERR_RANGE events %0d, superblocks done %0d",
             st_commits, st_ev_range, st_ev_sb);
    $display("HOLD set %0d, cleared %0d, cycles held with a unit waiting %0d, HOLDING read as 1 %0d",
             st_hold_sets, st_hold_clears, st_held_waiting, st_holding_read);
    $display("rst_n alone %0d, rst_cfg_n alone %0d, both %0d, restarts after 20,000 quiet cycles %0d",
             st_rst_clk - st_rst_both, st_rst_cfg - st_rst_both, st_rst_both, st_recover);
    $display("cycles: commit and move at one edge %0d, flag set at its clearing edge %0d, same-LBA wait %0d, no free slot %0d",
             cn_commit_move, cn_flag_set_clear, cn_lba_wait, cn_no_slot);
    $display("cycles: unit waits for a tag %0d, for a destination %0d; completion queue full %0d; header for a full lane %0d; stream blocked %0d",
             cn_no_tag, cn_no_dst, cn_cpl_full, cn_lane_full, cn_stream_blocked);
    $display("flag clears %0d, SLVERR reads %0d, SLVERR writes %0d, unknown addresses %0d",
             st_flag_clears, st_slverr_reads, st_slverr_writes, st_unknown);
    for (int r = 0; r < REGS; r++) begin
      $display("  %s 0x%03h: %0d reads OKAY, %0d writes OKAY", pad(REG_NAME[r]), 4 * r, st_reads_ok[r], st_writes[r]);
      if (st_reads_ok[r] < 5) thin = {thin, " read of ", REG_NAME[r], ";"};
    end
    foreach (st_writes[r]) if ((r == 1 || r == 2 || r == 3 || r == 7 || r == 15) && st_writes[r] < 5)
      thin = {thin, " write of ", REG_NAME[r], ";"};
`ifndef LOCKSTEP_NO_WRAP
    $display("counter presets near 2^32: %0d", st_presets);
    for (int c = 0; c < 11; c++) begin
      $display("  %s wrapped %0d times", pad(CNT_NAME[c]), st_wraps[c]);
      if (st_wraps[c] < 1) thin = {thin, " wrap of ", CNT_NAME[c], ";"};
    end
`endif
    if (st_moves < 1000) thin = {thin, " moves;"};
    if (st_ev_cpl < 10) thin = {thin, " ERR_CPL;"};
    if (st_cpl_same_edge < 1) thin = {thin, " completion at its move's edge;"};
    if (st_rsp_same_edge < 1) thin = {thin, " response at its request's edge;"};
    if (st_ev_rsp < 10) thin = {thin, " ERR_RSP;"};
    if (st_ev_beat < 10) thin = {thin, " ERR_BEAT;"};
    if (st_ev_range < 5) thin = {thin, " ERR_RANGE;"};
    if (st_ev_dropped < 10) thin = {thin, " dropped swaps;"};
    if (st_ev_sb < 10) thin = {thin, " superblocks done;"};
    if (st_commits < 10) thin = {thin, " commits;"};
    if (st_hold_sets < 3 || st_held_waiting < 50) thin = {thin, " HOLD;"};
    if (st_rst_clk - st_rst_both < 1 || st_rst_cfg - st_rst_both < 1) thin = {thin, " resets;"};
    if (st_flag_clears < 3) thin = {thin, " flag clears;"};
    if (cn_commit_move < 1) thin = {thin, " commit and move at one edge;"};
    if (cn_flag_set_clear < 1) thin = {thin, " flag set at its clearing edge;"};
    if (cn_lba_wait < 1) thin = {thin, " same-LBA wait;"};
    if (cn_no_slot < 1) thin = {thin, " no free slot;"};
    if (cn_no_tag < 1) thin = {thin, " wait for a tag;"};
    if (cn_no_dst < 1) thin = {thin, " wait for a destination;"};
    if (cn_cpl_full < 1) thin = {thin, " completion queue full;"};
    if (cn_lane_full < 1) thin = {thin, " header for a full lane;"};
    if (thin != "") begin
      $display("LOCKSTEP RUN FAIL seed=%0d: traffic too thin after %0d cycles:%s", seed, compared_cycles, thin);
    end else begin
      $display("LOCKSTEP RUN PASS seed=%0d: %0d clk cycles, no mismatch", seed, compared_cycles);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------ clocks
  // Inputs change at the falling edge of clk and outputs are compared and
  // sampled just before the rising edge, both from this process, as in the bench.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rs = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 16; i++) void'(rnd());
    for (int r = 0; r < REGS; r++) begin
      st_reads_ok[r] = 0;
      st_writes[r] = 0;
    end
    for (int c = 0; c < 11; c++) begin
      st_wraps[c] = 0;
      prev_cnt[c] = 'x;
    end
    reset_lanes();
    new_episode();
    // both domains in reset for the first 12 cycles, then at random times
    rst_clk_release = 12;
    rst_cfg_release = 12;
`ifndef LOCKSTEP_NO_WRAP
    next_preset = between(3000, 20000);
`endif
    $display("lockstep: seed %0d, %0d clk cycles at %.2f ns, clk_cfg at %.2f ns", seed, cycles, period_ns,
             2.0 * period_ns);
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD_NS);
      sample();
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      edge_count++;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (edge_count >= cycles) finish_run();
      step();
    end
  end

endmodule
