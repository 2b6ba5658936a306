// Mokolo-SGM top level

module mokolo_sgm
  import sgm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        cost_valid,
  output logic        cost_ready,
  input  logic [55:0] cost_data,
  input  logic        cost_stripe,
  input  logic        cost_row_end,

  output logic        dsp_valid,
  input  logic        dsp_ready,
  output logic [15:0] dsp_data,
  output logic        dsp_stripe,
  output logic        dsp_row_end,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  // Scan chains are stitched by the flow, so scan_in has no reader in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // configuration
  logic                              cfg_valid;
  logic [7:0]                        cfg_width;
  logic [11:0]                       cfg_height;
  logic [7:0]                        cfg_p1;
  logic [7:0]                        cfg_p2;
  logic                              running;
  logic                              commit_waiting;
  logic                              commit_take;
  logic                              tag_error;

  // beats from the skid buffer
  logic                              accept;
  logic                              beat_valid;
  logic [55:0]                       beat_data;
  logic                              beat_stripe;
  logic                              beat_row_end;
  logic                              beat_pop;

  // issue bundle
  logic                              iss_valid;
  logic                              iss_stripe;
  logic [2:0]                        iss_chunk;
  logic [55:0]                       iss_cost;
  logic                              iss_void;
  logic                              iss_row_end;
  logic [PATHS-1:0]                  iss_has_pred;
  logic [PATHS-1:0][2:0]             iss_gradient;
  logic [PATHS-1:0][7:0]             iss_pred_min;
  logic [PATHS-1:0][5:0]             iss_pred_winner;

  // top path fill and lookup
  logic [TOP_RIGHT:TOP_LEFT]         fill_valid;
  logic                              fill_stripe;
  logic [TOP_RIGHT:TOP_LEFT][255:0]  fill_low;
  logic [TOP_RIGHT:TOP_LEFT][255:0]  fill_high;
  logic                              lookup_stripe;
  logic [TOP_RIGHT:TOP_LEFT][5:0]    lookup_index;
  logic [TOP_RIGHT:TOP_LEFT][7:0]    lookup_value;

  // path results
  logic [PATHS-1:0][63:0]            res_cost;
  logic [TOP_RIGHT:TOP_LEFT]         res_valid;
  logic [TOP_RIGHT:TOP_LEFT][2:0]    res_chunk;
  logic [TOP_RIGHT:TOP_LEFT]         pix_valid;
  logic [TOP_RIGHT:TOP_LEFT][5:0]    pix_winner;
  logic [TOP_RIGHT:TOP_LEFT][2:0]    pix_gradient;

  // output credits
  logic                              out_pop;

  // SRAM ports
  logic [TOP_RIGHT:TOP_LEFT]         sram_low_enable;
  logic [TOP_RIGHT:TOP_LEFT]         sram_low_write;
  logic [TOP_RIGHT:TOP_LEFT][7:0]    sram_low_address;
  logic [TOP_RIGHT:TOP_LEFT][255:0]  sram_low_write_data;
  logic [TOP_RIGHT:TOP_LEFT]         sram_high_enable;
  logic [TOP_RIGHT:TOP_LEFT]         sram_high_write;
  logic [TOP_RIGHT:TOP_LEFT][7:0]    sram_high_address;
  logic [TOP_RIGHT:TOP_LEFT][255:0]  sram_high_write_data;
  logic                              sram_winner_enable;
  logic                              sram_winner_write;
  logic [7:0]                        sram_winner_address;
  logic [31:0]                       sram_winner_write_data;
  logic [31:0]                       sram_winner_read_data;

  // scan chains are inserted by the flow
  assign scan_out = '0;

  // APB registers and configuration
  sgm_regs u_regs (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_p1         (cfg_p1),
    .cfg_p2         (cfg_p2),
    .running        (running),
    .commit_waiting (commit_waiting),
    .commit_take    (commit_take),
    .tag_error      (tag_error)
  );

  // cost input
  sgm_cost_skid u_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .cost_valid   (cost_valid),
    .cost_ready   (cost_ready),
    .cost_data    (cost_data),
    .cost_stripe  (cost_stripe),
    .cost_row_end (cost_row_end),
    .accept       (accept),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_stripe  (beat_stripe),
    .beat_row_end (beat_row_end),
    .beat_pop     (beat_pop)
  );

  // row sequencer
  sgm_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .cfg_valid              (cfg_valid),
    .cfg_width              (cfg_width),
    .cfg_height             (cfg_height),
    .running                (running),
    .commit_waiting         (commit_waiting),
    .commit_take            (commit_take),
    .tag_error              (tag_error),
    .accept                 (accept),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_stripe            (beat_stripe),
    .beat_row_end           (beat_row_end),
    .beat_pop               (beat_pop),
    .iss_valid              (iss_valid),
    .iss_stripe             (iss_stripe),
    .iss_chunk              (iss_chunk),
    .iss_cost               (iss_cost),
    .iss_void               (iss_void),
    .iss_row_end            (iss_row_end),
    .iss_has_pred           (iss_has_pred),
    .iss_gradient           (iss_gradient),
    .iss_pred_min           (iss_pred_min),
    .iss_pred_winner        (iss_pred_winner),
    .out_pop                (out_pop),
    .fill_valid             (fill_valid),
    .fill_stripe            (fill_stripe),
    .lookup_stripe          (lookup_stripe),
    .lookup_index           (lookup_index),
    .lookup_value           (lookup_value),
    .res_valid              (res_valid),
    .res_chunk              (res_chunk),
    .res_cost               (res_cost[TOP_RIGHT:TOP_LEFT]),
    .pix_valid              (pix_valid),
    .pix_winner             (pix_winner),
    .pix_gradient           (pix_gradient),
    .sram_low_enable        (sram_low_enable),
    .sram_low_write         (sram_low_write),
    .sram_low_address       (sram_low_address),
    .sram_low_write_data    (sram_low_write_data),
    .sram_high_enable       (sram_high_enable),
    .sram_high_write        (sram_high_write),
    .sram_high_address      (sram_high_address),
    .sram_high_write_data   (sram_high_write_data),
    .sram_winner_enable     (sram_winner_enable),
    .sram_winner_write      (sram_winner_write),
    .sram_winner_address    (sram_winner_address),
    .sram_winner_write_data (sram_winner_write_data),
    .sram_winner_read_data  (sram_winner_read_data)
  );

  // Leave the unused result outputs open. The left path keeps its own
  // state, and no unit needs the stripe tags or the minimum of a path.
  /* verilator lint_off PINCONNECTEMPTY */

  // left path
  sgm_path #(.IS_LEFT(1'b1)) u_path_left (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_p1          (cfg_p1),
    .cfg_p2          (cfg_p2),
    .iss_valid       (iss_valid),
    .iss_stripe      (iss_stripe),
    .iss_chunk       (iss_chunk),
    .iss_cost        (iss_cost),
    .iss_has_pred    (iss_has_pred[LEFT]),
    .iss_gradient    (iss_gradient[LEFT]),
    .iss_pred_min    (iss_pred_min[LEFT]),
    .iss_pred_winner (iss_pred_winner[LEFT]),
    .fill_valid      (1'b0),
    .fill_stripe     (1'b0),
    .fill_low        ('0),
    .fill_high       ('0),
    .lookup_stripe   (1'b0),
    .lookup_index    ('0),
    .lookup_value    (),
    .res_valid       (),
    .res_stripe      (),
    .res_chunk       (),
    .res_cost        (res_cost[LEFT]),
    .pix_valid       (),
    .pix_stripe      (),
    .pix_min         (),
    .pix_winner      (),
    .pix_gradient    ()
  );

  // top-left path
  sgm_path #(.IS_LEFT(1'b0)) u_path_top_left (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_p1          (cfg_p1),
    .cfg_p2          (cfg_p2),
    .iss_valid       (iss_valid),
    .iss_stripe      (iss_stripe),
    .iss_chunk       (iss_chunk),
    .iss_cost        (iss_cost),
    .iss_has_pred    (iss_has_pred[TOP_LEFT]),
    .iss_gradient    (iss_gradient[TOP_LEFT]),
    .iss_pred_min    (iss_pred_min[TOP_LEFT]),
    .iss_pred_winner (iss_pred_winner[TOP_LEFT]),
    .fill_valid      (fill_valid[TOP_LEFT]),
    .fill_stripe     (fill_stripe),
    .fill_low        (fill_low[TOP_LEFT]),
    .fill_high       (fill_high[TOP_LEFT]),
    .lookup_stripe   (lookup_stripe),
    .lookup_index    (lookup_index[TOP_LEFT]),
    .lookup_value    (lookup_value[TOP_LEFT]),
    .res_valid       (res_valid[TOP_LEFT]),
    .res_stripe      (),
    .res_chunk       (res_chunk[TOP_LEFT]),
    .res_cost        (res_cost[TOP_LEFT]),
    .pix_valid       (pix_valid[TOP_LEFT]),
    .pix_stripe      (),
    .pix_min         (),
    .pix_winner      (pix_winner[TOP_LEFT]),
    .pix_gradient    (pix_gradient[TOP_LEFT])
  );

  // top path
  sgm_path #(.IS_LEFT(1'b0)) u_path_top (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_p1          (cfg_p1),
    .cfg_p2          (cfg_p2),
    .iss_valid       (iss_valid),
    .iss_stripe      (iss_stripe),
    .iss_chunk       (iss_chunk),
    .iss_cost        (iss_cost),
    .iss_has_pred    (iss_has_pred[TOP]),
    .iss_gradient    (iss_gradient[TOP]),
    .iss_pred_min    (iss_pred_min[TOP]),
    .iss_pred_winner (iss_pred_winner[TOP]),
    .fill_valid      (fill_valid[TOP]),
    .fill_stripe     (fill_stripe),
    .fill_low        (fill_low[TOP]),
    .fill_high       (fill_high[TOP]),
    .lookup_stripe   (lookup_stripe),
    .lookup_index    (lookup_index[TOP]),
    .lookup_value    (lookup_value[TOP]),
    .res_valid       (res_valid[TOP]),
    .res_stripe      (),
    .res_chunk       (res_chunk[TOP]),
    .res_cost        (res_cost[TOP]),
    .pix_valid       (pix_valid[TOP]),
    .pix_stripe      (),
    .pix_min         (),
    .pix_winner      (pix_winner[TOP]),
    .pix_gradient    (pix_gradient[TOP])
  );

  // top-right path
  sgm_path #(.IS_LEFT(1'b0)) u_path_top_right (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_p1          (cfg_p1),
    .cfg_p2          (cfg_p2),
    .iss_valid       (iss_valid),
    .iss_stripe      (iss_stripe),
    .iss_chunk       (iss_chunk),
    .iss_cost        (iss_cost),
    .iss_has_pred    (iss_has_pred[TOP_RIGHT]),
    .iss_gradient    (iss_gradient[TOP_RIGHT]),
    .iss_pred_min    (iss_pred_min[TOP_RIGHT]),
    .iss_pred_winner (iss_pred_winner[TOP_RIGHT]),
    .fill_valid      (fill_valid[TOP_RIGHT]),
    .fill_stripe     (fill_stripe),
    .fill_low        (fill_low[TOP_RIGHT]),
    .fill_high       (fill_high[TOP_RIGHT]),
    .lookup_stripe   (lookup_stripe),
    .lookup_index    (lookup_index[TOP_RIGHT]),
    .lookup_value    (lookup_value[TOP_RIGHT]),
    .res_valid       (res_valid[TOP_RIGHT]),
    .res_stripe      (),
    .res_chunk       (res_chunk[TOP_RIGHT]),
    .res_cost        (res_cost[TOP_RIGHT]),
    .pix_valid       (pix_valid[TOP_RIGHT]),
    .pix_stripe      (),
    .pix_min         (),
    .pix_winner      (pix_winner[TOP_RIGHT]),
    .pix_gradient    (pix_gradient[TOP_RIGHT])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // four-path sum and output
  sgm_sum u_sum (
    .clk                (clk),
    .rst_n              (rst_n),
    .iss_valid          (iss_valid),
    .iss_stripe         (iss_stripe),
    .iss_chunk          (iss_chunk),
    .iss_void           (iss_void),
    .iss_row_end        (iss_row_end),
    .res_cost_left      (res_cost[LEFT]),
    .res_cost_top_left  (res_cost[TOP_LEFT]),
    .res_cost_top       (res_cost[TOP]),
    .res_cost_top_right (res_cost[TOP_RIGHT]),
    .dsp_valid          (dsp_valid),
    .dsp_ready          (dsp_ready),
    .dsp_data           (dsp_data),
    .dsp_stripe         (dsp_stripe),
    .dsp_row_end        (dsp_row_end),
    .out_pop            (out_pop)
  );

  // previous-row path costs, disparities 0 to 31
  sgm_sram_256x256 u_sram_top_left_low (
    .clk        (clk),
    .enable     (sram_low_enable[TOP_LEFT]),
    .write      (sram_low_write[TOP_LEFT]),
    .address    (sram_low_address[TOP_LEFT]),
    .write_data (sram_low_write_data[TOP_LEFT]),
    .read_data  (fill_low[TOP_LEFT])
  );

  sgm_sram_256x256 u_sram_top_low (
    .clk        (clk),
    .enable     (sram_low_enable[TOP]),
    .write      (sram_low_write[TOP]),
    .address    (sram_low_address[TOP]),
    .write_data (sram_low_write_data[TOP]),
    .read_data  (fill_low[TOP])
  );

  sgm_sram_256x256 u_sram_top_right_low (
    .clk        (clk),
    .enable     (sram_low_enable[TOP_RIGHT]),
    .write      (sram_low_write[TOP_RIGHT]),
    .address    (sram_low_address[TOP_RIGHT]),
    .write_data (sram_low_write_data[TOP_RIGHT]),
    .read_data  (fill_low[TOP_RIGHT])
  );

  // previous-row path costs, disparities 32 to 63
  sgm_sram_256x256 u_sram_top_left_high (
    .clk        (clk),
    .enable     (sram_high_enable[TOP_LEFT]),
    .write      (sram_high_write[TOP_LEFT]),
    .address    (sram_high_address[TOP_LEFT]),
    .write_data (sram_high_write_data[TOP_LEFT]),
    .read_data  (fill_high[TOP_LEFT])
  );

  sgm_sram_256x256 u_sram_top_high (
    .clk        (clk),
    .enable     (sram_high_enable[TOP]),
    .write      (sram_high_write[TOP]),
    .address    (sram_high_address[TOP]),
    .write_data (sram_high_write_data[TOP]),
    .read_data  (fill_high[TOP])
  );

  sgm_sram_256x256 u_sram_top_right_high (
    .clk        (clk),
    .enable     (sram_high_enable[TOP_RIGHT]),
    .write      (sram_high_write[TOP_RIGHT]),
    .address    (sram_high_address[TOP_RIGHT]),
    .write_data (sram_high_write_data[TOP_RIGHT]),
    .read_data  (fill_high[TOP_RIGHT])
  );

  // previous-row winners and gradients
  sgm_sram_256x32 u_sram_winner (
    .clk        (clk),
    .enable     (sram_winner_enable),
    .write      (sram_winner_write),
    .address    (sram_winner_address),
    .write_data (sram_winner_write_data),
    .read_data  (sram_winner_read_data)
  );

endmodule
