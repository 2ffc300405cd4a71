module gc_lane_compactor
  import gc_pkg::*;
(
  input  logic [SCAN_WIDTH-1:0]                         live,
  input  logic [SCAN_WIDTH-1:0][$clog2(SCAN_WIDTH)-1:0] rank,
  output logic [SCAN_WIDTH-1:0][$clog2(SCAN_WIDTH)-1:0] offsets
);

  localparam int INDEX_BITS = $clog2(SCAN_WIDTH);

  // each slot takes the live bit whose rank equals the slot number
  always_comb begin
    for (int slot = 0; slot < SCAN_WIDTH; slot++) begin
      offsets[slot] = '0;
      for (int bit_index = slot; bit_index < SCAN_WIDTH; bit_index++) begin
        if (live[bit_index] && rank[bit_index] == INDEX_BITS'(slot)) begin
          offsets[slot] = offsets[slot] | INDEX_BITS'(bit_index);
        end
      end
    end
  end

endmodule
