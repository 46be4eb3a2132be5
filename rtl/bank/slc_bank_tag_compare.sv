// Compare cycle of the tag pipeline, from the tag row as it leaves the macros.
// Finds the ways whose tag matches, checks parity, and walks the pseudo-LRU tree
// twice, over the ways of classes above target and over all replaceable ways.
// Parity gates neither the hit nor the walks, and the choice between the walks
// is left to the decision stage, which keeps both off this path.
// Under the bypass the row is the previous operation's registered old row, and
// its updated way and cleared ways are put in per way after the decode, which
// keeps the select of that update off the wide row.
module slc_bank_tag_compare #(
  parameter int WAYS = 16
) (
  input  logic [767:0] row,
  input  logic [37:0]  tag,
  input  logic [15:0]  over_target,
  input  logic [15:0]  replace,
  input  logic [15:0]  clear,
  input  logic [44:0]  entry,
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
  logic [2:0]  entry_state;
  logic        entry_hit;
  logic        entry_invalid;
  logic        entry_available;
  logic        entry_over;

  // Replacement entry
  assign entry_state = entry[44:42];
  assign entry_hit = entry[37:0] == tag && entry_state != STATE_INVALID;
  assign entry_invalid = entry_state == STATE_INVALID;
  assign entry_available = entry_state == STATE_CLEAN || entry_state == STATE_DIRTY
                           || entry_state == STATE_POISONED;
  assign entry_over = entry_available && over_target[entry[41:38]];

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

      assign way_hit = way_tag == tag && way_state != STATE_INVALID && way_state != STATE_UNUSED;
      assign way_invalid = way_state == STATE_INVALID;
      assign way_bad = (^way_tag != way_parity[0]) || (^{way_state, way_class} != way_parity[1])
                       || way_state == STATE_UNUSED;
      assign way_available = way_state == STATE_CLEAN || way_state == STATE_DIRTY
                             || way_state == STATE_POISONED;

      assign hit[w] = replace[w] ? entry_hit : way_hit && !clear[w];
      assign invalid[w] = replace[w] ? entry_invalid : way_invalid || clear[w];
      assign bad[w] = way_bad && !replace[w] && !clear[w];
      assign available[w] = replace[w] ? entry_available : way_available && !clear[w];
      assign over[w] = replace[w] ? entry_over : way_available && !clear[w] && over_target[way_class];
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
