`timescale 1ns / 1ps

module rti_scan_tb;

`ifdef RTI_TOP
  localparam int CHAINS = 7;
`else
  localparam int CHAINS = 4;
`endif

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  // DESIGN IN SHIFT MODE
  // Scan enable high, functional resets released and every other input low.
`ifdef RTI_TOP
  rti_top dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .fabric_clk(clock),
    .fabric_rst_n(1'b1),
    .ray_valid(1'b0),
    .ray_data(256'd0),
    .vtx_valid(1'b0),
    .vtx_data(256'd0),
    .hit_ready(1'b0),
    .lsu_in(512'd0),
    .ahb_hsel(1'b0),
    .ahb_haddr(8'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rti_tile dut (
    .core_clk(clock),
    .hold(1'b0),
    .reset_in(1'b0),
    .index_in(4'd0),
    .lead_in('0),
    .trail_in('0),
    .bus_in(64'd0),
    .scan_en_in(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // PATTERN
  // A short burst, different in each chain so that chains swapped or joined show up, and then zeros. Every
  // flop passes both values and both edges, and toggles only a few times, which keeps the array fast.
  function automatic logic pattern(input int chain, input int cycle);
    return cycle == 0 || cycle == 1 || cycle == 3 || cycle == 5 + chain;
  endfunction

  // CHAIN LENGTHS FROM THE NETLIST
  int length [CHAINS];
  int invert [CHAINS];
  int known_after [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;
  int failed;
  int value;

  initial begin
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("SCAN FAIL, no length given for chain %0d", k);
        $finish;
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("SCAN FAIL, no inversion given for chain %0d", k);
        $finish;
      end
      invert[k] = value;
      cycles = (2 * length[k] + 64 > cycles) ? 2 * length[k] + 64 : cycles;
      known_after[k] = -1;
      checked[k] = 0;
      errors[k] = 0;
      first_error[k] = -1;
    end

    // SHIFT
    // Every flop starts unknown, so a chain's output turns known exactly when the pattern's first bit
    // arrives. From then on it must repeat the input of as many cycles ago as the chain has flops.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (known_after[k] < 0 && !$isunknown(scan_out[k])) begin
          known_after[k] = cycle;
        end
        if (cycle >= length[k]) begin
          checked[k]++;
          if (scan_out[k] !== (pattern(k, cycle - length[k]) ^ (invert[k] != 0))) begin
            errors[k]++;
            if (first_error[k] < 0) begin
              first_error[k] = cycle;
            end
          end
        end
        scan_in[k] = pattern(k, cycle);
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // VERDICT
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops in the netlist, output inverted %0d, known after %0d cycles, %0d bits checked, %0d wrong",
        k, length[k], invert[k], known_after[k], checked[k], errors[k]);
      if (known_after[k] != length[k]) begin
        $display("SCAN FAIL, chain %0d shifts through %0d cycles, not %0d", k, known_after[k], length[k]);
        failed = 1;
      end
      if (errors[k] != 0) begin
        $display("SCAN FAIL, chain %0d first differs from its input in cycle %0d", k, first_error[k]);
        failed = 1;
      end
      if (checked[k] <= length[k]) begin
        $display("SCAN FAIL, chain %0d was checked for fewer cycles than its length", k);
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
