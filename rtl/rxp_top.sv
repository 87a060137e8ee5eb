// Top level of the receive placer: shared units around four lane partitions.
module rxp_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,          // bits 19:16 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [63:0]  ing_header,
  input  logic [511:0] ing_data,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_awaddr,
  output logic [1:0]   axi_awid,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [287:0] cpl_record,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // RESETS
  // Each reset is released in its own domain and also brought into the other
  // one, where it clears that domain's end of both crossings.
  // The synchronizers clear asynchronously on these, every other flop
  // resets synchronously on them.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_released_apb;              // core reset released in the APB domain, falls with core_rst_n
  logic apb_released_core;              // APB reset released in the core domain, falls with apb_rst_n
  logic core_up_apb;                    // core reset as seen by the APB domain's logic
  logic apb_up_core;                    // APB reset as seen by the core domain's logic
  logic apb_ends_settled;
  logic apb_end_cleared;
  logic core_link_rst_n;
  logic apb_link_rst_n;

  rxp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // Port gating has its own synchronizers, one by the ingress pins and one
  // by the host pins, so that the outputs are not timed through the reset
  // tree of the core registers. They release at the same edge as it.
  logic core_rst_ingress_n;
  logic core_rst_host_n;

  rxp_reset_sync u_core_reset_ingress (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_ingress_n)
  );

  rxp_reset_sync u_core_reset_host (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_host_n)
  );

  // Each lane's reset input has its own synchronizer beside the lane, for
  // the same reason.
  logic [3:0] lane_rst_n;

  for (genvar k = 0; k < 4; k++) begin : g_lane_reset
    rxp_reset_sync u_sync (
      .clk       (core_clk),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (lane_rst_n[k])
    );
  end

  rxp_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  rxp_reset_sync u_core_reset_apb (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_released_apb)
  );

  rxp_reset_sync u_apb_reset_core (
    .clk       (core_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_released_core)
  );

  // The other domain's reset falls at any point of a cycle, so each domain's
  // logic takes it only at its own clock edges. The APB domain takes the fall
  // of core_rst_n at the next apb_clk edge, and the core domain takes the APB
  // reset through a synchronizer.
  rxp_reset_view u_core_up_apb (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up_apb)
  );

  rxp_sync u_apb_up_core (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .data_in  (apb_released_core),
    .data_out (apb_up_core)
  );

  // A core reset can be shorter than an APB cycle. The core ends stay cleared
  // until the APB ends have taken their state after it, or a request toggle
  // still held there would be taken as a new command. This chain releases two
  // edges after core_up_apb rises, and core_up_apb is low for an edge at least.
  rxp_reset_sync u_core_reset_apb_ends (
    .clk       (apb_clk),
    .rst_in_n  (core_released_apb),
    .test_mode (test_mode),
    .rst_out_n (apb_ends_settled)
  );

  rxp_sync u_apb_end_cleared (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .data_in  (apb_ends_settled),
    .data_out (apb_end_cleared)
  );

  assign core_link_rst_n = core_rst_sync_n & apb_up_core & apb_end_cleared;
  assign apb_link_rst_n = apb_rst_sync_n & core_up_apb;

  // LANE BUSES
  logic         frag_valid [4];
  logic [7:0]   frag_msg [4];
  logic [7:0]   frag_num [4];
  logic [5:0]   frag_gen [4];
  logic [511:0] frag_data [4];
  logic [3:0]   frag_credit;
  logic [3:0]   frag_drop;
  logic [1:0]   frag_drop_code [4];
  logic         ctl_valid [4];
  logic [1:0]   ctl_op [4];
  logic [7:0]   ctl_msg [4];
  logic [57:0]  ctl_arg [4];
  logic [3:0]   ctl_credit;
  logic [3:0]   ctl_accept;
  logic [3:0]   ctl_reject;
  logic         out_valid [4];
  logic [3:0]   out_ready;
  logic         out_record [4];
  logic         out_closing [4];
  logic [13:0]  out_result [4];
  logic [7:0]   out_msg [4];
  logic [57:0]  out_addr [4];
  logic [511:0] out_data [4];
  logic         whl_valid [4];
  logic         whl_set [4];
  logic [7:0]   whl_msg [4];
  logic [7:0]   whl_slot [4];

  // INGRESS PARSER
  logic         ing_ready_q;
  logic [3:0]   bus_valid;
  logic [7:0]   bus_msg;
  logic [7:0]   bus_num;
  logic [5:0]   bus_gen;
  logic [511:0] bus_data;

  rxp_parser u_parser (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .ing_valid   (ing_valid),
    .ing_ready_q (ing_ready_q),
    .ing_header  (ing_header),
    .ing_data    (ing_data),
    .frag_credit (frag_credit),
    .bus_valid   (bus_valid),
    .bus_msg     (bus_msg),
    .bus_num     (bus_num),
    .bus_gen     (bus_gen),
    .bus_data    (bus_data)
  );

  assign ing_ready = ing_ready_q & core_rst_ingress_n;

  // WHEEL CLEAR AND TICKS
  logic        clear_active;
  logic [7:0]  clear_row;
  logic        wheel_ready;
  logic        tick;
  logic [7:0]  tick_row;
  logic [16:0] tick_count;
  logic [15:0] interval;

  rxp_tick u_tick (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .interval     (interval),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .wheel_ready  (wheel_ready),
    .tick         (tick),
    .tick_row     (tick_row),
    .tick_count   (tick_count)
  );

  // DESCRIPTORS FROM APB
  logic [3:0]  lane_desc_valid;
  logic        lane_desc_arm;
  logic [7:0]  lane_desc_msg;
  logic [57:0] lane_desc_arg;
  logic [3:0]  lane_desc_take;

  // PER-LANE UNITS
  logic [3:0]   head_valid;
  logic [3:0]   head_valid_next;
  logic [3:0]   head_record_next;
  logic [3:0]   head_full_next;
  logic [3:0]   head_record;
  logic [3:0]   head_closing;
  logic [13:0]  head_result [4];
  logic [7:0]   head_msg [4];
  logic [57:0]  head_addr [4];
  logic [511:0] head_data [4];
  logic [3:0]   pop;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic       request_valid;
    logic       request_set;
    logic [7:0] request_msg;
    logic [7:0] request_slot;
    logic       expire_valid;
    logic [7:0] expire_msg;
    logic [7:0] expire_slot;
    logic [8:0] expire_revolution;
    logic       expire_take;
    logic [255:0] walk_bits;
    logic       scan_reading;
    logic       mux_valid;
    logic [1:0] mux_op;
    logic [7:0] mux_msg;
    logic [57:0] mux_arg;
    logic [8:0] arm_revolution;
    logic [8:0] sent_revolution;
    logic [57:0] lane_arg;

    rxp_station #(.WIDTH(534)) u_frag_station (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .scan_en   (scan_en),
      .in_valid  (bus_valid[k]),
      .in_data   ({bus_msg, bus_num, bus_gen, bus_data}),
      .out_valid (frag_valid[k]),
      .out_data  ({frag_msg[k], frag_num[k], frag_gen[k], frag_data[k]})
    );

    rxp_wheel u_wheel (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .scan_en       (scan_en),
      .clear_active  (clear_active),
      .clear_row     (clear_row),
      .wheel_ready   (wheel_ready),
      .tick          (tick),
      .request_valid (request_valid),
      .request_set   (request_set),
      .request_msg   (request_msg),
      .request_slot  (request_slot),
      .expire_valid  (expire_valid),
      .expire_msg    (expire_msg),
      .expire_slot   (expire_slot),
      .expire_revolution (expire_revolution),
      .expire_take   (expire_take),
      .walk_bits     (walk_bits),
      .scan_reading  (scan_reading)
    );

    rxp_station #(.WIDTH(17)) u_whl_station (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .scan_en   (scan_en),
      .in_valid  (whl_valid[k]),
      .in_data   ({whl_set[k], whl_msg[k], whl_slot[k]}),
      .out_valid (request_valid),
      .out_data  ({request_set, request_msg, request_slot})
    );

    rxp_ctl_mux u_ctl_mux (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .expire_valid (expire_valid),
      .expire_msg   (expire_msg),
      .expire_slot  (expire_slot),
      .expire_take  (expire_take),
      .desc_valid   (lane_desc_valid[k]),
      .desc_arm     (lane_desc_arm),
      .desc_msg     (lane_desc_msg),
      .desc_arg     (lane_desc_arg),
      .desc_take    (lane_desc_take[k]),
      .walk_bits    (walk_bits),
      .scan_reading (scan_reading),
      .ctl_credit   (ctl_credit[k]),
      .ctl_valid    (mux_valid),
      .ctl_op       (mux_op),
      .ctl_msg      (mux_msg),
      .ctl_arg      (mux_arg)
    );

    // REVOLUTION STAMP
    // An arm takes the revolution of its deadline, the first tick from the next one on whose row
    // is its slot. An expire takes the revolution of the row that the walker holds. The stamp is
    // loaded at the edge where the mux sends and joins the operation on its way to the station.
    assign arm_revolution = tick_count[16:8] + {8'd0, lane_desc_arg[15:8] < tick_count[7:0]};

    always_ff @(posedge core_clk) begin
      if (expire_take)
        sent_revolution <= expire_revolution;
      else if (lane_desc_take[k])
        sent_revolution <= arm_revolution;
    end

    always_comb begin
      lane_arg = mux_arg;
      if (mux_op == 2'd1)
        lane_arg[30:22] = sent_revolution;
      else if (mux_op == 2'd2)
        lane_arg[16:8] = sent_revolution;
    end

    rxp_station #(.WIDTH(68)) u_ctl_station (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .scan_en   (scan_en),
      .in_valid  (mux_valid),
      .in_data   ({mux_op, mux_msg, lane_arg}),
      .out_valid (ctl_valid[k]),
      .out_data  ({ctl_op[k], ctl_msg[k], ctl_arg[k]})
    );

    rxp_out_skid u_out_station (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .out_valid    (out_valid[k]),
      .out_ready_q  (out_ready[k]),
      .out_record   (out_record[k]),
      .out_closing  (out_closing[k]),
      .out_result   (out_result[k]),
      .out_msg      (out_msg[k]),
      .out_addr     (out_addr[k]),
      .out_data     (out_data[k]),
      .head_valid   (head_valid[k]),
      .head_record  (head_record[k]),
      .head_closing (head_closing[k]),
      .head_result  (head_result[k]),
      .head_msg     (head_msg[k]),
      .head_addr    (head_addr[k]),
      .head_data    (head_data[k]),
      .pop          (pop[k]),
      .head_valid_next  (head_valid_next[k]),
      .head_record_next (head_record_next[k]),
      .head_full_next   (head_full_next[k])
    );
  end

  // LANE PARTITIONS

  rxp_lane u_lane0 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .frag_valid     (frag_valid[0]),
    .frag_msg       (frag_msg[0]),
    .frag_num       (frag_num[0]),
    .frag_gen       (frag_gen[0]),
    .frag_data      (frag_data[0]),
    .frag_credit    (frag_credit[0]),
    .frag_drop      (frag_drop[0]),
    .frag_drop_code (frag_drop_code[0]),
    .ctl_valid      (ctl_valid[0]),
    .ctl_op         (ctl_op[0]),
    .ctl_msg        (ctl_msg[0]),
    .ctl_arg        (ctl_arg[0]),
    .ctl_credit     (ctl_credit[0]),
    .ctl_accept     (ctl_accept[0]),
    .ctl_reject     (ctl_reject[0]),
    .out_valid      (out_valid[0]),
    .out_ready      (out_ready[0]),
    .out_record     (out_record[0]),
    .out_closing    (out_closing[0]),
    .out_result     (out_result[0]),
    .out_msg        (out_msg[0]),
    .out_addr       (out_addr[0]),
    .out_data       (out_data[0]),
    .whl_valid      (whl_valid[0]),
    .whl_set        (whl_set[0]),
    .whl_msg        (whl_msg[0]),
    .whl_slot       (whl_slot[0])
  );

  rxp_lane u_lane1 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .frag_valid     (frag_valid[1]),
    .frag_msg       (frag_msg[1]),
    .frag_num       (frag_num[1]),
    .frag_gen       (frag_gen[1]),
    .frag_data      (frag_data[1]),
    .frag_credit    (frag_credit[1]),
    .frag_drop      (frag_drop[1]),
    .frag_drop_code (frag_drop_code[1]),
    .ctl_valid      (ctl_valid[1]),
    .ctl_op         (ctl_op[1]),
    .ctl_msg        (ctl_msg[1]),
    .ctl_arg        (ctl_arg[1]),
    .ctl_credit     (ctl_credit[1]),
    .ctl_accept     (ctl_accept[1]),
    .ctl_reject     (ctl_reject[1]),
    .out_valid      (out_valid[1]),
    .out_ready      (out_ready[1]),
    .out_record     (out_record[1]),
    .out_closing    (out_closing[1]),
    .out_result     (out_result[1]),
    .out_msg        (out_msg[1]),
    .out_addr       (out_addr[1]),
    .out_data       (out_data[1]),
    .whl_valid      (whl_valid[1]),
    .whl_set        (whl_set[1]),
    .whl_msg        (whl_msg[1]),
    .whl_slot       (whl_slot[1])
  );

  rxp_lane u_lane2 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .frag_valid     (frag_valid[2]),
    .frag_msg       (frag_msg[2]),
    .frag_num       (frag_num[2]),
    .frag_gen       (frag_gen[2]),
    .frag_data      (frag_data[2]),
    .frag_credit    (frag_credit[2]),
    .frag_drop      (frag_drop[2]),
    .frag_drop_code (frag_drop_code[2]),
    .ctl_valid      (ctl_valid[2]),
    .ctl_op         (ctl_op[2]),
    .ctl_msg        (ctl_msg[2]),
    .ctl_arg        (ctl_arg[2]),
    .ctl_credit     (ctl_credit[2]),
    .ctl_accept     (ctl_accept[2]),
    .ctl_reject     (ctl_reject[2]),
    .out_valid      (out_valid[2]),
    .out_ready      (out_ready[2]),
    .out_record     (out_record[2]),
    .out_closing    (out_closing[2]),
    .out_result     (out_result[2]),
    .out_msg        (out_msg[2]),
    .out_addr       (out_addr[2]),
    .out_data       (out_data[2]),
    .whl_valid      (whl_valid[2]),
    .whl_set        (whl_set[2]),
    .whl_msg        (whl_msg[2]),
    .whl_slot       (whl_slot[2])
  );

  rxp_lane u_lane3 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .frag_valid     (frag_valid[3]),
    .frag_msg       (frag_msg[3]),
    .frag_num       (frag_num[3]),
    .frag_gen       (frag_gen[3]),
    .frag_data      (frag_data[3]),
    .frag_credit    (frag_credit[3]),
    .frag_drop      (frag_drop[3]),
    .frag_drop_code (frag_drop_code[3]),
    .ctl_valid      (ctl_valid[3]),
    .ctl_op         (ctl_op[3]),
    .ctl_msg        (ctl_msg[3]),
    .ctl_arg        (ctl_arg[3]),
    .ctl_credit     (ctl_credit[3]),
    .ctl_accept     (ctl_accept[3]),
    .ctl_reject     (ctl_reject[3]),
    .out_valid      (out_valid[3]),
    .out_ready      (out_ready[3]),
    .out_record     (out_record[3]),
    .out_closing    (out_closing[3]),
    .out_result     (out_result[3]),
    .out_msg        (out_msg[3]),
    .out_addr       (out_addr[3]),
    .out_data       (out_data[3]),
    .whl_valid      (whl_valid[3]),
    .whl_set        (whl_set[3]),
    .whl_msg        (whl_msg[3]),
    .whl_slot       (whl_slot[3])
  );

  assign scan_out[19:16] = 4'd0;

  // MERGE UNIT
  logic         aw_pending;
  logic         w_pending;
  logic         issue_valid;
  logic [1:0]   issue_lane;
  logic [7:0]   issue_msg;
  logic [3:0]   b_done;
  logic [5:0]   outstanding [4];
  logic [3:0]   record_push;
  logic [3:0]   record_closing;
  logic [7:0]   record_msg [4];
  logic [270:0] record_body [4];
  logic [3:0]   record_room;

  rxp_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_full      (~out_ready),
    .head_valid_next  (head_valid_next),
    .head_record_next (head_record_next),
    .head_full_next   (head_full_next),
    .head_record    (head_record),
    .head_closing   (head_closing),
    .head_result    (head_result),
    .head_msg       (head_msg),
    .head_addr      (head_addr),
    .head_data      (head_data),
    .pop            (pop),
    .aw_pending     (aw_pending),
    .aw_addr        (axi_awaddr),
    .aw_id          (axi_awid),
    .axi_awready    (axi_awready),
    .w_pending      (w_pending),
    .w_data         (axi_wdata),
    .axi_wready     (axi_wready),
    .issue_valid    (issue_valid),
    .issue_lane     (issue_lane),
    .issue_msg      (issue_msg),
    .b_done         (b_done),
    .outstanding    (outstanding),
    .record_push    (record_push),
    .record_closing (record_closing),
    .record_msg     (record_msg),
    .record_body    (record_body),
    .record_room    (record_room)
  );

  assign axi_awvalid = aw_pending & core_rst_host_n;
  assign axi_wvalid = w_pending & core_rst_host_n;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'd1;
  assign axi_wstrb = '1;
  assign axi_wlast = 1'b1;

  // COMPLETION UNIT
  logic b_ready_q;
  logic cpl_valid_q;
  logic write_error;
  logic record_done;
  logic record_expired;

  rxp_completion u_completion (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .axi_bvalid     (axi_bvalid),
    .b_ready_q      (b_ready_q),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .b_done         (b_done),
    .issue_valid    (issue_valid),
    .issue_lane     (issue_lane),
    .issue_msg      (issue_msg),
    .outstanding    (outstanding),
    .record_push    (record_push),
    .record_closing (record_closing),
    .record_msg     (record_msg),
    .record_body    (record_body),
    .record_room    (record_room),
    .head_valid     (head_valid),
    .cpl_valid_q    (cpl_valid_q),
    .cpl_ready      (cpl_ready),
    .cpl_record     (cpl_record),
    .write_error    (write_error),
    .record_done    (record_done),
    .record_expired (record_expired)
  );

  assign axi_bready = b_ready_q & core_rst_host_n;
  assign cpl_valid = cpl_valid_q & core_rst_host_n;

  // COUNTERS
  logic [31:0] counter [8];

  rxp_counters u_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .frag_drop      (frag_drop),
    .frag_drop_code (frag_drop_code),
    .ctl_reject     (ctl_reject),
    .write_error    (write_error),
    .record_done    (record_done),
    .record_expired (record_expired),
    .counter        (counter)
  );

  // CROSSINGS
  logic        command_launch;
  logic        command_busy;
  logic        command_resend;
  logic        command_pending;
  logic        command_take;
  logic        command_write;
  logic [3:0]  command_index;
  logic [15:0] command_data;
  logic [31:0] command_result;
  logic        desc_launch;
  logic        desc_busy;
  logic        desc_pending;
  logic        desc_take;
  logic [68:0] desc_first;
  logic [68:0] desc_second;
  logic        desc_two;

  rxp_cdc_cmd u_command_crossing (
    .src_clk        (apb_clk),
    .src_rst_n      (apb_rst_sync_n),
    .src_link_rst_n (apb_link_rst_n),
    .src_resend     (command_resend),
    .src_launch     (command_launch),
    .src_busy       (command_busy),
    .dst_clk        (core_clk),
    .dst_rst_n      (core_rst_sync_n),
    .dst_link_rst_n (core_link_rst_n),
    .dst_pending    (command_pending),
    .dst_take       (command_take)
  );

  rxp_cdc_cmd u_desc_crossing (
    .src_clk        (apb_clk),
    .src_rst_n      (apb_rst_sync_n),
    .src_link_rst_n (apb_link_rst_n),
    .src_resend     (1'b0),
    .src_launch     (desc_launch),
    .src_busy       (desc_busy),
    .dst_clk        (core_clk),
    .dst_rst_n      (core_rst_sync_n),
    .dst_link_rst_n (core_link_rst_n),
    .dst_pending    (desc_pending),
    .dst_take       (desc_take)
  );

  // CORE REGISTERS
  rxp_core_regs u_core_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .command_pending (command_pending),
    .command_take    (command_take),
    .command_write   (command_write),
    .command_index   (command_index),
    .command_data    (command_data),
    .command_result  (command_result),
    .desc_pending    (desc_pending),
    .desc_take       (desc_take),
    .desc_first      (desc_first),
    .desc_second     (desc_second),
    .desc_two        (desc_two),
    .wheel_ready     (wheel_ready),
    .tick_row        (tick_row),
    .counter         (counter),
    .interval        (interval),
    .lane_desc_valid (lane_desc_valid),
    .lane_desc_arm   (lane_desc_arm),
    .lane_desc_msg   (lane_desc_msg),
    .lane_desc_arg   (lane_desc_arg),
    .lane_desc_take  (lane_desc_take),
    .lane_accept     (ctl_accept),
    .lane_reject     (ctl_reject)
  );

  // APB BLOCK
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  rxp_apb u_apb (
    .clk            (apb_clk),
    .rst_n          (apb_rst_sync_n),
    .link_rst_n     (apb_link_rst_n),
    .core_up        (core_up_apb),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .prdata_q       (prdata_q),
    .pready_q       (pready_q),
    .pslverr_q      (pslverr_q),
    .command_launch (command_launch),
    .command_busy   (command_busy),
    .command_resend (command_resend),
    .command_write  (command_write),
    .command_index  (command_index),
    .command_data   (command_data),
    .command_result (command_result),
    .desc_launch    (desc_launch),
    .desc_busy      (desc_busy),
    .desc_first     (desc_first),
    .desc_second    (desc_second),
    .desc_two       (desc_two)
  );

  // Read data is cleared as the reset asserts, because the master ends the
  // access at once and the data register clears only at the next edge.
  assign apb_prdata = prdata_q & {32{apb_rst_sync_n}};
  assign apb_pready = pready_q & apb_rst_sync_n;
  assign apb_pslverr = pslverr_q & apb_rst_sync_n;

endmodule
