`timescale 1ns / 1ps

module rti_xcheck_tb;

  // CLOCKS
  // The fabric clock starts 0.3 ns late so that the two clocks' edges never coincide.
  localparam real CORE_HALF_NS = 0.4445;
  localparam real FABRIC_HALF_NS = 1.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  // PORTS
  // Every input is known from time 0.
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         ray_valid = 1'b0;
  logic         ray_ready;
  logic [255:0] ray_data = '0;
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [255:0] vtx_data = '0;
  logic         hit_valid;
  logic         hit_ready = 1'b1;
  logic [127:0] hit_data;
  logic [511:0] lsu_in = '0;
  logic [511:0] lsu_out;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [6:0]   scan_in = '0;
  logic [6:0]   scan_out;

  // Bus multiplexer of a one-slave interconnect: HREADY is the slave's own only in its data phase.
  logic ahb_data_phase = 1'b0;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  rti_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .lsu_in(lsu_in),
    .lsu_out(lsu_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CYCLE COUNTS
  // Rising edges since time 0
  int core_cycle = 0;
  int fabric_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // FAULT LOG
  int unknown_count = 0;
  int fault_count = 0;

  function automatic void unknown(string name, string domain, int cycle);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("UNKNOWN %s at %0t, %s cycle %0d", name, $realtime, domain, cycle);
    end
  endfunction

  function automatic void fault(string text);
    fault_count++;
    $display("FAULT %s at %0t", text, $realtime);
  endfunction

  function automatic void conclude();
    if (unknown_count == 0 && fault_count == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, %0d other faults", unknown_count, fault_count);
      $fatal(1, "unknown control outputs after reset");
    end
  endfunction

  // CHECKS
  // Outputs are sampled at the falling edge, half a cycle after the flops behind them moved.
  // Checking of each domain starts when its reset port is released after the minimum length.
  logic core_checking = 1'b0;
  logic fabric_checking = 1'b0;

  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(ray_ready)) unknown("ray_ready", "core", core_cycle);
      if ($isunknown(vtx_ready)) unknown("vtx_ready", "core", core_cycle);
      if ($isunknown(hit_valid)) unknown("hit_valid", "core", core_cycle);
      if (hit_valid === 1'b1 && $isunknown(hit_data)) unknown("hit_data with hit_valid", "core", core_cycle);
    end
    if (core_cycle >= 2 && $isunknown(lsu_out)) begin
      unknown("lsu_out", "core", core_cycle);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", "fabric", fabric_cycle);
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", "fabric", fabric_cycle);
    end
  end

  // RETURN BUS TRAFFIC
  always @(posedge core_clk) begin
    for (int w = 0; w < 16; w++) begin
      lsu_in[w * 32 +: 32] <= $urandom();
    end
  end

  // RESETS
  // Both reset ports are low from time 0. Each is held for exactly its minimum length in rising edges of
  // both clocks, then released at the next falling edge of its own clock. The ports that must take
  // nothing in reset are low by then.
  // A longer core reset can be tried with +core_reset_edges=N.
  int core_reset_core_edges = 16;
  localparam int CORE_RESET_FABRIC_EDGES = 4;
  localparam int FABRIC_RESET_FABRIC_EDGES = 8;
  localparam int FABRIC_RESET_CORE_EDGES = 8;

  initial begin
    void'($value$plusargs("core_reset_edges=%d", core_reset_core_edges));
    wait (core_cycle >= core_reset_core_edges && fabric_cycle >= CORE_RESET_FABRIC_EDGES);
    @(negedge core_clk);
    if (ray_ready !== 1'b0) fault("ray_ready not low at the end of the core reset");
    if (vtx_ready !== 1'b0) fault("vtx_ready not low at the end of the core reset");
    if (hit_valid !== 1'b0) fault("hit_valid not low at the end of the core reset");
    core_rst_n = 1'b1;
    core_checking = 1'b1;
    $display("core_rst_n released at %0t after %0d core and %0d fabric edges", $realtime, core_cycle, fabric_cycle);
  end

  initial begin
    wait (fabric_cycle >= FABRIC_RESET_FABRIC_EDGES && core_cycle >= FABRIC_RESET_CORE_EDGES);
    @(negedge fabric_clk);
    if (ahb_hreadyout !== 1'b0) fault("ahb_hreadyout not low at the end of the fabric reset");
    fabric_rst_n = 1'b1;
    fabric_checking = 1'b1;
    $display("fabric_rst_n released at %0t after %0d fabric and %0d core edges", $realtime, fabric_cycle, core_cycle);
  end

  // STIMULUS
  // FP32 constants of the rays
  localparam logic [31:0] F_0_5 = 32'h3F00_0000;
  localparam logic [31:0] F_1_0 = 32'h3F80_0000;
  localparam logic [31:0] F_0_25 = 32'h3E80_0000;
  localparam logic [31:0] F_MINUS_0_125 = 32'hBE00_0000;
  localparam logic [31:0] F_100_25 = 32'h42C8_8000;
  localparam logic [31:0] F_101_5 = 32'h42CB_0000;
  localparam logic [31:0] F_1000 = 32'h447A_0000;
  localparam logic [31:0] F_NAN = 32'h7FC0_0000;

  localparam int CORE_TIMEOUT = 4000;

  int rays_sent = 0;
  int records_taken = 0;
  logic records_paced = 1'b0;

  function automatic logic [255:0] ray_record(logic [15:0] tag, logic [15:0] id, logic [31:0] origin_x,
                                              logic [31:0] direction_x, logic [31:0] direction_y);
    return {tag, id, F_1000, F_1_0, direction_y, direction_x, F_0_5, F_100_25, origin_x};
  endfunction

  // A strip of 16 micro-triangles in the plane z = 50 of a grid at the origin with scale 1. Beat 8 enters at the
  // second vertex of the passed edge and brings its own B.
  function automatic logic [255:0] vertex_beat(logic [15:0] tag, int index);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = 4'(index);
    beat[4] = 1'b0;
    beat[15:5] = 11'(100 + 4 * index);
    beat[26:16] = 11'(index % 2 == 0 ? 110 : 90);
    beat[37:27] = 11'd50;
    if (index == 8) begin
      beat[38] = 1'b1;
      beat[39] = 1'b1;
      beat[81:71] = 11'd134;
      beat[92:82] = 11'd90;
      beat[103:93] = 11'd50;
    end
    if (index == 0) begin
      beat[48:38] = 11'd90;
      beat[59:49] = 11'd90;
      beat[70:60] = 11'd50;
      beat[81:71] = 11'd110;
      beat[92:82] = 11'd90;
      beat[103:93] = 11'd50;
      beat[119:104] = tag;
    end
    return beat;
  endfunction

  task automatic send_beat(logic [255:0] beat);
    int waited;
    vtx_data <= beat;
    vtx_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (vtx_ready !== 1'b1 && waited < CORE_TIMEOUT);
    if (waited >= CORE_TIMEOUT) begin
      fault("vtx_ready never rose");
      conclude();
    end
    vtx_valid <= 1'b0;
  endtask

  task automatic send_subtriangle(logic [15:0] tag);
    for (int k = 0; k < 16; k++) begin
      send_beat(vertex_beat(tag, k));
    end
  endtask

  task automatic send_ray(logic [255:0] record);
    int waited;
    ray_data <= record;
    ray_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (ray_ready !== 1'b1 && waited < CORE_TIMEOUT);
    if (waited >= CORE_TIMEOUT) begin
      fault("ray_ready never rose");
      conclude();
    end
    ray_valid <= 1'b0;
    rays_sent++;
  endtask

  // hit_ready is held low from the first beat until 150 cycles after the last ray, so that the output
  // queue fills and raises hold, and then it is low one cycle in three.
  always @(posedge core_clk) begin
    if (core_checking && hit_valid === 1'b1 && hit_ready) begin
      records_taken <= records_taken + 1;
    end
    if (records_paced) begin
      hit_ready <= core_cycle % 3 != 0;
    end
  end

  task automatic core_traffic();
    int waited;
    repeat (300) @(posedge core_clk);

    hit_ready <= 1'b0;
    send_subtriangle(16'd1);
    for (int r = 0; r < 14; r++) begin
      send_ray(ray_record(16'd1, 16'(r), r % 2 == 0 ? F_100_25 : F_101_5,
                          r % 3 == 0 ? F_0_25 : 32'd0, r % 3 == 1 ? F_MINUS_0_125 : 32'd0));
    end
    send_ray(ray_record(16'd0, 16'd100, F_100_25, 32'd0, 32'd0));
    send_ray(ray_record(16'd1, 16'd101, F_NAN, 32'd0, 32'd0));

    send_subtriangle(16'd2);
    send_ray(ray_record(16'd2, 16'd200, F_100_25, 32'd0, 32'd0));
    send_ray(ray_record(16'd2, 16'd201, F_101_5, F_0_25, F_MINUS_0_125));

    repeat (150) @(posedge core_clk);
    records_paced <= 1'b1;

    waited = 0;
    while (records_taken < rays_sent && waited < CORE_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (records_taken != rays_sent) begin
      fault($sformatf("%0d of %0d hit records arrived", records_taken, rays_sent));
    end

    repeat (200) @(posedge core_clk);
  endtask

  // AHB-LITE MASTER
  localparam int FABRIC_TIMEOUT = 200;

  int ahb_errors = 0;

  task automatic ahb_access(logic [7:0] address, logic write, logic [31:0] write_data, logic [2:0] size);
    int waited;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < FABRIC_TIMEOUT);
    if (waited >= FABRIC_TIMEOUT) begin
      fault($sformatf("AHB-Lite address phase at 0x%02h never accepted", address));
      conclude();
    end

    ahb_data_phase <= 1'b1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write_data;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < FABRIC_TIMEOUT);
    if (waited >= FABRIC_TIMEOUT) begin
      fault($sformatf("AHB-Lite access to 0x%02h never completed", address));
      conclude();
    end
    $display("AHB-Lite %s 0x%02h: hrdata %h, hresp %b", write ? "write" : "read", address, ahb_hrdata, ahb_hresp);
    if (ahb_hresp === 1'b1) ahb_errors++;
    if (!write && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) begin
      unknown($sformatf("ahb_hrdata after a read of 0x%02h", address), "fabric", fabric_cycle);
    end
    ahb_data_phase <= 1'b0;
  endtask

  task automatic fabric_traffic();
    wait (fabric_checking && core_checking);
    repeat (100) @(posedge fabric_clk);
    ahb_access(8'h00, 1'b0, 32'd0, 3'b010);
    ahb_access(8'h28, 1'b0, 32'd0, 3'b010);
    ahb_access(8'h10, 1'b0, 32'd0, 3'b010);
    ahb_access(8'h08, 1'b1, 32'h0000_0200, 3'b010);
    ahb_access(8'h08, 1'b0, 32'd0, 3'b010);
    ahb_access(8'h04, 1'b0, 32'd0, 3'b001);
    repeat (300) @(posedge fabric_clk);
    ahb_access(8'h0C, 1'b0, 32'd0, 3'b010);
    ahb_access(8'h10, 1'b0, 32'd0, 3'b010);
    ahb_access(8'h14, 1'b0, 32'd0, 3'b010);
    if (ahb_errors != 1) fault($sformatf("%0d AHB-Lite ERROR responses where one was expected", ahb_errors));
  endtask

  // SEQUENCE
  initial begin
    wait (core_checking && fabric_checking);
    fork
      core_traffic();
      fabric_traffic();
    join
    $display("%0d rays sent, %0d hit records taken, %0d core cycles", rays_sent, records_taken, core_cycle);
    conclude();
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog at %0t", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
