// Prefix ranker with a pointer per class

module xbr_ranker
  import xbr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] pending,
  input  logic                                  admit,
  output logic                                  deciding,
  output logic [NUM_PORTS-1:0]                  grant_next,
  output logic                                  decision_valid,
  output logic [PORT_W-1:0]                     decision_port
);

  localparam int LEVELS   = $clog2(NUM_PORTS);
  localparam int LEVELS_A = 1;

  logic [NUM_CLASSES-1:0][PORT_W-1:0] pointer;
  logic [CLASS_W-1:0]                 decision_class;

  logic [NUM_CLASSES-1:0]             class_present;
  logic [CLASS_W-1:0]                 top_class;
  logic [NUM_PORTS-1:0]               contenders;
  logic [PORT_W-1:0]                  start;
  logic [NUM_PORTS-1:0]               rotated;
  logic [LEVELS_A:0][NUM_PORTS-1:0]   prefix_a;

  logic                               rank_a_valid;
  logic [CLASS_W-1:0]                 rank_a_class;
  logic [PORT_W-1:0]                  rank_a_start;
  logic [NUM_PORTS-1:0]               rank_a_contenders;
  logic [NUM_PORTS-1:0]               rank_a_prefix;

  logic [LEVELS:LEVELS_A][NUM_PORTS-1:0] prefix_b;

  logic                               rank_b_valid;
  logic [CLASS_W-1:0]                 rank_b_class;
  logic [PORT_W-1:0]                  rank_b_start;
  logic [NUM_PORTS-1:0]               rank_b_contenders;
  logic [NUM_PORTS-1:0]               rank_b_ahead;

  logic [NUM_PORTS-1:0]               winner;
  logic [PORT_W-1:0]                  offset;
  logic [PORT_W-1:0]                  winner_port;

  // Find the highest class present
  always_comb begin
    top_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_present[c] = |pending[c];
      if (class_present[c]) begin
        top_class = CLASS_W'(c);
      end
    end
  end

  assign contenders = pending[top_class];
  assign start      = pointer[top_class];

  // Rotate so that the class pointer is position zero
  assign rotated = NUM_PORTS'({contenders, contenders} >> start);

  // Count contenders ahead, first levels
  // The prefix sum saturates at one, since only rank zero is granted.
  assign prefix_a[0] = {rotated[NUM_PORTS-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS_A; level++) begin : g_prefix_a
    assign prefix_a[level+1] = prefix_a[level] | (prefix_a[level] << (1 << level));
  end

  // Rank A register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_a_valid <= 1'b0;
    end else begin
      rank_a_valid <= |class_present;
    end
  end

  always_ff @(posedge clk) begin
    rank_a_class      <= top_class;
    rank_a_start      <= start;
    rank_a_contenders <= rotated;
    rank_a_prefix     <= prefix_a[LEVELS_A];
  end

  // Count contenders ahead, remaining levels
  assign prefix_b[LEVELS_A] = rank_a_prefix;

  for (genvar level = LEVELS_A; level < LEVELS; level++) begin : g_prefix_b
    assign prefix_b[level+1] = prefix_b[level] | (prefix_b[level] << (1 << level));
  end

  // Rank B register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_b_valid <= 1'b0;
    end else begin
      rank_b_valid <= rank_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank_b_class      <= rank_a_class;
    rank_b_start      <= rank_a_start;
    rank_b_contenders <= rank_a_contenders;
    rank_b_ahead      <= prefix_b[LEVELS];
  end

  // Select rank zero
  assign winner = rank_b_contenders & ~rank_b_ahead;

  always_comb begin
    offset = '0;
    for (int position = 0; position < NUM_PORTS; position++) begin
      if (winner[position]) begin
        offset = offset | PORT_W'(position);
      end
    end
  end

  assign winner_port = rank_b_start + offset;
  assign deciding    = rank_b_valid && admit;

  // Decode the grant for the tile register
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      grant_next[port] = deciding && winner_port == PORT_W'(port);
    end
  end

  // Decision register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_port  <= '0;
      decision_class <= '0;
    end else begin
      decision_valid <= deciding;
      if (deciding) begin
        decision_port  <= winner_port;
        decision_class <= rank_b_class;
      end
    end
  end

  // Move the winning class's pointer past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (decision_valid) begin
      pointer[decision_class] <= decision_port + PORT_W'(1);
    end
  end

endmodule
