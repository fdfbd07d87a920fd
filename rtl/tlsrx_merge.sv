// Merge: grants output beats to the slice of the oldest packet
//
// The ready reports of every slice arrive here in order, and a ring of 64 flags per
// slice remembers which reported beats end a packet. The merge grants the head
// packet's slice one reported beat at a time, never the same slice in two consecutive
// cycles, and only while the output queue has a free entry for every beat in flight.
// The grant of a beat flagged last ends the packet, so the next packet's slice is
// granted from the next cycle on, while the current packet's last beats are still on
// their way.

module tlsrx_merge #(
  parameter int NUM_SLICES   = 8,
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [NUM_SLICES-1:0] ready,
  input  logic [NUM_SLICES-1:0] ready_last,

  input  logic                  head_valid,
  input  logic [2:0]            head_slice,
  // Slices at or above NUM_SLICES never reach the order queue.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            head_select,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  head_pop,

  input  logic                  output_freed,

  output logic                  grant_valid,
  output logic [2:0]            grant_slice
);

  logic                  go;
  logic [NUM_SLICES-1:0] pending;
  logic [NUM_SLICES-1:0] front_last;

  // ready rings
  // The flag of the oldest reported beat is kept in a register beside the ring, so
  // the grant reads no 64-entry multiplexer. The ring is read only at the second
  // oldest beat, and both next values of the flag are formed before the grant is
  // known.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_ring
    logic [63:0] last_flag;
    logic [5:0]  write_pointer;
    logic [5:0]  second_pointer;
    logic [6:0]  count;
    logic [6:0]  count_next;
    logic        granted;
    logic        front_if_granted;
    logic        front_if_kept;

    assign granted = go && head_select[s];

    always_comb begin
      count_next = count;
      if (ready[s] && !granted) begin
        count_next = count + 1'b1;
      end else if (granted && !ready[s]) begin
        count_next = count - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (ready[s]) begin
        last_flag[write_pointer] <= ready_last[s];
      end
    end

    // Whether a reported beat is left is worked out for both grant outcomes, so
    // the grant only picks one.
    logic pending_if_granted;
    logic pending_if_not;

    assign pending_if_granted = (count > 7'd1) || ((count == 7'd1) && ready[s]);
    assign pending_if_not = (count != 7'd0) || ready[s];
    assign front_if_granted = (count > 7'd1) ? last_flag[second_pointer] : ready_last[s];
    assign front_if_kept = (count == 7'd0) ? ready_last[s] : front_last[s];

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer  <= 6'd0;
        second_pointer <= 6'd1;
        count          <= 7'd0;
        pending[s]     <= 1'b0;
        front_last[s]  <= 1'b0;
      end else begin
        if (ready[s]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (granted) begin
          second_pointer <= second_pointer + 1'b1;
        end
        count         <= count_next;
        pending[s]    <= granted ? pending_if_granted : pending_if_not;
        front_last[s] <= granted ? front_if_granted : front_if_kept;
      end
    end
  end

  // output queue credit
  // The credit count is a thermometer code, bit k meaning "more than k credits", so
  // a grant and a pop only shift it. output_freed is the output queue's pop, registered
  // at the east pins, and selects between shifts with no adder behind it.
  logic [OUTPUT_DEPTH-1:0] credit;
  logic                    credit_available;

  assign credit_available = credit[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '1;
    end else if (go && !output_freed) begin
      credit <= {1'b0, credit[OUTPUT_DEPTH-1:1]};
    end else if (output_freed && !go) begin
      credit <= {credit[OUTPUT_DEPTH-2:0], 1'b1};
    end
  end

  // grant
  // The head slice arrives one-hot, and the slice granted last is kept one-hot, so
  // the grant needs no decoder.
  logic [NUM_SLICES-1:0] head_one;
  logic [NUM_SLICES-1:0] granted_last;

  assign head_one = head_select[NUM_SLICES-1:0];
  assign go = head_valid
           && (|(pending & head_one))
           && credit_available
           && !(|(granted_last & head_one));
  assign head_pop = go && (|(front_last & head_one));

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid  <= 1'b0;
      grant_slice  <= 3'd0;
      granted_last <= '0;
    end else begin
      grant_valid  <= go;
      grant_slice  <= head_slice;
      granted_last <= go ? head_one : '0;
    end
  end

endmodule
