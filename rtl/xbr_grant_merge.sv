// Grant merge

module xbr_grant_merge
  import xbr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [NUM_TILES*NUM_PORTS-1:0] tile_gnt_valid,
  output logic [NUM_PORTS-1:0]           gnt_valid
);

  logic [NUM_PORTS-1:0] merged;

  // Merge the tiles' grants
  // A port has one request outstanding, so at most one tile grants it in a cycle.
  always_comb begin
    merged = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      merged = merged | tile_gnt_valid[tile*NUM_PORTS +: NUM_PORTS];
    end
  end

  // Load the grant output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= '0;
    end else begin
      gnt_valid <= merged;
    end
  end

endmodule
