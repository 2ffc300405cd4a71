module gc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // both edges of the reset are taken through two flops, so that assertion
  // and release reach the domain on its own clock edge
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = stage2_n;

endmodule
