// Walk of the 16-way tree pseudo-LRU over a set of candidate ways. At each node
// the walk goes right when the node's bit is 1 and left when it is 0, unless that
// side holds no candidate. The pick is one-hot when any way is a candidate.
module slc_bank_tree_walk (
  input  logic [14:0] lru,
  input  logic [15:0] candidate,
  output logic [15:0] pick
);

  logic [14:0] go_right;

  for (genvar depth = 0; depth < 4; depth++) begin : g_depth
    for (genvar prefix = 0; prefix < (1 << depth); prefix++) begin : g_node
      localparam int NODE = (1 << depth) - 1 + prefix;
      localparam int HALF = 8 >> depth;
      logic any_left;
      logic any_right;

      assign any_left = |candidate[2*prefix*HALF +: HALF];
      assign any_right = |candidate[(2*prefix+1)*HALF +: HALF];
      assign go_right[NODE] = any_right && (lru[NODE] || !any_left);
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_pick
    localparam logic [3:0] WAY = 4'(w);
    localparam int NODE_1 = 1 + (w >> 3);
    localparam int NODE_2 = 3 + (w >> 2);
    localparam int NODE_3 = 7 + (w >> 1);

    assign pick[w] = go_right[0] == WAY[3] && go_right[NODE_1] == WAY[2]
                     && go_right[NODE_2] == WAY[1] && go_right[NODE_3] == WAY[0];
  end

endmodule
