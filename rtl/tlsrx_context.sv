// Context store: key and state words of the 64 slots and their valid bits.
// Every word is written whole, by its owner or by a configuration command,
// and a configuration only runs once the pipeline is empty.

module tlsrx_context (
  input  logic         clk,
  input  logic         rst,

  // key word 0: AES key, read by the counter issuer
  input  logic         key0_read,
  input  logic [5:0]   key0_slot,
  output logic [255:0] key0_data,

  // key word 1: hash subkey, static IV and flags
  input  logic         datapath_key1_read,
  input  logic [5:0]   datapath_slot,
  input  logic         scheduler_key1_read,
  input  logic [5:0]   scheduler_slot,
  output logic         scheduler_key1_grant,
  output logic [255:0] key1_data,

  // state word 0: tracker state
  input  logic         scheduler_state0_read,
  input  logic         tracker_state0_write,
  input  logic [5:0]   tracker_slot,
  input  logic [255:0] tracker_state0_data,
  output logic [255:0] state0_data,

  // state word 1: accumulator and carry
  input  logic         datapath_state1_read,
  input  logic         datapath_state1_write,
  input  logic [255:0] datapath_state1_data,
  output logic [255:0] state1_data,

  // configuration writes
  input  logic [5:0]   config_slot,
  input  logic         config_key0_write,
  input  logic         config_key1_write,
  input  logic         config_state0_write,
  input  logic         config_state1_write,
  input  logic [255:0] config_data,
  input  logic         config_set_valid,
  input  logic         config_clear_valid,
  output logic [63:0]  slot_valid
);

  // Key word 0
  logic       key0_enable;
  logic [5:0] key0_addr;

  assign key0_enable = key0_read || config_key0_write;
  assign key0_addr   = config_key0_write ? config_slot : key0_slot;

  tlsrx_sram_64x256 u_key0 (
    .clk        (clk),
    .enable     (key0_enable),
    .write      (config_key0_write),
    .addr       (key0_addr),
    .write_data (config_data),
    .read_data  (key0_data)
  );

  // Key word 1, the datapath reads before the scheduler
  logic       key1_enable;
  logic [5:0] key1_addr;

  assign scheduler_key1_grant = scheduler_key1_read && !datapath_key1_read && !config_key1_write;
  assign key1_enable          = datapath_key1_read || scheduler_key1_read || config_key1_write;

  always_comb begin
    if (config_key1_write) begin
      key1_addr = config_slot;
    end else if (datapath_key1_read) begin
      key1_addr = datapath_slot;
    end else begin
      key1_addr = scheduler_slot;
    end
  end

  tlsrx_sram_64x256 u_key1 (
    .clk        (clk),
    .enable     (key1_enable),
    .write      (config_key1_write),
    .addr       (key1_addr),
    .write_data (config_data),
    .read_data  (key1_data)
  );

  // State word 0
  logic         state0_enable;
  logic         state0_write;
  logic [5:0]   state0_addr;
  logic [255:0] state0_write_data;

  assign state0_write      = tracker_state0_write || config_state0_write;
  assign state0_enable     = state0_write || scheduler_state0_read;
  assign state0_write_data = config_state0_write ? config_data : tracker_state0_data;

  always_comb begin
    if (config_state0_write) begin
      state0_addr = config_slot;
    end else if (tracker_state0_write) begin
      state0_addr = tracker_slot;
    end else begin
      state0_addr = scheduler_slot;
    end
  end

  tlsrx_sram_64x256 u_state0 (
    .clk        (clk),
    .enable     (state0_enable),
    .write      (state0_write),
    .addr       (state0_addr),
    .write_data (state0_write_data),
    .read_data  (state0_data)
  );

  // State word 1
  logic         state1_enable;
  logic         state1_write;
  logic [5:0]   state1_addr;
  logic [255:0] state1_write_data;

  assign state1_write      = datapath_state1_write || config_state1_write;
  assign state1_enable     = state1_write || datapath_state1_read;
  assign state1_addr       = config_state1_write ? config_slot : datapath_slot;
  assign state1_write_data = config_state1_write ? config_data : datapath_state1_data;

  tlsrx_sram_64x256 u_state1 (
    .clk        (clk),
    .enable     (state1_enable),
    .write      (state1_write),
    .addr       (state1_addr),
    .write_data (state1_write_data),
    .read_data  (state1_data)
  );

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (config_set_valid) begin
      slot_valid[config_slot] <= 1'b1;
    end else if (config_clear_valid) begin
      slot_valid[config_slot] <= 1'b0;
    end
  end

endmodule
