`timescale 1ns/1ps

// Self-checking slice testbench: plays the engine's side of the ingress and egress ports

module tlsrx_slice_tb;

  localparam int VECTOR_DEPTH = 16384;
  localparam int BEAT_CREDITS = 64;
  localparam int DESCRIPTOR_CREDITS = 16;
  localparam int EGRESS_LATENCY = 4;
  localparam int RESET_CYCLES = 16;
  localparam int STALL_LIMIT = 20000;
  localparam int STEADY_MIN_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 200;

  localparam int PHASE_RUN = 0;
  localparam int PHASE_LOW = 1;

  // A grant driven after edge t is captured at edge t+1 and its beat is sampled at edge t+6.
  localparam int GRANT_TO_SAMPLE = EGRESS_LATENCY + 2;

  // run settings
  string test_name;
  string vector_dir;
  string input_file;
  string expected_file;
  real period_ns;
  realtime half_period;
  int seed;
  int gap_percent;
  int grant_gap_percent;
  int reset_holdoff;
  longint cycle_limit;

  // dut ports
  logic         clk;
  logic         rst_n;
  logic         ing_valid;
  logic         ing_first;
  logic         ing_last;
  logic [255:0] ing_data;
  logic [31:0]  ing_keep;
  logic [67:0]  ing_desc;
  logic [134:0] ing_tail;
  logic         ing_beat_credit;
  logic         ing_desc_credit;
  logic         egr_ready;
  logic         egr_ready_last;
  logic         egr_grant;
  logic         egr_valid;
  logic         egr_last;
  logic [255:0] egr_data;
  logic [31:0]  egr_keep;
  logic [63:0]  egr_status;

  tlsrx_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .ing_valid       (ing_valid),
    .ing_first       (ing_first),
    .ing_last        (ing_last),
    .ing_data        (ing_data),
    .ing_keep        (ing_keep),
    .ing_desc        (ing_desc),
    .ing_tail        (ing_tail),
    .ing_beat_credit (ing_beat_credit),
    .ing_desc_credit (ing_desc_credit),
    .egr_ready       (egr_ready),
    .egr_ready_last  (egr_ready_last),
    .egr_grant       (egr_grant),
    .egr_valid       (egr_valid),
    .egr_last        (egr_last),
    .egr_data        (egr_data),
    .egr_keep        (egr_keep),
    .egr_status      (egr_status)
  );

  // vectors
  logic [511:0] input_words [0:VECTOR_DEPTH];
  logic [383:0] expected_words [0:VECTOR_DEPTH];
  int           expected_packet [0:VECTOR_DEPTH];
  int           input_count;
  int           expected_count;
  int           expected_packets;
  longint       expected_decrypted;
  longint       last_start_cycle;

  // sequencing
  logic   running;
  logic   failed;
  logic   judging;
  int     phase;
  int     reset_count;
  longint cycle;
  int     epoch;
  int     stall_count;
  int     drain_count;

  // ingress side
  int     input_next;
  int     reset_taken;
  int     beat_credits;
  int     descriptor_credits;
  longint last_beat_cycle;
  longint holdoff_end;
  int     input_packets;
  int     input_beats;
  logic   input_blocked;

  // egress side
  int     reported;
  int     granted;
  logic   report_last [$];
  logic [GRANT_TO_SAMPLE-1:0] grant_history;
  longint last_grant_cycle;
  int     expect_index;
  int     beat_in_packet;
  int     output_packets;
  int     output_beats;

  // throughput window
  logic   measure_bytes;
  longint mark_start;
  longint mark_end;
  longint measured_count;
  logic   window_open;
  logic   window_closed;
  longint window_start_cycle;
  longint window_end_cycle;
  longint window_start_count;
  longint window_end_count;

  // reporting

  // The time step still completes after $finish, so only the first failure is printed.
  task automatic fail(input string reason);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    running = 1'b0;
    $display("ERROR %s at cycle %0d: %s", test_name, cycle, reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string status_text(input logic [63:0] status);
    return $sformatf("kind %0d flow %0d state %0d decrypted %0d seq_mismatch %0d auth_fail %0d tags %0d request %0d resume %0d sequence %h",
                     status[2:0], status[11:3], status[14:12], status[15], status[16], status[17], status[21:18],
                     status[22], status[23], status[63:32]);
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [159:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // settings and vector files

  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/vectors";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("grant_gaps=%d", grant_gap_percent)) begin
      grant_gap_percent = gap_percent;
    end
    if (!$value$plusargs("reset_holdoff=%d", reset_holdoff)) begin
      reset_holdoff = 0;
    end
    half_period = period_ns / 2.0;
    void'($urandom(seed));
    input_file = {vector_dir, "/slice_", test_name, ".in.hex"};
    expected_file = {vector_dir, "/slice_", test_name, ".out.hex"};
  endtask

  task automatic load_vectors();
    int handle;
    logic [383:0] word;

    handle = $fopen(input_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", input_file});
      return;
    end
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", expected_file});
      return;
    end
    $fclose(handle);

    for (int i = 0; i <= VECTOR_DEPTH; i++) begin
      input_words[i] = '1;
      expected_words[i] = '1;
    end
    $readmemh(input_file, input_words);
    $readmemh(expected_file, expected_words);
    if (input_words[0] >= VECTOR_DEPTH || input_words[0] == 0) begin
      fail($sformatf("%s holds %0d beats, the bench takes 1 to %0d", input_file, input_words[0], VECTOR_DEPTH - 1));
      return;
    end
    if (expected_words[0] >= VECTOR_DEPTH || expected_words[0] == 0) begin
      fail($sformatf("%s holds %0d beats, the bench takes 1 to %0d", expected_file, expected_words[0], VECTOR_DEPTH - 1));
      return;
    end
    input_count = int'(input_words[0]);
    expected_count = int'(expected_words[0]);
    if (input_words[input_count] == '1 || expected_words[expected_count] == '1) begin
      fail("vector file shorter than its count line");
      return;
    end
    if (input_words[input_count + 1] != '1 || expected_words[expected_count + 1] != '1) begin
      fail("vector file longer than its count line");
      return;
    end

    // packet numbers and totals
    expected_packets = 0;
    expected_decrypted = 0;
    for (int i = 1; i <= expected_count; i++) begin
      word = expected_words[i];
      expected_packet[i] = expected_packets;
      if (word[288]) begin
        expected_packets++;
        expected_decrypted += longint'(word[368:353]);
      end
    end
    if (!expected_words[expected_count][288]) begin
      fail("last output beat of the vector file has no egr_last");
      return;
    end
    last_start_cycle = 0;
    for (int i = 1; i <= input_count; i++) begin
      if (longint'(input_words[i][511:494]) > last_start_cycle) begin
        last_start_cycle = longint'(input_words[i][511:494]);
      end
    end
    if (!$value$plusargs("max_cycles=%d", cycle_limit)) begin
      cycle_limit = 200000 + 100 * longint'(input_count) + last_start_cycle;
    end
  endtask

  // The workloads measure decrypted bytes between 20% and 90% of the total,
  // so that warm-up and drain stay outside the window.
  task automatic set_window_marks();
    measure_bytes = (test_name == "workload_aes128") || (test_name == "workload_aes256");
    mark_start = (expected_decrypted * 20 + 99) / 100;
    mark_end = (expected_decrypted * 90) / 100;
    if (mark_start < 1) begin
      mark_start = 1;
    end
    measured_count = 0;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_start_cycle = 0;
    window_end_cycle = 0;
    window_start_count = 0;
    window_end_count = 0;
  endtask

  // reset sequencing

  task automatic clear_engine_side();
    beat_credits = BEAT_CREDITS;
    descriptor_credits = DESCRIPTOR_CREDITS;
    reported = 0;
    granted = 0;
    report_last.delete();
    grant_history = '0;
    last_beat_cycle = -2;
    last_grant_cycle = -2;
  endtask

  task automatic start_reset();
    rst_n <= 1'b0;
    phase = PHASE_LOW;
    reset_count = 0;
    clear_engine_side();
    if (judging) begin
      begin_epoch();
    end
  endtask

  task automatic release_reset();
    rst_n <= 1'b1;
    phase = PHASE_RUN;
    if (!judging) begin
      judging = 1'b1;
      cycle = 0;
    end
    holdoff_end = cycle + reset_holdoff;
  endtask

  // Output of the old epoch is a prefix of its expected packets, so the rest of
  // that epoch is skipped, and a packet cut by the reset is dropped.
  task automatic begin_epoch();
    epoch++;
    while (expect_index <= expected_count && int'(expected_words[expect_index][374:369]) < epoch) begin
      expect_index++;
    end
    beat_in_packet = 0;
    input_packets = 0;
    output_packets = 0;
  endtask

  // credits and ready reports

  task automatic take_reports();
    if (phase == PHASE_LOW) begin
      return;
    end
    if (ing_beat_credit) begin
      beat_credits++;
      if (beat_credits > BEAT_CREDITS) begin
        fail($sformatf("ing_beat_credit returns more than %0d beat credits", BEAT_CREDITS));
      end
    end
    if (ing_desc_credit) begin
      descriptor_credits++;
      if (descriptor_credits > DESCRIPTOR_CREDITS) begin
        fail($sformatf("ing_desc_credit returns more than %0d descriptor credits", DESCRIPTOR_CREDITS));
      end
    end
    if (egr_ready) begin
      reported++;
      report_last.push_back(egr_ready_last);
    end
  endtask

  // scoreboard

  task automatic compare_beat();
    logic [383:0] word;
    logic [31:0]  keep;
    logic         reported_last;
    string        where;

    reported_last = report_last.pop_front();
    if (expect_index > expected_count || int'(expected_words[expect_index][374:369]) != epoch) begin
      fail($sformatf("extra egress beat (%0d packets of epoch %0d already complete), egr_keep %h egr_last %0d",
                     output_packets, epoch, egr_keep, egr_last));
      return;
    end
    word = expected_words[expect_index];
    keep = word[287:256];
    where = $sformatf("mismatch in packet %0d beat %0d", expected_packet[expect_index], beat_in_packet);

    if (egr_keep !== keep) begin
      fail($sformatf("%s, field egr_keep: expected %h, got %h", where, keep, egr_keep));
    end
    if (egr_last !== word[288]) begin
      fail($sformatf("%s, field egr_last: expected %0d, got %0d", where, word[288], egr_last));
    end
    if (reported_last !== egr_last) begin
      fail($sformatf("%s, egr_last %0d differs from egr_ready_last %0d of its report", where, egr_last, reported_last));
    end
    for (int i = 0; i < 32; i++) begin
      if (keep[i] && egr_data[8*i +: 8] !== word[8*i +: 8]) begin
        fail($sformatf("%s, field egr_data byte %0d: expected %h, got %h (expected beat %h, got %h)",
                       where, i, word[8*i +: 8], egr_data[8*i +: 8], word[255:0], egr_data));
      end
    end
    if (word[288] && egr_status !== word[352:289]) begin
      fail($sformatf("%s, field egr_status: expected %h (%s), got %h (%s)", where, word[352:289],
                     status_text(word[352:289]), egr_status, status_text(egr_status)));
    end

    output_beats++;
    expect_index++;
    beat_in_packet++;
    if (word[288]) begin
      beat_in_packet = 0;
      output_packets++;
      count_packet(longint'(word[368:353]));
    end
  endtask

  task automatic count_packet(input longint decrypted);
    if (!measure_bytes) begin
      return;
    end
    measured_count += decrypted;
    if (!window_open && measured_count >= mark_start) begin
      window_open = 1'b1;
      window_start_cycle = cycle;
      window_start_count = measured_count;
    end
    if (window_open && !window_closed && measured_count >= mark_end) begin
      window_closed = 1'b1;
      window_end_cycle = cycle;
      window_end_count = measured_count;
    end
  endtask

  // Every sampled edge must show a beat exactly when a grant was captured EGRESS_LATENCY + 1 edges earlier.
  task automatic take_egress();
    logic due;

    if (phase == PHASE_LOW) begin
      return;
    end
    due = grant_history[GRANT_TO_SAMPLE-1];
    if ($isunknown(egr_valid)) begin
      fail("egr_valid is unknown");
      return;
    end
    if (egr_valid && !due) begin
      fail($sformatf("egr_valid without a grant %0d cycles before (%0d granted, %0d beats received)",
                     EGRESS_LATENCY, granted, output_beats));
      return;
    end
    if (!egr_valid && due) begin
      fail($sformatf("no egress beat %0d cycles after its grant (grant %0d, packet %0d beat %0d)",
                     EGRESS_LATENCY, output_beats + 1, expected_packet[expect_index], beat_in_packet));
      return;
    end
    if (egr_valid) begin
      compare_beat();
      stall_count = 0;
    end
  endtask

  // ingress driver

  task automatic drive_idle();
    ing_valid <= 1'b0;
    ing_first <= $urandom_range(1);
    ing_last <= $urandom_range(1);
    ing_data <= random_data();
    ing_keep <= $urandom;
    ing_desc <= random_wide();
    ing_tail <= random_wide();
  endtask

  // Bytes outside ing_keep, the descriptor off the first beat and the tail off the last carry no meaning.
  task automatic drive_beat(input logic [511:0] word);
    logic [255:0] data;

    data = random_data();
    for (int i = 0; i < 32; i++) begin
      if (word[256 + i]) begin
        data[8*i +: 8] = word[8*i +: 8];
      end
    end
    ing_valid <= 1'b1;
    ing_first <= word[288];
    ing_last <= word[289];
    ing_data <= data;
    ing_keep <= word[287:256];
    ing_desc <= word[288] ? word[357:290] : random_wide();
    ing_tail <= word[289] ? word[492:358] : random_wide();
  endtask

  task automatic step_input();
    logic [511:0] word;

    input_blocked = 1'b0;
    if (phase == PHASE_LOW) begin
      if (reset_count < RESET_CYCLES) begin
        drive_idle();
        return;
      end
      release_reset();
    end

    if (input_next > input_count) begin
      drive_idle();
      return;
    end
    word = input_words[input_next];
    if (cycle < longint'(word[511:494])) begin
      drive_idle();
      return;
    end
    if (word[493] && reset_taken != input_next) begin
      reset_taken = input_next;
      start_reset();
      drive_idle();
      return;
    end
    if (cycle - last_beat_cycle < 2 || cycle < holdoff_end) begin
      drive_idle();
      return;
    end
    if (beat_credits == 0 || (word[288] && descriptor_credits == 0)) begin
      input_blocked = 1'b1;
      drive_idle();
      return;
    end
    if (gap_percent > 0 && reset_taken != input_next && $urandom_range(99) < gap_percent) begin
      drive_idle();
      return;
    end

    drive_beat(word);
    beat_credits--;
    if (word[288]) begin
      descriptor_credits--;
      input_packets++;
    end
    last_beat_cycle = cycle;
    input_next++;
    input_beats++;
  endtask

  // grants

  task automatic step_grant();
    logic grant;

    grant = 1'b0;
    if (phase != PHASE_LOW && granted < reported && cycle - last_grant_cycle >= 2) begin
      grant = (grant_gap_percent == 0) || ($urandom_range(99) >= grant_gap_percent);
    end
    if (grant) begin
      granted++;
      last_grant_cycle = cycle;
    end
    egr_grant <= grant;
    grant_history = {grant_history[GRANT_TO_SAMPLE-2:0], grant};
  endtask

  // watchdog and end of run

  task automatic step_watchdog();
    logic waiting;

    waiting = (input_packets > output_packets) || input_blocked || (input_next > input_count);
    if (phase == PHASE_RUN && waiting) begin
      stall_count++;
    end else begin
      stall_count = 0;
    end
    if (stall_count >= STALL_LIMIT) begin
      if (expect_index <= expected_count) begin
        fail($sformatf("time-out: no egress beat for %0d cycles, waiting for packet %0d beat %0d (%0d of %0d ingress beats sent, %0d beat and %0d descriptor credits, %0d reported, %0d granted)",
                       STALL_LIMIT, expected_packet[expect_index], beat_in_packet, input_next - 1, input_count,
                       beat_credits, descriptor_credits, reported, granted));
      end
      fail($sformatf("time-out: ingress beat %0d of %0d blocked for %0d cycles (%0d beat and %0d descriptor credits)",
                     input_next, input_count, STALL_LIMIT, beat_credits, descriptor_credits));
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("time-out: run exceeds its limit of %0d cycles", cycle_limit));
    end
  endtask

  task automatic finish_run();
    longint window;
    longint amount;
    real    rate;
    string  figure;

    if (failed) begin
      return;
    end
    if (reported != granted) begin
      fail($sformatf("%0d egress beats reported beyond the packets of the run", reported - granted));
      return;
    end
    if (beat_credits != BEAT_CREDITS || descriptor_credits != DESCRIPTOR_CREDITS) begin
      fail($sformatf("credits not returned at the end: %0d of %0d beat credits, %0d of %0d descriptor credits",
                     beat_credits, BEAT_CREDITS, descriptor_credits, DESCRIPTOR_CREDITS));
      return;
    end
    if (measure_bytes) begin
      window = window_end_cycle - window_start_cycle;
      amount = window_end_count - window_start_count;
      if (!window_closed || window <= 0) begin
        fail("no steady window: too little traffic in the vectors");
        return;
      end
      figure = (test_name == "workload_aes128") ? "slice_aes128_gbps" : "slice_aes256_gbps";
      rate = real'(amount) * 8.0 * 1.06 / real'(window);
      $display("steady window: cycles %0d to %0d, %0d decrypted bytes", window_start_cycle, window_end_cycle, amount);
      $display("FIGURE %s %0.3f", figure, rate);
      if (window < STEADY_MIN_CYCLES) begin
        fail($sformatf("steady window of %0d cycles is shorter than %0d", window, STEADY_MIN_CYCLES));
        return;
      end
    end
    $display("%s: %0d ingress beats and %0d egress beats in %0d cycles", test_name, input_beats, output_beats, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic step_finish();
    if (phase != PHASE_RUN || input_next <= input_count || expect_index <= expected_count) begin
      drain_count = 0;
      return;
    end
    drain_count++;
    if (drain_count >= DRAIN_CYCLES) begin
      finish_run();
    end
  endtask

  // main loop

  always @(posedge clk) begin
    if (running) begin
      if (judging) begin
        cycle++;
      end
      if (phase == PHASE_LOW) begin
        reset_count++;
      end

      take_reports();
      take_egress();
      step_input();
      step_grant();
      step_watchdog();
      step_finish();
    end
  end

  initial begin
    running = 1'b0;
    failed = 1'b0;
    judging = 1'b0;
    clk = 1'b0;
    rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_last = 1'b0;
    ing_data = '0;
    ing_keep = '0;
    ing_desc = '0;
    ing_tail = '0;
    egr_grant = 1'b0;
    phase = PHASE_LOW;
    reset_count = 0;
    cycle = 0;
    epoch = 0;
    stall_count = 0;
    drain_count = 0;
    input_next = 1;
    reset_taken = 0;
    input_packets = 0;
    input_beats = 0;
    input_blocked = 1'b0;
    expect_index = 1;
    beat_in_packet = 0;
    output_packets = 0;
    output_beats = 0;
    clear_engine_side();
    holdoff_end = 0;
    test_name = "";

    read_settings();
    load_vectors();
    if (!failed) begin
      set_window_marks();
      $display("%s: %0d ingress beats, %0d egress packets, seed %0d, gaps %0d%%, grant gaps %0d%%, reset hold-off %0d, period %0.3f ns",
               test_name, input_count, expected_packets, seed, gap_percent, grant_gap_percent, reset_holdoff, period_ns);
      running = 1'b1;
    end
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

endmodule
