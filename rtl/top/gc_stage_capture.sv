module gc_stage_capture (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_pending,
  input  logic [31:0] sram_lba,
  input  logic [31:0] sram_origin,
  input  logic [31:0] sram_dst,
  output logic [31:0] stage_lba,
  output logic [17:0] stage_origin,
  output logic [31:0] stage_dst
);

  logic        capture_clk;
  logic [13:0] unused_origin;

  // registers sit at the macro pins with nothing in front of them, so the
  // load enable is a gated clock
  gc_clock_gate u_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    stage_lba <= sram_lba;
    stage_origin <= sram_origin[17:0];
    stage_dst <= sram_dst;
  end

  assign unused_origin = sram_origin[31:18];

endmodule
