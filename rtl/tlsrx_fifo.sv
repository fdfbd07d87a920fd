// Small first-in first-out queue with clock-gated storage words

module tlsrx_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic                   empty,
  output logic                   full,
  output logic [$clog2(DEPTH):0] count
);

  localparam int                    ADDR_WIDTH = $clog2(DEPTH);
  localparam logic [ADDR_WIDTH-1:0] LAST       = ADDR_WIDTH'(DEPTH - 1);

  logic [ADDR_WIDTH-1:0] write_ptr;
  logic [DEPTH-1:0]      read_select;
  logic [WIDTH-1:0]      words [DEPTH];

  // Storage, one clock gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : gen_word
    logic             gated_clk;
    logic [WIDTH-1:0] word;

    tlsrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_ptr == ADDR_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_data;
    end

    assign words[i] = word;
  end

  // Pointers; the read pointer is one-hot so that the head multiplexer is
  // a single AND-OR level behind its select registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr   <= '0;
      read_select <= DEPTH'(1);
      count       <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + {{ADDR_WIDTH{1'b0}}, push} - {{ADDR_WIDTH{1'b0}}, pop};
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        head = head | words[i];
      end
    end
  end

  assign empty = (count == 0);
  assign full  = (count == DEPTH[ADDR_WIDTH:0]);

endmodule
