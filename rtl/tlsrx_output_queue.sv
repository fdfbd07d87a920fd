// Output queue and output register at the east pins
//
// The merge bus writes the queue and the output register drives m_axis. m_axis_tready
// goes straight to the output register's clock gate and to the queue's read pointer,
// because a beat that is taken must be replaced at the same edge. The pop returns its
// credit to the merge through a register here at the east pins, one cycle later, so
// m_axis_tready reaches registers beside its pin only.

module tlsrx_output_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_last,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_keep,
  input  logic [63:0]  write_status,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [63:0]  m_axis_tuser,

  output logic         freed
);

  localparam int ENTRY_BITS = 1 + 256 + 32 + 64;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_plus;
  logic [DEPTH-1:0]        read_select;
  logic                    write_lap;
  logic                    read_lap;
  logic                    empty;
  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [ENTRY_BITS-1:0]   head_entry;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    tlsrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && (write_pointer == POINTER_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_status, write_keep, write_data, write_last};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      write_lap     <= 1'b0;
    end else if (write_valid) begin
      if (write_pointer == POINTER_BITS'(DEPTH - 1)) begin
        write_pointer <= '0;
        write_lap     <= !write_lap;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // The head is read through a one-hot copy of the read pointer, so each select
  // fans out from its own register straight into an AND-OR of the entries.
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ({ENTRY_BITS{read_select[i]}} & entry[i]);
    end
  end

  assign empty = (write_pointer == read_pointer) && (write_lap == read_lap);
  assign read_pointer_plus = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  // output register
  // The data bits load through a clock gate, so m_axis_tready reaches one enable pin
  // instead of a multiplexer in front of every bit.
  logic out_valid;
  logic load;
  logic pop;
  logic out_clk;

  assign load = m_axis_tready || !out_valid;
  assign pop = load && !empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      freed        <= 1'b0;
      out_valid    <= 1'b0;
      read_pointer <= '0;
      read_select  <= DEPTH'(1);
      read_lap     <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      freed     <= pop;
      out_valid <= !empty || !load;
      if (pop) begin
        read_pointer <= read_pointer_plus;
        read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        if (read_pointer == POINTER_BITS'(DEPTH - 1)) begin
          read_lap <= !read_lap;
        end
        m_axis_tlast <= head_entry[0];
      end
    end
  end

  tlsrx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= head_entry[256:1];
    m_axis_tkeep <= head_entry[288:257];
    m_axis_tuser <= head_entry[352:289];
  end

  assign m_axis_tvalid = out_valid;

endmodule
