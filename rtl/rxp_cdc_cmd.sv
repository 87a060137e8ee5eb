// Toggle handshake from the APB domain to the core domain; the sender holds the data.
module rxp_cdc_cmd (
  // sending end
  input  logic src_clk,
  input  logic src_rst_n,        // this domain's own reset
  input  logic src_link_rst_n,   // clears this end, also on the other domain's reset
  input  logic src_resend,       // request level held while the link is in reset
  input  logic src_launch,       // only while not busy
  output logic src_busy,

  // receiving end
  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_link_rst_n,
  output logic dst_pending,
  input  logic dst_take
);

  logic request_toggle;
  logic request_seen;
  logic acknowledge_toggle;
  logic acknowledge_seen;

  // SENDING END
  // The receiving end restarts with its acknowledge at 0, so a request held at 1
  // through the link reset is taken once more when that end runs again.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n)
      request_toggle <= 1'b0;
    else if (!src_link_rst_n)
      request_toggle <= src_resend;
    else if (src_launch)
      request_toggle <= !request_toggle;
  end

  rxp_sync u_acknowledge_sync (
    .clk      (src_clk),
    .rst_n    (src_rst_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

  assign src_busy = src_link_rst_n & (request_toggle ^ acknowledge_seen);

  // RECEIVING END
  rxp_sync u_request_sync (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  assign dst_pending = dst_link_rst_n & (request_seen ^ acknowledge_toggle);

  always_ff @(posedge dst_clk) begin
    if (!dst_link_rst_n)
      acknowledge_toggle <= 1'b0;
    else if (dst_take)
      acknowledge_toggle <= request_seen;
  end

endmodule
