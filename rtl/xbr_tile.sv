// Crossbar tile of four outputs

module xbr_tile
  import xbr_pkg::*;
#(
  localparam int TILE_ID_W   = $clog2(NUM_TILES),
  localparam int SCAN_CHAINS = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [TILE_ID_W-1:0]             tile_id,
  input  logic [TILE_OUTPUTS-1:0]          out_enable,
  input  logic [NUM_PORTS-1:0]             req_valid,
  input  logic [NUM_PORTS*DEST_W-1:0]      req_dest,
  input  logic [NUM_PORTS*CLASS_W-1:0]     req_class,
  input  logic [NUM_PORTS-1:0]             beat_valid,
  input  logic [NUM_PORTS*DATA_W-1:0]      beat_data,
  input  logic [NUM_PORTS-1:0]             beat_last,
  output logic [NUM_PORTS-1:0]             gnt_valid,
  output logic [TILE_OUTPUTS-1:0]          egr_valid,
  output logic [TILE_OUTPUTS*DATA_W-1:0]   egr_data,
  output logic [TILE_OUTPUTS-1:0]          egr_last,
  input  logic [TILE_OUTPUTS-1:0]          crd_return,
  output logic [TILE_OUTPUTS-1:0]          crd_error,
  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int OUTPUT_W = $clog2(TILE_OUTPUTS);

  logic                                   tile_rst_n;
  logic [TILE_ID_W-1:0]                   tile_id_q;
  logic [TILE_OUTPUTS-1:0]                enable;
  logic [NUM_PORTS-1:0]                   req_valid_q;
  logic [NUM_PORTS*DEST_W-1:0]            req_dest_q;
  logic [NUM_PORTS*CLASS_W-1:0]           req_class_q;
  logic [NUM_PORTS-1:0]                   beat_valid_q;
  logic [NUM_PORTS*DATA_W-1:0]            beat_data_q;
  logic [NUM_PORTS-1:0]                   beat_last_q;
  logic [TILE_OUTPUTS-1:0][NUM_PORTS-1:0] grant_next;
  logic [NUM_PORTS-1:0]                   grant_merged;
  logic                                   unused_scan_in;

  // Tile-local reset flop
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Tile input register
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      req_valid_q  <= '0;
      beat_valid_q <= '0;
      enable       <= '0;
    end else begin
      req_valid_q  <= req_valid;
      beat_valid_q <= beat_valid;
      enable       <= out_enable;
    end
  end

  // Register the tile number, so the address filters start from a flop
  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
  end

  always_ff @(posedge clk) begin
    req_dest_q  <= req_dest;
    req_class_q <= req_class;
    beat_data_q <= beat_data;
    beat_last_q <= beat_last;
  end

  // Output paths
  for (genvar output_index = 0; output_index < TILE_OUTPUTS; output_index++) begin : g_output
    xbr_output u_output (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .scan_en    (scan_en),
      .address    ({tile_id_q, OUTPUT_W'(output_index)}),
      .enable     (enable[output_index]),
      .req_valid  (req_valid_q),
      .req_dest   (req_dest_q),
      .req_class  (req_class_q),
      .beat_valid (beat_valid_q),
      .beat_last  (beat_last_q),
      .beat_data  (beat_data_q),
      .grant_next (grant_next[output_index]),
      .egr_valid  (egr_valid[output_index]),
      .egr_last   (egr_last[output_index]),
      .egr_data   (egr_data[output_index*DATA_W +: DATA_W]),
      .crd_return (crd_return[output_index]),
      .crd_error  (crd_error[output_index])
    );
  end

  // Merge the outputs' grants
  always_comb begin
    grant_merged = '0;
    for (int index = 0; index < TILE_OUTPUTS; index++) begin
      grant_merged = grant_merged | grant_next[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      gnt_valid <= '0;
    end else begin
      gnt_valid <= grant_merged;
    end
  end

  // Tie the scan outputs low. The chains are stitched in the layout.
  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

endmodule
