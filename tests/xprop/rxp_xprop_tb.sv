`timescale 1ns/1ps

module rxp_xprop_tb;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic ing_valid = 1'b0;
  logic [63:0] ing_header = '0;
  logic [511:0] ing_data = '0;
  logic axi_awready = 1'b1;
  logic axi_wready = 1'b1;
  logic axi_bvalid = 1'b0;
  logic [1:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic cpl_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  wire [19:0] scan_out;
  wire ing_ready;
  wire axi_awvalid;
  wire [63:0] axi_awaddr;
  wire [1:0] axi_awid;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  wire [511:0] axi_wdata;
  wire [63:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bready;
  wire cpl_valid;
  wire [287:0] cpl_record;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  bit apply_reset = 1'b1;
  bit judging = 1'b0;
  int errors = 0;
  int edges = 0;

  always #0.4715 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5.0 apb_clk = ~apb_clk;
  end

  rxp_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out),
    .ing_valid(ing_valid), .ing_ready(ing_ready), .ing_header(ing_header), .ing_data(ing_data),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr), .axi_awid(axi_awid),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bid(axi_bid),
    .axi_bresp(axi_bresp), .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_record(cpl_record),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // CONTROL OUTPUTS
  task automatic check_outputs(input string where);
    logic [6:0] control;
    control = {ing_ready, axi_awvalid, axi_wvalid, axi_bready, cpl_valid, apb_pready, apb_pslverr};
    if ($isunknown(control)) begin
      errors++;
      if (errors <= 10)
        $display("XPROP unknown control output at %s, %0t: ing_ready %b awvalid %b wvalid %b bready %b cpl_valid %b pready %b pslverr %b",
                 where, $realtime, ing_ready, axi_awvalid, axi_wvalid, axi_bready, cpl_valid, apb_pready, apb_pslverr);
    end
  endtask

  always @(posedge core_clk) begin
    edges++;
    if (judging)
      check_outputs("core_clk edge");
  end

  always @(posedge apb_clk)
    if (judging)
      check_outputs("apb_clk edge");

  // APB ACCESS
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1 && $realtime < 1.0e6);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    if ($test$plusargs("no_reset"))
      apply_reset = 1'b0;
    if (!apply_reset) begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end
    #40.0;
    // Reset has acted once both clocks have run through it
    judging = 1'b1;
    #2.5;
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;

    // Registers, a wheel clear, an arm and one fragment
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h008, 32'h0);
    repeat (300) @(posedge core_clk);
    apb_access(1'b1, 12'h010, 32'h0000_4000);
    apb_access(1'b1, 12'h018, 32'd5);
    apb_access(1'b1, 12'h01C, {6'd1, 8'd9, 8'd1, 10'd5});
    repeat (100) @(posedge core_clk);
    #0.1;
    ing_valid = 1'b1;
    ing_header = {40'd0, 6'd1, 8'd0, 10'd5};
    ing_data = {16{32'hA5A5_0001}};
    @(posedge core_clk);
    while (ing_ready !== 1'b1 && edges < 2000)
      @(posedge core_clk);
    #0.1;
    ing_valid = 1'b0;
    repeat (40) @(posedge core_clk);
    #0.1;
    axi_bvalid = 1'b1;
    axi_bid = 2'd1;
    @(posedge core_clk);
    while (axi_bready !== 1'b1 && edges < 2000)
      @(posedge core_clk);
    #0.1;
    axi_bvalid = 1'b0;
    repeat (200) @(posedge core_clk);
    apb_access(1'b0, 12'h038, 32'h0);

    if (errors == 0)
      $display("XPROP PASS after %0d core edges", edges);
    else
      $display("XPROP FAIL %0d unknown control outputs", errors);
    $finish;
  end

endmodule
