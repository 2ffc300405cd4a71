module gc_load_router (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_enable,
  input  logic            load_tvalid,
  output logic            load_tready,
  input  logic [63:0]     load_tdata,
  input  logic [1:0]      load_tdest,
  input  logic [1:0]      load_tuser,
  input  logic            load_tlast,
  output logic [3:0]      fill_valid,
  input  logic [3:0]      fill_ready,
  output logic [3:0][1:0] fill_kind,
  output logic [63:0]     fill_data,
  input  logic [3:0]      entry_free,
  output logic            alloc_valid,
  output logic [1:0]      alloc_lane,
  output logic [31:0]     alloc_base,
  output logic            alloc_skip,
  output logic            skip_previous,
  output logic [1:0]      beat_errors
);

  typedef struct packed {
    logic        last;
    logic [1:0]  kind;
    logic [1:0]  lane;
    logic [63:0] data;
  } beat_t;

  beat_t       port_beat;
  beat_t       head_beat;
  beat_t       skid_beat;
  logic        head_valid;
  logic        skid_valid;
  logic        skid_next;
  logic        accept;
  logic        pop;
  logic [31:0] pair_live;
  logic [5:0]  live_pairs;

  logic [3:0]      lane_done;
  logic [3:0]      lane_alloc;
  logic [3:0]      lane_alloc_skip;
  logic [3:0]      lane_skip_previous;
  logic [3:0][1:0] lane_errors;

  assign port_beat = '{last: load_tlast, kind: load_tuser, lane: load_tdest, data: load_tdata};

  // input stage with a skid entry, so that load_tready comes from a flop
  assign accept = load_tvalid && load_tready;
  assign pop = head_valid && |lane_done;
  assign skid_next = skid_valid ? !pop : (head_valid && !pop && accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      load_tready <= 1'b0;
    end else begin
      head_valid <= (head_valid && !pop) || skid_valid || accept;
      skid_valid <= skid_next;
      load_tready <= port_enable && !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head_beat <= skid_valid ? skid_beat : port_beat;
    end
    if (accept && head_valid && !pop) begin
      skid_beat <= port_beat;
    end
  end

  // pairs of the word that hold a live unit
  always_comb begin
    live_pairs = 6'd0;
    for (int i = 0; i < 32; i++) begin
      pair_live[i] = head_beat.data[2*i] || head_beat.data[2*i+1];
      live_pairs = live_pairs + 6'(pair_live[i]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    gc_order_check u_order (
      .clk(clk),
      .rst_n(rst_n),
      .beat_valid(head_valid && head_beat.lane == 2'(k)),
      .beat_kind(head_beat.kind),
      .beat_last(head_beat.last),
      .beat_live_pairs(live_pairs),
      .beat_any_live(head_beat.data != 64'd0),
      .beat_done(lane_done[k]),
      .entry_free(entry_free[k]),
      .fill_valid(fill_valid[k]),
      .fill_ready(fill_ready[k]),
      .fill_kind(fill_kind[k]),
      .alloc_valid(lane_alloc[k]),
      .alloc_skip(lane_alloc_skip[k]),
      .skip_previous(lane_skip_previous[k]),
      .beat_errors(lane_errors[k])
    );
  end

  assign fill_data = head_beat.data;

  // only the lane named by the head beat can allocate or count
  assign alloc_valid = |lane_alloc;
  assign alloc_lane = head_beat.lane;
  assign alloc_base = head_beat.data[31:0];
  assign alloc_skip = lane_alloc_skip[head_beat.lane];
  assign skip_previous = lane_skip_previous[head_beat.lane];
  // counted a cycle late, off the path through the order checkers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_errors <= 2'd0;
    end else begin
      beat_errors <= lane_errors[0] | lane_errors[1] | lane_errors[2] | lane_errors[3];
    end
  end

endmodule
