module gc_swap_engine
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic        stage_landing,
  input  logic [31:0] stage_lba,
  input  logic [17:0] stage_origin,
  input  logic [31:0] stage_dst,
  output logic [3:0]  origin_owner,
  input  logic [31:0] origin_base,
  output logic [2:0]  held,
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
  output logic        answer_valid,
  output logic [3:0]  answer_owner,
  output logic        unit_retired,
  output logic        unit_dropped,
  output logic        response_error
);

  localparam int DEPTH = 3;
  localparam int ENTRY_BITS = 100;

  typedef struct packed {
    logic [31:0] lba;
    logic [31:0] src;
    logic [31:0] dst;
    logic [3:0]  owner;
  } entry_t;

  entry_t                           stage_entry;
  logic                             stage_valid;
  logic                             stage_move;
  entry_t [DEPTH-1:0]               fifo;
  entry_t [DEPTH-1:0]               fifo_shifted;
  logic [DEPTH-1:0][SWAP_SLOTS-1:0] match;
  logic [DEPTH-1:0][SWAP_SLOTS-1:0] match_shifted;
  logic [1:0]                       fifo_count;
  logic [1:0]                       kept_count;

  logic [SWAP_SLOTS-1:0]       busy;
  logic [SWAP_SLOTS-1:0]       requested;
  logic [SWAP_SLOTS-1:0][31:0] slot_lba;
  logic [SWAP_SLOTS-1:0][3:0]  slot_owner;
  logic [SWAP_SLOTS-1:0]       slot_clk;

  logic [SWAP_SLOTS-1:0] response_hit;
  logic [SWAP_SLOTS-1:0] response_good;
  logic [SWAP_SLOTS-1:0] busy_now;
  logic [SWAP_SLOTS-1:0] free_now;
  logic [SWAP_SLOTS-1:0] alloc;
  logic [SWAP_SLOTS-1:0] alloc_taken;
  logic [2:0]            alloc_index;
  logic                  hazard;
  logic                  request_open;
  logic                  issue;
  logic                  request_taken;

  logic [SWAP_SLOTS-1:0] stage_vs_slot;
  logic                  stage_vs_head;
  logic [SWAP_SLOTS-1:0] stage_match;
  logic [DEPTH-1:0]      moving_vs_head;

  // the source address is rebuilt from the superblock base and the unit offset
  assign origin_owner = stage_origin[17:14];
  assign stage_entry = '{lba: stage_lba, src: origin_base + 32'(stage_origin[13:0]), dst: stage_dst, owner: origin_owner};

  // responses free their slot before the hazard check of the same cycle
  always_comb begin
    for (int i = 0; i < SWAP_SLOTS; i++) begin
      response_hit[i] = swap_rsp_valid && swap_rsp_ready && swap_rsp_slot == 3'(i);
    end
  end

  assign response_good = response_hit & busy & requested;
  assign busy_now = busy & ~response_good;
  assign free_now = ~busy_now;
  assign alloc = free_now & (~free_now + SWAP_SLOTS'(1));

  always_comb begin
    alloc_index = 3'd0;
    for (int i = 0; i < SWAP_SLOTS; i++) begin
      if (alloc[i]) begin
        alloc_index = alloc_index | 3'(i);
      end
    end
  end

  assign hazard = |(match[0] & busy_now);
  assign request_open = !swap_req_valid || swap_req_ready;
  assign issue = fifo_count != 2'd0 && !hazard && |free_now && request_open;
  assign alloc_taken = issue ? alloc : '0;
  assign request_taken = swap_req_valid && swap_req_ready;

  assign unit_retired = |response_good && swap_rsp_applied;
  assign unit_dropped = |response_good && !swap_rsp_applied;
  assign response_error = swap_rsp_valid && swap_rsp_ready && !(|response_good);

  // lba comparisons against registered values only. An entry that moves
  // up behind an issued head compares against the head for its new slot.
  always_comb begin
    for (int i = 0; i < SWAP_SLOTS; i++) begin
      stage_vs_slot[i] = stage_lba == slot_lba[i];
    end
    moving_vs_head = '0;
    for (int j = 0; j < DEPTH - 1; j++) begin
      moving_vs_head[j] = fifo[j+1].lba == fifo[0].lba;
    end
  end

  assign stage_vs_head = stage_lba == fifo[0].lba;
  assign stage_match = (stage_vs_slot & ~alloc_taken) | (alloc_taken & {SWAP_SLOTS{stage_vs_head}});

  // queue at the engine, shifted by one on each issue
  assign fifo_shifted = fifo >> ENTRY_BITS;
  assign match_shifted = match >> SWAP_SLOTS;
  assign kept_count = 2'(fifo_count - 2'(issue));
  assign stage_move = stage_valid && fifo_count != 2'(DEPTH);

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (stage_move && 2'(j) == kept_count) begin
        fifo[j] <= stage_entry;
        match[j] <= stage_match;
      end else if (issue) begin
        fifo[j] <= fifo_shifted[j];
        match[j] <= (match_shifted[j] & ~alloc_taken) | (alloc_taken & {SWAP_SLOTS{moving_vs_head[j]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      stage_valid <= stage_landing || (stage_valid && !stage_move);
      fifo_count <= 2'(kept_count + 2'(stage_move));
    end
  end

  assign held = 3'(stage_valid) + 3'(fifo_count);

  // swap slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      requested <= '0;
    end else begin
      busy <= busy_now | alloc_taken;
      for (int i = 0; i < SWAP_SLOTS; i++) begin
        if (request_taken && swap_req_slot == 3'(i)) begin
          requested[i] <= 1'b1;
        end else if (response_good[i]) begin
          requested[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < SWAP_SLOTS; i++) begin : g_slot

    logic [31:0] lba_bits;
    logic [3:0]  owner_bits;

    gc_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_taken[i]),
      .scan_en(scan_en),
      .gated_clk(slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      lba_bits <= fifo[0].lba;
      owner_bits <= fifo[0].owner;
    end

    assign slot_lba[i] = lba_bits;
    assign slot_owner[i] = owner_bits;

  end

  // request register at the map cache port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_req_valid <= 1'b0;
    end else if (issue) begin
      swap_req_valid <= 1'b1;
    end else if (swap_req_ready) begin
      swap_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      swap_req_slot <= alloc_index;
      swap_req_lba <= fifo[0].lba;
      swap_req_src <= fifo[0].src;
      swap_req_dst <= fifo[0].dst;
    end
  end

  // response bookkeeping, one cycle after the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_rsp_ready <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      swap_rsp_ready <= port_enable;
      answer_valid <= |response_good;
    end
  end

  always_ff @(posedge clk) begin
    answer_owner <= slot_owner[swap_rsp_slot];
  end

endmodule
