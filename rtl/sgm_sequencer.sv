// Row sequencer

module sgm_sequencer
  import sgm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic [7:0]  cfg_width,
  input  logic [11:0] cfg_height,
  input  logic        running,
  input  logic        commit_waiting,
  output logic        commit_take,
  output logic        tag_error,

  output logic        accept,
  input  logic        beat_valid,
  input  logic [55:0] beat_data,
  input  logic        beat_stripe,
  input  logic        beat_row_end,
  output logic        beat_pop,

  output logic                        iss_valid,
  output logic                        iss_stripe,
  output logic [2:0]                  iss_chunk,
  output logic [55:0]                 iss_cost,
  output logic                        iss_void,
  output logic                        iss_row_end,
  output logic [PATHS-1:0]            iss_has_pred,
  output logic [PATHS-1:0][2:0]       iss_gradient,
  output logic [PATHS-1:0][7:0]       iss_pred_min,
  output logic [PATHS-1:0][5:0]       iss_pred_winner,

  input  logic                        out_pop,

  output logic [TOP_RIGHT:TOP_LEFT]         fill_valid,
  output logic                              fill_stripe,
  output logic                              lookup_stripe,
  output logic [TOP_RIGHT:TOP_LEFT][5:0]    lookup_index,
  input  logic [TOP_RIGHT:TOP_LEFT][7:0]    lookup_value,
  input  logic [TOP_RIGHT:TOP_LEFT]         res_valid,
  input  logic [TOP_RIGHT:TOP_LEFT][2:0]    res_chunk,
  input  logic [TOP_RIGHT:TOP_LEFT][63:0]   res_cost,
  input  logic [TOP_RIGHT:TOP_LEFT]         pix_valid,
  input  logic [TOP_RIGHT:TOP_LEFT][5:0]    pix_winner,
  input  logic [TOP_RIGHT:TOP_LEFT][2:0]    pix_gradient,

  output logic [TOP_RIGHT:TOP_LEFT]         sram_low_enable,
  output logic [TOP_RIGHT:TOP_LEFT]         sram_low_write,
  output logic [TOP_RIGHT:TOP_LEFT][7:0]    sram_low_address,
  output logic [TOP_RIGHT:TOP_LEFT][255:0]  sram_low_write_data,
  output logic [TOP_RIGHT:TOP_LEFT]         sram_high_enable,
  output logic [TOP_RIGHT:TOP_LEFT]         sram_high_write,
  output logic [TOP_RIGHT:TOP_LEFT][7:0]    sram_high_address,
  output logic [TOP_RIGHT:TOP_LEFT][255:0]  sram_high_write_data,
  output logic                              sram_winner_enable,
  output logic                              sram_winner_write,
  output logic [7:0]                        sram_winner_address,
  output logic [31:0]                       sram_winner_write_data,
  // The five spare bits of a winner word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                       sram_winner_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // configuration limits
  logic [6:0]  width_last;
  logic [6:0]  width_before_last;
  logic [11:0] height_last;

  always_ff @(posedge clk) begin
    width_last <= 7'(cfg_width - 8'd1);
    width_before_last <= 7'(cfg_width - 8'd2);
    height_last <= cfg_height - 12'd1;
  end

  // stream position of the next chunk
  logic [2:0]  chunk_count;
  logic        stripe_count;
  logic [6:0]  column_count;
  logic [11:0] row_count;
  logic        row_top;
  logic        frame_open;
  logic        segment_start;

  logic        first_chunk;
  logic        last_chunk;
  logic        last_column;
  logic        before_last_column;
  logic        last_row;
  logic        column_zero;

  assign first_chunk = chunk_count == 3'd0;
  assign last_chunk = chunk_count == 3'd7;
  assign last_column = column_count == width_last;
  assign before_last_column = column_count == width_before_last;
  assign last_row = row_count == height_last;
  assign column_zero = column_count == 7'd0;

  // error recovery state
  logic voiding;
  logic discarding;
  logic realigning;

  // flow control state
  logic [2:0] credit_count;
  logic       credit_return;
  logic [4:0] quiet_count;
  logic [1:0] settle_count;
  logic       pipeline_empty;

  assign pipeline_empty = quiet_count[4];

  // issue decision
  logic hold_for_commit;
  logic credit_ok;
  logic take;
  logic tag_bad;
  logic mismatch;
  logic issue_beat;
  logic frame_start;
  logic issue;
  logic resume;
  logic commit_ready;
  logic frame_end;
  logic commit_due;

  // Hold a frame's first beat for a commit only if the commit was waiting at the last
  // frame's end, or came while no beat of the next frame was buffered. A beat in the skid
  // buffer has been taken at the port, so its frame has begun even while it waits for credit.
  assign hold_for_commit = commit_waiting & !frame_open & (commit_due | !beat_valid);
  assign credit_ok = !first_chunk | (credit_count != 3'd0);
  assign take = beat_valid & accept & !realigning & (settle_count == 2'd0) & credit_ok & !(first_chunk & hold_for_commit);
  assign tag_bad = (beat_stripe != stripe_count) | (beat_row_end != (last_chunk & last_column));
  assign mismatch = take & tag_bad;
  assign issue_beat = take & !tag_bad;
  assign frame_start = issue_beat & first_chunk;
  assign issue = issue_beat | voiding;
  assign resume = realigning & !voiding & !discarding & pipeline_empty;
  assign commit_ready = hold_for_commit & !realigning & pipeline_empty & (settle_count == 2'd0) & !commit_take;
  assign beat_pop = take | (discarding & beat_valid);
  assign frame_end = (issue_beat & last_chunk & stripe_count & last_column & last_row) | (resume & last_row);

  // commit owed before the next frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_due <= 1'b0;
    end else if (frame_end) begin
      commit_due <= commit_waiting;
    end else begin
      commit_due <= commit_waiting & (commit_due | (!frame_open & !beat_valid));
    end
  end

  // configuration handshake and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      commit_take <= 1'b0;
      settle_count <= 2'd0;
      tag_error <= 1'b0;
    end else begin
      accept <= cfg_valid & running;
      commit_take <= commit_ready;
      tag_error <= mismatch;
      if (commit_ready) begin
        settle_count <= 2'd3;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  // output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit_count <= 3'd4;
    end else begin
      credit_return <= out_pop;
      credit_count <= credit_count + {2'd0, credit_return} + {2'd0, mismatch & !first_chunk} - {2'd0, frame_start};
    end
  end

  // pipeline drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 5'd16;
    end else if (issue) begin
      quiet_count <= 5'd0;
    end else if (!pipeline_empty) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  // tag error recovery
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      voiding <= 1'b0;
      discarding <= 1'b0;
      realigning <= 1'b0;
    end else begin
      if (mismatch) begin
        realigning <= 1'b1;
      end else if (resume) begin
        realigning <= 1'b0;
      end

      if (mismatch) begin
        voiding <= !first_chunk;
      end else if (voiding & last_chunk) begin
        voiding <= 1'b0;
      end

      if (mismatch) begin
        discarding <= !(beat_row_end & beat_stripe);
      end else if (discarding & beat_valid & beat_row_end & beat_stripe) begin
        discarding <= 1'b0;
      end
    end
  end

  // position counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_count <= 3'd0;
      stripe_count <= 1'b0;
      column_count <= 7'd0;
      row_count <= 12'd0;
      row_top <= 1'b0;
      frame_open <= 1'b0;
      segment_start <= 1'b1;
    end else if (resume) begin
      chunk_count <= 3'd0;
      stripe_count <= 1'b0;
      column_count <= 7'd0;
      row_count <= last_row ? 12'd0 : row_count + 12'd1;
      row_top <= 1'b0;
      frame_open <= !last_row;
      segment_start <= 1'b1;
    end else if (issue) begin
      chunk_count <= chunk_count + 3'd1;
      if (frame_start) begin
        frame_open <= 1'b1;
        segment_start <= 1'b0;
      end
      if (issue_beat & last_chunk) begin
        stripe_count <= !stripe_count;
        if (stripe_count & !last_column) begin
          column_count <= column_count + 7'd1;
        end
        if (stripe_count & last_column) begin
          column_count <= 7'd0;
          row_count <= last_row ? 12'd0 : row_count + 12'd1;
          row_top <= !last_row;
          frame_open <= !last_row;
          segment_start <= last_row;
        end
      end
    end
  end

  // predecessor context of the next pixel
  logic [TOP_RIGHT:TOP_LEFT][2:0] next_gradient;
  logic [TOP_RIGHT:TOP_LEFT][7:0] next_min;
  logic [TOP_RIGHT:TOP_LEFT][7:0] next_tag;

  // issue bundle
  always_ff @(posedge clk) begin
    iss_cost <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_stripe <= 1'b0;
      iss_chunk <= 3'd0;
      iss_void <= 1'b0;
      iss_row_end <= 1'b0;
    end else begin
      iss_valid <= issue;
      iss_chunk <= chunk_count;
      iss_void <= voiding;
      if (first_chunk & accept) begin
        iss_stripe <= stripe_count;
        iss_row_end <= last_column;
      end
    end
  end

  // Load the pixel fields while the next chunk is chunk 0, so they hold
  // over the pixel without waiting for the issue decision. They wait for
  // accept because the configuration is unknown before the first commit.
  // Zero the context of a missing predecessor, since its gradient is
  // defined as zero. The left path keeps its own context.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_has_pred <= '0;
      iss_gradient <= '0;
      iss_pred_min <= '0;
      iss_pred_winner <= '0;
    end else if (first_chunk & accept) begin
      iss_has_pred[LEFT] <= !column_zero;
      iss_gradient[LEFT] <= '0;
      iss_pred_min[LEFT] <= '0;
      iss_pred_winner[LEFT] <= '0;
      iss_has_pred[TOP_LEFT] <= row_top & !column_zero;
      iss_has_pred[TOP] <= row_top;
      iss_has_pred[TOP_RIGHT] <= row_top & !last_column;
      for (int path = TOP_LEFT; path <= TOP_RIGHT; path++) begin
        if (row_top & (path != TOP_LEFT | !column_zero) & (path != TOP_RIGHT | !last_column)) begin
          iss_gradient[path] <= next_gradient[path];
          iss_pred_min[path] <= next_min[path];
          iss_pred_winner[path] <= lookup_index[path];
        end else begin
          iss_gradient[path] <= '0;
          iss_pred_min[path] <= '0;
          iss_pred_winner[path] <= '0;
        end
      end
    end
  end

  // next pixel in stream order, the other stripe
  logic       next_stripe;
  logic [6:0] next_column;
  logic [6:0] next_left_column;
  logic [6:0] next_right_column;
  logic       next_top;
  logic       next_row_start;
  logic       next_has_right;

  always_comb begin
    next_stripe = !stripe_count;
    if (!stripe_count) begin
      next_column = column_count;
      next_left_column = column_count - 7'd1;
      next_right_column = column_count + 7'd1;
      next_top = row_top;
      next_row_start = column_zero;
      next_has_right = !last_column;
    end else if (!last_column) begin
      next_column = column_count + 7'd1;
      next_left_column = column_count;
      next_right_column = column_count + 7'd2;
      next_top = row_top;
      next_row_start = 1'b0;
      next_has_right = !before_last_column;
    end else begin
      next_column = 7'd0;
      next_left_column = column_count;
      next_right_column = 7'd1;
      next_top = !last_row;
      next_row_start = 1'b1;
      next_has_right = 1'b1;
    end
  end

  // frame schedule, cycles after chunk 0 of the current pixel
  logic [3:0] phase;
  logic       read_stripe;
  logic       read_top;
  logic       read_row_start;
  logic       pixel_stripe;
  logic [6:0] pixel_column;
  logic       write_stripe;
  logic [6:0] write_column;
  logic       write_ok;

  logic       schedule_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd8;
    end else if (frame_start) begin
      phase <= 4'd0;
    end else if (!phase[3]) begin
      phase <= phase + 4'd1;
    end
  end

  // A pixel takes at least eight cycles, so the next chunk 0 is decided no
  // earlier than cycle 7. The read addresses follow the counters from then
  // on, which keeps the issue decision off their load enables.
  assign schedule_idle = phase[3] | (phase == 4'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_top <= 1'b0;
      read_row_start <= 1'b0;
      write_ok <= 1'b0;
    end else begin
      if (schedule_idle) begin
        read_top <= next_top;
        read_row_start <= next_row_start;
      end
      if (frame_start) begin
        write_ok <= !segment_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (schedule_idle) begin
      read_stripe <= next_stripe;
    end
    if (frame_start) begin
      pixel_stripe <= stripe_count;
      pixel_column <= column_count;
      write_stripe <= pixel_stripe;
      write_column <= pixel_column;
    end
  end

  assign fill_stripe = read_stripe;
  assign lookup_stripe = read_stripe;

  // Cost SRAMs: read for the next pixel at cycle 0, write the previous
  // pixel at cycle 3 (low half) and cycle 5 (high half).
  logic [TOP_RIGHT:TOP_LEFT]      read_enable;
  logic [TOP_RIGHT:TOP_LEFT][7:0] read_address;

  assign read_enable[TOP_LEFT] = next_top & !next_row_start;
  assign read_enable[TOP] = next_top;
  assign read_enable[TOP_RIGHT] = next_top & next_has_right;
  assign read_address[TOP_LEFT] = {next_stripe, next_left_column};
  assign read_address[TOP] = {next_stripe, next_column};
  assign read_address[TOP_RIGHT] = {next_stripe, next_right_column};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_low_enable <= '0;
      sram_low_write <= '0;
      sram_high_enable <= '0;
      sram_high_write <= '0;
      fill_valid <= '0;
    end else begin
      fill_valid <= (phase == 4'd0) ? sram_low_enable : '0;
      for (int path = TOP_LEFT; path <= TOP_RIGHT; path++) begin
        if (frame_start) begin
          sram_low_enable[path] <= read_enable[path];
          sram_low_write[path] <= 1'b0;
          sram_high_enable[path] <= read_enable[path];
          sram_high_write[path] <= 1'b0;
        end else begin
          sram_low_enable[path] <= (phase == 4'd2) & write_ok;
          sram_low_write[path] <= phase == 4'd2;
          sram_high_enable[path] <= (phase == 4'd4) & write_ok;
          sram_high_write[path] <= phase == 4'd4;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int path = TOP_LEFT; path <= TOP_RIGHT; path++) begin
      if (schedule_idle) begin
        sram_low_address[path] <= read_address[path];
        sram_high_address[path] <= read_address[path];
      end else if (phase == 4'd2) begin
        sram_low_address[path] <= {write_stripe, write_column};
      end else if (phase == 4'd4) begin
        sram_high_address[path] <= {write_stripe, write_column};
      end
    end
  end

  // Winner SRAM: read the next window column at cycle 0 (columns 0 and 1
  // at cycles 0 and 1 at a row start), write the previous pixel at cycle 7.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_winner_enable <= 1'b0;
      sram_winner_write <= 1'b0;
    end else if (frame_start) begin
      sram_winner_enable <= next_top & (next_row_start | next_has_right);
      sram_winner_write <= 1'b0;
    end else if (phase == 4'd0) begin
      sram_winner_enable <= read_top & read_row_start;
      sram_winner_write <= 1'b0;
    end else begin
      sram_winner_enable <= (phase == 4'd6) & write_ok;
      sram_winner_write <= phase == 4'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (schedule_idle) begin
      sram_winner_address <= {next_stripe, next_row_start ? 7'd0 : next_right_column};
    end else if (phase == 4'd0) begin
      sram_winner_address <= {read_stripe, 7'd1};
    end else if (phase == 4'd6) begin
      sram_winner_address <= {write_stripe, write_column};
    end
  end

  // winner words of the previous pixel
  logic [TOP_RIGHT:TOP_LEFT][8:0] winner_stage;
  logic [TOP_RIGHT:TOP_LEFT]      winner_fresh;

  always_ff @(posedge clk) begin
    for (int path = TOP_LEFT; path <= TOP_RIGHT; path++) begin
      if (pix_valid[path]) begin
        winner_stage[path] <= {pix_gradient[path], pix_winner[path]};
      end
    end
  end

  assign sram_winner_write_data = {5'd0, winner_stage[TOP_RIGHT], winner_stage[TOP], winner_stage[TOP_LEFT]};

  // Check that the previous pixel's winners arrived before their write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_fresh <= '0;
    end else begin
      for (int path = TOP_LEFT; path <= TOP_RIGHT; path++) begin
        if (pix_valid[path]) begin
          winner_fresh[path] <= 1'b1;
        end else if (phase == 4'd7) begin
          winner_fresh[path] <= 1'b0;
        end
      end
      if (sram_winner_enable & sram_winner_write) begin
        assert (&winner_fresh)
          else $error("winner word written before the pixel's winners arrived");
      end
    end
  end

  // Winner window, one per stripe. A column's word is kept only as long as
  // one of its fields is still needed: the top-right field at once, the top
  // field one pixel later and the top-left field two pixels later.
  logic [1:0][8:0] window_left;
  logic [1:0][8:0] window_center_top_left;
  logic [1:0][8:0] window_center_top;
  logic [1:0][8:0] window_right_top_left;
  logic [1:0][8:0] window_right_top;
  logic [1:0][8:0] window_right_top_right;
  logic [1:0][7:0] window_left_tag;
  logic [1:0][7:0] window_center_tag;
  logic [1:0][7:0] window_right_tag;
  logic [7:0]      winner_read_tag;

  always_ff @(posedge clk) begin
    winner_read_tag <= sram_winner_address;
    if (read_top & (phase == 4'd1)) begin
      if (read_row_start) begin
        window_center_top_left[read_stripe] <= sram_winner_read_data[8:0];
        window_center_top[read_stripe] <= sram_winner_read_data[17:9];
        window_center_tag[read_stripe] <= winner_read_tag;
      end else begin
        window_left[read_stripe] <= window_center_top_left[read_stripe];
        window_left_tag[read_stripe] <= window_center_tag[read_stripe];
        window_center_top_left[read_stripe] <= window_right_top_left[read_stripe];
        window_center_top[read_stripe] <= window_right_top[read_stripe];
        window_center_tag[read_stripe] <= window_right_tag[read_stripe];
        window_right_top_left[read_stripe] <= sram_winner_read_data[8:0];
        window_right_top[read_stripe] <= sram_winner_read_data[17:9];
        window_right_top_right[read_stripe] <= sram_winner_read_data[26:18];
        window_right_tag[read_stripe] <= winner_read_tag;
      end
    end
    if (read_top & read_row_start & (phase == 4'd2)) begin
      window_right_top_left[read_stripe] <= sram_winner_read_data[8:0];
      window_right_top[read_stripe] <= sram_winner_read_data[17:9];
      window_right_top_right[read_stripe] <= sram_winner_read_data[26:18];
      window_right_tag[read_stripe] <= winner_read_tag;
    end
  end

  // minimum lookups through the top paths
  logic [TOP_RIGHT:TOP_LEFT][8:0] read_field;
  logic [TOP_RIGHT:TOP_LEFT][7:0] read_tag;

  assign read_field[TOP_LEFT] = window_left[read_stripe];
  assign read_field[TOP] = window_center_top[read_stripe];
  assign read_field[TOP_RIGHT] = window_right_top_right[read_stripe];
  assign read_tag[TOP_LEFT] = window_left_tag[read_stripe];
  assign read_tag[TOP] = window_center_tag[read_stripe];
  assign read_tag[TOP_RIGHT] = window_right_tag[read_stripe];

  always_ff @(posedge clk) begin
    if (phase == 4'd3) begin
      lookup_index[TOP_LEFT] <= read_field[TOP_LEFT][5:0];
      lookup_index[TOP] <= read_field[TOP][5:0];
      lookup_index[TOP_RIGHT] <= read_field[TOP_RIGHT][5:0];
      next_gradient[TOP_LEFT] <= read_field[TOP_LEFT][8:6];
      next_gradient[TOP] <= read_field[TOP][8:6];
      next_gradient[TOP_RIGHT] <= read_field[TOP_RIGHT][8:6];
      next_tag <= read_tag;
    end
    if (phase == 4'd4) begin
      next_min <= lookup_value;
    end
  end

  // Check the pixel spacing and that every context word came from its
  // predecessor column.
  always_ff @(posedge clk) begin
    if (rst_n & frame_start) begin
      assert (schedule_idle)
        else $error("pixel started %0d cycles after the previous one", phase);
    end
    if (rst_n & frame_start & row_top) begin
      assert (next_tag[TOP] == {stripe_count, column_count})
        else $error("top context from column %0d, pixel at column %0d", next_tag[TOP][6:0], column_count);
      if (!column_zero) begin
        assert (next_tag[TOP_LEFT] == {stripe_count, 7'(column_count - 7'd1)})
          else $error("top-left context from column %0d, pixel at column %0d", next_tag[TOP_LEFT][6:0], column_count);
      end
      if (!last_column) begin
        assert (next_tag[TOP_RIGHT] == {stripe_count, 7'(column_count + 7'd1)})
          else $error("top-right context from column %0d, pixel at column %0d", next_tag[TOP_RIGHT][6:0], column_count);
      end
    end
  end

  // staging buffers, one 64-bit group per path and chunk
  for (genvar path = TOP_LEFT; path <= TOP_RIGHT; path++) begin : g_stage_path
    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_stage_chunk
      logic        stage_clock;
      logic [63:0] stage;

      sgm_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (res_valid[path] & (res_chunk[path] == 3'(chunk))),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        stage <= res_cost[path];
      end

      if (chunk < CHUNKS / 2) begin : g_low
        assign sram_low_write_data[path][64*chunk +: 64] = stage;
      end else begin : g_high
        assign sram_high_write_data[path][64*(chunk-CHUNKS/2) +: 64] = stage;
      end
    end
  end

endmodule
