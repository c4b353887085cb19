// Egress register and credits

module xbr_egress
  import xbr_pkg::*;
#(
  localparam int COMMITTED_W = $clog2(FIFO_DEPTH + CREDIT_POOL + 1),
  localparam int CREDIT_W    = $clog2(CREDIT_POOL + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   crd_return,
  input  logic                   decision_valid,
  input  logic                   nonempty,
  input  logic                   head_last,
  input  logic [DATA_W-1:0]      head_data,
  output logic                   read,
  output logic [COMMITTED_W-1:0] committed,
  output logic [CREDIT_W-1:0]    credits,
  output logic                   egr_valid,
  output logic                   egr_last,
  output logic [DATA_W-1:0]      egr_data,
  output logic                   crd_error
);

  logic crd_return_q;
  logic overflow;
  logic egress_clk;

  // Register the credit at the outer edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_return_q <= 1'b0;
    end else begin
      crd_return_q <= crd_return;
    end
  end

  // Send the head beat while a credit is held
  assign read = nonempty && credits != '0;

  // Drop a credit that would lift the count above the pool
  assign overflow = crd_return_q && !read && credits == CREDIT_W'(CREDIT_POOL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= CREDIT_W'(CREDIT_POOL);
      committed <= '0;
      crd_error <= 1'b0;
      egr_valid <= 1'b0;
    end else begin
      credits   <= credits + CREDIT_W'(crd_return_q && !overflow) - CREDIT_W'(read);
      committed <= committed + (decision_valid ? COMMITTED_W'(CELL_BEATS) : '0) - COMMITTED_W'(read);
      crd_error <= overflow;
      egr_valid <= read;
    end
  end

  // Egress register
  // The gate also opens in reset so that egr_last leaves reset low.
  xbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    if (!rst_n) begin
      egr_last <= 1'b0;
    end else begin
      egr_last <= head_last;
    end
  end

  always_ff @(posedge egress_clk) begin
    egr_data <= head_data;
  end

endmodule
