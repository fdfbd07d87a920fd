// Order queue: the slice of every accepted packet, in arrival order
//
// A token is pushed when a first beat leaves the last column of the steer bus. The two
// oldest tokens are kept in registers in front of the storage, so the merge sees the
// next packet's slice in the cycle after it ends a packet.

module tlsrx_order_queue #(
  parameter int DEPTH = 128
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       push,
  input  logic [2:0] push_slice,

  output logic       head_valid,
  output logic [2:0] head_slice,
  output logic [7:0] head_select,
  input  logic       head_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [2:0]              slice_entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    stored_valid;
  logic [2:0]              stored_slice;
  logic                    take;

  always_ff @(posedge clk) begin
    if (push) begin
      slice_entry[write_pointer] <= push_slice;
    end
  end

  assign stored_valid = (stored != '0);

  // oldest stored token
  // It is kept in a register, so the 128-entry multiplexer only refills it, at the
  // second oldest token, and never lies on the way to the head. The head is also
  // kept one-hot, so that the merge needs no slice decoder.
  logic [2:0] second_slice;
  logic [2:0] oldest_if_taken;
  logic [2:0] oldest_if_kept;
  logic [7:0] stored_select;

  assign second_slice = slice_entry[second_pointer];
  assign oldest_if_taken = (stored > (POINTER_BITS + 1)'(1)) ? second_slice : push_slice;
  assign oldest_if_kept = stored_valid ? stored_slice : push_slice;

  always_ff @(posedge clk) begin
    stored_slice <= take ? oldest_if_taken : oldest_if_kept;
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stored_select[s] = (stored_slice == 3'(s));
    end
  end

  // head and next
  // A token leaves the storage whenever the next register is free, so the storage
  // pointers never wait on the merge's pop. The pop only chooses where it goes.
  logic       next_valid;
  logic [2:0] next_slice;
  logic [7:0] next_select;
  logic       head_from_next;
  logic       fill_head;
  logic       fill_next;

  assign take = stored_valid && !next_valid;
  assign head_from_next = head_pop && next_valid;
  assign fill_head = take && (!head_valid || head_pop);
  assign fill_next = take && head_valid && !head_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !head_pop) || head_from_next || fill_head;
      next_valid <= (next_valid && !head_pop) || fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_next) begin
      head_slice  <= next_slice;
      head_select <= next_select;
    end else if (fill_head) begin
      head_slice  <= stored_slice;
      head_select <= stored_select;
    end
    if (fill_next) begin
      next_slice  <= stored_slice;
      next_select <= stored_select;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      second_pointer <= POINTER_BITS'(1);
      stored         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        second_pointer <= second_pointer + 1'b1;
      end
      if (push && !take) begin
        stored <= stored + 1'b1;
      end else if (take && !push) begin
        stored <= stored - 1'b1;
      end
    end
  end

endmodule
