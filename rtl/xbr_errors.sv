// Sticky error bits

module xbr_errors
  import xbr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   register_rst_n,
  input  logic [NUM_PORTS-1:0]   port_error_set,
  input  logic [NUM_OUTPUTS-1:0] crd_error,
  input  logic                   clear_request,
  input  logic [NUM_PORTS-1:0]   port_error_clear,
  input  logic [NUM_OUTPUTS-1:0] output_error_clear,
  output logic                   clear_acknowledge,
  output logic [NUM_PORTS-1:0]   port_error,
  output logic [NUM_OUTPUTS-1:0] output_error
);

  logic                   clear_request_sync;
  logic                   clear_applied;
  logic                   clear_pulse;
  logic                   error_rst_n;
  logic [NUM_OUTPUTS-1:0] crd_error_q;

  assign error_rst_n = rst_n & register_rst_n;

  // Synchronize the clear request
  xbr_sync u_clear_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_request_sync)
  );

  assign clear_pulse = clear_request_sync & ~clear_applied;

  // Acknowledge the clear
  // The acknowledge rises one cycle after the bits are cleared, so the register side never
  // sees it ahead of the cleared bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_applied     <= 1'b0;
      clear_acknowledge <= 1'b0;
    end else begin
      clear_applied     <= clear_request_sync;
      clear_acknowledge <= clear_applied;
    end
  end

  // Capture the tiles' credit errors
  // The pulses are registered at the south edge before they set a bit, to leave the spine wire a whole cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_error_q <= '0;
    end else begin
      crd_error_q <= crd_error;
    end
  end

  // Set and clear the sticky bits
  always_ff @(posedge clk) begin
    if (!error_rst_n) begin
      port_error   <= '0;
      output_error <= '0;
    end else if (clear_pulse) begin
      port_error   <= (port_error & ~port_error_clear) | port_error_set;
      output_error <= (output_error & ~output_error_clear) | crd_error_q;
    end else begin
      port_error   <= port_error | port_error_set;
      output_error <= output_error | crd_error_q;
    end
  end

endmodule
