`timescale 1ns/1ps

module cre_tb;
  import cre_tb_bench_pkg::*;

  // CLOCKS
  real period_ns = 1.176;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_tb = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #0.917;
    forever #(TB_PERIOD / 2.0) clk_tb = ~clk_tb;
  end

  // DESIGN
  cre_tb_pins pins ();

  logic        lookup_ready;
  logic        victim_valid;
  logic [15:0] victim_data;
  logic        dma_ready;
  logic        fill_ready;
  logic        timer_ready;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [9:0]  scan_out;

  cre dut (
    .clk_core      (clk_core),
    .rst_core_n    (pins.rst_core_n),
    .clk_axi       (clk_axi),
    .rst_axi_n     (pins.rst_axi_n),
    .clk_tb        (clk_tb),
    .rst_tb_n      (pins.rst_tb_n),
    .lookup_valid  (pins.lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_data   (pins.lookup_data),
    .victim_valid  (victim_valid),
    .victim_ready  (pins.victim_ready),
    .victim_data   (victim_data),
    .dma_valid     (pins.dma_valid),
    .dma_ready     (dma_ready),
    .dma_data      (pins.dma_data),
    .fill_valid    (pins.fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (pins.fill_data),
    .timer_valid   (pins.timer_valid),
    .timer_ready   (timer_ready),
    .timer_data    (pins.timer_data),
    .time_gray     (pins.time_gray),
    .s_axi_awvalid (pins.s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (pins.s_axi_awaddr),
    .s_axi_wvalid  (pins.s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (pins.s_axi_wdata),
    .s_axi_wstrb   (pins.s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (pins.s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (pins.s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (pins.s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (pins.s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // PIN COPIES AND CLOCK EVENTS
  // The bench reads the outputs through copies taken on its request, never through a
  // continuous path, because Verilator does not settle a loop through a virtual interface.
  always @(pins.sample_request) begin
    pins.lookup_ready = lookup_ready;
    pins.victim_valid = victim_valid;
    pins.victim_data = victim_data;
    pins.dma_ready = dma_ready;
    pins.fill_ready = fill_ready;
    pins.timer_ready = timer_ready;
    pins.s_axi_awready = s_axi_awready;
    pins.s_axi_wready = s_axi_wready;
    pins.s_axi_bvalid = s_axi_bvalid;
    pins.s_axi_bresp = s_axi_bresp;
    pins.s_axi_arready = s_axi_arready;
    pins.s_axi_rvalid = s_axi_rvalid;
    pins.s_axi_rdata = s_axi_rdata;
    pins.s_axi_rresp = s_axi_rresp;
    ->pins.sample_done;
  end

  always @(negedge clk_core) begin
    pins.axi_high = clk_axi;
    ->pins.core_fall;
  end

  always @(negedge clk_tb)
    ->pins.tb_fall;

  // RUN
  cre_bench bench;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(pins, period_ns);
    fork
      bench.run_ports();
      bench.run_timebase();
    join_none
    bench.run();
  end

  // Watchdog. Every run ends well inside 340,000 core cycles.
  initial begin
    #1;
    #(340000.0 * period_ns);
    bench.fail("watchdog: the run did not end");
    bench.finish_run();
  end

endmodule
