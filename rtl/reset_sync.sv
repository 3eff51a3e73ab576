// ----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchroniser, re-timed assertion and release
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic first_stage;
  logic release_q;
  logic assert_stage;

  // Release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b1;
      release_q   <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      release_q   <= first_stage;
    end
  end

  // The asynchronous assertion is re-timed by two more flops, so rst_out
  // changes only at a clock edge and every register that takes the reset
  // takes it at the same edge.
  always_ff @(posedge clk) begin
    assert_stage <= release_q;
    rst_out      <= assert_stage;
  end

endmodule
