module gc_tag_pool
  import gc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       tag_valid,
  output logic [8:0] tag,
  input  logic       tag_take,
  input  logic       release_valid,
  input  logic [8:0] release_tag,
  input  logic [8:0] check_tag,
  output logic       check_in_use
);

  localparam int QUEUE_DEPTH = 4;
  localparam int GROUPS = TAG_COUNT / 64;

  logic [GROUPS-1:0][63:0] busy;
  logic [2:0]       scan_group;
  logic [63:0]      scan_busy;

  logic [63:0] scan_free;
  logic [63:0] first_free;
  logic [5:0]  first_index;
  logic        found;
  logic        more_free;
  logic        push;
  logic        stay;
  logic [2:0]  next_group;
  logic [63:0] taken_mask;

  logic [QUEUE_DEPTH-1:0][8:0] queue;
  logic [QUEUE_DEPTH-1:0][8:0] queue_shifted;
  logic [2:0]                  queue_count;
  logic [2:0]                  kept_count;
  logic                        queue_room;
  logic                        check_queued;

  // search one group of 64 tags a cycle
  assign scan_free = ~scan_busy;
  assign found = |scan_free;
  assign first_free = scan_free & (~scan_free + 64'd1);
  assign more_free = |(scan_free & (scan_free - 64'd1));

  always_comb begin
    first_index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (first_free[i]) begin
        first_index = first_index | 6'(i);
      end
    end
  end

  assign kept_count = 3'(queue_count - 3'(tag_take));
  assign queue_room = kept_count != 3'(QUEUE_DEPTH);
  assign push = found && queue_room;

  // stay on a group while it still has a free tag. The tag marked this
  // cycle is masked, because busy shows it only after the next edge.
  assign stay = found && (!push || more_free);
  assign next_group = stay ? scan_group : 3'(scan_group + 3'd1);
  assign taken_mask = (push && stay) ? first_free : 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_group <= 3'd0;
      scan_busy <= {64{1'b1}};
    end else begin
      scan_group <= next_group;
      scan_busy <= busy[next_group] | taken_mask;
    end
  end

  // busy from the search until the staging read of the swap
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar i = 0; i < 64; i++) begin : g_tag
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          busy[g][i] <= 1'b0;
        end else if (push && scan_group == 3'(g) && first_free[i]) begin
          busy[g][i] <= 1'b1;
        end else if (release_valid && release_tag == 9'(64 * g + i)) begin
          busy[g][i] <= 1'b0;
        end
      end
    end
  end

  // free tags ready for the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= 3'(kept_count + 3'(push));
    end
  end

  assign queue_shifted = queue >> 9;

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (push && 3'(j) == kept_count) begin
        queue[j] <= {scan_group, first_index};
      end else if (tag_take) begin
        queue[j] <= queue_shifted[j];
      end
    end
  end

  assign tag_valid = queue_count != 3'd0;
  assign tag = queue[0];

  // busy and already handed to the packer
  always_comb begin
    check_queued = 1'b0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (3'(j) < queue_count && queue[j] == check_tag) begin
        check_queued = 1'b1;
      end
    end
  end

  assign check_in_use = busy[check_tag[8:6]][check_tag[5:0]] && !check_queued;

endmodule
