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
  localparam logic [31:0] STATUS_TAG_ERROR_SET = 32'hF;
  localparam logic [31:0] STATUS_CONFIGURED_ONLY = 32'hA;
  localparam logic [31:0] STATUS_ACTIVE_ONLY = 32'h8;
  localparam logic [31:0] WIDTH_RESET = 32'h0000_0080;
  localparam logic [31:0] HEIGHT_RESET = 32'h0000_0438;
  localparam logic [31:0] PENALTY_RESET = 32'h0000_780A;

  // Sizes and limits
  localparam int MAX_BEATS = 1024;
  localparam int MAX_RESULTS = 128;
  localparam int CASE_SLOTS = 4;
  localparam int PRINT_LIMIT = 12;
  localparam int POLL_LIMIT = 64;
  localparam int RUN_LIMIT = 20000;
  localparam int SWEEP_RUN_LIMIT = 100000;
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

  // Free window sweep. Offsets are in ns from the held beat's transfer to the COMMIT's completion.
  localparam int SWEEP_FIRST_NS = -28;
  localparam int SWEEP_STEP_NS = 4;
  localparam int SWEEP_LAST_NS = 28;
  localparam real SWEEP_LEAD_NS = 60.0;
  localparam int SETTLE_CYCLES = 40;
  localparam int PENDING_READ_AFTER = 200;
  localparam int PENDING_REREAD_AFTER = 100;
  localparam int DRAIN_CYCLES = 16;

  // A pause longer than the pipeline's drain, placed before chunk 0 of a pixel in the middle of row 0
  localparam int LONG_GAP = 40;
  localparam int LONG_GAP_BEAT = 40;

  // Resets at the frame boundary. Both are held a little over the four pclk cycles (16 ns) minimum.
  localparam int CORE_RESET_CYCLES = 22;
  localparam int APB_RESET_CYCLES = 5;
  localparam int LOCK_CHECK_CYCLES = 64;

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
  string edge_name;
  longint run_limit;
  real clk_period_ns;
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
  int rerun_case;
  int lost_case;
  string case_name [CASE_SLOTS];
  int case_width [CASE_SLOTS];
  int case_height [CASE_SLOTS];
  int case_p1 [CASE_SLOTS];
  int case_p2 [CASE_SLOTS];
  int case_conf_min [CASE_SLOTS];
  int case_beats [CASE_SLOTS];
  int case_results [CASE_SLOTS];
  logic [63:0] beat_mem [CASE_SLOTS * MAX_BEATS];
  logic [23:0] result_mem [CASE_SLOTS * MAX_RESULTS];

  // The run's stream, frame by frame
  logic [57:0] beat_list [MAX_BEATS];
  logic [17:0] result_list [MAX_RESULTS];
  logic [17:0] result_got [MAX_RESULTS];
  string result_where [MAX_RESULTS];
  int beat_gap [MAX_BEATS];
  int gap_beat;
  int gap_left;
  int beat_total;
  int result_total;
  int beat_limit;
  int beat_next;
  int results_seen;
  longint beat_cycle [MAX_BEATS];
  realtime beat_time [MAX_BEATS];

  // APB master state
  realtime apb_free_at;
  realtime apb_done_at;

  // Port checks across resets
  logic core_held = 1'b1;
  logic apb_held = 1'b1;
  bit ready_locked;

  // Reporting

  function automatic string signed_ns(real value);
    return $sformatf("%s%0.1f ns", value < 0.0 ? "-" : "+", value < 0.0 ? -value : value);
  endfunction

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
    clk_period_ns = period_ps / 1000.0;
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
      if (cycle > run_limit) begin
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
    result_got[results_seen] = got;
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

  // Reset ports. Checking the ready and valid outputs is stronger than checking for transfers.

  always @(posedge clk)
    core_held <= !rst_n;

  always @(posedge pclk)
    apb_held <= !presetn;

  always @(negedge clk) begin
    if (!finished) begin
      if (core_held && cost_ready)
        report_error("cost_ready high while the core is in reset");
      if (core_held && dsp_valid)
        report_error("dsp_valid high while the core is in reset");
      if (ready_locked && cost_ready)
        report_error("cost_ready high after the core reset before COMMIT and START");
      if (ready_locked && dsp_valid)
        report_error("dsp_valid high after the core reset before COMMIT and START");
    end
  end

  always @(negedge pclk) begin
    if (!finished && apb_held && apb_pready)
      report_error("apb_pready high while the APB logic is in reset");
  end

  // Producer. A beat waits beat_gap idle cycles once it is due, then stays offered until taken.

  always @(negedge clk) begin
    if (beat_next < beat_limit && beat_next != gap_beat) begin
      gap_beat = beat_next;
      gap_left = beat_gap[beat_next];
    end
    if (beat_next < beat_limit && gap_left == 0) begin
      cost_valid <= 1'b1;
      {cost_row_end, cost_stripe, cost_data} <= beat_list[beat_next];
    end else begin
      if (beat_next < beat_limit)
        gap_left--;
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
    apb_done_at = $realtime - PCLK_PERIOD_NS / 2.0;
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

  task automatic load_case(input int index, input string name, input int lost, output bit loaded);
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
    if (lost == 0 && (config_words[4] != 16 * config_words[0] * config_words[1] * (config_words[4] / (16 * config_words[0] * config_words[1]))
        || config_words[4] != 8 * config_words[5] || config_words[4] >= MAX_BEATS || config_words[5] >= MAX_RESULTS)) begin
      report_error($sformatf("%s: %0d beats and %0d results are not whole frames", name, config_words[4],
                             config_words[5]));
      return;
    end

    // A case with lost beats must lack exactly those beats from one frame and give fewer results
    if (lost != 0 && (config_words[4] + lost != 16 * config_words[0] * config_words[1]
        || config_words[5] == 0 || config_words[5] >= 2 * config_words[0] * config_words[1])) begin
      report_error($sformatf("%s: %0d beats and %0d results are not one frame that lacks %0d beats", name,
                             config_words[4], config_words[5], lost));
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

  // Append a frame that lacks beats, with the results that its recovery leaves
  function automatic void append_broken_frame(int index, string label);
    for (int i = 0; i < case_beats[index]; i++)
      beat_list[beat_total + i] = beat_mem[index * MAX_BEATS + i][57:0];
    for (int i = 0; i < case_results[index]; i++) begin
      result_list[result_total + i] = result_mem[index * MAX_RESULTS + i][17:0];
      result_list[result_total + i][15:0] &= flag_mask;
      result_where[result_total + i] = $sformatf("frame %s result %0d", label, i);
    end
    beat_total += case_beats[index];
    result_total += case_results[index];
  endfunction

  // Start a new stream once the producer and the results are idle
  function automatic void clear_stream();
    beat_limit = 0;
    beat_total = 0;
    result_total = 0;
    beat_next = 0;
    results_seen = 0;
    gap_beat = -1;
    gap_left = 0;
    foreach (beat_gap[i])
      beat_gap[i] = 0;
  endfunction

  // Index of the first beat whose tags differ from the count of a frame of that case's size
  function automatic int first_mismatch(int index);
    logic [57:0] beat;
    bit stripe;
    bit row_end;

    for (int k = 0; k < case_beats[index]; k++) begin
      beat = beat_mem[index * MAX_BEATS + k][57:0];
      stripe = (k / 8) % 2 == 1;
      row_end = k % 8 == 7 && (k / 16) % case_width[index] == case_width[index] - 1;
      if (beat[56] != stripe || beat[57] != row_end)
        return k;
    end
    return -1;
  endfunction

  // Configuration

  function automatic logic [31:0] penalty_word(int index);
    return {8'h0, case_conf_min[index][7:0], case_p2[index][7:0], case_p1[index][7:0]};
  endfunction

  task automatic check_end();
    apb_check(ADDR_CTRL, 32'h0, "CTRL after the last frame");
    apb_check(ADDR_STATUS, STATUS_RUNNING_NO_ERROR, "STATUS after the last frame (TAG_ERROR must be clear)");
    apb_check(ADDR_WIDTH, case_width[new_case], "WIDTH after the last frame");
    apb_check(ADDR_PENALTY, penalty_word(new_case) & penalty_mask, "PENALTY after the last frame");
  endtask

  task automatic wait_all_results(input string what);
    arm_watchdog(STAGE_LIMIT, what);
    while (results_seen < result_total && !finished)
      @(negedge clk);
    repeat (64) @(negedge clk);
    stage_deadline = 0;
    note($sformatf("%0d results checked, %0d mismatches", results_seen, mismatches));
  endtask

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

  // Fail unless A's beats and B's first beats came with idle cycles between them
  function automatic void check_gaps(int frame_a_beats, int held_beats);
    int idle_a;
    int idle_b;

    idle_a = 0;
    for (int i = 1; i < frame_a_beats; i++)
      idle_a += int'(beat_cycle[i] - beat_cycle[i - 1] - 1);
    idle_b = 0;
    for (int i = frame_a_beats; i < frame_a_beats + held_beats; i++)
      idle_b += int'(beat_cycle[i] - beat_cycle[i - 1] - 1);
    note($sformatf("%0d idle cycles between A's beats, %0d between A's last beat and B's beat %0d", idle_a, idle_b,
                   held_beats - 1));
    if (held_beats < 2 || idle_a == 0 || beat_cycle[frame_a_beats + 1] - beat_cycle[frame_a_beats] < 2)
      report_error("the input gaps did not reach A and B's first beats");
  endfunction

  // Run frame A with the output queue filling at its end, then COMMIT well clear of both edges of the
  // frame boundary. With late set, the producer offers frame B straight after A, so B's first beats are
  // transferred before the request. Otherwise it stops at the end of A and nothing of the next frame
  // is transferred until the commit has been taken. With gaps set, cost_valid drops for one to three
  // cycles all through the stream and between B's first beats, and for LONG_GAP cycles in the middle of
  // row 0 of A and of B, where B pauses with the commit pending.
  task automatic run_commit(input bit late, input bit gaps);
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

    // Put idle cycles all through the stream, before A's last beat and between B's first beats
    if (gaps) begin
      for (int i = 1; i < beat_total; i++)
        beat_gap[i] = i % 7 == 3 ? 1 : i % 16 == 8 ? 2 : 0;
      beat_gap[LONG_GAP_BEAT] = LONG_GAP;
      beat_gap[frame_a_beats + LONG_GAP_BEAT] = LONG_GAP;
      beat_gap[frame_a_beats - 1] = 3;
      beat_gap[frame_a_beats] = 2;
      beat_gap[frame_a_beats + 1] = 1;
      beat_gap[frame_a_beats + 2] = 3;
      beat_gap[frame_a_beats + 3] = 1;
    end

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
    if (gaps)
      check_gaps(frame_a_beats, held_beats);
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
    if (gaps && beat_cycle[frame_a_beats + LONG_GAP_BEAT] - beat_cycle[frame_a_beats + LONG_GAP_BEAT - 1] <= LONG_GAP)
      report_error("B did not pause in row 0 with the commit pending");
    else if (gaps)
      note($sformatf("B paused for %0d cycles before its beat %0d with the commit pending",
                     beat_cycle[frame_a_beats + LONG_GAP_BEAT] - beat_cycle[frame_a_beats + LONG_GAP_BEAT - 1] - 1,
                     LONG_GAP_BEAT));
    repeat (64) @(negedge clk);
    stage_deadline = 0;
    note($sformatf("%0d results checked, %0d mismatches", results_seen, mismatches));

    check_end();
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

    check_end();
  endtask

  // Free window

  // Wait until a realtime, from a process that is not on a clock edge
  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Write COMMIT so that the transfer completes in the four ns before done_at
  task automatic commit_at(input realtime done_at);
    wait_until(done_at - 2.5 * PCLK_PERIOD_NS + 0.001);
    apb_write(ADDR_CTRL, CTRL_COMMIT);
  endtask

  // Raise the producer's limit so that the held beat is transferred close to transfer_at
  task automatic release_at(input realtime transfer_at, input int limit);
    while ($realtime < transfer_at - 1.2 * clk_period_ns)
      @(posedge clk);
    #(0.1);
    beat_limit = limit;
  endtask

  // One COMMIT against one frame boundary, with B's outcome read from COMMIT_PENDING and checked against
  // the results. A's last four results wait in a full output queue, so B cannot end before dsp_ready
  // rises, and a commit that is still pending then waits for B's end.
  task automatic sweep_point(input int offset_ns, output string window, output bit took_new);
    int a_beats;
    int a_results;
    int b_results;
    int held;
    int hold_results;
    int pending_first;
    int pending_second;
    int old_matches;
    int new_matches;
    realtime lead_at;
    realtime commit_done;
    realtime a_last;
    realtime b_first;
    realtime held_at;
    bit in_window;
    logic [31:0] data;
    logic error;
    logic [17:0] old_result;
    logic [17:0] new_result;
    string outcome;

    // Build A, B and C, with A broken in its last row for a recovery
    clear_stream();
    if (edge_name == "recovery")
      append_broken_frame(lost_case, "A");
    else
      append_frames(old_case, 0, 1, "A");
    a_beats = beat_total;
    a_results = result_total;
    append_frames(old_case, 1, 1, "B");
    append_frames(new_case, 0, 1, "C");
    b_results = frame_results(old_case);
    case (edge_name)
      "last_beat": held = a_beats - 1;
      "first_beat": held = a_beats;
      default: held = first_mismatch(lost_case);
    endcase

    // Run up to the held beat, with the output queue full at A's end
    hold_results = edge_name == "recovery" ? a_results - 3 : a_results - 4;
    dsp_ready = 1'b1;
    beat_limit = held;
    arm_watchdog(STAGE_LIMIT, "frame A up to the held beat");
    while ((results_seen < hold_results || beat_next < held) && !finished) begin
      @(negedge clk);
      if (results_seen >= hold_results)
        dsp_ready = 1'b0;
    end
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Release the held beat and complete the COMMIT at the chosen offset from it
    lead_at = $realtime + SWEEP_LEAD_NS;
    fork
      commit_at(lead_at + offset_ns);
      release_at(lead_at, beat_total);
    join
    commit_done = apb_done_at;
    arm_watchdog(STAGE_LIMIT, "B's first beat");
    while (beat_next <= a_beats && !finished)
      @(negedge clk);
    a_last = beat_time[a_beats - 1];
    b_first = beat_time[a_beats];
    held_at = beat_time[held];

    // Classify the completion time. Either outcome is allowed inside the window, the new values before it
    // and the old ones after it. Across a recovery the window runs from the broken beat to B's first beat,
    // with the pipeline's drain added.
    if (edge_name == "recovery")
      in_window = commit_done >= held_at - FREE_WINDOW_NS
                  && commit_done <= b_first + FREE_WINDOW_NS + DRAIN_CYCLES * clk_period_ns;
    else
      in_window = (commit_done >= a_last - FREE_WINDOW_NS && commit_done <= a_last + FREE_WINDOW_NS)
                  || (commit_done >= b_first - FREE_WINDOW_NS && commit_done <= b_first + FREE_WINDOW_NS);
    if (in_window)
      window = "free";
    else if (commit_done < held_at)
      window = "new";
    else
      window = "old";

    // Read the outcome from COMMIT_PENDING while B waits, twice
    wait_until(commit_done > b_first ? commit_done : b_first);
    repeat (PENDING_READ_AFTER) @(negedge clk);
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error);
    pending_first = data[0];
    repeat (PENDING_REREAD_AFTER) @(negedge clk);
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error);
    pending_second = data[0];
    if (pending_first != pending_second)
      report_error($sformatf("COMMIT_PENDING changed from %0d to %0d while B could not end", pending_first,
                             pending_second));
    apb_check(ADDR_WIDTH, case_width[new_case], "WIDTH while B waits");
    apb_check(ADDR_PENALTY, penalty_word(new_case) & penalty_mask, "PENALTY while B waits");
    if (results_seen != hold_results)
      report_error($sformatf("%0d results left before dsp_ready rose, expected %0d", results_seen, hold_results));
    took_new = pending_second == 0;

    // Expect B with the values that COMMIT_PENDING shows
    for (int i = 0; i < b_results; i++) begin
      if (took_new)
        result_list[a_results + i] = result_mem[rerun_case * MAX_RESULTS + i][17:0];
      else
        result_list[a_results + i] = result_mem[old_case * MAX_RESULTS + b_results + i][17:0];
      result_list[a_results + i][15:0] &= flag_mask;
    end
    dsp_ready = 1'b1;
    wait_all_results("the results of B and C");

    // Match B's results against both configurations
    old_matches = 0;
    new_matches = 0;
    for (int i = 0; i < b_results; i++) begin
      old_result = result_mem[old_case * MAX_RESULTS + b_results + i][17:0];
      new_result = result_mem[rerun_case * MAX_RESULTS + i][17:0];
      old_result[15:0] &= flag_mask;
      new_result[15:0] &= flag_mask;
      old_matches += int'(result_got[a_results + i] === old_result);
      new_matches += int'(result_got[a_results + i] === new_result);
    end
    if (old_matches == b_results)
      outcome = "old";
    else if (new_matches == b_results)
      outcome = "new";
    else
      outcome = "a mix";
    note($sformatf("offset %s: COMMIT done %s from A's last beat, %s from B's first beat, allowed %s, COMMIT_PENDING %0d, B ran with the %s values (%0d of %0d results old, %0d new)",
                   signed_ns(offset_ns), signed_ns(commit_done - a_last), signed_ns(commit_done - b_first),
                   window == "free" ? "either" : window, pending_second, outcome, old_matches, b_results,
                   new_matches));

    // Check the outcome is allowed and agrees with COMMIT_PENDING
    if (outcome == "a mix")
      report_error($sformatf("offset %s: B ran with neither configuration", signed_ns(offset_ns)));
    else if ((outcome == "new") != took_new)
      report_error($sformatf("offset %s: B ran with the %s values but COMMIT_PENDING read %0d", signed_ns(offset_ns),
                             outcome, pending_second));
    if (window != "free" && outcome != window)
      report_error($sformatf("offset %s: B ran with the %s values outside the free window, expected the %s ones",
                             signed_ns(offset_ns), outcome, window));
    apb_check(ADDR_CTRL, 32'h0, "CTRL after C");
    apb_check(ADDR_STATUS, edge_name == "recovery" ? STATUS_TAG_ERROR_SET : STATUS_RUNNING_NO_ERROR, "STATUS after C");
    if (edge_name == "recovery")
      apb_write(ADDR_STATUS, 32'h1);
  endtask

  // Sweep the COMMIT's completion across one frame edge, and go back to the old values between points
  task automatic run_free_window();
    int last_offset;
    int points;
    int new_count;
    int free_count;
    int fixed_new;
    int fixed_old;
    string window;
    bit took_new;

    run_limit = SWEEP_RUN_LIMIT;

    // Extend a recovery's sweep past the discarded beats and the drain, which scale with the clk period
    last_offset = SWEEP_LAST_NS;
    if (edge_name == "recovery")
      last_offset += SWEEP_STEP_NS * $rtoi($ceil((case_beats[lost_case] - first_mismatch(lost_case) + DRAIN_CYCLES + 4)
                                                 * clk_period_ns / SWEEP_STEP_NS));
    note($sformatf("sweep the COMMIT from %s to %s of the %s", signed_ns(SWEEP_FIRST_NS), signed_ns(last_offset),
                   edge_name == "last_beat" ? "A's last beat" : edge_name == "first_beat" ? "B's first beat"
                   : "beat that breaks A's tags"));
    points = 0;
    new_count = 0;
    free_count = 0;
    fixed_new = 0;
    fixed_old = 0;
    for (int offset = SWEEP_FIRST_NS; offset <= last_offset && !finished; offset += SWEEP_STEP_NS) begin
      // Go back to the old values with no frame open
      if (points > 0) begin
        write_shadow(old_case);
        apb_write(ADDR_CTRL, CTRL_COMMIT);
        wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING when going back to the old values");
        write_shadow(new_case);
      end
      sweep_point(offset, window, took_new);
      points++;
      new_count += int'(took_new);
      free_count += int'(window == "free");
      fixed_new += int'(window == "new");
      fixed_old += int'(window == "old");
    end
    note($sformatf("%0d offsets: B ran %0d times with the new values and %0d with the old, %0d offsets in the free window",
                   points, new_count, points - new_count, free_count));
    if (fixed_new == 0 || fixed_old == 0 || free_count == 0)
      report_error("the sweep did not reach the free window and both sides of it");
    check_end();
  endtask

  // Tag-error recovery

  // A COMMIT pending in A when a beat lost in A's last row breaks its tags. The recovery ends the frame,
  // and the commit must be taken there, so B runs with the new values.
  task automatic run_recovery_commit();
    int mismatch;
    int a_results;
    logic [31:0] data;
    logic error;

    clear_stream();
    append_broken_frame(lost_case, "A");
    a_results = result_total;
    append_frames(new_case, 0, 1, "B");
    mismatch = first_mismatch(lost_case);
    note($sformatf("stream %0d beats, expect %0d results, A's tags break at beat %0d", beat_total, result_total,
                   mismatch));

    // Stall A in its last row, before the beat that breaks its tags
    beat_limit = beat_total;
    arm_watchdog(STAGE_LIMIT, "the stall in A's last row");
    while (results_seen < a_results - 4 && !finished)
      @(negedge clk);
    dsp_ready = 1'b0;
    repeat (COMMIT_AFTER_FRAME) @(negedge clk);
    if (beat_next >= mismatch)
      report_error($sformatf("%0d beats of A transferred, so the stall did not come before the broken beat %0d",
                             beat_next, mismatch));
    note($sformatf("A stalled after %0d beats, the broken beat is %0d", beat_next, mismatch));

    // Write COMMIT while A is open, and check it waits
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    repeat (PENDING_CHECK_AFTER) @(negedge clk);
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error);
    if (data[0] !== 1'b1)
      report_error($sformatf("COMMIT_PENDING reads %b while A is open, so the commit was taken inside A", data[0]));
    else
      note("COMMIT_PENDING set while A is open");
    apb_check(ADDR_STATUS, STATUS_RUNNING_NO_ERROR, "STATUS before the broken beat");

    // Let A run into its recovery, then B
    stage_deadline = 0;
    dsp_ready = 1'b1;
    note("dsp_ready high, A runs into its recovery");
    wait_all_results("the results of A and B");

    // Check TAG_ERROR and clear it
    apb_check(ADDR_STATUS, STATUS_TAG_ERROR_SET, "STATUS after the recovery");
    apb_write(ADDR_STATUS, 32'h1);
    check_end();
  endtask

  // Resets

  // Run A and leave a COMMIT pending with B begun and A's last results in the output queue
  task automatic pend_commit_at_boundary();
    int frame_a_beats;
    longint frame_a_end;
    logic [31:0] data;
    logic error;

    frame_a_beats = frame_beats(old_case);
    arm_watchdog(STAGE_LIMIT, "the output queue filling in frame A");
    while (results_seen < RESULTS_BEFORE_HOLD && !finished)
      @(negedge clk);
    dsp_ready = 1'b0;
    while (beat_next < frame_a_beats && !finished)
      @(negedge clk);
    frame_a_end = beat_cycle[frame_a_beats - 1];
    wait_cycle(frame_a_end + COMMIT_AFTER_FRAME);
    if (beat_next == frame_a_beats)
      report_error("no beat of frame B was transferred before the COMMIT");
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    repeat (PENDING_CHECK_AFTER) @(negedge clk);
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error);
    if (data[0] !== 1'b1)
      report_error("COMMIT_PENDING is clear before the reset, so the commit was taken before B");
    note($sformatf("COMMIT pending with %0d beats of B transferred and %0d results out", beat_next - frame_a_beats,
                   results_seen));
    stage_deadline = 0;
  endtask

  // rst_n alone while the COMMIT is pending. The queued results, B and the request are lost, the shadow
  // registers keep the new values, and the next commit loads them.
  task automatic run_core_reset_commit();
    int results_before;
    logic [31:0] data;
    logic error;

    clear_stream();
    append_frames(old_case, 0, 1, "A");
    append_frames(old_case, 1, 1, "B");
    beat_limit = beat_total;
    pend_commit_at_boundary();

    // Assert rst_n and restart the stream at a frame start
    @(negedge clk);
    rst_n = 1'b0;
    #(0.1);
    beat_limit = beat_next;
    results_before = results_seen;
    result_total = results_seen;
    beat_total = beat_next;
    append_frames(new_case, 0, 1, "C");
    dsp_ready = 1'b1;
    note($sformatf("rst_n low with %0d results of A out and the last %0d queued", results_before,
                   frame_results(old_case) - results_before));
    repeat (CORE_RESET_CYCLES) @(negedge clk);

    // Release rst_n with C's first beat on offer, and read STATUS in the first pclk cycle after it.
    // The reset outlasts the three pclk cycles of status lag, so only CORE_ACTIVE may still read 0.
    rst_n = 1'b1;
    ready_locked = 1'b1;
    beat_limit = beat_total;
    note("rst_n high, C's first beat offered");
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error);
    if (error !== 1'b0 || data[2:0] !== 3'b000 || data[31:4] !== '0)
      report_error($sformatf("first read after the core reset returned STATUS 0x%08x (pslverr %b), expected 0x0 or 0x8",
                             data, error));
    else
      note($sformatf("first read after the core reset returned STATUS 0x%08x", data));

    // Check the old request is discarded and the shadow registers kept
    wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING after the core reset");
    wait_register(ADDR_STATUS, STATUS_CORE_ACTIVE, 1'b1, "CORE_ACTIVE after the core reset");
    apb_check(ADDR_WIDTH, case_width[new_case], "WIDTH after the core reset");
    apb_check(ADDR_HEIGHT, case_height[new_case], "HEIGHT after the core reset");
    apb_check(ADDR_PENALTY, penalty_word(new_case) & penalty_mask, "PENALTY after the core reset");
    repeat (LOCK_CHECK_CYCLES) @(negedge clk);
    apb_check(ADDR_STATUS, STATUS_ACTIVE_ONLY, "STATUS after the core reset, with the old commit discarded");

    // Commit the shadow values again
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING after the COMMIT that follows the core reset");
    wait_register(ADDR_STATUS, STATUS_CONFIGURED, 1'b1, "CONFIGURED after the core reset");
    repeat (LOCK_CHECK_CYCLES) @(negedge clk);
    apb_check(ADDR_STATUS, STATUS_CONFIGURED_ONLY, "STATUS after the commit, before START");
    if (beat_next != beat_total - frame_beats(new_case) || results_seen != results_before)
      report_error("a beat or a result was transferred after the core reset before START");

    // Start, and run C with the new values
    ready_locked = 1'b0;
    apb_write(ADDR_CTRL, CTRL_START);
    wait_register(ADDR_STATUS, STATUS_RUNNING, 1'b1, "RUNNING after START");
    wait_all_results("the results of C");
    check_end();
  endtask

  // presetn alone while the COMMIT is pending, with the stream flowing through the reset. The request is
  // dropped and never taken, the shadow registers return to their reset values and B and C keep the old
  // values. A COMMIT of the new values then takes effect at once for D.
  task automatic run_apb_reset_commit();
    int beats_at_reset;
    int results_at_reset;
    realtime reset_edge;
    logic [31:0] data;
    logic error;
    bit first_beat_taken;

    clear_stream();
    append_frames(old_case, 0, 1, "A");
    append_frames(old_case, 1, 1, "B");
    append_frames(old_case, 1, 1, "C");
    beat_limit = beat_total;
    pend_commit_at_boundary();

    // Pulse presetn, with dsp_ready high so the stream runs through it
    @(negedge pclk);
    presetn = 1'b0;
    dsp_ready = 1'b1;
    beats_at_reset = beat_next;
    results_at_reset = results_seen;
    pclk_cycles(APB_RESET_CYCLES);
    presetn = 1'b1;
    reset_edge = $realtime + PCLK_PERIOD_NS / 2.0;
    note($sformatf("presetn pulsed, %0d beats and %0d results transferred while the APB logic was in reset",
                   beat_next - beats_at_reset, results_seen - results_at_reset));
    if (beat_next == beats_at_reset || results_seen == results_at_reset)
      report_error("the stream stopped while only the APB logic was in reset");

    // Read CTRL in the first cycle after the reset, then the reset values
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error);
    if (error !== 1'b0 || data !== 32'h0)
      report_error($sformatf("first read after the APB reset returned CTRL 0x%08x (pslverr %b)", data, error));
    first_beat_taken = 0;
    for (int i = beats_at_reset; i < beat_next; i++)
      if (beat_time[i] > reset_edge && beat_time[i] <= reset_edge + clk_period_ns)
        first_beat_taken = 1;
    if (!first_beat_taken)
      report_error("no beat was transferred in the first clk cycle after presetn rose");
    else
      note("a beat was transferred in the first clk cycle after presetn rose");
    apb_check(ADDR_WIDTH, WIDTH_RESET, "WIDTH after the APB reset");
    apb_check(ADDR_HEIGHT, HEIGHT_RESET, "HEIGHT after the APB reset");
    apb_check(ADDR_PENALTY, PENALTY_RESET, "PENALTY after the APB reset");
    pclk_cycles(4);
    apb_check(ADDR_STATUS, STATUS_RUNNING_NO_ERROR, "STATUS after the APB reset");

    // Run B and C to their end, with the dropped commit never taken
    wait_all_results("the results of B and C");
    apb_check(ADDR_CTRL, 32'h0, "CTRL after C");

    // Commit the new values with no frame open, and run D with them
    write_shadow(new_case);
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING after the APB reset");
    append_frames(new_case, 0, 1, "D");
    beat_limit = beat_total;
    wait_all_results("the results of D");
    check_end();
  endtask

  // Pick the release, the cases and the sequence, then run it
  task automatic run_test();
    bit loaded_old;
    bit loaded_new;
    bit loaded_rerun;
    bit loaded_lost;
    bit needs_lost;
    int mismatch;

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
    if (!(test_name inside {"late_commit", "early_commit", "row_end_commit", "input_gaps", "free_window",
                            "recovery_commit", "core_reset_commit", "apb_reset_commit"})) begin
      report_error($sformatf("unknown test '%s'", test_name));
      return;
    end
    if (test_name == "free_window" && !(edge_name inside {"last_beat", "first_beat", "recovery"})) begin
      report_error($sformatf("unknown edge '%s', give +edge=last_beat, +edge=first_beat or +edge=recovery", edge_name));
      return;
    end

    // B's beats can only be right for both widths, so the sweep commits new penalties alone
    if (test_name == "free_window" && change != "penalty") begin
      report_error("free_window needs +change=penalty");
      return;
    end

    // Load the old frames and the committed frame of the chosen change
    case (change)
      "penalty": load_case(new_case, "new_penalty", 0, loaded_new);
      "width": load_case(new_case, "new_width", 0, loaded_new);
      default: begin
        report_error($sformatf("unknown change '%s', give +change=penalty or +change=width", change));
        return;
      end
    endcase
    load_case(old_case, "old_w3", 0, loaded_old);
    if (!loaded_old || !loaded_new)
      return;

    // Load B under the new values for the sweep, and A with a lost beat for a recovery
    if (test_name == "free_window") begin
      load_case(rerun_case, "b_new_penalty", 0, loaded_rerun);
      if (!loaded_rerun)
        return;
      if (penalty_word(rerun_case) != penalty_word(new_case) || case_width[rerun_case] != case_width[old_case]
          || case_beats[rerun_case] != frame_beats(old_case))
        report_error("b_new_penalty must hold one frame with W of old_w3 and the values of new_penalty");
      for (int i = 0; i < frame_beats(old_case); i++)
        if (beat_mem[rerun_case * MAX_BEATS + i] !== beat_mem[old_case * MAX_BEATS + frame_beats(old_case) + i]) begin
          report_error("the beats of b_new_penalty differ from frame B of old_w3");
          break;
        end
    end
    needs_lost = test_name == "recovery_commit" || (test_name == "free_window" && edge_name == "recovery");
    if (needs_lost) begin
      load_case(lost_case, "lost_beat_a", 1, loaded_lost);
      if (!loaded_lost)
        return;
      mismatch = first_mismatch(lost_case);
      if (penalty_word(lost_case) != penalty_word(old_case) || case_width[lost_case] != case_width[old_case]
          || case_height[lost_case] != case_height[old_case])
        report_error("lost_beat_a must have the configuration of old_w3");
      if (mismatch < 16 * case_width[lost_case] * (case_height[lost_case] - 1)) begin
        report_error($sformatf("lost_beat_a must break its tags in its last row, not at beat %0d", mismatch));
        return;
      end
    end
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
    case (test_name)
      "row_end_commit": run_row_end_commit();
      "input_gaps": run_commit(1, 1);
      "free_window": run_free_window();
      "recovery_commit": run_recovery_commit();
      "core_reset_commit": run_core_reset_commit();
      "apb_reset_commit": run_apb_reset_commit();
      default: run_commit(test_name == "late_commit", 0);
    endcase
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
    rerun_case = 2;
    lost_case = 3;
    run_limit = RUN_LIMIT;
    gap_beat = -1;
    gap_left = 0;
    ready_locked = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("change=%s", change))
      change = "";
    if (!$value$plusargs("release=%s", release_name))
      release_name = "";
    if (!$value$plusargs("edge=%s", edge_name))
      edge_name = "";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases_commit";
    note($sformatf("test %s%s, change %s, release %s, vectors from %s", test_name,
                   edge_name == "" ? "" : {", edge ", edge_name}, change, release_name, case_root));

    run_test();
    if (results_seen == 0)
      report_error("no result was checked");
    finish_run();
  end

endmodule
