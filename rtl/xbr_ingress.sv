// Ingress registers and protocol checks

module xbr_ingress
  import xbr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [NUM_PORTS-1:0]         req_valid,
  input  logic [NUM_PORTS*DEST_W-1:0]  req_dest,
  input  logic [NUM_PORTS*CLASS_W-1:0] req_class,
  input  logic [NUM_PORTS-1:0]         beat_valid,
  input  logic [NUM_PORTS*DATA_W-1:0]  beat_data,
  input  logic [NUM_PORTS-1:0]         beat_last,
  input  logic [NUM_PORTS-1:0]         gnt_valid,
  output logic [NUM_PORTS-1:0]         spine_req_valid,
  output logic [NUM_PORTS*DEST_W-1:0]  spine_req_dest,
  output logic [NUM_PORTS*CLASS_W-1:0] spine_req_class,
  output logic [NUM_PORTS-1:0]         spine_beat_valid,
  output logic [NUM_PORTS*DATA_W-1:0]  spine_beat_data,
  output logic [NUM_PORTS-1:0]         spine_beat_last,
  output logic [NUM_PORTS-1:0]         port_error_set
);

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    xbr_ingress_port u_port (
      .clk              (clk),
      .rst_n            (rst_n),
      .req_valid        (req_valid[port]),
      .req_dest         (req_dest[port*DEST_W +: DEST_W]),
      .req_class        (req_class[port*CLASS_W +: CLASS_W]),
      .beat_valid       (beat_valid[port]),
      .beat_data        (beat_data[port*DATA_W +: DATA_W]),
      .beat_last        (beat_last[port]),
      .grant            (gnt_valid[port]),
      .spine_req_valid  (spine_req_valid[port]),
      .spine_req_dest   (spine_req_dest[port*DEST_W +: DEST_W]),
      .spine_req_class  (spine_req_class[port*CLASS_W +: CLASS_W]),
      .spine_beat_valid (spine_beat_valid[port]),
      .spine_beat_data  (spine_beat_data[port*DATA_W +: DATA_W]),
      .spine_beat_last  (spine_beat_last[port]),
      .protocol_error   (port_error_set[port])
    );
  end

endmodule
