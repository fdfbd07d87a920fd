// Segment scheduler: starts the head packet of the descriptor queue.
// A segment's context (state word 0 and key word 1) is read and handed to the
// record tracker in the next cycle, where the sequence compare sits. A
// configuration command first waits until the pipeline is empty, then reads
// its command entries from the ingress buffer, writes the context words and
// passes the completion status to the tracker.

module tlsrx_scheduler (
  input  logic         clk,
  input  logic         rst,

  // head of the descriptor queue
  input  logic         head_valid,
  input  logic [67:0]  head_desc,
  input  logic [5:0]   head_base,
  input  logic         head_tail_valid,
  input  logic [132:0] head_tail,
  input  logic [9:0]   arriving_beats,

  // pipeline
  input  logic         tracker_idle,
  input  logic         pipeline_idle,
  output logic         tracker_start,
  output logic [1:0]   tracker_mode,
  output logic [2:0]   config_kind,
  output logic [2:0]   config_state,
  output logic [31:0]  config_sequence,

  // ingress reads of command entries
  output logic         read_enable,
  output logic [6:0]   read_addr,
  input  logic [127:0] read_data,

  // context store
  output logic [5:0]   slot,
  output logic         key1_read,
  input  logic         key1_grant,
  output logic         state0_read,
  input  logic [255:0] state0_data,
  input  logic [63:0]  slot_valid,
  output logic         config_key0_write,
  output logic         config_key1_write,
  output logic         config_state0_write,
  output logic         config_state1_write,
  output logic [255:0] config_data,
  output logic         config_set_valid,
  output logic         config_clear_valid
);

  localparam logic [1:0] MODE_PASS   = 2'd0;
  localparam logic [1:0] MODE_TRACK  = 2'd1;
  localparam logic [1:0] MODE_CONFIG = 2'd2;

  localparam logic [2:0] DESC_PASS    = 3'd0;
  localparam logic [2:0] DESC_SEGMENT = 3'd1;
  localparam logic [2:0] DESC_INSTALL = 3'd2;
  localparam logic [2:0] DESC_EVICT   = 3'd3;
  localparam logic [2:0] DESC_ANSWER  = 3'd4;

  localparam logic [2:0] STATE_OFFLOAD = 3'd0;
  localparam logic [2:0] STATE_SEARCH  = 3'd1;
  localparam logic [2:0] STATE_WAIT    = 3'd4;
  localparam logic [2:0] STATE_NONE    = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DRAIN,
    COMMAND,
    HAND_OFF
  } phase_t;

  phase_t       phase;
  logic [2:0]   step;
  logic [127:0] hold;
  logic         apply;
  logic         reject;
  logic         sum_carry;
  logic [2:0]   answer_state;
  logic [2:0]   kind;
  logic         startable;

  assign kind      = head_desc[2:0];
  assign slot      = head_desc[8:3];
  assign startable = head_valid && tracker_idle && (head_tail_valid || arriving_beats >= 10'd64);

  // Command sequence: which entry each step reads
  logic       command_read;
  logic [2:0] command_entry;

  always_comb begin
    command_read  = 1'b0;
    command_entry = 3'd0;
    if (phase == COMMAND) begin
      if (kind == DESC_INSTALL) begin
        case (step)
          3'd0: begin
            command_read  = 1'b1;
            command_entry = 3'd2;
          end
          3'd1: begin
            command_read  = 1'b1;
            command_entry = 3'd3;
          end
          3'd2: begin
            command_read  = 1'b1;
            command_entry = 3'd1;
          end
          3'd3: begin
            command_read  = 1'b1;
            command_entry = 3'd0;
          end
          3'd4: begin
            command_read  = 1'b1;
            command_entry = 3'd4;
          end
          default: begin
            command_read = 1'b0;
          end
        endcase
      end else if (step == 3'd0) begin
        command_read = 1'b1;
      end
    end
  end

  assign read_enable = command_read;
  assign read_addr   = {head_base, 1'b0} + {4'd0, command_entry};

  // Command fields of entry 0, bytes past the packet end read as zero
  logic [31:0] command_sequence;
  logic [13:0] byte_count;

  assign byte_count = head_tail[13:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (!head_tail_valid || byte_count > 14'(4 + i)) begin
        command_sequence[8*i +: 8] = read_data[32 + 8*i +: 8];
      end else begin
        command_sequence[8*i +: 8] = 8'd0;
      end
    end
  end

  // Answer check on the flow's state word
  logic [2:0]  stored_state;
  logic [31:0] requested_sequence;
  logic [63:0] record_number;

  assign stored_state       = state0_data[34:32];
  assign requested_sequence = state0_data[250:219];
  assign record_number      = state0_data[218:155];

  // Context reads
  assign key1_read   = (phase == IDLE) && startable && kind == DESC_SEGMENT;
  // The answer reads the state word for its check and again before its
  // write, so the write takes a fresh copy.
  assign state0_read = (key1_read && key1_grant) || (phase == COMMAND && kind == DESC_ANSWER && (step == 3'd0 || step == 3'd5));

  // Configuration writes
  always_comb begin
    config_key0_write   = 1'b0;
    config_key1_write   = 1'b0;
    config_state0_write = 1'b0;
    config_state1_write = 1'b0;
    config_set_valid    = 1'b0;
    config_clear_valid  = 1'b0;
    config_data         = '0;
    if (phase == COMMAND) begin
      case (kind)
        DESC_INSTALL: begin
          case (step)
            3'd2: begin
              config_key0_write = 1'b1;
              config_data       = {read_data, hold};
            end
            3'd4: begin
              config_state0_write       = 1'b1;
              config_data[31:0]         = read_data[63:32];
              config_data[34:32]        = STATE_OFFLOAD;
              config_data[218:155]      = read_data[127:64];
            end
            3'd5: begin
              config_key1_write    = 1'b1;
              config_data[127:0]   = read_data;
              config_data[223:128] = hold[95:0];
              config_data[225:224] = hold[127:126];
            end
            3'd6: begin
              config_state1_write = 1'b1;
              config_set_valid    = 1'b1;
            end
            default: begin
              config_data = '0;
            end
          endcase
        end
        DESC_EVICT: begin
          config_clear_valid = (step == 3'd1);
        end
        DESC_ANSWER: begin
          // A reject sends the flow back to search, as a mismatch does
          if (step == 3'd6 && apply && reject) begin
            config_state0_write = 1'b1;
            config_data         = state0_data;
            config_data[34:32]  = STATE_SEARCH;
            config_data[35]     = 1'b0;
            config_data[50:36]  = '0;
          end else if (step == 3'd6 && apply) begin
            config_state0_write  = 1'b1;
            config_data          = state0_data;
            config_data[34:32]   = STATE_OFFLOAD;
            config_data[35]      = 1'b1;
            config_data[218:155] = hold[127:64];
          end
        end
        default: begin
          config_data = '0;
        end
      endcase
    end
  end

  // Sequencer
  logic [2:0] last_step;

  always_comb begin
    case (kind)
      DESC_INSTALL: last_step = 3'd6;
      DESC_ANSWER:  last_step = 3'd6;
      default:      last_step = 3'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      step  <= '0;
    end else begin
      case (phase)
        IDLE: begin
          step <= '0;
          if (startable) begin
            if (kind == DESC_PASS) begin
              phase <= HAND_OFF;
            end else if (kind == DESC_SEGMENT) begin
              if (key1_grant) begin
                phase <= LOAD;
              end
            end else begin
              phase <= DRAIN;
            end
          end
        end
        LOAD: begin
          phase <= IDLE;
        end
        DRAIN: begin
          if (pipeline_idle) begin
            phase <= COMMAND;
          end
        end
        COMMAND: begin
          step <= step + 3'd1;
          if (step == last_step) begin
            phase <= HAND_OFF;
          end
        end
        HAND_OFF: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Command registers
  always_ff @(posedge clk) begin
    if (phase == COMMAND) begin
      case (kind)
        DESC_INSTALL: begin
          if (step == 3'd1) begin
            hold <= read_data;
          end
          if (step == 3'd3) begin
            hold[95:0] <= read_data[95:0];
          end
          if (step == 3'd4) begin
            hold[127:126]   <= read_data[9:8];
            config_sequence <= command_sequence;
          end
        end
        // The answer's number goes to hold[127:64] and the counted records
        // to hold[63:0]. The sum is formed 16 bits a step in steps 2 to 5,
        // both operands shifting down as the sum comes in at the top.
        DESC_ANSWER: begin
          if (step == 3'd1) begin
            hold            <= {read_data[127:64], record_number};
            sum_carry       <= 1'b0;
            config_sequence <= command_sequence;
            apply           <= slot_valid[slot] && stored_state == STATE_WAIT && requested_sequence == command_sequence;
            reject          <= read_data[8];
            if (slot_valid[slot]) begin
              answer_state <= stored_state;
            end else begin
              answer_state <= STATE_NONE;
            end
          end
          if (step >= 3'd2 && step <= 3'd5) begin
            {sum_carry, hold[127:112]} <= {1'b0, hold[79:64]} + {1'b0, hold[15:0]} + {16'd0, sum_carry};
            hold[111:64]               <= hold[127:80];
            hold[63:0]                 <= {16'd0, hold[63:16]};
          end
        end
        default: begin
          if (step == 3'd1) begin
            config_sequence <= command_sequence;
          end
        end
      endcase
    end
  end

  // Completion status
  always_comb begin
    case (kind)
      DESC_INSTALL: begin
        config_kind  = 3'd2;
        config_state = STATE_OFFLOAD;
      end
      DESC_EVICT: begin
        config_kind  = 3'd3;
        config_state = STATE_NONE;
      end
      DESC_ANSWER: begin
        config_kind = apply ? 3'd4 : 3'd5;
        if (apply && reject) begin
          config_state = STATE_SEARCH;
        end else if (apply) begin
          config_state = STATE_OFFLOAD;
        end else begin
          config_state = answer_state;
        end
      end
      default: begin
        config_kind  = 3'd6;
        config_state = STATE_NONE;
      end
    endcase
  end

  assign tracker_start = (phase == LOAD) || (phase == HAND_OFF);
  assign tracker_mode  = (phase == LOAD) ? MODE_TRACK : (kind == DESC_PASS) ? MODE_PASS : MODE_CONFIG;

endmodule
