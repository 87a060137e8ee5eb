  // LIMITS AND CODES
  localparam int MAX_BEATS = 131072;
  localparam int MAX_USES = 16384;
  localparam int ARM_LEAD = 256;           // core cycles from an arm's APB write to its first fragment
  localparam int WHEEL_CLEAR_EDGES = 258;
  localparam int MAX_OUTSTANDING = 32;

  localparam int CLS_ACCEPT = 0;
  localparam int CLS_DROP = 1;
  localparam int CLS_EITHER = 2;

  localparam int DROP_UNARMED = 0;
  localparam int DROP_STALE = 1;
  localparam int DROP_RANGE = 2;
  localparam int DROP_DUPLICATE = 3;
  localparam int CTL_REJECTED = 4;
  localparam int WRITE_ERRORS = 5;
  localparam int RECORDS_DONE = 6;
  localparam int RECORDS_EXPIRED = 7;

  localparam int BEAT_PENDING = 0;
  localparam int BEAT_WRITTEN = 1;
  localparam int BEAT_DROPPED = 2;

  localparam int USE_OPEN = 0;
  localparam int USE_CLOSED = 1;
  localparam int USE_LOST = 2;

  localparam int EXPECT_COMPLETE = 0;
  localparam int EXPECT_EXPIRE = 1;
  localparam int EXPECT_EITHER = 2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TICK = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DESC_RESULT = 12'h00C;
  localparam logic [11:0] REG_BASE_LO = 12'h010;
  localparam logic [11:0] REG_BASE_HI = 12'h014;
  localparam logic [11:0] REG_BASE_SET = 12'h018;
  localparam logic [11:0] REG_ARM = 12'h01C;
  localparam logic [11:0] REG_COUNTERS = 12'h020;

  // RUN STATE
  int run_seed = 1;
  longint cyc = 0;                         // core clock edges since time 0
  longint edge0 = 0;                       // cycle of edge 0 after the last core reset
  longint watchdog_cycles = 400000;
  bit checking = 1'b0;                     // ports are judged once the first reset has acted
  bit core_in_reset = 1'b1;
  bit apb_in_reset = 1'b1;
  bit core_rst_seen = 1'b0;
  int core_resets = 0;

  // Tick schedule: tick n is at cycle tick_ref_cyc + (n - tick_ref_n) * tick_interval.
  bit tick_known = 1'b0;
  longint tick_ref_cyc = 0;
  longint tick_ref_n = 0;
  longint tick_interval = 1024;

  // BEATS, indexed by serial number
  int beat_count = 0;
  int beat_msg [MAX_BEATS];
  int beat_frag [MAX_BEATS];
  int beat_gen [MAX_BEATS];
  int beat_use [MAX_BEATS];
  int beat_cls [MAX_BEATS];
  int beat_code [MAX_BEATS];
  int beat_state [MAX_BEATS];
  longint beat_take [MAX_BEATS];
  longint beat_aw_first [MAX_BEATS];

  // USES, one per accepted arm
  int use_count_total = 0;
  int use_msg [MAX_USES];
  int use_gen [MAX_USES];
  int use_frags [MAX_USES];
  int use_slot [MAX_USES];
  logic [63:0] use_base [MAX_USES];
  logic [255:0] use_written [MAX_USES];
  int use_wcount [MAX_USES];
  int use_bcount [MAX_USES];
  bit use_error [MAX_USES];
  int use_state [MAX_USES];
  int use_expect [MAX_USES];
  longint use_arm_cyc [MAX_USES];
  longint use_deadline [MAX_USES];
  longint use_cpl_first [MAX_USES];
  longint use_record_cyc [MAX_USES];
  bit use_expired [MAX_USES];
  bit use_late_ok [MAX_USES];              // the set may miss its first scan by one revolution

  // MESSAGES, bench view of each message ID
  int msg_use [1024];                      // open use, or -1
  bit msg_closed [1024];                   // the last fragment of the open use has been sent
  logic [255:0] msg_sent [1024];           // fragments of the open use sent for acceptance
  logic [63:0] msg_base [1024];
  bit msg_base_ok [1024];
  int msg_gen [1024];
  bit msg_busy [1024];                     // owned by a test or the engine

  // EXPECTED COUNTERS
  longint unsigned exp_counter [8];
  int exp_desc_done = 0;                   // descriptors queued since the core reset
  logic [63:0] exp_desc_rejected = '0;     // their outcomes, latest in bit 0

  // INGRESS DRIVER
  int ing_queue [$];
  int ing_gap_pct = 0;
  int lane_order [4][$];                   // beats that may be written, per lane, in ingress order
  longint ing_taken = 0;
  longint ing_idle_cycles = 0;
  longint ing_stall_cycles = 0;
  longint ing_stall_lane [4] = '{0, 0, 0, 0};

  // AXI SLAVE
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  bit aw_hold = 1'b0;
  bit w_hold = 1'b0;
  int b_delay_min = 2;
  int b_delay_max = 6;
  int b_error_pct = 0;
  int b_exokay_pct = 0;
  int b_slow_use = -1;
  int b_slow_delay = 0;
  int b_error_serial [int];                // forced response per beat serial
  logic [63:0] aw_addr_q [$];
  logic [1:0] aw_id_q [$];
  longint aw_first_q [$];
  logic [511:0] w_data_q [$];
  int out_use [4][$];                      // use of each write waiting for its B, per AWID
  longint b_time [4][$];
  logic [1:0] b_resp [4][$];
  int aw_outstanding [4];
  bit b_busy = 1'b0;
  longint aw_valid_since = -1;
  logic [63:0] aw_hold_addr;
  logic [1:0] aw_hold_id;
  bit w_valid_seen = 1'b0;
  logic [511:0] w_hold_data;
  int writes_seen = 0;

  // COMPLETION SINK
  int cpl_ready_pct = 100;
  bit cpl_hold_low = 1'b0;
  bit cpl_pending = 1'b0;
  logic [287:0] cpl_hold_record;
  int records_seen = 0;
  int record_order [4][$];                 // messages in the order their records were taken, per lane

  // APB MASTER
  bit apb_busy = 1'b0;
  real apb_done_ns = -1.0;
  int apb_wait_limit = 8;
  int apb_last_waits = 0;
  real apb_ready_ns = -1.0;                // apb_clk edge at which the last access ended
  real core_reset_fell_ns = -1.0;
