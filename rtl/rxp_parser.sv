// Ingress parser: pin register, header decode, lane credits and the fragment broadcast.
module rxp_parser #(
  parameter int FRAG_CREDITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ing_valid,
  output logic         ing_ready_q,       // gated with the reset at the top
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ing_header,        // bits 63:24 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0] ing_data,

  input  logic [3:0]   frag_credit,       // straight from the lanes

  output logic [3:0]   bus_valid,
  output logic [7:0]   bus_msg,
  output logic [7:0]   bus_num,
  output logic [5:0]   bus_gen,
  output logic [511:0] bus_data
);

  logic         pin_valid;
  logic [23:0]  pin_header;
  logic [511:0] pin_data;
  logic [1:0]   pin_lane;
  logic         move;
  logic         hold;
  logic         accept;

  // CREDITS
  // A credit returned in this cycle can be spent at once, which keeps the
  // loop through both stations and the lane within FRAG_CREDITS.
  logic [2:0] credit [4];
  logic [2:0] credit_next [4];
  logic [3:0] credit_return;
  logic [3:0] credit_available;
  logic [3:0] credit_available_next;

  assign pin_lane = pin_header[1:0];
  assign move = pin_valid & credit_available[pin_lane];
  assign hold = pin_valid & !move;
  assign accept = ing_valid & ing_ready_q;

  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic taken;

    assign taken = move & (pin_lane == 2'(k));
    assign credit_next[k] = credit[k] - {2'd0, taken} + {2'd0, credit_return[k]};
    assign credit_available[k] = (credit[k] != 3'd0) | credit_return[k];
    assign credit_available_next[k] = (credit_next[k] != 3'd0) | frag_credit[k];

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit[k] <= 3'(FRAG_CREDITS);
      else
        credit[k] <= credit_next[k];
    end
  end

  // PIN REGISTER
  // The register takes the pins at every edge where it does not hold a
  // stalled beat. Ready is the prediction that it will not hold one in the
  // next cycle, so it falls only for a beat whose lane has no credit.
  logic       pin_valid_next;
  logic       ready_next;
  logic       pin_clk;

  assign pin_valid_next = hold | accept;

  // A held beat keeps ready on its own lane's credit. Otherwise the register
  // takes the pins, and ready falls only for an accepted beat whose lane has
  // no credit. The pins select last, so that they meet only one mux ahead of
  // the register.
  assign ready_next = hold ? credit_available_next[pin_lane]
                           : (!accept | credit_available_next[ing_header[1:0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
      pin_valid <= 1'b0;
      ing_ready_q <= 1'b0;
    end else begin
      credit_return <= frag_credit;
      pin_valid <= pin_valid_next;
      ing_ready_q <= ready_next;
    end
  end

  rxp_clock_gate u_pin_gate (
    .clk_in  (clk),
    .enable  (!hold | !rst_n),
    .scan_en (scan_en),
    .clk_out (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_header <= ing_header[23:0];
    pin_data <= ing_data;
  end

  // BROADCAST
  // The pin register drives the broadcast, and each lane-end station takes
  // a beat when its valid is set.
  assign bus_valid = {4{move}} & (4'd1 << pin_lane);
  assign bus_msg = pin_header[9:2];
  assign bus_num = pin_header[17:10];
  assign bus_gen = pin_header[23:18];
  assign bus_data = pin_data;

endmodule
