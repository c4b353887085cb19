// Control and status registers

module xbr_regs
  import xbr_pkg::*;
(
  input  logic                   register_clk,
  input  logic                   register_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_ready,
  input  logic                   reg_req,
  input  logic                   reg_write,
  // The byte lanes reg_addr[1:0] are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic [NUM_OUTPUTS-1:0] out_enable,
  input  logic [NUM_PORTS-1:0]   port_error,
  input  logic [NUM_OUTPUTS-1:0] output_error,
  output logic                   clear_request,
  output logic [NUM_PORTS-1:0]   port_error_clear,
  output logic [NUM_OUTPUTS-1:0] output_error_clear,
  input  logic                   clear_acknowledge
);

  localparam logic [5:0]  WORD_ID           = 6'h00;
  localparam logic [5:0]  WORD_OUT_ENABLE   = 6'h01;
  localparam logic [5:0]  WORD_PORT_ERROR   = 6'h02;
  localparam logic [5:0]  WORD_OUTPUT_ERROR = 6'h03;
  localparam logic [5:0]  WORD_SCRATCH      = 6'h04;
  localparam logic [31:0] IDENTIFICATION    = 32'h4858_0001;

  logic [5:0]             word;
  logic                   start;
  logic                   error_word;
  logic                   plain_access;
  logic                   read_load;
  logic                   clear_load;
  logic                   error_read;
  logic                   error_write;
  logic                   clear_release;
  logic                   clear_done;
  logic                   ack_q;
  logic                   core_ready_sync;
  logic                   core_up;
  logic                   clear_acknowledge_sync;
  logic [NUM_PORTS-1:0]   port_error_sync;
  logic [NUM_OUTPUTS-1:0] output_error_sync;
  logic [NUM_OUTPUTS-1:0] out_enable_reg;
  logic [31:0]            scratch;
  logic [31:0]            read_value;

  // Bring core state into the register clock
  xbr_sync u_core_ready_sync (
    .clk (register_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // Stop error transfers as soon as the core reset arrives
  // req_ready falls four to five clk cycles after rst_n and its synchronizer adds two to three reg_clk
  // cycles, so the pin itself stops them. The release still follows req_ready.
  assign core_up = core_rst_n & core_ready_sync;

  xbr_sync u_clear_acknowledge_sync (
    .clk (register_clk),
    .d   (clear_acknowledge),
    .q   (clear_acknowledge_sync)
  );

  xbr_sync #(
    .WIDTH (NUM_PORTS)
  ) u_port_error_sync (
    .clk (register_clk),
    .d   (port_error),
    .q   (port_error_sync)
  );

  xbr_sync #(
    .WIDTH (NUM_OUTPUTS)
  ) u_output_error_sync (
    .clk (register_clk),
    .d   (output_error),
    .q   (output_error_sync)
  );

  // Pass OUT_ENABLE to the core
  xbr_sync #(
    .WIDTH (NUM_OUTPUTS)
  ) u_out_enable_sync (
    .clk (core_clk),
    .d   (out_enable_reg),
    .q   (out_enable)
  );

  // Decode the access
  // A request in the cycle of its acknowledge is the finished transfer, not a new one.
  assign word         = reg_addr[7:2];
  assign start        = reg_req & ~ack_q & ~clear_request;
  assign error_word   = (word == WORD_PORT_ERROR) | (word == WORD_OUTPUT_ERROR);
  assign plain_access = start & ~error_word;

  // Qualify error transfers with the core's state
  // core_up falls asynchronously to reg_clk. In any cycle it reaches one register only, ack_q for a read
  // or a finishing clear and clear_request for a starting one, and either value that register settles to
  // is a legal outcome. The read data, the clear masks and the release of a finished clear follow
  // core_ready_sync alone, so a clear that the core applied just before its reset is released without an
  // acknowledge and starts again after the reset.
  assign read_load     = start & ~reg_write & (~error_word | core_ready_sync);
  assign clear_load    = start & error_word & reg_write & core_ready_sync & ~clear_acknowledge_sync;
  assign error_read    = start & error_word & ~reg_write & core_up;
  assign error_write   = clear_load & core_up;
  assign clear_release = clear_request & clear_acknowledge_sync & core_ready_sync;
  assign clear_done    = clear_release & core_up;

  // Select the read data
  always_comb begin
    case (word)
      WORD_ID:           read_value = IDENTIFICATION;
      WORD_OUT_ENABLE:   read_value = out_enable_reg;
      WORD_PORT_ERROR:   read_value = port_error_sync;
      WORD_OUTPUT_ERROR: read_value = output_error_sync;
      WORD_SCRATCH:      read_value = scratch;
      default:           read_value = '0;
    endcase
  end

  // Acknowledge and return read data
  always_ff @(posedge register_clk) begin
    if (!register_rst_n) begin
      ack_q     <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_q <= plain_access | error_read | clear_done;
      if (read_load) begin
        reg_rdata <= read_value;
      end
    end
  end

  // Withhold an acknowledge whose request has gone
  // A register reset that arrives during a clear reaches the block two cycles late, and the requester may drop
  // reg_req in between, so the acknowledge flop is gated by the request itself.
  assign reg_ack = ack_q & reg_req;

  // Write the plain registers
  always_ff @(posedge register_clk) begin
    if (!register_rst_n) begin
      out_enable_reg <= '1;
      scratch        <= '0;
    end else if (plain_access & reg_write) begin
      if (word == WORD_OUT_ENABLE) begin
        out_enable_reg <= reg_wdata;
      end
      if (word == WORD_SCRATCH) begin
        scratch <= reg_wdata;
      end
    end
  end

  // Hand a write-one-to-clear to the core
  // A new clear waits until the acknowledge of the last one has fallen, which also covers a
  // stale acknowledge left in the synchronizer by a register reset.
  always_ff @(posedge register_clk) begin
    if (!register_rst_n) begin
      clear_request <= 1'b0;
    end else if (error_write) begin
      clear_request <= 1'b1;
    end else if (clear_release) begin
      clear_request <= 1'b0;
    end
  end

  // Hold the clear mask while the request is up
  always_ff @(posedge register_clk) begin
    if (clear_load) begin
      port_error_clear   <= (word == WORD_PORT_ERROR) ? reg_wdata : '0;
      output_error_clear <= (word == WORD_OUTPUT_ERROR) ? reg_wdata : '0;
    end
  end

endmodule
