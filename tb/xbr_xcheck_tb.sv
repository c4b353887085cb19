// Hornby-XBR unknown-value check

`timescale 1ns/1ps

module xbr_xcheck_tb;
  import xbr_pkg::*;

  localparam realtime CLK_PERIOD  = 0.853333;
  localparam realtime REG_PERIOD  = 10.0;
  localparam realtime RESET_LOW   = 80.0;
  localparam int      CORE_CYCLES = 400;

  logic                          clk;
  logic                          rst_n;
  logic [NUM_PORTS-1:0]          req_valid;
  logic [NUM_PORTS*DEST_W-1:0]   req_dest;
  logic [NUM_PORTS*CLASS_W-1:0]  req_class;
  logic [NUM_PORTS-1:0]          beat_valid;
  logic [NUM_PORTS*DATA_W-1:0]   beat_data;
  logic [NUM_PORTS-1:0]          beat_last;
  logic                          req_ready;
  logic [NUM_PORTS-1:0]          gnt_valid;
  logic [NUM_OUTPUTS-1:0]        egr_valid;
  logic [NUM_OUTPUTS*DATA_W-1:0] egr_data;
  logic [NUM_OUTPUTS-1:0]        egr_last;
  logic [NUM_OUTPUTS-1:0]        crd_return;
  logic                          reg_clk;
  logic                          reg_rst_n;
  logic                          reg_req;
  logic                          reg_write;
  logic [7:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic                          reg_ack;
  logic [31:0]                   reg_rdata;
  logic                          scan_clk;
  logic                          scan_mode;
  logic                          scan_en;
  logic [7:0]                    scan_in;
  logic [7:0]                    scan_out;

  hornby_xbr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_dest   (req_dest),
    .req_class  (req_class),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .req_ready  (req_ready),
    .gnt_valid  (gnt_valid),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_last   (egr_last),
    .crd_return (crd_return),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int  unknowns;
  bit  core_judging;
  bit  reg_judging;
  int  core_cycle;
  bit  waiting [NUM_PORTS];
  int  beats_left [NUM_PORTS];

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(3.7);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Control outputs must be known once reset has acted
  always @(negedge clk) begin
    if (core_judging) begin
      if ($isunknown(req_ready) || $isunknown(gnt_valid) || $isunknown(egr_valid) || $isunknown(egr_last)
          || $isunknown(scan_out)) begin
        unknowns++;
        $error("unknown control output at %0t ns: req_ready %b gnt_valid %h egr_valid %h egr_last %h scan_out %h",
               $realtime, req_ready, gnt_valid, egr_valid, egr_last, scan_out);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_judging && $isunknown(reg_ack)) begin
      unknowns++;
      $error("reg_ack unknown at %0t ns", $realtime);
    end
  end

  // Ports: request when free, send eight beats after each grant, return each credit
  always @(posedge clk) begin
    #(0.1);
    req_valid  = '0;
    beat_valid = '0;
    beat_last  = '0;
    beat_data  = {NUM_PORTS{$urandom()}};
    crd_return = egr_valid;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (beats_left[p] > 0) begin
        beat_valid[p] = 1'b1;
        beat_last[p]  = beats_left[p] == 1;
        beats_left[p] = beats_left[p] - 1;
      end
      if (core_judging && req_ready === 1'b1 && !waiting[p] && ($urandom() % 4) == 0) begin
        req_valid[p]                    = 1'b1;
        req_dest[DEST_W*p +: DEST_W]    = DEST_W'($urandom());
        req_class[CLASS_W*p +: CLASS_W] = CLASS_W'($urandom());
        waiting[p]                      = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (gnt_valid[p] === 1'b1) begin
        waiting[p]    = 1'b0;
        beats_left[p] = CELL_BEATS;
      end
    end
  end

  // One register transfer
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data);
    @(posedge reg_clk);
    #(1.0);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b0;
  endtask

  initial begin
    unknowns     = 0;
    core_judging = 1'b0;
    reg_judging  = 1'b0;
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    req_valid    = '0;
    req_dest     = '0;
    req_class    = '0;
    beat_valid   = '0;
    beat_data    = '0;
    beat_last    = '0;
    crd_return   = '0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_clk     = 1'b0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      waiting[p]    = 1'b0;
      beats_left[p] = 0;
    end

    // Both resets at their minimum length, then judge from the release on
    #(RESET_LOW);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    core_judging = 1'b1;
    reg_judging  = 1'b1;
    $display("xcheck: resets released at %0t ns", $realtime);

    // Traffic and register accesses
    fork
      repeat (CORE_CYCLES) @(posedge clk);
      begin
        reg_access(1'b0, 8'h00, '0);
        reg_access(1'b1, 8'h10, 32'h1234_5678);
        reg_access(1'b0, 8'h10, '0);
        reg_access(1'b1, 8'h04, 32'hFFFF_0FFF);
        reg_access(1'b0, 8'h08, '0);
        reg_access(1'b1, 8'h08, 32'hFFFF_FFFF);
        reg_access(1'b0, 8'h0C, '0);
        reg_access(1'b1, 8'h04, 32'hFFFF_FFFF);
      end
    join
    $display("xcheck: %0d core cycles of traffic and eight register transfers", CORE_CYCLES);

    // Core reset alone, then traffic again
    rst_n = 1'b0;
    #(RESET_LOW);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    $display("xcheck: core reset alone and 100 more cycles");

    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
