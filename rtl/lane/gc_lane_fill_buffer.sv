module gc_lane_fill_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [1:0]  fill_kind,
  input  logic [63:0] fill_data,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [1:0]  beat_kind,
  output logic [63:0] beat_data
);

  logic       push;
  logic       pop;
  logic [1:0] count;
  logic [1:0] count_next;

  assign push = fill_valid && fill_ready;
  assign pop = beat_valid && beat_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  gc_lane_fifo #(
    .WIDTH(66),
    .DEPTH(2)
  ) u_entries (
    .clk,
    .rst_n,
    .flush(1'b0),
    .in_valid(push),
    .in_data({fill_kind, fill_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_kind, beat_data}),
    .count
  );

  // ready is registered, so it looks one beat ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= count_next != 2'd2;
    end
  end

endmodule
