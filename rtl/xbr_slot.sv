// Slot timer and column window

module xbr_slot
  import xbr_pkg::*;
#(
  localparam int COMMITTED_W = $clog2(FIFO_DEPTH + CREDIT_POOL + 1),
  localparam int CREDIT_W    = $clog2(CREDIT_POOL + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic [COMMITTED_W-1:0] committed,
  input  logic [CREDIT_W-1:0]    credits,
  input  logic                   deciding,
  input  logic [PORT_W-1:0]      decision_port,
  output logic                   admit,
  output logic                   window_active,
  output logic [NUM_PORTS-1:0]   window_select
);

  // The column takes the winner's first beat from the tile input register four cycles after the decision.
  localparam int WINDOW_START = 4;
  localparam int AGE_W        = $clog2(CELL_BEATS);
  localparam int ROOM_W       = COMMITTED_W + 1;
  localparam int POSITION_W   = $clog2(CELL_BEATS);

  logic [AGE_W-1:0]      age;
  logic                  spaced;
  logic                  room;
  logic                  window_load;
  logic [POSITION_W-1:0] window_remaining;

  // Count cycles since the last decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= AGE_W'(CELL_BEATS - 1);
    end else if (deciding) begin
      age <= '0;
    end else if (age != AGE_W'(CELL_BEATS - 1)) begin
      age <= age + AGE_W'(1);
    end
  end

  assign spaced = age == AGE_W'(CELL_BEATS - 1);

  // Admit a cell only if its beats fit the FIFO and the credits held
  assign room  = ROOM_W'(committed) + ROOM_W'(CELL_BEATS) <= ROOM_W'(FIFO_DEPTH) + ROOM_W'(credits);
  assign admit = enable && spaced && room;

  // Open the winner's window
  assign window_load = age == AGE_W'(WINDOW_START - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active    <= 1'b0;
      window_remaining <= '0;
      window_select    <= '0;
    end else if (window_load) begin
      window_active    <= 1'b1;
      window_remaining <= POSITION_W'(CELL_BEATS - 1);
      for (int port = 0; port < NUM_PORTS; port++) begin
        window_select[port] <= decision_port == PORT_W'(port);
      end
    end else if (window_active) begin
      window_remaining <= window_remaining - POSITION_W'(1);
      if (window_remaining == '0) begin
        window_active <= 1'b0;
        window_select <= '0;
      end
    end
  end

endmodule
