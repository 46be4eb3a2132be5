// Compare cycle of the tag pipeline, from the tag row as it leaves the macros.
// Finds the ways whose tag matches, checks parity, and walks the pseudo-LRU tree
// twice, over the ways of classes above target and over all replaceable ways.
// Parity gates neither the hit nor the walks, and the choice between the walks
// is left to the decision stage, which keeps both off this path.
module slc_bank_tag_compare #(
  parameter int WAYS = 16
) (
  input  logic [767:0] row,
  input  logic [37:0]  tag,
  input  logic [15:0]  over_target,
  output logic [15:0]  hit,
  output logic [15:0]  invalid,
  output logic [15:0]  bad,
  output logic [15:0]  pick_over,
  output logic [15:0]  pick_available,
  output logic         any_over,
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
  logic [14:0] lru;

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

  assign any_over = |over;
  assign any_available = |available;

  // Tree walks
  assign lru = row[766:752];
  assign lru_bad = ^row[767:752];

  slc_bank_tree_walk u_walk_over (
    .lru       (lru),
    .candidate (over),
    .pick      (pick_over)
  );

  slc_bank_tree_walk u_walk_available (
    .lru       (lru),
    .candidate (available),
    .pick      (pick_available)
  );

endmodule
