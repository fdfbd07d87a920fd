// Receive port: pin registers, skid buffer and s_axis_tready
//
// The pin registers load every cycle with no enable, and a beat is taken when the
// captured tvalid and the captured tready are both high. The skid buffer behind them
// absorbs the beats that can still arrive after tready falls, so tready is computed
// from the buffer count one cycle ahead and comes straight from a register. Each
// entry also keeps the header search's marks for its beat. After reset, tready stays
// low for HOLD_CYCLES more cycles.

module tlsrx_receive #(
  parameter int HOLD_CYCLES = 13,
  parameter int MARK_BITS   = 42
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [66:0]  s_axis_tuser,

  output logic                 beat_valid,
  output logic [255:0]         beat_data,
  output logic [31:0]          beat_keep,
  output logic                 beat_last,
  output logic [66:0]          beat_user,
  input  logic [MARK_BITS-1:0] beat_mark,

  output logic                 head_valid,
  output logic [255:0]         head_data,
  output logic [31:0]          head_keep,
  output logic                 head_last,
  output logic [66:0]          head_user,
  output logic [MARK_BITS-1:0] head_mark,
  input  logic                 head_pop
);

  localparam int DEPTH = 2;
  localparam int ENTRY_BITS = 256 + 32 + 1 + 67 + MARK_BITS;
  localparam int COUNT_BITS = 2;
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  // pin registers
  logic         pin_valid;
  logic         pin_ready;
  logic [255:0] pin_data;
  logic [31:0]  pin_keep;
  logic         pin_last;
  logic [66:0]  pin_user;
  logic         ready_reg;

  always_ff @(posedge clk) begin
    pin_valid <= s_axis_tvalid;
    pin_data  <= s_axis_tdata;
    pin_keep  <= s_axis_tkeep;
    pin_last  <= s_axis_tlast;
    pin_user  <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= ready_reg;
    end
  end

  assign s_axis_tready = ready_reg;

  assign beat_valid = pin_valid & pin_ready;
  assign beat_data  = pin_data;
  assign beat_keep  = pin_keep;
  assign beat_last  = pin_last;
  assign beat_user  = pin_user;

  // skid buffer
  // Two entries kept in arrival order, so the head is always entry 0 and the search
  // reads it without a multiplexer.
  logic                  push;
  logic                  pop;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  full;
  logic [ENTRY_BITS-1:0] pin_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic                  head_load;
  logic                  second_load;
  logic                  head_clk;
  logic                  second_clk;

  assign push = beat_valid;
  assign pop = head_pop && head_valid;
  assign pin_entry = {beat_mark, pin_user, pin_last, pin_keep, pin_data};
  assign head_load = (push && (count == 2'd0)) || (pop && (push || (count == 2'd2)));
  assign second_load = push && (pop ? (count == 2'd2) : (count == 2'd1));

  tlsrx_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  tlsrx_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= full ? second_entry : pin_entry;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= pin_entry;
  end

  assign head_valid = (count != 2'd0);
  assign head_data  = head_entry[255:0];
  assign head_keep  = head_entry[287:256];
  assign head_last  = head_entry[288];
  assign head_user  = head_entry[355:289];
  assign head_mark  = head_entry[ENTRY_BITS-1:356];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // full is count == 2 in a register of its own, because it selects the head
  // register's input for all of its bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      full  <= 1'b0;
    end else begin
      count <= count_next;
      full  <= (count_next == 2'd2);
    end
  end

  // tready
  // A beat can still land in the pin register at the next edge (ready_reg is high now)
  // and another one at the edge after, so room for both must be left behind count_next.
  logic [HOLD_BITS-1:0]  hold_count;
  logic                  hold_done;
  logic [COUNT_BITS:0]   committed;

  assign hold_done = (hold_count == HOLD_BITS'(HOLD_CYCLES));
  assign committed = {1'b0, count_next} + {{COUNT_BITS{1'b0}}, ready_reg};

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
      ready_reg  <= 1'b0;
    end else begin
      if (!hold_done) begin
        hold_count <= hold_count + 1'b1;
      end
      ready_reg <= hold_done && (committed < (COUNT_BITS + 1)'(DEPTH));
    end
  end

endmodule
