// Carries sticky-status events from one clock domain to a one-cycle pulse in another.
// Events coalesce while a toggle is in flight; the source toggles again only after the
// destination's acknowledge has come back, so no event is lost at any clock ratio.
module pix_in_event (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic event_in,
  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic pulse
);

  logic pending;
  logic toggle;
  logic acknowledge_synced;
  logic toggle_synced;
  logic toggle_seen;
  logic pending_next;

  // Source side
  assign pending_next = pending | event_in;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      pending <= 1'b0;
      toggle <= 1'b0;
    end else if (pending_next && (acknowledge_synced == toggle)) begin
      pending <= 1'b0;
      toggle <= ~toggle;
    end else begin
      pending <= pending_next;
    end
  end

  sync_bit u_sync_acknowledge (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .data_in(toggle_seen),
    .data_out(acknowledge_synced)
  );

  // Destination side
  sync_bit u_sync_toggle (
    .clk(destination_clk),
    .rst_n(destination_rst_n),
    .data_in(toggle),
    .data_out(toggle_synced)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      toggle_seen <= 1'b0;
      pulse <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      pulse <= toggle_synced ^ toggle_seen;
    end
  end

endmodule
