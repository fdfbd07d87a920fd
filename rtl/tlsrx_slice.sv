// Flow slice: 64 resident flows, one segment decrypted at a time.
// Packets pass through the ingress buffer, the scheduler and record tracker
// decide what each byte is, the counter issuer keeps the AES engine busy, and
// the datapath decrypts, authenticates and writes the egress buffer.

module tlsrx_slice #(
  parameter int SLICE_CHAINS = 23
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    ing_valid,
  input  logic                    ing_first,
  input  logic                    ing_last,
  input  logic [255:0]            ing_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]             ing_keep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [67:0]             ing_desc,
  input  logic [134:0]            ing_tail,
  output logic                    ing_beat_credit,
  output logic                    ing_desc_credit,

  output logic                    egr_ready,
  output logic                    egr_ready_last,
  input  logic                    egr_grant,
  output logic                    egr_valid,
  output logic                    egr_last,
  output logic [255:0]            egr_data,
  output logic [31:0]             egr_keep,
  output logic [63:0]             egr_status
);

  localparam int KEYSTREAM_DEPTH = 6;
  localparam int OP_DEPTH        = 8;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // The keep of every beat follows from the tail's byte count, so ing_keep
  // is not used.

  // Reset, registered once at the port
  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // Ingress buffer
  logic         head_valid;
  logic [67:0]  head_desc;
  logic [5:0]   head_base;
  logic         head_tail_valid;
  logic [132:0] head_tail;
  logic [9:0]   arriving_beats;
  logic         head_pop;
  logic         read_a_enable;
  logic [6:0]   read_a_addr;
  logic         read_b_enable;
  logic [6:0]   read_b_addr;
  logic         read_b_grant;
  logic [127:0] ingress_data;
  logic         free_slot;

  tlsrx_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ing_valid       (ing_valid),
    .ing_first       (ing_first),
    .ing_last        (ing_last),
    .ing_data        (ing_data),
    .ing_desc        (ing_desc),
    .ing_tail        (ing_tail),
    .ing_beat_credit (ing_beat_credit),
    .ing_desc_credit (ing_desc_credit),
    .head_valid      (head_valid),
    .head_desc       (head_desc),
    .head_base       (head_base),
    .head_tail_valid (head_tail_valid),
    .head_tail       (head_tail),
    .arriving_beats  (arriving_beats),
    .head_pop        (head_pop),
    .read_a_enable   (read_a_enable),
    .read_a_addr     (read_a_addr),
    .read_b_enable   (read_b_enable),
    .read_b_addr     (read_b_addr),
    .read_b_grant    (read_b_grant),
    .read_data       (ingress_data),
    .free_slot       (free_slot)
  );

  // Context store
  logic         key0_read;
  logic [5:0]   key0_slot;
  logic [255:0] key0_data;
  logic         datapath_key1_read;
  logic [5:0]   datapath_slot;
  logic         scheduler_key1_read;
  logic [5:0]   scheduler_slot;
  logic         scheduler_key1_grant;
  logic [255:0] key1_data;
  logic         scheduler_state0_read;
  logic         tracker_state0_write;
  logic [5:0]   tracker_slot;
  logic [255:0] tracker_state0_data;
  logic [255:0] state0_data;
  logic         datapath_state1_read;
  logic         datapath_state1_write;
  logic [255:0] datapath_state1_data;
  logic [255:0] state1_data;
  logic         config_key0_write;
  logic         config_key1_write;
  logic         config_state0_write;
  logic         config_state1_write;
  logic [255:0] config_data;
  logic         config_set_valid;
  logic         config_clear_valid;
  logic [63:0]  slot_valid;

  tlsrx_context u_context (
    .clk                   (clk),
    .rst                   (rst),
    .key0_read             (key0_read),
    .key0_slot             (key0_slot),
    .key0_data             (key0_data),
    .datapath_key1_read    (datapath_key1_read),
    .datapath_slot         (datapath_slot),
    .scheduler_key1_read   (scheduler_key1_read),
    .scheduler_slot        (scheduler_slot),
    .scheduler_key1_grant  (scheduler_key1_grant),
    .key1_data             (key1_data),
    .scheduler_state0_read (scheduler_state0_read),
    .tracker_state0_write  (tracker_state0_write),
    .tracker_slot          (tracker_slot),
    .tracker_state0_data   (tracker_state0_data),
    .state0_data           (state0_data),
    .datapath_state1_read  (datapath_state1_read),
    .datapath_state1_write (datapath_state1_write),
    .datapath_state1_data  (datapath_state1_data),
    .state1_data           (state1_data),
    .config_slot           (scheduler_slot),
    .config_key0_write     (config_key0_write),
    .config_key1_write     (config_key1_write),
    .config_state0_write   (config_state0_write),
    .config_state1_write   (config_state1_write),
    .config_data           (config_data),
    .config_set_valid      (config_set_valid),
    .config_clear_valid    (config_clear_valid),
    .slot_valid            (slot_valid)
  );

  // Scheduler
  logic         tracker_idle;
  logic         pipeline_idle;
  logic         tracker_start;
  logic [1:0]   tracker_mode;
  logic [2:0]   config_kind;
  logic [2:0]   config_state;
  logic [31:0]  config_sequence;
  logic         scheduler_read_enable;
  logic [6:0]   scheduler_read_addr;
  logic         tracker_read_enable;
  logic [6:0]   tracker_read_addr;
  logic         op_empty;
  logic         datapath_idle;

  assign pipeline_idle = tracker_idle && op_empty && datapath_idle;

  tlsrx_scheduler u_scheduler (
    .clk                 (clk),
    .rst                 (rst),
    .head_valid          (head_valid),
    .head_desc           (head_desc),
    .head_base           (head_base),
    .head_tail_valid     (head_tail_valid),
    .head_tail           (head_tail),
    .arriving_beats      (arriving_beats),
    .tracker_idle        (tracker_idle),
    .pipeline_idle       (pipeline_idle),
    .tracker_start       (tracker_start),
    .tracker_mode        (tracker_mode),
    .config_kind         (config_kind),
    .config_state        (config_state),
    .config_sequence     (config_sequence),
    .read_enable         (scheduler_read_enable),
    .read_addr           (scheduler_read_addr),
    .read_data           (ingress_data),
    .slot                (scheduler_slot),
    .key1_read           (scheduler_key1_read),
    .key1_grant          (scheduler_key1_grant),
    .state0_read         (scheduler_state0_read),
    .state0_data         (state0_data),
    .slot_valid          (slot_valid),
    .config_key0_write   (config_key0_write),
    .config_key1_write   (config_key1_write),
    .config_state0_write (config_state0_write),
    .config_state1_write (config_state1_write),
    .config_data         (config_data),
    .config_set_valid    (config_set_valid),
    .config_clear_valid  (config_clear_valid)
  );

  // The scheduler reads command entries only while the tracker is idle
  assign read_a_enable = scheduler_read_enable || tracker_read_enable;
  assign read_a_addr   = scheduler_read_enable ? scheduler_read_addr : tracker_read_addr;

  // Record tracker
  logic         op_push;
  logic [92:0]  op_data;
  logic         op_full;
  logic         job_push;
  logic [125:0] job_data;
  logic         job_full;

  tlsrx_tracker u_tracker (
    .clk               (clk),
    .rst               (rst),
    .start             (tracker_start),
    .start_mode        (tracker_mode),
    .config_kind       (config_kind),
    .config_state      (config_state),
    .config_sequence   (config_sequence),
    .idle              (tracker_idle),
    .head_desc         (head_desc),
    .head_base         (head_base),
    .head_tail_valid   (head_tail_valid),
    .head_tail         (head_tail),
    .arriving_beats    (arriving_beats),
    .head_pop          (head_pop),
    .read_enable       (tracker_read_enable),
    .read_addr         (tracker_read_addr),
    .read_data         (ingress_data),
    .state0_data       (state0_data),
    .key1_data         (key1_data),
    .slot_valid        (slot_valid),
    .state0_write      (tracker_state0_write),
    .state0_slot       (tracker_slot),
    .state0_write_data (tracker_state0_data),
    .op_push           (op_push),
    .op_data           (op_data),
    .op_full           (op_full),
    .job_push          (job_push),
    .job_data          (job_data),
    .job_full          (job_full)
  );

  // Operation queue
  logic        op_available;
  logic [92:0] op_head;
  logic        op_pop;

  tlsrx_fifo #(
    .WIDTH (93),
    .DEPTH (OP_DEPTH)
  ) u_operations (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (op_push),
    .push_data (op_data),
    .pop       (op_pop),
    .head      (op_head),
    .empty     (op_empty),
    .full      (op_full),
    .count     ()
  );

  assign op_available = !op_empty;

  // Counter issuer and AES engine
  logic         aes_req_valid;
  logic         aes_req_ready;
  logic [255:0] aes_req_key;
  logic         aes_req_aes256;
  logic [127:0] aes_req_block;
  logic         aes_out_valid;
  logic [127:0] aes_out_block;
  logic         keystream_valid;
  logic [127:0] keystream;
  logic         keystream_pop;

  tlsrx_keystream #(
    .DEPTH (KEYSTREAM_DEPTH)
  ) u_keystream (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .job_push        (job_push),
    .job_data        (job_data),
    .job_full        (job_full),
    .job_empty       (),
    .key_read        (key0_read),
    .key_slot        (key0_slot),
    .key_data        (key0_data),
    .req_valid       (aes_req_valid),
    .req_ready       (aes_req_ready),
    .req_key         (aes_req_key),
    .req_aes256      (aes_req_aes256),
    .req_block       (aes_req_block),
    .out_valid       (aes_out_valid),
    .out_block       (aes_out_block),
    .keystream_valid (keystream_valid),
    .keystream       (keystream),
    .keystream_pop   (keystream_pop)
  );

  tlsrx_aes_ctr u_aes (
    .clk        (clk),
    .rst_n      (!rst),
    .req_valid  (aes_req_valid),
    .req_ready  (aes_req_ready),
    .req_key    (aes_req_key),
    .req_aes256 (aes_req_aes256),
    .req_block  (aes_req_block),
    .out_valid  (aes_out_valid),
    .out_block  (aes_out_block)
  );

  // GHASH unit
  logic         ghash_load;
  logic [127:0] ghash_load_h;
  logic [127:0] ghash_load_acc;
  logic         ghash_valid;
  logic         ghash_ready;
  logic [127:0] ghash_block;
  logic         ghash_idle;
  logic [127:0] ghash_acc;

  tlsrx_ghash u_ghash (
    .clk       (clk),
    .rst_n     (!rst),
    .load      (ghash_load),
    .load_h    (ghash_load_h),
    .load_acc  (ghash_load_acc),
    .blk_valid (ghash_valid),
    .blk_ready (ghash_ready),
    .blk       (ghash_block),
    .idle      (ghash_idle),
    .acc       (ghash_acc)
  );

  // Datapath
  logic         egress_write;
  logic [6:0]   egress_addr;
  logic [127:0] egress_data;
  logic         egress_alloc;
  logic         egress_full;
  logic         egress_ready;
  logic         egress_ready_last;
  logic         status_push;
  logic [77:0]  status_data;
  logic         status_full;

  tlsrx_datapath u_datapath (
    .clk               (clk),
    .rst               (rst),
    .op_available      (op_available),
    .op_head           (op_head),
    .op_pop            (op_pop),
    .idle              (datapath_idle),
    .read_enable       (read_b_enable),
    .read_addr         (read_b_addr),
    .read_grant        (read_b_grant),
    .read_data         (ingress_data),
    .free_slot         (free_slot),
    .slot              (datapath_slot),
    .key1_read         (datapath_key1_read),
    .key1_data         (key1_data),
    .state1_read       (datapath_state1_read),
    .state1_write      (datapath_state1_write),
    .state1_data       (state1_data),
    .state1_write_data (datapath_state1_data),
    .ghash_load        (ghash_load),
    .ghash_load_h      (ghash_load_h),
    .ghash_load_acc    (ghash_load_acc),
    .ghash_valid       (ghash_valid),
    .ghash_ready       (ghash_ready),
    .ghash_block       (ghash_block),
    .ghash_idle        (ghash_idle),
    .ghash_acc         (ghash_acc),
    .keystream_valid   (keystream_valid),
    .keystream         (keystream),
    .keystream_pop     (keystream_pop),
    .egress_write      (egress_write),
    .egress_addr       (egress_addr),
    .egress_data       (egress_data),
    .egress_alloc      (egress_alloc),
    .egress_full       (egress_full),
    .egress_ready      (egress_ready),
    .egress_ready_last (egress_ready_last),
    .status_push       (status_push),
    .status_data       (status_data),
    .status_full       (status_full)
  );

  // Egress buffer
  tlsrx_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_enable   (egress_write),
    .write_addr     (egress_addr),
    .write_data     (egress_data),
    .alloc          (egress_alloc),
    .full           (egress_full),
    .ready          (egress_ready),
    .ready_last     (egress_ready_last),
    .status_push    (status_push),
    .status_data    (status_data),
    .status_full    (status_full),
    .egr_ready      (egr_ready),
    .egr_ready_last (egr_ready_last),
    .egr_grant      (egr_grant),
    .egr_valid      (egr_valid),
    .egr_last       (egr_last),
    .egr_data       (egr_data),
    .egr_keep       (egr_keep),
    .egr_status     (egr_status)
  );

endmodule
