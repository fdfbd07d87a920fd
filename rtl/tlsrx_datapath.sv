// Crypto datapath: applies the tracker's operations to the packet entries,
// which are read from the ingress buffer in order and written to the egress
// buffer. Ciphertext is gathered in record alignment in the block register,
// which holds the ciphertext bytes of the current block below the fill mark
// and its unused keystream bytes above it, so a block split across segments
// is carried as one word; during the tag bytes it holds the computed tag.
// A cipher or tag step takes two cycles: the byte range, rotation and fill
// of the step are registered in the first and applied in the second.

module tlsrx_datapath (
  input  logic         clk,
  input  logic         rst,

  // operations from the tracker
  input  logic         op_available,
  input  logic [92:0]  op_head,
  output logic         op_pop,
  output logic         idle,

  // ingress reads
  output logic         read_enable,
  output logic [6:0]   read_addr,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  output logic         free_slot,

  // context
  output logic [5:0]   slot,
  output logic         key1_read,
  input  logic [255:0] key1_data,
  output logic         state1_read,
  output logic         state1_write,
  input  logic [255:0] state1_data,
  output logic [255:0] state1_write_data,

  // GHASH unit
  output logic         ghash_load,
  output logic [127:0] ghash_load_h,
  output logic [127:0] ghash_load_acc,
  output logic         ghash_valid,
  input  logic         ghash_ready,
  output logic [127:0] ghash_block,
  input  logic         ghash_idle,
  input  logic [127:0] ghash_acc,

  // keystream
  input  logic         keystream_valid,
  input  logic [127:0] keystream,
  output logic         keystream_pop,

  // egress buffer
  output logic         egress_write,
  output logic [6:0]   egress_addr,
  output logic [127:0] egress_data,
  output logic         egress_alloc,
  input  logic         egress_full,
  output logic         egress_ready,
  output logic         egress_ready_last,
  output logic         status_push,
  output logic [77:0]  status_data,
  input  logic         status_full
);

  localparam logic [3:0] OP_START  = 4'd0;
  localparam logic [3:0] OP_COPY   = 4'd1;
  localparam logic [3:0] OP_DROP   = 4'd2;
  localparam logic [3:0] OP_CIPHER = 4'd3;
  localparam logic [3:0] OP_TAG    = 4'd4;
  localparam logic [3:0] OP_AAD    = 4'd5;
  localparam logic [3:0] OP_CT_END = 4'd6;
  localparam logic [3:0] OP_END    = 4'd7;

  // Current operation
  logic        current_valid;
  logic [92:0] current;
  logic        current_done;
  logic [3:0]  op_type;
  logic [88:0] payload;

  assign op_type = current[3:0];
  assign payload = current[92:4];
  // The next operation is taken in the cycle after the current one is done,
  // which keeps the step control off the queue pointers.
  assign op_pop  = op_available && !current_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (current_done) begin
      current_valid <= 1'b0;
    end else if (op_pop) begin
      current_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (op_pop) begin
      current <= op_head;
    end
  end

  // Operation fields, decoded when the operation is taken
  logic [3:0]  head_type;
  logic [14:0] head_end;
  logic [14:0] head_last;
  logic        positional;
  logic        range_op;
  logic        cipher_op;
  logic        tag_op;
  logic        end_op;
  logic        drop_op;
  logic        config_end;
  logic [13:0] op_start;
  logic [14:0] op_end;
  logic [9:0]  op_last_entry;
  logic [4:0]  op_end_offset;
  logic        op_last_full;
  logic [13:0] byte_count;

  assign head_type = op_head[3:0];

  always_comb begin
    if (head_type == OP_END) begin
      head_end = {1'b0, op_head[81:68]};
    end else if (head_type == OP_CIPHER || head_type == OP_TAG) begin
      head_end = {1'b0, op_head[31:18]};
    end else begin
      head_end = {1'b0, op_head[17:4]};
    end
  end

  assign head_last = head_end - 15'd1;

  // The last block ends at the low bits of op_end, or is full when they are zero
  assign op_end_offset = {op_last_full, op_end[3:0]};

  always_ff @(posedge clk) begin
    if (op_pop) begin
      range_op      <= head_type == OP_CIPHER || head_type == OP_TAG;
      cipher_op     <= head_type == OP_CIPHER;
      tag_op        <= head_type == OP_TAG;
      end_op        <= head_type == OP_END;
      config_end    <= head_type == OP_END && op_head[82];
      drop_op       <= head_type == OP_DROP || (head_type == OP_END && op_head[82]);
      positional    <= head_type == OP_COPY || head_type == OP_DROP || head_type == OP_CIPHER || head_type == OP_TAG || head_type == OP_END;
      op_end        <= head_end;
      op_last_entry <= head_last[13:4];
      op_last_full  <= head_last[3:0] == 4'hF;
    end
  end

  assign byte_count = payload[77:64];
  assign op_start   = payload[13:0];

  // Segment registers
  logic         crypto;
  logic [5:0]   base;
  logic [5:0]   egress_slot;
  logic [14:0]  cursor;
  logic         op_started;
  logic         decrypted;
  logic         auth_fail;
  logic [3:0]   tags_checked;

  // Block register
  logic [127:0] block;
  logic [4:0]   fill;
  logic         block_has_ct;
  logic         tag_phase;
  logic [3:0]   tag_index;
  logic         tag_mismatch;

  // Entries: the work entry, a second one, and one read in flight
  logic         entry_valid;
  logic [127:0] entry;
  logic         next_valid;
  logic [127:0] next_entry;
  logic         arriving;
  logic [9:0]   fetch_index;
  logic         fetch_allowed;
  logic         entry_consumed;

  assign fetch_allowed = current_valid && positional && op_end != 15'd0 && fetch_index <= op_last_entry;
  assign read_addr     = {base, 1'b0} + fetch_index[6:0];

  logic [1:0] held_entries;

  assign held_entries = {1'b0, entry_valid} + {1'b0, next_valid} + {1'b0, arriving} - {1'b0, entry_consumed};
  assign read_enable  = fetch_allowed && held_entries <= 2'd1;

  // Position flags of the work entry. They are kept in registers and moved
  // along with the cursor, so the step control never compares the cursor
  // with the operation's range.
  logic [9:0] entry_index;
  logic [10:0] following_index;
  logic       at_first;
  logic       at_last;
  logic       op_finished;
  logic       step_go;
  logic       entry_done;

  assign entry_index = cursor[13:4];

  // The end operation is finished only once a partly used last entry has
  // been written out
  always_ff @(posedge clk) begin
    if (op_pop) begin
      at_first    <= op_head[17:8] == entry_index;
      at_last     <= (head_end[3:0] == 4'd0) ? head_end[13:4] == following_index[9:0] : head_end[13:4] == entry_index;
      op_finished <= cursor >= head_end && (head_type != OP_END || cursor[3:0] == 4'd0);
    end else if (step_go) begin
      if (at_last) begin
        op_finished <= 1'b1;
      end
      if (entry_done) begin
        at_first <= op_start[13:4] == following_index[9:0];
        at_last  <= op_last_entry == following_index[9:0];
      end
    end
  end

  // Range of a copy, drop or end step
  logic [4:0] range_end;

  assign range_end = at_last ? op_end_offset : 5'd16;

  // Range of a cipher or tag step, registered in the cycle before the step.
  // A full or empty block register takes the next keystream block first; a
  // range that runs past the block end completes the block.
  logic        skip_entry;
  logic [4:0]  range_start;
  logic [4:0]  range_count;
  logic        block_empty;
  logic [4:0]  effective_fill;
  logic [5:0]  fill_end;
  logic        block_cross;
  logic [3:0]  shift;

  always_comb begin
    skip_entry  = 1'b0;
    range_start = {1'b0, cursor[3:0]};
    if (!op_started) begin
      if (at_first) begin
        range_start = {1'b0, op_start[3:0]};
      end else begin
        skip_entry = 1'b1;
      end
    end
  end

  assign range_count    = range_end - range_start;
  assign block_empty    = fill == 5'd16;
  assign effective_fill = block_empty ? 5'd0 : fill;
  assign fill_end       = {1'b0, effective_fill} + {1'b0, range_count};
  assign block_cross    = fill_end > 6'd16;
  assign shift          = tag_op ? (tag_index - range_start[3:0]) : (effective_fill[3:0] - range_start[3:0]);

  logic        prepared;
  logic        step_skip;
  logic        step_done;
  logic [3:0]  step_end;
  logic [3:0]  step_shift;
  logic        step_empty;
  logic        step_cross;
  logic [4:0]  step_fill;
  logic        step_tag_end;
  logic [3:0]  step_tag_index;
  logic [15:0] step_mask;
  logic [15:0] key_from_block;
  logic [15:0] complete_from_entry;
  logic [15:0] next_from_entry;
  logic [15:0] next_from_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      prepared <= 1'b0;
    end else begin
      prepared <= current_valid && range_op && !step_go;
    end
  end

  always_ff @(posedge clk) begin
    step_skip      <= skip_entry;
    step_done      <= skip_entry || range_end == 5'd16;
    step_end       <= range_end[3:0];
    step_shift     <= shift;
    step_empty     <= block_empty;
    step_cross     <= block_cross;
    step_fill      <= block_cross ? 5'(fill_end - 6'd16) : fill_end[4:0];
    step_tag_end   <= tag_index + range_count[3:0] == 4'd0;
    step_tag_index <= tag_index + range_count[3:0];
    for (int j = 0; j < 16; j++) begin
      step_mask[j]           <= !skip_entry && (5'(j) >= range_start) && (5'(j) < range_end);
      key_from_block[j]      <= tag_op || (5'(j) >= effective_fill && !block_empty);
      complete_from_entry[j] <= 5'(j) >= effective_fill;
      if (block_cross) begin
        next_from_entry[j] <= 6'(j) < fill_end - 6'd16;
        next_from_key[j]   <= 6'(j) >= fill_end - 6'd16;
      end else begin
        next_from_entry[j] <= 5'(j) >= effective_fill && 6'(j) < fill_end;
        next_from_key[j]   <= !(5'(j) >= effective_fill && 6'(j) < fill_end) && block_empty;
      end
    end
  end

  // Rotation of the entry into block position and of the keystream into
  // entry position
  logic [127:0] entry_in_block;
  logic [127:0] key_in_block;
  logic [127:0] key_in_entry;
  logic [127:0] tag_in_entry;
  logic [127:0] completed_block;
  logic [127:0] block_next;
  logic [3:0]   source_byte;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      source_byte              = 4'(j) - step_shift;
      entry_in_block[8*j +: 8] = entry[8*source_byte +: 8];
      key_in_block[8*j +: 8]   = key_from_block[j] ? block[8*j +: 8] : keystream[8*j +: 8];
    end
    for (int i = 0; i < 16; i++) begin
      source_byte            = 4'(i) + step_shift;
      key_in_entry[8*i +: 8] = key_in_block[8*source_byte +: 8];
      tag_in_entry[8*i +: 8] = block[8*source_byte +: 8];
    end
    for (int j = 0; j < 16; j++) begin
      if (complete_from_entry[j]) begin
        completed_block[8*j +: 8] = entry_in_block[8*j +: 8];
      end else if (step_empty) begin
        completed_block[8*j +: 8] = keystream[8*j +: 8];
      end else begin
        completed_block[8*j +: 8] = block[8*j +: 8];
      end
      if (next_from_entry[j]) begin
        block_next[8*j +: 8] = entry_in_block[8*j +: 8];
      end else if (next_from_key[j]) begin
        block_next[8*j +: 8] = keystream[8*j +: 8];
      end else begin
        block_next[8*j +: 8] = block[8*j +: 8];
      end
    end
  end

  // Processed entry and tag compare. A tag step always takes its bytes from
  // the computed tag in the block register, so the compare reads that
  // register alone and stays off the keystream queue's read path.
  logic [127:0] entry_out;
  logic         byte_mismatch;

  always_comb begin
    byte_mismatch = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (cipher_op && step_mask[i]) begin
        entry_out[8*i +: 8] = entry[8*i +: 8] ^ key_in_entry[8*i +: 8];
      end else begin
        entry_out[8*i +: 8] = entry[8*i +: 8];
      end
      if (step_mask[i] && entry[8*i +: 8] != tag_in_entry[8*i +: 8]) begin
        byte_mismatch = 1'b1;
      end
    end
  end

  // Blocks for GHASH outside the cipher step
  logic [127:0] aad_block;
  logic [127:0] length_block;
  logic [127:0] partial_block;
  logic [63:0]  aad_number;
  logic [14:0]  ct_length;

  assign aad_number = payload[87:24];
  assign ct_length  = payload[14:0];

  always_comb begin
    aad_block = '0;
    if (payload[88]) begin
      aad_block[7:0]   = payload[23:16];
      aad_block[15:8]  = 8'h03;
      aad_block[23:16] = 8'h03;
      aad_block[31:24] = payload[15:8];
      aad_block[39:32] = payload[7:0];
    end else begin
      for (int i = 0; i < 8; i++) begin
        aad_block[8*i +: 8] = aad_number[56 - 8*i +: 8];
      end
      aad_block[71:64]   = payload[23:16];
      aad_block[79:72]   = 8'h03;
      aad_block[87:80]   = 8'h03;
      aad_block[95:88]   = payload[15:8];
      aad_block[103:96]  = payload[7:0];
    end
    length_block          = '0;
    length_block[63:56]   = payload[15] ? 8'd40 : 8'd104;
    length_block[105:104] = ct_length[14:13];
    length_block[119:112] = ct_length[12:5];
    length_block[127:120] = {ct_length[4:0], 3'd0};
    for (int j = 0; j < 16; j++) begin
      partial_block[8*j +: 8] = (5'(j) < fill) ? block[8*j +: 8] : 8'd0;
    end
  end

  // Sequencer for the multi-cycle operations
  logic [2:0] sub_step;

  // Positional step; a cipher or tag step goes only once it is prepared
  logic write_entry;
  logic needs_key;
  logic sends_block;
  logic step_ready;
  logic processes;
  logic skipped;

  assign skipped     = range_op && step_skip;
  assign processes   = range_op && prepared && !op_finished && !step_skip;
  assign entry_done  = positional && !op_finished && (range_op ? step_done : (range_end == 5'd16 || (end_op && at_last)));
  assign write_entry = entry_done && !drop_op;
  assign needs_key   = processes && cipher_op && (step_empty || step_cross);
  assign sends_block = processes && cipher_op && ((step_empty && block_has_ct) || step_cross);
  assign step_ready  = entry_valid && (!needs_key || keystream_valid) && !(write_entry && !entry_index[0] && egress_full);
  assign step_go     = current_valid && positional && !op_finished && (prepared || !range_op) && step_ready && (!sends_block || ghash_ready);

  // Finishing a packet
  logic [10:0] entry_count;
  logic        finalize;

  assign entry_count = 11'(({1'b0, byte_count} + 15'd15) >> 4);
  assign finalize    = current_valid && end_op && op_finished;

  // Status word of the packet
  logic [63:0] status;

  always_comb begin
    status = payload[63:0];
    if (!config_end) begin
      status[15]    = decrypted;
      status[17]    = auth_fail;
      status[21:18] = tags_checked;
    end
  end

  // Control outputs
  always_comb begin
    current_done      = 1'b0;
    keystream_pop     = 1'b0;
    ghash_valid       = 1'b0;
    ghash_block       = completed_block;
    ghash_load        = 1'b0;
    key1_read         = 1'b0;
    state1_read       = 1'b0;
    state1_write      = 1'b0;
    status_push       = 1'b0;
    egress_alloc      = 1'b0;
    entry_consumed    = 1'b0;
    free_slot         = 1'b0;
    if (current_valid) begin
      case (op_type)
        OP_START: begin
          if (!payload[6]) begin
            current_done = 1'b1;
          end else if (sub_step == 3'd0) begin
            key1_read   = 1'b1;
            state1_read = 1'b1;
          end else begin
            ghash_load   = 1'b1;
            current_done = 1'b1;
          end
        end
        OP_AAD: begin
          ghash_block  = aad_block ^ ghash_acc;
          ghash_valid  = ghash_idle;
          current_done = ghash_idle && ghash_ready;
        end
        OP_CT_END: begin
          case (sub_step)
            3'd0: begin
              ghash_block = block_empty ? block : partial_block;
              ghash_valid = block_has_ct;
            end
            3'd1: begin
              ghash_block = length_block;
              ghash_valid = 1'b1;
            end
            default: begin
              keystream_pop = ghash_idle && keystream_valid;
              current_done  = ghash_idle && keystream_valid;
            end
          endcase
        end
        default: begin
          if (finalize) begin
            case (sub_step)
              3'd0: begin
                ghash_block = block;
                ghash_valid = crypto && block_empty && block_has_ct;
              end
              3'd1: begin
                state1_write = crypto && ghash_idle;
              end
              3'd2: begin
                egress_alloc = config_end && !egress_full;
              end
              3'd3: begin
                egress_alloc = 1'b0;
              end
              default: begin
                status_push  = !status_full;
                current_done = !status_full;
                free_slot    = !status_full && entry_count[0];
              end
            endcase
          end else if (op_finished) begin
            current_done = !end_op;
          end else begin
            keystream_pop  = step_go && needs_key;
            ghash_valid    = current_valid && step_ready && sends_block;
            ghash_block    = (step_empty && !step_cross) ? block : completed_block;
            entry_consumed = step_go && entry_done;
            egress_alloc   = step_go && write_entry && !entry_index[0];
            free_slot      = step_go && entry_done && entry_index[0];
            current_done   = step_go && !end_op && !skipped && at_last;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_pop && op_head[3:0] == OP_START) begin
      slot <= op_head[16:11];
    end
  end

  assign ghash_load_h      = key1_data[127:0];
  assign ghash_load_acc    = state1_data[127:0];
  assign state1_write_data = {block, tag_phase ? {127'd0, tag_mismatch} : ghash_acc};
  assign status_data       = {config_end ? 14'd8 : byte_count, status};

  // Sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_step <= '0;
    end else if (current_done) begin
      sub_step <= '0;
    end else if (current_valid) begin
      case (op_type)
        OP_START: begin
          sub_step <= 3'd1;
        end
        OP_CT_END: begin
          if (sub_step == 3'd0 && (!block_has_ct || ghash_ready)) begin
            sub_step <= 3'd1;
          end else if (sub_step == 3'd1 && ghash_ready) begin
            sub_step <= 3'd2;
          end
        end
        default: begin
          if (finalize) begin
            case (sub_step)
              3'd0: begin
                if (!(crypto && block_empty && block_has_ct) || ghash_ready) begin
                  sub_step <= 3'd1;
                end
              end
              3'd1: begin
                if (!crypto || ghash_idle) begin
                  sub_step <= config_end ? 3'd2 : 3'd4;
                end
              end
              3'd2: begin
                if (!egress_full) begin
                  sub_step <= 3'd3;
                end
              end
              default: begin
                sub_step <= 3'd4;
              end
            endcase
          end
        end
      endcase
    end
  end

  // Entry pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      arriving    <= 1'b0;
      entry_valid <= 1'b0;
      next_valid  <= 1'b0;
    end else begin
      arriving <= read_enable && read_grant;
      if (current_valid && op_type == OP_START) begin
        entry_valid <= 1'b0;
        next_valid  <= 1'b0;
      end else if (!entry_valid || entry_consumed) begin
        if (next_valid) begin
          entry_valid <= 1'b1;
          next_valid  <= arriving;
        end else begin
          entry_valid <= arriving;
          next_valid  <= 1'b0;
        end
      end else if (arriving) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_valid || entry_consumed) begin
      if (next_valid) begin
        entry      <= next_entry;
        next_entry <= read_data;
      end else begin
        entry <= read_data;
      end
    end else begin
      if (arriving) begin
        next_entry <= read_data;
      end
      if (step_go && cipher_op && processes) begin
        entry <= entry_out;
      end
    end
  end

  // Egress writes, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_write <= 1'b0;
    end else begin
      egress_write <= (step_go && write_entry) || (finalize && config_end && (sub_step == 3'd2 ? !egress_full : sub_step == 3'd3));
    end
    if (finalize) begin
      egress_addr <= {egress_slot, sub_step == 3'd3};
      egress_data <= (sub_step == 3'd2) ? {64'd0, status} : '0;
    end else begin
      egress_addr <= {egress_slot, entry_index[0]};
      egress_data <= entry_out;
    end
  end

  // Ready reports: a beat is reported once the next beat starts, or at the
  // end of its packet, so its last flag is known
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_ready      <= 1'b0;
      egress_ready_last <= 1'b0;
    end else begin
      egress_ready      <= (step_go && write_entry && !entry_index[0] && entry_index != 10'd0) || status_push;
      egress_ready_last <= status_push;
    end
  end

  // Segment state
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_slot <= '0;
    end else if (step_go && write_entry && entry_index[0]) begin
      egress_slot <= egress_slot + 6'd1;
    end else if (finalize && status_push && (config_end || entry_count[0])) begin
      egress_slot <= egress_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_index <= '0;
    end else if (current_valid && op_type == OP_START) begin
      fetch_index <= '0;
    end else if (read_enable && read_grant) begin
      fetch_index <= fetch_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (current_valid && op_type == OP_START) begin
      crypto       <= payload[6];
      base         <= payload[5:0];
      cursor          <= '0;
      following_index <= 11'd1;
      decrypted       <= 1'b0;
      auth_fail    <= 1'b0;
      tags_checked <= '0;
      op_started   <= 1'b0;
      if (payload[6] && sub_step != 3'd0) begin
        block        <= state1_data[255:128];
        tag_mismatch <= state1_data[0];
        fill         <= payload[17:13];
        block_has_ct <= payload[17:13] != 5'd16;
        tag_phase    <= payload[18];
        tag_index    <= payload[22:19];
      end
    end else if (current_valid) begin
      if (current_done) begin
        op_started <= 1'b0;
      end
      case (op_type)
        OP_AAD: begin
          fill         <= 5'd16;
          block_has_ct <= 1'b0;
          tag_phase    <= 1'b0;
        end
        OP_CT_END: begin
          if (sub_step == 3'd2 && ghash_idle && keystream_valid) begin
            block        <= ghash_acc ^ keystream;
            fill         <= 5'd16;
            block_has_ct <= 1'b0;
            tag_phase    <= 1'b1;
            tag_index    <= '0;
            tag_mismatch <= 1'b0;
          end
        end
        default: begin
          if (finalize && sub_step == 3'd0 && crypto && block_empty && block_has_ct && ghash_ready) begin
            block_has_ct <= 1'b0;
          end
          if (step_go) begin
            if (entry_done) begin
              cursor          <= {following_index, 4'd0};
              following_index <= following_index + 11'd1;
            end else if (range_op) begin
              cursor <= {1'b0, entry_index, step_end};
            end else begin
              cursor <= {1'b0, entry_index, range_end[3:0]};
            end
            if (processes) begin
              op_started <= !current_done;
            end
            if (processes && cipher_op) begin
              decrypted    <= 1'b1;
              block        <= block_next;
              fill         <= step_fill;
              block_has_ct <= 1'b1;
            end
            if (processes && tag_op) begin
              if (step_tag_end) begin
                tag_phase    <= 1'b0;
                tag_mismatch <= 1'b0;
                auth_fail    <= auth_fail || tag_mismatch || byte_mismatch;
                if (tags_checked != 4'd15) begin
                  tags_checked <= tags_checked + 4'd1;
                end
              end else begin
                tag_mismatch <= tag_mismatch || byte_mismatch;
              end
              tag_index <= step_tag_index;
            end
          end
        end
      endcase
    end
  end

  assign idle = !current_valid && !op_available;

endmodule
