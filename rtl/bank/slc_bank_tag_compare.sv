// Compare cycle of the tag pipeline, from the tag row as it leaves the macros.
// Finds the ways whose tag matches, checks parity, and walks the pseudo-LRU tree
// over the replaceable ways. Parity does not gate the hit or the tree walk here;
// the decision stage masks the bad ways one cycle later, which keeps the parity
// trees off this path.
module slc_bank_tag_compare #(
  parameter int WAYS = 16
) (
  input  logic [767:0] row,
  input  logic [37:0]  tag,
  input  logic [15:0]  over_target,
  output logic [15:0]  hit,
  output logic [15:0]  invalid,
  output logic [15:0]  bad,
  output logic [15:0]  pick,
  output logic         any_available,
  output logic         lru_bad
);

  localparam logic [2:0] STATE_INVALID  = 3'd0;
  localparam logic [2:0] STATE_CLEAN    = 3'd1;
  localparam logic [2:0] STATE_DIRTY    = 3'd2;
  localparam logic [2:0] STATE_POISONED = 3'd5;
  localparam logic [2:0] STATE_UNUSED   = 3'd7;

  logic [15:0] available;
  logic [15:0] over;
  logic [15:0] candidate;
  logic [14:0] lru;
  logic [14:0] go_right;

  // Per-way decode
  for (genvar w = 0; w < 16; w++) begin : g_way
    if (w < WAYS) begin : g_used
      logic [37:0] way_tag;
      logic [3:0]  way_class;
      logic [2:0]  way_state;
      logic [1:0]  way_parity;

      assign way_tag = row[47*w +: 38];
      assign way_class = row[47*w+38 +: 4];
      assign way_state = row[47*w+42 +: 3];
      assign way_parity = row[47*w+45 +: 2];

      assign hit[w] = way_tag == tag && way_state != STATE_INVALID && way_state != STATE_UNUSED;
      assign invalid[w] = way_state == STATE_INVALID;
      assign bad[w] = (^way_tag != way_parity[0]) || (^{way_state, way_class} != way_parity[1])
                      || way_state == STATE_UNUSED;
      assign available[w] = way_state == STATE_CLEAN || way_state == STATE_DIRTY
                            || way_state == STATE_POISONED;
      assign over[w] = available[w] && over_target[way_class];
    end else begin : g_absent
      assign hit[w] = 1'b0;
      assign invalid[w] = 1'b0;
      assign bad[w] = 1'b0;
      assign available[w] = 1'b0;
      assign over[w] = 1'b0;
    end
  end

  assign candidate = |over ? over : available;
  assign any_available = |available;

  // Tree walk
  assign lru = row[766:752];
  assign lru_bad = ^row[767:752];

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
