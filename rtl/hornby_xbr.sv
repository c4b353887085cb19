// Hornby-XBR crossbar slice

module hornby_xbr
  import xbr_pkg::*;
#(
  localparam int SCAN_CHAINS = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_PORTS-1:0]             req_valid,
  input  logic [NUM_PORTS*DEST_W-1:0]      req_dest,
  input  logic [NUM_PORTS*CLASS_W-1:0]     req_class,
  input  logic [NUM_PORTS-1:0]             beat_valid,
  input  logic [NUM_PORTS*DATA_W-1:0]      beat_data,
  input  logic [NUM_PORTS-1:0]             beat_last,
  output logic                             req_ready,
  output logic [NUM_PORTS-1:0]             gnt_valid,
  output logic [NUM_OUTPUTS-1:0]           egr_valid,
  output logic [NUM_OUTPUTS*DATA_W-1:0]    egr_data,
  output logic [NUM_OUTPUTS-1:0]           egr_last,
  input  logic [NUM_OUTPUTS-1:0]           crd_return,
  input  logic                             reg_clk,
  input  logic                             reg_rst_n,
  input  logic                             reg_req,
  input  logic                             reg_write,
  input  logic [7:0]                       reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic                             reg_ack,
  output logic [31:0]                      reg_rdata,
  input  logic                             scan_clk,
  input  logic                             scan_mode,
  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  // Tiles in the order in which the chains visit them, which is the order their phases fire
  localparam int CHAIN_ORDER [NUM_TILES] = '{0, 6, 1, 7, 2, 4, 3, 5};

  logic                           core_clk;
  logic                           register_clk;
  logic [NUM_TILES-1:0]           tile_clk;
  logic                           scan_enable;
  logic [NUM_TILES-1:0]           tile_rst_n;
  logic                           core_rst_n;
  logic                           register_rst_n;
  logic                           register_rst_core_n;
  logic [NUM_PORTS-1:0]           spine_req_valid;
  logic [NUM_PORTS*DEST_W-1:0]    spine_req_dest;
  logic [NUM_PORTS*CLASS_W-1:0]   spine_req_class;
  logic [NUM_PORTS-1:0]           spine_beat_valid;
  logic [NUM_PORTS*DATA_W-1:0]    spine_beat_data;
  logic [NUM_PORTS-1:0]           spine_beat_last;
  logic [NUM_TILES*NUM_PORTS-1:0] tile_gnt_valid;
  logic [NUM_OUTPUTS-1:0]         tile_crd_error;
  logic [NUM_OUTPUTS-1:0]         out_enable;
  logic [NUM_PORTS-1:0]           port_error_set;
  logic [NUM_PORTS-1:0]           port_error;
  logic [NUM_OUTPUTS-1:0]         output_error;
  logic                           clear_request;
  logic                           clear_acknowledge;
  logic [NUM_PORTS-1:0]           port_error_clear;
  logic [NUM_OUTPUTS-1:0]         output_error_clear;
  logic [SCAN_CHAINS-1:0]         tile_scan_in [NUM_TILES];
  logic [SCAN_CHAINS-1:0]         tile_scan_out [NUM_TILES];
  logic [SCAN_CHAINS-1:0]         chain_link [NUM_TILES+1];

  // Test clocking
  xbr_test_clock u_test_clock (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .core_clk     (core_clk),
    .register_clk (register_clk),
    .tile_clk     (tile_clk),
    .scan_enable  (scan_enable)
  );

  // Resets
  xbr_reset u_reset (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .register_clk        (register_clk),
    .reg_rst_n           (reg_rst_n),
    .tile_rst_n          (tile_rst_n),
    .core_rst_n          (core_rst_n),
    .req_ready           (req_ready),
    .register_rst_n      (register_rst_n),
    .register_rst_core_n (register_rst_core_n)
  );

  // Ingress, stage 1
  xbr_ingress u_ingress (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .req_valid        (req_valid),
    .req_dest         (req_dest),
    .req_class        (req_class),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .gnt_valid        (gnt_valid),
    .spine_req_valid  (spine_req_valid),
    .spine_req_dest   (spine_req_dest),
    .spine_req_class  (spine_req_class),
    .spine_beat_valid (spine_beat_valid),
    .spine_beat_data  (spine_beat_data),
    .spine_beat_last  (spine_beat_last),
    .port_error_set   (port_error_set)
  );

  // Grant merge, stage 7
  xbr_grant_merge u_grant_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .tile_gnt_valid (tile_gnt_valid),
    .gnt_valid      (gnt_valid)
  );

  // Sticky errors
  xbr_errors u_errors (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .register_rst_n     (register_rst_core_n),
    .port_error_set     (port_error_set),
    .crd_error          (tile_crd_error),
    .clear_request      (clear_request),
    .port_error_clear   (port_error_clear),
    .output_error_clear (output_error_clear),
    .clear_acknowledge  (clear_acknowledge),
    .port_error         (port_error),
    .output_error       (output_error)
  );

  // Register block
  xbr_regs u_regs (
    .register_clk       (register_clk),
    .register_rst_n     (register_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (rst_n),
    .core_ready         (req_ready),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .out_enable         (out_enable),
    .port_error         (port_error),
    .output_error       (output_error),
    .clear_request      (clear_request),
    .port_error_clear   (port_error_clear),
    .output_error_clear (output_error_clear),
    .clear_acknowledge  (clear_acknowledge)
  );

  // Tiles, four outputs each
  xbr_tile u_tile0 (
    .clk        (tile_clk[0]),
    .rst_n      (tile_rst_n[0]),
    .tile_id    (3'd0),
    .out_enable (out_enable[3:0]),
    .req_valid  (spine_req_valid),
    .req_dest   (spine_req_dest),
    .req_class  (spine_req_class),
    .beat_valid (spine_beat_valid),
    .beat_data  (spine_beat_data),
    .beat_last  (spine_beat_last),
    .gnt_valid  (tile_gnt_valid[31:0]),
    .egr_valid  (egr_valid[3:0]),
    .egr_data   (egr_data[127:0]),
    .egr_last   (egr_last[3:0]),
    .crd_return (crd_return[3:0]),
    .crd_error  (tile_crd_error[3:0]),
    .scan_en    (scan_enable),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0])
  );

  xbr_tile u_tile1 (
    .clk        (tile_clk[1]),
    .rst_n      (tile_rst_n[1]),
    .tile_id    (3'd1),
    .out_enable (out_enable[7:4]),
    .req_valid  (spine_req_valid),
    .req_dest   (spine_req_dest),
    .req_class  (spine_req_class),
    .beat_valid (spine_beat_valid),
    .beat_data  (spine_beat_data),
    .beat_last  (spine_beat_last),
    .gnt_valid  (tile_gnt_valid[63:32]),
    .egr_valid  (egr_valid[7:4]),
    .egr_data   (egr_data[255:128]),
    .egr_last   (egr_last[7:4]),
    .crd_return (crd_return[7:4]),
    .crd_error  (tile_crd_error[7:4]),
    .scan_en    (scan_enable),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1])
  );

  xbr_tile u_tile2 (
    .clk        (tile_clk[2]),
    .rst_n      (tile_rst_n[2]),
    .tile_id    (3'd2),
    .out_enable (out_enable[11:8]),
    .req_valid  (spine_req_valid),
    .req_dest   (spine_req_dest),
    .req_class  (spine_req_class),
    .beat_valid (spine_beat_valid),
    .beat_data  (spine_beat_data),
    .beat_last  (spine_beat_last),
    .gnt_valid  (tile_gnt_valid[95:64]),
    .egr_valid  (egr_valid[11:8]),
    .egr_data   (egr_data[383:256]),
    .egr_last   (egr_last[11:8]),
    .crd_return (crd_return[11:8]),
    .crd_error  (tile_crd_error[11:8]),
    .scan_en    (scan_enable),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2])
  );

  xbr_tile u_tile3 (
    .clk        (tile_clk[3]),
    .rst_n      (tile_rst_n[3]),
    .tile_id    (3'd3),
    .out_enable (out_enable[15:12]),
    .req_valid  (spine_req_valid),
    .req_dest   (spine_req_dest),
    .req_class  (spine_req_class),
    .beat_valid (spine_beat_valid),
    .beat_data  (spine_beat_data),
    .beat_last  (spine_beat_last),
    .gnt_valid  (tile_gnt_valid[127:96]),
    .egr_valid  (egr_valid[15:12]),
    .egr_data   (egr_data[511:384]),
    .egr_last   (egr_last[15:12]),
    .crd_return (crd_return[15:12]),
    .crd_error  (tile_crd_error[15:12]),
    .scan_en    (scan_enable),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3])
  );

  xbr_tile u_tile4 (
    .clk        (tile_clk[4]),
    .rst_n      (tile_rst_n[4]),
    .tile_id    (3'd4),
    .out_enable (out_enable[19:16]),
    .req_valid  (spine_req_valid),
    .req_dest   (spine_req_dest),
    .req_class  (spine_req_class),
    .beat_valid (spine_beat_valid),
    .beat_data  (spine_beat_data),
    .beat_last  (spine_beat_last),
    .gnt_valid  (tile_gnt_valid[159:128]),
    .egr_valid  (egr_valid[19:16]),
    .egr_data   (egr_data[639:512]),
    .egr_last   (egr_last[19:16]),
    .crd_return (crd_return[19:16]),
    .crd_error  (tile_crd_error[19:16]),
    .scan_en    (scan_enable),
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4])
  );

  xbr_tile u_tile5 (
    .clk        (tile_clk[5]),
    .rst_n      (tile_rst_n[5]),
    .tile_id    (3'd5),
    .out_enable (out_enable[23:20]),
    .req_valid  (spine_req_valid),
    .req_dest   (spine_req_dest),
    .req_class  (spine_req_class),
    .beat_valid (spine_beat_valid),
    .beat_data  (spine_beat_data),
    .beat_last  (spine_beat_last),
    .gnt_valid  (tile_gnt_valid[191:160]),
    .egr_valid  (egr_valid[23:20]),
    .egr_data   (egr_data[767:640]),
    .egr_last   (egr_last[23:20]),
    .crd_return (crd_return[23:20]),
    .crd_error  (tile_crd_error[23:20]),
    .scan_en    (scan_enable),
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5])
  );

  xbr_tile u_tile6 (
    .clk        (tile_clk[6]),
    .rst_n      (tile_rst_n[6]),
    .tile_id    (3'd6),
    .out_enable (out_enable[27:24]),
    .req_valid  (spine_req_valid),
    .req_dest   (spine_req_dest),
    .req_class  (spine_req_class),
    .beat_valid (spine_beat_valid),
    .beat_data  (spine_beat_data),
    .beat_last  (spine_beat_last),
    .gnt_valid  (tile_gnt_valid[223:192]),
    .egr_valid  (egr_valid[27:24]),
    .egr_data   (egr_data[895:768]),
    .egr_last   (egr_last[27:24]),
    .crd_return (crd_return[27:24]),
    .crd_error  (tile_crd_error[27:24]),
    .scan_en    (scan_enable),
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6])
  );

  xbr_tile u_tile7 (
    .clk        (tile_clk[7]),
    .rst_n      (tile_rst_n[7]),
    .tile_id    (3'd7),
    .out_enable (out_enable[31:28]),
    .req_valid  (spine_req_valid),
    .req_dest   (spine_req_dest),
    .req_class  (spine_req_class),
    .beat_valid (spine_beat_valid),
    .beat_data  (spine_beat_data),
    .beat_last  (spine_beat_last),
    .gnt_valid  (tile_gnt_valid[255:224]),
    .egr_valid  (egr_valid[31:28]),
    .egr_data   (egr_data[1023:896]),
    .egr_last   (egr_last[31:28]),
    .crd_return (crd_return[31:28]),
    .crd_error  (tile_crd_error[31:28]),
    .scan_en    (scan_enable),
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7])
  );

  // Scan chains
  // The flow inserts the top's own chain k between scan_in[k] and the first lockup latch.
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_chain
    xbr_lockup u_top_lockup (
      .clk (core_clk),
      .d   (scan_in[chain]),
      .q   (chain_link[0][chain])
    );

    for (genvar position = 0; position < NUM_TILES; position++) begin : g_tile
      xbr_lockup u_lockup (
        .clk (tile_clk[CHAIN_ORDER[position]]),
        .d   (tile_scan_out[CHAIN_ORDER[position]][chain]),
        .q   (chain_link[position+1][chain])
      );
    end
  end

  for (genvar position = 0; position < NUM_TILES; position++) begin : g_chain_link
    assign tile_scan_in[CHAIN_ORDER[position]] = chain_link[position];
  end

  assign scan_out = chain_link[NUM_TILES] & {SCAN_CHAINS{scan_mode}};

endmodule
