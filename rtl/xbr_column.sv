// Crossbar column

module xbr_column
  import xbr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        window_active,
  input  logic [NUM_PORTS-1:0]        window_select,
  input  logic [NUM_PORTS-1:0]        beat_valid,
  input  logic [NUM_PORTS-1:0]        beat_last,
  input  logic [NUM_PORTS*DATA_W-1:0] beat_data,
  output logic                        write,
  output logic                        write_last,
  output logic [DATA_W-1:0]           write_data
);

  logic              selected_valid;
  logic              selected_last;
  logic [DATA_W-1:0] selected_data;

  logic              stage_active;
  logic              stage_valid;
  logic              stage_last;
  logic [DATA_W-1:0] stage_data;

  // Select the window's port
  always_comb begin
    selected_valid = 1'b0;
    selected_last  = 1'b0;
    selected_data  = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      selected_valid = selected_valid | (window_select[port] & beat_valid[port]);
      selected_last  = selected_last | (window_select[port] & beat_last[port]);
      selected_data  = selected_data | ({DATA_W{window_select[port]}} & beat_data[port*DATA_W +: DATA_W]);
    end
  end

  // Column stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= 1'b0;
    end else begin
      stage_active <= window_active;
    end
  end

  always_ff @(posedge clk) begin
    stage_valid <= selected_valid;
    stage_last  <= selected_last;
    stage_data  <= selected_data;
  end

  // Column stage 2
  // Every slot of a window writes one FIFO entry, a missing beat as zeros, to keep the committed
  // count and the credits in step with the output queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= stage_active;
    end
  end

  always_ff @(posedge clk) begin
    write_last <= stage_last;
    write_data <= stage_valid ? stage_data : '0;
  end

endmodule
