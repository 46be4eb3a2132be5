// Compare cycle of the tag pipeline, from the tag row as it leaves the macros.
// Finds the ways whose tag matches, checks parity, and walks the pseudo-LRU tree
// twice, over the ways of classes above target and over all replaceable ways.
// Parity gates neither the hit nor the walks, and the choice between the walks
// is left to the decision stage, which keeps both off this path.
// Under the bypass the row is the previous operation's old row, and its updated
// way and cleared ways are put in per way after the decode, which keeps the
// select of that update off the wide row. The updated way's tag is compared at
// issue. The tag and the OVER flags come in three copies, one for the ways of
// each tag macro.
module slc_bank_tag_compare #(
  parameter int WAYS = 16
) (
  input  logic [767:0] row,
  input  logic [37:0]  tag [3],
  input  logic [15:0]  over_target [3],
  input  logic [15:0]  replace,
  input  logic [15:0]  clear,
  input  logic [2:0]   entry_state,
  input  logic [3:0]   entry_class,
  input  logic         entry_tag_match,
  output logic [15:0]  hit,
  output logic [15:0]  invalid,
  output logic [15:0]  bad,
  output logic [15:0]  pending,
  output logic [15:0]  dirty,
  output logic [15:0]  pick_over,
  output logic [15:0]  pick_available,
  output logic         any_over,
  output logic         any_available,
  output logic         lru_bad
);

  localparam logic [2:0] STATE_INVALID  = 3'd0;
  localparam logic [2:0] STATE_CLEAN    = 3'd1;
  localparam logic [2:0] STATE_DIRTY    = 3'd2;
  localparam logic [2:0] STATE_PENDING  = 3'd3;
  localparam logic [2:0] STATE_POISONED = 3'd5;
  localparam logic [2:0] STATE_UNUSED   = 3'd7;

  logic [15:0] available;
  logic [15:0] over;
  logic [14:0] lru;
  logic        entry_hit;
  logic        entry_invalid;
  logic        entry_available;
  logic        entry_over;
  logic        entry_pending;
  logic        entry_dirty;

  // Replacement entry
  assign entry_hit = entry_tag_match && entry_state != STATE_INVALID;
  assign entry_invalid = entry_state == STATE_INVALID;
  assign entry_available = entry_state == STATE_CLEAN || entry_state == STATE_DIRTY
                           || entry_state == STATE_POISONED;
  assign entry_over = entry_available && over_target[2][entry_class];
  assign entry_pending = entry_state == STATE_PENDING;
  assign entry_dirty = entry_state == STATE_DIRTY;

  // Per-way decode
  for (genvar w = 0; w < 16; w++) begin : g_way
    if (w < WAYS) begin : g_used
      logic [37:0] way_tag;
      logic [3:0]  way_class;
      logic [2:0]  way_state;
      logic [1:0]  way_parity;
      logic        way_hit;
      logic        way_invalid;
      logic        way_bad;
      logic        way_available;

      assign way_tag = row[47*w +: 38];
      assign way_class = row[47*w+38 +: 4];
      assign way_state = row[47*w+42 +: 3];
      assign way_parity = row[47*w+45 +: 2];

      assign way_hit = way_tag == tag[3*w/16] && way_state != STATE_INVALID && way_state != STATE_UNUSED;
      assign way_invalid = way_state == STATE_INVALID;
      assign way_bad = (^way_tag != way_parity[0]) || (^{way_state, way_class} != way_parity[1])
                       || way_state == STATE_UNUSED;
      assign way_available = way_state == STATE_CLEAN || way_state == STATE_DIRTY
                             || way_state == STATE_POISONED;

      assign hit[w] = replace[w] ? entry_hit : way_hit && !clear[w];
      assign invalid[w] = replace[w] ? entry_invalid : way_invalid || clear[w];
      assign bad[w] = way_bad && !replace[w] && !clear[w];
      assign available[w] = replace[w] ? entry_available : way_available && !clear[w];
      assign over[w] = replace[w] ? entry_over : way_available && !clear[w] && over_target[3*w/16][way_class];
      assign pending[w] = replace[w] ? entry_pending : way_state == STATE_PENDING && !clear[w];
      assign dirty[w] = replace[w] ? entry_dirty : way_state == STATE_DIRTY && !clear[w];
    end else begin : g_absent
      assign hit[w] = 1'b0;
      assign invalid[w] = 1'b0;
      assign bad[w] = 1'b0;
      assign available[w] = 1'b0;
      assign over[w] = 1'b0;
      assign pending[w] = 1'b0;
      assign dirty[w] = 1'b0;
    end
  end

  assign any_over = |over;
  assign any_available = |available;

  // Tree walks
  assign lru = row[766:752];
  assign lru_bad = ^row[767:752];

  // At each node the walk goes right when the node's bit is 1 and left when it is
  // 0, unless that side holds no candidate. Walk 0 is over the ways above target,
  // walk 1 over all replaceable ways.
  for (genvar walk = 0; walk < 2; walk++) begin : g_walk
    logic [15:0] candidate;
    logic [15:0] pick;
    logic [14:0] go_right;

    assign candidate = walk == 0 ? over : available;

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
  end

  assign pick_over = g_walk[0].pick;
  assign pick_available = g_walk[1].pick;

endmodule
