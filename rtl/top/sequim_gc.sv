module sequim_gc (
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        rst_cfg_n,

  input  logic        load_tvalid,
  output logic        load_tready,
  input  logic [63:0] load_tdata,
  input  logic [1:0]  load_tdest,
  input  logic [1:0]  load_tuser,
  input  logic        load_tlast,

  output logic        move_valid,
  input  logic        move_ready,
  output logic [8:0]  move_tag,
  output logic [31:0] move_src,
  output logic [31:0] move_dst,

  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [8:0]  cpl_tag,

  output logic        swap_req_valid,
  input  logic        swap_req_ready,
  output logic [2:0]  swap_req_slot,
  output logic [31:0] swap_req_lba,
  output logic [31:0] swap_req_src,
  output logic [31:0] swap_req_dst,
  input  logic        swap_rsp_valid,
  output logic        swap_rsp_ready,
  input  logic [2:0]  swap_rsp_slot,
  input  logic        swap_rsp_applied,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic [2:0][31:0] unused_stage_rdata;
  logic [1:0]       unused_scan_in;

  logic rst_clk_n;
  logic rst_cfg_sync_n;
  logic [3:0] lane_rst_n;
  logic [2:0] ready_delay;
  logic port_enable;

  logic [3:0]       fill_valid;
  logic [3:0]       fill_ready;
  logic [3:0][1:0]  fill_kind;
  logic [63:0]      fill_data;
  logic [3:2]       near_valid;
  logic [3:2]       near_ready;
  logic [3:2][65:0] near_data;
  logic [3:0]       lane_fill_valid;
  logic [3:0]       lane_fill_ready;
  logic [3:0][65:0] lane_fill_data;

  logic [3:0]       lane_desc_valid;
  logic [3:0]       lane_desc_ready;
  logic [3:0]       lane_desc_end;
  logic [3:0][45:0] lane_desc_data;
  logic [3:0]       merge_valid;
  logic [3:0]       merge_ready;
  logic [3:0][46:0] merge_data;

  logic        alloc_valid;
  logic [1:0]  alloc_lane;
  logic [31:0] alloc_base;
  logic        alloc_skip;
  logic        skip_previous;
  logic [3:0]  entry_free;
  logic [1:0]  beat_errors;

  logic        desc_valid;
  logic [1:0]  desc_lane;
  logic        desc_end;
  logic [31:0] desc_lba;
  logic [13:0] desc_offset;
  logic        desc_take;
  logic [31:0] desc_base;
  logic [1:0]  desc_entry;
  logic        move_packed;
  logic        end_packed;

  logic        tag_valid;
  logic [8:0]  tag;
  logic        packer_move_valid;
  logic        packer_move_ready;
  logic [72:0] packer_move_data;
  logic        spine_move_valid;
  logic        spine_move_ready;
  logic [72:0] spine_move_data;
  logic [31:0] stage_write_lba;
  logic [31:0] stage_write_origin;
  logic [31:0] stage_write_dst;
  logic        range_used_up;

  logic        cpl_error;
  logic [8:0]  check_tag;
  logic        check_in_use;
  logic [2:0]  engine_held;
  logic        read_enable;
  logic [8:0]  read_tag;
  logic        read_pending;
  logic [31:0] sram_lba;
  logic [31:0] sram_origin;
  logic [31:0] sram_dst;
  logic [31:0] stage_lba;
  logic [17:0] stage_origin;
  logic [31:0] stage_dst;
  logic [3:0]  origin_owner;
  logic [31:0] origin_base;

  logic        answer_valid;
  logic [3:0]  answer_owner;
  logic        unit_retired;
  logic        unit_dropped;
  logic        response_error;
  logic [3:0]  sb_done;

  logic        commit_request;
  logic        commit_ack;
  logic [31:0] dst_base;
  logic [31:0] dst_count;
  logic [31:0] dst_next;
  logic [31:0] dst_left;

  logic [31:0]      moves_issued;
  logic [31:0]      units_retired;
  logic [31:0]      units_dropped;
  logic [31:0]      err_beat;
  logic [31:0]      err_cpl;
  logic [31:0]      err_rsp;
  logic [31:0]      err_range;
  logic [3:0][31:0] sb_done_count;

  // resets
  gc_reset_sync u_reset_sync_clk (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(rst_clk_n)
  );

  gc_reset_sync u_reset_sync_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .rst_out_n(rst_cfg_sync_n)
  );

  // each lane registers its spine reset flop once more, so the input
  // ports open only after ready_delay has run out
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{rst_clk_n}};
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ready_delay <= 3'd0;
    end else begin
      ready_delay <= {ready_delay[1:0], 1'b1};
    end
  end

  assign port_enable = ready_delay[2];

  // load router and fill relays
  gc_load_router u_load_router (
    .clk(clk),
    .rst_n(rst_clk_n),
    .port_enable(port_enable),
    .load_tvalid(load_tvalid),
    .load_tready(load_tready),
    .load_tdata(load_tdata),
    .load_tdest(load_tdest),
    .load_tuser(load_tuser),
    .load_tlast(load_tlast),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_kind(fill_kind),
    .fill_data(fill_data),
    .entry_free(entry_free),
    .alloc_valid(alloc_valid),
    .alloc_lane(alloc_lane),
    .alloc_base(alloc_base),
    .alloc_skip(alloc_skip),
    .skip_previous(skip_previous),
    .beat_errors(beat_errors)
  );

  gc_relay #(.WIDTH(66)) u_fill_relay0 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .in_valid(fill_valid[0]),
    .in_ready(fill_ready[0]),
    .in_data({fill_kind[0], fill_data}),
    .out_valid(lane_fill_valid[0]),
    .out_ready(lane_fill_ready[0]),
    .out_data(lane_fill_data[0])
  );

  gc_relay #(.WIDTH(66)) u_fill_relay1 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .in_valid(fill_valid[1]),
    .in_ready(fill_ready[1]),
    .in_data({fill_kind[1], fill_data}),
    .out_valid(lane_fill_valid[1]),
    .out_ready(lane_fill_ready[1]),
    .out_data(lane_fill_data[1])
  );

  gc_relay #(.WIDTH(66)) u_fill_relay2 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .in_valid(fill_valid[2]),
    .in_ready(fill_ready[2]),
    .in_data({fill_kind[2], fill_data}),
    .out_valid(near_valid[2]),
    .out_ready(near_ready[2]),
    .out_data(near_data[2])
  );

  gc_relay #(.WIDTH(66)) u_fill_relay3 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .in_valid(fill_valid[3]),
    .in_ready(fill_ready[3]),
    .in_data({fill_kind[3], fill_data}),
    .out_valid(near_valid[3]),
    .out_ready(near_ready[3]),
    .out_data(near_data[3])
  );

  // second stage for the south lanes, whose fill bus crosses the spine
  gc_relay #(.WIDTH(66)) u_fill_relay_south2 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .in_valid(near_valid[2]),
    .in_ready(near_ready[2]),
    .in_data(near_data[2]),
    .out_valid(lane_fill_valid[2]),
    .out_ready(lane_fill_ready[2]),
    .out_data(lane_fill_data[2])
  );

  gc_relay #(.WIDTH(66)) u_fill_relay_south3 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .in_valid(near_valid[3]),
    .in_ready(near_ready[3]),
    .in_data(near_data[3]),
    .out_valid(lane_fill_valid[3]),
    .out_ready(lane_fill_ready[3]),
    .out_data(lane_fill_data[3])
  );

  // lanes
  gc_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .fill_valid(lane_fill_valid[0]),
    .fill_ready(lane_fill_ready[0]),
    .fill_kind(lane_fill_data[0][65:64]),
    .fill_data(lane_fill_data[0][63:0]),
    .desc_valid(lane_desc_valid[0]),
    .desc_ready(lane_desc_ready[0]),
    .desc_end(lane_desc_end[0]),
    .desc_data(lane_desc_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  gc_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .fill_valid(lane_fill_valid[1]),
    .fill_ready(lane_fill_ready[1]),
    .fill_kind(lane_fill_data[1][65:64]),
    .fill_data(lane_fill_data[1][63:0]),
    .desc_valid(lane_desc_valid[1]),
    .desc_ready(lane_desc_ready[1]),
    .desc_end(lane_desc_end[1]),
    .desc_data(lane_desc_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  gc_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .fill_valid(lane_fill_valid[2]),
    .fill_ready(lane_fill_ready[2]),
    .fill_kind(lane_fill_data[2][65:64]),
    .fill_data(lane_fill_data[2][63:0]),
    .desc_valid(lane_desc_valid[2]),
    .desc_ready(lane_desc_ready[2]),
    .desc_end(lane_desc_end[2]),
    .desc_data(lane_desc_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  gc_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .fill_valid(lane_fill_valid[3]),
    .fill_ready(lane_fill_ready[3]),
    .fill_kind(lane_fill_data[3][65:64]),
    .fill_data(lane_fill_data[3][63:0]),
    .desc_valid(lane_desc_valid[3]),
    .desc_ready(lane_desc_ready[3]),
    .desc_end(lane_desc_end[3]),
    .desc_data(lane_desc_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  // the top's own chains are stitched after synthesis
  assign unused_scan_in = scan_in[1:0];
  assign scan_out[1:0] = 2'd0;

  // descriptor relays and merge
  for (genvar k = 0; k < 4; k++) begin : g_desc
    gc_relay #(.WIDTH(47)) u_desc_relay (
      .clk(clk),
      .rst_n(rst_clk_n),
      .in_valid(lane_desc_valid[k]),
      .in_ready(lane_desc_ready[k]),
      .in_data({lane_desc_end[k], lane_desc_data[k]}),
      .out_valid(merge_valid[k]),
      .out_ready(merge_ready[k]),
      .out_data(merge_data[k])
    );
  end

  gc_desc_merge u_desc_merge (
    .clk(clk),
    .rst_n(rst_clk_n),
    .lane_valid(merge_valid),
    .lane_ready(merge_ready),
    .lane_data(merge_data),
    .desc_valid(desc_valid),
    .desc_lane(desc_lane),
    .desc_end(desc_end),
    .desc_lba(desc_lba),
    .desc_offset(desc_offset),
    .desc_take(desc_take)
  );

  // superblock tracker and packer
  gc_sb_tracker u_sb_tracker (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_lane(alloc_lane),
    .alloc_base(alloc_base),
    .alloc_skip(alloc_skip),
    .skip_previous(skip_previous),
    .entry_free(entry_free),
    .desc_lane(desc_lane),
    .desc_base(desc_base),
    .desc_entry(desc_entry),
    .move_packed(move_packed),
    .end_packed(end_packed),
    .origin_owner(origin_owner),
    .origin_base(origin_base),
    .answer_valid(answer_valid),
    .answer_lane(answer_owner[3:2]),
    .answer_entry(answer_owner[1:0]),
    .sb_done(sb_done)
  );

  gc_packer u_packer (
    .clk(clk),
    .rst_n(rst_clk_n),
    .desc_valid(desc_valid),
    .desc_end(desc_end),
    .desc_lba(desc_lba),
    .desc_offset(desc_offset),
    .desc_take(desc_take),
    .desc_base(desc_base),
    .desc_owner({desc_lane, desc_entry}),
    .move_packed(move_packed),
    .end_packed(end_packed),
    .tag_valid(tag_valid),
    .tag(tag),
    .move_valid(packer_move_valid),
    .move_ready(packer_move_ready),
    .move_data(packer_move_data),
    .stage_lba(stage_write_lba),
    .stage_origin(stage_write_origin),
    .stage_dst(stage_write_dst),
    .commit_request(commit_request),
    .commit_ack(commit_ack),
    .dst_base(dst_base),
    .dst_count(dst_count),
    .dst_next(dst_next),
    .dst_left(dst_left),
    .range_used_up(range_used_up)
  );

  gc_tag_pool u_tag_pool (
    .clk(clk),
    .rst_n(rst_clk_n),
    .tag_valid(tag_valid),
    .tag(tag),
    .tag_take(move_packed),
    .release_valid(read_enable),
    .release_tag(read_tag),
    .check_tag(check_tag),
    .check_in_use(check_in_use)
  );

  // staging memories: port A writes at packing, port B reads for the swap
  gc_sram_2p_512x32 u_stage_lba (
    .clk(clk),
    .a_enable(move_packed),
    .a_write(1'b1),
    .a_addr(tag),
    .a_wdata(stage_write_lba),
    .a_rdata(unused_stage_rdata[0]),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_addr(read_tag),
    .b_wdata(32'd0),
    .b_rdata(sram_lba)
  );

  gc_sram_2p_512x32 u_stage_src (
    .clk(clk),
    .a_enable(move_packed),
    .a_write(1'b1),
    .a_addr(tag),
    .a_wdata(stage_write_origin),
    .a_rdata(unused_stage_rdata[1]),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_addr(read_tag),
    .b_wdata(32'd0),
    .b_rdata(sram_origin)
  );

  gc_sram_2p_512x32 u_stage_dst (
    .clk(clk),
    .a_enable(move_packed),
    .a_write(1'b1),
    .a_addr(tag),
    .a_wdata(stage_write_dst),
    .a_rdata(unused_stage_rdata[2]),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_addr(read_tag),
    .b_wdata(32'd0),
    .b_rdata(sram_dst)
  );

  // move path: spine relay, then the port register at the south end
  gc_relay #(.WIDTH(73)) u_move_relay (
    .clk(clk),
    .rst_n(rst_clk_n),
    .in_valid(packer_move_valid),
    .in_ready(packer_move_ready),
    .in_data(packer_move_data),
    .out_valid(spine_move_valid),
    .out_ready(spine_move_ready),
    .out_data(spine_move_data)
  );

  gc_relay #(.WIDTH(73)) u_move_port (
    .clk(clk),
    .rst_n(rst_clk_n),
    .in_valid(spine_move_valid),
    .in_ready(spine_move_ready),
    .in_data(spine_move_data),
    .out_valid(move_valid),
    .out_ready(move_ready),
    .out_data({move_tag, move_src, move_dst})
  );

  // completion path and compare-and-swap engine
  gc_cpl_path u_cpl_path (
    .clk(clk),
    .rst_n(rst_clk_n),
    .port_enable(port_enable),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .move_packed(move_packed),
    .packed_tag(tag),
    .move_transfer(move_valid && move_ready),
    .check_tag(check_tag),
    .check_in_use(check_in_use),
    .cpl_error(cpl_error),
    .engine_held(engine_held),
    .read_enable(read_enable),
    .read_tag(read_tag),
    .read_pending(read_pending)
  );

  gc_stage_capture u_stage_capture (
    .clk(clk),
    .scan_en(scan_en),
    .read_pending(read_pending),
    .sram_lba(sram_lba),
    .sram_origin(sram_origin),
    .sram_dst(sram_dst),
    .stage_lba(stage_lba),
    .stage_origin(stage_origin),
    .stage_dst(stage_dst)
  );

  gc_swap_engine u_swap_engine (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .stage_landing(read_pending),
    .stage_lba(stage_lba),
    .stage_origin(stage_origin),
    .stage_dst(stage_dst),
    .origin_owner(origin_owner),
    .origin_base(origin_base),
    .held(engine_held),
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
    .answer_valid(answer_valid),
    .answer_owner(answer_owner),
    .unit_retired(unit_retired),
    .unit_dropped(unit_dropped),
    .response_error(response_error)
  );

  // counters and registers
  gc_event_counters u_event_counters (
    .clk(clk),
    .rst_n(rst_clk_n),
    .move_issued(move_valid && move_ready),
    .unit_retired(unit_retired),
    .unit_dropped(unit_dropped),
    .beat_errors(beat_errors),
    .cpl_error(cpl_error),
    .response_error(response_error),
    .range_used_up(range_used_up),
    .sb_done(sb_done),
    .moves_issued(moves_issued),
    .units_retired(units_retired),
    .units_dropped(units_dropped),
    .err_beat(err_beat),
    .err_cpl(err_cpl),
    .err_rsp(err_rsp),
    .err_range(err_range),
    .sb_done_count(sb_done_count)
  );

  gc_regfile u_regfile (
    .clk_cfg(clk_cfg),
    .rst_n(rst_cfg_sync_n),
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
    .dst_base(dst_base),
    .dst_count(dst_count),
    .commit_request(commit_request),
    .commit_ack(commit_ack),
    .clk_in_reset(!rst_clk_n),
    .dst_next(dst_next),
    .dst_left(dst_left),
    .moves_issued(moves_issued),
    .units_retired(units_retired),
    .units_dropped(units_dropped),
    .err_beat(err_beat),
    .err_cpl(err_cpl),
    .err_rsp(err_rsp),
    .err_range(err_range),
    .sb_done_count(sb_done_count)
  );

endmodule
