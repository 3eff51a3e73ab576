// ----------------------------------------------------------------------------
// crossing_reset.sv
// One domain's half of the crossing reset handshake
// ----------------------------------------------------------------------------

module crossing_reset (
  input  logic clk,
  input  logic rst_sync,
  input  logic drain,
  input  logic peer_request_in,
  input  logic peer_acknowledge_in,
  input  logic peer_hold_in,
  input  logic peer_wait,
  output logic active,
  output logic request,
  output logic acknowledge,
  output logic clear,
  output logic own_clear,
  output logic peer_clear,
  output logic hold,
  output logic peer_hold
);

  logic peer_request;
  logic peer_acknowledge;
  logic request_next;
  logic own_clear_next;

  // --------------------------------------------------------------------------
  // Peer state
  // --------------------------------------------------------------------------

  sync_2ff u_peer_request_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (peer_request_in),
    .q     (peer_request)
  );

  sync_2ff u_peer_acknowledge_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (peer_acknowledge_in),
    .q     (peer_acknowledge)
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

  // {request, own_clear} steps through ask (10), clear (11), release (01)
  // and rest (00). The ends are cleared only once the peer acknowledges, and
  // the domain leaves reset only once the acknowledge has fallen again, so
  // no step rests on a count of either clock. A reset that returns during
  // release goes back to the clear step, or to asking once the acknowledge
  // has fallen, because the ends have stayed clear and hold has stayed high.
  assign request_next   = rst_sync || (request && !(own_clear && peer_acknowledge));
  assign own_clear_next = request ? (own_clear || peer_acknowledge) : (own_clear && peer_acknowledge);

  // hold rises with the request, so the peer has seen it before the request
  // falls and its flush runs on without a gap into this side's drain. The
  // acknowledge of the peer's request waits while peer_wait is high, which
  // the core side uses to take the fills already in the fill FIFO.
  always_ff @(posedge clk) begin
    request     <= request_next;
    own_clear   <= own_clear_next;
    peer_clear  <= peer_request;
    clear       <= own_clear_next || peer_request;
    active      <= request_next || own_clear_next;
    acknowledge <= peer_clear && !peer_wait;
    hold        <= request_next || own_clear_next || peer_request || drain;
  end

endmodule
