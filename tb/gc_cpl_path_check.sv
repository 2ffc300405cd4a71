`timescale 1ns/1ps

// cpl_ready is set from next_count and the completion taken in the same
// cycle, so no completion is written while eight entries are kept and the
// entry select never meets a kept_count of 8.
module gc_cpl_path_check (
  input logic       clk,
  input logic       rst_n,
  input logic       cpl_taken_good,
  input logic [3:0] queue_count,
  input logic [3:0] kept_count
);

  localparam int QUEUE_DEPTH = 8;

  string test = "workload";
  int    seed = 1;
  int    most_queue = -1;
  int    most_kept = -1;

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
    if (reset_seen && rst_n === 1'b1 && cpl_taken_good === 1'b1) begin
      if (int'(kept_count) >= QUEUE_DEPTH) begin
        $display("BENCH FAIL test=%s seed=%0d at %0.1f ns: %m: a completion written with %0d of %0d queue entries kept",
                 test, seed, $realtime, kept_count, QUEUE_DEPTH);
        $finish;
      end else if (int'(queue_count) > most_queue || int'(kept_count) > most_kept) begin
        most_queue = int'(queue_count) > most_queue ? int'(queue_count) : most_queue;
        most_kept = int'(kept_count) > most_kept ? int'(kept_count) : most_kept;
        $display("%m: largest at a completion write so far: queue_count %0d, kept_count %0d", most_queue, most_kept);
      end
    end
  end

endmodule

bind gc_cpl_path gc_cpl_path_check u_cpl_check (
  .clk(clk),
  .rst_n(rst_n),
  .cpl_taken_good(cpl_taken_good),
  .queue_count(queue_count),
  .kept_count(kept_count)
);
