// Spine column: the register stages between one column's two slices
//
// Every bus crosses one column per cycle. The steer bus, the reset, the ready reports
// and the merge bus run east, and credits, order-queue returns and grants run west. A
// grant for this column's slices is delayed by 2 * COLUMN cycles before its port
// register, so that a beat reaches the east end the same number of cycles after its
// grant whatever column it comes from. Beats then arrive in grant order, with at most
// one on the merge bus per cycle.

module tlsrx_column #(
  parameter int COLUMN     = 0,
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,

  input  logic                  reset_n_in,
  output logic                  reset_n_out,

  // steer bus
  input  logic                  steer_valid_in,
  input  logic [2:0]            steer_slice_in,
  input  logic                  steer_first_in,
  input  logic                  steer_last_in,
  input  logic [255:0]          steer_data_in,
  input  logic [31:0]           steer_keep_in,
  input  logic [67:0]           steer_descriptor_in,
  input  logic [134:0]          steer_tail_in,
  output logic                  steer_valid_out,
  output logic [2:0]            steer_slice_out,
  output logic                  steer_first_out,
  output logic                  steer_last_out,
  output logic [255:0]          steer_data_out,
  output logic [31:0]           steer_keep_out,
  output logic [67:0]           steer_descriptor_out,
  output logic [134:0]          steer_tail_out,
  output logic [1:0]            ing_valid,

  // credit returns
  // The lane bits of this column's own slices are replaced here, and an odd slice
  // count leaves the south inputs of the last column unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            ing_beat_credit,
  input  logic [1:0]            ing_desc_credit,
  input  logic [NUM_SLICES-1:0] beat_return_in,
  input  logic [NUM_SLICES-1:0] descriptor_return_in,
  input  logic                  order_return_in,
  output logic [NUM_SLICES-1:0] beat_return_out,
  output logic [NUM_SLICES-1:0] descriptor_return_out,
  output logic                  order_return_out,

  // ready reports
  input  logic [1:0]            egr_ready,
  input  logic [1:0]            egr_ready_last,
  input  logic [NUM_SLICES-1:0] ready_in,
  input  logic [NUM_SLICES-1:0] ready_last_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_SLICES-1:0] ready_out,
  output logic [NUM_SLICES-1:0] ready_last_out,

  // grants
  input  logic                  grant_valid_in,
  input  logic [2:0]            grant_slice_in,
  output logic                  grant_valid_out,
  output logic [2:0]            grant_slice_out,
  output logic [1:0]            egr_grant,

  // merge bus
  input  logic [1:0]            egr_valid,
  input  logic [1:0]            egr_last,
  input  logic [511:0]          egr_data,
  input  logic [63:0]           egr_keep,
  input  logic [127:0]          egr_status,
  input  logic                  merge_valid_in,
  input  logic                  merge_last_in,
  input  logic [255:0]          merge_data_in,
  input  logic [31:0]           merge_keep_in,
  input  logic [63:0]           merge_status_in,
  output logic                  merge_valid_out,
  output logic                  merge_last_out,
  output logic [255:0]          merge_data_out,
  output logic [31:0]           merge_keep_out,
  output logic [63:0]           merge_status_out
);

  localparam int NORTH = 2 * COLUMN;
  localparam int SOUTH = 2 * COLUMN + 1;
  localparam int GRANT_DELAY = 2 * COLUMN;
  localparam bit HAS_SOUTH = (SOUTH < NUM_SLICES);

  // reset stage
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
  end

  assign reset = !reset_n_out;

  // steer stage
  always_ff @(posedge clk) begin
    if (reset) begin
      steer_valid_out <= 1'b0;
      ing_valid       <= 2'b00;
    end else begin
      steer_valid_out <= steer_valid_in;
      ing_valid[0]    <= steer_valid_in && (steer_slice_in == 3'(NORTH));
      ing_valid[1]    <= steer_valid_in && (steer_slice_in == 3'(SOUTH)) && HAS_SOUTH;
    end
  end

  always_ff @(posedge clk) begin
    steer_slice_out      <= steer_slice_in;
    steer_first_out      <= steer_first_in;
    steer_last_out       <= steer_last_in;
    steer_data_out       <= steer_data_in;
    steer_keep_out       <= steer_keep_in;
    steer_descriptor_out <= steer_descriptor_in;
    steer_tail_out       <= steer_tail_in;
  end

  // credit and ready lanes
  logic [NUM_SLICES-1:0] beat_return_next;
  logic [NUM_SLICES-1:0] descriptor_return_next;
  logic [NUM_SLICES-1:0] ready_next;
  logic [NUM_SLICES-1:0] ready_last_next;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_lane
    if (s == NORTH) begin : gen_north
      assign beat_return_next[s]       = ing_beat_credit[0];
      assign descriptor_return_next[s] = ing_desc_credit[0];
      assign ready_next[s]             = egr_ready[0];
      assign ready_last_next[s]        = egr_ready_last[0];
    end else if (s == SOUTH) begin : gen_south
      assign beat_return_next[s]       = ing_beat_credit[1];
      assign descriptor_return_next[s] = ing_desc_credit[1];
      assign ready_next[s]             = egr_ready[1];
      assign ready_last_next[s]        = egr_ready_last[1];
    end else begin : gen_pass
      assign beat_return_next[s]       = beat_return_in[s];
      assign descriptor_return_next[s] = descriptor_return_in[s];
      assign ready_next[s]             = ready_in[s];
      assign ready_last_next[s]        = ready_last_in[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_return_out       <= '0;
      descriptor_return_out <= '0;
      order_return_out      <= 1'b0;
      ready_out             <= '0;
      ready_last_out        <= '0;
    end else begin
      beat_return_out       <= beat_return_next;
      descriptor_return_out <= descriptor_return_next;
      order_return_out      <= order_return_in;
      ready_out             <= ready_next;
      ready_last_out        <= ready_last_next;
    end
  end

  // grant stage and delay
  // Grants are decoded from the east neighbour's register, which is one hop away, and
  // this column's register passes them on west.
  logic [1:0] grant_hit;
  logic [1:0] grant_delayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid_out <= 1'b0;
    end else begin
      grant_valid_out <= grant_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    grant_slice_out <= grant_slice_in;
  end

  assign grant_hit[0] = grant_valid_in && (grant_slice_in == 3'(NORTH));
  assign grant_hit[1] = grant_valid_in && (grant_slice_in == 3'(SOUTH)) && HAS_SOUTH;

  if (GRANT_DELAY == 0) begin : gen_no_delay
    assign grant_delayed = grant_hit;
  end else begin : gen_delay
    logic [1:0] grant_line [GRANT_DELAY];

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int i = 0; i < GRANT_DELAY; i++) begin
          grant_line[i] <= 2'b00;
        end
      end else begin
        grant_line[0] <= grant_hit;
        for (int i = 1; i < GRANT_DELAY; i++) begin
          grant_line[i] <= grant_line[i-1];
        end
      end
    end

    assign grant_delayed = grant_line[GRANT_DELAY-1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      egr_grant <= 2'b00;
    end else begin
      egr_grant <= grant_delayed;
    end
  end

  // merge stage
  // Equal grant-to-arrival latency leaves at most one valid source here per cycle,
  // so the sources are masked with their valid bits and ORed.
  logic north_take;
  logic south_take;

  assign north_take = egr_valid[0];
  assign south_take = egr_valid[1] && HAS_SOUTH;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid_out <= 1'b0;
    end else begin
      merge_valid_out <= north_take || south_take || merge_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    merge_last_out   <= (north_take && egr_last[0])
                     || (south_take && egr_last[1])
                     || (merge_valid_in && merge_last_in);
    merge_data_out   <= ({256{north_take}} & egr_data[255:0])
                     | ({256{south_take}} & egr_data[511:256])
                     | ({256{merge_valid_in}} & merge_data_in);
    merge_keep_out   <= ({32{north_take}} & egr_keep[31:0])
                     | ({32{south_take}} & egr_keep[63:32])
                     | ({32{merge_valid_in}} & merge_keep_in);
    merge_status_out <= ({64{north_take}} & egr_status[63:0])
                     | ({64{south_take}} & egr_status[127:64])
                     | ({64{merge_valid_in}} & merge_status_in);
  end

endmodule
