// Mokolo-SGM top-level testbench

`timescale 1ns/1ps

module mokolo_sgm_tb;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WIDTH = 8'h04;
  localparam logic [7:0] ADDR_HEIGHT = 8'h08;
  localparam logic [7:0] ADDR_PENALTY = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_ID = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h5347_4D01;

  localparam logic [31:0] CTRL_COMMIT = 32'h1;
  localparam logic [31:0] CTRL_START = 32'h2;

  localparam int STATUS_TAG_ERROR = 0;
  localparam int STATUS_CONFIGURED = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_CORE_ACTIVE = 3;

  localparam logic [31:0] WIDTH_RESET = 32'd128;
  localparam logic [31:0] HEIGHT_RESET = 32'd1080;
  localparam logic [31:0] PENALTY_RESET = 32'h0000_780A;

  // Bench sizes and limits
  localparam int MAX_BEATS = 1 << 20;
  localparam int MAX_RESULTS = 1 << 17;
  localparam int MAX_CASES = 6;
  localparam int PRINT_LIMIT = 12;
  localparam int ERROR_LIMIT = 40;
  localparam int POLL_LIMIT = 64;
  localparam real PCLK_PERIOD_NS = 4.0;
  localparam real PCLK_OFFSET_NS = 1.713;

  // Producer and consumer modes
  localparam int GAPS_NONE = 0;
  localparam int GAPS_IN_PIXEL = 1;
  localparam int GAPS_RANDOM = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  // Beats missing from a case
  localparam int WHOLE_FRAMES = 0;
  localparam int ONE_BEAT_DROPPED = 1;
  localparam int LAST_ROW_DROPPED = 2;
  localparam int CLOSE_PAIRS_DROPPED = 18;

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
  string case_root;
  int seed;
  bit finished;
  int errors;
  int mismatches;
  longint cycle;
  longint run_deadline;
  longint watchdog_deadline;
  string watchdog_what;

  // Vectors of every loaded case, back to back
  logic [63:0] beat_mem [MAX_BEATS];
  logic [23:0] result_mem [MAX_RESULTS];
  string case_name [MAX_CASES];
  int case_width [MAX_CASES];
  int case_height [MAX_CASES];
  int case_p1 [MAX_CASES];
  int case_p2 [MAX_CASES];
  int case_beats [MAX_CASES];
  int case_results [MAX_CASES];
  int case_beat_base [MAX_CASES];
  int case_result_base [MAX_CASES];
  int case_count;
  string case_files [3] = '{"config.hex", "beats.hex", "results.hex"};
  int beat_fill;
  int result_fill;

  // Stream state
  int beat_next;
  int beat_presented;
  int gap_mode;
  int ready_mode;
  int results_seen;
  int results_end;
  int results_checked;
  longint first_beat_cycle;
  longint last_beat_cycle;
  realtime first_beat_time;
  realtime last_beat_time;
  longint first_result_cycle;
  longint last_result_cycle;
  bit ready_locked;
  int ready_low_left;
  longint input_stalls;
  longint output_stalls;

  // Reset tracking, as sampled by each clock
  logic core_held;
  logic apb_held;
  bit core_reset_seen;
  bit apb_reset_seen;
  logic dsp_waiting;
  logic [17:0] dsp_waiting_word;

  // APB master state
  realtime apb_free_at;
  int apb_waits;

  // Reporting

  function automatic string now();
    return $sformatf("%10.1f ns", $realtime);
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
    $display("%s  summary: test %s, %0d results checked, %0d mismatches, %0d errors, %0d cycles", now(),
             test_name, results_checked, mismatches, errors, cycle);
    $display("%s  stalls: cost_ready low under a beat in %0d cycles, dsp_ready low under a result in %0d cycles",
             now(), input_stalls, output_stalls);
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endfunction

  // Clocks. Every input changes at a falling edge of its clock and the outputs are read there too, so
  // no read or write races a rising edge, in RTL or in a zero-delay netlist.

  initial begin
    real period;
    int period_ps;
    realtime high_time;
    realtime low_time;

    clk = 1'b0;
    period = 0.941;
    if (!$value$plusargs("period_ns=%f", period))
      $display("note: no +period_ns given, clk runs at %0.3f ns", period);
    period_ps = $rtoi(period * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Port checks

  always @(posedge clk) begin
    core_held <= !rst_n;
    if (!rst_n)
      core_reset_seen <= 1'b1;
    dsp_waiting <= rst_n && dsp_valid && !dsp_ready;
    dsp_waiting_word <= {dsp_row_end, dsp_stripe, dsp_data};
  end

  always @(posedge pclk) begin
    apb_held <= !presetn;
    if (!presetn)
      apb_reset_seen <= 1'b1;
  end

  // Check the core ports from the edge that sampled rst_n low until the edge that samples it high
  always @(negedge clk) begin
    if (core_reset_seen) begin
      if ($isunknown({cost_ready, dsp_valid}))
        report_error($sformatf("X on cost_ready (%b) or dsp_valid (%b) after reset", cost_ready, dsp_valid));
      if (core_held && cost_ready)
        report_error("cost_ready high while the core is in reset");
      if (core_held && dsp_valid)
        report_error("dsp_valid high while the core is in reset");
      if (ready_locked && cost_ready)
        report_error("cost_ready high before the core was configured and started");
      if (ready_locked && dsp_valid)
        report_error("dsp_valid high with no frame in flight");
      if (dsp_waiting && !dsp_valid)
        report_error("dsp_valid dropped before the result was taken");
      if (dsp_waiting && dsp_valid && {dsp_row_end, dsp_stripe, dsp_data} != dsp_waiting_word)
        report_error($sformatf("result changed while stalled: 0x%05x became 0x%05x",
                               dsp_waiting_word, {dsp_row_end, dsp_stripe, dsp_data}));
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_seen) begin
      if ($isunknown(apb_pready))
        report_error("X on apb_pready after reset");
      if (apb_held && apb_pready)
        report_error("apb_pready high while the APB logic is in reset");
    end
  end

  // Stream monitors

  function automatic string result_place(int index);
    for (int i = 0; i < case_count; i++) begin
      if (index >= case_result_base[i] && index < case_result_base[i] + case_results[i]) begin
        int offset = index - case_result_base[i];
        int frame_pixels = 2 * case_width[i] * case_height[i];
        int in_frame = offset % frame_pixels;
        return $sformatf("%s result %0d (frame %0d row %0d column %0d stripe %0d)", case_name[i], offset,
                         offset / frame_pixels, in_frame / (2 * case_width[i]),
                         (in_frame % (2 * case_width[i])) / 2, in_frame % 2);
      end
    end
    return $sformatf("result %0d", index);
  endfunction

  function automatic void take_result();
    logic [17:0] got;
    logic [17:0] expected;

    got = {dsp_row_end, dsp_stripe, dsp_data};
    if ($isunknown(got))
      report_error($sformatf("X in result %0d: 0x%05x", results_seen, got));
    if (results_seen >= results_end) begin
      report_error($sformatf("unexpected result 0x%05x after the last expected one", got));
      results_seen++;
      return;
    end
    expected = result_mem[results_seen][17:0];
    if (got !== expected) begin
      mismatches++;
      if (mismatches <= PRINT_LIMIT)
        $display("%s  MISMATCH %s at cycle %0d: got disparity %0d confidence %0d stripe %b row_end %b (0x%05x), expected disparity %0d confidence %0d stripe %b row_end %b (0x%05x)",
                 now(), result_place(results_seen), cycle, got[5:0], got[15:8], got[16], got[17], got,
                 expected[5:0], expected[15:8], expected[16], expected[17], expected);
    end
    if (first_result_cycle < 0)
      first_result_cycle = cycle;
    last_result_cycle = cycle;
    results_seen++;
    results_checked++;
  endfunction

  // Count transfers at the edge, where both sides have settled
  always @(posedge clk) begin
    if (!finished) begin
      if (cost_valid && cost_ready) begin
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
          first_beat_time = $realtime;
        end
        last_beat_cycle = cycle;
        last_beat_time = $realtime;
        beat_next = beat_next + 1;
      end
      if (dsp_valid && dsp_ready && core_reset_seen)
        take_result();
      if (cost_valid && !cost_ready && !core_held && !ready_locked)
        input_stalls++;
      if (dsp_valid && !dsp_ready)
        output_stalls++;
      if (errors + mismatches >= ERROR_LIMIT) begin
        note("too many errors, stopping");
        finish_run();
      end
      if (watchdog_deadline > 0 && cycle > watchdog_deadline) begin
        report_error($sformatf("watchdog: %s did not finish in time", watchdog_what));
        finish_run();
      end
      if (run_deadline > 0 && cycle > run_deadline) begin
        report_error("watchdog: the run exceeded its cycle limit");
        finish_run();
      end
    end
  end

  // Drive dsp_ready between edges. Long low bursts fill the output queue, so that the stall reaches
  // cost_ready, and single low cycles fall in between.
  always @(negedge clk) begin
    if (ready_mode == READY_RANDOM && rst_n) begin
      if (ready_low_left > 0)
        ready_low_left--;
      else if ($urandom_range(99) < 3)
        ready_low_left = $urandom_range(80, 10);
      dsp_ready <= ready_low_left == 0 && $urandom_range(99) >= 20;
    end else begin
      ready_low_left = 0;
      dsp_ready <= 1'b1;
    end
  end

  // Watchdogs

  task automatic arm_watchdog(input int cycles, input string what);
    watchdog_what = what;
    watchdog_deadline = cycle + longint'(cycles);
  endtask

  task automatic disarm_watchdog();
    watchdog_deadline = 0;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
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

  task automatic load_case(input string name, input int missing, output int index);
    string directory;
    logic [31:0] config_words [8];
    int width;
    int height;
    int frame_beats;

    index = -1;
    directory = {case_root, "/", name};
    if (case_count >= MAX_CASES) begin
      report_error("too many cases in one run");
      return;
    end
    foreach (config_words[i])
      config_words[i] = '1;
    foreach (case_files[i]) begin
      if (!file_exists({directory, "/", case_files[i]})) begin
        report_error($sformatf("missing %s/%s", directory, case_files[i]));
        return;
      end
    end

    // Read the six configuration values
    $readmemh({directory, "/config.hex"}, config_words);
    if (config_words[5] === '1 || config_words[6] !== '1) begin
      report_error($sformatf("%s/config.hex does not hold exactly six values", directory));
      return;
    end
    width = config_words[0];
    height = config_words[1];
    if (width < 3 || width > 128 || height < 1 || height > 4095 || config_words[2] >= config_words[3]
        || config_words[3] > 128) begin
      report_error($sformatf("%s/config.hex: W=%0d H=%0d P1=%0d P2=%0d is not a legal configuration",
                             directory, width, height, config_words[2], config_words[3]));
      return;
    end
    if (config_words[4] < 8 || beat_fill + config_words[4] >= MAX_BEATS
        || config_words[5] < 1 || result_fill + config_words[5] >= MAX_RESULTS) begin
      report_error($sformatf("%s/config.hex: %0d beats and %0d results do not fit the bench", directory,
                             config_words[4], config_words[5]));
      return;
    end

    // Check the counts against the stream order
    frame_beats = 16 * width * height;
    if ((config_words[4] + missing) % frame_beats != 0)
      report_error($sformatf("%s: %0d beats and %0d missing ones are not whole frames of %0d beats", name,
                             config_words[4], missing, frame_beats));
    if (missing == 0 && config_words[4] != 8 * config_words[5])
      report_error($sformatf("%s: %0d beats do not make %0d results", name, config_words[4], config_words[5]));
    if (missing != 0 && 8 * config_words[5] >= config_words[4])
      report_error($sformatf("%s: %0d results, but a case that lacks beats must lose pixels", name,
                             config_words[5]));

    // Read beats and results behind the cases already loaded
    $readmemh({directory, "/beats.hex"}, beat_mem, beat_fill);
    $readmemh({directory, "/results.hex"}, result_mem, result_fill);
    if (beat_mem[beat_fill + config_words[4] - 1] === '1 || beat_mem[beat_fill + config_words[4]] !== '1) begin
      report_error($sformatf("%s/beats.hex does not hold %0d beats", directory, config_words[4]));
      return;
    end
    if (result_mem[result_fill + config_words[5] - 1] === '1
        || result_mem[result_fill + config_words[5]] !== '1) begin
      report_error($sformatf("%s/results.hex does not hold %0d results", directory, config_words[5]));
      return;
    end

    index = case_count;
    case_name[index] = name;
    case_width[index] = width;
    case_height[index] = height;
    case_p1[index] = config_words[2];
    case_p2[index] = config_words[3];
    case_beats[index] = config_words[4];
    case_results[index] = config_words[5];
    case_beat_base[index] = beat_fill;
    case_result_base[index] = result_fill;
    beat_fill += config_words[4];
    result_fill += config_words[5];
    case_count++;
    note($sformatf("loaded %s: W=%0d H=%0d P1=%0d P2=%0d, %0d beats, %0d results", name, width, height,
                   case_p1[index], case_p2[index], case_beats[index], case_results[index]));

    // Allow for slow streams on both sides and the configuration handshakes
    run_deadline += 6 * config_words[4] + 12 * config_words[5] + 20000;
  endtask

  function automatic int frame_beats_of(int index);
    return 16 * case_width[index] * case_height[index];
  endfunction

  // APB master

  // A transfer that starts where the previous one ended runs back to back with it
  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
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
    apb_waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      apb_waits++;
      if (apb_waits > 16) begin
        report_error($sformatf("APB %s of 0x%02x got no pready", write ? "write" : "read", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_waits != 0)
      report_error($sformatf("APB access to 0x%02x took %0d wait states", address, apb_waits));

    // Complete at the next edge
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== expect_error)
      report_error($sformatf("write 0x%08x to 0x%02x: pslverr %b, expected %b", data, address, error,
                             expect_error));
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== expect_error)
      report_error($sformatf("read of 0x%02x: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_check(input logic [7:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("read of 0x%02x returned 0x%08x, expected 0x%08x under mask 0x%08x", address,
                             data, expected, mask));
  endtask

  task automatic wait_register(input logic [7:0] address, input int bit_index, input logic value,
                               input string what);
    logic [31:0] data;
    for (int tries = 0; tries < POLL_LIMIT; tries++) begin
      apb_read(address, data);
      if (data[bit_index] === value)
        return;
      pclk_cycles(2);
    end
    report_error($sformatf("%s: bit %0d of 0x%02x stayed at %b", what, bit_index, address, data[bit_index]));
  endtask

  // Configuration

  function automatic logic [31:0] penalty_word(int p1, int p2);
    return {16'h0, p2[7:0], p1[7:0]};
  endfunction

  task automatic write_config(input int index);
    apb_write(ADDR_WIDTH, case_width[index]);
    apb_write(ADDR_HEIGHT, case_height[index]);
    apb_write(ADDR_PENALTY, penalty_word(case_p1[index], case_p2[index]));
    apb_check(ADDR_WIDTH, case_width[index]);
    apb_check(ADDR_HEIGHT, case_height[index]);
    apb_check(ADDR_PENALTY, penalty_word(case_p1[index], case_p2[index]));
  endtask

  task automatic commit_config(input string what);
    note($sformatf("commit %s", what));
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING after COMMIT");
    wait_register(ADDR_STATUS, STATUS_CONFIGURED, 1'b1, "CONFIGURED after COMMIT");
  endtask

  task automatic start_core();
    note("start");
    apb_write(ADDR_CTRL, CTRL_START);
    wait_register(ADDR_CTRL, 1, 1'b0, "START_PENDING after START");
    wait_register(ADDR_STATUS, STATUS_RUNNING, 1'b1, "RUNNING after START");
  endtask

  task automatic bring_up();
    note("reset both domains");
    fork
      begin
        pclk_cycles(8);
        presetn = 1'b1;
      end
      begin
        clk_cycles(32);
        rst_n = 1'b1;
      end
    join
    apb_check(ADDR_ID, ID_VALUE);
    wait_register(ADDR_STATUS, STATUS_CORE_ACTIVE, 1'b1, "CORE_ACTIVE after reset");
    apb_check(ADDR_STATUS, 32'h8);
    apb_check(ADDR_CTRL, 32'h0);
  endtask

  // Streams

  task automatic offer_beat(input int index);
    cost_valid = 1'b1;
    cost_row_end = beat_mem[index][57];
    cost_stripe = beat_mem[index][56];
    cost_data = beat_mem[index][55:0];
    beat_presented = index;
  endtask

  task automatic withdraw_beat();
    cost_valid = 1'b0;
    cost_row_end = 1'b0;
    cost_stripe = 1'b0;
    cost_data = '0;
  endtask

  // Offer beats up to end and hold each until it is taken. Return early once the stop beat is on offer.
  task automatic produce(input int first, input int stop, input int end_index);
    int gap_left;
    bit gap_before;

    gap_left = 0;
    gap_before = 0;
    forever begin
      @(negedge clk);
      if (finished)
        return;
      if (beat_next >= end_index) begin
        withdraw_beat();
        return;
      end
      if (cost_valid && beat_presented == beat_next)
        continue;

      // Present the stop beat, then hand over to the caller
      if (beat_next == stop) begin
        offer_beat(beat_next);
        return;
      end

      // Pick the gaps
      if (gap_mode == GAPS_IN_PIXEL && !gap_before && (beat_next - first) % 8 != 0
          && $urandom_range(99) < 30)
        gap_left = 1;
      if (gap_mode == GAPS_RANDOM && gap_left == 0 && !gap_before && $urandom_range(99) < 20)
        gap_left = $urandom_range(3, 1);
      if (gap_left > 0) begin
        gap_left--;
        gap_before = 1;
        withdraw_beat();
        continue;
      end
      gap_before = 0;
      offer_beat(beat_next);
    end
  endtask

  task automatic drain(input int end_index, input string what);
    while (results_seen < end_index && !finished)
      @(negedge clk);

    // Look for extra results
    clk_cycles(64);
    note($sformatf("%s done, %0d results checked in this run, %0d mismatches", what, results_checked, mismatches));
  endtask

  task automatic stream_case(input int index);
    int end_beat;
    int end_result;

    end_beat = case_beat_base[index] + case_beats[index];
    end_result = case_result_base[index] + case_results[index];
    beat_next = case_beat_base[index];
    results_seen = case_result_base[index];
    results_end = end_result;
    note($sformatf("stream %s", case_name[index]));
    arm_watchdog(6 * case_beats[index] + 12 * case_results[index] + 2000, {"stream of ", case_name[index]});
    fork
      produce(case_beat_base[index], -1, end_beat);
      drain(end_result, case_name[index]);
    join
    disarm_watchdog();
  endtask

  task automatic check_progress(input int index);
    int quarter;
    int next_mark;
    quarter = (case_results[index] + 3) / 4;
    next_mark = case_result_base[index] + quarter;
    while (results_seen < case_result_base[index] + case_results[index] && !finished) begin
      @(negedge clk);
      if (results_seen >= next_mark) begin
        note($sformatf("%s: %0d of %0d results, %0d mismatches", case_name[index],
                       results_seen - case_result_base[index], case_results[index], mismatches));
        next_mark += quarter;
      end
    end
  endtask

  // Runs

  // Configure, start and stream one case
  task automatic run_plain(input string name, input int gaps, input int ready);
    int index;
    load_case(name, WHOLE_FRAMES, index);
    if (index < 0)
      return;
    write_config(index);
    commit_config(name);
    start_core();
    gap_mode = gaps;
    ready_mode = ready;
    fork
      stream_case(index);
      check_progress(index);
    join
    apb_check(ADDR_STATUS, 32'hE);
  endtask

  task automatic run_workload();
    int pixels;
    longint beat_cycles;
    real result_rate;

    run_plain("workload", GAPS_NONE, READY_ALWAYS);
    if (case_count == 0 || last_beat_cycle < 0 || results_checked < 2) begin
      report_error("workload produced too little to measure");
      return;
    end

    // Count from the first accepted beat to the last, both included
    pixels = case_beats[0] / 8;
    beat_cycles = last_beat_cycle - first_beat_cycle + 1;
    result_rate = real'(last_result_cycle - first_result_cycle) / real'(results_checked - 1);
    note($sformatf("%0d beats accepted in %0d cycles, results every %0.2f cycles", case_beats[0], beat_cycles,
                   result_rate));
    $display("FIGURE cycles_per_pixel %0.2f", real'(beat_cycles) / real'(pixels));
    $display("FIGURE workload_from_ns %0.1f", first_beat_time);
    $display("FIGURE workload_to_ns %0.1f", last_beat_time);
  endtask

  task automatic run_core_reset();
    int index;
    int stop;
    int prefix;
    int end_beat;
    longint reset_cycle;
    string taken;
    logic [31:0] data;

    load_case("config_a", WHOLE_FRAMES, index);
    if (index < 0)
      return;
    end_beat = case_beat_base[index] + case_beats[index];

    // Stop in chunk 3 of a pixel in the middle of the first frame
    stop = case_beat_base[index] + (frame_beats_of(index) / 2) / 8 * 8 + 3;
    write_config(index);
    commit_config(case_name[index]);
    start_core();
    gap_mode = GAPS_NONE;
    ready_mode = READY_ALWAYS;
    beat_next = case_beat_base[index];
    results_seen = case_result_base[index];
    results_end = case_result_base[index] + case_results[index];
    arm_watchdog(4 * frame_beats_of(index) + 2000, "stream up to the core reset");
    produce(case_beat_base[index], stop, end_beat);
    if (finished)
      return;

    // Assert rst_n alone while chunk 3 is on offer
    rst_n = 1'b0;
    reset_cycle = cycle;
    arm_watchdog(20000, "core reset sequence");
    @(negedge clk);
    taken = beat_next > stop ? "taken" : "not taken";
    note($sformatf("rst_n low with beat %0d (chunk %0d) on offer, %s at the reset edge, %0d results out",
                   stop - case_beat_base[index], (stop - case_beat_base[index]) % 8, taken,
                   results_seen - case_result_base[index]));

    // Read the status from the APB side while the core is in reset
    pclk_cycles(4);
    apb_check(ADDR_STATUS, 32'h0, 32'hE);
    clk_cycles(16);
    prefix = results_seen - case_result_base[index];

    // Release rst_n with the first beat of the frame on offer
    rst_n = 1'b1;
    note($sformatf("rst_n high after %0d cycles, %0d results came out before it with %0d mismatches",
                   cycle - reset_cycle, prefix, mismatches));
    offer_beat(case_beat_base[index]);
    beat_next = case_beat_base[index];
    results_seen = case_result_base[index];
    ready_locked = 1;

    // Access APB in the first cycle after the reset
    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      report_error($sformatf("ID read after the core reset returned 0x%08x", data));

    // Check the old START is gone
    wait_register(ADDR_STATUS, STATUS_CORE_ACTIVE, 1'b1, "CORE_ACTIVE after the core reset");
    apb_check(ADDR_STATUS, 32'h8);
    apb_check(ADDR_CTRL, 32'h0);
    clk_cycles(100);
    apb_check(ADDR_WIDTH, case_width[index]);
    apb_check(ADDR_HEIGHT, case_height[index]);
    apb_check(ADDR_PENALTY, penalty_word(case_p1[index], case_p2[index]));

    // Commit again, and check the core still waits for START
    commit_config({case_name[index], " after the core reset"});
    clk_cycles(64);
    apb_check(ADDR_STATUS, 32'hA);
    ready_locked = 0;

    // Run the whole case again, starting the producer with START
    // The producer runs while START is polled, because cost_ready can rise before
    // the polling ends and beat 0 must advance as soon as it is taken.
    arm_watchdog(6 * case_beats[index] + 12 * case_results[index] + 2000, "stream after the core reset");
    fork
      start_core();
      produce(case_beat_base[index], -1, end_beat);
      drain(results_end, case_name[index]);
      check_progress(index);
    join
    disarm_watchdog();
    apb_check(ADDR_STATUS, 32'hE);
  endtask

  task automatic run_apb_reset();
    int index;
    int frame_beats;
    int reset_beat;
    logic [31:0] data;

    load_case("config_a", WHOLE_FRAMES, index);
    if (index < 0)
      return;
    frame_beats = frame_beats_of(index);
    if (case_beats[index] < 2 * frame_beats || frame_beats < 1024) begin
      report_error("the APB reset run needs two frames of at least 1024 beats");
      return;
    end
    write_config(index);
    commit_config(case_name[index]);
    start_core();
    gap_mode = GAPS_NONE;
    ready_mode = READY_ALWAYS;

    fork
      stream_case(index);
      check_progress(index);
      begin
        while (beat_next < case_beat_base[index] + frame_beats / 4)
          @(negedge pclk);

        // Leave a COMMIT of other values pending in the open frame
        apb_write(ADDR_WIDTH, case_width[index] == 64 ? 65 : 64);
        apb_write(ADDR_HEIGHT, case_height[index] + 1);
        apb_write(ADDR_PENALTY, penalty_word(case_p1[index] + 1, case_p2[index] + 1 > 128 ? 128 : case_p2[index] + 1));
        apb_write(ADDR_CTRL, CTRL_COMMIT);
        apb_check(ADDR_CTRL, 32'h1);

        // Pulse presetn alone for five cycles
        @(negedge pclk);
        presetn = 1'b0;
        reset_beat = beat_next - case_beat_base[index];
        pclk_cycles(5);
        presetn = 1'b1;
        note($sformatf("presetn pulsed at beat %0d of frame 0", reset_beat));

        // Read in the first cycle after the reset
        apb_read(ADDR_WIDTH, data);
        if (data !== WIDTH_RESET)
          report_error($sformatf("first read after the APB reset returned WIDTH 0x%08x", data));
        apb_check(ADDR_HEIGHT, HEIGHT_RESET);
        apb_check(ADDR_PENALTY, PENALTY_RESET);
        apb_check(ADDR_CTRL, 32'h0);
        apb_check(ADDR_STATUS, 32'hE);
        if (beat_next >= case_beat_base[index] + frame_beats)
          report_error("the APB reset sequence ran past the end of frame 0");
      end
    join
    apb_check(ADDR_STATUS, 32'hE);
  endtask

  task automatic run_config();
    int a;
    int b;
    int frame_a;
    int frames_a;
    int end_a;
    int height_beat;
    int commit_beat;

    load_case("config_a", WHOLE_FRAMES, a);
    load_case("config_b", WHOLE_FRAMES, b);
    if (a < 0 || b < 0)
      return;
    frame_a = frame_beats_of(a);
    frames_a = case_beats[a] / frame_a;
    end_a = case_beat_base[a] + case_beats[a];
    if (frame_a < 512)
      report_error("config_a frames are too short to commit in mid-frame");
    if (case_width[a] == case_width[b] || case_height[a] == case_height[b]
        || case_p1[a] == case_p1[b] || case_p2[a] == case_p2[b])
      report_error("config_a and config_b should differ in W, H, P1 and P2");

    // Split the first configuration over time and commit late
    apb_write(ADDR_WIDTH, case_width[a]);
    pclk_cycles(20);
    apb_write(ADDR_HEIGHT, case_height[a]);
    pclk_cycles(20);
    apb_check(ADDR_STATUS, 32'h8);
    apb_write(ADDR_PENALTY, penalty_word(case_p1[a], case_p2[a]));
    pclk_cycles(20);
    apb_check(ADDR_STATUS, 32'h8);
    commit_config("config_a");
    start_core();

    gap_mode = GAPS_NONE;
    ready_mode = READY_ALWAYS;
    beat_next = case_beat_base[a];
    results_seen = case_result_base[a];
    results_end = case_result_base[b] + case_results[b];
    arm_watchdog(6 * (case_beats[a] + case_beats[b]) + 12 * (case_results[a] + case_results[b]) + 4000,
                 "config_a and config_b");
    fork
      produce(case_beat_base[a], -1, case_beat_base[b] + case_beats[b]);
      drain(results_end, "config");
      check_progress(a);
      begin
        // Write config_b field by field while config_a runs
        while (beat_next < case_beat_base[a] + 64)
          @(negedge pclk);
        apb_write(ADDR_WIDTH, case_width[b]);
        apb_check(ADDR_WIDTH, case_width[b]);
        height_beat = case_beat_base[a] + (frames_a >= 2 ? frame_a + 64 : frame_a / 4);
        while (beat_next < height_beat)
          @(negedge pclk);
        apb_write(ADDR_HEIGHT, case_height[b]);
        apb_check(ADDR_HEIGHT, case_height[b]);

        // Commit in the middle of the last frame of config_a
        commit_beat = case_beat_base[a] + (frames_a - 1) * frame_a + frame_a / 2;
        while (beat_next < commit_beat)
          @(negedge pclk);
        apb_write(ADDR_PENALTY, penalty_word(case_p1[b], case_p2[b]));
        note("late COMMIT of config_b");
        apb_write(ADDR_CTRL, CTRL_COMMIT);
        apb_write(ADDR_CTRL, CTRL_COMMIT, 1);
        apb_write(ADDR_CTRL, CTRL_COMMIT | CTRL_START, 1);
        apb_check(ADDR_CTRL, 32'h1);
        if (beat_next >= end_a)
          report_error("the late COMMIT sequence ran past the end of config_a");

        // Wait for the core to take it at the frame boundary
        while (beat_next <= end_a && !finished)
          @(negedge pclk);
        wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING after the frame boundary");
      end
    join
    disarm_watchdog();
    apb_check(ADDR_STATUS, 32'hE);
  endtask

  task automatic run_apb_errors();
    int index;
    logic [31:0] width;
    logic [31:0] height;
    logic [31:0] penalty;
    logic [31:0] data;
    logic [7:0] misaligned [6] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h13};
    logic [7:0] unmapped [5] = '{8'h18, 8'h1C, 8'h40, 8'h80, 8'hFC};
    int bad_widths [5] = '{0, 1, 2, 129, 255};

    load_case("small_w3", WHOLE_FRAMES, index);
    if (index < 0)
      return;
    width = case_width[index];
    height = case_height[index];
    penalty = penalty_word(case_p1[index], case_p2[index]);

    // Check the reset values
    apb_check(ADDR_WIDTH, WIDTH_RESET);
    apb_check(ADDR_HEIGHT, HEIGHT_RESET);
    apb_check(ADDR_PENALTY, PENALTY_RESET);
    apb_check(ADDR_ID, ID_VALUE);
    write_config(index);

    // Refuse illegal field values
    note("illegal field values");
    foreach (bad_widths[i]) begin
      apb_write(ADDR_WIDTH, bad_widths[i], 1);
      apb_check(ADDR_WIDTH, width);
    end
    apb_write(ADDR_HEIGHT, 0, 1);
    apb_check(ADDR_HEIGHT, height);
    apb_write(ADDR_HEIGHT, 32'h1000, 1);
    apb_check(ADDR_HEIGHT, height);
    apb_write(ADDR_PENALTY, penalty_word(50, 50), 1);
    apb_check(ADDR_PENALTY, penalty);
    apb_write(ADDR_PENALTY, penalty_word(60, 50), 1);
    apb_check(ADDR_PENALTY, penalty);
    apb_write(ADDR_PENALTY, penalty_word(10, 129), 1);
    apb_check(ADDR_PENALTY, penalty);
    apb_write(ADDR_PENALTY, penalty_word(0, 255), 1);
    apb_check(ADDR_PENALTY, penalty);

    // Accept the edges of the legal ranges, ignoring unused bits
    apb_write(ADDR_WIDTH, 32'hFFFF_FF03);
    apb_check(ADDR_WIDTH, 3);
    apb_write(ADDR_WIDTH, 128);
    apb_check(ADDR_WIDTH, 128);
    apb_write(ADDR_HEIGHT, 4095);
    apb_check(ADDR_HEIGHT, 4095);
    apb_write(ADDR_HEIGHT, 1);
    apb_check(ADDR_HEIGHT, 1);
    apb_write(ADDR_PENALTY, 32'hFFFF_807F);
    apb_check(ADDR_PENALTY, 32'h0000_807F);
    write_config(index);

    // Refuse misaligned and unmapped addresses, and writes to ID
    note("misaligned and unmapped addresses");
    foreach (misaligned[i]) begin
      apb_write(misaligned[i], 32'd64, 1);
      apb_read(misaligned[i], data, 1);
    end
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'd64, 1);
      apb_read(unmapped[i], data, 1);
    end
    apb_write(ADDR_ID, 32'h0, 1);
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_WIDTH, width);
    apb_check(ADDR_HEIGHT, height);
    apb_check(ADDR_PENALTY, penalty);

    // Write the status bits that are not W1C, and an empty CTRL
    apb_write(ADDR_STATUS, 32'hFFFF_FFFE);
    apb_check(ADDR_STATUS, 32'h8);
    apb_write(ADDR_CTRL, 32'h0);
    apb_check(ADDR_CTRL, 32'h0);

    // Refuse requests while one is pending. Each refusal comes two edges after the request, before the
    // acknowledge can have crossed back through its two-flop synchronizer.
    note("requests while pending");
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    apb_write(ADDR_CTRL, CTRL_COMMIT | CTRL_START, 1);
    apb_check(ADDR_CTRL, 32'h0, 32'h2);
    wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING");
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    apb_write(ADDR_CTRL, CTRL_COMMIT, 1);
    wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING");
    pclk_cycles(8);
    apb_check(ADDR_STATUS, 32'hA);
    apb_write(ADDR_CTRL, CTRL_START);
    apb_write(ADDR_CTRL, CTRL_START, 1);
    wait_register(ADDR_CTRL, 1, 1'b0, "START_PENDING");
    apb_write(ADDR_CTRL, CTRL_START);
    apb_write(ADDR_CTRL, CTRL_COMMIT | CTRL_START, 1);
    apb_check(ADDR_CTRL, 32'h0, 32'h1);
    wait_register(ADDR_CTRL, 1, 1'b0, "START_PENDING");
    wait_register(ADDR_STATUS, STATUS_RUNNING, 1'b1, "RUNNING after START");

    // Run a frame with the surviving configuration
    gap_mode = GAPS_NONE;
    ready_mode = READY_ALWAYS;
    stream_case(index);
    apb_check(ADDR_STATUS, 32'hE);
  endtask

  task automatic check_tag_error(input string what);
    wait_register(ADDR_STATUS, STATUS_TAG_ERROR, 1'b1, {"TAG_ERROR after ", what});
    apb_write(ADDR_STATUS, 32'h0);
    apb_check(ADDR_STATUS, 32'h1, 32'h1);
    apb_write(ADDR_STATUS, 32'h1);
    apb_check(ADDR_STATUS, 32'hE);
  endtask

  task automatic run_tag_error();
    int middle;
    int last;
    int last_row;
    int close;
    int row_beats;
    int frame_one;
    int frame_one_last_row;
    int end_last_row;
    int end_close;

    load_case("tag_error_mid", ONE_BEAT_DROPPED, middle);
    load_case("tag_error_row_end", ONE_BEAT_DROPPED, last);
    load_case("tag_error_last_row", LAST_ROW_DROPPED, last_row);
    load_case("tag_error_close", CLOSE_PAIRS_DROPPED, close);
    if (middle < 0 || last < 0 || last_row < 0 || close < 0)
      return;
    gap_mode = GAPS_NONE;
    ready_mode = READY_ALWAYS;

    write_config(middle);
    commit_config(case_name[middle]);
    start_core();
    apb_check(ADDR_STATUS, 32'hE);
    stream_case(middle);
    check_tag_error("a beat dropped in mid-row");

    write_config(last);
    commit_config(case_name[last]);
    stream_case(last);
    check_tag_error("a beat dropped in the last pixel of a row");

    // Frame 0 of tag_error_last_row lacks one beat, so frame 1 starts one beat early
    row_beats = 16 * case_width[last_row];
    frame_one = case_beat_base[last_row] + frame_beats_of(last_row) - 1;
    frame_one_last_row = frame_one + (case_height[last_row] - 1) * row_beats;
    end_last_row = case_beat_base[last_row] + case_beats[last_row];
    end_close = case_beat_base[close] + case_beats[close];
    if (case_width[last_row] == case_width[close] || case_height[last_row] == case_height[close]
        || case_p1[last_row] == case_p1[close] || case_p2[last_row] == case_p2[close])
      report_error("tag_error_last_row and tag_error_close should differ in W, H, P1 and P2");

    // Both frames of tag_error_last_row break in row H-1, and tag_error_close follows in the same stream.
    // Its COMMIT is written in frame 1, so the core must take it where the second recovery ends the frame.
    write_config(last_row);
    commit_config(case_name[last_row]);
    beat_next = case_beat_base[last_row];
    results_seen = case_result_base[last_row];
    results_end = case_result_base[close] + case_results[close];
    note("stream tag_error_last_row, then tag_error_close");
    arm_watchdog(6 * (case_beats[last_row] + case_beats[close])
                 + 12 * (case_results[last_row] + case_results[close]) + 4000,
                 "tag_error_last_row and tag_error_close");
    fork
      produce(case_beat_base[last_row], -1, end_close);
      drain(results_end, "tag_error_last_row and tag_error_close");
      begin
        // Clear the report of frame 0 while frame 1 is open
        while (beat_next < frame_one + 64 && !finished)
          @(negedge pclk);
        wait_register(ADDR_STATUS, STATUS_TAG_ERROR, 1'b1, "TAG_ERROR after a break in row H-1 of frame 0");
        apb_write(ADDR_STATUS, 32'h1);
        apb_check(ADDR_STATUS, 32'hE);

        // Commit tag_error_close before row H-1 of frame 1
        write_config(close);
        note("COMMIT of tag_error_close in frame 1 of tag_error_last_row");
        apb_write(ADDR_CTRL, CTRL_COMMIT);
        apb_check(ADDR_CTRL, 32'h1);
        if (beat_next >= frame_one_last_row)
          report_error("the COMMIT sequence ran into row H-1 of frame 1");

        // Wait for the core to take it at the end of the recovery
        while (beat_next <= end_last_row && !finished)
          @(negedge pclk);
        wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING after the recovery in row H-1");
      end
    join
    disarm_watchdog();
    check_tag_error("breaks in row H-1 and pairs of close mismatches");

    // Check that no merged report sets TAG_ERROR again
    pclk_cycles(16);
    apb_check(ADDR_STATUS, 32'hE);
  endtask

  // Between them the cases set every bit of W and bits 0 to 5 of H, and sums holds crafted four-path
  // sums on both sides of 512.
  task automatic run_small();
    string names [6] = '{"small_w3_h1", "small_w3", "small_w128_h1", "size_w125_h2", "size_w3_h63", "sums"};
    int index;

    gap_mode = GAPS_NONE;
    ready_mode = READY_ALWAYS;
    foreach (names[i]) begin
      load_case(names[i], WHOLE_FRAMES, index);
      if (index < 0)
        return;
      write_config(index);
      if (i == 0) begin
        note($sformatf("commit %s and start in one write", names[i]));
        apb_write(ADDR_CTRL, CTRL_COMMIT | CTRL_START);
        wait_register(ADDR_STATUS, STATUS_CONFIGURED, 1'b1, "CONFIGURED after COMMIT and START");
        wait_register(ADDR_STATUS, STATUS_RUNNING, 1'b1, "RUNNING after COMMIT and START");
        wait_register(ADDR_CTRL, 0, 1'b0, "COMMIT_PENDING after COMMIT and START");
        wait_register(ADDR_CTRL, 1, 1'b0, "START_PENDING after COMMIT and START");
      end else begin
        commit_config(names[i]);
      end
      stream_case(index);
    end
    apb_check(ADDR_STATUS, 32'hE);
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
    run_deadline = 20000;
    watchdog_deadline = 0;
    watchdog_what = "";
    case_count = 0;
    beat_fill = 0;
    result_fill = 0;
    beat_next = 0;
    beat_presented = -1;
    gap_mode = GAPS_NONE;
    ready_mode = READY_ALWAYS;
    results_seen = 0;
    results_end = 0;
    first_beat_cycle = -1;
    first_result_cycle = -1;
    last_result_cycle = -1;
    results_checked = 0;
    last_beat_cycle = -1;
    first_beat_time = 0;
    last_beat_time = 0;
    ready_locked = 0;
    ready_low_left = 0;
    input_stalls = 0;
    output_stalls = 0;
    core_held = 1'b1;
    apb_held = 1'b1;
    core_reset_seen = 0;
    apb_reset_seen = 0;
    dsp_waiting = 1'b0;
    dsp_waiting_word = '0;
    apb_free_at = -1.0;
    apb_waits = 0;

    // Mark every vector entry as not loaded
    foreach (beat_mem[i])
      beat_mem[i] = '1;
    foreach (result_mem[i])
      result_mem[i] = '1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s, vectors from %s, seed %0d", test_name, case_root, seed));

    bring_up();
    case (test_name)
      "workload": run_workload();
      "sloped": run_plain("sloped", GAPS_NONE, READY_ALWAYS);
      "gaps": run_plain("gaps", GAPS_IN_PIXEL, READY_ALWAYS);
      "backpressure": run_plain("sloped", GAPS_RANDOM, READY_RANDOM);
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "config": run_config();
      "apb_errors": run_apb_errors();
      "tag_error": run_tag_error();
      "small": run_small();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    if (results_checked == 0)
      report_error("no result was checked");
    finish_run();
  end

endmodule
