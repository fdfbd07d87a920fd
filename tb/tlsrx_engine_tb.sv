`timescale 1ns/1ps

// Self-checking engine testbench, driven by the reference model's vector files

module tlsrx_engine_tb;

  localparam int VECTOR_DEPTH = 32768;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_GRACE = 8;
  localparam int STALL_LIMIT = 20000;
  localparam int STEADY_MIN_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 200;

  // Must equal the engine's default NUM_SLICES, because the bench sees only the ports
  localparam int SLICES = 6;

  localparam int PHASE_RUN = 0;
  localparam int PHASE_LOW = 1;
  localparam int PHASE_HOLD = 2;

  // run settings
  string test_name;
  string vector_dir;
  string input_file;
  string expected_file;
  real period_ns;
  realtime half_period;
  int seed;
  int ready_percent;
  int gap_percent;
  longint cycle_limit;

  // dut ports
  logic         clk;
  logic         rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [66:0]  s_axis_tuser;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [63:0]  m_axis_tuser;

  tlsrx_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // vectors
  logic [383:0] input_words [0:VECTOR_DEPTH];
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
  int     hold_count;
  longint cycle;
  int     epoch;
  int     stall_count;
  int     drain_count;
  logic   ready_next;

  // input side
  int   input_next;
  logic input_first;
  int   reset_taken;
  int   input_packets;
  int   input_beats;

  // output side
  int   expect_index;
  int   beat_in_packet;
  int   output_packets;
  int   output_beats;
  logic held_pending;
  logic [255:0] held_tdata;
  logic [31:0]  held_tkeep;
  logic         held_tlast;
  logic [63:0]  held_tuser;
  logic mid_sampled;
  logic mid_tvalid;

  // throughput window
  logic   measure_bytes;
  logic   measure_packets;
  longint mark_start;
  longint mark_end;
  longint count_total;
  longint measured_count;
  int     window_packets;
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

  function automatic logic [66:0] random_user();
    logic [95:0] value;
    value = {$urandom, $urandom, $urandom};
    return value[66:0];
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
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    half_period = period_ns / 2.0;
    void'($urandom(seed));
    input_file = {vector_dir, "/", test_name, ".in.hex"};
    expected_file = {vector_dir, "/", test_name, ".out.hex"};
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
    end
    if (expected_words[0] >= VECTOR_DEPTH || expected_words[0] == 0) begin
      fail($sformatf("%s holds %0d beats, the bench takes 1 to %0d", expected_file, expected_words[0], VECTOR_DEPTH - 1));
    end
    if (failed) begin
      return;
    end
    input_count = int'(input_words[0]);
    expected_count = int'(expected_words[0]);
    if (input_words[input_count] == '1 || expected_words[expected_count] == '1) begin
      fail("vector file shorter than its count line");
    end
    if (input_words[input_count + 1] != '1 || expected_words[expected_count + 1] != '1) begin
      fail("vector file longer than its count line");
    end
    if (failed) begin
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
      fail("last output beat of the vector file has no tlast");
    end
    last_start_cycle = 0;
    for (int i = 1; i <= input_count; i++) begin
      if (longint'(input_words[i][383:360]) > last_start_cycle) begin
        last_start_cycle = longint'(input_words[i][383:360]);
      end
    end
    if (!$value$plusargs("max_cycles=%d", cycle_limit)) begin
      cycle_limit = 200000 + 40 * longint'(input_count) + last_start_cycle;
    end
  endtask

  // The workloads measure decrypted bytes and the small-packet run measures packets,
  // from 20% to about 90% of the totals, so that warm-up and drain stay outside.
  task automatic set_window_marks();
    measure_bytes = (test_name == "workload_aes128") || (test_name == "workload_aes256");
    measure_packets = (test_name == "small_packets");
    count_total = measure_bytes ? expected_decrypted : longint'(expected_packets);
    mark_start = (count_total * 20 + 99) / 100;
    mark_end = (count_total * 90) / 100;
    if (mark_start < 1) begin
      mark_start = 1;
    end
    measured_count = 0;
    window_packets = 0;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_start_cycle = 0;
    window_end_cycle = 0;
    window_start_count = 0;
    window_end_count = 0;
  endtask

  // reset sequencing

  task automatic start_reset();
    rst_n <= 1'b0;
    phase = PHASE_LOW;
    reset_count = 0;
    held_pending = 1'b0;
    input_first = 1'b1;
    if (judging) begin
      begin_epoch();
    end
  endtask

  task automatic release_reset();
    rst_n <= 1'b1;
    phase = PHASE_HOLD;
    hold_count = 0;
    if (!judging) begin
      judging = 1'b1;
      cycle = 0;
    end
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

  // checks on every edge

  task automatic check_reset_rules();
    if (phase == PHASE_LOW && reset_count > RESET_GRACE) begin
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready not low %0d cycles into reset", reset_count));
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid not low %0d cycles into reset", reset_count));
      end
    end
    if (phase == PHASE_HOLD && hold_count >= 1) begin
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready high %0d cycles after rst_n rose", hold_count));
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid high %0d cycles after rst_n rose", hold_count));
      end
    end
  endtask

  task automatic check_stream_rules();
    if (!judging || phase == PHASE_LOW) begin
      held_pending = 1'b0;
      mid_sampled = 1'b0;
      return;
    end
    if ($isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid is unknown");
    end
    if ($isunknown(s_axis_tready)) begin
      fail("s_axis_tready is unknown");
    end

    // m_axis_tready changes only at the falling edge, so a change of tvalid in the
    // second half of the cycle can only come from tready
    if (mid_sampled && m_axis_tvalid !== mid_tvalid) begin
      fail("m_axis_tvalid follows m_axis_tready within the cycle");
    end

    if (held_pending) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid withdrawn while m_axis_tready was low");
      end
      if (m_axis_tdata !== held_tdata || m_axis_tkeep !== held_tkeep || m_axis_tlast !== held_tlast || m_axis_tuser !== held_tuser) begin
        fail("m_axis beat changed while m_axis_tready was low");
      end
    end
    held_pending = m_axis_tvalid && !m_axis_tready;
    held_tdata = m_axis_tdata;
    held_tkeep = m_axis_tkeep;
    held_tlast = m_axis_tlast;
    held_tuser = m_axis_tuser;

    if (measure_packets && phase == PHASE_RUN && s_axis_tvalid && !s_axis_tready) begin
      fail($sformatf("s_axis_tready low on input beat %0d offered at line rate (start_cycle %0d)",
                     input_next, input_words[input_next][383:360]));
    end
  endtask

  // scoreboard

  task automatic compare_beat();
    logic [383:0] word;
    logic [31:0]  keep;
    string        where;

    if (expect_index > expected_count || int'(expected_words[expect_index][374:369]) != epoch) begin
      fail($sformatf("extra output beat (%0d packets of epoch %0d already complete), tkeep %h tlast %0d",
                     output_packets, epoch, m_axis_tkeep, m_axis_tlast));
    end
    word = expected_words[expect_index];
    keep = word[287:256];
    where = $sformatf("mismatch in packet %0d beat %0d", expected_packet[expect_index], beat_in_packet);

    if (m_axis_tkeep !== keep) begin
      fail($sformatf("%s, field tkeep: expected %h, got %h", where, keep, m_axis_tkeep));
    end
    if (m_axis_tlast !== word[288]) begin
      fail($sformatf("%s, field tlast: expected %0d, got %0d", where, word[288], m_axis_tlast));
    end
    for (int i = 0; i < 32; i++) begin
      if (keep[i] && m_axis_tdata[8*i +: 8] !== word[8*i +: 8]) begin
        fail($sformatf("%s, field tdata byte %0d: expected %h, got %h (expected beat %h, got %h)",
                       where, i, word[8*i +: 8], m_axis_tdata[8*i +: 8], word[255:0], m_axis_tdata));
      end
    end
    if (word[288] && m_axis_tuser !== word[352:289]) begin
      fail($sformatf("%s, field tuser: expected %h (%s), got %h (%s)", where, word[352:289],
                     status_text(word[352:289]), m_axis_tuser, status_text(m_axis_tuser)));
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

  // Packets leave the slices in bursts, because the output keeps arrival order.
  // The workloads send one segment to each slice in turn, so the window spans
  // whole rounds of SLICES packets and every slice counts equally in it.
  task automatic count_packet(input longint decrypted);
    if (!measure_bytes && !measure_packets) begin
      return;
    end
    measured_count += measure_bytes ? decrypted : 1;
    if (window_open && !window_closed) begin
      window_packets++;
    end
    if (!window_open && measured_count >= mark_start) begin
      window_open = 1'b1;
      window_packets = 0;
      window_start_cycle = cycle;
      window_start_count = measured_count;
    end
    if (window_open && !window_closed && measured_count >= mark_end && window_packets % SLICES == 0) begin
      window_closed = 1'b1;
      window_end_cycle = cycle;
      window_end_count = measured_count;
    end
  endtask

  task automatic take_output();
    if (judging && phase != PHASE_LOW && m_axis_tvalid && m_axis_tready) begin
      compare_beat();
      stall_count = 0;
    end
  endtask

  // input driver

  task automatic drive_idle();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= random_data();
    s_axis_tkeep <= $urandom;
    s_axis_tlast <= $urandom_range(1);
    s_axis_tuser <= random_user();
  endtask

  // Bytes outside tkeep and the sideband of later beats carry no meaning, so they are randomized.
  task automatic drive_beat(input logic [383:0] word);
    logic [255:0] data;

    data = random_data();
    for (int i = 0; i < 32; i++) begin
      if (word[256 + i]) begin
        data[8*i +: 8] = word[8*i +: 8];
      end
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= data;
    s_axis_tkeep <= word[287:256];
    s_axis_tlast <= word[288];
    s_axis_tuser <= input_first ? word[355:289] : random_user();
  endtask

  task automatic step_input();
    logic [383:0] word;

    if (s_axis_tvalid && s_axis_tready && phase != PHASE_LOW) begin
      if (input_first) begin
        input_packets++;
      end
      input_first = s_axis_tlast;
      input_next++;
      input_beats++;
    end

    if (phase == PHASE_LOW) begin
      if (reset_count < RESET_CYCLES) begin
        drive_idle();
        return;
      end
      release_reset();
    end

    if (s_axis_tvalid && !s_axis_tready) begin
      return;
    end
    if (input_next > input_count) begin
      drive_idle();
      return;
    end
    word = input_words[input_next];
    if (cycle < longint'(word[383:360])) begin
      drive_idle();
      return;
    end
    if (word[356] && reset_taken != input_next) begin
      reset_taken = input_next;
      start_reset();
      drive_idle();
      return;
    end
    if (gap_percent > 0 && reset_taken != input_next && $urandom_range(99) < gap_percent) begin
      drive_idle();
      return;
    end
    drive_beat(word);
  endtask

  // output ready, applied at the falling edge

  task automatic step_ready();
    if (phase == PHASE_LOW) begin
      ready_next = 1'b0;
    end else if (ready_percent >= 100) begin
      ready_next = 1'b1;
    end else begin
      ready_next = $urandom_range(99) < ready_percent;
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      mid_tvalid = m_axis_tvalid;
      mid_sampled = judging && phase != PHASE_LOW;
      m_axis_tready <= ready_next;
    end
  end

  // watchdog and end of run

  task automatic step_watchdog();
    logic waiting;

    waiting = (input_packets > output_packets) || s_axis_tvalid || (input_next > input_count);
    if (phase == PHASE_RUN && waiting) begin
      stall_count++;
    end else begin
      stall_count = 0;
    end
    if (stall_count >= STALL_LIMIT) begin
      if (expect_index <= expected_count) begin
        fail($sformatf("time-out: no output for %0d cycles, waiting for packet %0d beat %0d (%0d of %0d input beats sent, s_axis_tvalid %0d s_axis_tready %0d)",
                       STALL_LIMIT, expected_packet[expect_index], beat_in_packet, input_next - 1, input_count,
                       s_axis_tvalid, s_axis_tready));
      end
      fail($sformatf("time-out: input beat %0d of %0d not taken for %0d cycles", input_next, input_count, STALL_LIMIT));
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
    if (measure_bytes || measure_packets) begin
      window = window_end_cycle - window_start_cycle;
      amount = window_end_count - window_start_count;
      if (!window_closed || window <= 0) begin
        fail("no steady window: too little traffic in the vectors");
        return;
      end
      if (measure_bytes) begin
        figure = (test_name == "workload_aes128") ? "aes128_gbps" : "aes256_gbps";
        rate = real'(amount) * 8.0 * 1.06 / real'(window);
        $display("steady window: cycles %0d to %0d, %0d packets, %0d decrypted bytes", window_start_cycle, window_end_cycle,
                 window_packets, amount);
        $display("FIGURE %s %0.3f", figure, rate);
        $display("FIGURE slices %0d", SLICES);
        if (window < STEADY_MIN_CYCLES) begin
          fail($sformatf("steady window of %0d cycles is shorter than %0d", window, STEADY_MIN_CYCLES));
          return;
        end
      end else begin
        rate = real'(amount) * 1060.0 / real'(window);
        $display("steady window: cycles %0d to %0d, %0d packets", window_start_cycle, window_end_cycle, amount);
        $display("FIGURE small_packet_mpps %0.2f", rate);
      end
    end
    $display("%s: %0d input beats and %0d output beats in %0d cycles", test_name, input_beats, output_beats, cycle);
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
      end else if (phase == PHASE_HOLD) begin
        hold_count++;
      end

      check_reset_rules();
      check_stream_rules();
      if (phase == PHASE_HOLD && hold_count >= RESET_CYCLES) begin
        phase = PHASE_RUN;
      end
      take_output();
      step_input();
      step_ready();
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
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b0;
    ready_next = 1'b0;
    phase = PHASE_LOW;
    reset_count = 0;
    hold_count = 0;
    cycle = 0;
    epoch = 0;
    stall_count = 0;
    drain_count = 0;
    input_next = 1;
    input_first = 1'b1;
    reset_taken = 0;
    input_packets = 0;
    input_beats = 0;
    expect_index = 1;
    beat_in_packet = 0;
    output_packets = 0;
    output_beats = 0;
    held_pending = 1'b0;
    held_tdata = '0;
    held_tkeep = '0;
    held_tlast = 1'b0;
    held_tuser = '0;
    mid_sampled = 1'b0;
    mid_tvalid = 1'b0;
    test_name = "";

    read_settings();
    load_vectors();
    if (!failed) begin
      set_window_marks();
      $display("%s: %0d input beats, %0d output packets, seed %0d, ready %0d%%, gaps %0d%%, period %0.3f ns",
               test_name, input_count, expected_packets, seed, ready_percent, gap_percent, period_ns);
      running = 1'b1;
    end
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

endmodule
