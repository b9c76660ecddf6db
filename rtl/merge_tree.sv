// Eight-way timestamp merge over the ports' keys, with the grant decision at the east end.
// Level 1 picks between ports f and f+4 in column f, level 2 joins columns 0-1 and 2-3, and
// level 3 picks the overall oldest key and grants it when it is a passed head. A port that has
// just been granted keeps its old key in the pipeline until its new key arrives; an epoch bit
// that flips on every grant marks that old key as not grantable, so it can still hold back
// younger heads but is never granted twice.
module merge_tree (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       key_valid,
  input  logic [7:0]       key_unbounded,
  input  logic [7:0]       key_eligible,
  input  logic [7:0]       key_epoch,
  input  logic [7:0][47:0] key_ts,
  input  logic [7:0][6:0]  key_addr,
  input  logic [7:0][10:0] key_len,
  output logic [7:0]       grant,
  output logic [7:0]       blocker,
  output logic             frame_valid,
  output logic [2:0]       frame_port,
  output logic [47:0]      frame_ts,
  output logic [6:0]       frame_addr,
  output logic [10:0]      frame_len,
  input  logic             frame_ready,
  input  logic             egress_idle,
  output logic             granted_valid,
  output logic [47:0]      granted_ts
);

  typedef struct packed {
    logic        valid;
    logic        unbounded;
    logic        eligible;
    logic        epoch;
    logic        any_eligible;
    logic [2:0]  port;
    logic [47:0] ts;
    logic [6:0]  addr;
    logic [10:0] len;
  } candidate_t;

  candidate_t [7:0] leaf;
  candidate_t [3:0] column_pick;
  candidate_t [3:0] column_q;
  candidate_t [1:0] half_pick;
  candidate_t [1:0] half_q;
  // The winner's unbounded and subtree flags are covered by eligible and the two halves
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t       winner;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0] column_take;
  logic [1:0] half_take;
  logic       final_take;
  logic [7:0] expect_epoch;
  logic       epoch_match;
  logic       grant_go;
  logic       blocked;
  logic [7:0] winner_onehot;

  // Port keys
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      leaf[p].valid = key_valid[p];
      leaf[p].unbounded = key_unbounded[p];
      leaf[p].eligible = key_eligible[p];
      leaf[p].epoch = key_epoch[p];
      leaf[p].any_eligible = key_valid[p] & key_eligible[p];
      leaf[p].port = 3'(p);
      leaf[p].ts = key_ts[p];
      leaf[p].addr = key_addr[p];
      leaf[p].len = key_len[p];
    end
  end

  // Level 1, one per column
  for (genvar c = 0; c < 4; c++) begin : g_column
    merge_compare u_compare (
      .a_valid(leaf[c].valid),
      .a_unbounded(leaf[c].unbounded),
      .a_port(leaf[c].port),
      .a_ts(leaf[c].ts),
      .b_valid(leaf[c + 4].valid),
      .b_unbounded(leaf[c + 4].unbounded),
      .b_port(leaf[c + 4].port),
      .b_ts(leaf[c + 4].ts),
      .take_b(column_take[c])
    );

    always_comb begin
      column_pick[c] = column_take[c] ? leaf[c + 4] : leaf[c];
      column_pick[c].any_eligible = leaf[c].any_eligible | leaf[c + 4].any_eligible;
    end

    always_ff @(posedge clk) begin
      column_q[c] <= column_pick[c];
      if (rst) begin
        column_q[c].valid <= 1'b0;
        column_q[c].any_eligible <= 1'b0;
      end
    end
  end

  // Level 2, columns 0-1 and 2-3
  for (genvar h = 0; h < 2; h++) begin : g_half
    merge_compare u_compare (
      .a_valid(column_q[2 * h].valid),
      .a_unbounded(column_q[2 * h].unbounded),
      .a_port(column_q[2 * h].port),
      .a_ts(column_q[2 * h].ts),
      .b_valid(column_q[2 * h + 1].valid),
      .b_unbounded(column_q[2 * h + 1].unbounded),
      .b_port(column_q[2 * h + 1].port),
      .b_ts(column_q[2 * h + 1].ts),
      .take_b(half_take[h])
    );

    always_comb begin
      half_pick[h] = half_take[h] ? column_q[2 * h + 1] : column_q[2 * h];
      half_pick[h].any_eligible = column_q[2 * h].any_eligible | column_q[2 * h + 1].any_eligible;
    end

    always_ff @(posedge clk) begin
      half_q[h] <= half_pick[h];
      if (rst) begin
        half_q[h].valid <= 1'b0;
        half_q[h].any_eligible <= 1'b0;
      end
    end
  end

  // Level 3 at the east end
  merge_compare u_final_compare (
    .a_valid(half_q[0].valid),
    .a_unbounded(half_q[0].unbounded),
    .a_port(half_q[0].port),
    .a_ts(half_q[0].ts),
    .b_valid(half_q[1].valid),
    .b_unbounded(half_q[1].unbounded),
    .b_port(half_q[1].port),
    .b_ts(half_q[1].ts),
    .take_b(final_take)
  );

  assign winner = final_take ? half_q[1] : half_q[0];

  // Grant decision
  // A winner whose epoch differs from the one expected was granted already and its new key
  // is still on the way. It is not granted again and, being the oldest, holds back the rest.
  assign epoch_match = winner.epoch == expect_epoch[winner.port];
  assign grant_go = winner.valid & winner.eligible & epoch_match & frame_ready;

  // A port only counts as blocking while the egress has nothing left to read, so a long egress
  // stall never times out a live port.
  assign blocked = winner.valid & ~winner.eligible & (half_q[0].any_eligible | half_q[1].any_eligible) & egress_idle;
  assign winner_onehot = 8'b1 << winner.port;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      blocker <= '0;
      frame_valid <= 1'b0;
      expect_epoch <= '0;
    end else begin
      grant <= grant_go ? winner_onehot : '0;
      blocker <= blocked ? winner_onehot : '0;
      frame_valid <= grant_go;
      expect_epoch <= grant_go ? expect_epoch ^ winner_onehot : expect_epoch;
    end
  end

  // Newest granted timestamp, for the late test of a port that was left out
  // It is loaded from the registered grant a cycle later, which keeps the grant decision off its
  // 48 enables.
  always_ff @(posedge clk) begin
    if (rst) granted_valid <= 1'b0;
    else if (frame_valid) granted_valid <= 1'b1;
    if (frame_valid) granted_ts <= frame_ts;
  end

  // Granted frame
  always_ff @(posedge clk) begin
    frame_port <= winner.port;
    frame_ts <= winner.ts;
    frame_addr <= winner.addr;
    frame_len <= winner.len;
  end

endmodule
