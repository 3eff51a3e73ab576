// ----------------------------------------------------------------------------
// fab_arbiter.sv
// Distributed rotating-priority request bus arbitration
// ----------------------------------------------------------------------------

module fab_arbiter (
  input  logic       clk,
  input  logic       rst,

  // Arbitration pins
  input  logic [1:0] fab_arb_id,
  input  logic [3:0] fab_arb_req_in,
  input  logic       fab_arb_pri_in,
  output logic       fab_arb_req_out,

  // Request path
  input  logic [3:0] burst,
  input  logic       want,
  input  logic       held,
  input  logic       issue,
  output logic [1:0] agent,
  output logic       grant
);

  // --------------------------------------------------------------------------
  // Registered view of the lines
  // --------------------------------------------------------------------------

  logic [3:0] pins_q;
  logic       own_line_q;
  logic [3:0] view;
  logic       priority_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pins_q     <= '0;
      own_line_q <= 1'b0;
      priority_q <= 1'b0;
    end else begin
      pins_q     <= fab_arb_req_in;
      own_line_q <= fab_arb_req_out;
      priority_q <= fab_arb_pri_in;
    end
  end

  // The own line enters the view from its output register, one clock late
  // like the captured pins, so the view does not rely on the line being
  // returned on fab_arb_req_in.
  always_comb begin
    view        = pins_q;
    view[agent] = own_line_q;
  end

  always_ff @(posedge clk) begin
    agent <= fab_arb_id;
  end

  // --------------------------------------------------------------------------
  // Owner
  // --------------------------------------------------------------------------

  logic       owned_q;
  logic [1:0] rotate_q;
  logic [3:0] rotated;
  logic [1:0] offset;
  logic [1:0] next_owner;
  logic       reselect;

  // Lines in circular order after the rotating number
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rotated[i] = view[2'(rotate_q + 2'd1 + 2'(i))];
    end
  end

  always_comb begin
    casez (rotated)
      4'b???1: offset = 2'd0;
      4'b??10: offset = 2'd1;
      4'b?100: offset = 2'd2;
      default: offset = 2'd3;
    endcase
  end

  assign next_owner = rotate_q + 2'd1 + offset;
  assign reselect   = ~owned_q | ~view[rotate_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      owned_q  <= 1'b0;
      rotate_q <= 2'd3;
    end else if (reselect) begin
      owned_q <= |view;
      if (|view) begin
        rotate_q <= next_owner;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Own line and grant
  // --------------------------------------------------------------------------

  logic       others;
  logic [3:0] count_q;
  logic       reached;
  logic       reached_after;
  logic       step_down;
  logic       line_next;

  assign others = |(view & ~(4'd1 << agent));

  // Requests issued while another agent waits, against BURST
  assign reached       = count_q >= burst;
  assign reached_after = (count_q + 4'd1) >= burst;
  assign step_down     = others & (reached | (issue & reached_after));

  // A held request keeps the line up only while no other agent asks for the
  // bus, so a quiet bus is not arbitrated again
  assign line_next = (want | (held & ~others)) & ~step_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_arb_req_out <= 1'b0;
      count_q         <= '0;
    end else begin
      fab_arb_req_out <= line_next;
      if (!line_next) begin
        count_q <= '0;
      end else if (issue && others && !reached) begin
        count_q <= count_q + 4'd1;
      end
    end
  end

  // The unit presents only while it owns the bus, its line has been high for a
  // whole view and no priority request was seen.
  assign grant = owned_q & (rotate_q == agent) & view[agent] & fab_arb_req_out & ~priority_q;

endmodule
