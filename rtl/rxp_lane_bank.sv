// Arrival bitmap bank with its write buffer.
module rxp_lane_bank #(
  parameter int ENTRIES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            hold,
  input  logic            read_en,          // IS operation fires and reads this bank
  input  logic [7:0]      read_row,
  input  logic            capture,          // AC operation that read this bank moves to ST
  input  logic [7:0]      access_row,       // row of the AC operation
  output logic [63:0]     access_word,      // its word, forwarded
  input  logic [7:0]      issue_row,
  output logic            issue_hit,
  input  logic [1:0]      inflight_claims,
  output logic            claim_ok,
  input  logic [4:0]      block_valid,
  input  logic [4:0][7:0] block_row,
  input  logic [7:0]      state_row,
  input  logic            write_en,
  input  logic [63:0]     write_word,
  input  logic            clear_valid,      // an arm's zero word waits for this bank
  input  logic [7:0]      clear_row,
  output logic            clear_taken
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1) + 1;

  logic [ENTRIES-1:0]    valid;
  logic [7:0]            row [ENTRIES];
  logic [63:0]           word [ENTRIES];

  logic                  drain_go;
  logic [INDEX_BITS-1:0] drain_index;
  logic [7:0]            drain_row;
  logic [63:0]           drain_word;
  logic                  drained;

  logic [63:0]           read_data;
  logic                  read_pending;
  logic                  reread;

  // SRAM PORT
  // The drain takes its row and word straight from the chosen entry. That entry cannot change
  // between the choice and the drain, because ST writes only its own row or a free entry.
  // While a hold keeps the AC operation from taking its word, the bank reads that row again in
  // every held cycle, since the SRAM output is not kept in a cycle without a read. The row
  // cannot change meanwhile, because it is never drained while the operation is in flight.
  assign reread     = read_pending && hold;
  assign drained    = drain_go && !read_en && !reread;
  assign drain_row  = row[drain_index];
  assign drain_word = word[drain_index];

  rxp_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (read_en | reread | drain_go),
    .we    (drained),
    .addr  (read_en ? read_row : reread ? access_row : drain_row),
    .wdata (drain_word),
    .rdata (read_data)
  );

  // DRAIN CHOICE
  // A row with an operation in flight or at a buffer head is never drained, so an
  // operation that skipped its read, or read a stale word, still finds the entry in ST.
  logic [ENTRIES-1:0]    drain_candidate;
  logic                  drain_any;
  logic [INDEX_BITS-1:0] drain_pick;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
    logic [4:0] match;
    for (genvar k = 0; k < 5; k++) begin : g_block
      assign match[k] = block_valid[k] && (block_row[k] == row[e]);
    end
    assign drain_candidate[e] = valid[e]
                                && !(drained && drain_index == INDEX_BITS'(e))
                                && (match == '0);
  end

  always_comb begin
    drain_any  = 1'b0;
    drain_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (drain_candidate[e]) begin
        drain_any  = 1'b1;
        drain_pick = INDEX_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_go    <= 1'b0;
      drain_index <= '0;
    end else begin
      drain_go    <= drain_any;
      drain_index <= drain_pick;
    end
  end

  // ISSUE LOOKUP
  logic [ENTRIES-1:0]    issue_match;
  logic [COUNT_BITS-1:0] claims;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_issue
    assign issue_match[e] = valid[e]
                            && (row[e] == issue_row)
                            && !(drained && drain_index == INDEX_BITS'(e));
  end

  assign issue_hit = (issue_match != '0);

  // A waiting zero word that needs a new entry holds a claim of its own, so that the
  // pipeline cannot take the last free entry from it.
  logic [ENTRIES-1:0]    clear_match;
  logic                  clear_hit;
  logic [COUNT_BITS-1:0] taken_entries;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_clear
    assign clear_match[e] = valid[e]
                            && (row[e] == clear_row)
                            && !(drained && drain_index == INDEX_BITS'(e));
  end

  assign clear_hit = (clear_match != '0);

  always_comb begin
    taken_entries = COUNT_BITS'(inflight_claims);
    for (int e = 0; e < ENTRIES; e++) begin
      taken_entries = taken_entries + COUNT_BITS'(valid[e]);
    end
  end

  assign claims   = taken_entries + COUNT_BITS'(clear_valid && !clear_hit);
  assign claim_ok = (claims < COUNT_BITS'(ENTRIES));

  // ACCESS STAGE LOOKUP
  // The word for the AC operation is chosen here and registered as it moves to ST. The only
  // change to its row before then is the write that ST makes in that same cycle.
  logic [ENTRIES-1:0]    access_match;
  logic                  access_current;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_access
    assign access_match[e] = valid[e] && (row[e] == access_row);
  end

  assign access_current = write_en && (state_row == access_row);

  always_comb begin
    access_word = read_data;
    for (int e = 0; e < ENTRIES; e++) begin
      if (access_match[e]) begin
        access_word = word[e];
      end
    end
    if (access_current) begin
      access_word = write_word;
    end
  end

  // STATE STAGE WRITE
  // A zero word goes in only in a cycle without a write from ST, and never into an entry that
  // drains in that cycle.
  logic [ENTRIES-1:0]    state_match;
  logic [ENTRIES-1:0]    free_first;
  logic [ENTRIES-1:0]    entry_load;
  logic [7:0]            load_row;
  logic [63:0]           load_word;

  assign load_row  = write_en ? state_row : clear_row;
  assign load_word = write_en ? write_word : 64'd0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_state
    assign state_match[e] = valid[e] && (row[e] == state_row);
  end

  always_comb begin
    free_first = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_first    = '0;
        free_first[e] = 1'b1;
      end
    end
  end

  assign clear_taken = clear_valid && !write_en
                       && (clear_hit || taken_entries < COUNT_BITS'(ENTRIES));

  assign entry_load = write_en            ? ((state_match != '0) ? state_match : free_first) :
                      !clear_taken        ? '0 :
                      clear_hit           ? clear_match :
                                            free_first;

  // WRITE BUFFER ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
      end else if (entry_load[e]) begin
        valid[e] <= 1'b1;
      end else if (drained && drain_index == INDEX_BITS'(e)) begin
        valid[e] <= 1'b0;
      end
    end

    rxp_lane_gated_reg #(.WIDTH(72)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (entry_load[e]),
      .d       ({load_row, load_word}),
      .q       ({row[e], word[e]})
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en || reread;
    end
  end

  // CHECKS
  // Checks start after the first edge that samples rst_n low, since the registers keep their
  // power-up values until then.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (rst_n && checks_on) begin
      assert (!(write_en && state_match == '0 && free_first == '0))
        else $error("bitmap write buffer overflow");
      assert (!(clear_taken && !clear_hit && free_first == '0))
        else $error("bitmap write buffer overflow on a zero word");
      assert (!(write_en && drained && state_match[drain_index]))
        else $error("bitmap write to a draining entry");
      assert (!(clear_taken && drained && clear_match[drain_index]))
        else $error("zero word into a draining entry");
      assert (!(read_en && reread))
        else $error("bitmap read and reread in one cycle");
      assert (!(capture && !read_pending))
        else $error("bitmap capture without a read");
    end
  end

endmodule
