module gc_desc_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_valid,
  output logic [3:0]       lane_ready,
  input  logic [3:0][46:0] lane_data,
  output logic             desc_valid,
  output logic [1:0]       desc_lane,
  output logic             desc_end,
  output logic [31:0]      desc_lba,
  output logic [13:0]      desc_offset,
  input  logic             desc_take
);

  logic [1:0] last_lane;
  logic       load;
  logic       grant_valid;
  logic [1:0] grant_lane;

  // round robin, starting after the lane granted last
  always_comb begin
    grant_valid = 1'b0;
    grant_lane = last_lane;
    for (int step = 4; step >= 1; step--) begin
      if (lane_valid[2'(last_lane + 2'(step))]) begin
        grant_valid = 1'b1;
        grant_lane = 2'(last_lane + 2'(step));
      end
    end
  end

  assign load = !desc_valid || desc_take;

  always_comb begin
    lane_ready = 4'd0;
    lane_ready[grant_lane] = load && grant_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      last_lane <= 2'd3;
    end else if (load) begin
      desc_valid <= grant_valid;
      if (grant_valid) begin
        last_lane <= grant_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && grant_valid) begin
      desc_lane <= grant_lane;
      desc_end <= lane_data[grant_lane][46];
      desc_lba <= lane_data[grant_lane][45:14];
      desc_offset <= lane_data[grant_lane][13:0];
    end
  end

endmodule
