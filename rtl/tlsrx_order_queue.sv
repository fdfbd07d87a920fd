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
  input  logic       head_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [2:0]              slice_entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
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
  assign stored_slice = slice_entry[read_pointer];

  // head and next
  // A token leaves the storage whenever the next register is free, so the storage
  // pointers never wait on the merge's pop. The pop only chooses where it goes.
  logic       next_valid;
  logic [2:0] next_slice;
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
      head_slice <= next_slice;
    end else if (fill_head) begin
      head_slice <= stored_slice;
    end
    if (fill_next) begin
      next_slice <= stored_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !take) begin
        stored <= stored + 1'b1;
      end else if (take && !push) begin
        stored <= stored - 1'b1;
      end
    end
  end

endmodule
