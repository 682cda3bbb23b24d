// ID bound to the lowest set bit of a BitString, its table bit, and the ID bit values present.
module bier_lowest_id #(
  parameter int BITS = 256,
  parameter int ID_W = 5
) (
  input  logic [BITS-1:0][ID_W-1:0] ids,
  input  logic [BITS-1:0]           bits,
  input  logic [2**ID_W-1:0]        table_bits,
  output logic                      found,
  output logic [ID_W-1:0]           id,
  output logic                      id_table_bit,
  output logic [ID_W-1:0]           has_one,   // some set bit has this ID bit at 1
  output logic [ID_W-1:0]           has_zero   // some set bit has this ID bit at 0
);

  localparam int TABLE_NODES = BITS / 16;

  // PRIORITY TREE
  // Node i has children 2i and 2i+1, the left one over the lower bits, and bit b is leaf
  // BITS+b. IDs are masked by their bit, so a node takes the left ID, or the right one when the
  // left half is empty. The table is read at the nodes of 16 bits and the bit travels up with
  // the ID, which hides the table read behind the last four levels.
  logic [2*BITS-1:1]           node_found;
  logic [2*BITS-1:1][ID_W-1:0] node_id;
  logic [2*TABLE_NODES-1:1]    node_table_bit;

  always_comb begin
    for (int b = 0; b < BITS; b++) begin
      node_found[BITS + b] = bits[b];
      node_id[BITS + b] = {ID_W{bits[b]}} & ids[b];
    end
    for (int i = BITS - 1; i >= 1; i--) begin
      node_found[i] = node_found[2*i] | node_found[2*i+1];
      node_id[i] = node_id[2*i] | {ID_W{~node_found[2*i]}} & node_id[2*i+1];
    end
    for (int i = 2 * TABLE_NODES - 1; i >= TABLE_NODES; i--) begin
      node_table_bit[i] = node_found[i] & table_bits[node_id[i]];
    end
    for (int i = TABLE_NODES - 1; i >= 1; i--) begin
      node_table_bit[i] = node_table_bit[2*i] | ~node_found[2*i] & node_table_bit[2*i+1];
    end
  end

  assign found = node_found[1];
  assign id = node_id[1];
  assign id_table_bit = node_table_bit[1];

  // ID BIT VALUES PRESENT
  always_comb begin
    has_one = '0;
    has_zero = '0;
    for (int b = 0; b < BITS; b++) begin
      has_one = has_one | {ID_W{bits[b]}} & ids[b];
      has_zero = has_zero | {ID_W{bits[b]}} & ~ids[b];
    end
  end

endmodule
