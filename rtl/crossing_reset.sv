// ----------------------------------------------------------------------------
// crossing_reset.sv
// One domain's half of the crossing reset handshake
// ----------------------------------------------------------------------------

module crossing_reset (
  input  logic clk,
  input  logic rst_sync,
  input  logic drain,
  input  logic peer_active_in,
  input  logic peer_hold_in,
  output logic active,
  output logic clear,
  output logic hold,
  output logic peer_hold
);

  logic peer_active;
  logic cleared;

  // --------------------------------------------------------------------------
  // Peer state
  // --------------------------------------------------------------------------

  sync_2ff u_peer_active_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (peer_active_in),
    .q     (peer_active)
  );

  sync_2ff u_peer_hold_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (peer_hold_in),
    .q     (peer_hold)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // A domain in reset clears its ends only once the peer's hold shows that
  // the peer has stopped reading them. The peer clears first, on seeing
  // active, while this domain is still in reset and reads nothing. After a
  // simultaneous reset (power-up) each side clears on the other's active,
  // so any random start is overwritten before either reset is released.
  // cleared may also be set by a clear still held for the peer's own reset,
  // so the reset must outlast the round trip through both synchronisers
  // (about ten core clocks at the nominal clocks) for the peer to see it.
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      active <= 1'b1;
    end else if (cleared) begin
      active <= 1'b0;
    end
  end

  // Ends cleared during this reset
  always_ff @(posedge clk) begin
    if (!active) begin
      cleared <= 1'b0;
    end else if (clear) begin
      cleared <= 1'b1;
    end
  end

  // hold follows clear by one clock, at the edge at which the ends reach zero
  always_ff @(posedge clk) begin
    clear <= (active && peer_hold) || peer_active;
    hold  <= clear || drain;
  end

endmodule
