module gc_lane_lookup (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        token_valid,
  input  logic        token_end,
  input  logic [13:0] token_offset,
  output logic        token_take,
  output logic        discard,

  input  logic        record_valid,
  input  logic [14:0] record_entries,
  output logic        record_take,

  input  logic [9:0]  ring_written,
  output logic [9:0]  ring_freed,
  output logic        ring_enable,
  output logic [8:0]  ring_addr,
  input  logic [31:0] ring_rdata,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic        desc_end,
  output logic [45:0] desc_data
);

  localparam int QUEUE_DEPTH = 4;

  logic [14:0] unit_index;
  logic [9:0]  ring_read;

  logic        read_valid;
  logic        memory_valid;
  logic        capture_valid;
  logic        read_end;
  logic        memory_end;
  logic        capture_end;
  logic [13:0] read_offset;
  logic [13:0] memory_offset;
  logic [13:0] capture_offset;
  logic [31:0] capture_lba;

  logic        queue_valid;
  logic        queue_pop;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic [46:0] queue_data;
  logic        relay_ready;
  logic [2:0]  outstanding;
  logic        credit;

  // every lookup in flight has a place in the queue
  assign outstanding = queue_count + 3'(read_valid) + 3'(memory_valid) + 3'(capture_valid) - 3'(queue_pop);
  assign credit = outstanding < 3'(QUEUE_DEPTH);

  // a closed superblock has a record, an open one waits for each entry
  logic entry_written;
  logic take_unit;
  logic take_end;

  assign discard = record_valid && unit_index >= record_entries;
  assign entry_written = record_valid || ring_read != ring_written;
  assign take_unit = token_valid && !token_end && entry_written && credit;
  assign take_end = token_valid && token_end && record_valid && credit;
  assign token_take = take_unit || take_end;
  assign record_take = take_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_index <= '0;
      ring_read <= '0;
      ring_freed <= '0;
      ring_enable <= 1'b0;
      read_valid <= 1'b0;
      memory_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (take_unit) begin
        unit_index <= unit_index + 1'b1;
        ring_read <= ring_read + 1'b1;
      end else if (take_end) begin
        unit_index <= '0;
      end
      ring_enable <= take_unit;
      read_valid <= token_take;
      memory_valid <= read_valid;
      capture_valid <= memory_valid;
      if (memory_valid && !memory_end) begin
        ring_freed <= ring_freed + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_addr <= ring_read[8:0];
    read_end <= token_end;
    read_offset <= token_offset;
    memory_end <= read_end;
    memory_offset <= read_offset;
    capture_end <= memory_end;
    capture_offset <= memory_offset;
    capture_lba <= ring_rdata;
  end

  // descriptor queue and port stage
  gc_lane_fifo #(
    .WIDTH(47),
    .DEPTH(QUEUE_DEPTH)
  ) u_descriptors (
    .clk,
    .rst_n,
    .flush(1'b0),
    .in_valid(capture_valid),
    .in_data(capture_end ? {1'b1, 46'd0} : {1'b0, capture_lba, capture_offset}),
    .out_valid(queue_valid),
    .out_ready(relay_ready),
    .out_data(queue_data),
    .count(queue_count)
  );

  assign queue_pop = queue_valid && relay_ready;

  gc_relay #(
    .WIDTH(47)
  ) u_desc_relay (
    .clk,
    .rst_n,
    .in_valid(queue_valid),
    .in_ready(relay_ready),
    .in_data(queue_data),
    .out_valid(desc_valid),
    .out_ready(desc_ready),
    .out_data({desc_end, desc_data})
  );

endmodule
