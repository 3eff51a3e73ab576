// ----------------------------------------------------------------------------
// ecc_encode.sv
// SEC-DED (72,64) check bits for one lane
// ----------------------------------------------------------------------------

module ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Data bits covered by Hamming parity bit j
  function automatic logic [63:0] coverage(input logic [2:0] j);
    logic [63:0] mask;
    logic [6:0]  code;
    int          index;
    mask  = '0;
    index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        code        = 7'(position);
        mask[index] = code[j];
        index++;
      end
    end
    return mask;
  endfunction

  logic [6:0] hamming;

  for (genvar j = 0; j < 7; j++) begin : g_hamming
    assign hamming[j] = ^(data & coverage(j));
  end

  // Check bit 7 makes the whole 72-bit word even
  assign check = {^{data, hamming}, hamming};

endmodule
