`timescale 1ns / 1ps

module xcheck_tb;

  localparam int WATCHED = 20;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_tb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_tb_n = 1'b0;
  logic [15:0] time_count = '0;
  logic [9:0] scan_out;
  logic lookup_ready;
  logic victim_valid;
  logic dma_ready;
  logic fill_ready;
  logic timer_ready;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  int cycles;

  // CLOCKS
  // clk_axi rises with every other clk_core edge, from its own process so that both trees see
  // their edges in the same time step. clk_tb is asynchronous to both.
  initial begin
    #0.588;
    forever begin
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #0.588;
      clk_core = 1'b0;
      #0.588;
    end
  end

  initial begin
    #0.37;
    forever begin
      clk_tb = ~clk_tb;
      #3.2;
    end
  end

  // Gray time count, one step per timebase cycle
  always @(negedge clk_tb)
    time_count <= time_count + 16'd1;

  // RESETS
  // Every reset is asserted from the start, with the clocks running, and each is released
  // asynchronously after the specification's minimum of 8 cycles of its own clock.
  initial begin
    repeat (8) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge clk_axi);
    #0.5 rst_axi_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge clk_tb);
    #1.1 rst_tb_n = 1'b1;
  end

  cre dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_tb        (clk_tb),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_tb_n      (rst_tb_n),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out),
    .lookup_valid  (1'b0),
    .lookup_data   (48'd0),
    .lookup_ready  (lookup_ready),
    .victim_valid  (victim_valid),
    .victim_ready  (1'b1),
    .victim_data   (),
    .dma_valid     (1'b0),
    .dma_data      (16'd0),
    .dma_ready     (dma_ready),
    .fill_valid    (1'b0),
    .fill_data     (16'd0),
    .fill_ready    (fill_ready),
    .timer_valid   (1'b0),
    .timer_data    (40'd0),
    .timer_ready   (timer_ready),
    .time_gray     (time_count ^ (time_count >> 1)),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // WATCHED OUTPUTS
  // Bits 9 to 0 are scan_out[9:0].
  wire [WATCHED-1:0] watched = {lookup_ready, victim_valid, dma_ready, fill_ready, timer_ready,
                                s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                                s_axi_rvalid, scan_out};
  int unknown [WATCHED];
  int first_unknown [WATCHED];
  int last_unknown [WATCHED];

  function automatic string watched_name(int bit_index);
    case (bit_index)
      19: return "lookup_ready";
      18: return "victim_valid";
      17: return "dma_ready";
      16: return "fill_ready";
      15: return "timer_ready";
      14: return "s_axi_awready";
      13: return "s_axi_wready";
      12: return "s_axi_bvalid";
      11: return "s_axi_arready";
      10: return "s_axi_rvalid";
      default: return $sformatf("scan_out[%0d]", bit_index);
    endcase
  endfunction

  // IDLE RUN AND CHECK
  // Outputs are sampled at every falling core edge from the release of the last reset on.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("xcheck_tb: needs +cycles");
      $fatal(1);
    end
    for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
      unknown[bit_index] = 0;
      first_unknown[bit_index] = -1;
      last_unknown[bit_index] = -1;
    end

    wait (rst_core_n && rst_axi_n && rst_tb_n);
    $display("xcheck_tb: last reset released at %0.3f ns", $realtime);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int bit_index = 0; bit_index < WATCHED; bit_index++) begin
        if ($isunknown(watched[bit_index])) begin
          unknown[bit_index]++;
          if (first_unknown[bit_index] < 0)
            first_unknown[bit_index] = cycle;
          last_unknown[bit_index] = cycle;
        end
      end
    end

    for (int bit_index = WATCHED - 1; bit_index >= 0; bit_index--)
      $display("watch %s %0d %0d %0d %0d %b",
               watched_name(bit_index),
               cycles, unknown[bit_index], first_unknown[bit_index], last_unknown[bit_index],
               watched[bit_index]);
    $finish;
  end

endmodule
