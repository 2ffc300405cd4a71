module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 10;
`else
  localparam int Chains = 2;
`endif
  localparam int MaxCycles = 16384;
  localparam int Settle = 8;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  bit [MaxCycles-1:0] sent [Chains];
  bit [MaxCycles-1:0] seen [Chains];

`ifdef SCAN_PROBES
  // spare flops put on a chain by an ECO, named by the script
  `include "scan_probes.svh"
  bit [MaxCycles-1:0] probed [Probes];
`endif

  // shift mode: both clock ports on the tester clock, resets inactive
`ifdef SCAN_TOP
  sequim_gc dut (
    .clk(clk),
    .clk_cfg(clk),
    .rst_n(1'b1),
    .rst_cfg_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  gc_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #20 clk = ~clk;

  // a stream that repeats a chain input after the given number of cycles
  function automatic bit in_step(input bit [MaxCycles-1:0] stream, input int input_chain, input int length,
                                 input bit invert, input int cycles);
    for (int t = length + Settle; t < cycles; t++) begin
      if (stream[t] != (sent[input_chain][t - length] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // the chain input and delay that a stream repeats, source -1 for none
  function automatic void repeats(input bit [MaxCycles-1:0] stream, input int first, input int longest,
                                  input int cycles, output int source, output int lag);
    source = -1;
    lag = 0;
    for (int from = 0; from < Chains && lag == 0; from++) begin
      automatic int input_chain = (first + from) % Chains;
      for (int length = 1; length <= longest && lag == 0; length++) begin
        if (in_step(stream, input_chain, length, 1'b0, cycles)) begin
          lag = length;
          source = input_chain;
        end
      end
    end
  endfunction

  initial begin
    int cycles;
    int longest;
    int lag;
    int source;

    if (!$value$plusargs("longest=%d", longest)) begin
      $display("SCAN ERROR no +longest given");
      $finish;
    end
    cycles = longest + 512;
    if (cycles > MaxCycles) begin
      $display("SCAN ERROR +longest=%0d is beyond the bench's %0d cycles", longest, MaxCycles);
      $finish;
    end

    // data changes at the falling edge and is seen just before it
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = 1'($urandom_range(0, 1));
        scan_in[chain] = sent[chain][t];
      end
`ifdef SCAN_PROBES
      for (int probe = 0; probe < Probes; probe++) begin
        probed[probe][t] = probe_q[probe];
      end
`endif
    end

    // A chain of length L gives back at cycle t what went in at t - L. Each
    // chain is held to the length traced in the netlist, and searched for
    // where it is untraced or out of step.
    for (int chain = 0; chain < Chains; chain++) begin
      int traced;
      int invert;
      traced = 0;
      invert = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), traced));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert));
      if (traced > 0 && traced <= longest && in_step(seen[chain], chain, traced, invert[0], cycles)) begin
        $display("SCAN chain %0d length %0d", chain, traced);
        continue;
      end
      repeats(seen[chain], chain, longest, cycles, source, lag);
      if (source == chain) begin
        $display("SCAN chain %0d length %0d", chain, lag);
      end else if (source >= 0) begin
        $display("SCAN chain %0d crossed: scan_out[%0d] repeats scan_in[%0d] after %0d cycles",
                 chain, chain, source, lag);
      end else begin
        $display("SCAN chain %0d broken: scan_out[%0d] repeats no scan input within %0d cycles",
                 chain, chain, longest);
      end
    end

    // a flop at place k of a chain repeats its input after k cycles
`ifdef SCAN_PROBES
    for (int probe = 0; probe < Probes; probe++) begin
      repeats(probed[probe], 0, longest, cycles, source, lag);
      if (source >= 0) begin
        $display("SCAN probe %s on chain %0d as flop %0d", probe_names[probe], source, lag);
      end else begin
        $display("SCAN probe %s repeats no scan input within %0d cycles", probe_names[probe], longest);
      end
    end
`endif
    $display("SCAN DONE");
    $finish;
  end

endmodule
