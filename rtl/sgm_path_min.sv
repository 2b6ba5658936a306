// Path minimum and gradient

module sgm_path_min
  import sgm_pkg::*;
#(
  parameter bit IS_LEFT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // issue, cycle 0
  input  logic                  iss_valid,
  input  logic                  iss_stripe,
  input  logic [2:0]            iss_chunk,
  input  logic                  iss_has_pred,
  input  logic [5:0]            iss_pred_winner,

  // lane results, cycle 4
  input  logic                  res_valid,
  input  logic [2:0]            res_chunk,
  input  logic [LANES*8-1:0]    res_cost,

  // left path predecessor of the issuing stripe
  output logic signed [2:0]     left_gradient,
  output logic [7:0]            left_min,

  // pixel, registered at 6
  output logic                  pix_valid,
  output logic                  pix_stripe,
  output logic [7:0]            pix_min,
  output logic [5:0]            pix_winner,
  output logic [2:0]            pix_gradient
);

  // pixel context, taken at the issue of chunk 7
  logic              pixel_stripe;
  logic              pixel_has_pred;
  logic [5:0]        pixel_pred_winner;

  // chunk minimum, cycle 4
  logic [7:0]        lane_cost [LANES];
  logic              not_above [LANES][LANES];
  logic [LANES-1:0]  lane_wins;
  logic [7:0]        chunk_value;
  logic [2:0]        chunk_index;

  // registered at 4
  logic              chunk_valid;
  logic [2:0]        chunk_number;
  logic [7:0]        chunk_min;
  logic [2:0]        chunk_winner;

  // running minimum, registered at 5
  logic              pixel_done;
  logic [7:0]        running_min;
  logic [5:0]        running_winner;

  // successor gradient, cycle 6
  logic [5:0]        left_winner;
  logic [5:0]        pred_winner;
  logic signed [6:0] winner_step;
  logic signed [2:0] gradient;

  // a <= b on 8 bits, as a tree over bit groups
  // Written out because a subtractor carry chain maps to a ripple of MAJ cells.
  function automatic logic not_above_cost(input logic [7:0] a, input logic [7:0] b);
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

  // keep the context of the pixel in flight
  // The next pixel's chunk 7 issues at least eight cycles later, after the context is used.
  always_ff @(posedge clk) begin
    if (iss_valid && iss_chunk == 3'd7) begin
      pixel_stripe <= iss_stripe;
      pixel_has_pred <= iss_has_pred;
      pixel_pred_winner <= iss_pred_winner;
    end
  end

  // compare every pair of lanes
  // Every pair is compared at once and the winner is picked from the results, because
  // three compare-and-select levels in series do not fit the cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cost[lane] = res_cost[lane*8 +: 8];
    end
    for (int low = 0; low < LANES; low++) begin
      for (int high = 0; high < LANES; high++) begin
        not_above[low][high] = (low < high) ? not_above_cost(lane_cost[low], lane_cost[high]) : 1'b1;
      end
    end
  end

  // pick the lowest lane of the minimum
  // A lane wins when it is below every lower lane and not above every higher one.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wins[lane] = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          lane_wins[lane] &= !not_above[other][lane];
        end
        if (other > lane) begin
          lane_wins[lane] &= not_above[lane][other];
        end
      end
    end
    chunk_value = 8'h00;
    chunk_index = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      chunk_value |= {8{lane_wins[lane]}} & lane_cost[lane];
      chunk_index |= {3{lane_wins[lane]}} & 3'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_number <= res_chunk;
    chunk_min <= chunk_value;
    chunk_winner <= chunk_index;
  end

  // merge over the chunks, earlier chunk on ties
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_done <= 1'b0;
    end else begin
      pixel_done <= chunk_valid && chunk_number == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid && (chunk_number == 3'd0 || !not_above_cost(running_min, chunk_min))) begin
      running_min <= chunk_min;
      running_winner <= {chunk_number, chunk_winner};
    end
  end

  // step of the winner against the predecessor
  assign pred_winner = IS_LEFT ? left_winner : pixel_pred_winner;
  assign winner_step = signed'({1'b0, running_winner}) - signed'({1'b0, pred_winner});

  always_comb begin
    if (!pixel_has_pred) begin
      gradient = 3'sd0;
    end else if (winner_step > 7'sd2) begin
      gradient = 3'sd2;
    end else if (winner_step < -7'sd2) begin
      gradient = -3'sd2;
    end else begin
      gradient = winner_step[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= pixel_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_done) begin
      pix_stripe <= pixel_stripe;
      pix_min <= running_min;
      pix_winner <= running_winner;
      pix_gradient <= gradient;
    end
  end

  // keep g, M and w of the left path for the next pixel of the stripe
  if (IS_LEFT) begin : g_left_state
    logic signed [2:0] state_gradient [2];
    logic [7:0]        state_min [2];
    logic [5:0]        state_winner [2];
    logic [1:0]        state_waiting;

    always_ff @(posedge clk) begin
      if (pixel_done) begin
        state_gradient[pixel_stripe] <= gradient;
        state_min[pixel_stripe] <= running_min;
        state_winner[pixel_stripe] <= running_winner;
      end
    end

    assign left_winner = state_winner[pixel_stripe];
    assign left_gradient = state_gradient[iss_stripe];
    assign left_min = state_min[iss_stripe];

    // check the horizontal loop
    // A stripe's chunk 0 with a predecessor must find the state of the previous pixel of
    // that stripe already written. The flags serve only this check.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_waiting <= 2'b00;
      end else begin
        if (iss_valid && iss_chunk == 3'd0) begin
          assert (!(iss_has_pred && state_waiting[iss_stripe]))
            else $error("left path: stripe %0d issued chunk 0 before its previous pixel's state was written", iss_stripe);
        end
        for (int stripe = 0; stripe < 2; stripe++) begin
          if (iss_valid && iss_chunk == 3'd0 && iss_stripe == 1'(stripe)) begin
            state_waiting[stripe] <= 1'b1;
          end else if (pixel_done && pixel_stripe == 1'(stripe)) begin
            state_waiting[stripe] <= 1'b0;
          end
        end
      end
    end
  end else begin : g_no_left_state
    assign left_winner = 6'd0;
    assign left_gradient = 3'sd0;
    assign left_min = 8'h00;
  end

endmodule
