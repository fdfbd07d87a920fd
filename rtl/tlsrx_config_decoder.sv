// Configuration decoder: checks configuration packets and queues their descriptor kind
//
// It watches the beats as they leave the pin registers, ahead of the skid buffer, so
// its verdict never waits on the steer. An install is long enough only once a third
// beat with byte 15 kept arrives, so its verdict can come two beats after its first
// beat. Verdicts are queued in packet order and the steer takes one with the first
// beat of every configuration packet.

module tlsrx_config_decoder #(
  parameter int NUM_SLICES = 8,
  parameter int DEPTH      = 5
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic         beat_config,
  input  logic         beat_keep_15,
  input  logic [7:0]   beat_opcode,
  input  logic [9:0]   beat_index_high,

  output logic         verdict_valid,
  output logic [2:0]   verdict_kind,
  input  logic         verdict_pop
);

  localparam logic [2:0] KIND_INSTALL  = 3'd2;
  localparam logic [2:0] KIND_EVICT    = 3'd3;
  localparam logic [2:0] KIND_ANSWER   = 3'd4;
  localparam logic [2:0] KIND_REJECTED = 3'd5;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // packet position
  logic       expect_first;
  logic [1:0] beat_index;
  logic       install_pending;

  // first beat checks
  // beat_index_high holds bits [15:6] of the command's flow index.
  logic       index_bad;
  logic [2:0] opcode_kind;

  assign index_bad = (beat_index_high[9:3] != 7'd0) || ({1'b0, beat_index_high[2:0]} >= 4'(NUM_SLICES));

  always_comb begin
    case (beat_opcode)
      8'd1:    opcode_kind = KIND_INSTALL;
      8'd2:    opcode_kind = KIND_EVICT;
      8'd3:    opcode_kind = KIND_ANSWER;
      default: opcode_kind = KIND_REJECTED;
    endcase
  end

  // verdict
  logic       push;
  logic [2:0] push_kind;

  always_comb begin
    push = 1'b0;
    push_kind = KIND_REJECTED;
    if (beat_valid && expect_first && beat_config) begin
      if (index_bad || (opcode_kind == KIND_REJECTED)) begin
        push = 1'b1;
      end else if (opcode_kind == KIND_INSTALL) begin
        push = beat_last;
      end else begin
        push = 1'b1;
        push_kind = (beat_last && !beat_keep_15) ? KIND_REJECTED : opcode_kind;
      end
    end else if (beat_valid && install_pending) begin
      if (beat_index == 2'd1) begin
        push = beat_last;
      end else begin
        push = 1'b1;
        push_kind = (beat_last && !beat_keep_15) ? KIND_REJECTED : KIND_INSTALL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first    <= 1'b1;
      beat_index      <= 2'd0;
      install_pending <= 1'b0;
    end else if (beat_valid) begin
      expect_first <= beat_last;
      if (beat_last || expect_first) begin
        beat_index <= expect_first ? 2'd1 : 2'd0;
      end else if (beat_index != 2'd3) begin
        beat_index <= beat_index + 1'b1;
      end
      if (expect_first) begin
        install_pending <= beat_config && !beat_last && !index_bad && (opcode_kind == KIND_INSTALL);
      end else if (push || beat_last) begin
        install_pending <= 1'b0;
      end
    end
  end

  // verdict queue
  // A shift queue, so the oldest verdict always sits in entry 0 and the steer reads
  // it straight from a register. The pop comes late from the steer, so every entry
  // forms its next value for both cases and the pop only picks one.
  logic [2:0]            kind_entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic                  pop;

  assign pop = verdict_pop && verdict_valid;
  assign verdict_kind = kind_entry[0];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [2:0] behind;
    logic [2:0] kind_if_pop;
    logic [2:0] kind_if_kept;

    if (i < DEPTH - 1) begin : gen_behind
      assign behind = kind_entry[i+1];
    end else begin : gen_last
      assign behind = KIND_REJECTED;
    end

    assign kind_if_pop = (push && (count == COUNT_BITS'(i + 1))) ? push_kind : behind;
    assign kind_if_kept = (push && (count == COUNT_BITS'(i))) ? push_kind : kind_entry[i];

    always_ff @(posedge clk) begin
      kind_entry[i] <= pop ? kind_if_pop : kind_if_kept;
    end
  end

  logic [COUNT_BITS-1:0] count_if_pop;
  logic [COUNT_BITS-1:0] count_if_kept;

  assign count_if_pop = push ? count : count - 1'b1;
  assign count_if_kept = push ? count + 1'b1 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count         <= '0;
      verdict_valid <= 1'b0;
    end else if (pop) begin
      count         <= count_if_pop;
      verdict_valid <= push || (count != COUNT_BITS'(1));
    end else begin
      count         <= count_if_kept;
      verdict_valid <= push || verdict_valid;
    end
  end

endmodule
