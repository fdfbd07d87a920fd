// Steer: picks the slice of every packet and sends its beats on the steer bus
//
// A resident packet goes to slice flow_index[8:6] and an accepted configuration
// packet to the slice of its command's flow index. Non-resident packets and rejected
// configuration packets go to the next slice in turn that can take them. A first
// beat needs a beat credit and a descriptor credit of its slice and an order-queue
// entry, every other beat a beat credit, and no slice gets two beats in consecutive
// cycles. The decision is registered in column 0's steer stage.

module tlsrx_steer #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [255:0]          in_data,
  input  logic [31:0]           in_keep,
  input  logic [66:0]           in_user,
  input  logic [2:0]            in_count,
  input  logic [55:0]           in_offset,
  input  logic [59:0]           in_length,
  input  logic [15:0]           in_byte_count,
  output logic                  in_take,

  input  logic                  verdict_valid,
  input  logic [2:0]            verdict_kind,
  output logic                  verdict_pop,

  input  logic [NUM_SLICES-1:0] beat_return,
  input  logic [NUM_SLICES-1:0] descriptor_return,
  input  logic                  order_return,

  output logic                  out_valid,
  output logic [2:0]            out_slice,
  output logic                  out_first,
  output logic                  out_last,
  output logic [255:0]          out_data,
  output logic [31:0]           out_keep,
  output logic [67:0]           out_descriptor,
  output logic [134:0]          out_tail
);

  localparam int BEAT_CREDITS = 64;
  localparam int DESCRIPTOR_CREDITS = 16;
  localparam int ORDER_CREDITS = 128;
  localparam logic [2:0] KIND_PASS     = 3'd0;
  localparam logic [2:0] KIND_SEGMENT  = 3'd1;
  localparam logic [2:0] KIND_REJECTED = 3'd5;

  // credits
  // The slice counters count a send one cycle late, from the registered one-hot
  // sent_previous, so the late send decision drives no counter. The ready flags
  // are registered too. Only the slice just sent to would see a stale count, and
  // its flags are cleared for that cycle anyway, because no slice gets beats in
  // consecutive cycles. The order counter is shared, so its flag is formed for
  // both outcomes of the decision.
  logic [6:0]            beat_credit [NUM_SLICES];
  logic [4:0]            descriptor_credit [NUM_SLICES];
  logic [NUM_SLICES-1:0] beat_ready;
  logic [NUM_SLICES-1:0] packet_ready;
  logic [NUM_SLICES-1:0] sent_previous;
  logic [NUM_SLICES-1:0] sent_first_previous;
  logic [7:0]            order_credit;
  logic                  order_available;
  logic                  sent_first;
  logic                  go;
  logic                  go_first;
  logic [NUM_SLICES-1:0] target;
  logic [NUM_SLICES-1:0] taken;

  assign taken = {NUM_SLICES{go}} & target;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_credit
    logic [6:0] beat_next;
    logic [4:0] descriptor_next;

    always_comb begin
      beat_next = beat_credit[s];
      if (sent_previous[s] && !beat_return[s]) begin
        beat_next = beat_credit[s] - 1'b1;
      end else if (!sent_previous[s] && beat_return[s]) begin
        beat_next = beat_credit[s] + 1'b1;
      end
      descriptor_next = descriptor_credit[s];
      if (sent_first_previous[s] && !descriptor_return[s]) begin
        descriptor_next = descriptor_credit[s] - 1'b1;
      end else if (!sent_first_previous[s] && descriptor_return[s]) begin
        descriptor_next = descriptor_credit[s] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        beat_credit[s]       <= 7'(BEAT_CREDITS);
        descriptor_credit[s] <= 5'(DESCRIPTOR_CREDITS);
        beat_ready[s]        <= 1'b1;
        packet_ready[s]      <= 1'b1;
      end else begin
        beat_credit[s]       <= beat_next;
        descriptor_credit[s] <= descriptor_next;
        beat_ready[s]        <= (beat_next != 7'd0) && !taken[s];
        packet_ready[s]      <= (beat_next != 7'd0) && (descriptor_next != 5'd0) && !taken[s];
      end
    end
  end

  logic [7:0] order_next;

  always_comb begin
    order_next = order_credit;
    if (sent_first && !order_return) begin
      order_next = order_credit - 1'b1;
    end else if (!sent_first && order_return) begin
      order_next = order_credit + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_previous       <= '0;
      sent_first_previous <= '0;
      sent_first          <= 1'b0;
      order_credit        <= 8'(ORDER_CREDITS);
      order_available     <= 1'b1;
    end else begin
      sent_previous       <= taken;
      sent_first_previous <= {NUM_SLICES{go_first}} & target;
      sent_first          <= go_first;
      order_credit        <= order_next;
      order_available     <= go_first ? (order_next > 8'd1) : (order_next != 8'd0);
    end
  end

  // next slice in turn
  // Slices are one-hot from here on. turn_mask marks the slices at or after the
  // rotating pointer.
  logic [NUM_SLICES-1:0] current_slice;
  logic [NUM_SLICES-1:0] turn_mask;

  function automatic logic [NUM_SLICES-1:0] lowest(input logic [NUM_SLICES-1:0] request);
    logic [NUM_SLICES-1:0] grant;
    logic                  below;
    below = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      grant[s] = request[s] && !below;
      below = below || request[s];
    end
    return grant;
  endfunction

  logic                  turn_found;
  logic [NUM_SLICES-1:0] turn_slice;
  logic [NUM_SLICES-1:0] ready_after;

  assign ready_after = packet_ready & turn_mask;
  assign turn_found = |packet_ready;
  assign turn_slice = (|ready_after) ? lowest(ready_after) : lowest(packet_ready);

  // descriptor
  logic                  is_config;
  logic                  flow_valid;
  logic [8:0]            flow_index;
  logic [8:0]            command_index;
  logic                  resident;
  logic                  fixed;
  logic [2:0]            fixed_number;
  logic [NUM_SLICES-1:0] fixed_slice;
  logic [2:0]            kind;
  logic [8:0]            descriptor_index;

  assign is_config = in_user[0];
  assign flow_valid = in_user[1];
  assign flow_index = in_user[10:2];
  // Bytes missing from a short command read as zero.
  assign command_index = {in_keep[3] && in_data[24], {8{in_keep[2]}} & in_data[23:16]};
  assign resident = flow_valid && ({1'b0, flow_index[8:6]} < 4'(NUM_SLICES));
  assign kind = is_config ? verdict_kind : (resident ? KIND_SEGMENT : KIND_PASS);
  assign fixed = is_config ? (verdict_kind != KIND_REJECTED) : resident;
  assign fixed_number = is_config ? command_index[8:6] : flow_index[8:6];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      fixed_slice[s] = (fixed_number == 3'(s));
    end
  end

  always_comb begin
    if (is_config) begin
      descriptor_index = command_index;
    end else if (flow_valid) begin
      descriptor_index = flow_index;
    end else begin
      descriptor_index = 9'd0;
    end
  end

  // decision
  logic first_ready;
  logic next_ready;

  assign first_ready = order_available
                    && (!is_config || verdict_valid)
                    && (fixed ? |(packet_ready & fixed_slice) : turn_found);
  assign next_ready = |(beat_ready & current_slice);
  assign go = in_valid && (in_first ? first_ready : next_ready);
  assign go_first = go && in_first;
  assign in_take = go;
  assign verdict_pop = go_first && is_config;

  always_comb begin
    if (!in_first) begin
      target = current_slice;
    end else if (fixed) begin
      target = fixed_slice;
    end else begin
      target = turn_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_slice <= NUM_SLICES'(1);
      turn_mask     <= '1;
    end else begin
      if (go) begin
        current_slice <= target;
      end
      if (go_first && !fixed) begin
        // the slices above the one picked, or all of them after the last
        for (int s = 0; s < NUM_SLICES; s++) begin
          turn_mask[s] <= target[NUM_SLICES-1] || (|(target & NUM_SLICES'((1 << s) - 1)));
        end
      end
    end
  end

  logic [2:0] target_number;

  always_comb begin
    target_number = 3'd0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (target[s]) begin
        target_number = target_number | 3'(s);
      end
    end
  end

  // tail word
  // The search leaves every candidate slot beyond in_count at zero.
  logic [115:0] candidates;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidates[29*i +: 29] = {in_length[15*i +: 15], in_offset[14*i +: 14]};
    end
  end

  assign out_valid      = go;
  assign out_slice      = target_number;
  assign out_first      = in_first;
  assign out_last       = in_last;
  assign out_data       = in_data;
  assign out_keep       = in_keep;
  assign out_descriptor = {in_user[66:51], in_user[50:43], in_user[42:11], descriptor_index, kind};
  assign out_tail       = {candidates, in_count, in_byte_count};

endmodule
