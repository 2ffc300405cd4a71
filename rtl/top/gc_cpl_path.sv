module gc_cpl_path (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_enable,
  input  logic       cpl_valid,
  output logic       cpl_ready,
  input  logic [8:0] cpl_tag,
  input  logic       move_packed,
  input  logic [8:0] packed_tag,
  input  logic       move_transfer,
  output logic [8:0] check_tag,
  input  logic       check_in_use,
  output logic       cpl_error,
  input  logic [2:0] engine_held,
  output logic       read_enable,
  output logic [8:0] read_tag,
  output logic       read_pending
);

  localparam int QUEUE_DEPTH = 8;
  localparam int PENDING_DEPTH = 4;

  logic       cpl_taken;
  logic       tag_in_flight;
  logic       cpl_taken_good;
  logic [8:0] cpl_taken_tag;

  logic [PENDING_DEPTH-1:0][8:0] pending;
  logic [PENDING_DEPTH-1:0][8:0] pending_shifted;
  logic [2:0]                    pending_count;
  logic [2:0]                    pending_kept;
  logic                          in_pending;
  logic                          in_queue;

  logic [QUEUE_DEPTH-1:0][8:0] queue;
  logic [QUEUE_DEPTH-1:0][8:0] queue_shifted;
  logic [3:0]                  queue_count;
  logic [3:0]                  kept_count;
  logic [3:0]                  next_count;
  logic [2:0]                  reads_held;

  // moves packed and not yet transferred, in port order
  assign pending_shifted = pending >> 9;
  assign pending_kept = 3'(pending_count - 3'(move_transfer));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 3'd0;
    end else begin
      pending_count <= 3'(pending_kept + 3'(move_packed));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PENDING_DEPTH; j++) begin
      if (move_packed && 3'(j) == pending_kept) begin
        pending[j] <= packed_tag;
      end else if (move_transfer) begin
        pending[j] <= pending_shifted[j];
      end
    end
  end

  // the tag at the port is checked in the cycle of the transfer, so that
  // ERR_CPL counts at that edge. It is in flight once handed out, unless it
  // still waits for its move transfer (this cycle's included) or its
  // completion was already taken.
  always_comb begin
    in_pending = 1'b0;
    for (int j = 0; j < PENDING_DEPTH; j++) begin
      if (3'(j) < pending_count && pending[j] == cpl_tag) begin
        in_pending = 1'b1;
      end
    end
    in_queue = cpl_taken_good && cpl_taken_tag == cpl_tag;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (4'(j) < queue_count && queue[j] == cpl_tag) begin
        in_queue = 1'b1;
      end
    end
  end

  assign check_tag = cpl_tag;
  assign tag_in_flight = check_in_use && !in_pending && !in_queue;
  assign cpl_taken = cpl_valid && cpl_ready;
  assign cpl_error = cpl_taken && !tag_in_flight;

  // completions in flight, registered at the south end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_taken_good <= 1'b0;
    end else begin
      cpl_taken_good <= cpl_taken && tag_in_flight;
    end
  end

  always_ff @(posedge clk) begin
    cpl_taken_tag <= cpl_tag;
  end

  // completion queue, whose head is the staging read address
  assign reads_held = 3'(read_pending) + engine_held;
  assign read_enable = queue_count != 4'd0 && reads_held < 3'd4;
  assign read_tag = queue[0];
  assign queue_shifted = queue >> 9;
  assign kept_count = 4'(queue_count - 4'(read_enable));
  assign next_count = 4'(kept_count + 4'(cpl_taken_good));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
      cpl_ready <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      queue_count <= next_count;
      cpl_ready <= port_enable && 5'(next_count) + 5'(cpl_valid && cpl_ready) < 5'(QUEUE_DEPTH);
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (cpl_taken_good && 4'(j) == kept_count) begin
        queue[j] <= cpl_taken_tag;
      end else if (read_enable) begin
        queue[j] <= queue_shifted[j];
      end
    end
  end

endmodule
