// Self-checking top-level testbench of the receive placer.
`timescale 1ns/1ps

module rxp_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  real period_ns = 0.943;
  real core_high_ns = 0.472;
  real core_low_ns = 0.471;

  initial begin
    int high_ps;
    int total_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    total_ps = int'(period_ns * 1000.0);
    high_ps = (total_ps + 1) / 2;
    core_high_ns = high_ps / 1000.0;
    core_low_ns = (total_ps - high_ps) / 1000.0;
    #(core_low_ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  // APB clock phase is unrelated to the core clock
  initial begin
    #3.217;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  // DESIGN PORTS
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [63:0] ing_header = '0;
  logic [511:0] ing_data = '0;

  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [63:0] axi_awaddr;
  logic [1:0] axi_awid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [1:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;

  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [287:0] cpl_record;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  rxp_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_header  (ing_header),
    .ing_data    (ing_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_record  (cpl_record),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  `include "rxp_tb_state.svh"
  `include "rxp_tb_check.svh"
  `include "rxp_tb_agents.svh"
  `include "rxp_tb_engine.svh"
  `include "rxp_tb_sweeps.svh"
  `include "rxp_tb_arms.svh"
  `include "rxp_tb_tests.svh"
  `include "rxp_tb_stall.svh"
  `include "rxp_tb_rate.svh"

  // TEST SELECTION
  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_seed = seed;
    void'($urandom(seed));
    bench_init();

    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "races":          test_races();
      "axi":            test_axi();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "reset_both":     test_reset_both();
      "reset_crossing": test_reset_crossing();
      "registers":      test_registers();
      "random":         test_random();
      "stall_owed":     test_stall_owed();
      "lane_rate":      test_lane_rate();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // Every run is bounded in simulated time.
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 400000.0;
    #(limit_ns);
    fail("watchdog expired");
  end

endmodule
