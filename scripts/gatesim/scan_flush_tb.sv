`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 16384;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_tb = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;
  logic [9:0] pattern [0:MAX_CYCLES-1];
  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  // SHIFT MODE
  // Every clock port runs at 10 ns, in phase, with scan_en held high.
  always #5 clk_core = ~clk_core;
  always #5 clk_axi = ~clk_axi;
  always #5 clk_tb = ~clk_tb;

  cre dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_tb        (clk_tb),
    .rst_core_n    (1'b1),
    .rst_axi_n     (1'b1),
    .rst_tb_n      (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lookup_valid  (1'b0),
    .lookup_data   (48'd0),
    .lookup_ready  (),
    .victim_valid  (),
    .victim_ready  (1'b1),
    .victim_data   (),
    .dma_valid     (1'b0),
    .dma_data      (16'd0),
    .dma_ready     (),
    .fill_valid    (1'b0),
    .fill_data     (16'd0),
    .fill_ready    (),
    .timer_valid   (1'b0),
    .timer_data    (40'd0),
    .timer_ready   (),
    .time_gray     (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // SHIFT AND TRACE
  // Each line holds the scan outputs sampled before a rising edge and the scan inputs that the
  // edge captures, so that a chain of length L repeats the input of line n at line n+L.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: needs +pattern, +trace and +cycles up to %0d", MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_flush_tb: cannot write %s", trace_file);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      scan_in = pattern[cycle];
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #9;
    end
    $fclose(trace);
    $display("scan_flush_tb: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
