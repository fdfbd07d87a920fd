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
  output logic                  head_pop,

  input  logic                  output_freed,

  output logic                  grant_valid,
  output logic [2:0]            grant_slice
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);

  logic                  go;
  logic [NUM_SLICES-1:0] pending;
  logic [NUM_SLICES-1:0] front_last;

  // ready rings
  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_ring
    logic [63:0] last_flag;
    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic [6:0]  count;
    logic [6:0]  count_next;
    logic        granted;

    assign granted = go && (head_slice == 3'(s));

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

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= 6'd0;
        read_pointer  <= 6'd0;
        count         <= 7'd0;
        pending[s]    <= 1'b0;
      end else begin
        if (ready[s]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (granted) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count      <= count_next;
        pending[s] <= granted ? pending_if_granted : pending_if_not;
      end
    end

    assign front_last[s] = last_flag[read_pointer];
  end

  // output queue credit
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_available;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit           <= CREDIT_BITS'(OUTPUT_DEPTH);
      credit_available <= 1'b1;
    end else begin
      if (go && !output_freed) begin
        credit           <= credit - 1'b1;
        credit_available <= (credit != CREDIT_BITS'(1));
      end else if (output_freed && !go) begin
        credit           <= credit + 1'b1;
        credit_available <= 1'b1;
      end
    end
  end

  // grant
  assign go = head_valid
           && pending[head_slice]
           && credit_available
           && !(grant_valid && (grant_slice == head_slice));
  assign head_pop = go && front_last[head_slice];

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_slice <= 3'd0;
    end else begin
      grant_valid <= go;
      grant_slice <= head_slice;
    end
  end

endmodule
