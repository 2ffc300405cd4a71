`timescale 1ns/1ps

// The top allocates at most four superblocks to a lane and frees one only
// after the lane has dropped its record, so a bitmap word never meets four
// records at the fill and the hold of an all-dead superblock's last word on
// record_ready never acts.
module gc_lane_fill_check (
  input logic       clk,
  input logic       rst_n,
  input logic       bitmap_offered,
  input logic       empty_close,
  input logic [2:0] record_count
);

  string test = "workload";
  int    seed = 1;
  int    most_at_empty_close = -1;
  string what;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
  end

  // a run from a random start holds any value before its first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && bitmap_offered === 1'b1) begin
      if (record_count >= 3'd4) begin
        what = empty_close ? "the last word of an all-dead superblock" : "a bitmap word";
        $display("BENCH FAIL test=%s seed=%0d at %0.1f ns: %m: %s offered to the fill with %0d superblock records outstanding",
                 test, seed, $realtime, what, record_count);
        $finish;
      end
      if (empty_close && int'(record_count) > most_at_empty_close) begin
        most_at_empty_close = int'(record_count);
        if (record_count >= 3'd3)
          $display("%m: last word of an all-dead superblock offered with %0d records outstanding", record_count);
      end
    end
  end

endmodule

bind gc_lane_fill gc_lane_fill_check u_fill_check (
  .clk(clk),
  .rst_n(rst_n),
  .bitmap_offered(head_bitmap && phase != PAIRS),
  .empty_close(empty_close),
  .record_count(record_count)
);
