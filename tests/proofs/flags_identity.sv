// Count flags of the aligner's walk against the sums and shifts they stand for
//
// The walk reads the equal and greater flags of an array count, a dimension
// count and three S7comm length sums from the functions shifted_flags and
// sum_flags, without the shift or the sum itself. scripts/prove_flags.sh
// copies those functions and small_flags out of rtl/dpi_aligner.sv into
// flags_functions.svh, and Yosys's SAT solver proves every assertion below
// for all inputs. With FAULT defined, the reference sum is off by one, and
// the proof must fail.

module flags_identity (
  input logic [23:0] value,
  input logic [2:0]  shift,
  input logic [15:0] a,
  input logic [15:0] b
);
  localparam logic [23:0] MAXC = 24'hFFFFFF;

`include "flags_functions.svh"

  // the byte count of an array as the walk holds it, over 28 bits
  function automatic logic [27:0] shifted_count(logic [23:0] v, logic [2:0] s);
    logic [27:0] r;
    r = 28'(v);
    for (int k = 1; k <= 4; k++) begin
      if (s == 3'(k)) begin
        r = 28'(v) << k;
      end
    end
    return r;
  endfunction

  // small_flags of a 28-bit count
  function automatic logic [15:0] wide_flags(logic [27:0] v);
    return (v[27:24] == 4'd0) ? small_flags(v[23:0]) : small_flags(MAXC);
  endfunction

`ifdef FAULT
  localparam logic [23:0] JF_OFFSET = 24'd0;
`else
  localparam logic [23:0] JF_OFFSET = 24'd1;
`endif

  always_comb begin
    assert (shifted_flags(small_flags(value), shift) == wide_flags(shifted_count(value, shift)));
    assert (shifted_flags(small_flags(value), 3'd2) == wide_flags({2'b00, value, 2'b00}));
    assert (sum_flags(a, b, -1) == small_flags(24'(a) + 24'(b) - JF_OFFSET));
    assert (sum_flags(a, b, 2) == small_flags(24'(a) + 24'(b) + 24'd2));
    assert (sum_flags(a, b, 0) == small_flags(24'(a) + 24'(b)));
  end
endmodule
