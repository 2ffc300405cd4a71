`timescale 1ns/1ps

// STATUS.HOLDING is a combinational term of both relays' output stages, so
// it holds in every cycle, in reset and before the first reset too.
module gc_holding_check (
  input logic clk,
  input logic hold,
  input logic holding,
  input logic spine_move_valid,
  input logic move_valid
);

  string test = "workload";
  int    seed = 1;
  bit    spine_only_seen = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
  end

  always @(posedge clk) begin
    if (holding === 1'b1 && (spine_move_valid !== 1'b0 || move_valid !== 1'b0)) begin
      $display("BENCH FAIL test=%s seed=%0d at %0.1f ns: %m: HOLDING 1 with a formed move command left (spine_move_valid %b, move_valid %b)",
               test, seed, $realtime, spine_move_valid, move_valid);
      $finish;
    end else if (!spine_only_seen && hold === 1'b1 && spine_move_valid === 1'b1 && move_valid === 1'b0) begin
      // the one state in which only the spine term keeps HOLDING at 0
      spine_only_seen = 1'b1;
      $display("%m: HOLD 1 with a command in the spine relay alone, first at %0.1f ns", $realtime);
    end
  end

endmodule

bind sequim_gc gc_holding_check u_holding_check (
  .clk(clk),
  .hold(move_hold),
  .holding(u_regfile.holding),
  .spine_move_valid(spine_move_valid),
  .move_valid(move_valid)
);
