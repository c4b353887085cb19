// Reset synchronizers and distribution

module xbr_reset
  import xbr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 register_clk,
  input  logic                 reg_rst_n,
  output logic [NUM_TILES-1:0] tile_rst_n,
  output logic                 core_rst_n,
  output logic                 req_ready,
  output logic                 register_rst_n,
  output logic                 register_rst_core_n
);

  logic core_release;
  logic top_rst_n;

  // Synchronize the pin resets
  xbr_sync u_core_sync (
    .clk (core_clk),
    .d   (rst_n),
    .q   (core_release)
  );

  xbr_sync u_register_sync (
    .clk (register_clk),
    .d   (reg_rst_n),
    .q   (register_rst_n)
  );

  xbr_sync u_register_core_sync (
    .clk (core_clk),
    .d   (reg_rst_n),
    .q   (register_rst_core_n)
  );

  // Distribute the core reset
  // Keep one flop per tile and a separate copy for the top. With the tile's own flop or the second top
  // flop behind it, every core register is two stages from the synchronizer and leaves reset in one cycle.
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {NUM_TILES{core_release}};
    top_rst_n  <= core_release;
  end

  // Raise req_ready with the top's own reset release
  always_ff @(posedge core_clk) begin
    core_rst_n <= top_rst_n;
    req_ready  <= top_rst_n;
  end

endmodule
