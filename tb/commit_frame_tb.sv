// Commit against a frame boundary testbench

`timescale 1ns/1ps

module commit_frame_tb;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WIDTH = 8'h04;
  localparam logic [7:0] ADDR_HEIGHT = 8'h08;
  localparam logic [7:0] ADDR_PENALTY = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_ID = 8'h14;
  localparam logic [31:0] ID_1_0 = 32'h5347_4D01;
  localparam logic [31:0] ID_1_1 = 32'h5347_4D02;
  localparam logic [31:0] CTRL_COMMIT = 32'h1;
  localparam logic [31:0] CTRL_START = 32'h2;
  localparam int STATUS_CONFIGURED = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_CORE_ACTIVE = 3;
  localparam logic [31:0] STATUS_RUNNING_NO_ERROR = 32'hE;

  // Sizes and limits
  localparam int MAX_BEATS = 1024;
  localparam int MAX_RESULTS = 128;
  localparam int PRINT_LIMIT = 12;
  localparam int POLL_LIMIT = 64;
  localparam int RUN_LIMIT = 20000;
  localparam int STAGE_LIMIT = 2000;
  localparam real PCLK_PERIOD_NS = 4.0;
  localparam real PCLK_OFFSET_NS = 1.297;

  // Sequence timing, in clk cycles. RESULTS_BEFORE_HOLD leaves the last four pixels of frame A in
  // the output queue, which holds four, so no pixel of frame B can start until dsp_ready rises.
  localparam int RESULTS_BEFORE_HOLD = 8;
  localparam int COMMIT_AFTER_FRAME = 100;
  localparam int READY_AFTER_COMMIT = 100;
  localparam int PENDING_CHECK_AFTER = 70;

  // A request that completes within four pclk cycles of a frame edge may go either way
  localparam real FREE_WINDOW_NS = 4 * PCLK_PERIOD_NS;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic cost_valid;
  wire cost_ready;
  logic [55:0] cost_data;
  logic cost_stripe;
  logic cost_row_end;
  wire dsp_valid;
  logic dsp_ready;
  wire [15:0] dsp_data;
  wire dsp_stripe;
  wire dsp_row_end;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  mokolo_sgm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data(cost_data),
    .cost_stripe(cost_stripe),
    .cost_row_end(cost_row_end),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_data(dsp_data),
    .dsp_stripe(dsp_stripe),
    .dsp_row_end(dsp_row_end),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  string change;
  string release_name;
  string case_root;
  bit finished;
  int errors;
  int mismatches;
  longint cycle;
  longint stage_deadline;
  string stage_what;

  // Release differences
  logic [31:0] id_value;
  logic [15:0] flag_mask;
  logic [31:0] penalty_mask;

  // Cases as read from their files
  int old_case;
  int new_case;
  string case_name [2];
  int case_width [2];
  int case_height [2];
  int case_p1 [2];
  int case_p2 [2];
  int case_conf_min [2];
  int case_beats [2];
  int case_results [2];
  logic [63:0] beat_mem [2 * MAX_BEATS];
  logic [23:0] result_mem [2 * MAX_RESULTS];

  // The run's stream, frame by frame
  logic [57:0] beat_list [MAX_BEATS];
  logic [17:0] result_list [MAX_RESULTS];
  string result_where [MAX_RESULTS];
  int beat_total;
  int result_total;
  int beat_limit;
  int beat_next;
  int results_seen;
  longint beat_cycle [MAX_BEATS];
  realtime beat_time [MAX_BEATS];

  // APB master state
  realtime apb_free_at;

  // Reporting

  function automatic string now();
    return $sformatf("%9.1f ns", $realtime);
  endfunction

  function automatic void note(string message);
    if (!finished)
      $display("%s  %s", now(), message);
  endfunction

  function automatic void report_error(string message);
    if (finished)
      return;
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("%s  ERROR %s", now(), message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    $display("%s  summary: test %s, change %s, release %s, %0d of %0d results checked, %0d mismatches, %0d errors, %0d cycles",
             now(), test_name, change, release_name, results_seen, result_total, mismatches, errors, cycle);
    finished = 1;
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endfunction

  // Clocks. Inputs change at falling edges, so no drive races a rising edge.

  initial begin
    real period;
    int period_ps;

    clk = 1'b0;
    period = 0.941;
    if (!$value$plusargs("period_ns=%f", period))
      $display("note: no +period_ns given, clk runs at %0.3f ns", period);
    period_ps = $rtoi(period * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Stream monitors

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!finished && rst_n) begin
      if (cost_valid && cost_ready) begin
        beat_cycle[beat_next] = cycle;
        beat_time[beat_next] = $realtime;
        beat_next = beat_next + 1;
      end
      if (dsp_valid && dsp_ready)
        take_result();
      if (cycle > RUN_LIMIT) begin
        report_error("watchdog: the run exceeded its cycle limit");
        finish_run();
      end
      if (stage_deadline > 0 && cycle > stage_deadline) begin
        report_error($sformatf("watchdog: %s did not happen in time", stage_what));
        finish_run();
      end
    end
  end

  function automatic void take_result();
    logic [17:0] got;
    logic [17:0] expected;

    got = {dsp_row_end, dsp_stripe, dsp_data};
    if (results_seen >= result_total) begin
      report_error($sformatf("unexpected result 0x%05x after the last expected one", got));
      results_seen++;
      return;
    end
    expected = result_list[results_seen];
    if (got !== expected) begin
      mismatches++;
      if (mismatches <= PRINT_LIMIT)
        $display("%s  MISMATCH %s at cycle %0d: got D %0d confidence %0d low %b stripe %b row_end %b (0x%05x), expected D %0d confidence %0d low %b stripe %b row_end %b (0x%05x)",
                 now(), result_where[results_seen], cycle, got[5:0], got[15:8], got[7], got[16], got[17], got,
                 expected[5:0], expected[15:8], expected[7], expected[16], expected[17], expected);
    end
    results_seen++;
  endfunction

  // Producer

  always @(negedge clk) begin
    if (beat_next < beat_limit) begin
      cost_valid <= 1'b1;
      {cost_row_end, cost_stripe, cost_data} <= beat_list[beat_next];
    end else begin
      cost_valid <= 1'b0;
      {cost_row_end, cost_stripe, cost_data} <= '0;
    end
  end

  // Waits

  task automatic arm_watchdog(input int cycles, input string what);
    stage_what = what;
    stage_deadline = cycle + longint'(cycles);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target && !finished)
      @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // APB master

  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;

    if (apb_free_at != $realtime)
      @(negedge pclk);

    // Setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'h0;
    @(negedge pclk);

    // Access phase
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= 16) begin
      @(negedge pclk);
      waits++;
    end
    if (waits != 0)
      report_error($sformatf("APB access to 0x%02x took %0d wait states", address, waits));
    read_data = apb_prdata;
    error = apb_pslverr;

    // Complete at the next edge
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      report_error($sformatf("write of 0x%08x to 0x%02x refused", data, address));
  endtask

  task automatic apb_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0 || data !== expected)
      report_error($sformatf("%s: read of 0x%02x returned 0x%08x (pslverr %b), expected 0x%08x", what, address,
                             data, error, expected));
  endtask

  task automatic wait_register(input logic [7:0] address, input int bit_index, input logic value,
                               input string what);
    logic [31:0] data;
    logic error;
    for (int tries = 0; tries < POLL_LIMIT; tries++) begin
      apb_transfer(1'b0, address, 32'h0, data, error);
      if (data[bit_index] === value)
        return;
      pclk_cycles(2);
    end
    report_error($sformatf("%s: bit %0d of 0x%02x stayed at %b", what, bit_index, address, data[bit_index]));
  endtask

  // Vectors

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(input int index, input string name, output bit loaded);
    string directory;
    logic [31:0] config_words [8];
    string files [3] = '{"config.hex", "beats.hex", "results.hex"};
    int beat_base;
    int result_base;

    loaded = 0;
    directory = {case_root, "/", name};
    foreach (files[i]) begin
      if (!file_exists({directory, "/", files[i]})) begin
        report_error($sformatf("missing %s/%s", directory, files[i]));
        return;
      end
    end

    // Read the seven configuration values
    foreach (config_words[i])
      config_words[i] = '1;
    $readmemh({directory, "/config.hex"}, config_words);
    if (config_words[6] === '1 || config_words[7] !== '1) begin
      report_error($sformatf("%s/config.hex does not hold exactly seven values", directory));
      return;
    end
    if (config_words[0] < 3 || config_words[0] > 128 || config_words[1] < 1 || config_words[1] > 4095
        || config_words[2] >= config_words[3] || config_words[3] > 128 || config_words[6] > 255) begin
      report_error($sformatf("%s/config.hex does not hold a legal configuration", directory));
      return;
    end
    if (config_words[4] != 16 * config_words[0] * config_words[1] * (config_words[4] / (16 * config_words[0] * config_words[1]))
        || config_words[4] != 8 * config_words[5] || config_words[4] >= MAX_BEATS || config_words[5] >= MAX_RESULTS) begin
      report_error($sformatf("%s: %0d beats and %0d results are not whole frames", name, config_words[4],
                             config_words[5]));
      return;
    end

    // Read beats and results into the case's half of each memory, and check their counts
    beat_base = index * MAX_BEATS;
    result_base = index * MAX_RESULTS;
    for (int i = 0; i < MAX_BEATS; i++)
      beat_mem[beat_base + i] = '1;
    for (int i = 0; i < MAX_RESULTS; i++)
      result_mem[result_base + i] = '1;
    $readmemh({directory, "/beats.hex"}, beat_mem, beat_base);
    $readmemh({directory, "/results.hex"}, result_mem, result_base);
    if (beat_mem[beat_base + config_words[4] - 1] === '1 || beat_mem[beat_base + config_words[4]] !== '1
        || result_mem[result_base + config_words[5] - 1] === '1
        || result_mem[result_base + config_words[5]] !== '1) begin
      report_error($sformatf("%s: beats.hex or results.hex does not hold the counts of config.hex", name));
      return;
    end

    case_name[index] = name;
    case_width[index] = config_words[0];
    case_height[index] = config_words[1];
    case_p1[index] = config_words[2];
    case_p2[index] = config_words[3];
    case_beats[index] = config_words[4];
    case_results[index] = config_words[5];
    case_conf_min[index] = config_words[6];
    note($sformatf("loaded %s: W=%0d H=%0d P1=%0d P2=%0d CONF_MIN=%0d, %0d beats, %0d results", name,
                   case_width[index], case_height[index], case_p1[index], case_p2[index], case_conf_min[index],
                   case_beats[index], case_results[index]));
    loaded = 1;
  endtask

  function automatic int frame_beats(int index);
    return 16 * case_width[index] * case_height[index];
  endfunction

  function automatic int frame_results(int index);
    return 2 * case_width[index] * case_height[index];
  endfunction

  // Append whole frames of a case to the run's stream. Release 1.0 has no flag, so its expected bit 7 is 0.
  function automatic void append_frames(int index, int first_frame, int frames, string label);
    int beat_base;
    int result_base;
    int pixel;

    beat_base = index * MAX_BEATS + first_frame * frame_beats(index);
    result_base = index * MAX_RESULTS + first_frame * frame_results(index);
    for (int i = 0; i < frames * frame_beats(index); i++)
      beat_list[beat_total + i] = beat_mem[beat_base + i][57:0];
    for (int i = 0; i < frames * frame_results(index); i++) begin
      result_list[result_total + i] = result_mem[result_base + i][17:0];
      result_list[result_total + i][15:0] &= flag_mask;
      pixel = i % frame_results(index);
      result_where[result_total + i] = $sformatf("frame %s%s pixel %0d (row %0d column %0d stripe %0d)", label,
                                                 frames > 1 ? $sformatf(".%0d", i / frame_results(index)) : "",
                                                 pixel, pixel / (2 * case_width[index]),
                                                 (pixel % (2 * case_width[index])) / 2, pixel % 2);
    end
    beat_total += frames * frame_beats(index);
    result_total += frames * frame_results(index);
  endfunction

  // Configuration

  function automatic logic [31:0] penalty_word(int index);
    return {8'h0, case_conf_min[index][7:0], case_p2[index][7:0], case_p1[index][7:0]};
  endfunction

  task automatic write_shadow(input int index);
    apb_write(ADDR_WIDTH, case_width[index]);
    apb_write(ADDR_HEIGHT, case_height[index]);
    apb_write(ADDR_PENALTY, penalty_word(index));
    apb_check(ADDR_WIDTH, case_width[index], "WIDTH");
    apb_check(ADDR_HEIGHT, case_height[index], "HEIGHT");
    apb_check(ADDR_PENALTY, penalty_word(index) & penalty_mask, "PENALTY");
  endtask

  task automatic bring_up();
    note("reset both domains");
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        pclk_cycles(8);
        presetn = 1'b1;
      end
      begin
        repeat (32) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    apb_check(ADDR_ID, id_value, "ID");
    wait_register(ADDR_STATUS, STATUS_CORE_ACTIVE, 1'b1, "CORE_ACTIVE after reset");
  endtask

  task automatic configure_and_start();
    note($sformatf("commit %s and start", case_name[old_case]));
    write_shadow(old_case);
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING after the first COMMIT");
    wait_register(ADDR_STATUS, STATUS_CONFIGURED, 1'b1, "CONFIGURED after the first COMMIT");
    apb_write(ADDR_CTRL, CTRL_START);
    wait_register(ADDR_CTRL, 1, 1'b0, "START_PENDING after START");
    wait_register(ADDR_STATUS, STATUS_RUNNING, 1'b1, "RUNNING after START");
  endtask

  // Sequence

  // Run frame A with the output queue filling at its end, then COMMIT well clear of both edges of the
  // frame boundary. With late set, the producer offers frame B straight after A, so B's first beats are
  // transferred before the request. Otherwise it stops at the end of A and nothing of the next frame
  // is transferred until the commit has been taken.
  task automatic run_commit(input bit late);
    int frame_a_beats;
    int held_beats;
    longint frame_a_end;
    longint commit_cycle;
    realtime commit_time;
    logic [31:0] data;
    logic error;

    frame_a_beats = frame_beats(old_case);
    if (late) begin
      append_frames(old_case, 0, 1, "A");
      append_frames(old_case, 1, 1, "B");
      append_frames(new_case, 0, 1, "C");
    end else begin
      append_frames(old_case, 0, 1, "A");
      append_frames(new_case, 0, 1, "B");
    end
    beat_limit = late ? beat_total : frame_a_beats;
    note($sformatf("stream %0d beats, expect %0d results", beat_total, result_total));

    // Hold dsp_ready low once the results before A's last four pixels have left
    arm_watchdog(STAGE_LIMIT, "the output queue filling in frame A");
    while (results_seen < RESULTS_BEFORE_HOLD && !finished)
      @(negedge clk);
    dsp_ready = 1'b0;
    note($sformatf("dsp_ready low after %0d results, %0d beats of A to go", results_seen,
                   frame_a_beats - beat_next));

    // Find the cycle of A's last beat
    while (beat_next < frame_a_beats && !finished)
      @(negedge clk);
    frame_a_end = beat_cycle[frame_a_beats - 1];
    note($sformatf("A's last beat transferred in cycle E = %0d", frame_a_end));
    arm_watchdog(STAGE_LIMIT, "the COMMIT at the frame boundary");

    // Write COMMIT well after A's end
    wait_cycle(frame_a_end + COMMIT_AFTER_FRAME);
    held_beats = beat_next - frame_a_beats;
    if (late && held_beats == 0)
      report_error("no beat of frame B was transferred before the COMMIT, so the late case is not reached");
    if (!late && held_beats != 0)
      report_error($sformatf("%0d beats after frame A were transferred with the producer stopped", held_beats));
    if (late)
      note($sformatf("%0d beats of B transferred, the first in cycle E+%0d, the last in cycle E+%0d", held_beats,
                     beat_cycle[frame_a_beats] - frame_a_end, beat_cycle[beat_next - 1] - frame_a_end));
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    commit_cycle = cycle;
    commit_time = $realtime;
    note($sformatf("COMMIT written, done in cycle E+%0d", commit_cycle - frame_a_end));
    if (late && commit_time - beat_time[frame_a_beats] < FREE_WINDOW_NS)
      report_error("the COMMIT completed within four pclk cycles of B's first beat");
    if (!late && commit_time - beat_time[frame_a_beats - 1] < FREE_WINDOW_NS)
      report_error("the COMMIT completed within four pclk cycles of A's last beat");

    // Check the commit is pending while B waits, or taken while the stream is stopped
    if (late) begin
      wait_cycle(commit_cycle + PENDING_CHECK_AFTER);
      apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error);
      if (data[0] !== 1'b1)
        report_error($sformatf("COMMIT_PENDING reads %b while B has begun and cannot end, so the commit was taken before B",
                               data[0]));
      else
        note("COMMIT_PENDING still set while B waits for the output queue");
    end else begin
      wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING with no frame open");
      note("commit taken with no frame open and the output queue full");
    end
    if (beat_next - frame_a_beats != held_beats)
      report_error("a beat was transferred after the COMMIT while dsp_ready was still low");

    // Let the stream run
    wait_cycle(commit_cycle + READY_AFTER_COMMIT);
    if (!late)
      beat_limit = beat_total;
    dsp_ready = 1'b1;
    note("dsp_ready high");

    // Wait for every result, then look for more
    arm_watchdog(STAGE_LIMIT, "the remaining results");
    while (results_seen < result_total && !finished)
      @(negedge clk);
    if (late)
      note($sformatf("C's first beat transferred %0d cycles after B's last", beat_cycle[2 * frame_a_beats]
                     - beat_cycle[2 * frame_a_beats - 1]));
    repeat (64) @(negedge clk);
    stage_deadline = 0;
    note($sformatf("%0d results checked, %0d mismatches", results_seen, mismatches));

    // Check the status and the shadow registers at the end
    apb_check(ADDR_CTRL, 32'h0, "CTRL after the last frame");
    apb_check(ADDR_STATUS, STATUS_RUNNING_NO_ERROR, "STATUS after the last frame (TAG_ERROR must be clear)");
    apb_check(ADDR_WIDTH, case_width[new_case], "WIDTH after the last frame");
    apb_check(ADDR_PENALTY, penalty_word(new_case) & penalty_mask, "PENALTY after the last frame");
  endtask

  // Run frame A with the producer stopped after A's row 0, and COMMIT while the stream waits there.
  // The frame is open across the pause, so the commit must wait for A's end even though the skid
  // buffer and the pipeline are empty. B follows A at once and must run with the new values.
  task automatic run_row_end_commit();
    int row_beats;
    int row_results;
    longint row_end_cycle;
    longint commit_cycle;
    logic [31:0] data;
    logic error;

    append_frames(old_case, 0, 1, "A");
    append_frames(new_case, 0, 1, "B");
    row_beats = 16 * case_width[old_case];
    row_results = 2 * case_width[old_case];
    beat_limit = row_beats;
    note($sformatf("stream %0d beats, expect %0d results, stop after row 0 of A (%0d beats)", beat_total,
                   result_total, row_beats));

    // Wait for row 0 of A to leave the block
    arm_watchdog(STAGE_LIMIT, "row 0 of frame A");
    while (beat_next < row_beats && !finished)
      @(negedge clk);
    row_end_cycle = beat_cycle[row_beats - 1];
    note($sformatf("A's row 0 end transferred in cycle R = %0d", row_end_cycle));
    wait_cycle(row_end_cycle + COMMIT_AFTER_FRAME);
    if (results_seen != row_results)
      report_error($sformatf("%0d results of A left during the pause, expected the %0d of row 0", results_seen,
                             row_results));
    else
      note($sformatf("all %0d results of row 0 taken, the skid buffer and the pipeline are empty", row_results));

    // Write COMMIT while A pauses at its row end
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    commit_cycle = cycle;
    note($sformatf("COMMIT written, done in cycle R+%0d", commit_cycle - row_end_cycle));

    // Check the commit waits for A's end
    wait_cycle(commit_cycle + PENDING_CHECK_AFTER);
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error);
    if (data[0] !== 1'b1)
      report_error($sformatf("COMMIT_PENDING reads %b while A pauses at a row end, so the commit was taken inside A",
                             data[0]));
    else
      note("COMMIT_PENDING still set while A pauses at its row end");
    if (beat_next != row_beats)
      report_error("a beat was transferred with the producer stopped");

    // Send the rest of A and then B
    beat_limit = beat_total;
    note("producer resumes with row 1 of A");
    arm_watchdog(STAGE_LIMIT, "the remaining results");
    while (results_seen < result_total && !finished)
      @(negedge clk);
    repeat (64) @(negedge clk);
    stage_deadline = 0;
    note($sformatf("%0d results checked, %0d mismatches", results_seen, mismatches));

    // Check the status and the shadow registers at the end
    apb_check(ADDR_CTRL, 32'h0, "CTRL after the last frame");
    apb_check(ADDR_STATUS, STATUS_RUNNING_NO_ERROR, "STATUS after the last frame (TAG_ERROR must be clear)");
    apb_check(ADDR_WIDTH, case_width[new_case], "WIDTH after the last frame");
    apb_check(ADDR_PENALTY, penalty_word(new_case) & penalty_mask, "PENALTY after the last frame");
  endtask

  // Pick the release, the cases and the sequence, then run it
  task automatic run_test();
    bit loaded_old;
    bit loaded_new;

    // Pick the release's register map and flag
    case (release_name)
      "1.0": begin
        id_value = ID_1_0;
        flag_mask = 16'hFF7F;
        penalty_mask = 32'h0000_FFFF;
      end
      "1.1": begin
        id_value = ID_1_1;
        flag_mask = 16'hFFFF;
        penalty_mask = 32'h00FF_FFFF;
      end
      default: begin
        report_error($sformatf("unknown release '%s', give +release=1.0 or +release=1.1", release_name));
        return;
      end
    endcase
    if (test_name != "late_commit" && test_name != "early_commit" && test_name != "row_end_commit") begin
      report_error($sformatf("unknown test '%s'", test_name));
      return;
    end

    // Load the old frames and the committed frame of the chosen change
    case (change)
      "penalty": load_case(new_case, "new_penalty", loaded_new);
      "width": load_case(new_case, "new_width", loaded_new);
      default: begin
        report_error($sformatf("unknown change '%s', give +change=penalty or +change=width", change));
        return;
      end
    endcase
    load_case(old_case, "old_w3", loaded_old);
    if (!loaded_old || !loaded_new)
      return;
    if (case_beats[old_case] != 2 * frame_beats(old_case) || case_beats[new_case] != frame_beats(new_case)) begin
      report_error("old_w3 must hold two frames and the committed case one");
      return;
    end
    if (change == "penalty" && (case_width[new_case] != case_width[old_case] || case_p1[new_case] == case_p1[old_case]
        || case_p2[new_case] == case_p2[old_case] || case_conf_min[new_case] == case_conf_min[old_case]))
      report_error("the penalty change must keep W and change P1, P2 and CONF_MIN");
    if (change == "width" && (case_width[new_case] == case_width[old_case] || case_p1[new_case] != case_p1[old_case]
        || case_p2[new_case] != case_p2[old_case] || case_conf_min[new_case] != case_conf_min[old_case]))
      report_error("the width change must change W alone");

    bring_up();
    configure_and_start();

    // Write the next configuration into the shadow registers, with no COMMIT yet
    note($sformatf("write %s into the shadow registers", case_name[new_case]));
    write_shadow(new_case);
    if (test_name == "row_end_commit")
      run_row_end_commit();
    else
      run_commit(test_name == "late_commit");
  endtask

  // Main sequence

  initial begin
    // Hold every input at a known value before the first edge
    rst_n = 1'b0;
    presetn = 1'b0;
    cost_valid = 1'b0;
    cost_data = '0;
    cost_stripe = 1'b0;
    cost_row_end = 1'b0;
    dsp_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    finished = 0;
    errors = 0;
    mismatches = 0;
    stage_deadline = 0;
    stage_what = "";
    beat_total = 0;
    result_total = 0;
    beat_limit = 0;
    beat_next = 0;
    results_seen = 0;
    apb_free_at = -1.0;
    old_case = 0;
    new_case = 1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("change=%s", change))
      change = "";
    if (!$value$plusargs("release=%s", release_name))
      release_name = "";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases_commit";
    note($sformatf("test %s, change %s, release %s, vectors from %s", test_name, change, release_name, case_root));

    run_test();
    if (results_seen == 0)
      report_error("no result was checked");
    finish_run();
  end

endmodule
