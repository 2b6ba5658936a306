// Aggregation path

module sgm_path
  import sgm_pkg::*;
#(
  parameter bit IS_LEFT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            cfg_p1,
  input  logic [7:0]            cfg_p2,

  // issue bundle, cycle 0
  input  logic                  iss_valid,
  input  logic                  iss_stripe,
  input  logic [2:0]            iss_chunk,
  input  logic [55:0]           iss_cost,
  input  logic                  iss_has_pred,
  input  logic signed [2:0]     iss_gradient,
  input  logic [7:0]            iss_pred_min,
  input  logic [5:0]            iss_pred_winner,

  // predecessor row, top paths
  input  logic                  fill_valid,
  input  logic                  fill_stripe,
  input  logic [255:0]          fill_low,
  input  logic [255:0]          fill_high,

  // minimum lookup, top paths
  input  logic                  lookup_stripe,
  input  logic [5:0]            lookup_index,
  output logic [7:0]            lookup_value,

  // lane results, registered at 3
  output logic                  res_valid,
  output logic                  res_stripe,
  output logic [2:0]            res_chunk,
  output logic [63:0]           res_cost,

  // pixel, registered at 6
  output logic                  pix_valid,
  output logic                  pix_stripe,
  output logic [7:0]            pix_min,
  output logic [5:0]            pix_winner,
  output logic [2:0]            pix_gradient
);

  // predecessor of the issuing pixel
  logic signed [2:0]          left_gradient;
  logic [7:0]                 left_min;
  logic signed [2:0]          read_gradient;
  logic [7:0]                 read_min;

  // registered at 0
  logic                       valid_1;
  logic                       stripe_1;
  logic [2:0]                 chunk_1;
  logic [55:0]                cost_1;
  logic                       has_pred_1;
  logic [7:0]                 min_1;
  logic signed [8:0]          p1_minus_min_1;

  // registered at 1
  logic                       valid_2;
  logic                       stripe_2;
  logic [2:0]                 chunk_2;
  logic [8:0]                 min_plus_p2_2;
  logic [WINDOW*8-1:0]        window_cost;
  logic [WINDOW-1:0]          window_absent;

  // registered at 2
  logic                       valid_3;
  logic                       stripe_3;
  logic [2:0]                 chunk_3;

  // left path write
  logic                       result_enable;
  logic                       write_enable;
  logic                       write_stripe;
  logic [2:0]                 write_chunk;

  // choose the predecessor state, zero without a predecessor
  // The lane forms C + P2 as (M + P2) + (C - M), so M must be a defined value even
  // when it cancels. The left path state holds no value before its first pixel.
  always_comb begin
    if (!iss_has_pred) begin
      read_gradient = 3'sd0;
      read_min = 8'h00;
    end else if (IS_LEFT) begin
      read_gradient = left_gradient;
      read_min = left_min;
    end else begin
      read_gradient = iss_gradient;
      read_min = iss_pred_min;
    end
  end

  // pipeline valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      valid_1 <= iss_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      res_valid <= valid_3;
    end
  end

  // pipeline tags and costs
  always_ff @(posedge clk) begin
    stripe_1 <= iss_stripe;
    chunk_1 <= iss_chunk;
    cost_1 <= iss_cost;
    has_pred_1 <= iss_has_pred;
    min_1 <= read_min;
    p1_minus_min_1 <= signed'({1'b0, cfg_p1}) - signed'({1'b0, read_min});

    stripe_2 <= stripe_1;
    chunk_2 <= chunk_1;
    min_plus_p2_2 <= {1'b0, min_1} + (has_pred_1 ? {1'b0, cfg_p2} : 9'd0);

    stripe_3 <= stripe_2;
    chunk_3 <= chunk_2;
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      res_stripe <= stripe_3;
      res_chunk <= chunk_3;
    end
  end

  // register file and window
  sgm_path_rf #(
    .IS_LEFT (IS_LEFT)
  ) u_rf (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_stripe   (iss_stripe),
    .read_chunk    (iss_chunk),
    .read_gradient (read_gradient),
    .read_has_pred (iss_has_pred),
    .window_enable (valid_1),
    .window_cost   (window_cost),
    .window_absent (window_absent),
    .write_enable  (write_enable),
    .write_stripe  (write_stripe),
    .write_chunk   (write_chunk),
    .write_cost    (res_cost),
    .fill_valid    (fill_valid),
    .fill_stripe   (fill_stripe),
    .fill_low      (fill_low),
    .fill_high     (fill_high),
    .lookup_stripe (lookup_stripe),
    .lookup_index  (lookup_index),
    .lookup_value  (lookup_value)
  );

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : lane
    sgm_lane u_lane (
      .clk           (clk),
      .cost          (cost_1[i*7 +: 7]),
      .pred_min      (min_1),
      .p1_minus_min  (p1_minus_min_1),
      .pred_cost     (window_cost[i*8 +: 24]),
      .pred_absent   (window_absent[i +: 3]),
      .min_plus_p2   (min_plus_p2_2),
      .result_enable (result_enable),
      .result        (res_cost[i*8 +: 8])
    );
  end

  // write the left path's own results back
  if (IS_LEFT) begin : g_left_write
    logic       seen_3;
    logic       write_pending;
    logic       write_seen;

    // A chunk with g >= 0 reads up to three entries that the previous chunk of the
    // same pixel rewrites. Each result is therefore held in the result register and
    // written at the edge at which a later chunk captures its window, or at its
    // fixed latency if that capture has already happened. Chunk 7 never waits, because
    // the next chunk belongs to the other stripe.
    always_ff @(posedge clk) begin
      seen_3 <= valid_1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pending <= 1'b0;
      end else if (valid_3) begin
        write_pending <= 1'b1;
      end else if (write_enable) begin
        write_pending <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_3) begin
        write_seen <= seen_3 || valid_1;
        write_stripe <= stripe_3;
        write_chunk <= chunk_3;
      end
    end

    assign write_enable = write_pending && (write_chunk == 3'd7 || write_seen || valid_1);
    assign result_enable = valid_3;

    // check that no result is overwritten before it is written
    always_ff @(posedge clk) begin
      if (rst_n && valid_3) begin
        assert (!write_pending || write_enable)
          else $error("left path: result of stripe %0d chunk %0d overwritten before its write", write_stripe, write_chunk);
      end
    end
  end else begin : g_no_write
    assign write_enable = 1'b0;
    assign write_stripe = 1'b0;
    assign write_chunk = 3'd0;
    assign result_enable = 1'b1;
  end

  // chunk minimum, winner and gradient
  sgm_path_min #(
    .IS_LEFT (IS_LEFT)
  ) u_min (
    .clk             (clk),
    .rst_n           (rst_n),
    .iss_valid       (iss_valid),
    .iss_stripe      (iss_stripe),
    .iss_chunk       (iss_chunk),
    .iss_has_pred    (iss_has_pred),
    .iss_pred_winner (iss_pred_winner),
    .res_valid       (res_valid),
    .res_chunk       (res_chunk),
    .res_cost        (res_cost),
    .left_gradient   (left_gradient),
    .left_min        (left_min),
    .pix_valid       (pix_valid),
    .pix_stripe      (pix_stripe),
    .pix_min         (pix_min),
    .pix_winner      (pix_winner),
    .pix_gradient    (pix_gradient)
  );

endmodule
