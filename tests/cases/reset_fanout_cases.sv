// ----------------------------------------------------------------------------
// reset_fanout_cases.sv
// Reset synchroniser cases for the reset fan-out check
// ----------------------------------------------------------------------------

// The asynchronously set flop drives the domain's flops directly
module reset_fanout_direct (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic [1:0] count,
  output logic       flag
);

  logic first_stage;
  logic rst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b1;
      rst         <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      rst         <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    count <= rst ? 2'd0 : count + 2'd1;
    flag  <= start && !rst;
  end

endmodule

// The asynchronous assertion is re-timed before the domain's flops
module reset_fanout_retimed (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic [1:0] count,
  output logic       flag
);

  logic first_stage;
  logic release_q;
  logic assert_stage;
  logic rst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b1;
      release_q   <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      release_q   <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    assert_stage <= release_q;
    rst          <= assert_stage;
  end

  always_ff @(posedge clk) begin
    count <= rst ? 2'd0 : count + 2'd1;
    flag  <= start && !rst;
  end

endmodule

// Synchronous reset only
module reset_fanout_none (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] count
);

  always_ff @(posedge clk) begin
    count <= !rst_n ? 2'd0 : count + 2'd1;
  end

endmodule
