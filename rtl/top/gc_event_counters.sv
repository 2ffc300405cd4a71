module gc_event_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             move_issued,
  input  logic             unit_retired,
  input  logic             unit_dropped,
  input  logic [1:0]       beat_errors,
  input  logic             cpl_error,
  input  logic             response_error,
  input  logic             range_used_up,
  input  logic [3:0]       sb_done,
  output logic [31:0]      moves_issued,
  output logic [31:0]      units_retired,
  output logic [31:0]      units_dropped,
  output logic [31:0]      err_beat,
  output logic [31:0]      err_cpl,
  output logic [31:0]      err_rsp,
  output logic [31:0]      err_range,
  output logic [3:0][31:0] sb_done_count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moves_issued <= 32'd0;
      units_retired <= 32'd0;
      units_dropped <= 32'd0;
      err_beat <= 32'd0;
      err_cpl <= 32'd0;
      err_rsp <= 32'd0;
      err_range <= 32'd0;
      sb_done_count <= '0;
    end else begin
      if (move_issued) begin
        moves_issued <= moves_issued + 32'd1;
      end
      if (unit_retired) begin
        units_retired <= units_retired + 32'd1;
      end
      if (unit_dropped) begin
        units_dropped <= units_dropped + 32'd1;
      end
      if (beat_errors != 2'd0) begin
        err_beat <= err_beat + 32'(beat_errors);
      end
      if (cpl_error) begin
        err_cpl <= err_cpl + 32'd1;
      end
      if (response_error) begin
        err_rsp <= err_rsp + 32'd1;
      end
      if (range_used_up) begin
        err_range <= err_range + 32'd1;
      end
      for (int k = 0; k < 4; k++) begin
        if (sb_done[k]) begin
          sb_done_count[k] <= sb_done_count[k] + 32'd1;
        end
      end
    end
  end

endmodule
