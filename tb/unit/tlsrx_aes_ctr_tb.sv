`timescale 1ns/1ps

// Self-checking unit testbench for the AES counter engine: known answers, result order and rate

module tlsrx_aes_ctr_tb;

  localparam int REQUESTS = 64;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int WATCHDOG_CYCLES = 10000;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [255:0] req_key = '0;
  logic         req_aes256 = 1'b0;
  logic [127:0] req_block = '0;
  logic         out_valid;
  logic [127:0] out_block;

  // request list and expected results, FIPS byte order
  logic [255:0] request_key [REQUESTS];
  logic         request_aes256 [REQUESTS];
  logic [127:0] request_block [REQUESTS];
  logic [127:0] expected [REQUESTS];
  int           request_count = 0;

  logic [127:0] result [REQUESTS];
  int           result_cycle [REQUESTS];
  int           result_count;
  int           cycle;
  int           errors = 0;

  tlsrx_aes_ctr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_key    (req_key),
    .req_aes256 (req_aes256),
    .req_block  (req_block),
    .out_valid  (out_valid),
    .out_block  (out_block)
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

  // byte 0 of a FIPS string is its leftmost byte, and goes to bits [7:0]
  function automatic logic [127:0] block_bytes(input logic [127:0] fips);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) begin
      value[8*i +: 8] = fips[127 - 8*i -: 8];
    end
    return value;
  endfunction

  function automatic logic [255:0] key_bytes(input logic [255:0] fips, input logic aes256);
    logic [255:0] value;
    value = '0;
    for (int i = 0; i < (aes256 ? 32 : 16); i++) begin
      value[8*i +: 8] = aes256 ? fips[255 - 8*i -: 8] : fips[127 - 8*i -: 8];
    end
    return value;
  endfunction

  task automatic add_request(input logic [255:0] key, input logic aes256, input logic [127:0] plain,
                             input logic [127:0] cipher);
    request_key[request_count] = key_bytes(key, aes256);
    request_aes256[request_count] = aes256;
    request_block[request_count] = block_bytes(plain);
    expected[request_count] = block_bytes(cipher);
    request_count++;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (result_count < REQUESTS) begin
        result[result_count] <= out_block;
        result_cycle[result_count] <= cycle;
      end
      result_count <= result_count + 1;
    end
  end

  // FIPS-197 appendix C and SP 800-38A ECB examples
  localparam logic [255:0] KEY128_FIPS = 256'h000102030405060708090a0b0c0d0e0f;
  localparam logic [255:0] KEY256_FIPS = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] PLAIN_FIPS = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] CIPHER128_FIPS = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
  localparam logic [127:0] CIPHER256_FIPS = 128'h8ea2b7ca516745bfeafc49904b496089;
  localparam logic [255:0] KEY128_ECB = 256'h2b7e151628aed2a6abf7158809cf4f3c;
  localparam logic [255:0] KEY256_ECB = 256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4;
  localparam logic [127:0] PLAIN_ECB = 128'h6bc1bee22e409f96e93d7e117393172a;
  localparam logic [127:0] CIPHER128_ECB = 128'h3ad77bb40d7a3660a89ecaf32466ef97;
  localparam logic [127:0] CIPHER256_ECB = 128'hf3eed1bdb5d2a03c064b5a7e3db181f8;

  initial begin
    // requests 0 to 3: AES-256 with AES-128 right behind it, whose result must wait
    add_request(KEY256_FIPS, 1'b1, PLAIN_FIPS, CIPHER256_FIPS);
    add_request(KEY128_FIPS, 1'b0, PLAIN_FIPS, CIPHER128_FIPS);
    add_request(KEY256_ECB, 1'b1, PLAIN_ECB, CIPHER256_ECB);
    add_request(KEY128_ECB, 1'b0, PLAIN_ECB, CIPHER128_ECB);
    // requests 4 to 33: AES-128 stream with two keys
    for (int i = 0; i < 30; i++) begin
      if (i % 3 == 0) begin
        add_request(KEY128_ECB, 1'b0, PLAIN_ECB, CIPHER128_ECB);
      end else begin
        add_request(KEY128_FIPS, 1'b0, PLAIN_FIPS, CIPHER128_FIPS);
      end
    end
    // requests 34 to 63: AES-256 stream with two keys
    for (int i = 0; i < 30; i++) begin
      if (i % 2 == 0) begin
        add_request(KEY256_ECB, 1'b1, PLAIN_ECB, CIPHER256_ECB);
      end else begin
        add_request(KEY256_FIPS, 1'b1, PLAIN_FIPS, CIPHER256_FIPS);
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < REQUESTS; i++) begin
      req_valid = 1'b1;
      req_key = request_key[i];
      req_aes256 = request_aes256[i];
      req_block = request_block[i];
      @(posedge clk);
      while (!req_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      req_valid = 1'b0;
    end

    while (result_count < REQUESTS && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);

    check(result_count == REQUESTS, $sformatf("%0d results for %0d requests", result_count, REQUESTS));
    for (int i = 0; i < REQUESTS && i < result_count; i++) begin
      check(result[i] == expected[i], $sformatf("result %0d is %h, expected %h", i, result[i], expected[i]));
    end
    // inside a stream each slot finishes every 20 (AES-128) or 28 (AES-256) cycles
    for (int i = 8; i < 32; i++) begin
      check(result_cycle[i + 2] - result_cycle[i] == 20,
            $sformatf("AES-128 results %0d and %0d are %0d cycles apart", i, i + 2, result_cycle[i + 2] - result_cycle[i]));
    end
    for (int i = 38; i < 62; i++) begin
      check(result_cycle[i + 2] - result_cycle[i] == 28,
            $sformatf("AES-256 results %0d and %0d are %0d cycles apart", i, i + 2, result_cycle[i + 2] - result_cycle[i]));
    end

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
