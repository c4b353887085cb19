// Shift phases and clock selection

module xbr_test_clock
  import xbr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reg_clk,
  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  output logic                 core_clk,
  output logic                 register_clk,
  output logic [NUM_TILES-1:0] tile_clk,
  output logic                 scan_enable
);

  localparam int TILE_PHASE [NUM_TILES] = '{0, 1, 2, 3, 2, 3, 0, 1};

  logic [1:0] count;
  logic [3:0] scan_phase;
  logic       scan_en_q;

  // Count the four shift phases
  // Clear from scan_mode asynchronously so that the counter starts at 00 even if scan_clk never ran
  // in functional mode. These flops have no scan twin, which keeps them off the chains.
  always_ff @(posedge scan_clk or negedge scan_mode) begin
    if (!scan_mode) begin
      count <= 2'b00;
    end else begin
      count[0] <= ~count[1];
      count[1] <= count[0];
    end
  end

  // Drive each phase from its own cell
  // The generated clocks scan_ph0 to scan_ph3 are defined on these output pins.
  BUFx4_ASAP7_75t_R u_phase0_driver (
    .A (count[0]),
    .Y (scan_phase[0])
  );

  BUFx4_ASAP7_75t_R u_phase1_driver (
    .A (count[1]),
    .Y (scan_phase[1])
  );

  INVx4_ASAP7_75t_R u_phase2_driver (
    .A (count[0]),
    .Y (scan_phase[2])
  );

  INVx4_ASAP7_75t_R u_phase3_driver (
    .A (count[1]),
    .Y (scan_phase[3])
  );

  // Sample scan_en on the last phase
  always_ff @(posedge scan_phase[3] or negedge scan_mode) begin
    if (!scan_mode) begin
      scan_en_q <= 1'b0;
    end else begin
      scan_en_q <= scan_en;
    end
  end

  assign scan_enable = scan_en_q & scan_mode;

  // Select the top's clocks
  xbr_clock_mux u_core_mux (
    .func_clk    (clk),
    .test_clk    (scan_phase[0]),
    .test_select (scan_mode),
    .clk_out     (core_clk)
  );

  xbr_clock_mux u_register_mux (
    .func_clk    (reg_clk),
    .test_clk    (scan_phase[0]),
    .test_select (scan_mode),
    .clk_out     (register_clk)
  );

  // Select each tile's clock
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    xbr_clock_mux u_tile_mux (
      .func_clk    (clk),
      .test_clk    (scan_phase[TILE_PHASE[tile]]),
      .test_select (scan_mode),
      .clk_out     (tile_clk[tile])
    );
  end

endmodule
