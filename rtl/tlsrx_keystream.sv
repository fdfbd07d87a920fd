// Counter issuer and keystream queue.
// Jobs from the tracker are expanded into AES requests for consecutive
// counter blocks. A request is only made while the keystream queue has room
// for its result, because the AES engine cannot be held. The first job of a
// segment reads the flow's key in the cycle in which the previous request is
// taken, so the key word is in place for the next request with no gap.

module tlsrx_keystream #(
  parameter int DEPTH     = 6,
  parameter int JOB_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // jobs from the tracker
  input  logic         job_push,
  input  logic [125:0] job_data,
  output logic         job_full,
  output logic         job_empty,

  // key word 0
  output logic         key_read,
  output logic [5:0]   key_slot,
  input  logic [255:0] key_data,

  // AES counter engine
  output logic         req_valid,
  input  logic         req_ready,
  output logic [255:0] req_key,
  output logic         req_aes256,
  output logic [127:0] req_block,
  input  logic         out_valid,
  input  logic [127:0] out_block,

  // keystream to the datapath
  output logic         keystream_valid,
  output logic [127:0] keystream,
  input  logic         keystream_pop
);

  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  // Job queue
  logic [125:0] job_head;
  logic         job_pop;

  tlsrx_fifo #(
    .WIDTH (126),
    .DEPTH (JOB_DEPTH)
  ) u_jobs (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (job_push),
    .push_data (job_data),
    .pop       (job_pop),
    .head      (job_head),
    .empty     (job_empty),
    .full      (job_full),
    .count     ()
  );

  // Current job
  logic        active;
  logic [95:0] nonce;
  logic [10:0] counter;
  logic [10:0] remaining;
  logic        accept;
  logic        load;
  logic [COUNT_WIDTH-1:0] reserved;

  assign accept  = req_valid && req_ready;
  assign load    = (!active || (accept && remaining == 11'd1)) && !job_empty;
  assign job_pop = load;

  assign key_read = load && job_head[125];
  assign key_slot = job_head[124:119];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (accept && remaining == 11'd1) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_aes256 <= job_head[118];
      nonce      <= job_head[117:22];
      counter    <= job_head[21:11];
      remaining  <= job_head[10:0] - job_head[21:11];
    end else if (accept) begin
      counter   <= counter + 11'd1;
      remaining <= remaining - 11'd1;
    end
  end

  // Requests, counter big-endian in bytes 12 to 15
  assign req_valid = active && reserved < COUNT_WIDTH'(DEPTH);
  assign req_key   = key_data;
  assign req_block = {counter[7:0], 5'd0, counter[10:8], 16'd0, nonce};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {{(COUNT_WIDTH-1){1'b0}}, accept} - {{(COUNT_WIDTH-1){1'b0}}, keystream_pop};
    end
  end

  // Keystream queue
  logic keystream_empty;

  tlsrx_fifo #(
    .WIDTH (128),
    .DEPTH (DEPTH)
  ) u_keystream (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (out_valid),
    .push_data (out_block),
    .pop       (keystream_pop),
    .head      (keystream),
    .empty     (keystream_empty),
    .full      (),
    .count     ()
  );

  assign keystream_valid = !keystream_empty;

endmodule
