`timescale 1ns / 1ps

module x_reset_tb;

  localparam int ResetCycles = 16;
  localparam int SettleCycles = 8;
  localparam int RunCycles = 32;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic        load_tready;
  logic        move_valid;
  logic [8:0]  move_tag;
  logic [31:0] move_src;
  logic [31:0] move_dst;
  logic        cpl_ready;
  logic        swap_req_valid;
  logic [2:0]  swap_req_slot;
  logic [31:0] swap_req_lba;
  logic [31:0] swap_req_src;
  logic [31:0] swap_req_dst;
  logic        swap_rsp_ready;
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_arready;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [9:0]  scan_out;

  // every input held at a known value, and no response taken, so that an
  // unknown valid stays visible
  sequim_gc dut (
    .clk(clk),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .rst_cfg_n(rst_cfg_n),
    .load_tvalid(1'b0),
    .load_tready(load_tready),
    .load_tdata(64'd0),
    .load_tdest(2'd0),
    .load_tuser(2'd0),
    .load_tlast(1'b0),
    .move_valid(move_valid),
    .move_ready(1'b0),
    .move_tag(move_tag),
    .move_src(move_src),
    .move_dst(move_dst),
    .cpl_valid(1'b0),
    .cpl_ready(cpl_ready),
    .cpl_tag(9'd0),
    .swap_req_valid(swap_req_valid),
    .swap_req_ready(1'b0),
    .swap_req_slot(swap_req_slot),
    .swap_req_lba(swap_req_lba),
    .swap_req_src(swap_req_src),
    .swap_req_dst(swap_req_dst),
    .swap_rsp_valid(1'b0),
    .swap_rsp_ready(swap_rsp_ready),
    .swap_rsp_slot(3'd0),
    .swap_rsp_applied(1'b0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr(12'd0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b0),
    .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_araddr(12'd0),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b0),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // clk_cfg is clk divided by two, rising edges aligned
  always #4.35 clk = ~clk;
  always @(posedge clk) clk_cfg <= ~clk_cfg;

  int unknown_edges;

  task automatic check_controls(input string phase, input int edge_count);
    logic [9:0] controls;
    string names [10] = '{"load_tready", "move_valid", "cpl_ready", "swap_req_valid", "swap_rsp_ready",
                          "axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid"};
    controls = {axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready,
                swap_rsp_ready, swap_req_valid, cpl_ready, move_valid, load_tready};
    for (int index = 0; index < 10; index++) begin
      if ($isunknown(controls[index])) begin
        unknown_edges++;
        if (unknown_edges <= 20) begin
          $display("X_RESET unknown %s %s, clk edge %0d", names[index], phase, edge_count);
        end
      end
    end
  endtask

  initial begin
    unknown_edges = 0;

    // both resets asserted together, then released together
    for (int edge_count = 1; edge_count <= ResetCycles; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (edge_count > SettleCycles) begin
        check_controls("in reset", edge_count);
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int edge_count = 1; edge_count <= RunCycles; edge_count++) begin
      @(posedge clk);
      #0.1;
      check_controls("after reset", edge_count);
    end

    if (unknown_edges > 0) begin
      $error("X_RESET FAIL: %0d unknown control outputs after reset", unknown_edges);
    end else begin
      $display("X_RESET PASS: no control output unknown from %0d cycles into reset to %0d cycles after it",
               SettleCycles, RunCycles);
    end
    $finish;
  end

endmodule
