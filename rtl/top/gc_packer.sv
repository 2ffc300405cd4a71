module gc_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  input  logic        desc_end,
  input  logic [31:0] desc_lba,
  input  logic [13:0] desc_offset,
  output logic        desc_take,
  input  logic [31:0] desc_base,
  input  logic [3:0]  desc_owner,
  output logic        move_packed,
  output logic        end_packed,
  input  logic        tag_valid,
  input  logic [8:0]  tag,
  output logic        move_valid,
  input  logic        move_ready,
  output logic [72:0] move_data,
  output logic [31:0] stage_lba,
  output logic [31:0] stage_origin,
  output logic [31:0] stage_dst,
  input  logic        commit_request,
  output logic        commit_ack,
  input  logic [31:0] dst_base,
  input  logic [31:0] dst_count,
  output logic [31:0] dst_next,
  output logic [31:0] dst_left,
  output logic        range_used_up
);

  logic        move_possible;
  logic        commit_seen;
  logic        commit_apply;
  logic [31:0] source;

  assign move_possible = tag_valid && dst_left != 32'd0 && move_ready;
  assign desc_take = desc_valid && (desc_end || move_possible);
  assign move_packed = desc_valid && !desc_end && move_possible;
  assign end_packed = desc_valid && desc_end;

  assign source = desc_base + 32'(desc_offset);

  assign move_valid = move_packed;
  assign move_data = {tag, source, dst_next};
  assign stage_lba = desc_lba;
  assign stage_origin = {14'd0, desc_owner, desc_offset};
  assign stage_dst = dst_next;

  assign range_used_up = move_packed && dst_left == 32'd1;

  // commit from clk_cfg, taken on the rising edge of the request
  assign commit_apply = commit_request && !commit_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      commit_seen <= commit_request;
      if (commit_apply) begin
        commit_ack <= 1'b1;
      end else if (!commit_request) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // a move packed in the commit cycle still takes the old range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dst_next <= 32'd0;
      dst_left <= 32'd0;
    end else if (commit_apply) begin
      dst_next <= dst_base;
      dst_left <= dst_count;
    end else if (move_packed) begin
      dst_next <= dst_next + 32'd1;
      dst_left <= dst_left - 32'd1;
    end
  end

endmodule
