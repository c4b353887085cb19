// Output path

module xbr_output
  import xbr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [DEST_W-1:0]            address,
  input  logic                         enable,
  input  logic [NUM_PORTS-1:0]         req_valid,
  input  logic [NUM_PORTS*DEST_W-1:0]  req_dest,
  input  logic [NUM_PORTS*CLASS_W-1:0] req_class,
  input  logic [NUM_PORTS-1:0]         beat_valid,
  input  logic [NUM_PORTS-1:0]         beat_last,
  input  logic [NUM_PORTS*DATA_W-1:0]  beat_data,
  output logic [NUM_PORTS-1:0]         grant_next,
  output logic                         egr_valid,
  output logic                         egr_last,
  output logic [DATA_W-1:0]            egr_data,
  input  logic                         crd_return,
  output logic                         crd_error
);

  localparam int COMMITTED_W = $clog2(FIFO_DEPTH + CREDIT_POOL + 1);
  localparam int CREDIT_W    = $clog2(CREDIT_POOL + 1);

  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] pending;
  logic                                  admit;
  logic                                  deciding;
  logic                                  decision_valid;
  logic [PORT_W-1:0]                     decision_port;
  logic                                  window_active;
  logic [NUM_PORTS-1:0]                  window_select;
  logic                                  write;
  logic                                  write_last;
  logic [DATA_W-1:0]                     write_data;
  logic                                  read;
  logic                                  nonempty;
  logic                                  head_last;
  logic [DATA_W-1:0]                     head_data;
  logic [COMMITTED_W-1:0]                committed;
  logic [CREDIT_W-1:0]                   credits;

  xbr_filter u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .address        (address),
    .req_valid      (req_valid),
    .req_dest       (req_dest),
    .req_class      (req_class),
    .decision_valid (decision_valid),
    .decision_port  (decision_port),
    .pending        (pending)
  );

  xbr_ranker u_ranker (
    .clk            (clk),
    .rst_n          (rst_n),
    .pending        (pending),
    .admit          (admit),
    .deciding       (deciding),
    .grant_next     (grant_next),
    .decision_valid (decision_valid),
    .decision_port  (decision_port)
  );

  xbr_slot u_slot (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .committed      (committed),
    .credits        (credits),
    .deciding       (deciding),
    .decision_port  (decision_port),
    .admit          (admit),
    .window_active  (window_active),
    .window_select  (window_select)
  );

  xbr_column u_column (
    .clk           (clk),
    .rst_n         (rst_n),
    .window_active (window_active),
    .window_select (window_select),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .write         (write),
    .write_last    (write_last),
    .write_data    (write_data)
  );

  xbr_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write),
    .write_last (write_last),
    .write_data (write_data),
    .read       (read),
    .nonempty   (nonempty),
    .head_last  (head_last),
    .head_data  (head_data)
  );

  xbr_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .crd_return     (crd_return),
    .decision_valid (decision_valid),
    .nonempty       (nonempty),
    .head_last      (head_last),
    .head_data      (head_data),
    .read           (read),
    .committed      (committed),
    .credits        (credits),
    .egr_valid      (egr_valid),
    .egr_last       (egr_last),
    .egr_data       (egr_data),
    .crd_error      (crd_error)
  );

endmodule
