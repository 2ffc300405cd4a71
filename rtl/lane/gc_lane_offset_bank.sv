module gc_lane_offset_bank
  import gc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,
  input  logic                                          load,
  input  logic [SCAN_WIDTH-1:0][$clog2(SCAN_WIDTH)-1:0] load_offsets,
  input  logic [$clog2(SCAN_WIDTH):0]                   load_count,
  input  logic [13-$clog2(SCAN_WIDTH):0]                load_step,
  input  logic                                          load_last,
  output logic [SCAN_WIDTH-1:0][$clog2(SCAN_WIDTH)-1:0] offsets,
  output logic [$clog2(SCAN_WIDTH):0]                   count,
  output logic [13-$clog2(SCAN_WIDTH):0]                step,
  output logic                                          last
);

  logic bank_clk;

  gc_clock_gate u_clock_gate (
    .clk,
    .enable(load),
    .scan_en,
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    offsets <= load_offsets;
    count <= load_count;
    step <= load_step;
    last <= load_last;
  end

endmodule
