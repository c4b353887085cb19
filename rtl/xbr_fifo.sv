// Output FIFO

module xbr_fifo
  import xbr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write,
  input  logic              write_last,
  input  logic [DATA_W-1:0] write_data,
  input  logic              read,
  output logic              nonempty,
  output logic              head_last,
  output logic [DATA_W-1:0] head_data
);

  localparam int INDEX_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = $clog2(FIFO_DEPTH + 1);

  logic [INDEX_W-1:0]              write_index;
  logic [INDEX_W-1:0]              read_index;
  logic [COUNT_W-1:0]              count;
  logic [FIFO_DEPTH-1:0]           entry_clk;
  logic [FIFO_DEPTH-1:0][DATA_W:0] entry;

  // Write each entry through its own clock gate
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_entry
    logic [DATA_W:0] value;

    xbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == INDEX_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      value <= {write_last, write_data};
    end

    assign entry[index] = value;
  end

  // Advance the indices and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (write) begin
        write_index <= write_index == INDEX_W'(FIFO_DEPTH - 1) ? '0 : write_index + INDEX_W'(1);
      end
      if (read) begin
        read_index <= read_index == INDEX_W'(FIFO_DEPTH - 1) ? '0 : read_index + INDEX_W'(1);
      end
      count <= count + COUNT_W'(write) - COUNT_W'(read);
    end
  end

  assign nonempty  = count != '0;
  assign head_last = entry[read_index][DATA_W];
  assign head_data = entry[read_index][DATA_W-1:0];

endmodule
