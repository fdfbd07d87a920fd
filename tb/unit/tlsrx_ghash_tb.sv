`timescale 1ns/1ps

// Self-checking unit testbench for the GHASH unit: GCM test cases, resumed accumulator and rate

module tlsrx_ghash_tb;

  localparam int TIMEOUT_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 5000;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         load = 1'b0;
  logic [127:0] load_h = '0;
  logic [127:0] load_acc = '0;
  logic         blk_valid = 1'b0;
  logic         blk_ready;
  logic [127:0] blk = '0;
  logic         idle;
  logic [127:0] acc;

  int cycle;
  int errors = 0;
  int accept_cycle [$];

  tlsrx_ghash dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (load),
    .load_h    (load_h),
    .load_acc  (load_acc),
    .blk_valid (blk_valid),
    .blk_ready (blk_ready),
    .blk       (blk),
    .idle      (idle),
    .acc       (acc)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // a bench that cannot finish fails
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("time-out after %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (blk_valid && blk_ready) begin
      accept_cycle.push_back(cycle);
    end
  end

  // byte 0 of a GCM string is its leftmost byte, and goes to bits [7:0]
  function automatic logic [127:0] string_bytes(input logic [127:0] gcm);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) begin
      value[8*i +: 8] = gcm[127 - 8*i -: 8];
    end
    return value;
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endtask

  task automatic wait_idle();
    int start;
    start = cycle;
    @(negedge clk);
    while (!idle && cycle - start < TIMEOUT_CYCLES) begin
      @(negedge clk);
    end
    check(idle, "unit not idle after the time-out");
  endtask

  task automatic load_state(input logic [127:0] hash_key, input logic [127:0] start);
    wait_idle();
    load = 1'b1;
    load_h = string_bytes(hash_key);
    load_acc = string_bytes(start);
    @(negedge clk);
    load = 1'b0;
  endtask

  task automatic send(input logic [127:0] block);
    blk_valid = 1'b1;
    blk = string_bytes(block);
    @(posedge clk);
    while (!blk_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    blk_valid = 1'b0;
  endtask

  task automatic expect_acc(input logic [127:0] value, input string name);
    wait_idle();
    check(acc == string_bytes(value), $sformatf("%s: acc %h, expected %h", name, acc, string_bytes(value)));
  endtask

  // McGrew and Viega GCM test cases 2 to 4
  localparam logic [127:0] H_ZERO_KEY = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
  localparam logic [127:0] H_TEST_KEY = 128'hb83b533708bf535d0aa6e52980d53b78;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // test case 2: one ciphertext block
    load_state(H_ZERO_KEY, '0);
    send(128'h0388dace60b6a392f328c2b971b2fe78);
    send(128'h00000000000000000000000000000080);
    expect_acc(128'hf38cbb1ad69223dcc3457ae5b6b0f885, "test case 2");

    // test case 3: four blocks back to back, one every 8 cycles once the buffer is full
    load_state(H_TEST_KEY, '0);
    accept_cycle.delete();
    send(128'h42831ec2217774244b7221b784d0d49c);
    send(128'he3aa212f2c02a4e035c17e2329aca12e);
    send(128'h21d514b25466931c7d8f6a5aac84aa05);
    send(128'h1ba30b396a0aac973d58e091473f5985);
    send(128'h00000000000000000000000000000200);
    expect_acc(128'h7f1b32b81b820d02614f8895ac1d4eac, "test case 3");
    check(accept_cycle.size() == 5, "test case 3: five blocks accepted");
    for (int i = 2; i + 1 < accept_cycle.size(); i++) begin
      check(accept_cycle[i + 1] - accept_cycle[i] == 8,
            $sformatf("test case 3: blocks %0d and %0d accepted %0d cycles apart", i, i + 1,
                      accept_cycle[i + 1] - accept_cycle[i]));
    end

    // test case 4, resumed from a loaded accumulator after three blocks
    load_state(H_TEST_KEY, '0);
    send(128'hfeedfacedeadbeeffeedfacedeadbeef);
    send(128'habaddad2000000000000000000000000);
    send(128'h42831ec2217774244b7221b784d0d49c);
    expect_acc(128'h54f5e1b2b5a8f9525c23924751a3ca51, "test case 4, first three blocks");
    load_state(H_TEST_KEY, 128'h54f5e1b2b5a8f9525c23924751a3ca51);
    send(128'he3aa212f2c02a4e035c17e2329aca12e);
    send(128'h21d514b25466931c7d8f6a5aac84aa05);
    send(128'h1ba30b396a0aac973d58e09100000000);
    send(128'h00000000000000a000000000000001e0);
    expect_acc(128'h698e57f70e6ecc7fd9463b7260a9ae5f, "test case 4");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
