// Bitonic compare and exchange
module bvhb_bitonic_compare
  import bvhb_pkg::*;
#(
  parameter bit ASCENDING = 1'b1
) (
  input  logic [KEY_BITS-1:0] first,
  input  logic [KEY_BITS-1:0] second,
  output logic [KEY_BITS-1:0] first_out,
  output logic [KEY_BITS-1:0] second_out
);

  logic swap;

  assign swap = ASCENDING ? (first > second) : (first < second);
  assign first_out = swap ? second : first;
  assign second_out = swap ? first : second;

endmodule
