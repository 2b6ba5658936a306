// Disparity lane

module sgm_lane (
  input  logic              clk,

  // cycle 1
  input  logic [6:0]        cost,
  input  logic [7:0]        pred_min,
  input  logic signed [8:0] p1_minus_min,

  // cycle 2, predecessor entries d-g-1, d-g and d-g+1
  input  logic [23:0]       pred_cost,
  input  logic [2:0]        pred_absent,
  input  logic [8:0]        min_plus_p2,

  // cycle 3
  input  logic              result_enable,
  output logic [7:0]        result
);

  // offsets, registered at 1
  logic signed [8:0] center_offset;
  logic signed [8:0] side_offset;

  // stage one
  logic [7:0]        lower_cost;
  logic [7:0]        center_cost;
  logic [7:0]        upper_cost;
  logic [9:0]        center_sum;
  logic [9:0]        lower_sum;
  logic [9:0]        upper_sum;
  logic [7:0]        jump_value;
  logic [7:0]        center_clipped;
  logic [7:0]        lower_clipped;
  logic [7:0]        upper_clipped;
  logic              take_lower;
  logic [7:0]        center_value;
  logic [7:0]        neighbor_value;

  // stage two
  logic [7:0]        center_held;
  logic [7:0]        neighbor_held;
  logic [7:0]        jump_held;
  logic              center_not_above_neighbor;
  logic              center_not_above_jump;
  logic              neighbor_not_above_jump;
  logic [7:0]        result_next;

  // a <= b on 8 bits, as a tree over bit groups
  // Written out because a subtractor carry chain maps to a ripple of MAJ cells.
  function automatic logic not_above(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] below;
    logic [7:0] equal;
    below = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < 8; span = span * 2) begin
      for (int group = 0; group < 8; group = group + 2 * span) begin
        below[group] = below[group+span] || (equal[group+span] && below[group]);
        equal[group] = equal[group+span] && equal[group];
      end
    end
    return below[0] || equal[0];
  endfunction

  // fold the cost and M into one offset per candidate
  // Each candidate then takes a single two-input adder in stage one, and stage two
  // is a bare minimum. An add left in stage two is merged behind its select by
  // synthesis, which puts a carry chain in series with the compares.
  always_ff @(posedge clk) begin
    center_offset <= signed'({2'b00, cost}) - signed'({1'b0, pred_min});
    side_offset <= signed'({2'b00, cost}) + p1_minus_min;
  end

  assign lower_cost = pred_cost[7:0];
  assign center_cost = pred_cost[15:8];
  assign upper_cost = pred_cost[23:16];

  // add the offsets
  // The sums are never negative because a present entry is never below M.
  assign center_sum = {2'b00, center_cost} + {center_offset[8], center_offset};
  assign lower_sum = {2'b00, lower_cost} + {side_offset[8], side_offset};
  assign upper_sum = {2'b00, upper_cost} + {side_offset[8], side_offset};

  // clip at 255
  // A larger candidate can never win against the P2 candidate, which is at most 255.
  assign center_clipped = (center_sum[9:8] != 2'b00) ? 8'hff : center_sum[7:0];
  assign lower_clipped = (lower_sum[9:8] != 2'b00) ? 8'hff : lower_sum[7:0];
  assign upper_clipped = (upper_sum[9:8] != 2'b00) ? 8'hff : upper_sum[7:0];

  // pick the cheaper neighbor from the raw entries, in parallel with the adders
  assign take_lower = !pred_absent[0] && (pred_absent[2] || not_above(lower_cost, upper_cost));

  always_comb begin
    if (pred_absent[0] && pred_absent[2]) begin
      neighbor_value = 8'hff;
    end else if (take_lower) begin
      neighbor_value = lower_clipped;
    end else begin
      neighbor_value = upper_clipped;
    end
  end

  assign center_value = pred_absent[1] ? 8'hff : center_clipped;

  // form C + P2 from the two offsets
  // The low byte is exact because C + P2 is at most 255.
  assign jump_value = 8'(min_plus_p2 + 9'(center_offset));

  always_ff @(posedge clk) begin
    center_held <= center_value;
    neighbor_held <= neighbor_value;
    jump_held <= jump_value;
  end

  // minimum of three
  assign center_not_above_neighbor = not_above(center_held, neighbor_held);
  assign center_not_above_jump = not_above(center_held, jump_held);
  assign neighbor_not_above_jump = not_above(neighbor_held, jump_held);

  always_comb begin
    if (center_not_above_neighbor && center_not_above_jump) begin
      result_next = center_held;
    end else if (!center_not_above_neighbor && neighbor_not_above_jump) begin
      result_next = neighbor_held;
    end else begin
      result_next = jump_held;
    end
  end

  always_ff @(posedge clk) begin
    if (result_enable) begin
      result <= result_next;
    end
  end

endmodule
