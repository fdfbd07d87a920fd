// AES encryption engine for counter blocks.
// Two blocks (slots) circulate in a two-stage ring and swap stages every cycle. The
// S-box stage substitutes the state and one key word, and the linear stage applies
// ShiftRows, MixColumns and AddRoundKey and expands the next round key. Every block
// carries its own key and key size, and a block that finishes while an older one is
// still in flight waits in a hold register, so results leave in request order.

module tlsrx_aes_ctr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_key,
  input  logic         req_aes256,
  input  logic [127:0] req_block,
  output logic         out_valid,
  output logic [127:0] out_block
);

  // S-box stage registers
  logic         sbox_valid;
  logic         sbox_younger;
  logic         sbox_aes256;
  logic [3:0]   sbox_round;
  logic [127:0] sbox_state;
  logic [255:0] sbox_key;

  // linear stage registers
  logic         mix_valid;
  logic         mix_younger;
  logic         mix_aes256;
  logic         mix_last;
  logic [3:0]   mix_round;
  logic [127:0] mix_state;
  logic [255:0] mix_key;
  logic [31:0]  mix_word;

  // output and hold registers
  logic         held_valid;
  logic [127:0] held_block;

  logic [127:0] substituted;
  logic [31:0]  substituted_word;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic         rotate;
  logic [7:0]   round_constant;
  logic [31:0]  schedule_word;
  logic [31:0]  key_prefix [4];
  logic [127:0] expanded;
  logic [127:0] round_key;
  logic [127:0] result;
  logic [255:0] next_key;
  logic         finish;
  logic         accept;
  logic         emit;
  logic         hold;
  logic         release_held;

  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // S-box stage: 16 state bytes and the last key word
  for (genvar i = 0; i < 16; i++) begin : gen_state_sbox
    tlsrx_aes_sbox u_sbox (
      .in_byte  (sbox_state[8*i +: 8]),
      .out_byte (substituted[8*i +: 8])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : gen_key_sbox
    tlsrx_aes_sbox u_sbox (
      .in_byte  (sbox_key[224 + 8*i +: 8]),
      .out_byte (substituted_word[8*i +: 8])
    );
  end

  always_ff @(posedge clk) begin
    mix_state  <= substituted;
    mix_word   <= substituted_word;
    mix_key    <= sbox_key;
    mix_round  <= sbox_round;
    mix_aes256 <= sbox_aes256;
    mix_last   <= sbox_round == (sbox_aes256 ? 4'd14 : 4'd10);
  end

  // The other slot's older block may finish in this very cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_valid   <= 1'b0;
      mix_younger <= 1'b0;
    end else begin
      mix_valid   <= sbox_valid;
      mix_younger <= sbox_younger & ~finish;
    end
  end

  // ShiftRows, byte 4c+r in column c and row r
  for (genvar c = 0; c < 4; c++) begin : gen_shift_column
    for (genvar r = 0; r < 4; r++) begin : gen_shift_row
      assign shifted[8*(4*c + r) +: 8] = mix_state[8*(4*((c + r) % 4) + r) +: 8];
    end
  end

  // MixColumns
  for (genvar c = 0; c < 4; c++) begin : gen_mix_column
    for (genvar r = 0; r < 4; r++) begin : gen_mix_row
      logic [7:0] byte0;
      logic [7:0] byte1;
      logic [7:0] byte2;
      logic [7:0] byte3;

      assign byte0 = shifted[8*(4*c + r) +: 8];
      assign byte1 = shifted[8*(4*c + (r + 1) % 4) +: 8];
      assign byte2 = shifted[8*(4*c + (r + 2) % 4) +: 8];
      assign byte3 = shifted[8*(4*c + (r + 3) % 4) +: 8];
      assign mixed[8*(4*c + r) +: 8] = times_two(byte0 ^ byte1) ^ byte1 ^ byte2 ^ byte3;
    end
  end

  // Round key schedule. AES-128 keeps the current round key in both halves of the
  // key register and AES-256 keeps the last two, so the word that goes through the
  // S-boxes is always the top word. AES-256 rotates and adds a round constant only
  // for every second key.
  assign rotate = ~mix_aes256 | mix_round[0];

  always_comb begin
    case ({mix_aes256, mix_round})
      5'h01:   round_constant = 8'h01;
      5'h02:   round_constant = 8'h02;
      5'h03:   round_constant = 8'h04;
      5'h04:   round_constant = 8'h08;
      5'h05:   round_constant = 8'h10;
      5'h06:   round_constant = 8'h20;
      5'h07:   round_constant = 8'h40;
      5'h08:   round_constant = 8'h80;
      5'h09:   round_constant = 8'h1b;
      5'h0a:   round_constant = 8'h36;
      5'h11:   round_constant = 8'h01;
      5'h13:   round_constant = 8'h02;
      5'h15:   round_constant = 8'h04;
      5'h17:   round_constant = 8'h08;
      5'h19:   round_constant = 8'h10;
      5'h1b:   round_constant = 8'h20;
      5'h1d:   round_constant = 8'h40;
      default: round_constant = 8'h00;
    endcase
  end

  assign schedule_word = (rotate ? {mix_word[7:0], mix_word[31:8]} : mix_word) ^ {24'h0, round_constant};

  assign key_prefix[0] = mix_key[31:0];
  assign key_prefix[1] = mix_key[31:0] ^ mix_key[63:32];
  assign key_prefix[2] = mix_key[31:0] ^ mix_key[63:32] ^ mix_key[95:64];
  assign key_prefix[3] = mix_key[31:0] ^ mix_key[63:32] ^ mix_key[95:64] ^ mix_key[127:96];

  for (genvar j = 0; j < 4; j++) begin : gen_expand
    assign expanded[32*j +: 32] = key_prefix[j] ^ schedule_word;
  end

  assign round_key = mix_aes256 ? mix_key[255:128] : expanded;
  assign next_key = {expanded, round_key};
  assign result = (mix_last ? shifted : mixed) ^ round_key;

  // Slot hand-over. A free or finishing slot loads the request data whether or not
  // a request is there, so req_valid only drives the valid bit.
  assign finish = mix_valid & mix_last;
  assign req_ready = ~mix_valid | mix_last;
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (req_ready) begin
      sbox_state  <= req_block ^ req_key[127:0];
      sbox_key    <= req_aes256 ? req_key : {req_key[127:0], req_key[127:0]};
      sbox_round  <= 4'd1;
      sbox_aes256 <= req_aes256;
    end else begin
      sbox_state  <= result;
      sbox_key    <= next_key;
      sbox_round  <= mix_round + 4'd1;
      sbox_aes256 <= mix_aes256;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sbox_valid   <= 1'b0;
      sbox_younger <= 1'b0;
    end else begin
      sbox_valid   <= accept | ~req_ready;
      sbox_younger <= req_ready ? sbox_valid : mix_younger;
    end
  end

  // Result order. Only a younger block can finish early (AES-128 behind AES-256),
  // and it leaves in the cycle after the older one.
  assign emit = finish & ~mix_younger;
  assign hold = finish & mix_younger;
  assign release_held = held_valid & out_valid;

  always_ff @(posedge clk) begin
    if (emit) begin
      out_block <= result;
    end else if (release_held) begin
      out_block <= held_block;
    end
    if (hold) begin
      held_block <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      out_valid  <= emit | release_held;
      held_valid <= hold | (held_valid & ~release_held);
    end
  end

endmodule
