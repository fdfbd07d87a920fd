// Record tracker: walks one packet at a time through the TLS record layout.
// It reads only the entries that hold header and explicit-nonce bytes and
// steps over a whole ciphertext or tag field at once, each step planned in
// one cycle and applied in the next, so it runs far ahead of the AES engine.
// It emits operations with packet byte positions for the datapath and counter
// jobs for the issuer, and at the end of a segment writes its state word back.

module tlsrx_tracker (
  input  logic         clk,
  input  logic         rst,

  // start from the scheduler
  input  logic         start,
  input  logic [1:0]   start_mode,
  input  logic [2:0]   config_kind,
  input  logic [2:0]   config_state,
  input  logic [31:0]  config_sequence,
  output logic         idle,

  // head of the descriptor queue
  input  logic [67:0]  head_desc,
  input  logic [5:0]   head_base,
  input  logic         head_tail_valid,
  input  logic [132:0] head_tail,
  input  logic [9:0]   arriving_beats,
  output logic         head_pop,

  // ingress reads
  output logic         read_enable,
  output logic [6:0]   read_addr,
  input  logic [127:0] read_data,

  // context
  input  logic [255:0] state0_data,
  input  logic [255:0] key1_data,
  input  logic [63:0]  slot_valid,
  output logic         state0_write,
  output logic [5:0]   state0_slot,
  output logic [255:0] state0_write_data,

  // datapath operations
  output logic         op_push,
  output logic [92:0]  op_data,
  input  logic         op_full,

  // counter jobs
  output logic         job_push,
  output logic [125:0] job_data,
  input  logic         job_full
);

  localparam logic [1:0] MODE_TRACK  = 2'd1;
  localparam logic [1:0] MODE_CONFIG = 2'd2;

  localparam logic [3:0] OP_START  = 4'd0;
  localparam logic [3:0] OP_COPY   = 4'd1;
  localparam logic [3:0] OP_DROP   = 4'd2;
  localparam logic [3:0] OP_CIPHER = 4'd3;
  localparam logic [3:0] OP_TAG    = 4'd4;
  localparam logic [3:0] OP_AAD    = 4'd5;
  localparam logic [3:0] OP_CT_END = 4'd6;
  localparam logic [3:0] OP_END    = 4'd7;

  localparam logic [2:0] OFFLOAD = 3'd0;
  localparam logic [2:0] SEARCH  = 3'd1;
  localparam logic [2:0] CONFIRM = 3'd2;
  localparam logic [2:0] REQUEST = 3'd3;
  localparam logic [2:0] WAIT    = 3'd4;
  localparam logic [2:0] NONE    = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    DECIDE,
    OPEN,
    PLAN,
    APPLY,
    COLLECT,
    CHECK,
    FINISH
  } phase_t;

  phase_t phase;

  // Packet fields
  logic [5:0]  slot;
  logic [8:0]  flow_index;
  logic [31:0] tcp_seq;
  logic [7:0]  payload_offset;
  logic [15:0] payload_length;
  logic [13:0] byte_count;
  logic [2:0]  candidate_count;

  assign slot            = head_desc[8:3];
  assign flow_index      = head_desc[11:3];
  assign tcp_seq         = head_desc[43:12];
  assign payload_offset  = head_desc[51:44];
  assign payload_length  = head_desc[67:52];
  assign byte_count      = head_tail[13:0];
  assign candidate_count = head_tail[16:14];

  // Flow context
  logic [2:0]  flow_state;
  logic        resume;
  logic [14:0] record_offset;
  logic [39:0] header;
  logic [63:0] explicit_nonce;
  logic [63:0] record_number;
  logic [31:0] candidate_seq;
  logic [95:0] static_iv;
  logic        aes256;
  logic        tls13;

  // Segment registers
  logic [1:0]  mode;
  logic        track;
  logic        sequence_match;
  logic        slot_ok;
  logic        streaming;
  logic        parked;
  logic        seq_mismatch;
  logic        request_raised;
  logic        resume_hit;
  logic [13:0] resume_offset;
  logic [2:0]  status_kind;
  logic [14:0] position;
  logic [14:0] emitted;
  logic [13:0] search_position;
  logic        ct_end_pending;
  logic        first_job;
  logic [16:0] payload_end;
  logic [31:0] next_sequence;
  logic [14:0] walk_end;
  logic [14:0] known_end;

  // Record geometry, kept in registers once the header is known
  logic [15:0] record_length;
  logic        crypto_record;
  logic [14:0] prefix_length;
  logic [14:0] ct_end_offset;
  logic [14:4] ct_end_upper;
  logic [14:4] record_ct_end;
  logic [14:0] record_total;
  logic [15:0] minimum_length;

  // The ciphertext ends 16 bytes before the record, so ct_end_offset shares
  // its low four bits with record_total and registers only the upper ones.
  assign record_length  = {header[31:24], header[39:32]};
  assign record_ct_end  = 11'((record_length[14:0] - 15'd11) >> 4);
  assign ct_end_offset  = {ct_end_upper, record_total[3:0]};
  assign crypto_record  = track && flow_state == OFFLOAD && !resume;
  assign prefix_length  = (crypto_record && !tls13) ? 15'd13 : 15'd5;
  assign minimum_length = tls13 ? 16'd17 : 16'd24;

  // Walk limits, a cycle or two late, which is safe because they only grow
  logic [14:0] limit_now;

  assign limit_now = head_tail_valid ? {1'b0, byte_count} : {arriving_beats[9:0], 5'd0};

  always_ff @(posedge clk) begin
    known_end <= limit_now;
    walk_end  <= (payload_end < {2'b0, known_end}) ? payload_end[14:0] : known_end;
  end

  logic tracking_done;
  logic need_data;

  assign tracking_done = !track || parked || {2'b0, position} >= payload_end || (head_tail_valid && position >= {1'b0, byte_count});
  assign need_data     = !tracking_done && position >= walk_end;

  // Header candidates
  logic        candidate_found;
  logic [13:0] candidate_offset;
  logic [14:0] candidate_length;

  always_comb begin
    candidate_found  = 1'b0;
    candidate_offset = '0;
    candidate_length = '0;
    for (int i = 3; i >= 0; i--) begin
      if (3'(i) < candidate_count && head_tail[17 + 29*i +: 14] >= search_position) begin
        candidate_found  = !streaming;
        candidate_offset = head_tail[17 + 29*i +: 14];
        candidate_length = head_tail[31 + 29*i +: 15];
      end
    end
  end

  // Field steps
  logic [14:0] step_limit;
  logic [14:0] ct_room;
  logic [14:0] ct_step;
  logic [14:0] tail_room;
  logic [14:0] tail_step;
  logic [14:0] entry_room;
  logic [14:0] prefix_room;
  logic [14:0] collect_count;

  assign step_limit    = walk_end - position;
  assign ct_room       = ct_end_offset - record_offset;
  assign ct_step       = (ct_room < step_limit) ? ct_room : step_limit;
  assign tail_room     = record_total - record_offset;
  assign tail_step     = (tail_room < step_limit) ? tail_room : step_limit;
  assign entry_room    = (15'd16 - {11'd0, position[3:0]}) < step_limit ? (15'd16 - {11'd0, position[3:0]}) : step_limit;
  assign prefix_room   = prefix_length - record_offset;
  assign collect_count = (entry_room < prefix_room) ? entry_room : prefix_room;

  // Step plan: chosen in one cycle, carried out in the next
  typedef enum logic [3:0] {
    STEP_CT_END,
    STEP_SEARCH,
    STEP_ADVANCE,
    STEP_RESUME,
    STEP_READ,
    STEP_CIPHER,
    STEP_TAG,
    STEP_SKIP
  } step_t;

  step_t       plan;
  logic [14:0] plan_step;
  logic        plan_last;
  logic [14:0] plan_ct_base;
  logic [14:0] plan_target;
  logic [3:0]  plan_count;
  logic        plan_found;
  logic [13:0] plan_candidate;
  logic [14:0] plan_length;
  logic [14:4] plan_ct_end;

  logic walk_resume;
  logic walk_prefix;
  logic walk_ct;
  logic plan_wait;
  logic plan_finish;

  assign walk_resume = track && !parked && flow_state == OFFLOAD && resume && record_offset == 15'd0;
  assign walk_prefix = record_offset < prefix_length;
  assign walk_ct     = crypto_record && record_offset < ct_end_offset;
  assign plan_ct_end = 11'((plan_length - 15'd11) >> 4);

  always_comb begin
    plan_wait   = 1'b0;
    plan_finish = 1'b0;
    if (ct_end_pending || (track && !parked && flow_state == SEARCH)) begin
      plan_wait = 1'b0;
    end else if (tracking_done) begin
      plan_finish = head_tail_valid;
      plan_wait   = !head_tail_valid && emitted >= known_end;
    end else if (need_data) begin
      plan_wait = emitted >= position;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PLAN) begin
      plan_step      <= walk_ct ? ct_step : tail_step;
      plan_last      <= walk_ct ? (ct_step == ct_room) : (tail_step == tail_room);
      plan_ct_base   <= record_offset - prefix_length + 15'd15;
      plan_target    <= tracking_done ? known_end : position;
      plan_count     <= collect_count[3:0];
      plan_found     <= candidate_found;
      plan_candidate <= candidate_offset;
      plan_length    <= candidate_length;
      if (ct_end_pending) begin
        plan <= STEP_CT_END;
      end else if (track && !parked && flow_state == SEARCH) begin
        plan <= STEP_SEARCH;
      end else if (tracking_done || need_data) begin
        plan <= STEP_ADVANCE;
      end else if (walk_resume) begin
        plan <= STEP_RESUME;
      end else if (walk_prefix) begin
        plan <= STEP_READ;
      end else if (walk_ct) begin
        plan <= STEP_CIPHER;
      end else if (crypto_record) begin
        plan <= STEP_TAG;
      end else begin
        plan <= STEP_SKIP;
      end
    end
  end

  // The record number changes at most every other cycle, so its increment
  // is prepared a cycle ahead, in 16-bit parts, and kept off the step's path.
  logic [63:0] number_part_next;
  logic [2:0]  number_part_ones;
  logic [63:0] record_number_next;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      number_part_next[16*k +: 16] <= record_number[16*k +: 16] + 16'd1;
    end
    for (int k = 0; k < 3; k++) begin
      number_part_ones[k] <= &record_number[16*k +: 16];
    end
  end

  assign record_number_next[15:0]  = number_part_next[15:0];
  assign record_number_next[31:16] = number_part_ones[0] ? number_part_next[31:16] : record_number[31:16];
  assign record_number_next[47:32] = &number_part_ones[1:0] ? number_part_next[47:32] : record_number[47:32];
  assign record_number_next[63:48] = &number_part_ones[2:0] ? number_part_next[63:48] : record_number[63:48];

  // Counter blocks of a ciphertext step; a block already started in an
  // earlier segment comes from the carry
  logic [14:0] ct_base_next;
  logic [10:0] first_block;
  logic [10:0] end_block;

  assign ct_base_next = plan_ct_base + plan_step;
  assign first_block  = plan_ct_base[14:4];
  assign end_block    = ct_base_next[14:4];

  // Nonce of the current record
  logic [63:0] sequence_bytes;
  logic [95:0] nonce;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sequence_bytes[8*i +: 8] = record_number[56 - 8*i +: 8];
    end
  end

  assign nonce = tls13 ? (static_iv ^ {sequence_bytes, 32'd0}) : {explicit_nonce, static_iv[31:0]};

  // Header and explicit nonce collection from one entry, with the byte mask
  // and rotation prepared in the cycle of the read
  logic [12:0]  collect_mask;
  logic [3:0]   collect_rotate;
  logic         collect_header_done;
  logic         collect_ct_end;
  logic [4:0]   collect_end;
  logic [103:0] prefix;
  logic [103:0] prefix_next;
  logic [127:0] rotated_entry;
  logic [3:0]   source_byte;

  assign prefix      = {explicit_nonce, header};
  assign collect_end = {1'b0, record_offset[3:0]} + {1'b0, plan_count};

  always_ff @(posedge clk) begin
    if (phase == APPLY && plan == STEP_READ) begin
      collect_rotate      <= position[3:0] - record_offset[3:0];
      collect_header_done <= record_offset < 15'd5 && collect_end >= 5'd5;
      collect_ct_end      <= crypto_record && record_offset >= 15'd5 && {10'd0, collect_end} == ct_end_offset;
      for (int k = 0; k < 13; k++) begin
        collect_mask[k] <= 5'(k) >= {1'b0, record_offset[3:0]} && 5'(k) < collect_end;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      source_byte             = 4'(k) + collect_rotate;
      rotated_entry[8*k +: 8] = read_data[8*source_byte +: 8];
    end
    for (int k = 0; k < 13; k++) begin
      prefix_next[8*k +: 8] = collect_mask[k] ? rotated_entry[8*k +: 8] : prefix[8*k +: 8];
    end
  end

  // Header check
  logic plausible;

  assign plausible = header[7:0] >= 8'd20 && header[7:0] <= 8'd23 && header[15:8] == 8'h03 && header[23:16] == 8'h03
                     && record_length <= 16'd16640 && record_length >= minimum_length;

  // The record start stays put while a header is collected, so it is
  // taken from the cycle before the check. A header carried in from the
  // previous segment starts before this one, which the borrow bit shows.
  logic [15:0] header_start;

  always_ff @(posedge clk) begin
    header_start <= {1'b0, position} - {1'b0, record_offset};
  end

  // Segment start operation fields
  logic        start_crypto;
  logic        start_tag_phase;
  logic [4:0]  start_fill;
  logic [3:0]  start_tag_index;
  logic [3:0]  start_ct_offset;

  assign start_ct_offset = record_offset[3:0] - prefix_length[3:0];
  assign start_crypto    = track && flow_state == OFFLOAD;
  assign start_tag_phase = crypto_record && record_offset >= ct_end_offset && record_offset < record_total && record_offset >= prefix_length;
  assign start_tag_index = record_offset[3:0] - ct_end_offset[3:0];

  always_comb begin
    if (crypto_record && record_offset > prefix_length && record_offset < ct_end_offset && start_ct_offset != 4'd0) begin
      start_fill = {1'b0, start_ct_offset};
    end else begin
      start_fill = 5'd16;
    end
  end

  // Final state and status
  logic        malformed;
  logic [2:0]  final_state;
  logic        resync_request;
  logic [2:0]  reported_state;
  logic [63:0] status;

  // The packet end is final once the walk reaches FINISH, so the check can
  // trail the tail by a cycle.
  always_ff @(posedge clk) begin
    malformed <= track && head_tail_valid && {3'b0, byte_count} < payload_end;
  end

  assign final_state    = malformed ? SEARCH : flow_state;
  assign resync_request = track && request_raised && !malformed && flow_state == WAIT;

  always_comb begin
    if (mode == MODE_CONFIG) begin
      reported_state = config_state;
    end else if (status_kind == 3'd0) begin
      reported_state = NONE;
    end else if (resync_request) begin
      reported_state = REQUEST;
    end else begin
      reported_state = final_state;
    end
  end

  always_comb begin
    status        = '0;
    status[2:0]   = status_kind;
    status[11:3]  = flow_index;
    status[14:12] = reported_state;
    if (mode == MODE_CONFIG) begin
      status[63:32] = candidate_seq;
    end else begin
      status[16] = seq_mismatch || malformed;
      status[22] = resync_request;
      status[23] = resume_hit;
      if (resync_request) begin
        status[63:32] = candidate_seq;
      end else if (resume_hit) begin
        status[63:32] = {18'd0, resume_offset};
      end
    end
  end

  assign state0_slot       = slot;
  assign state0_write_data = {5'd0, candidate_seq, record_number, explicit_nonce, header, record_offset, resume, final_state, next_sequence};

  // Operation and job words
  logic [88:0] op_payload;
  logic [3:0]  op_type;
  logic [14:0] step_end;

  assign op_data  = {op_payload, op_type};
  assign step_end = position + plan_step;

  always_comb begin
    op_push      = 1'b0;
    op_type      = OP_COPY;
    op_payload   = '0;
    job_push     = 1'b0;
    job_data     = {first_job, slot, aes256, nonce, first_block + 11'd2, end_block + 11'd2};
    read_enable  = 1'b0;
    read_addr    = {head_base, 1'b0} + position[10:4];
    head_pop     = 1'b0;
    state0_write = 1'b0;
    case (phase)
      OPEN: begin
        op_type           = OP_START;
        op_payload[5:0]   = head_base;
        op_payload[6]     = start_crypto;
        op_payload[12:7]  = slot;
        op_payload[17:13] = start_fill;
        op_payload[18]    = start_tag_phase;
        op_payload[22:19] = start_tag_index;
        op_push           = !op_full;
      end
      APPLY: begin
        case (plan)
          STEP_CT_END: begin
            op_type          = OP_CT_END;
            op_payload[14:0] = tls13 ? record_length[14:0] - 15'd16 : record_length[14:0] - 15'd24;
            op_payload[15]   = tls13;
            job_data         = {first_job, slot, aes256, nonce, 11'd1, 11'd2};
            op_push          = !op_full && !job_full;
            job_push         = !op_full && !job_full;
          end
          STEP_ADVANCE: begin
            op_type          = (mode == MODE_CONFIG) ? OP_DROP : OP_COPY;
            op_payload[13:0] = plan_target[13:0];
            op_push          = !op_full && emitted < plan_target;
          end
          STEP_READ: begin
            read_enable = 1'b1;
          end
          STEP_CIPHER: begin
            op_type           = OP_CIPHER;
            op_payload[13:0]  = position[13:0];
            op_payload[27:14] = step_end[13:0];
            op_push           = !op_full && !job_full;
            job_push          = !op_full && !job_full && end_block != first_block;
          end
          STEP_TAG: begin
            op_type           = OP_TAG;
            op_payload[13:0]  = position[13:0];
            op_payload[27:14] = step_end[13:0];
            op_push           = !op_full;
          end
          default: begin
            op_push = 1'b0;
          end
        endcase
      end
      CHECK: begin
        if (plausible && crypto_record) begin
          op_type            = OP_AAD;
          op_payload[15:0]   = tls13 ? record_length : record_length - 16'd24;
          op_payload[23:16]  = header[7:0];
          op_payload[87:24]  = record_number;
          op_payload[88]     = tls13;
          op_push            = !op_full;
        end
      end
      FINISH: begin
        op_type            = OP_END;
        op_payload[63:0]   = status;
        op_payload[77:64]  = byte_count;
        op_payload[78]     = (mode == MODE_CONFIG);
        op_push            = !op_full;
        head_pop           = !op_full;
        state0_write       = !op_full && track;
      end
      default: begin
        op_push = 1'b0;
      end
    endcase
  end

  // A step waits in APPLY until its queues have room
  logic apply_blocked;

  always_comb begin
    case (plan)
      STEP_CT_END: apply_blocked = op_full || job_full;
      STEP_CIPHER: apply_blocked = op_full || job_full;
      STEP_TAG:    apply_blocked = op_full;
      STEP_ADVANCE: apply_blocked = op_full && emitted < plan_target;
      default:     apply_blocked = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DECIDE;
          end
        end
        DECIDE: begin
          phase <= OPEN;
        end
        OPEN: begin
          if (!op_full) begin
            phase <= PLAN;
          end
        end
        PLAN: begin
          if (plan_finish) begin
            phase <= FINISH;
          end else if (!plan_wait) begin
            phase <= APPLY;
          end
        end
        APPLY: begin
          if (plan == STEP_READ) begin
            phase <= COLLECT;
          end else if (!apply_blocked) begin
            phase <= PLAN;
          end
        end
        COLLECT: begin
          if (collect_header_done) begin
            phase <= CHECK;
          end else begin
            phase <= PLAN;
          end
        end
        CHECK: begin
          if (!(plausible && crypto_record) || !op_full) begin
            phase <= PLAN;
          end
        end
        FINISH: begin
          if (!op_full) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Context and segment state
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (start) begin
          mode           <= start_mode;
          flow_state     <= state0_data[34:32];
          resume         <= state0_data[35];
          record_offset  <= state0_data[50:36];
          header         <= state0_data[90:51];
          explicit_nonce <= state0_data[154:91];
          record_number  <= state0_data[218:155];
          candidate_seq  <= state0_data[250:219];
          static_iv      <= key1_data[223:128];
          aes256         <= key1_data[224];
          tls13          <= key1_data[225];
          sequence_match <= (state0_data[31:0] == tcp_seq);
          slot_ok        <= slot_valid[slot];
          payload_end    <= {9'd0, payload_offset} + {1'b0, payload_length};
          next_sequence  <= tcp_seq + {16'd0, payload_length};
          if (start_mode == MODE_CONFIG) begin
            candidate_seq <= config_sequence;
            status_kind   <= config_kind;
          end else begin
            status_kind <= (start_mode == MODE_TRACK) ? 3'd1 : 3'd0;
          end
        end
      end
      DECIDE: begin
        ct_end_upper    <= record_ct_end;
        record_total    <= record_length[14:0] + 15'd5;
        position        <= '0;
        emitted         <= '0;
        search_position <= '0;
        parked          <= 1'b0;
        ct_end_pending  <= 1'b0;
        first_job       <= 1'b1;
        seq_mismatch    <= 1'b0;
        request_raised  <= 1'b0;
        resume_hit      <= 1'b0;
        resume_offset   <= '0;
        streaming       <= !head_tail_valid;
        track           <= 1'b0;
        if (mode == MODE_TRACK) begin
          if (!slot_ok) begin
            status_kind <= 3'd0;
          end else if (payload_length != 16'd0) begin
            track      <= 1'b1;
            position   <= {7'd0, payload_offset};
            if (!sequence_match || (head_tail_valid && {3'b0, byte_count} < payload_end)) begin
              flow_state    <= SEARCH;
              resume        <= 1'b0;
              record_offset <= '0;
              seq_mismatch  <= 1'b1;
            end
            if (head_tail_valid && {3'b0, byte_count} < payload_end) begin
              parked <= 1'b1;
            end
          end
        end
      end
      APPLY: begin
        case (plan)
          STEP_CT_END: begin
            if (!apply_blocked) begin
              ct_end_pending <= 1'b0;
              first_job      <= 1'b0;
            end
          end
          STEP_SEARCH: begin
            if (!plan_found) begin
              parked <= 1'b1;
            end else if ({1'b0, plan_length} < minimum_length) begin
              search_position <= plan_candidate + 14'd1;
            end else begin
              flow_state    <= CONFIRM;
              candidate_seq <= tcp_seq + {18'd0, plan_candidate};
              record_number <= '0;
              record_offset <= 15'd5;
              header[39:24] <= {plan_length[7:0], 1'b0, plan_length[14:8]};
              ct_end_upper  <= plan_ct_end;
              record_total  <= plan_length + 15'd5;
              position      <= {7'd0, payload_offset} + {1'b0, plan_candidate} + 15'd5;
            end
          end
          STEP_ADVANCE: begin
            if (!apply_blocked && emitted < plan_target) begin
              emitted <= plan_target;
            end
          end
          STEP_RESUME: begin
            resume        <= 1'b0;
            resume_hit    <= 1'b1;
            resume_offset <= position[13:0] - {6'd0, payload_offset};
          end
          STEP_CIPHER: begin
            if (!apply_blocked) begin
              position       <= step_end;
              emitted        <= step_end;
              record_offset  <= record_offset + plan_step;
              ct_end_pending <= plan_last;
              if (end_block != first_block) begin
                first_job <= 1'b0;
              end
            end
          end
          STEP_TAG, STEP_SKIP: begin
            if (!apply_blocked) begin
              position <= step_end;
              if (plan == STEP_TAG) begin
                emitted <= step_end;
              end
              if (plan_last) begin
                record_offset <= '0;
                record_number <= record_number_next;
              end else begin
                record_offset <= record_offset + plan_step;
              end
            end
          end
          default: begin
            position <= position;
          end
        endcase
      end
      COLLECT: begin
        header         <= prefix_next[39:0];
        explicit_nonce <= prefix_next[103:40];
        position       <= position + {11'd0, plan_count};
        record_offset  <= record_offset + {11'd0, plan_count};
        // A record without ciphertext ends its ciphertext with its prefix;
        // if the header completed in this entry, the check does it instead,
        // because the length is not in the header register yet.
        if (collect_ct_end) begin
          ct_end_pending <= 1'b1;
        end
      end
      CHECK: begin
        ct_end_upper  <= record_ct_end;
        record_total  <= record_length[14:0] + 15'd5;
        if (!plausible) begin
          flow_state     <= SEARCH;
          resume         <= 1'b0;
          request_raised <= 1'b0;
          ct_end_pending <= 1'b0;
          record_offset  <= '0;
          if (header_start[15] || header_start[14:0] < {7'd0, payload_offset}) begin
            search_position <= '0;
          end else begin
            search_position <= header_start[13:0] - {6'd0, payload_offset} + 14'd1;
          end
        end else if (flow_state == CONFIRM) begin
          flow_state     <= WAIT;
          request_raised <= 1'b1;
        end else if (crypto_record && record_offset >= prefix_length && record_offset == record_length[14:0] - 15'd11) begin
          ct_end_pending <= 1'b1;
        end
      end
      default: begin
        position <= position;
      end
    endcase
  end

  assign idle = (phase == IDLE);

endmodule
