// Egress buffer: 64 beat slots of two 16-byte entries, the status words of
// finished packets, and the grant pipeline. A grant taken by the port
// register at edge n reads the two entries of the oldest unsent beat in the
// two cycles after n+1 and puts the beat on the port register at edge n+4.

module tlsrx_egress #(
  parameter int STATUS_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // datapath side
  input  logic         write_enable,
  input  logic [6:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         alloc,
  output logic         full,
  input  logic         ready,
  input  logic         ready_last,
  input  logic         status_push,
  input  logic [77:0]  status_data,
  output logic         status_full,

  // slice ports
  output logic         egr_ready,
  output logic         egr_ready_last,
  input  logic         egr_grant,
  output logic         egr_valid,
  output logic         egr_last,
  output logic [255:0] egr_data,
  output logic [31:0]  egr_keep,
  output logic [63:0]  egr_status
);

  // Port registers for the reports and the grant
  logic grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_ready      <= 1'b0;
      egr_ready_last <= 1'b0;
      grant          <= 1'b0;
    end else begin
      egr_ready      <= ready;
      egr_ready_last <= ready_last;
      grant          <= egr_grant;
    end
  end

  // Last flags of reported beats
  logic [63:0] last_flags;
  logic [5:0]  report_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_slot <= '0;
    end else if (ready) begin
      report_slot <= report_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      last_flags[report_slot] <= ready_last;
    end
  end

  // Occupancy
  logic [6:0] used;
  logic       release_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
    end else begin
      used <= used + (alloc ? 7'd1 : 7'd0) - (release_slot ? 7'd1 : 7'd0);
    end
  end

  assign full = (used == 7'd64);

  // Status words
  logic [77:0] status_head;
  logic        status_pop;

  tlsrx_fifo #(
    .WIDTH (78),
    .DEPTH (STATUS_DEPTH)
  ) u_status (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (status_push),
    .push_data (status_data),
    .pop       (status_pop),
    .head      (status_head),
    .empty     (),
    .full      (status_full),
    .count     ()
  );

  // Grant pipeline: low entry read in the cycle after the grant register,
  // high entry in the next one, beat on the port register two cycles later
  logic [5:0]   send_slot;
  logic         first_valid;
  logic [5:0]   first_slot;
  logic         first_last;
  logic         second_valid;
  logic [5:0]   second_slot;
  logic         second_last;
  logic         third_valid;
  logic         third_last;
  logic [127:0] read_data;
  logic         read_enable;
  logic [6:0]   read_addr;

  assign read_enable  = first_valid || second_valid;
  assign read_addr    = first_valid ? {first_slot, 1'b0} : {second_slot, 1'b1};
  assign release_slot = third_valid;
  assign status_pop   = third_valid && third_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_slot    <= '0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
    end else begin
      if (grant) begin
        send_slot <= send_slot + 6'd1;
      end
      first_valid  <= grant;
      second_valid <= first_valid;
      third_valid  <= second_valid;
    end
    first_slot  <= send_slot;
    first_last  <= last_flags[send_slot];
    second_slot <= first_slot;
    second_last <= first_last;
    third_last  <= second_last;
  end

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

  // Keep of the last beat from the packet's byte count
  logic [4:0]  last_bytes;
  logic [31:0] last_keep;

  assign last_bytes = status_head[68:64] - 5'd1;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      last_keep[i] = (5'(i) <= last_bytes);
    end
  end

  // Output port registers. The upper half of egr_data loads every read word,
  // so it holds the low entry for the cycle until the high entry is read.
  always_ff @(posedge clk) begin
    if (rst) begin
      egr_valid <= 1'b0;
      egr_last  <= 1'b0;
    end else begin
      egr_valid <= third_valid;
      egr_last  <= third_valid && third_last;
    end
    egr_data   <= {read_data, egr_data[255:128]};
    egr_keep   <= third_last ? last_keep : 32'hFFFF_FFFF;
    egr_status <= third_last ? status_head[63:0] : 64'd0;
  end

endmodule
