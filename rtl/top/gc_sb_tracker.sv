module gc_sb_tracker
  import gc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        alloc_valid,
  input  logic [1:0]  alloc_lane,
  input  logic [31:0] alloc_base,
  input  logic        alloc_skip,
  input  logic        skip_previous,
  output logic [3:0]  entry_free,
  input  logic [1:0]  desc_lane,
  output logic [31:0] desc_base,
  output logic [1:0]  desc_entry,
  input  logic        move_packed,
  input  logic        end_packed,
  input  logic [3:0]  origin_owner,
  output logic [31:0] origin_base,
  input  logic        answer_valid,
  input  logic [1:0]  answer_lane,
  input  logic [1:0]  answer_entry,
  output logic [3:0]  sb_done
);

  logic [3:0][2:0]       alloc_ptr;
  logic [3:0][2:0]       pack_ptr;
  logic [3:0][2:0]       retire_ptr;
  logic [3:0][3:0]       skip;
  logic [3:0][3:0][9:0]  count;
  logic [3:0][3:0][31:0] base;

  logic [3:0][2:0] skipped;
  logic [3:0][2:0] pack_entry;
  logic [3:0][2:0] passed;
  logic [3:0][3:0] base_write;
  logic [3:0][3:0] base_clk;

  for (genvar k = 0; k < 4; k++) begin : g_lane

    logic [2:0] unpassed;
    logic [3:0] leading_skip;

    assign entry_free[k] = 3'(alloc_ptr[k] - retire_ptr[k]) != 3'(SUPERBLOCK_ENTRIES);
    assign unpassed = 3'(alloc_ptr[k] - pack_ptr[k]);

    // entries that the lane never saw are passed without an end marker
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        leading_skip[i] = 3'(i) < unpassed && skip[k][2'(pack_ptr[k][1:0] + 2'(i))];
      end
      if (!leading_skip[0]) begin
        skipped[k] = 3'd0;
      end else if (!leading_skip[1]) begin
        skipped[k] = 3'd1;
      end else if (!leading_skip[2]) begin
        skipped[k] = 3'd2;
      end else if (!leading_skip[3]) begin
        skipped[k] = 3'd3;
      end else begin
        skipped[k] = 3'd4;
      end
    end

    assign pack_entry[k] = 3'(pack_ptr[k] + skipped[k]);
    assign passed[k] = 3'(skipped[k] + 3'(end_packed && desc_lane == 2'(k)));

    // the oldest entry retires once passed and answered
    assign sb_done[k] = retire_ptr[k] != pack_ptr[k] && count[k][retire_ptr[k][1:0]] == 10'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc_ptr[k] <= 3'd0;
        pack_ptr[k] <= 3'd0;
        retire_ptr[k] <= 3'd0;
        skip[k] <= 4'd0;
      end else begin
        pack_ptr[k] <= 3'(pack_ptr[k] + passed[k]);
        if (sb_done[k]) begin
          retire_ptr[k] <= 3'(retire_ptr[k] + 3'd1);
        end
        if (alloc_valid && alloc_lane == 2'(k)) begin
          alloc_ptr[k] <= 3'(alloc_ptr[k] + 3'd1);
          skip[k][alloc_ptr[k][1:0]] <= alloc_skip;
          if (skip_previous) begin
            skip[k][2'(alloc_ptr[k][1:0] - 2'd1)] <= 1'b1;
          end
        end
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry

      logic        increment;
      logic        decrement;
      logic [31:0] base_bits;

      assign increment = move_packed && desc_lane == 2'(k) && pack_entry[k][1:0] == 2'(e);
      assign decrement = answer_valid && answer_lane == 2'(k) && answer_entry == 2'(e);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[k][e] <= 10'd0;
        end else if (increment && !decrement) begin
          count[k][e] <= count[k][e] + 10'd1;
        end else if (decrement && !increment) begin
          count[k][e] <= count[k][e] - 10'd1;
        end
      end

      assign base_write[k][e] = alloc_valid && alloc_lane == 2'(k) && alloc_ptr[k][1:0] == 2'(e);

      gc_clock_gate u_base_gate (
        .clk(clk),
        .enable(base_write[k][e]),
        .scan_en(scan_en),
        .gated_clk(base_clk[k][e])
      );

      always_ff @(posedge base_clk[k][e]) begin
        base_bits <= alloc_base;
      end

      assign base[k][e] = base_bits;

    end

  end

  assign desc_entry = pack_entry[desc_lane][1:0];
  assign desc_base = base[desc_lane][desc_entry];

  // an entry keeps its base until every move of it is answered
  assign origin_base = base[origin_owner[3:2]][origin_owner[1:0]];

endmodule
