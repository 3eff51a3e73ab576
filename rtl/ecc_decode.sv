// ----------------------------------------------------------------------------
// ecc_decode.sv
// SEC-DED (72,64) check and correction for one lane
// ----------------------------------------------------------------------------

module ecc_decode (
  input  logic        clk,
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        single_error,
  output logic        double_error
);

  // Hamming position of data bit i, one step further past each power of two
  function automatic logic [6:0] position(input int i);
    return 7'(i + 3 + int'(i >= 1) + int'(i >= 4) + int'(i >= 11) + int'(i >= 26) + int'(i >= 57));
  endfunction

  logic [7:0]  fresh;
  logic [63:0] data_q;
  logic [6:0]  syndrome_q;
  logic        odd_q;
  logic        beyond;
  logic [6:0]  syndrome;

  ecc_encode u_encode (
    .data  (data_in),
    .check (fresh)
  );

  // Syndrome stage
  assign syndrome = fresh[6:0] ^ check_in[6:0];

  always_ff @(posedge clk) begin
    data_q     <= data_in;
    syndrome_q <= syndrome;
    odd_q      <= fresh[7] ^ check_in[7] ^ (^syndrome);
  end

  // Correction stage
  // A syndrome above 71 names no bit of the code, so it is uncorrectable.
  assign beyond = syndrome_q[6] & (|syndrome_q[5:3]);
  assign single_error = odd_q & ~beyond;
  assign double_error = (~odd_q & (|syndrome_q)) | (odd_q & beyond);

  for (genvar i = 0; i < 64; i++) begin : g_correct
    assign data_out[i] = data_q[i] ^ (odd_q & (syndrome_q == position(i)));
  end

endmodule
