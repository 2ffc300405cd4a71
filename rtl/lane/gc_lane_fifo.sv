module gc_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic                         in_valid,
  input  logic [WIDTH-1:0]             in_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int INDEX_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  push;
  logic                  pop;

  assign push = in_valid;
  assign pop = out_valid && out_ready;
  assign out_valid = count != '0;

  always_comb begin
    out_data = entries[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_index == INDEX_BITS'(index)) begin
        out_data = entries[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else if (flush) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= in_data;
    end
  end

endmodule
