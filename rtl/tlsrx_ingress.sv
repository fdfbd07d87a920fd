// Ingress buffer and descriptor queue of a slice.
// A beat is written as two 16-byte entries in the cycle after its port
// register and the cycle after that, into one 32-byte slot. Descriptors and
// tail words wait in a 16-entry queue of clock-gated words; the tail is marked
// valid only once the last beat's second entry is in the buffer, so a reader
// that sees the tail never races the write. The head of the queue is seen
// through registers one cycle behind the queue. One read port serves two
// requesters, port A before port B.

module tlsrx_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ing_valid,
  input  logic         ing_first,
  input  logic         ing_last,
  input  logic [255:0] ing_data,
  input  logic [67:0]  ing_desc,
  input  logic [134:0] ing_tail,
  output logic         ing_beat_credit,
  output logic         ing_desc_credit,

  output logic         head_valid,
  output logic [67:0]  head_desc,
  output logic [5:0]   head_base,
  output logic         head_tail_valid,
  output logic [132:0] head_tail,
  output logic [9:0]   arriving_beats,
  input  logic         head_pop,

  input  logic         read_a_enable,
  input  logic [6:0]   read_a_addr,
  input  logic         read_b_enable,
  input  logic [6:0]   read_b_addr,
  output logic         read_b_grant,
  output logic [127:0] read_data,

  input  logic         free_slot
);

  // Port registers
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [255:0] in_data;
  logic [67:0]  in_desc;
  logic [132:0] in_tail;

  // The valid register is not reset, so a beat offered in the first cycle
  // after the reset is taken although the reset is registered once more here.
  always_ff @(posedge clk) begin
    in_valid <= ing_valid;
    in_first <= ing_first;
    in_last  <= ing_last;
    in_data  <= ing_data;
    in_desc  <= ing_desc;
    in_tail  <= {ing_tail[134:19], ing_tail[18:16], ing_tail[13:0]};
  end

  // Second half of the beat
  logic         hold_valid;
  logic         hold_last;
  logic [3:0]   hold_index;
  logic [127:0] hold_data;
  logic [5:0]   write_slot;

  logic [3:0]   queue_write;
  logic [15:0]  read_select;
  logic [4:0]   queue_count;
  logic [3:0]   tail_index;
  logic [9:0]   beat_count;

  assign tail_index = in_first ? queue_write : queue_write - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      write_slot <= '0;
      beat_count <= '0;
    end else begin
      hold_valid <= in_valid;
      if (in_valid && in_first) begin
        beat_count <= '0;
      end else if (hold_valid && beat_count != 10'h3FF) begin
        beat_count <= beat_count + 10'd1;
      end
      if (hold_valid) begin
        write_slot <= write_slot + 6'd1;
      end
    end
    hold_last  <= in_last;
    hold_index <= tail_index;
    hold_data  <= in_data[255:128];
  end

  // Buffer macros, low and high 64 bits of each entry
  logic         write_enable;
  logic [6:0]   write_addr;
  logic [127:0] write_data;
  logic         read_enable;
  logic [6:0]   read_addr;

  assign write_enable = in_valid || hold_valid;
  assign write_addr   = {write_slot, hold_valid};
  assign write_data   = hold_valid ? hold_data : in_data[127:0];
  assign read_enable  = read_a_enable || read_b_enable;
  assign read_addr    = read_a_enable ? read_a_addr : read_b_addr;
  assign read_b_grant = read_b_enable && !read_a_enable;

  tlsrx_regfile_128x64 u_buffer_low (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[63:0])
  );

  tlsrx_regfile_128x64 u_buffer_high (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64]),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[127:64])
  );

  // Descriptor queue
  logic [67:0]  desc_words [16];
  logic [5:0]   base_words [16];
  logic [132:0] tail_words [16];
  logic [15:0]  tail_valid;

  for (genvar i = 0; i < 16; i++) begin : gen_queue
    logic         desc_clk;
    logic         tail_clk;
    logic [67:0]  desc_word;
    logic [5:0]   base_word;
    logic [132:0] tail_word;

    tlsrx_clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (in_valid && in_first && queue_write == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    tlsrx_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (in_valid && in_last && tail_index == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc_word <= in_desc;
      base_word <= write_slot;
    end

    always_ff @(posedge tail_clk) begin
      tail_word <= in_tail;
    end

    assign desc_words[i] = desc_word;
    assign base_words[i] = base_word;
    assign tail_words[i] = tail_word;
  end

  // The read pointer is one-hot, so each select line drives a single
  // word of the head multiplexer.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      read_select <= 16'd1;
      queue_count <= '0;
      tail_valid  <= '0;
    end else begin
      if (in_valid && in_first) begin
        queue_write             <= queue_write + 4'd1;
        tail_valid[queue_write] <= 1'b0;
      end
      if (hold_valid && hold_last) begin
        tail_valid[hold_index] <= 1'b1;
      end
      if (head_pop) begin
        read_select <= {read_select[14:0], read_select[15]};
      end
      queue_count <= queue_count + ((in_valid && in_first) ? 5'd1 : 5'd0) - (head_pop ? 5'd1 : 5'd0);
    end
  end

  // Head registers: a copy of the head word and of the beat count as they
  // stood one cycle earlier. The copy is stale for the cycle after a pop, so
  // the head is shown as not valid in that cycle.
  logic [67:0]  select_desc;
  logic [5:0]   select_base;
  logic [132:0] select_tail;

  always_comb begin
    select_desc = '0;
    select_base = '0;
    select_tail = '0;
    for (int i = 0; i < 16; i++) begin
      if (read_select[i]) begin
        select_desc = select_desc | desc_words[i];
        select_base = select_base | base_words[i];
        select_tail = select_tail | tail_words[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid      <= 1'b0;
      head_tail_valid <= 1'b0;
      arriving_beats  <= '0;
    end else begin
      head_valid      <= queue_count != 5'd0 && !head_pop;
      head_tail_valid <= |(tail_valid & read_select);
      arriving_beats  <= beat_count;
    end
    head_desc <= select_desc;
    head_base <= select_base;
    head_tail <= select_tail;
  end

  // Credits
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_beat_credit <= 1'b0;
      ing_desc_credit <= 1'b0;
    end else begin
      ing_beat_credit <= free_slot;
      ing_desc_credit <= head_pop;
    end
  end

endmodule
