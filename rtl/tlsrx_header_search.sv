// Header search: finds plausible TLS record headers in the packet stream
//
// Every beat is searched at the 32 byte positions whose header would end in it, so
// the window is the beat plus the last four bytes of the previous beat. The mark
// stage sees each beat as it leaves the pin registers and marks the positions that
// hold a plausible header (type 20 to 23, version 0x0303, length at most 16,640) lying
// wholly inside the payload and the packet. The marks are stored with the beat in the
// skid buffer. The rank stage takes the beat from the buffer head and ranks its
// marks, and it holds the beat while the steer is stalled. Behind it, the first four
// ranked marks are merged with the candidates kept for the packet, so the last beat
// leaves with the packet's byte count and first four candidates, which the steer
// turns into the tail word.

module tlsrx_header_search (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,
  input  logic [23:0]  beat_payload,
  output logic [41:0]  beat_mark,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [31:0]  head_keep,
  input  logic         head_last,
  input  logic [66:0]  head_user,
  input  logic [41:0]  head_mark,
  output logic         head_pop,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic [66:0]  out_user,
  output logic [2:0]   out_count,
  output logic [55:0]  out_offset,
  output logic [59:0]  out_length,
  output logic [15:0]  out_byte_count,
  input  logic         out_take
);

  // packet context at the mark stage
  // Window position j holds a header that starts at packet byte 32*beat - 4 + j. A
  // mark needs j at or above the lower bound, to start inside the payload, and below
  // the upper bound, to end inside it. The bound registers hold the values of the
  // previous beat, and each beat moves them down by 32 (not below zero).
  logic        in_packet;
  logic [8:0]  beat_index;
  logic [8:0]  lower_bound;
  logic [16:0] upper_bound;
  logic [31:0] previous_tail;

  logic        first;
  logic [7:0]  payload_offset;
  logic [15:0] payload_length;
  logic [8:0]  lower_now;
  logic [16:0] upper_now;
  logic [8:0]  beat_now;

  assign first = !in_packet;
  assign payload_offset = beat_payload[7:0];
  assign payload_length = beat_payload[23:8];
  assign beat_now = first ? 9'd0 : beat_index;

  always_comb begin
    if (first) begin
      lower_now = {1'b0, payload_offset} + 9'd4;
      upper_now = {9'd0, payload_offset} + {1'b0, payload_length};
    end else begin
      lower_now = (lower_bound[8:5] != 4'd0) ? {lower_bound[8:5] - 4'd1, lower_bound[4:0]} : 9'd0;
      upper_now = (upper_bound[16:5] != 12'd0) ? {upper_bound[16:5] - 12'd1, upper_bound[4:0]} : 17'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
    end else if (beat_valid) begin
      in_packet <= !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_index    <= beat_now + 1'b1;
      lower_bound   <= lower_now;
      upper_bound   <= upper_now;
      previous_tail <= beat_data[255:224];
    end
  end

  // mark stage
  // The bound tests are worked out separately for a first beat, straight from the
  // sideband, and for a later beat, from the bound registers, so that no adder sits
  // in front of the 32 compares.
  logic [287:0] window;
  logic [31:0]  hit;
  logic         upper_first_far;
  logic [5:0]   upper_first_near;
  logic         lower_next_clear;
  logic         lower_next_near;
  logic         upper_next_far;
  logic         upper_next_near;

  assign window = {beat_data, previous_tail};
  assign upper_first_far = (payload_offset[7:5] != 3'd0) || (payload_length[15:5] != 11'd0);
  assign upper_first_near = {1'b0, payload_offset[4:0]} + {1'b0, payload_length[4:0]};
  assign lower_next_clear = (lower_bound[8:5] == 4'd0);
  assign lower_next_near = (lower_bound[8:5] == 4'd1);
  assign upper_next_far = (upper_bound[16:6] != 11'd0);
  assign upper_next_near = (upper_bound[16:5] == 12'd1);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [5:0] record_type_high;
      logic [7:0] major;
      logic [7:0] minor;
      logic [7:0] length_high;
      logic [7:0] length_low;
      logic       plausible;
      logic       above_lower;
      logic       below_upper;
      record_type_high = window[8*j+2 +: 6];
      major            = window[8*(j+1) +: 8];
      minor            = window[8*(j+2) +: 8];
      length_high      = window[8*(j+3) +: 8];
      length_low       = window[8*(j+4) +: 8];
      plausible = (record_type_high == 6'b000101)
                && (major == 8'h03)
                && (minor == 8'h03)
                && ((length_high < 8'h41) || ((length_high == 8'h41) && (length_low == 8'h00)));
      if (first) begin
        above_lower = (j >= 4) && ({1'b0, payload_offset} <= 9'(j - 4));
        below_upper = upper_first_far || (upper_first_near > 6'(j));
      end else begin
        above_lower = lower_next_clear || (lower_next_near && (5'(j) >= lower_bound[4:0]));
        below_upper = upper_next_far || (upper_next_near && (5'(j) < upper_bound[4:0]));
      end
      hit[j] = plausible && above_lower && below_upper && beat_keep[j];
    end
  end

  assign beat_mark = {first, beat_now, hit};

  // rank stage
  logic        head_first;
  logic [8:0]  head_beat;
  logic [31:0] head_hit;
  logic        s2_valid;
  logic        s2_free;
  logic        s2_load;

  assign head_first = head_mark[41];
  assign head_beat = head_mark[40:32];
  assign head_hit = head_mark[31:0];
  assign s2_free = !s2_valid || out_take;
  assign head_pop = s2_free;
  assign s2_load = head_valid && s2_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= head_valid;
    end
  end

  // Prefix counts saturate at four and are kept as thermometer codes, bit k meaning
  // "at least k+1 hits", so that adding two counts is a small AND-OR.
  function automatic logic [3:0] add_counts(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    sum[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  logic [3:0]   prefix [6][32];
  logic [3:0]   earlier [32];
  logic [3:0]   total;
  logic [127:0] rank_hit;
  logic [2:0]   found;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      prefix[0][j] = {3'b000, head_hit[j]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (j >= (1 << level)) begin
          prefix[level+1][j] = add_counts(prefix[level][j - (1 << level)], prefix[level][j]);
        end else begin
          prefix[level+1][j] = prefix[level][j];
        end
      end
    end
    earlier[0] = 4'b0000;
    for (int j = 1; j < 32; j++) begin
      earlier[j] = prefix[5][j-1];
    end
    total = prefix[5][31];
  end

  // rank_hit bit 32*r + j marks the hit of rank r
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      rank_hit[j]      = head_hit[j] && !earlier[j][0];
      rank_hit[32 + j] = head_hit[j] && earlier[j][0] && !earlier[j][1];
      rank_hit[64 + j] = head_hit[j] && earlier[j][1] && !earlier[j][2];
      rank_hit[96 + j] = head_hit[j] && earlier[j][2] && !earlier[j][3];
    end
  end

  assign found = 3'(total[0]) + 3'(total[1]) + 3'(total[2]) + 3'(total[3]);

  // byte count, for the last beat
  logic [4:0]  last_byte;
  logic [15:0] byte_count_next;

  always_comb begin
    last_byte = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (head_keep[i]) begin
        last_byte = 5'(i);
      end
    end
    if (head_keep[31]) begin
      byte_count_next = {1'b0, {1'b0, head_beat} + 10'd1, 5'd0};
    end else begin
      byte_count_next = {2'b00, head_beat, last_byte + 5'd1};
    end
  end

  // A candidate is kept as its payload offset, 32*beat + j - 4 - payload_offset. The
  // beat's part of it is formed here, so the candidate select only adds j.
  logic [7:0]  packet_offset;
  logic [7:0]  offset_now;
  logic [13:0] base_next;

  assign offset_now = head_first ? head_user[50:43] : packet_offset;
  assign base_next = {head_beat, 5'd0} - {6'd0, offset_now} - 14'd4;

  // The slot of every candidate is decided at the load, from the number of
  // candidates already kept, so the select behind the register has no count logic.
  // held_next counts the kept ones: none for a first beat, and those of the beat
  // that leaves at this edge if the steer takes one.
  logic [2:0]  kept_count;
  logic [55:0] kept_offset;
  logic [59:0] kept_length;
  logic [2:0]  held_next;
  logic [3:0]  keep_slot_next;
  logic [15:0] rank_slot_next;

  assign held_next = head_first ? 3'd0 : (out_take ? out_count : kept_count);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      keep_slot_next[i] = (3'(i) < held_next);
      for (int r = 0; r < 4; r++) begin
        rank_slot_next[4*i + r] = (3'(i) == held_next + 3'(r)) && total[r];
      end
    end
  end

  logic         s2_clk;
  logic [127:0] s2_rank_hit;
  logic [2:0]   s2_found;
  logic [2:0]   s2_held;
  logic [3:0]   s2_keep_slot;
  logic [15:0]  s2_rank_slot;
  logic [7:0]   s2_previous_byte;
  logic [4:0]   s2_base_low;
  logic [8:0]   s2_base_high;
  logic [8:0]   s2_base_high_plus;

  tlsrx_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s2_load),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  // out_data still holds the previous beat when the next one is loaded, and a header
  // at window position 0 takes its length's high byte from that beat's last byte.
  always_ff @(posedge s2_clk) begin
    out_first         <= head_first;
    out_last          <= head_last;
    out_data          <= head_data;
    out_keep          <= head_keep;
    out_user          <= head_user;
    out_byte_count    <= byte_count_next;
    s2_rank_hit       <= rank_hit;
    s2_found          <= found;
    s2_held           <= held_next;
    s2_keep_slot      <= keep_slot_next;
    s2_rank_slot      <= rank_slot_next;
    s2_previous_byte  <= out_data[255:248];
    s2_base_low       <= base_next[4:0];
    s2_base_high      <= base_next[13:5];
    s2_base_high_plus <= base_next[13:5] + 9'd1;
    if (head_first) begin
      packet_offset <= head_user[50:43];
    end
  end

  assign out_valid = s2_valid;

  // candidate select, after the rank stage
  // The candidates of this beat are placed behind those kept for the packet, and the
  // kept set is updated when the steer takes the beat.
  logic [263:0] length_window;
  logic [4:0]   rank_position [4];
  logic [13:0]  rank_offset [4];
  logic [14:0]  rank_length [4];

  assign length_window = {out_data, s2_previous_byte};

  // The length of the header at window position j is in bytes j and j+1 of
  // length_window.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rank_position[r] = 5'd0;
      rank_length[r] = 15'd0;
      for (int j = 0; j < 32; j++) begin
        rank_position[r] = rank_position[r] | ({5{s2_rank_hit[32*r + j]}} & 5'(j));
        rank_length[r] = rank_length[r]
                       | ({15{s2_rank_hit[32*r + j]}} & {length_window[8*j +: 7], length_window[8*(j+1) +: 8]});
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [5:0] low_sum;
      low_sum = {1'b0, s2_base_low} + {1'b0, rank_position[r]};
      rank_offset[r] = {low_sum[5] ? s2_base_high_plus : s2_base_high, low_sum[4:0]};
    end
  end

  always_comb begin
    out_count = (({1'b0, s2_held} + {1'b0, s2_found}) > 4'd4) ? 3'd4 : (s2_held + s2_found);
    for (int i = 0; i < 4; i++) begin
      out_offset[14*i +: 14] = {14{s2_keep_slot[i]}} & kept_offset[14*i +: 14];
      out_length[15*i +: 15] = {15{s2_keep_slot[i]}} & kept_length[15*i +: 15];
      for (int r = 0; r < 4; r++) begin
        out_offset[14*i +: 14] = out_offset[14*i +: 14] | ({14{s2_rank_slot[4*i + r]}} & rank_offset[r]);
        out_length[15*i +: 15] = out_length[15*i +: 15] | ({15{s2_rank_slot[4*i + r]}} & rank_length[r]);
      end
    end
  end

  // The kept set loads through a clock gate, which keeps the steer's late decision
  // away from its 119 enable multiplexers.
  logic kept_clk;

  tlsrx_clock_gate u_kept_gate (
    .clk       (clk),
    .enable    (out_take),
    .scan_en   (scan_en),
    .gated_clk (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_count  <= out_count;
    kept_offset <= out_offset;
    kept_length <= out_length;
  end

endmodule
