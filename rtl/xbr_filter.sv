// Address filter and pending vector

module xbr_filter
  import xbr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [DEST_W-1:0]                     address,
  input  logic [NUM_PORTS-1:0]                  req_valid,
  input  logic [NUM_PORTS*DEST_W-1:0]           req_dest,
  input  logic [NUM_PORTS*CLASS_W-1:0]          req_class,
  input  logic                                  decision_valid,
  input  logic [PORT_W-1:0]                     decision_port,
  output logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] pending
);

  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] arrival;
  logic [NUM_PORTS-1:0]                  granted;

  // Match requests to this output by class
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        arrival[c][port] = req_valid[port]
                        && req_dest[port*DEST_W +: DEST_W] == address
                        && req_class[port*CLASS_W +: CLASS_W] == CLASS_W'(c);
      end
    end
  end

  // Decode the winner of the last decision
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      granted[port] = decision_valid && decision_port == PORT_W'(port);
    end
  end

  // Set on arrival, clear on grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= arrival | (pending & ~{NUM_CLASSES{granted}});
    end
  end

endmodule
