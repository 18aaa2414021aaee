interface cre_tb_pins;

  // DRIVEN BY THE BENCH
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        rst_tb_n = 1'b0;
  logic        lookup_valid = 1'b0;
  logic [47:0] lookup_data = '0;
  logic        victim_ready = 1'b0;
  logic        dma_valid = 1'b0;
  logic [15:0] dma_data = '0;
  logic        fill_valid = 1'b0;
  logic [15:0] fill_data = '0;
  logic        timer_valid = 1'b0;
  logic [39:0] timer_data = '0;
  logic [15:0] time_gray = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rready = 1'b0;

  // COPIES OF THE OUTPUTS, TAKEN ON REQUEST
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

  // CLOCK EVENTS
  logic        axi_high = 1'b0;   // clk_axi rose at the last core edge
  event        core_fall;
  event        tb_fall;
  event        sample_request;
  event        sample_done;

endinterface
