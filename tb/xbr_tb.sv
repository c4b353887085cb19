// Hornby-XBR top-level testbench

`timescale 1ns/1ps

module xbr_tb;
  import xbr_pkg::*;

  localparam realtime REG_PERIOD    = 10.0;
  localparam realtime SCAN_PERIOD   = 1.25;
  localparam realtime SCAN_IN_DELAY = 2.0;
  localparam int      READY_RISE_MAX = 8;
  localparam int      READY_FALL_MAX = 6;
  localparam int      REG_TIMEOUT   = 400;
  localparam int      MAX_ERRORS    = 20;

  // Shift run
  localparam int      TILE_PHASE [NUM_TILES] = '{0, 1, 2, 3, 2, 3, 0, 1};
  localparam int      CAPTURE_ROUNDS = 40;
  localparam int      SHIFT_ROUNDS   = 24;

  // Port traffic modes
  localparam int MODE_OFF         = 0;
  localparam int MODE_PERMUTATION = 1;
  localparam int MODE_FIXED       = 2;
  localparam int MODE_ALTERNATE   = 3;
  localparam int MODE_RANDOM      = 4;

  // Beat faults a port can inject
  localparam int FAULT_NONE    = 0;
  localparam int FAULT_DROP    = 1;
  localparam int FAULT_EARLY   = 2;
  localparam int FAULT_LATE    = 3;
  localparam int FAULT_MISSING = 4;

  // Pins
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

  // Samples taken before each core edge
  logic                   ready_sampled;
  logic [NUM_PORTS-1:0]   gnt_sampled;

  logic [NUM_PORTS-1:0]          expect_gnt;
  logic [NUM_PORTS-1:0]          expect_gnt_known;
  logic [NUM_OUTPUTS-1:0]        expect_egr_valid;
  logic [NUM_OUTPUTS*DATA_W-1:0] expect_egr_data;
  logic [NUM_OUTPUTS-1:0]        expect_egr_last;

  xbr_model model (
    .clk        (clk),
    .run        (ready_sampled),
    .req_valid  (req_valid),
    .req_dest   (req_dest),
    .req_class  (req_class),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .crd_return (crd_return),
    .gnt_seen   (gnt_sampled),
    .gnt_valid  (expect_gnt),
    .gnt_known  (expect_gnt_known),
    .egr_valid  (expect_egr_valid),
    .egr_data   (expect_egr_data),
    .egr_last   (expect_egr_last)
  );

  // Loop bounds are variables so that the simulator compiles each loop once instead of unrolling it
  int      port_count   = NUM_PORTS;
  int      output_count = NUM_OUTPUTS;
  int      shot_count   = 16;
  int      clear_cycles = 10;
  int      reset_kinds  = 2;
  int      release_rounds = 2;
  int      class0_ports = 2;
  int      reset_phases = 5;
  int      plain_count  = 5;

  // Run settings
  string   test_name;
  int      seed;
  realtime clk_period;
  int      credit_latency;
  int      credit_jitter;
  int      errors;
  bit      finished;

  // Core clock and cycle state
  event    bench_started;
  bit      clk_on;
  longint  cycle;
  bit      judging;
  int      reset_low_cycles;
  int      ready_high_cycles;
  longint  rst_rise_cycle;
  longint  ready_rise_cycle;
  int      ready_delay;
  event    core_sampled;

  // Ingress buffer model, one entry a port
  int      port_mode     [NUM_PORTS];
  int      port_rate     [NUM_PORTS];
  int      port_dest_a   [NUM_PORTS];
  int      port_dest_b   [NUM_PORTS];
  int      port_dest_span[NUM_PORTS];
  int      port_class    [NUM_PORTS];
  bit      port_class_random[NUM_PORTS];
  int      port_fault    [NUM_PORTS];
  int      port_fault_cells[NUM_PORTS];
  bit      port_waiting  [NUM_PORTS];
  int      port_beats_left[NUM_PORTS];
  int      port_cell_dest[NUM_PORTS];
  int      port_round    [NUM_PORTS];
  bit      port_toggle   [NUM_PORTS];
  longint  port_request_cycle[NUM_PORTS];
  bit      port_stray    [NUM_PORTS];
  bit      port_double   [NUM_PORTS];
  longint  port_shot_cycle[NUM_PORTS];
  int      port_shot_dest[NUM_PORTS];
  bit      port_cell_fault[NUM_PORTS];
  int      grants_of_port[NUM_PORTS];
  int      shot_grants   [NUM_PORTS];
  longint  port_stray_cycle[NUM_PORTS];
  logic [DEST_W-1:0] request_dest[NUM_PORTS];
  bit      traffic_on;

  // Permutations by round
  int      permutation [64][NUM_PORTS];
  int      rounds_made;

  // Output queue model, one entry an output
  longint  credit_due  [NUM_OUTPUTS][$];
  bit      credit_hold [NUM_OUTPUTS];
  int      credit_extra[NUM_OUTPUTS];
  longint  credit_shot [NUM_OUTPUTS];
  int      queue_fill  [NUM_OUTPUTS];
  int      beat_index  [NUM_OUTPUTS];

  // Scoreboard of cells in grant order, one queue an output
  logic [DATA_W:0] expected_beats [NUM_OUTPUTS][$];
  longint          expected_cycle [NUM_OUTPUTS][$];
  bit              scoreboard_on;

  // Figures
  longint  grant_latency_max;
  longint  beat_latency_max;
  bit      measuring;
  longint  measured_beats;
  longint  measured_cycles;
  longint  egress_beats;

  // Register transactor state
  int      reset_events;
  int      reg_high_cycles;
  bit      reg_clk_on;
  bit      reg_judging;
  int      reg_reset_low_cycles;
  event    reg_sampled;
  event    reg_driven;

  // Core reset and register transfers as the monitor sees them
  realtime core_edge_time;
  realtime reg_edge_time;
  bit      ready_before;
  realtime ready_fall_time;
  realtime ready_rise_time;
  longint  ready_fall_cycle;
  bit      transfer_open;
  realtime transfer_start_time;
  realtime transfer_ack_time;

  // Scan clock state
  bit      scan_clk_on;
  int      scan_edges;
  realtime scan_ph0_time;
  realtime scan_rise_time;

  // What the outputs did in the shift run
  bit      shift_watch;
  bit      shift_counting;
  bit      enable_watch;
  int      enable_edge;
  realtime scan_mode_time;
  int      tile_changes    [NUM_TILES];
  int      tile_first_edge [NUM_TILES];
  int      tile_enable_edge[NUM_TILES];
  realtime tile_offset     [NUM_TILES];
  int      top_changes;
  int      shift_grants    [NUM_PORTS];
  int      shift_beats     [NUM_OUTPUTS];
  logic [NUM_OUTPUTS-1:0]        egr_valid_seen;
  logic [NUM_OUTPUTS-1:0]        egr_last_seen;
  logic [NUM_OUTPUTS*DATA_W-1:0] egr_data_seen;
  logic [NUM_PORTS+33:0]         top_seen;

  // Report a mismatch and stop after many
  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  // Clear the ingress buffer and output queue models, which reset with the core
  function automatic void reset_neighbours();
    for (int p = 0; p < port_count; p++) begin
      port_waiting[p]    = 1'b0;
      port_beats_left[p] = 0;
      port_stray[p]      = 1'b0;
      port_double[p]     = 1'b0;
      port_cell_fault[p] = 1'b0;
    end
    for (int o = 0; o < output_count; o++) begin
      credit_due[o].delete();
      expected_beats[o].delete();
      expected_cycle[o].delete();
      queue_fill[o] = 0;
      beat_index[o] = 0;
    end
  endfunction

  // Give every port the same traffic
  function automatic void set_all_ports(int mode, int rate);
    for (int p = 0; p < port_count; p++) begin
      port_mode[p]         = mode;
      port_rate[p]         = rate;
      port_class_random[p] = 1'b1;
      port_fault[p]        = FAULT_NONE;
      port_fault_cells[p]  = 0;
      port_dest_span[p]    = NUM_OUTPUTS;
      port_dest_a[p]       = p;
      port_dest_b[p]       = p;
    end
  endfunction

  // Permutation of a round, made when first asked for
  function automatic int permutation_dest(int p);
    int round;
    round = port_round[p];
    while (rounds_made <= round) begin
      int slot_index;
      slot_index = rounds_made % 64;
      for (int k = 0; k < port_count; k++) begin
        permutation[slot_index][k] = k;
      end
      for (int k = NUM_PORTS - 1; k > 0; k--) begin
        int j;
        int t;
        j = $urandom_range(k, 0);
        t = permutation[slot_index][k];
        permutation[slot_index][k] = permutation[slot_index][j];
        permutation[slot_index][j] = t;
      end
      rounds_made++;
    end
    port_round[p]++;
    return permutation[round % 64][p];
  endfunction

  // Destination of a port's next request
  function automatic int next_dest(int p);
    case (port_mode[p])
      MODE_PERMUTATION: return permutation_dest(p);
      MODE_ALTERNATE: begin
        port_toggle[p] = !port_toggle[p];
        return port_toggle[p] ? port_dest_a[p] : port_dest_b[p];
      end
      MODE_RANDOM: return (port_dest_a[p] + $urandom_range(port_dest_span[p] - 1, 0)) % NUM_OUTPUTS;
      default: return port_dest_a[p];
    endcase
  endfunction

  // Present a request
  function automatic void present_request(int p, int dest, int class_id);
    req_valid[p]                   = 1'b1;
    req_dest[DEST_W*p +: DEST_W]   = DEST_W'(dest);
    req_class[CLASS_W*p +: CLASS_W] = CLASS_W'(class_id);
  endfunction

  // Drive every input of this cycle, a little after the rising edge
  function automatic void drive_core();
    req_valid  = '0;
    beat_valid = '0;
    beat_last  = '0;
    crd_return = '0;
    for (int p = 0; p < port_count; p++) begin
      beat_data[DATA_W*p +: DATA_W] = $urandom();
      req_dest[DEST_W*p +: DEST_W]  = DEST_W'($urandom());
      req_class[CLASS_W*p +: CLASS_W] = CLASS_W'($urandom());
    end
    for (int p = 0; p < port_count; p++) begin
      // Beats of a granted cell
      if (port_beats_left[p] > 0) begin
        int position;
        bit valid;
        bit last;
        position = CELL_BEATS - port_beats_left[p];
        valid    = 1'b1;
        last     = position == CELL_BEATS - 1;
        if (port_cell_fault[p]) begin
          case (port_fault[p])
            FAULT_DROP:    valid = 1'b0;
            FAULT_EARLY:   last = position == 4;
            FAULT_LATE:    last = 1'b0;
            FAULT_MISSING: last = 1'b0;
            default: begin
            end
          endcase
        end
        beat_valid[p] = valid;
        beat_last[p]  = last;
        if (scoreboard_on) begin
          expected_beats[port_cell_dest[p]].push_back({position == CELL_BEATS - 1,
                                                       valid ? beat_data[DATA_W*p +: DATA_W] : 32'h0});
          expected_cycle[port_cell_dest[p]].push_back(cycle);
        end
        port_beats_left[p]--;
        if (port_beats_left[p] == 0 && port_cell_fault[p] && port_fault[p] == FAULT_LATE) begin
          port_stray[p] = 1'b1;
        end
      end else if (port_stray[p] || port_stray_cycle[p] == cycle) begin
        // A beat outside any window, with last on it
        beat_valid[p] = 1'b1;
        beat_last[p]  = 1'b1;
        port_stray[p] = 1'b0;
      end

      // One request at a chosen cycle, whatever req_ready says
      if (port_shot_cycle[p] == cycle) begin
        present_request(p, port_shot_dest[p], 0);
        port_waiting[p]       = 1'b1;
        port_request_cycle[p] = cycle;
      end else if (port_double[p] && port_waiting[p]) begin
        // A second request while one is outstanding
        present_request(p, next_dest(p), 0);
        port_double[p] = 1'b0;
      end else if (traffic_on && !port_waiting[p] && port_mode[p] != MODE_OFF && ready_sampled && rst_n
                   && int'($urandom_range(99, 0)) < port_rate[p]) begin
        int class_id;
        class_id = port_class_random[p] ? int'($urandom_range(NUM_CLASSES - 1, 0)) : port_class[p];
        present_request(p, next_dest(p), class_id);
        port_waiting[p]       = 1'b1;
        port_request_cycle[p] = cycle;
      end
    end

    // Output queues return credits after their latency
    for (int o = 0; o < output_count; o++) begin
      if (credit_shot[o] == cycle) begin
        crd_return[o] = 1'b1;
      end else if (!credit_hold[o] && credit_due[o].size() > 0 && credit_due[o][0] <= cycle) begin
        crd_return[o] = 1'b1;
        void'(credit_due[o].pop_front());
        queue_fill[o]--;
      end else if (credit_extra[o] > 0 && credit_due[o].size() == 0 && queue_fill[o] == 0) begin
        crd_return[o] = 1'b1;
        credit_extra[o]--;
      end
    end
  endfunction

  // Sample and check every output, a little before the rising edge
  function automatic void sample_core();
    ready_sampled = req_ready;
    gnt_sampled   = gnt_valid;

    // Reset and ready bookkeeping
    if (!rst_n) begin
      reset_low_cycles++;
    end else begin
      reset_low_cycles = 0;
    end
    if (req_ready) begin
      ready_high_cycles++;
    end else begin
      ready_high_cycles = 0;
    end
    if (ready_before === 1'b1 && req_ready === 1'b0) begin
      ready_fall_time  = core_edge_time;
      ready_fall_cycle = cycle;
    end
    if (ready_before === 1'b0 && req_ready === 1'b1) begin
      ready_rise_time = core_edge_time;
    end
    ready_before = req_ready;
    // Judge outputs only once the core reset has acted, since a netlist starts from a random state
    if (!judging && reset_low_cycles >= 8 && !req_ready) begin
      judging = 1'b1;
    end

    if (judging) begin
      // req_ready follows the core reset within a few cycles
      if (req_ready && ready_high_cycles == 1) begin
        ready_rise_cycle = cycle;
        if (!rst_n || cycle - rst_rise_cycle < 2 || cycle - rst_rise_cycle > READY_RISE_MAX) begin
          fail($sformatf("req_ready rose %0d cycles after rst_n", cycle - rst_rise_cycle));
        end
        if (ready_delay < 0) begin
          ready_delay = int'(cycle - rst_rise_cycle);
          $display("req_ready rises %0d cycles after rst_n", ready_delay);
        end else if (ready_delay != int'(cycle - rst_rise_cycle)) begin
          fail($sformatf("req_ready rose after %0d cycles, before after %0d", cycle - rst_rise_cycle, ready_delay));
        end
      end
      if (req_ready && reset_low_cycles > READY_FALL_MAX) begin
        fail("req_ready high in a long core reset");
      end
      if (!req_ready && rst_n && cycle - rst_rise_cycle > READY_RISE_MAX) begin
        fail("req_ready low long after rst_n rose");
      end

      // Grants
      for (int p = 0; p < port_count; p++) begin
        if (expect_gnt_known[p] && gnt_valid[p] !== expect_gnt[p]) begin
          fail($sformatf("gnt_valid[%0d] is %b, expected %b", p, gnt_valid[p], expect_gnt[p]));
        end
      end

      // Egress beats, with data and last held between beats
      for (int o = 0; o < output_count; o++) begin
        if (egr_valid[o] !== expect_egr_valid[o]) begin
          fail($sformatf("egr_valid[%0d] is %b, expected %b", o, egr_valid[o], expect_egr_valid[o]));
        end else begin
          if (egr_last[o] !== expect_egr_last[o]) begin
            fail($sformatf("egr_last[%0d] is %b, expected %b", o, egr_last[o], expect_egr_last[o]));
          end
          if (model.egr_data_known[o] && egr_data[DATA_W*o +: DATA_W] !== expect_egr_data[DATA_W*o +: DATA_W]) begin
            fail($sformatf("egr_data[%0d] is %h, expected %h", o, egr_data[DATA_W*o +: DATA_W],
                           expect_egr_data[DATA_W*o +: DATA_W]));
          end
        end
      end

      if (!scan_mode && scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %h in functional mode", scan_out));
      end
      if (model.model_faults != 0) begin
        fail("the model's own checks failed");
        model.model_faults = 0;
      end
    end

    // Neighbours reset with the core
    if (!req_ready) begin
      reset_neighbours();
    end

    // Grants reach the ports
    for (int p = 0; p < port_count; p++) begin
      if (gnt_valid[p] && req_ready && judging) begin
        if (!port_waiting[p]) begin
          fail($sformatf("grant to port %0d with no request", p));
        end
        port_waiting[p]    = 1'b0;
        port_beats_left[p] = CELL_BEATS;
        port_cell_dest[p]  = int'(request_dest[p]);
        port_cell_fault[p] = port_fault_cells[p] > 0;
        if (port_fault_cells[p] > 0) begin
          port_fault_cells[p]--;
        end
        grants_of_port[p]++;
        if (measuring && cycle - port_request_cycle[p] > grant_latency_max) begin
          grant_latency_max = cycle - port_request_cycle[p];
        end
      end
    end

    // Output queues take the beats
    for (int o = 0; o < output_count; o++) begin
      if (egr_valid[o] && req_ready && judging) begin
        egress_beats++;
        queue_fill[o]++;
        credit_due[o].push_back(cycle + credit_latency + $urandom_range(credit_jitter, 0));
        if (credit_due[o].size() > 1 && credit_due[o][credit_due[o].size() - 1] < credit_due[o][credit_due[o].size() - 2]) begin
          credit_due[o][credit_due[o].size() - 1] = credit_due[o][credit_due[o].size() - 2];
        end
        if (queue_fill[o] > CREDIT_POOL) begin
          fail($sformatf("output %0d sent a beat without credit", o));
        end

        // Every cell is eight beats with last on the eighth
        if (egr_last[o] !== (beat_index[o] == CELL_BEATS - 1)) begin
          fail($sformatf("output %0d beat %0d of its cell has egr_last %b", o, beat_index[o], egr_last[o]));
        end
        beat_index[o] = (beat_index[o] + 1) % CELL_BEATS;

        // Cells leave whole and in grant order
        if (scoreboard_on) begin
          if (expected_beats[o].size() == 0) begin
            fail($sformatf("output %0d sent a beat that no port sent", o));
          end else begin
            logic [DATA_W:0] beat;
            longint sent;
            beat = expected_beats[o].pop_front();
            sent = expected_cycle[o].pop_front();
            if ({egr_last[o], egr_data[DATA_W*o +: DATA_W]} !== beat) begin
              fail($sformatf("output %0d beat %h, the port sent %h", o, {egr_last[o], egr_data[DATA_W*o +: DATA_W]}, beat));
            end
            if (measuring && cycle - sent > beat_latency_max) begin
              beat_latency_max = cycle - sent;
            end
          end
        end
        if (measuring) begin
          measured_beats++;
        end
      end
    end
    if (measuring) begin
      measured_cycles++;
    end
  endfunction

  // Core clock, with the drive and sample points inside each period
  initial begin
    realtime drive_delay;
    realtime sample_lead;
    clk = 1'b0;
    @(bench_started);
    drive_delay = clk_period * 0.1;
    sample_lead = clk_period * 0.1;
    forever begin
      if (clk_on) begin
        clk = 1'b1;
        #(drive_delay);
        drive_core();
        for (int p = 0; p < port_count; p++) begin
          if (req_valid[p] && port_waiting[p] && port_request_cycle[p] == cycle) begin
            request_dest[p] = req_dest[DEST_W*p +: DEST_W];
          end
        end
        #(clk_period / 2.0 - drive_delay);
        clk = 1'b0;
        #(clk_period / 2.0 - sample_lead);
        sample_core();
        ->core_sampled;
        cycle++;
        #(sample_lead);
      end else begin
        #(clk_period);
      end
    end
  end

  // Register clock, free running from its own phase
  initial begin
    reg_clk = 1'b0;
    @(bench_started);
    #(REG_PERIOD * 0.37);
    forever begin
      if (reg_clk_on) begin
        reg_clk = 1'b1;
        #(1.0);
        ->reg_driven;
        #(REG_PERIOD / 2.0 - 1.0);
        reg_clk = 1'b0;
        #(REG_PERIOD / 2.0 - 1.0);
        sample_registers();
        ->reg_sampled;
        #(1.0);
      end else begin
        #(REG_PERIOD);
      end
    end
  end

  // Register port rules checked every reg_clk cycle
  function automatic void sample_registers();
    if (!reg_rst_n) begin
      reg_reset_low_cycles++;
      reg_high_cycles = 0;
    end else begin
      reg_reset_low_cycles = 0;
      reg_high_cycles++;
    end
    if (!reg_judging && reg_reset_low_cycles >= 4) begin
      reg_judging = 1'b1;
    end
    if (reg_judging) begin
      if (reg_ack === 1'b1 && !reg_req) begin
        fail("reg_ack high while reg_req is low");
      end
      if (reg_ack === 1'b1 && reg_reset_low_cycles > 3) begin
        fail("reg_ack high in a register reset");
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack unknown");
      end
    end
  endfunction

  // Times of the last rising edge of each clock
  always @(posedge clk) begin
    core_edge_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
  end

  // The core is in reset from the clk edge after which req_ready is sampled low to the one after which it is high
  function automatic bit core_in_reset_at(realtime moment);
    if (ready_fall_time < 0.0 || ready_fall_time > moment) begin
      return 1'b0;
    end
    return ready_rise_time < ready_fall_time || ready_rise_time > moment;
  endfunction

  // No error register is acknowledged in a reg_clk cycle that begins while the core is in reset
  always @(reg_sampled) begin
    if (reg_judging && judging && reg_req === 1'b1) begin
      if (!transfer_open) begin
        transfer_open       = 1'b1;
        transfer_start_time = reg_edge_time;
      end
      if (reg_ack === 1'b1) begin
        transfer_open     = 1'b0;
        transfer_ack_time = reg_edge_time;
        if (model.is_error_register(reg_addr) && core_in_reset_at(reg_edge_time)) begin
          fail($sformatf("reg_ack for %h in the reg_clk cycle from %0.3f ns, %0.3f ns after req_ready fell in cycle %0d",
                         reg_addr, reg_edge_time, reg_edge_time - ready_fall_time, ready_fall_cycle));
        end
      end
    end else begin
      transfer_open = 1'b0;
    end
  end

  // Scan clock, only in the mode-change run
  initial begin
    scan_clk = 1'b0;
    @(bench_started);
    forever begin
      if (scan_clk_on) begin
        scan_clk = 1'b1;
        scan_rise_time = $realtime;
        if (scan_edges % 4 == 0) begin
          scan_ph0_time = $realtime;
        end
        scan_edges++;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2.0);
      end else begin
        #(SCAN_PERIOD);
      end
    end
  end

  // Phase that a scan_clk edge raises, counting from the first edge after scan_mode rose
  function automatic int edge_phase(int number);
    return (number - 1) % 4;
  endfunction

  // Edge that a change belongs to, or 0 when none rose in the last half period
  function automatic int change_edge();
    if (scan_edges > 0 && $realtime - scan_rise_time < SCAN_PERIOD / 2.0) begin
      return scan_edges;
    end
    return 0;
  endfunction

  // Start watching the outputs from their present values
  function automatic void start_shift_watch();
    for (int t = 0; t < NUM_TILES; t++) begin
      tile_changes[t]     = 0;
      tile_first_edge[t]  = 0;
      tile_enable_edge[t] = 0;
      tile_offset[t]      = -1.0;
    end
    for (int p = 0; p < port_count; p++) begin
      shift_grants[p] = 0;
    end
    for (int o = 0; o < output_count; o++) begin
      shift_beats[o] = 0;
    end
    top_changes    = 0;
    egr_valid_seen = egr_valid;
    egr_last_seen  = egr_last;
    egr_data_seen  = egr_data;
    top_seen       = {gnt_valid, req_ready, reg_ack, reg_rdata};
    shift_counting = 1'b0;
    enable_watch   = 1'b0;
    shift_watch    = 1'b1;
  endfunction

  // Judge a change of any output in shift
  function automatic void note_shift_change();
    int number;
    number = change_edge();

    // Each tile's outputs move only at its own phase
    for (int t = 0; t < NUM_TILES; t++) begin
      if (egr_valid[TILE_OUTPUTS*t +: TILE_OUTPUTS] !== egr_valid_seen[TILE_OUTPUTS*t +: TILE_OUTPUTS]
          || egr_last[TILE_OUTPUTS*t +: TILE_OUTPUTS] !== egr_last_seen[TILE_OUTPUTS*t +: TILE_OUTPUTS]
          || egr_data[TILE_OUTPUTS*DATA_W*t +: TILE_OUTPUTS*DATA_W]
             !== egr_data_seen[TILE_OUTPUTS*DATA_W*t +: TILE_OUTPUTS*DATA_W]) begin
        tile_changes[t]++;
        if (scan_edges == 0) begin
          // Raising scan_mode may clock the tiles on scan_ph2 and scan_ph3 once, since those phases idle high
          if (TILE_PHASE[t] < 2 || $realtime != scan_mode_time) begin
            fail($sformatf("tile %0d outputs changed at %0.3f ns, before the first scan_clk edge", t, $realtime));
          end
        end else if (number == 0 || edge_phase(number) != TILE_PHASE[t]) begin
          fail($sformatf("tile %0d outputs changed %0.3f ns after scan_clk edge %0d, which raises scan_ph%0d, not its scan_ph%0d",
                         t, $realtime - scan_rise_time, scan_edges, edge_phase(scan_edges), TILE_PHASE[t]));
        end else begin
          if (tile_first_edge[t] == 0) begin
            tile_first_edge[t] = number;
          end
          tile_offset[t] = scan_rise_time - scan_ph0_time;
        end
        if (enable_watch && scan_edges < enable_edge) begin
          fail($sformatf("tile %0d outputs changed at scan_clk edge %0d, before scan_en could reach it at edge %0d",
                         t, scan_edges, enable_edge + TILE_PHASE[t]));
        end else if (enable_watch && tile_enable_edge[t] == 0) begin
          tile_enable_edge[t] = number;
        end
      end
    end
    egr_valid_seen = egr_valid;
    egr_last_seen  = egr_last;
    egr_data_seen  = egr_data;

    // The top's outputs move only at scan_ph0
    if ({gnt_valid, req_ready, reg_ack, reg_rdata} !== top_seen) begin
      top_changes++;
      if (number == 0 || edge_phase(number) != 0) begin
        fail($sformatf("top outputs changed at %0.3f ns, scan_clk edge %0d, off scan_ph0", $realtime, scan_edges));
      end
      if (enable_watch && scan_edges < enable_edge) begin
        fail($sformatf("top outputs changed at scan_clk edge %0d, before scan_en could reach them at edge %0d",
                       scan_edges, enable_edge));
      end
      top_seen = {gnt_valid, req_ready, reg_ack, reg_rdata};
    end

    // Every chain ends in tile 5, whose RTL ties scan_out low, so the last lockup latch passes 0
    if (scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %b in shift at %0.3f ns", scan_out, $realtime));
    end
  endfunction

  always @(egr_valid or egr_last or egr_data or gnt_valid or req_ready or reg_ack or reg_rdata or scan_out) begin
    if (shift_watch) begin
      note_shift_change();
    end
  end

  // Count grants and beats between edges, at the phase that launched them
  function automatic void sample_shift();
    int phase;
    phase = edge_phase(scan_edges);

    // Read scan_out at E1, between its changes at E2
    if (phase == 0 && scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %b at scan_clk edge %0d", scan_out, scan_edges));
    end
    if (!shift_counting) begin
      return;
    end

    if (phase == 0) begin
      for (int p = 0; p < port_count; p++) begin
        if (gnt_valid[p] === 1'b1) begin
          shift_grants[p]++;
        end else if (gnt_valid[p] !== 1'b0) begin
          fail($sformatf("gnt_valid[%0d] unknown at scan_clk edge %0d", p, scan_edges));
        end
      end
    end

    // No port presents a beat in shift, so each beat leaves as zeros
    for (int o = 0; o < output_count; o++) begin
      if (TILE_PHASE[o / TILE_OUTPUTS] == phase) begin
        if (egr_valid[o] === 1'b1) begin
          shift_beats[o]++;
          if (egr_data[DATA_W*o +: DATA_W] !== '0) begin
            fail($sformatf("output %0d beat %0d in shift is %h, not a missing beat's zeros", o, shift_beats[o],
                           egr_data[DATA_W*o +: DATA_W]));
          end
        end else if (egr_valid[o] !== 1'b0) begin
          fail($sformatf("egr_valid[%0d] unknown at scan_clk edge %0d", o, scan_edges));
        end
      end
    end
  endfunction

  initial begin
    @(bench_started);
    forever begin
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4.0);
      if (shift_watch) begin
        sample_shift();
      end
    end
  end

  // Wait for core cycles
  task automatic cycles(int count);
    repeat (count) @(core_sampled);
  endtask

  // One register transfer, reporting whether it completed
  task automatic reg_transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata,
                              output bit done);
    int waited;
    bit aborted;
    int resets_before;
    bit quiet_start;
    done    = 1'b0;
    aborted = 1'b0;
    rdata   = '0;
    @(reg_driven);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    if (write) begin
      model.write_begin(address, data);
    end
    waited = 0;
    resets_before = reset_events;
    quiet_start   = ready_high_cycles > 40 && reg_high_cycles > 5 && rst_n;
    forever begin
      @(reg_sampled);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        done  = 1'b1;
        break;
      end
      if (!reg_rst_n) begin
        aborted = 1'b1;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h", address));
        break;
      end
    end
    if (done) begin
      check_transfer(write, address, data, rdata);
      check_ack_cycle(write, address, waited, quiet_start && reset_events == resets_before && ready_high_cycles > 40);
    end
    @(reg_driven);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = $urandom();
    reg_wdata = $urandom();
  endtask

  // Acknowledge cycle of a transfer that no reset disturbed
  function automatic void check_ack_cycle(bit write, logic [7:0] address, int waited, bit quiet);
    if (!quiet) begin
      return;
    end
    if (model.is_error_register(address) && write) begin
      if (waited < 4 || waited > 8) begin
        fail($sformatf("clear of %h acknowledged %0d cycles after it started", address, waited));
      end
    end else if (waited != 1) begin
      fail($sformatf("transfer to %h acknowledged %0d cycles after it started", address, waited));
    end
  endfunction

  // Judge an acknowledged transfer against the model
  function automatic void check_transfer(bit write, logic [7:0] address, logic [31:0] data, logic [31:0] rdata);
    logic [31:0] expected;
    if (write) begin
      model.write_done(address, data);
    end else if (model.is_error_register(address)) begin
      if (!model.read_matches(address, rdata, expected)) begin
        fail($sformatf("read of %h gave %h, the core holds %h", address, rdata, expected));
      end
    end else begin
      expected = model.read_value(address);
      if (rdata !== expected) begin
        fail($sformatf("read of %h gave %h, expected %h", address, rdata, expected));
      end
    end
  endfunction

  task automatic reg_read(logic [7:0] address, output logic [31:0] rdata);
    bit done;
    reg_transfer(1'b0, address, '0, rdata, done);
    if (!done) begin
      fail($sformatf("read of %h did not complete", address));
    end
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_transfer(1'b1, address, data, rdata, done);
    if (!done) begin
      fail($sformatf("write of %h did not complete", address));
    end
  endtask

  // Read an error register once the core value has settled, and compare with a mask
  task automatic expect_errors(logic [7:0] address, logic [31:0] mask);
    logic [31:0] rdata;
    #(80.0);
    reg_read(address, rdata);
    if (rdata !== mask) begin
      fail($sformatf("error register %h reads %h, expected %h", address, rdata, mask));
    end
  endtask

  // Core reset for its minimum length
  task automatic core_reset(realtime low);
    @(core_sampled);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    reset_events++;
    #(low);
    @(core_sampled);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(ready_sampled && rst_n)) begin
      @(core_sampled);
      waited++;
      if (waited > 1000) begin
        fail("req_ready never rose");
        break;
      end
    end
  endtask

  // Both resets together at their minimum length
  task automatic reset_both(realtime low);
    fork
      core_reset(low);
      begin
        model.register_reset_begin();
        reg_rst_n = 1'b0;
        reset_events++;
        #(low);
        reg_rst_n = 1'b1;
        #(4 * REG_PERIOD);
        model.register_reset_end();
      end
    join
    wait_ready();
  endtask

  task automatic register_reset(realtime low);
    model.register_reset_begin();
    reg_rst_n = 1'b0;
    reset_events++;
    #(low);
    reg_rst_n = 1'b1;
    #(4 * REG_PERIOD);
    model.register_reset_end();
  endtask

  // Stop new requests and let every granted cell leave
  function automatic bit traffic_busy();
    for (int p = 0; p < port_count; p++) begin
      if ((port_waiting[p] && port_shot_cycle[p] < 0) || port_beats_left[p] > 0) begin
        return 1'b1;
      end
    end
    for (int o = 0; o < output_count; o++) begin
      if (!model.output_idle(o) || credit_due[o].size() > 0 || (queue_fill[o] > 0 && !credit_hold[o])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drain();
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    forever begin
      cycles(1);
      if (!traffic_busy()) begin
        break;
      end
      waited++;
      if (waited > 20000) begin
        fail("traffic did not drain");
        break;
      end
    end
    cycles(4);
  endtask

  // Idle outputs hold the whole pool and every cell has left
  function automatic void check_idle();
    for (int o = 0; o < output_count; o++) begin
      if (model.credits[o] != CREDIT_POOL && !credit_hold[o]) begin
        fail($sformatf("output %0d holds %0d credits at idle", o, model.credits[o]));
      end
      if (scoreboard_on && expected_beats[o].size() != 0) begin
        fail($sformatf("output %0d never sent %0d beats", o, expected_beats[o].size()));
      end
    end
  endfunction

  // Every run starts here: random state, then both resets at their minimum length
  realtime reset_length;

  task automatic start_up();
    clk_on     = 1'b1;
    reg_clk_on = 1'b1;
    #(3.0);
    reset_both(reset_length);
    scoreboard_on = 1'b1;
    $display("core out of reset at %0.3f ns", $realtime);
  endtask

  // Sustained permutation traffic at full rate
  task automatic test_workload();
    realtime start_ns;
    realtime end_ns;
    longint  window;
    start_up();
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    cycles(64);
    grant_latency_max = 0;
    beat_latency_max  = 0;
    measured_beats    = 0;
    measured_cycles   = 0;
    start_ns  = $realtime;
    measuring = 1'b1;
    window = 2400;
    for (int k = 0; k < 4; k++) begin
      cycles(int'(window / 4));
      $display("workload: %0d of %0d cycles, %0d beats", (k + 1) * window / 4, window, measured_beats);
    end
    measuring = 1'b0;
    end_ns = $realtime;
    drain();
    check_idle();
    $display("FIGURE permutation_throughput_pct %0.2f", 100.0 * real'(measured_beats) / real'(measured_cycles * NUM_OUTPUTS));
    $display("FIGURE grant_latency_max_cycles %0d", grant_latency_max);
    $display("FIGURE beat_latency_max_cycles %0d", beat_latency_max);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    if (measured_beats != measured_cycles * NUM_OUTPUTS) begin
      fail($sformatf("permutation traffic moved %0d beats in %0d cycles", measured_beats, measured_cycles));
    end
  endtask

  // Several ports on one output
  task automatic test_contention();
    int before10;
    int before20;
    start_up();

    // Equal classes in rotation
    $display("contention: 32 ports of one class on output 5");
    set_all_ports(MODE_FIXED, 100);
    for (int p = 0; p < port_count; p++) begin
      port_dest_a[p]       = 5;
      port_class_random[p] = 1'b0;
      port_class[p]        = 1;
    end
    traffic_on = 1'b1;
    cycles(600);
    drain();

    // Unequal classes on two outputs
    $display("contention: mixed classes on outputs 9 and 22");
    for (int p = 0; p < port_count; p++) begin
      port_mode[p]         = MODE_ALTERNATE;
      port_dest_a[p]       = 9;
      port_dest_b[p]       = 22;
      port_class_random[p] = 1'b0;
      port_class[p]        = p % NUM_CLASSES;
    end
    traffic_on = 1'b1;
    cycles(600);
    drain();

    // A class 3 port alternating with an idle output must not starve class 0
    $display("contention: port 15 class 3 alternating, ports 10 and 20 class 0 on output 3");
    set_all_ports(MODE_OFF, 0);
    port_mode[15] = MODE_ALTERNATE;
    port_dest_a[15] = 3;
    port_dest_b[15] = 30;
    port_class_random[15] = 1'b0;
    port_class[15] = 3;
    port_rate[15] = 100;
    for (int k = 0; k < class0_ports; k++) begin
      int p;
      p = k == 0 ? 10 : 20;
      port_mode[p]         = MODE_FIXED;
      port_dest_a[p]       = 3;
      port_class_random[p] = 1'b0;
      port_class[p]        = 0;
      port_rate[p]         = 100;
    end
    before10 = grants_of_port[10];
    before20 = grants_of_port[20];
    traffic_on = 1'b1;
    cycles(500);
    drain();
    $display("contention: port 10 granted %0d times, port 20 %0d times", grants_of_port[10] - before10,
             grants_of_port[20] - before20);
    if (grants_of_port[10] == before10 || grants_of_port[20] == before20) begin
      fail("a class 0 port starved behind the alternating class 3 port");
    end

    // Random hot spots, back-to-back cells
    $display("contention: random traffic on eight outputs");
    set_all_ports(MODE_RANDOM, 100);
    for (int p = 0; p < port_count; p++) begin
      port_dest_a[p]    = 12;
      port_dest_span[p] = 8;
    end
    traffic_on = 1'b1;
    cycles(800);
    drain();

    // Every output's class pointers, with random classes
    for (int base = 0; base < NUM_OUTPUTS; base += 8) begin
      $display("contention: random classes on outputs %0d to %0d", base, base + 7);
      set_all_ports(MODE_RANDOM, 100);
      for (int p = 0; p < port_count; p++) begin
        port_dest_a[p]    = base;
        port_dest_span[p] = 8;
      end
      traffic_on = 1'b1;
      cycles(400);
      drain();
    end

    $display("contention: random traffic at half rate on every output");
    set_all_ports(MODE_RANDOM, 50);
    traffic_on = 1'b1;
    cycles(600);
    drain();
    check_idle();
  endtask

  // One credit too many on every idle output, which only an output at the full pool drops
  task automatic give_extra_credits();
    for (int o = 0; o < output_count; o++) begin
      credit_extra[o] = 1;
    end
    cycles(20);
  endtask

  // Credit stalls and the room rule
  task automatic test_credits();
    logic [31:0] rdata;
    start_up();

    $display("credits: slow output queues under permutation traffic");
    set_all_ports(MODE_PERMUTATION, 100);
    credit_latency = 40;
    credit_jitter  = 6;
    traffic_on = 1'b1;
    cycles(600);

    $display("credits: credits held back on eight outputs, then returned");
    credit_latency = 3;
    credit_jitter  = 2;
    for (int o = 0; o < 8; o++) begin
      credit_hold[o * 4 + 1] = 1'b1;
    end
    cycles(400);
    for (int o = 0; o < 8; o++) begin
      credit_hold[o * 4 + 1] = 1'b0;
    end
    cycles(300);
    drain();
    check_idle();

    $display("credits: a credit beyond the pool is dropped on every output");
    give_extra_credits();
    expect_errors(8'h0C, 32'hFFFF_FFFF);
    reg_write_word(8'h0C, 32'h0101_0101);
    expect_errors(8'h0C, 32'hFEFE_FEFE);
    reg_write_word(8'h0C, 32'hFFFF_FFFF);
    expect_errors(8'h0C, 32'h0);

    $display("credits: held credits stop the output at the pool's edge");
    for (int o = 0; o < output_count; o++) begin
      credit_hold[o] = 1'b1;
    end
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    cycles(200);
    traffic_on = 1'b0;
    cycles(100);
    for (int o = 0; o < output_count; o++) begin
      credit_hold[o] = 1'b0;
    end
    drain();
    check_idle();
    reg_read(8'h0C, rdata);
  endtask

  // Protocol errors
  task automatic test_errors();
    logic [31:0] mask;
    start_up();

    $display("errors: port 3 drops every beat of 40 cells");
    set_all_ports(MODE_OFF, 0);
    port_mode[3]        = MODE_FIXED;
    port_dest_a[3]      = 7;
    port_rate[3]        = 100;
    port_fault[3]       = FAULT_DROP;
    port_fault_cells[3] = 40;
    traffic_on = 1'b1;
    while (port_fault_cells[3] > 0) begin
      cycles(8);
    end
    drain();
    check_idle();
    give_extra_credits();
    expect_errors(8'h0C, 32'hFFFF_FFFF);
    reg_write_word(8'h0C, 32'hFFFF_FFFF);
    expect_errors(8'h0C, 32'h0);

    $display("errors: port 3 drops the beats of one cell to each output of tile 0");
    for (int o = 0; o < TILE_OUTPUTS; o++) begin
      set_all_ports(MODE_OFF, 0);
      port_mode[3]        = MODE_FIXED;
      port_dest_a[3]      = o;
      port_rate[3]        = 100;
      port_fault[3]       = FAULT_DROP;
      port_fault_cells[3] = 1;
      traffic_on = 1'b1;
      while (port_fault_cells[3] > 0) begin
        cycles(8);
      end
      drain();
      check_idle();
    end

    $display("errors: permutation traffic at full rate after the dropped beats");
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    cycles(64);
    measured_beats  = 0;
    measured_cycles = 0;
    measuring = 1'b1;
    cycles(400);
    measuring = 1'b0;
    if (measured_beats != measured_cycles * NUM_OUTPUTS) begin
      fail($sformatf("after dropped beats, %0d beats in %0d cycles", measured_beats, measured_cycles));
    end
    drain();
    check_idle();

    $display("errors: beat_last early, late and missing beside clean ports");
    set_all_ports(MODE_RANDOM, 80);
    for (int p = 0; p < port_count; p++) begin
      port_dest_a[p]    = 0;
      port_dest_span[p] = 4;
    end
    port_fault[4] = FAULT_EARLY;
    port_fault_cells[4] = 6;
    port_fault[5] = FAULT_LATE;
    port_fault_cells[5] = 6;
    port_fault[6] = FAULT_MISSING;
    port_fault_cells[6] = 6;
    traffic_on = 1'b1;
    cycles(600);

    $display("errors: a second request while one is outstanding, stray beats");
    port_double[8] = 1'b1;
    cycles(40);
    traffic_on = 1'b0;
    cycles(40);
    port_stray[9] = 1'b1;
    cycles(40);
    drain();
    check_idle();

    mask = (32'h1 << 3) | (32'h1 << 4) | (32'h1 << 5) | (32'h1 << 6) | (32'h1 << 8) | (32'h1 << 9);
    expect_errors(8'h08, mask);
    expect_errors(8'h0C, 32'h0);

    $display("errors: PORT_ERROR clears by writing ones");
    reg_write_word(8'h08, (32'h1 << 3) | (32'h1 << 4) | (32'h1 << 12));
    expect_errors(8'h08, mask & ~((32'h1 << 3) | (32'h1 << 4)));
    reg_write_word(8'h08, 32'hFFFF_FFFF);
    expect_errors(8'h08, 32'h0);

    $display("errors: writing zeros clears nothing");
    port_stray[9] = 1'b1;
    cycles(4);
    reg_write_word(8'h08, 32'h0);
    expect_errors(8'h08, 32'h1 << 9);
    reg_write_word(8'h08, 32'h1 << 9);
    expect_errors(8'h08, 32'h0);
  endtask

  // OUT_ENABLE pause and resume
  task automatic test_enable();
    logic [31:0] rdata;
    logic [31:0] paused;
    start_up();
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    cycles(100);

    $display("enable: three outputs paused mid-traffic");
    paused = (32'h1 << 2) | (32'h1 << 17) | (32'h1 << 30);
    reg_write_word(8'h04, ~paused);
    reg_read(8'h04, rdata);
    cycles(300);

    $display("enable: outputs enabled again");
    reg_write_word(8'h04, 32'hFFFF_FFFF);
    cycles(300);

    $display("enable: every output paused, then enabled");
    reg_write_word(8'h04, 32'h0);
    cycles(100);
    reg_write_word(8'h04, 32'h5555_AAAA);
    cycles(100);
    reg_write_word(8'h04, 32'hFFFF_FFFF);
    cycles(200);
    drain();
    check_idle();
    reg_read(8'h04, rdata);

    $display("enable: traffic to every output while all are disabled");
    reg_write_word(8'h04, 32'h0);
    cycles(8);
    traffic_on = 1'b1;
    cycles(150);
    reg_write_word(8'h04, 32'hFFFF_FFFF);
    cycles(200);
    drain();
    check_idle();
  endtask

  // Requests, beats and credits around the rise of req_ready
  task automatic test_ready();
    logic [31:0] rdata;
    logic [31:0] port_mask;
    logic [31:0] output_mask;
    longint first;
    bit done;
    start_up();
    set_all_ports(MODE_OFF, 0);

    for (int round = 0; round < release_rounds; round++) begin
      $display("ready: core reset %0d, one request, beat and credit a cycle around the release", round);
      fork
        core_reset(reset_length);
        begin
          // Plan one event a port or output in each cycle from the release on
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          first = cycle + 1;
          for (int k = 0; k < shot_count; k++) begin
            port_shot_cycle[k]      = first + k;
            port_shot_dest[k]       = (k * 5 + round) % NUM_OUTPUTS;
            port_stray_cycle[16 + k] = first + k;
            credit_shot[16 + k]     = first + k;
          end
        end
      join
      wait_ready();
      cycles(40);
      drain_shots();
      port_mask   = '0;
      output_mask = '0;
      for (int k = 0; k < shot_count; k++) begin
        bit taken;
        taken = first + k >= ready_rise_cycle;
        if (taken) begin
          port_mask[16 + k]   = 1'b1;
          output_mask[16 + k] = 1'b1;
        end
        if (taken != (grants_of_port[k] != shot_grants[k])) begin
          fail($sformatf("request of port %0d in cycle %0d after the release: taken %b", k, first + k - ready_rise_cycle,
                         grants_of_port[k] != shot_grants[k]));
        end
        shot_grants[k] = grants_of_port[k];
      end
      $display("ready: req_ready rose in cycle %0d, events from cycle %0d", ready_rise_cycle, first);
      expect_errors(8'h08, port_mask);
      expect_errors(8'h0C, output_mask);
      for (int k = 0; k < port_count; k++) begin
        port_shot_cycle[k]  = -1;
        port_stray_cycle[k] = -1;
        credit_shot[k]      = -1;
        port_waiting[k]     = 1'b0;
      end
      reg_write_word(8'h08, 32'hFFFF_FFFF);
      reg_write_word(8'h0C, 32'hFFFF_FFFF);
    end

    $display("ready: an error register read in the cycle after the core reset ends");
    fork
      core_reset(reset_length);
      begin
        wait (rst_n === 1'b0);
        wait (ready_sampled === 1'b0);
        wait (ready_sampled === 1'b1);
        reg_read(8'h08, rdata);
      end
    join

    $display("ready: register accesses in the first cycle after a register reset");
    fork
      register_reset(reset_length);
      begin
        wait (reg_rst_n === 1'b0);
        wait (reg_rst_n === 1'b1);
        reg_transfer(1'b1, 8'h10, 32'hA5A5_0F0F, rdata, done);
        if (!done) begin
          fail("SCRATCH write after the register reset did not complete");
        end
      end
    join
    reg_read(8'h10, rdata);
    reg_read(8'h04, rdata);
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    cycles(200);
    drain();
    check_idle();
  endtask

  function automatic bit cells_in_flight();
    for (int p = 0; p < port_count; p++) begin
      if (port_beats_left[p] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Let single-shot ports finish their cells
  task automatic drain_shots();
    int waited;
    waited = 0;
    forever begin
      if (!cells_in_flight() && waited > 20) begin
        break;
      end
      cycles(1);
      waited++;
    end
  endtask

  // Resets alone, together, and across register transfers
  task automatic test_resets();
    logic [31:0] rdata;
    bit done;
    start_up();

    $display("resets: every register, and addresses outside the map");
    reg_read(8'h00, rdata);
    reg_read(8'h03, rdata);
    reg_write_word(8'h00, 32'h1234_5678);
    reg_read(8'h00, rdata);
    reg_read(8'h04, rdata);
    reg_read(8'h08, rdata);
    reg_read(8'h0C, rdata);
    reg_read(8'h10, rdata);
    reg_write_word(8'h10, 32'hDEAD_BEEF);
    reg_read(8'h12, rdata);
    reg_write_word(8'h10, 32'h0123_4567);
    reg_read(8'h10, rdata);
    reg_write_word(8'h14, 32'hFFFF_FFFF);
    reg_read(8'h14, rdata);
    reg_write_word(8'h40, 32'hFFFF_FFFF);
    reg_read(8'h40, rdata);
    reg_read(8'hFC, rdata);
    reg_write_word(8'h04, 32'h7FFF_FFFE);
    reg_read(8'h04, rdata);

    $display("resets: core reset alone in mid-traffic");
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    port_stray[2] = 1'b1;
    cycles(300 + $urandom_range(7, 0));
    core_reset(reset_length);
    wait_ready();
    cycles(200);
    reg_read(8'h04, rdata);
    reg_read(8'h10, rdata);
    expect_errors(8'h08, 32'h0);

    $display("resets: register reset alone in mid-traffic");
    port_stray[2] = 1'b1;
    cycles(50);
    register_reset(reset_length);
    cycles(200);
    reg_read(8'h04, rdata);
    reg_read(8'h10, rdata);
    expect_errors(8'h08, 32'h0);

    $display("resets: both resets together in mid-traffic");
    reg_write_word(8'h10, 32'h5A5A_5A5A);
    cycles(100);
    reset_both(reset_length);
    cycles(200);
    reg_read(8'h10, rdata);
    drain();
    check_idle();

    // Reset in each reg_clk cycle of a clear that crosses into the core
    for (int which = 0; which < reset_kinds; which++) begin
      for (int k = 0; k < clear_cycles; k++) begin
        $display("resets: %s reset %0d reg_clk cycles into a PORT_ERROR clear", which == 0 ? "register" : "core", k);
        port_stray[1] = 1'b1;
        cycles(4);
        #(80.0);
        fork
          begin
            reg_transfer(1'b1, 8'h08, 32'h2, rdata, done);
          end
          begin
            wait (reg_req === 1'b1);
            repeat (k) @(reg_sampled);
            #(0.5);
            if (which == 0) begin
              register_reset(reset_length);
            end else begin
              core_reset(reset_length);
            end
          end
        join
        wait_ready();
        #(4 * REG_PERIOD);
        reg_read(8'h10, rdata);
        expect_errors(8'h08, 32'h0);
        port_stray[1] = 1'b1;
        cycles(4);
        expect_errors(8'h08, 32'h2);
        reg_write_word(8'h08, 32'h2);
        expect_errors(8'h08, 32'h0);
      end
    end
  endtask

  // Error register read from a chosen reg_clk cycle around a core reset of its own
  // Offset 0 is the reg_clk cycle in which rst_n falls.
  task automatic read_across_reset(logic [7:0] address, int offset, realtime shift, int bit_index,
                                   output bit past_rise);
    logic [31:0] rdata;
    bit      done;
    realtime base;
    realtime reset_fall;
    realtime latest;
    int      start_index;
    int      ack_index;

    // Set one bit so that a read ahead of the reset returns other data than one after it
    if (address == 8'h08) begin
      port_stray[bit_index] = 1'b1;
    end else begin
      credit_shot[bit_index] = cycle + 2;
    end
    cycles(4);
    #(40.0);

    // Drop rst_n in the third reg_clk cycle from here and start the read offset cycles from that one
    // The reset task waits up to 1.3 clk periods before it drops rst_n, so a shift of 8.8 to 17.6 ns from the
    // second reg_driven places the fall between 0.05 and 9.8 ns into the third cycle.
    @(reg_driven);
    fork
      begin
        repeat (2) @(reg_driven);
        #(shift);
        core_reset(reset_length);
      end
      begin
        repeat (offset + 2) @(reg_driven);
        reg_transfer(1'b0, address, '0, rdata, done);
      end
      begin
        wait (rst_n === 1'b0);
        reset_fall = $realtime;
        base       = reg_edge_time;
      end
    join
    wait_ready();
    credit_shot[bit_index] = -1;
    past_rise = 1'b1;
    if (!done) begin
      fail($sformatf("read of %h from reg_clk cycle %0d of a core reset did not complete", address, offset));
      return;
    end

    start_index = int'($floor((transfer_start_time - base) / REG_PERIOD + 0.5));
    ack_index   = int'($floor((transfer_ack_time - base) / REG_PERIOD + 0.5));
    past_rise   = transfer_start_time > ready_rise_time + 2.0 * REG_PERIOD;
    $display("error_reset: rst_n %0.3f ns into cycle 0, req_ready low in %0d to %0d, %h read from %0d acked in %0d",
             reset_fall - base, int'($floor((ready_fall_time - base) / REG_PERIOD)),
             int'($floor((ready_rise_time - base) / REG_PERIOD)), address, start_index, ack_index);
    if (start_index != offset) begin
      fail($sformatf("read of %h started in reg_clk cycle %0d of the reset, planned %0d", address, start_index,
                     offset));
    end

    // Acknowledge in cycle n+1 ahead of the reset, or within three reg_clk cycles after req_ready rises
    latest = ready_rise_time + 3.0 * REG_PERIOD;
    if (transfer_start_time + REG_PERIOD > latest) begin
      latest = transfer_start_time + REG_PERIOD;
    end
    if (transfer_ack_time < ready_fall_time) begin
      if (transfer_ack_time > transfer_start_time + REG_PERIOD + 0.01) begin
        fail($sformatf("read of %h from cycle %0d acknowledged in cycle %0d, before the core reset", address,
                       start_index, ack_index));
      end
    end else if (transfer_ack_time > latest + 0.01) begin
      fail($sformatf("read of %h from cycle %0d acknowledged in cycle %0d, %0.3f ns after req_ready rose", address,
                     start_index, ack_index, transfer_ack_time - ready_rise_time));
    end
  endtask

  // Error register reads started in each reg_clk cycle of a core reset, at several phases against reg_clk
  task automatic test_error_reset();
    logic [31:0] rdata;
    bit          done;
    logic [7:0]  plain_address [5];
    bit          plain_write   [5];
    start_up();
    set_all_ports(MODE_OFF, 0);

    $display("error_reset: ID, OUT_ENABLE, SCRATCH and an unmapped address inside a core reset");
    plain_address = '{8'h00, 8'h04, 8'h10, 8'h10, 8'h14};
    plain_write   = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    for (int k = 0; k < plain_count; k++) begin
      fork
        core_reset(reset_length);
        begin
          wait (rst_n === 1'b0);
          wait (ready_sampled === 1'b0);
          reg_transfer(plain_write[k], plain_address[k], 32'h3C00_0000 + seed, rdata, done);
          if (!done) begin
            fail($sformatf("transfer to %h inside a core reset did not complete", plain_address[k]));
          end else if (transfer_ack_time > transfer_start_time + REG_PERIOD + 0.01) begin
            fail($sformatf("transfer to %h inside a core reset acknowledged %0.3f ns after it started",
                           plain_address[k], transfer_ack_time - transfer_start_time));
          end else if (!core_in_reset_at(transfer_ack_time)) begin
            fail($sformatf("transfer to %h was meant to complete inside a core reset", plain_address[k]));
          end
        end
      join
      wait_ready();
    end

    for (int phase = 0; phase < reset_phases; phase++) begin
      realtime shift;
      shift = 8.8 + phase * 1.9;
      $display("error_reset: rst_n %0.1f to %0.1f ns into its reg_clk cycle", shift - 8.7, shift - 6.7);
      for (int offset = -2; ; offset++) begin
        bit past_port;
        bit past_output;
        int bit_index;
        bit_index = (offset + 2 + 7 * phase) % NUM_PORTS;
        read_across_reset(8'h08, offset, shift + $urandom_range(1200, 0) / 1000.0, bit_index, past_port);
        read_across_reset(8'h0C, offset, shift + $urandom_range(1200, 0) / 1000.0, bit_index, past_output);
        if (past_port && past_output) begin
          break;
        end
        if (offset >= 16) begin
          fail("reads never started after req_ready rose");
          break;
        end
      end
    end

    $display("error_reset: the error registers set and clear after the resets");
    expect_errors(8'h08, 32'h0);
    expect_errors(8'h0C, 32'h0);
    port_stray[5] = 1'b1;
    cycles(4);
    expect_errors(8'h08, 32'h1 << 5);
    reg_write_word(8'h08, 32'h1 << 5);
    expect_errors(8'h08, 32'h0);
  endtask

  // Scan shift and back to functional mode
  task automatic test_scan();
    realtime window_start;
    realtime window_end;
    int shifts;
    start_up();
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    cycles(200);
    drain();

    $display("scan: core and register clocks stopped, scan_mode raised");
    traffic_on = 1'b0;
    cycles(1);
    judging     = 1'b0;
    reg_judging = 1'b0;
    clk_on  = 1'b0;
    #(20.0);
    reg_clk_on = 1'b0;
    #(20.0);
    scan_mode = 1'b1;
    #(10.0);

    $display("scan: shifting at %0.2f ns", SCAN_PERIOD);
    scan_edges  = 0;
    scan_clk_on = 1'b1;
    shifts = 160;
    window_start = 0.0;
    for (int k = 0; k < shifts; k++) begin
      // Change scan_en and scan_in 2.0 ns after each scan_ph0 edge
      wait (scan_edges == 4 * k + 1);
      #(SCAN_IN_DELAY);
      scan_in = $urandom();
      scan_en = !(k == 60 || k == 61 || k < 2);
      if (k == 120) begin
        window_start = scan_ph0_time;
      end
    end
    window_end = window_start + SCAN_PERIOD;
    wait (scan_edges == 4 * shifts + 1);
    #(SCAN_PERIOD / 4.0);
    scan_clk_on = 1'b0;
    #(10.0);
    scan_en = 1'b0;
    #(10.0);
    scan_mode = 1'b0;
    #(10.0);
    $display("FIGURE shift_window_start_ns %0.3f", window_start);
    $display("FIGURE shift_window_end_ns %0.3f", window_end);

    // Give the whole shift cycle around that window, since power is judged over whole clock cycles
    // The cycle starts half a window before the scan_ph0 edge, so it holds each phase's edge once.
    $display("FIGURE shift_cycle_start_ns %0.3f", window_start - SCAN_PERIOD / 2.0);
    $display("FIGURE shift_cycle_end_ns %0.3f", window_start + 3.5 * SCAN_PERIOD);

    $display("scan: back to functional mode, both resets, traffic again");
    clk_on     = 1'b1;
    reg_clk_on = 1'b1;
    reset_both(reset_length);
    scoreboard_on = 1'b1;
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    cycles(300);
    drain();
    check_idle();
  endtask

  // Shift clocking, scan enable and chain ends, seen at the ports
  task automatic test_shift();
    int rotation;
    int stop_edge;
    start_up();
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    cycles(200);
    drain();
    check_idle();

    // Stop both clocks low and quiet the ports
    $display("shift: core and register clocks stopped, port inputs low");
    judging     = 1'b0;
    reg_judging = 1'b0;
    clk_on      = 1'b0;
    #(20.0);
    reg_clk_on = 1'b0;
    req_valid  = '0;
    req_dest   = '0;
    req_class  = '0;
    beat_valid = '0;
    beat_data  = '0;
    beat_last  = '0;
    crd_return = '0;
    #(20.0);

    // Raise scan_mode with scan_clk low
    start_shift_watch();
    scan_edges     = 0;
    scan_mode_time = $realtime;
    scan_mode      = 1'b1;
    #(10.0);
    if (scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %b once scan_mode is high", scan_out));
    end

    // Present one request a port, rotated so that every output takes one cell, for the first edge only
    rotation = $urandom_range(NUM_OUTPUTS - 1, 1);
    for (int p = 0; p < port_count; p++) begin
      present_request(p, (p + rotation) % NUM_OUTPUTS, int'($urandom_range(NUM_CLASSES - 1, 0)));
    end
    $display("shift: scan_clk at %0.2f ns, capture rounds, port p requests output p + %0d", SCAN_PERIOD, rotation);
    shift_counting = 1'b1;
    scan_clk_on    = 1'b1;
    wait (scan_edges == 1);
    #(SCAN_IN_DELAY);
    req_valid = '0;

    // Judge the capture rounds
    wait (scan_edges == 4 * CAPTURE_ROUNDS);
    #(SCAN_PERIOD / 2.0);
    shift_counting = 1'b0;
    for (int t = 0; t < NUM_TILES; t++) begin
      $display("shift: tile %0d outputs moved %0d times, first at edge %0d, %0.3f ns after scan_ph0", t,
               tile_changes[t], tile_first_edge[t], tile_offset[t]);
      if (tile_changes[t] == 0) begin
        fail($sformatf("tile %0d outputs never moved in the capture rounds, so its clock took no scan_ph%0d", t,
                       TILE_PHASE[t]));
      end
    end
    if (top_changes == 0) begin
      fail("top outputs never moved in the capture rounds");
    end
    for (int p = 0; p < port_count; p++) begin
      if (shift_grants[p] != 1) begin
        fail($sformatf("port %0d had %0d grants in the capture rounds, expected 1", p, shift_grants[p]));
      end
    end
    for (int o = 0; o < output_count; o++) begin
      if (shift_beats[o] != CELL_BEATS) begin
        fail($sformatf("output %0d sent %0d beats in the capture rounds, expected %0d", o, shift_beats[o],
                       CELL_BEATS));
      end
    end
    $display("shift: capture rounds checked, %0d errors so far", errors);

    // Raise scan_en 2.0 ns after an E4; the flop takes it at the next E4, and every phase shifts from the round after
    #(SCAN_IN_DELAY - SCAN_PERIOD / 2.0);
    scan_en      = 1'b1;
    enable_edge  = 4 * CAPTURE_ROUNDS + 5;
    enable_watch = 1'b1;
    $display("shift: scan_en raised at %0.3f ns, first shift edge %0d", $realtime, enable_edge);

    // Shift with scan_in and scan_en presented 2.0 ns after each E4, then capture two rounds
    for (int k = 0; k < SHIFT_ROUNDS + 2; k++) begin
      wait (scan_edges == enable_edge - 1 + 4 * k);
      #(SCAN_IN_DELAY);
      scan_in = $urandom();
      if (k == SHIFT_ROUNDS - 1) begin
        scan_en = 1'b0;
      end
    end

    // Stop scan_clk low after an E4
    stop_edge = enable_edge - 1 + 4 * (SHIFT_ROUNDS + 2);
    wait (scan_edges == stop_edge);
    scan_clk_on = 1'b0;
    #(10.0);
    shift_watch  = 1'b0;
    enable_watch = 1'b0;

    // Every tile takes the enable in the same round, at its own phase
    for (int t = 0; t < NUM_TILES; t++) begin
      $display("shift: tile %0d first clocked with scan_en at edge %0d", t, tile_enable_edge[t]);
      if (tile_enable_edge[t] != enable_edge + TILE_PHASE[t]) begin
        fail($sformatf("tile %0d first clocked with scan_en at edge %0d, expected edge %0d", t, tile_enable_edge[t],
                       enable_edge + TILE_PHASE[t]));
      end
    end
    $display("shift: %0d shift rounds and %0d scan_clk edges checked, scan_out held 0", SHIFT_ROUNDS, stop_edge);

    // Leave shift and run traffic again
    scan_in   = '0;
    scan_mode = 1'b0;
    #(10.0);
    $display("shift: back to functional mode, both resets, traffic again");
    clk_on     = 1'b1;
    reg_clk_on = 1'b1;
    reset_both(reset_length);
    scoreboard_on = 1'b1;
    set_all_ports(MODE_PERMUTATION, 100);
    traffic_on = 1'b1;
    cycles(300);
    drain();
    check_idle();
  endtask

  // Watchdog
  initial begin
    realtime limit;
    limit = 60000.0;
    if ($value$plusargs("watchdog_ns=%f", limit)) begin
    end
    #(limit);
    if (!finished) begin
      $display("BENCH FAIL: watchdog at %0.3f ns in test %s", $realtime, test_name);
      $fatal(1, "watchdog");
    end
  end

  // Main sequence
  initial begin
    realtime period;

    // Defaults before anything runs
    port_count = NUM_PORTS;
    output_count = NUM_OUTPUTS;
    shot_count = 16;
    clear_cycles = 10;
    reset_kinds = 2;
    release_rounds = 2;
    class0_ports = 2;
    reset_phases = 5;
    plain_count = 5;
    clk_on = 1'b0;
    reg_clk_on = 1'b0;
    scan_clk_on = 1'b0;
    finished = 1'b0;
    errors = 0;
    cycle = 0;
    judging = 1'b0;
    reg_judging = 1'b0;
    reset_events = 0;
    reg_high_cycles = 0;
    reset_low_cycles = 0;
    reg_reset_low_cycles = 0;
    ready_high_cycles = 0;
    ready_delay = -1;
    rst_rise_cycle = 0;
    ready_rise_cycle = 0;
    ready_sampled = 1'b0;
    core_edge_time = 0.0;
    reg_edge_time = 0.0;
    ready_before = 1'b1;
    ready_fall_time = -1.0;
    ready_rise_time = -1.0;
    ready_fall_cycle = 0;
    transfer_open = 1'b0;
    transfer_start_time = 0.0;
    transfer_ack_time = 0.0;
    gnt_sampled = '0;
    traffic_on = 1'b0;
    scoreboard_on = 1'b0;
    measuring = 1'b0;
    measured_beats = 0;
    measured_cycles = 0;
    egress_beats = 0;
    grant_latency_max = 0;
    beat_latency_max = 0;
    rounds_made = 0;
    scan_edges = 0;
    scan_ph0_time = 0.0;
    scan_rise_time = 0.0;
    shift_watch = 1'b0;
    shift_counting = 1'b0;
    enable_watch = 1'b0;
    enable_edge = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    req_valid = '0;
    req_dest = '0;
    req_class = '0;
    beat_valid = '0;
    beat_data = '0;
    beat_last = '0;
    crd_return = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < port_count; p++) begin
      port_round[p] = 0;
      port_toggle[p] = 1'b0;
      port_request_cycle[p] = 0;
      port_shot_cycle[p] = -1;
      port_shot_dest[p] = 0;
      port_stray_cycle[p] = -1;
      grants_of_port[p] = 0;
      shot_grants[p] = 0;
      request_dest[p] = '0;
      port_class[p] = 0;
    end
    for (int o = 0; o < output_count; o++) begin
      credit_hold[o] = 1'b0;
      credit_extra[o] = 0;
      credit_shot[o] = -1;
    end
    set_all_ports(MODE_OFF, 0);
    reset_neighbours();

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    credit_latency = 8;
    if ($value$plusargs("credit_latency=%d", credit_latency)) begin
    end
    credit_jitter = 0;
    period = 0.853333;
    if ($value$plusargs("period_ns=%f", period)) begin
    end

    // Slow the core clock for a power case whose mode times clk at another period
    // The sign-off command appends +period_ns to every run, so this plusarg wins over it.
    if ($value$plusargs("core_period_ns=%f", period)) begin
    end
    reset_length = 8 * REG_PERIOD;
    if (16 * period > reset_length) begin
      reset_length = 16 * period;
    end
    $display("test %s, seed %0d, clk %0.6f ns, credit latency %0d, FIFO_DEPTH %0d, CREDIT_POOL %0d",
             test_name, seed, period, credit_latency, FIFO_DEPTH, CREDIT_POOL);
    clk_period = period;

    // Start the clock processes once every variable holds its start value
    #(0.01);
    ->bench_started;

    case (test_name)
      "workload":   test_workload();
      "contention": test_contention();
      "credits":    test_credits();
      "errors":     test_errors();
      "enable":     test_enable();
      "ready":      test_ready();
      "resets":     test_resets();
      "error_reset": test_error_reset();
      "scan":       test_scan();
      "shift":      test_shift();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(10);
    finished = 1'b1;
    $display("decisions %0d, egress beats %0d, dropped credits %0d", model.decisions, egress_beats,
             model.dropped_credits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
