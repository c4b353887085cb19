// Ingress port

module xbr_ingress_port
  import xbr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               req_valid,
  input  logic [DEST_W-1:0]  req_dest,
  input  logic [CLASS_W-1:0] req_class,
  input  logic               beat_valid,
  input  logic [DATA_W-1:0]  beat_data,
  input  logic               beat_last,
  input  logic               grant,
  output logic               spine_req_valid,
  output logic [DEST_W-1:0]  spine_req_dest,
  output logic [CLASS_W-1:0] spine_req_class,
  output logic               spine_beat_valid,
  output logic [DATA_W-1:0]  spine_beat_data,
  output logic               spine_beat_last,
  output logic               protocol_error
);

  logic                  outstanding;
  logic [CELL_BEATS-1:0] window;
  logic                  in_window;
  logic                  slot_last;
  logic                  accepted;
  logic                  request_overlap;
  logic                  beat_stray;
  logic                  beat_missing;
  logic                  last_misplaced;

  assign in_window = |window;
  assign slot_last = window[CELL_BEATS-1];
  assign accepted  = req_valid & ~outstanding;

  // Check the port protocol
  assign request_overlap = req_valid & outstanding;
  assign beat_stray      = beat_valid & ~in_window;
  assign beat_missing    = in_window & ~beat_valid;
  assign last_misplaced  = in_window & (beat_last ^ slot_last);
  assign protocol_error  = request_overlap | beat_stray | beat_missing | last_misplaced;

  // Track the outstanding request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (accepted) begin
      outstanding <= 1'b1;
    end else if (grant) begin
      outstanding <= 1'b0;
    end
  end

  // Step the beat window after a grant
  // The window is one-hot in the slot position and empty outside a granted cell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else if (grant) begin
      window <= CELL_BEATS'(1);
    end else begin
      window <= window << 1;
    end
  end

  // Load the ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_req_valid  <= 1'b0;
      spine_beat_valid <= 1'b0;
      spine_beat_last  <= 1'b0;
    end else begin
      spine_req_valid  <= accepted;
      spine_beat_valid <= beat_valid & in_window;
      spine_beat_last  <= slot_last;
    end
  end

  always_ff @(posedge clk) begin
    spine_req_dest  <= req_dest;
    spine_req_class <= req_class;
    spine_beat_data <= beat_data;
  end

endmodule
