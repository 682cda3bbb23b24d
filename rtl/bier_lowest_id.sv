// ID bound to the lowest set bit of a BitString.
module bier_lowest_id #(
  parameter int BITS = 256,
  parameter int ID_W = 5
) (
  input  logic [BITS-1:0][ID_W-1:0] ids,
  input  logic [BITS-1:0]           bits,
  output logic                      found,
  output logic [ID_W-1:0]           id
);

  // PRIORITY TREE
  // Node i has children 2i and 2i+1, the left one over the lower bits, and bit b is leaf
  // BITS+b. IDs are masked by their bit, so a node takes the left ID, or the right one when the
  // left half is empty.
  logic [2*BITS-1:1]           node_found;
  logic [2*BITS-1:1][ID_W-1:0] node_id;

  always_comb begin
    for (int b = 0; b < BITS; b++) begin
      node_found[BITS + b] = bits[b];
      node_id[BITS + b] = {ID_W{bits[b]}} & ids[b];
    end
    for (int i = BITS - 1; i >= 1; i--) begin
      node_found[i] = node_found[2*i] | node_found[2*i+1];
      node_id[i] = node_id[2*i] | {ID_W{~node_found[2*i]}} & node_id[2*i+1];
    end
  end

  assign found = node_found[1];
  assign id = node_id[1];

endmodule
