// Mangaba-TLSRX engine top: receive, header search, steer, spine columns, merge
//
// Packets enter at the west end, are searched for record headers and steered to a
// slice on a bus that runs east along the spine with one register stage per column.
// The slices' output beats come back east on the merge bus under grants from the
// east end, which follows the order queue, so packets leave in arrival order.

module tlsrx_engine #(
  parameter int NUM_SLICES   = 6,
  parameter int SLICE_CHAINS = 23,
  parameter int TOP_CHAINS   = 20
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [66:0]  s_axis_tuser,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [63:0]  m_axis_tuser,

  input  logic         scan_en,
  // The top's own chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS+NUM_SLICES*SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS+NUM_SLICES*SLICE_CHAINS-1:0] scan_out
);

  localparam int NUM_COLUMNS = (NUM_SLICES + 1) / 2;
  localparam int SKID_DEPTH = 2;
  localparam int MARK_BITS = 42;
  localparam int VERDICT_DEPTH = SKID_DEPTH + 1;
  localparam int HOLD_CYCLES = 13;
  localparam int OUTPUT_DEPTH = NUM_COLUMNS + 5;

  // reset
  logic reset_sync_n;
  logic reset_west_n;
  logic reset_east_n;
  logic reset_lane [NUM_COLUMNS + 1];

  tlsrx_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_west_n <= reset_sync_n;
    reset_east_n <= reset_lane[NUM_COLUMNS];
  end

  assign reset_lane[0] = reset_sync_n;

  // receive
  logic                 beat_valid;
  logic [255:0]         beat_data;
  logic [31:0]          beat_keep;
  logic                 beat_last;
  // The flow fields of the sideband are read later, from the skid buffer head.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [66:0]          beat_user;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [MARK_BITS-1:0] beat_mark;
  logic                 head_valid;
  logic [255:0]         head_data;
  logic [31:0]          head_keep;
  logic                 head_last;
  logic [66:0]          head_user;
  logic [MARK_BITS-1:0] head_mark;
  logic                 head_pop;

  tlsrx_receive #(
    .HOLD_CYCLES (HOLD_CYCLES),
    .MARK_BITS   (MARK_BITS)
  ) u_receive (
    .clk           (clk),
    .reset         (!reset_west_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_mark     (beat_mark),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_keep     (head_keep),
    .head_last     (head_last),
    .head_user     (head_user),
    .head_mark     (head_mark),
    .head_pop      (head_pop)
  );

  // configuration decoder
  logic       verdict_valid;
  logic [2:0] verdict_kind;
  logic       verdict_pop;

  tlsrx_config_decoder #(
    .NUM_SLICES (NUM_SLICES),
    .DEPTH      (VERDICT_DEPTH)
  ) u_config_decoder (
    .clk           (clk),
    .reset         (!reset_west_n),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_config     (beat_user[0]),
    .beat_keep_15    (beat_keep[15]),
    .beat_opcode     (beat_data[7:0]),
    .beat_index_high (beat_data[31:22]),
    .verdict_valid (verdict_valid),
    .verdict_kind  (verdict_kind),
    .verdict_pop   (verdict_pop)
  );

  // header search
  logic         search_valid;
  logic         search_first;
  logic         search_last;
  logic [255:0] search_data;
  logic [31:0]  search_keep;
  logic [66:0]  search_user;
  logic [2:0]   search_count;
  logic [55:0]  search_offset;
  logic [59:0]  search_length;
  logic [15:0]  search_byte_count;
  logic         search_take;

  tlsrx_header_search u_header_search (
    .clk                (clk),
    .reset              (!reset_west_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_last          (beat_last),
    .beat_payload       (beat_user[66:43]),
    .beat_mark          (beat_mark),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_keep          (head_keep),
    .head_last          (head_last),
    .head_user          (head_user),
    .head_mark          (head_mark),
    .head_pop           (head_pop),
    .out_valid          (search_valid),
    .out_first          (search_first),
    .out_last           (search_last),
    .out_data           (search_data),
    .out_keep           (search_keep),
    .out_user           (search_user),
    .out_count          (search_count),
    .out_offset         (search_offset),
    .out_length         (search_length),
    .out_byte_count     (search_byte_count),
    .out_take           (search_take)
  );

  // spine buses, index c is the input of column c
  logic                  steer_valid [NUM_COLUMNS + 1];
  logic [2:0]            steer_slice [NUM_COLUMNS + 1];
  logic                  steer_first [NUM_COLUMNS + 1];
  logic                  steer_last [NUM_COLUMNS + 1];
  logic [255:0]          steer_data [NUM_COLUMNS + 1];
  logic [31:0]           steer_keep [NUM_COLUMNS + 1];
  logic [67:0]           steer_descriptor [NUM_COLUMNS + 1];
  logic [134:0]          steer_tail [NUM_COLUMNS + 1];
  logic [NUM_SLICES-1:0] ready_lane [NUM_COLUMNS + 1];
  logic [NUM_SLICES-1:0] ready_last_lane [NUM_COLUMNS + 1];
  logic                  merge_valid [NUM_COLUMNS + 1];
  logic                  merge_last [NUM_COLUMNS + 1];
  logic [255:0]          merge_data [NUM_COLUMNS + 1];
  logic [31:0]           merge_keep [NUM_COLUMNS + 1];
  logic [63:0]           merge_status [NUM_COLUMNS + 1];

  // west-bound buses, index c is the output of column c
  logic [NUM_SLICES-1:0] beat_return_lane [NUM_COLUMNS + 1];
  logic [NUM_SLICES-1:0] descriptor_return_lane [NUM_COLUMNS + 1];
  logic                  order_return_lane [NUM_COLUMNS + 1];
  logic                  grant_valid_lane [NUM_COLUMNS + 1];
  logic [2:0]            grant_slice_lane [NUM_COLUMNS + 1];

  assign ready_lane[0]                       = '0;
  assign ready_last_lane[0]                  = '0;
  assign merge_valid[0]                      = 1'b0;
  assign merge_last[0]                       = 1'b0;
  assign merge_data[0]                       = '0;
  assign merge_keep[0]                       = '0;
  assign merge_status[0]                     = '0;
  assign beat_return_lane[NUM_COLUMNS]       = '0;
  assign descriptor_return_lane[NUM_COLUMNS] = '0;

  // steer
  tlsrx_steer #(
    .NUM_SLICES (NUM_SLICES)
  ) u_steer (
    .clk               (clk),
    .reset             (!reset_west_n),
    .in_valid          (search_valid),
    .in_first          (search_first),
    .in_last           (search_last),
    .in_data           (search_data),
    .in_keep           (search_keep),
    .in_user           (search_user),
    .in_count          (search_count),
    .in_offset         (search_offset),
    .in_length         (search_length),
    .in_byte_count     (search_byte_count),
    .in_take           (search_take),
    .verdict_valid     (verdict_valid),
    .verdict_kind      (verdict_kind),
    .verdict_pop       (verdict_pop),
    .beat_return       (beat_return_lane[0]),
    .descriptor_return (descriptor_return_lane[0]),
    .order_return      (order_return_lane[0]),
    .out_valid         (steer_valid[0]),
    .out_slice         (steer_slice[0]),
    .out_first         (steer_first[0]),
    .out_last          (steer_last[0]),
    .out_data          (steer_data[0]),
    .out_keep          (steer_keep[0]),
    .out_descriptor    (steer_descriptor[0]),
    .out_tail          (steer_tail[0])
  );

  // slice ports, two per column, north first
  logic         slice_ing_valid [2 * NUM_COLUMNS];
  logic         slice_ing_beat_credit [2 * NUM_COLUMNS];
  logic         slice_ing_desc_credit [2 * NUM_COLUMNS];
  logic         slice_egr_ready [2 * NUM_COLUMNS];
  logic         slice_egr_ready_last [2 * NUM_COLUMNS];
  logic         slice_egr_grant [2 * NUM_COLUMNS];
  logic         slice_egr_valid [2 * NUM_COLUMNS];
  logic         slice_egr_last [2 * NUM_COLUMNS];
  logic [255:0] slice_egr_data [2 * NUM_COLUMNS];
  logic [31:0]  slice_egr_keep [2 * NUM_COLUMNS];
  logic [63:0]  slice_egr_status [2 * NUM_COLUMNS];

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : gen_column
    tlsrx_column #(
      .COLUMN     (c),
      .NUM_SLICES (NUM_SLICES)
    ) u_column (
      .clk                   (clk),
      .reset_n_in            (reset_lane[c]),
      .reset_n_out           (reset_lane[c+1]),
      .steer_valid_in        (steer_valid[c]),
      .steer_slice_in        (steer_slice[c]),
      .steer_first_in        (steer_first[c]),
      .steer_last_in         (steer_last[c]),
      .steer_data_in         (steer_data[c]),
      .steer_keep_in         (steer_keep[c]),
      .steer_descriptor_in   (steer_descriptor[c]),
      .steer_tail_in         (steer_tail[c]),
      .steer_valid_out       (steer_valid[c+1]),
      .steer_slice_out       (steer_slice[c+1]),
      .steer_first_out       (steer_first[c+1]),
      .steer_last_out        (steer_last[c+1]),
      .steer_data_out        (steer_data[c+1]),
      .steer_keep_out        (steer_keep[c+1]),
      .steer_descriptor_out  (steer_descriptor[c+1]),
      .steer_tail_out        (steer_tail[c+1]),
      .ing_valid             ({slice_ing_valid[2*c+1], slice_ing_valid[2*c]}),
      .ing_beat_credit       ({slice_ing_beat_credit[2*c+1], slice_ing_beat_credit[2*c]}),
      .ing_desc_credit       ({slice_ing_desc_credit[2*c+1], slice_ing_desc_credit[2*c]}),
      .beat_return_in        (beat_return_lane[c+1]),
      .descriptor_return_in  (descriptor_return_lane[c+1]),
      .order_return_in       (order_return_lane[c+1]),
      .beat_return_out       (beat_return_lane[c]),
      .descriptor_return_out (descriptor_return_lane[c]),
      .order_return_out      (order_return_lane[c]),
      .egr_ready             ({slice_egr_ready[2*c+1], slice_egr_ready[2*c]}),
      .egr_ready_last        ({slice_egr_ready_last[2*c+1], slice_egr_ready_last[2*c]}),
      .ready_in              (ready_lane[c]),
      .ready_last_in         (ready_last_lane[c]),
      .ready_out             (ready_lane[c+1]),
      .ready_last_out        (ready_last_lane[c+1]),
      .grant_valid_in        (grant_valid_lane[c+1]),
      .grant_slice_in        (grant_slice_lane[c+1]),
      .grant_valid_out       (grant_valid_lane[c]),
      .grant_slice_out       (grant_slice_lane[c]),
      .egr_grant             ({slice_egr_grant[2*c+1], slice_egr_grant[2*c]}),
      .egr_valid             ({slice_egr_valid[2*c+1], slice_egr_valid[2*c]}),
      .egr_last              ({slice_egr_last[2*c+1], slice_egr_last[2*c]}),
      .egr_data              ({slice_egr_data[2*c+1], slice_egr_data[2*c]}),
      .egr_keep              ({slice_egr_keep[2*c+1], slice_egr_keep[2*c]}),
      .egr_status            ({slice_egr_status[2*c+1], slice_egr_status[2*c]}),
      .merge_valid_in        (merge_valid[c]),
      .merge_last_in         (merge_last[c]),
      .merge_data_in         (merge_data[c]),
      .merge_keep_in         (merge_keep[c]),
      .merge_status_in       (merge_status[c]),
      .merge_valid_out       (merge_valid[c+1]),
      .merge_last_out        (merge_last[c+1]),
      .merge_data_out        (merge_data[c+1]),
      .merge_keep_out        (merge_keep[c+1]),
      .merge_status_out      (merge_status[c+1])
    );
  end

  // slices
  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_slice
    localparam int C = s / 2;

    tlsrx_slice #(
      .SLICE_CHAINS (SLICE_CHAINS)
    ) u_slice (
      .clk             (clk),
      .rst_n           (reset_lane[C+1]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[TOP_CHAINS + s*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out        (scan_out[TOP_CHAINS + s*SLICE_CHAINS +: SLICE_CHAINS]),
      .ing_valid       (slice_ing_valid[s]),
      .ing_first       (steer_first[C+1]),
      .ing_last        (steer_last[C+1]),
      .ing_data        (steer_data[C+1]),
      .ing_keep        (steer_keep[C+1]),
      .ing_desc        (steer_descriptor[C+1]),
      .ing_tail        (steer_tail[C+1]),
      .ing_beat_credit (slice_ing_beat_credit[s]),
      .ing_desc_credit (slice_ing_desc_credit[s]),
      .egr_ready       (slice_egr_ready[s]),
      .egr_ready_last  (slice_egr_ready_last[s]),
      .egr_grant       (slice_egr_grant[s]),
      .egr_valid       (slice_egr_valid[s]),
      .egr_last        (slice_egr_last[s]),
      .egr_data        (slice_egr_data[s]),
      .egr_keep        (slice_egr_keep[s]),
      .egr_status      (slice_egr_status[s])
    );
  end

  // An odd slice count leaves the last column's south place empty.
  for (genvar s = NUM_SLICES; s < 2 * NUM_COLUMNS; s++) begin : gen_empty_place
    assign slice_ing_beat_credit[s] = 1'b0;
    assign slice_ing_desc_credit[s] = 1'b0;
    assign slice_egr_ready[s]       = 1'b0;
    assign slice_egr_ready_last[s]  = 1'b0;
    assign slice_egr_valid[s]       = 1'b0;
    assign slice_egr_last[s]        = 1'b0;
    assign slice_egr_data[s]        = '0;
    assign slice_egr_keep[s]        = '0;
    assign slice_egr_status[s]      = '0;
  end

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // east end
  logic       order_head_valid;
  logic [2:0] order_head_slice;
  logic [7:0] order_head_select;
  logic       order_head_pop;
  logic       output_freed;

  tlsrx_order_queue u_order_queue (
    .clk         (clk),
    .reset       (!reset_east_n),
    .push        (steer_valid[NUM_COLUMNS] && steer_first[NUM_COLUMNS]),
    .push_slice  (steer_slice[NUM_COLUMNS]),
    .head_valid  (order_head_valid),
    .head_slice  (order_head_slice),
    .head_select (order_head_select),
    .head_pop    (order_head_pop)
  );

  tlsrx_merge #(
    .NUM_SLICES   (NUM_SLICES),
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_merge (
    .clk          (clk),
    .reset        (!reset_east_n),
    .ready        (ready_lane[NUM_COLUMNS]),
    .ready_last   (ready_last_lane[NUM_COLUMNS]),
    .head_valid   (order_head_valid),
    .head_slice   (order_head_slice),
    .head_select  (order_head_select),
    .head_pop     (order_head_pop),
    .output_freed (output_freed),
    .grant_valid  (grant_valid_lane[NUM_COLUMNS]),
    .grant_slice  (grant_slice_lane[NUM_COLUMNS])
  );

  assign order_return_lane[NUM_COLUMNS] = order_head_pop;

  tlsrx_output_queue #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_queue (
    .clk           (clk),
    .reset         (!reset_east_n),
    .scan_en       (scan_en),
    .write_valid   (merge_valid[NUM_COLUMNS]),
    .write_last    (merge_last[NUM_COLUMNS]),
    .write_data    (merge_data[NUM_COLUMNS]),
    .write_keep    (merge_keep[NUM_COLUMNS]),
    .write_status  (merge_status[NUM_COLUMNS]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .freed         (output_freed)
  );

endmodule
