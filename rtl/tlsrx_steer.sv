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
  input  logic [55:0]           in_position,
  input  logic [59:0]           in_length,
  input  logic [15:0]           in_byte_count,
  input  logic [7:0]            in_payload_offset,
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
  logic [6:0] beat_credit [NUM_SLICES];
  logic [4:0] descriptor_credit [NUM_SLICES];
  logic [7:0] order_credit;
  logic       go;
  logic [2:0] target;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_credit
    logic taken;
    assign taken = go && (target == 3'(s));

    always_ff @(posedge clk) begin
      if (reset) begin
        beat_credit[s]       <= 7'(BEAT_CREDITS);
        descriptor_credit[s] <= 5'(DESCRIPTOR_CREDITS);
      end else begin
        if (taken && !beat_return[s]) begin
          beat_credit[s] <= beat_credit[s] - 1'b1;
        end else if (!taken && beat_return[s]) begin
          beat_credit[s] <= beat_credit[s] + 1'b1;
        end
        if (taken && in_first && !descriptor_return[s]) begin
          descriptor_credit[s] <= descriptor_credit[s] - 1'b1;
        end else if (!(taken && in_first) && descriptor_return[s]) begin
          descriptor_credit[s] <= descriptor_credit[s] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_credit <= 8'(ORDER_CREDITS);
    end else if (go && in_first && !order_return) begin
      order_credit <= order_credit - 1'b1;
    end else if (!(go && in_first) && order_return) begin
      order_credit <= order_credit + 1'b1;
    end
  end

  // slice eligibility
  logic                  sent_previous;
  logic [2:0]            previous_slice;
  logic [2:0]            current_slice;
  logic [2:0]            turn;
  logic [NUM_SLICES-1:0] beat_ready;
  logic [NUM_SLICES-1:0] packet_ready;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic blocked;
      blocked = sent_previous && (previous_slice == 3'(s));
      beat_ready[s] = (beat_credit[s] != 7'd0) && !blocked;
      packet_ready[s] = beat_ready[s] && (descriptor_credit[s] != 5'd0);
    end
  end

  // next slice in turn
  logic       turn_found;
  logic [2:0] turn_slice;

  always_comb begin
    turn_found = 1'b0;
    turn_slice = 3'd0;
    for (int offset = NUM_SLICES - 1; offset >= 0; offset--) begin
      int s;
      s = int'(turn) + offset;
      if (s >= NUM_SLICES) begin
        s = s - NUM_SLICES;
      end
      if (packet_ready[s]) begin
        turn_found = 1'b1;
        turn_slice = 3'(s);
      end
    end
  end

  // descriptor
  logic       is_config;
  logic       flow_valid;
  logic [8:0] flow_index;
  logic [8:0] command_index;
  logic       resident;
  logic       fixed;
  logic [2:0] fixed_slice;
  logic [2:0] kind;
  logic [8:0] descriptor_index;

  assign is_config = in_user[0];
  assign flow_valid = in_user[1];
  assign flow_index = in_user[10:2];
  // Bytes missing from a short command read as zero.
  assign command_index = {in_keep[3] && in_data[24], {8{in_keep[2]}} & in_data[23:16]};
  assign resident = flow_valid && ({1'b0, flow_index[8:6]} < 4'(NUM_SLICES));
  assign kind = is_config ? verdict_kind : (resident ? KIND_SEGMENT : KIND_PASS);
  assign fixed = is_config ? (verdict_kind != KIND_REJECTED) : resident;
  assign fixed_slice = is_config ? command_index[8:6] : flow_index[8:6];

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

  assign first_ready = (order_credit != 8'd0)
                    && (!is_config || verdict_valid)
                    && (fixed ? packet_ready[fixed_slice] : turn_found);
  assign next_ready = beat_ready[current_slice];
  assign go = in_valid && (in_first ? first_ready : next_ready);
  assign in_take = go;
  assign verdict_pop = go && in_first && is_config;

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
      sent_previous  <= 1'b0;
      previous_slice <= 3'd0;
      current_slice  <= 3'd0;
      turn           <= 3'd0;
    end else begin
      sent_previous <= go;
      if (go) begin
        previous_slice <= target;
        current_slice  <= target;
      end
      if (go && in_first && !fixed) begin
        turn <= (target == 3'(NUM_SLICES - 1)) ? 3'd0 : target + 1'b1;
      end
    end
  end

  // tail word
  logic [115:0] candidates;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [13:0] offset;
      offset = in_position[14*i +: 14] - {6'd0, in_payload_offset} - 14'd4;
      if (3'(i) < in_count) begin
        candidates[29*i +: 29] = {in_length[15*i +: 15], offset};
      end else begin
        candidates[29*i +: 29] = 29'd0;
      end
    end
  end

  assign out_valid      = go;
  assign out_slice      = target;
  assign out_first      = in_first;
  assign out_last       = in_last;
  assign out_data       = in_data;
  assign out_keep       = in_keep;
  assign out_descriptor = {in_user[66:51], in_user[50:43], in_user[42:11], descriptor_index, kind};
  assign out_tail       = {candidates, in_count, in_byte_count};

endmodule
