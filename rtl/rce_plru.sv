// Tree pseudo-LRU victim of one set
module rce_plru (
  input  logic [6:0] tree,
  input  logic [7:0] eligible,
  input  logic [7:0] empty,
  output logic [7:0] victim,
  output logic       victim_any
);

  logic       left_any;
  logic       right_any;
  logic       go_right;
  logic       left_upper;
  logic       right_upper;
  logic       pick_1;
  logic       pick_3;
  logic       pick_5;
  logic       pick_7;
  logic [2:0] walk_way;
  logic [7:0] walk_victim;
  logic [7:0] lowest_empty;

  // masked walk: take the pointed side unless it has no eligible way
  assign left_any = |eligible[3:0];
  assign right_any = |eligible[7:4];
  assign go_right = tree[0] ? right_any : !left_any;
  assign left_upper = tree[1] ? |eligible[3:2] : !(|eligible[1:0]);
  assign right_upper = tree[2] ? |eligible[7:6] : !(|eligible[5:4]);
  assign pick_1 = tree[3] ? eligible[1] : !eligible[0];
  assign pick_3 = tree[4] ? eligible[3] : !eligible[2];
  assign pick_5 = tree[5] ? eligible[5] : !eligible[4];
  assign pick_7 = tree[6] ? eligible[7] : !eligible[6];

  always_comb begin
    walk_way[2] = go_right;
    walk_way[1] = go_right ? right_upper : left_upper;
    case (walk_way[2:1])
      2'd0: walk_way[0] = pick_1;
      2'd1: walk_way[0] = pick_3;
      2'd2: walk_way[0] = pick_5;
      default: walk_way[0] = pick_7;
    endcase
  end

  always_comb begin
    walk_victim = '0;
    walk_victim[walk_way] = 1'b1;
  end

  // empty ways go first, lowest number wins
  assign lowest_empty = empty & (~empty + 8'd1);

  assign victim_any = |eligible;
  assign victim = (|empty) ? lowest_empty : (victim_any ? walk_victim : 8'd0);

endmodule
