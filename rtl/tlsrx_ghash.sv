// GHASH multiply-accumulate, acc <= (acc ^ X) * H in GF(2^128) with the GCM bit order.
// The operand is consumed 16 bits per cycle, highest-degree digit first, so a block
// takes 8 cycles: each cycle multiplies the partial product by x^16 and adds digit * H.
// The accumulator is added to the operand in the first digit cycle rather than at load,
// so the next block can start right behind the previous one. A one-block buffer takes
// the next block while the current one runs.

module tlsrx_ghash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [127:0] load_h,
  input  logic [127:0] load_acc,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk,
  output logic         idle,
  output logic [127:0] acc
);

  // Internally bit j holds the coefficient of x^j.
  logic [127:0] hash_key;
  logic [127:0] product;
  logic [127:0] operand;
  logic [127:0] pending;
  logic         pending_valid;
  logic         busy;
  logic [2:0]   digit_count;

  logic         first;
  logic         free;
  logic         start;
  logic [15:0]  digit;
  logic [127:0] carry;
  logic [127:0] key_multiple [16];
  logic [127:0] next_product;

  // GCM strings put the coefficient of x^j in bit 7 - j%8 of byte j/8.
  function automatic logic [127:0] reflect(input logic [127:0] value);
    logic [127:0] result;
    for (int j = 0; j < 128; j++) begin
      result[j] = value[8*(j/8) + 7 - j%8];
    end
    return result;
  endfunction

  // value * x^shift modulo x^128 + x^7 + x^2 + x + 1, for shift up to 16
  function automatic logic [127:0] shift_reduce(input logic [127:0] value, input int shift);
    logic [127:0] overflow;
    overflow = shift == 0 ? 128'h0 : value >> (128 - shift);
    return (value << shift) ^ overflow ^ (overflow << 1) ^ (overflow << 2) ^ (overflow << 7);
  endfunction

  // digit step
  // Gated with busy, so an idle operand shifts out to zero and stops toggling.
  assign first = busy & (digit_count == 3'd0);
  assign digit = operand[127:112] ^ (first ? product[127:112] : 16'h0);
  assign carry = first ? 128'h0 : shift_reduce(product, 16);

  for (genvar i = 0; i < 16; i++) begin : gen_key_multiple
    assign key_multiple[i] = shift_reduce(hash_key, i);
  end

  for (genvar j = 0; j < 128; j++) begin : gen_product_bit
    logic [15:0] terms;

    for (genvar i = 0; i < 16; i++) begin : gen_term
      assign terms[i] = digit[i] & key_multiple[i][j];
    end
    assign next_product[j] = ^{carry[j], terms};
  end

  // block sequencing
  assign free = ~busy | (digit_count == 3'd7);
  assign start = free & (pending_valid | blk_valid);
  assign blk_ready = ~pending_valid;
  assign idle = ~busy & ~pending_valid;
  assign acc = reflect(product);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      digit_count   <= 3'd0;
      pending_valid <= 1'b0;
    end else begin
      busy <= start | (busy & ~free);
      if (busy) begin
        digit_count <= digit_count + 3'd1;
      end
      if (free) begin
        pending_valid <= 1'b0;
      end else if (blk_valid) begin
        pending_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hash_key <= reflect(load_h);
    end
    if (load) begin
      product <= reflect(load_acc);
    end else if (busy) begin
      product <= next_product;
    end
    if (start) begin
      operand <= pending_valid ? pending : reflect(blk);
    end else begin
      operand <= {operand[111:0] ^ (first ? product[111:0] : 112'h0), 16'h0};
    end
    if (blk_valid & blk_ready & ~free) begin
      pending <= reflect(blk);
    end
  end

endmodule
