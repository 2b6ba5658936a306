// Path register file

module sgm_path_rf
  import sgm_pkg::*;
#(
  parameter bit IS_LEFT = 1'b0
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // window read, cycle 0
  input  logic                  read_stripe,
  input  logic [2:0]            read_chunk,
  input  logic signed [2:0]     read_gradient,
  input  logic                  read_has_pred,

  // window, registered at 1
  input  logic                  window_enable,
  output logic [WINDOW*8-1:0]   window_cost,
  output logic [WINDOW-1:0]     window_absent,

  // Each variant reads only its own write port, and the left path has no lookup.
  /* verilator lint_off UNUSEDSIGNAL */

  // lane results, left path
  input  logic                  write_enable,
  input  logic                  write_stripe,
  input  logic [2:0]            write_chunk,
  input  logic [LANES*8-1:0]    write_cost,

  // predecessor row, top paths
  input  logic                  fill_valid,
  input  logic                  fill_stripe,
  input  logic [255:0]          fill_low,
  input  logic [255:0]          fill_high,

  // single entry, top paths
  input  logic                  lookup_stripe,
  input  logic [5:0]            lookup_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            lookup_value
);

  // The window starts at 8c - g - 1, so every entry comes from one of 14 positions
  // around the chunk base 8c, at shift 2 - g.
  localparam int SHIFTS = 5;
  localparam int POSITIONS = WINDOW + SHIFTS - 1;
  localparam int BASE_OFFSET = 3;

  logic [7:0] entry [2][DISPARITIES];

  // decoded offset, registered at 0
  logic [2*CHUNKS-1:0]    chunk_select;
  logic [SHIFTS-1:0]      shift_select;
  logic                   has_pred_held;

  // window gather, cycle 1
  logic [7:0]             position_cost [POSITIONS];
  logic                   first_chunk;
  logic                   last_chunk;
  logic [WINDOW*8-1:0]    window_cost_next;
  logic [WINDOW-1:0]      window_absent_next;
  logic                   window_clock;

  // write groups
  if (IS_LEFT) begin : g_lane_write
    for (genvar stripe = 0; stripe < 2; stripe++) begin : g_stripe
      for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
        logic               group_clock;
        logic [LANES*8-1:0] group_cost;

        sgm_clock_gate u_gate (
          .clk         (clk),
          .enable      (write_enable && write_stripe == 1'(stripe) && write_chunk == 3'(chunk)),
          .test_enable (scan_en),
          .gated_clk   (group_clock)
        );

        always_ff @(posedge group_clock) begin
          group_cost <= write_cost;
        end

        for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
          assign entry[stripe][chunk*LANES+lane] = group_cost[lane*8 +: 8];
        end
      end
    end
  end else begin : g_fill
    for (genvar stripe = 0; stripe < 2; stripe++) begin : g_stripe
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic         group_clock;
        logic [255:0] group_cost;

        sgm_clock_gate u_gate (
          .clk         (clk),
          .enable      (fill_valid && fill_stripe == 1'(stripe)),
          .test_enable (scan_en),
          .gated_clk   (group_clock)
        );

        always_ff @(posedge group_clock) begin
          group_cost <= (half == 0) ? fill_low : fill_high;
        end

        for (genvar index = 0; index < DISPARITIES/2; index++) begin : g_entry
          assign entry[stripe][half*DISPARITIES/2+index] = group_cost[index*8 +: 8];
        end
      end
    end
  end

  // decode the window offset
  // The selects are registered one-hot because each drives 80 to 112 mux inputs.
  always_ff @(posedge clk) begin
    for (int stripe = 0; stripe < 2; stripe++) begin
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        chunk_select[stripe*CHUNKS+chunk] <= read_stripe == 1'(stripe) && read_chunk == 3'(chunk);
      end
    end
    for (int shift = 0; shift < SHIFTS; shift++) begin
      shift_select[shift] <= read_gradient == 3'(2 - shift);
    end
    has_pred_held <= read_has_pred;
  end

  // gather each position from the 16 stripe and chunk sources
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      position_cost[position] = 8'h00;
      for (int stripe = 0; stripe < 2; stripe++) begin
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
          if (chunk*LANES + position >= BASE_OFFSET && chunk*LANES + position - BASE_OFFSET < DISPARITIES) begin
            position_cost[position] |= {8{chunk_select[stripe*CHUNKS+chunk]}}
                                       & entry[stripe][chunk*LANES+position-BASE_OFFSET];
          end
        end
      end
    end
  end

  // shift the positions into the window
  assign first_chunk = chunk_select[0] || chunk_select[CHUNKS];
  assign last_chunk = chunk_select[CHUNKS-1] || chunk_select[2*CHUNKS-1];

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      window_cost_next[slot*8 +: 8] = 8'h00;
      window_absent_next[slot] = !has_pred_held;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        window_cost_next[slot*8 +: 8] |= {8{shift_select[shift]}} & position_cost[slot+shift];
        if (slot + shift < BASE_OFFSET) begin
          window_absent_next[slot] |= shift_select[shift] && first_chunk;
        end
        if (slot + shift > BASE_OFFSET + LANES - 1) begin
          window_absent_next[slot] |= shift_select[shift] && last_chunk;
        end
      end
    end
  end

  // load the window only for a chunk in cycle 1
  sgm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_cost <= window_cost_next;
    window_absent <= window_absent_next;
  end

  // read one entry for the minimum lookup
  if (IS_LEFT) begin : g_no_lookup
    assign lookup_value = 8'h00;
  end else begin : g_lookup
    assign lookup_value = entry[lookup_stripe][lookup_index];
  end

endmodule
