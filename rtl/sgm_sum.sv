// Four-path sum and output queue

module sgm_sum
  import sgm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // issue tags, cycle 0
  input  logic         iss_valid,
  input  logic         iss_stripe,
  input  logic [2:0]   iss_chunk,
  input  logic         iss_void,
  input  logic         iss_row_end,

  // path results, registered at 3
  input  logic [63:0]  res_cost_left,
  input  logic [63:0]  res_cost_top_left,
  input  logic [63:0]  res_cost_top,
  input  logic [63:0]  res_cost_top_right,

  // disparity stream
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [15:0]  dsp_data,
  output logic         dsp_stripe,
  output logic         dsp_row_end,
  output logic         out_pop
);

  // A sum of 1023 is above any real one (4 x 255) and stands for a missing minimum.
  localparam logic [SUM_BITS-1:0] NONE = '1;
  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS = 16;

  // tags down to the path results
  logic [4:1]              valid_delay;
  logic [2:0]              chunk_delay [4:1];

  // pixel tags, taken at the issue of chunk 7
  logic                    pixel_stripe;
  logic                    pixel_void;
  logic                    pixel_row_end;

  // pair sums, registered at 4
  logic                    pair_valid;
  logic [2:0]              pair_chunk;
  logic [SUM_BITS-2:0]     pair_left [LANES];
  logic [SUM_BITS-2:0]     pair_top [LANES];

  // sums, registered at 5
  logic                    sum_valid;
  logic [2:0]              sum_chunk;
  logic [SUM_BITS-1:0]     sum_value [LANES];

  // lane picks, cycle 6
  logic                    not_above [LANES][LANES];
  logic [LANES*LANES-1:0]  prefix_pick;
  logic [LANES*LANES-1:0]  suffix_pick;
  logic [LANES-1:0]        before_pick_next;
  logic [LANES-1:0]        after_pick_next;

  // registered at 6
  logic                    pick_valid;
  logic [2:0]              pick_chunk;
  logic [SUM_BITS-1:0]     pick_value [LANES];
  logic [LANES-1:0]        winner_pick;
  logic [LANES-1:0]        before_pick;
  logic [LANES-1:0]        after_pick;
  logic [LANES-1:0]        but_last_pick;
  logic [LANES-1:0]        but_first_pick;

  // chunk values, cycle 7
  logic [SUM_BITS-1:0]     chunk_best;
  logic [2:0]              chunk_index;
  logic [SUM_BITS-1:0]     chunk_before;
  logic [SUM_BITS-1:0]     chunk_after;
  logic [SUM_BITS-1:0]     but_last;
  logic [SUM_BITS-1:0]     but_first;
  logic                    first_chunk;
  logic                    new_best;
  logic                    best_is_last;

  // running state, registered at 7
  logic                    pixel_done;
  logic [SUM_BITS-1:0]     best_value;
  logic [INDEX_BITS-1:0]   best_index;
  logic [SUM_BITS-1:0]     before_value;
  logic [SUM_BITS-1:0]     after_value;
  logic [SUM_BITS-1:0]     prefix_value;

  // margins, registered at 8
  logic [SUM_BITS-1:0]     before_margin;
  logic [SUM_BITS-1:0]     after_margin;
  logic                    result_valid;
  logic                    result_stripe;
  logic                    result_row_end;
  logic [INDEX_BITS-1:0]   result_disparity;
  logic [7:0]              result_before;
  logic [7:0]              result_after;
  logic [ENTRY_BITS-1:0]   result_entry;

  // output queue, entry 0 drives the port
  logic [QUEUE_DEPTH-1:0]  queue_valid;
  logic [ENTRY_BITS-1:0]   queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  shifted_valid;
  logic [ENTRY_BITS-1:0]   shifted_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  load_here;

  // a <= b on 10 bits, as a tree over bit groups
  // Written out because a subtractor carry chain maps to a ripple of MAJ cells.
  function automatic logic not_above_sum(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b);
    logic [15:0] below;
    logic [15:0] equal;
    below = {6'b000000, ~a & b};
    equal = {6'b111111, ~(a ^ b)};
    for (int span = 1; span < 16; span = span * 2) begin
      for (int group = 0; group < 16; group = group + 2 * span) begin
        below[group] = below[group+span] || (equal[group+span] && below[group]);
        equal[group] = equal[group+span] && equal[group];
      end
    end
    return below[0] || equal[0];
  endfunction

  // delay the tags to the cycle of the results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[3:1], iss_valid};
    end
  end

  always_ff @(posedge clk) begin
    chunk_delay[1] <= iss_chunk;
    for (int stage = 2; stage <= 4; stage++) begin
      chunk_delay[stage] <= chunk_delay[stage-1];
    end
  end

  // keep the tags of the pixel in flight
  // The next pixel's chunk 7 issues at cycle 8 at the earliest, and its tags land at
  // the end of that cycle, after the margins have taken these.
  always_ff @(posedge clk) begin
    if (iss_valid && iss_chunk == 3'd7) begin
      pixel_stripe <= iss_stripe;
      pixel_void <= iss_void;
      pixel_row_end <= iss_row_end;
    end
  end

  // add the paths in pairs
  // The sum is split over two cycles because its inputs come from four path regions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      pair_valid <= valid_delay[4];
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_chunk <= chunk_delay[4];
    for (int lane = 0; lane < LANES; lane++) begin
      pair_left[lane] <= {1'b0, res_cost_left[lane*8 +: 8]} + {1'b0, res_cost_top_left[lane*8 +: 8]};
      pair_top[lane] <= {1'b0, res_cost_top[lane*8 +: 8]} + {1'b0, res_cost_top_right[lane*8 +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    sum_chunk <= pair_chunk;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_value[lane] <= {1'b0, pair_left[lane]} + {1'b0, pair_top[lane]};
    end
  end

  // compare every pair of sums
  always_comb begin
    for (int low = 0; low < LANES; low++) begin
      for (int high = 0; high < LANES; high++) begin
        not_above[low][high] = (low < high) ? not_above_sum(sum_value[low], sum_value[high]) : 1'b1;
      end
    end
  end

  // pick the lowest-index minimum of each prefix 0..h and each suffix h..7
  // Lane k wins a range when it is below every earlier lane and not above every later
  // one. Bit h*8+k of a pick vector is lane k for bound h.
  always_comb begin
    for (int bound = 0; bound < LANES; bound++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        prefix_pick[bound*LANES+lane] = lane <= bound;
        suffix_pick[bound*LANES+lane] = lane >= bound;
        for (int other = 0; other < LANES; other++) begin
          if (other < lane) begin
            prefix_pick[bound*LANES+lane] &= !not_above[other][lane];
            if (other >= bound) begin
              suffix_pick[bound*LANES+lane] &= !not_above[other][lane];
            end
          end
          if (other > lane) begin
            suffix_pick[bound*LANES+lane] &= not_above[lane][other];
            if (other <= bound) begin
              prefix_pick[bound*LANES+lane] &= not_above[lane][other];
            end
          end
        end
      end
    end
  end

  // pick the minima on each side of the chunk winner, two lanes away
  always_comb begin
    before_pick_next = '0;
    after_pick_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane >= 2) begin
        before_pick_next |= {LANES{prefix_pick[(LANES-1)*LANES+lane]}} & prefix_pick[(lane-2)*LANES +: LANES];
      end
      if (lane <= LANES - 3) begin
        after_pick_next |= {LANES{prefix_pick[(LANES-1)*LANES+lane]}} & suffix_pick[(lane+2)*LANES +: LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_chunk <= sum_chunk;
    for (int lane = 0; lane < LANES; lane++) begin
      pick_value[lane] <= sum_value[lane];
    end
    winner_pick <= prefix_pick[(LANES-1)*LANES +: LANES];
    before_pick <= before_pick_next;
    after_pick <= after_pick_next;
    but_last_pick <= prefix_pick[(LANES-2)*LANES +: LANES];
    but_first_pick <= suffix_pick[LANES +: LANES];
  end

  // select the chunk values
  always_comb begin
    chunk_best = '0;
    chunk_index = '0;
    chunk_before = (before_pick == '0) ? NONE : '0;
    chunk_after = (after_pick == '0) ? NONE : '0;
    but_last = '0;
    but_first = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      chunk_best |= {SUM_BITS{winner_pick[lane]}} & pick_value[lane];
      chunk_index |= {3{winner_pick[lane]}} & 3'(lane);
      chunk_before |= {SUM_BITS{before_pick[lane]}} & pick_value[lane];
      chunk_after |= {SUM_BITS{after_pick[lane]}} & pick_value[lane];
      but_last |= {SUM_BITS{but_last_pick[lane]}} & pick_value[lane];
      but_first |= {SUM_BITS{but_first_pick[lane]}} & pick_value[lane];
    end
  end

  // merge the chunk into the pixel
  // The state holds, over the disparities seen so far, the minimum and its index, the
  // minimum below index - 1, the minimum above index + 1, and the minimum of all but
  // the last disparity. The last one turns into a neighbor if the next chunk's lane 0 wins.
  assign first_chunk = pick_chunk == 3'd0;
  assign new_best = first_chunk || !not_above_sum(best_value, chunk_best);
  assign best_is_last = best_index == {pick_chunk - 3'd1, 3'd7};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_done <= 1'b0;
    end else begin
      pixel_done <= pick_valid && pick_chunk == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      if (new_best) begin
        best_value <= chunk_best;
        best_index <= {pick_chunk, chunk_index};
        after_value <= chunk_after;
        if (first_chunk) begin
          before_value <= chunk_before;
        end else if (chunk_index == 3'd0) begin
          before_value <= prefix_value;
        end else if (!not_above_sum(best_value, chunk_before)) begin
          before_value <= chunk_before;
        end else begin
          before_value <= best_value;
        end
      end else if (best_is_last) begin
        if (!not_above_sum(after_value, but_first)) begin
          after_value <= but_first;
        end
      end else begin
        if (!not_above_sum(after_value, chunk_best)) begin
          after_value <= chunk_best;
        end
      end

      if (first_chunk || !not_above_sum(best_value, but_last)) begin
        prefix_value <= but_last;
      end else begin
        prefix_value <= best_value;
      end
    end
  end

  // take the margins on both sides, clipped at 255
  // Both sides are at least the minimum, and one of them always exists.
  assign before_margin = before_value - best_value;
  assign after_margin = after_value - best_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pixel_done && !pixel_void;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_done) begin
      result_stripe <= pixel_stripe;
      result_row_end <= pixel_row_end;
      result_disparity <= best_index;
      result_before <= (before_margin[SUM_BITS-1:8] != '0) ? 8'hff : before_margin[7:0];
      result_after <= (after_margin[SUM_BITS-1:8] != '0) ? 8'hff : after_margin[7:0];
    end
  end

  // confidence is the smaller margin
  always_comb begin
    result_entry[15] = result_row_end;
    result_entry[14] = result_stripe;
    result_entry[13:6] = not_above_sum({2'b00, result_before}, {2'b00, result_after}) ? result_before : result_after;
    result_entry[5:0] = result_disparity;
  end

  // shift out on a pop, then load the first free entry
  // A push always finds room, since the sequencer holds one credit per entry.
  assign out_pop = queue_valid[0] && dsp_ready;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
      shifted_valid[slot] = out_pop ? queue_valid[slot+1] : queue_valid[slot];
      shifted_entry[slot] = out_pop ? queue_entry[slot+1] : queue_entry[slot];
    end
    shifted_valid[QUEUE_DEPTH-1] = queue_valid[QUEUE_DEPTH-1] && !out_pop;
    shifted_entry[QUEUE_DEPTH-1] = queue_entry[QUEUE_DEPTH-1];

    load_here[0] = result_valid && !shifted_valid[0];
    for (int slot = 1; slot < QUEUE_DEPTH; slot++) begin
      load_here[slot] = result_valid && !shifted_valid[slot] && shifted_valid[slot-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | load_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_entry[slot] <= load_here[slot] ? result_entry : shifted_entry[slot];
    end
  end

  // check the credits
  always_ff @(posedge clk) begin
    if (rst_n && result_valid) begin
      assert (load_here != '0)
        else $error("output queue overflow");
    end
  end

  assign dsp_valid = queue_valid[0];
  assign dsp_row_end = queue_entry[0][15];
  assign dsp_stripe = queue_entry[0][14];
  assign dsp_data = {queue_entry[0][13:6], 2'b00, queue_entry[0][5:0]};

endmodule
