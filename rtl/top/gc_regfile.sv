module gc_regfile (
  input  logic             clk_cfg,
  input  logic             rst_n,
  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [11:0]      axil_awaddr,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  output logic [1:0]       axil_bresp,
  input  logic             axil_arvalid,
  output logic             axil_arready,
  input  logic [11:0]      axil_araddr,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,
  output logic [31:0]      dst_base,
  output logic [31:0]      dst_count,
  output logic             commit_request,
  input  logic             commit_ack,
  input  logic             clk_in_reset,
  input  logic [31:0]      dst_next,
  input  logic [31:0]      dst_left,
  input  logic [31:0]      moves_issued,
  input  logic [31:0]      units_retired,
  input  logic [31:0]      units_dropped,
  input  logic [31:0]      err_beat,
  input  logic [31:0]      err_cpl,
  input  logic [31:0]      err_rsp,
  input  logic [31:0]      err_range,
  input  logic [3:0][31:0] sb_done_count
);

  localparam logic [31:0] BLOCK_ID = 32'h5347_4301;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_DST_BASE = 10'h001;
  localparam logic [9:0] REG_DST_COUNT = 10'h002;
  localparam logic [9:0] REG_COMMIT = 10'h003;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_DST_NEXT = 10'h005;
  localparam logic [9:0] REG_DST_LEFT = 10'h006;
  localparam logic [9:0] REG_MOVES_ISSUED = 10'h008;
  localparam logic [9:0] REG_UNITS_RETIRED = 10'h009;
  localparam logic [9:0] REG_UNITS_DROPPED = 10'h00A;
  localparam logic [9:0] REG_ERR_BEAT = 10'h00B;
  localparam logic [9:0] REG_ERR_CPL = 10'h00C;
  localparam logic [9:0] REG_ERR_RSP = 10'h00D;
  localparam logic [9:0] REG_ERR_RANGE = 10'h00E;
  localparam logic [9:0] REG_SB_DONE0 = 10'h010;
  localparam logic [9:0] REG_SB_DONE1 = 10'h011;
  localparam logic [9:0] REG_SB_DONE2 = 10'h012;
  localparam logic [9:0] REG_SB_DONE3 = 10'h013;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        range_written;
  logic        range_empty;

  logic        aw_held;
  logic [9:0]  aw_held_word;
  logic        w_held;
  logic [31:0] w_held_data;
  logic [3:0]  w_held_strb;

  logic        aw_taken;
  logic        w_taken;
  logic        write_go;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_commit;
  logic        commit_refused;
  logic [31:0] range_base;
  logic [31:0] range_count;
  logic        write_known;

  logic [1:0]  unused_write_byte;
  logic [1:0]  unused_read_byte;
  logic        read_taken;
  logic [9:0]  read_word;
  logic        read_clk_side;
  logic        read_known;
  logic [31:0] read_value;

  assign range_empty = dst_left == 32'd0;

  // registers are whole words, so the byte offset is not decoded
  assign unused_write_byte = axil_awaddr[1:0];
  assign unused_read_byte = axil_araddr[1:0];

  // write channel, also taking address and data apart
  assign axil_awready = rst_n && !axil_bvalid && !aw_held;
  assign axil_wready = rst_n && !axil_bvalid && !w_held;
  assign aw_taken = axil_awvalid && axil_awready;
  assign w_taken = axil_wvalid && axil_wready;
  assign write_go = (aw_taken || aw_held) && (w_taken || w_held);
  assign write_word = aw_held ? aw_held_word : axil_awaddr[11:2];
  assign write_data = w_held ? w_held_data : axil_wdata;
  assign write_strb = w_held ? w_held_strb : axil_wstrb;

  assign write_commit = write_word == REG_COMMIT && write_data[0] && write_strb[0];
  assign commit_refused = clk_in_reset || commit_request || !range_written;

  always_comb begin
    case (write_word)
      REG_ID, REG_DST_BASE, REG_DST_COUNT, REG_COMMIT, REG_STATUS,
      REG_DST_NEXT, REG_DST_LEFT,
      REG_MOVES_ISSUED, REG_UNITS_RETIRED, REG_UNITS_DROPPED,
      REG_ERR_BEAT, REG_ERR_CPL, REG_ERR_RSP, REG_ERR_RANGE,
      REG_SB_DONE0, REG_SB_DONE1, REG_SB_DONE2, REG_SB_DONE3: write_known = 1'b1;
      default: write_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else begin
      if (write_go) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        axil_bvalid <= 1'b1;
        if (!write_known || (write_commit && commit_refused)) begin
          axil_bresp <= RESP_SLVERR;
        end else begin
          axil_bresp <= RESP_OKAY;
        end
      end else begin
        if (aw_taken) begin
          aw_held <= 1'b1;
        end
        if (w_taken) begin
          w_held <= 1'b1;
        end
        if (axil_bvalid && axil_bready) begin
          axil_bvalid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_taken) begin
      aw_held_word <= axil_awaddr[11:2];
    end
    if (w_taken) begin
      w_held_data <= axil_wdata;
      w_held_strb <= axil_wstrb;
    end
  end

  // range registers and commit request
  // The range is copied at the accepted commit, so that writes taken while
  // the commit waits for the clk side (across a clk reset too) never reach it.
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      range_base <= 32'd0;
      range_count <= 32'd0;
      dst_base <= 32'd0;
      dst_count <= 32'd0;
      range_written <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      if (commit_ack) begin
        commit_request <= 1'b0;
      end
      if (write_go && write_word == REG_DST_BASE) begin
        range_written <= 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (write_strb[b]) begin
            range_base[8*b+:8] <= write_data[8*b+:8];
          end
        end
      end
      if (write_go && write_word == REG_DST_COUNT) begin
        range_written <= 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (write_strb[b]) begin
            range_count[8*b+:8] <= write_data[8*b+:8];
          end
        end
      end
      if (write_go && write_commit && !commit_refused) begin
        commit_request <= 1'b1;
        range_written <= 1'b0;
        dst_base <= range_base;
        dst_count <= range_count;
      end
    end
  end

  // read channel, sampling clk side registers directly
  assign axil_arready = rst_n && !axil_rvalid;
  assign read_taken = axil_arvalid && axil_arready;
  assign read_word = axil_araddr[11:2];

  always_comb begin
    read_known = 1'b1;
    read_clk_side = 1'b1;
    read_value = 32'd0;
    case (read_word)
      REG_ID: begin
        read_clk_side = 1'b0;
        read_value = BLOCK_ID;
      end
      REG_DST_BASE: begin
        read_clk_side = 1'b0;
        read_value = range_base;
      end
      REG_DST_COUNT: begin
        read_clk_side = 1'b0;
        read_value = range_count;
      end
      REG_COMMIT: begin
        read_clk_side = 1'b0;
      end
      REG_STATUS: begin
        read_clk_side = 1'b0;
        read_value = {28'd0, clk_in_reset, range_empty, range_written, commit_request};
      end
      REG_DST_NEXT: read_value = dst_next;
      REG_DST_LEFT: read_value = dst_left;
      REG_MOVES_ISSUED: read_value = moves_issued;
      REG_UNITS_RETIRED: read_value = units_retired;
      REG_UNITS_DROPPED: read_value = units_dropped;
      REG_ERR_BEAT: read_value = err_beat;
      REG_ERR_CPL: read_value = err_cpl;
      REG_ERR_RSP: read_value = err_rsp;
      REG_ERR_RANGE: read_value = err_range;
      REG_SB_DONE0: read_value = sb_done_count[0];
      REG_SB_DONE1: read_value = sb_done_count[1];
      REG_SB_DONE2: read_value = sb_done_count[2];
      REG_SB_DONE3: read_value = sb_done_count[3];
      default: begin
        read_known = 1'b0;
        read_clk_side = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      axil_rvalid <= 1'b0;
      axil_rresp <= RESP_OKAY;
    end else if (read_taken) begin
      axil_rvalid <= 1'b1;
      if (!read_known || (read_clk_side && clk_in_reset)) begin
        axil_rresp <= RESP_SLVERR;
      end else begin
        axil_rresp <= RESP_OKAY;
      end
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_taken) begin
      axil_rdata <= (read_clk_side && clk_in_reset) ? 32'd0 : read_value;
    end
  end

endmodule
