// ---------------------------------------------------------------------------
// replacement.sv  Tree pseudo-LRU for 64 sets of 4 ways
// ---------------------------------------------------------------------------
module replacement (
  input  logic       clk,

  input  logic       touch_valid,
  input  logic [5:0] touch_set,
  input  logic [1:0] touch_way,
  input  logic       clear_valid,
  input  logic [5:0] clear_set,

  input  logic [5:0] read_set,
  output logic [2:0] read_tree
);

  // Bit 0 points to the older pair (0: ways 0-1), bit 1 inside ways 0-1, bit 2 inside ways 2-3.
  // The sweep clears the trees, so they need no reset of their own.
  logic [2:0] tree [64];

  for (genvar s = 0; s < 64; s++) begin : set
    logic       touch_here;
    logic       clear_here;
    logic [2:0] touched;

    assign touch_here = touch_valid & (touch_set == 6'(s));
    assign clear_here = clear_valid & (clear_set == 6'(s));

    always_comb begin
      touched    = tree[s];
      touched[0] = ~touch_way[1];
      if (touch_way[1]) begin
        touched[2] = ~touch_way[0];
      end else begin
        touched[1] = ~touch_way[0];
      end
    end

    always_ff @(posedge clk) begin
      if (touch_here || clear_here) begin
        tree[s] <= clear_here ? 3'b000 : touched;
      end
    end
  end

  assign read_tree = tree[read_set];

endmodule
