module gc_lane_pair_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  start_word,
  input  logic        stop,
  output logic        read,
  output logic [7:0]  read_word,
  input  logic [63:0] read_data,
  output logic        pair_valid,
  output logic [1:0]  pair_live,
  input  logic        pair_take
);

  localparam int QUEUE_DEPTH = 3;

  // words are split into their lowest live pair and the rest, so that the fill
  // sees the live units of the head pair straight from flops
  typedef struct packed {
    logic [1:0]  live;
    logic        more;
    logic [63:0] rest;
  } split_t;

  function automatic split_t split_lowest(input logic [63:0] units);
    logic [31:0] pairs;
    logic [31:0] below;
    logic [31:0] lowest;
    split_t      result;
    for (int pair = 0; pair < 32; pair++) begin
      pairs[pair] = units[2 * pair] | units[2 * pair + 1];
    end
    below = pairs << 1;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest = pairs & ~below;
    result.live = '0;
    result.rest = units;
    for (int pair = 0; pair < 32; pair++) begin
      result.live = result.live | (units[2 * pair +: 2] & {2{lowest[pair]}});
      result.rest[2 * pair +: 2] = units[2 * pair +: 2] & ~{2{lowest[pair]}};
    end
    result.more = (pairs & below) != 32'd0;
    return result;
  endfunction

  logic        active;
  logic [8:0]  next_word;
  logic        request_valid;
  logic        memory_valid;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic [2:0]  outstanding;

  // words in flight and queued never exceed the queue
  logic        queue_push;
  logic        queue_valid;
  logic        queue_pop;
  split_t      queue_split;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;

  assign outstanding = 3'(queue_count) + 3'(request_valid) + 3'(memory_valid) + 3'(capture_valid);
  assign read = active && !stop && !next_word[8] && outstanding < 3'(QUEUE_DEPTH);
  assign read_word = next_word[7:0];
  assign queue_push = capture_valid && capture_data != 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_word <= '0;
      request_valid <= 1'b0;
      memory_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else if (stop) begin
      active <= 1'b0;
      request_valid <= 1'b0;
      memory_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        next_word <= {1'b0, start_word};
      end else if (read) begin
        next_word <= next_word + 1'b1;
      end
      request_valid <= read;
      memory_valid <= request_valid;
      capture_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= read_data;
  end

  gc_lane_fifo #(
    .WIDTH($bits(split_t)),
    .DEPTH(QUEUE_DEPTH)
  ) u_words (
    .clk,
    .rst_n,
    .flush(stop),
    .in_valid(queue_push && !stop),
    .in_data(split_lowest(capture_data)),
    .out_valid(queue_valid),
    .out_ready(queue_pop),
    .out_data(queue_split),
    .count(queue_count)
  );

  logic        rest_valid;
  logic [63:0] rest;
  split_t      rest_split;
  logic        advance;

  assign rest_split = split_lowest(rest);
  assign advance = !pair_valid || pair_take;
  assign queue_pop = !stop && advance && !rest_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      rest_valid <= 1'b0;
    end else if (stop) begin
      pair_valid <= 1'b0;
      rest_valid <= 1'b0;
    end else if (advance) begin
      if (rest_valid) begin
        pair_valid <= 1'b1;
        rest_valid <= rest_split.more;
      end else begin
        pair_valid <= queue_valid;
        rest_valid <= queue_valid && queue_split.more;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (rest_valid) begin
        pair_live <= rest_split.live;
        rest <= rest_split.rest;
      end else begin
        pair_live <= queue_split.live;
        rest <= queue_split.rest;
      end
    end
  end

endmodule
