// Hornby-XBR reference model

module xbr_model
  import xbr_pkg::*;
(
  input  logic                          clk,
  input  logic                          run,
  input  logic [NUM_PORTS-1:0]          req_valid,
  input  logic [NUM_PORTS*DEST_W-1:0]   req_dest,
  input  logic [NUM_PORTS*CLASS_W-1:0]  req_class,
  input  logic [NUM_PORTS-1:0]          beat_valid,
  input  logic [NUM_PORTS*DATA_W-1:0]   beat_data,
  input  logic [NUM_PORTS-1:0]          beat_last,
  input  logic [NUM_OUTPUTS-1:0]        crd_return,
  input  logic [NUM_PORTS-1:0]          gnt_seen,
  output logic [NUM_PORTS-1:0]          gnt_valid,
  output logic [NUM_PORTS-1:0]          gnt_known,
  output logic [NUM_OUTPUTS-1:0]        egr_valid,
  output logic [NUM_OUTPUTS*DATA_W-1:0] egr_data,
  output logic [NUM_OUTPUTS-1:0]        egr_last
);

  localparam logic [31:0] ID_VALUE    = 32'h4858_0001;
  localparam int          SPACING     = CELL_BEATS;
  localparam int          RING        = 16;
  // Core cycles after the acknowledge is sampled by which the core has taken an OUT_ENABLE write
  localparam int          SETTLE      = 2;

  // Error bits are read through synchronizers, so a bit that changed this many ns ago may read either way
  localparam realtime     READ_WINDOW = 40.0;

  typedef struct packed {
    logic               valid;
    logic [PORT_W-1:0]  port;
    logic [CLASS_W-1:0] class_id;
    logic               definite;
  } candidate_t;

  typedef struct packed {
    logic              valid;
    logic [PORT_W-1:0] port;
    logic [2:0]        position;
  } slot_t;

  typedef struct packed {
    logic              valid;
    logic              last;
    logic [DATA_W-1:0] data;
  } entry_t;

  // Loop bounds are variables so that the simulator compiles each loop once instead of unrolling it
  int port_count   = NUM_PORTS;
  int output_count = NUM_OUTPUTS;

  // Core cycle count
  longint cycle;

  // Ingress state per port
  logic [NUM_PORTS-1:0] outstanding;
  int                   window_left [NUM_PORTS];
  logic [NUM_PORTS-1:0] accepted    [4];
  logic [DEST_W-1:0]    accepted_dest  [4][NUM_PORTS];
  logic [CLASS_W-1:0]   accepted_class [4][NUM_PORTS];

  // Output state
  logic [NUM_PORTS-1:0] pending        [NUM_OUTPUTS];
  logic [NUM_PORTS-1:0] pending_history[NUM_OUTPUTS][4];
  logic [CLASS_W-1:0]   pending_class  [NUM_OUTPUTS][NUM_PORTS];
  logic [PORT_W-1:0]    pointer        [NUM_OUTPUTS][NUM_CLASSES];
  longint               last_decision  [NUM_OUTPUTS];
  candidate_t           candidate      [NUM_OUTPUTS][4];
  slot_t                slot           [NUM_OUTPUTS][RING];
  entry_t               capture        [NUM_OUTPUTS][RING];
  logic [DATA_W:0]      fifo           [NUM_OUTPUTS][RING];
  int                   fifo_head      [NUM_OUTPUTS];
  int                   fifo_count     [NUM_OUTPUTS];
  int                   committed      [NUM_OUTPUTS];
  int                   credits        [NUM_OUTPUTS];
  logic [NUM_OUTPUTS-1:0] credit_q;
  logic [NUM_OUTPUTS-1:0] egr_data_known;

  // Enables as the core sees them
  logic [NUM_OUTPUTS-1:0] enable_core;
  logic [NUM_OUTPUTS-1:0] enable_target;
  logic [NUM_OUTPUTS-1:0] enable_unsure;
  int                     enable_settle;

  // Register block
  logic [31:0] out_enable_reg;
  logic [31:0] scratch_reg;

  // Sticky errors in the core
  logic [NUM_PORTS-1:0]   port_error;
  logic [NUM_OUTPUTS-1:0] output_error;
  logic [NUM_PORTS-1:0]   port_error_unknown;
  logic [NUM_OUTPUTS-1:0] output_error_unknown;
  realtime                port_error_changed   [NUM_PORTS];
  realtime                output_error_changed [NUM_OUTPUTS];
  logic [NUM_PORTS-1:0]   port_error_set_seen;
  logic [NUM_OUTPUTS-1:0] output_error_set_seen;

  // Counters for the testbench
  longint decisions;
  longint dropped_credits;
  int     model_faults;

  // Report a fault of the model's own invariants
  function automatic void fault(string text);
    model_faults++;
    $display("MODEL %0.3f ns: %s", $realtime, text);
  endfunction

  // Set a sticky error bit
  function automatic void set_port_error(int p);
    if (!port_error[p] || port_error_unknown[p]) begin
      port_error_changed[p] = $realtime;
    end
    port_error[p]          = 1'b1;
    port_error_unknown[p]  = 1'b0;
    port_error_set_seen[p] = 1'b1;
  endfunction

  function automatic void set_output_error(int o);
    if (!output_error[o] || output_error_unknown[o]) begin
      output_error_changed[o] = $realtime;
    end
    output_error[o]          = 1'b1;
    output_error_unknown[o]  = 1'b0;
    output_error_set_seen[o] = 1'b1;
  endfunction

  // Clear the core state as a core reset does
  function automatic void reset_core();
    for (int p = 0; p < port_count; p++) begin
      window_left[p] = 0;
    end
    outstanding = '0;
    for (int k = 0; k < 4; k++) begin
      accepted[k] = '0;
    end
    for (int o = 0; o < output_count; o++) begin
      pending[o] = '0;
      for (int k = 0; k < 4; k++) begin
        pending_history[o][k] = '0;
        candidate[o][k]       = '0;
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        pointer[o][c] = '0;
      end
      for (int k = 0; k < RING; k++) begin
        slot[o][k]    = '0;
        capture[o][k] = '0;
      end
      last_decision[o] = -100;
      fifo_head[o]     = 0;
      fifo_count[o]    = 0;
      committed[o]     = 0;
      credits[o]       = CREDIT_POOL;
    end
    credit_q  = '0;
    gnt_valid = '0;
    gnt_known = '1;
    egr_valid = '0;
    egr_last  = '0;
    egr_data_known = '0;
    clear_errors('1, '1, 1'b1);
  endfunction

  // Clear error bits, noting the time for reads through synchronizers
  function automatic void clear_errors(logic [NUM_PORTS-1:0] port_mask, logic [NUM_OUTPUTS-1:0] output_mask, bit stamp);
    for (int p = 0; p < port_count; p++) begin
      if (port_mask[p] && (port_error[p] || port_error_unknown[p])) begin
        if (stamp || port_error_unknown[p]) begin
          port_error_changed[p] = $realtime;
        end
        port_error[p]         = 1'b0;
        port_error_unknown[p] = 1'b0;
      end
    end
    for (int o = 0; o < output_count; o++) begin
      if (output_mask[o] && (output_error[o] || output_error_unknown[o])) begin
        if (stamp || output_error_unknown[o]) begin
          output_error_changed[o] = $realtime;
        end
        output_error[o]         = 1'b0;
        output_error_unknown[o] = 1'b0;
      end
    end
  endfunction

  // Start state of every register
  initial begin
    port_count      = NUM_PORTS;
    output_count    = NUM_OUTPUTS;
    cycle           = 0;
    decisions       = 0;
    dropped_credits = 0;
    model_faults    = 0;
    port_error      = '0;
    output_error    = '0;
    port_error_unknown   = '0;
    output_error_unknown = '0;
    port_error_set_seen   = '0;
    output_error_set_seen = '0;
    for (int p = 0; p < port_count; p++) begin
      port_error_changed[p] = 0.0;
    end
    for (int o = 0; o < output_count; o++) begin
      output_error_changed[o] = 0.0;
    end
    egr_data = '0;
    reset_core();
    reset_registers();
  end

  // Register reset alone
  function automatic void reset_registers();
    out_enable_reg = '1;
    scratch_reg    = '0;
    enable_core    = '1;
    enable_target  = '1;
    enable_unsure  = '0;
    enable_settle  = 0;
  endfunction

  // Open an enable change whose core cycle is not known exactly
  function automatic void enable_begin(logic [NUM_OUTPUTS-1:0] value);
    enable_unsure = enable_unsure | (value ^ enable_target) | (value ^ enable_core);
    enable_target = value;
    enable_settle = 0;
  endfunction

  // Let the change settle after the core has surely taken it
  function automatic void enable_commit();
    enable_settle = SETTLE;
  endfunction

  // Register reset: registers to defaults, the core follows later
  function automatic void register_reset_begin();
    enable_begin('1);
    out_enable_reg = '1;
    scratch_reg    = '0;
    for (int p = 0; p < port_count; p++) begin
      if (port_error[p]) begin
        port_error_unknown[p] = 1'b1;
        port_error_changed[p] = $realtime;
      end
    end
    for (int o = 0; o < output_count; o++) begin
      if (output_error[o]) begin
        output_error_unknown[o] = 1'b1;
        output_error_changed[o] = $realtime;
      end
    end
  endfunction

  function automatic void register_reset_end();
    clear_errors('1, '1, 1'b1);
    enable_commit();
  endfunction

  // Expected read data of a register other than the error bits
  function automatic logic [31:0] read_value(logic [7:0] address);
    case (address[7:2])
      6'h00:   return ID_VALUE;
      6'h01:   return out_enable_reg;
      6'h04:   return scratch_reg;
      default: return '0;
    endcase
  endfunction

  function automatic bit is_error_register(logic [7:0] address);
    return address[7:2] == 6'h02 || address[7:2] == 6'h03;
  endfunction

  // Check an error register read against recent core values
  function automatic bit read_matches(logic [7:0] address, logic [31:0] data, output logic [31:0] expected);
    bit ok;
    realtime now;
    ok  = 1'b1;
    now = $realtime;
    expected = (address[7:2] == 6'h02) ? port_error : output_error;
    for (int k = 0; k < port_count; k++) begin
      bit unsure;
      if (address[7:2] == 6'h02) begin
        unsure = port_error_unknown[k] || (now - port_error_changed[k] <= READ_WINDOW);
      end else begin
        unsure = output_error_unknown[k] || (now - output_error_changed[k] <= READ_WINDOW);
      end
      if (!unsure && data[k] != expected[k]) begin
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  // Note when a register write starts, before the register block takes it
  function automatic void write_begin(logic [7:0] address, logic [31:0] data);
    if (address[7:2] == 6'h01) begin
      enable_begin(data);
    end
    if (address[7:2] == 6'h02) begin
      port_error_set_seen = '0;
    end
    if (address[7:2] == 6'h03) begin
      output_error_set_seen = '0;
    end
  endfunction

  // Apply an acknowledged write
  function automatic void write_done(logic [7:0] address, logic [31:0] data);
    case (address[7:2])
      6'h01: begin
        out_enable_reg = data;
        enable_commit();
      end
      6'h02: begin
        // A set that raced the clear leaves the bit unknown until its next set or clear
        for (int p = 0; p < port_count; p++) begin
          if (data[p] && port_error_set_seen[p]) begin
            port_error_unknown[p] = 1'b1;
            port_error_changed[p] = $realtime;
          end
        end
        clear_errors(data & ~port_error_set_seen, '0, 1'b0);
      end
      6'h03: begin
        for (int o = 0; o < output_count; o++) begin
          if (data[o] && output_error_set_seen[o]) begin
            output_error_unknown[o] = 1'b1;
            output_error_changed[o] = $realtime;
          end
        end
        clear_errors('0, data & ~output_error_set_seen, 1'b0);
      end
      6'h04: begin
        scratch_reg = data;
      end
      default: begin
      end
    endcase
  endfunction

  // Highest class among a pending vector
  function automatic int top_class(int o, logic [NUM_PORTS-1:0] vector);
    int best;
    best = -1;
    for (int p = 0; p < port_count; p++) begin
      if (vector[p] && int'(pending_class[o][p]) > best) begin
        best = int'(pending_class[o][p]);
      end
    end
    return best;
  endfunction

  // First contender of that class from its pointer
  function automatic int pick_winner(int o, logic [NUM_PORTS-1:0] vector, int class_id);
    for (int k = 0; k < port_count; k++) begin
      int p;
      p = (int'(pointer[o][class_id]) + k) % NUM_PORTS;
      if (vector[p] && int'(pending_class[o][p]) == class_id) begin
        return p;
      end
    end
    return -1;
  endfunction

  // Apply a decision once it is known to have happened
  function automatic void apply_decision(int o, int p, int class_id, longint decided);
    pending[o][p]           = 1'b0;
    pointer[o][class_id]    = PORT_W'((p + 1) % NUM_PORTS);
    last_decision[o]        = decided;
    committed[o]            = committed[o] + CELL_BEATS;
    decisions++;
    for (int k = 0; k < CELL_BEATS; k++) begin
      slot[o][int'((decided + 2 + k) % RING)] = '{valid: 1'b1, port: PORT_W'(p), position: 3'(k)};
    end
  endfunction

  // One core cycle
  function automatic void step();
    logic [NUM_PORTS-1:0]   grant_now;
    logic [NUM_PORTS-1:0]   next_gnt;
    logic [NUM_PORTS-1:0]   next_known;
    logic [NUM_OUTPUTS-1:0] next_egr_valid;
    logic [NUM_OUTPUTS-1:0] next_egr_last;
    logic [NUM_OUTPUTS*DATA_W-1:0] next_egr_data;
    int now_index;
    int previous_index;
    int next_index;

    if (!run) begin
      reset_core();
      cycle++;
      return;
    end

    now_index      = int'(cycle % 4);
    previous_index = int'((cycle + 3) % 4);
    next_index     = int'((cycle + 1) % 4);

    // Resolve decisions of the previous cycle from the grant pins
    // An OUT_ENABLE change reaches the core through a synchronizer at a cycle that the model cannot
    // know, so while one is open a decision is only a candidate until its grant is seen or missed.
    grant_now = '0;
    for (int o = 0; o < output_count; o++) begin
      candidate_t c;
      c = candidate[o][previous_index];
      if (c.valid) begin
        if (c.definite || gnt_seen[c.port]) begin
          apply_decision(o, int'(c.port), int'(c.class_id), cycle - 1);
          grant_now[c.port] = 1'b1;
          candidate[o][now_index] = '0;
        end
      end
      candidate[o][previous_index] = '0;
    end

    // Check the ports and take their requests
    accepted[now_index] = '0;
    for (int p = 0; p < port_count; p++) begin
      bit in_window;
      int position;
      in_window = window_left[p] != 0;
      position  = CELL_BEATS - window_left[p];
      if (in_window) begin
        if (!beat_valid[p] || beat_last[p] != (position == CELL_BEATS - 1)) begin
          set_port_error(p);
        end
      end else if (beat_valid[p]) begin
        set_port_error(p);
      end
      if (req_valid[p]) begin
        if (outstanding[p]) begin
          set_port_error(p);
        end else begin
          accepted[now_index][p]       = 1'b1;
          accepted_dest[now_index][p]  = req_dest[DEST_W*p +: DEST_W];
          accepted_class[now_index][p] = req_class[CLASS_W*p +: CLASS_W];
        end
      end
      outstanding[p] = accepted[now_index][p] || (outstanding[p] && !grant_now[p]);
      if (grant_now[p]) begin
        window_left[p] = CELL_BEATS;
      end else if (in_window) begin
        window_left[p] = window_left[p] - 1;
      end
    end

    // Outputs
    next_gnt       = '0;
    next_known     = '1;
    next_egr_valid = '0;
    next_egr_last  = egr_last;
    next_egr_data  = egr_data;
    for (int o = 0; o < output_count; o++) begin
      int     ring_now;
      bit     departs;
      bit     blocked;
      logic [NUM_PORTS-1:0] vector;
      slot_t  s;
      entry_t arrival;
      ring_now = int'(cycle % RING);

      // Decide for the next cycle from the pending vector of three cycles before it
      vector  = pending_history[o][int'((cycle + 2) % 4)];
      blocked = (candidate[o][now_index].valid && candidate[o][now_index].definite)
             || (cycle + 1 - last_decision[o] < SPACING);
      if (!blocked && vector != '0 && committed[o] + CELL_BEATS <= FIFO_DEPTH + credits[o]
          && (enable_core[o] || enable_unsure[o])) begin
        int class_id;
        int winner;
        class_id = top_class(o, vector);
        winner   = pick_winner(o, vector, class_id);
        candidate[o][next_index] = '{valid: 1'b1, port: PORT_W'(winner), class_id: CLASS_W'(class_id),
                                     definite: !enable_unsure[o]};
      end

      // Grant pin of the next cycle from this cycle's decision
      if (candidate[o][now_index].valid) begin
        if (candidate[o][now_index].definite) begin
          next_gnt[candidate[o][now_index].port] = 1'b1;
        end else begin
          next_known[candidate[o][now_index].port] = 1'b0;
        end
      end

      // Column: take the granted port's beat in its slot
      s = slot[o][ring_now];
      if (s.valid) begin
        entry_t e;
        e.valid = 1'b1;
        e.last  = s.position == 3'(CELL_BEATS - 1);
        e.data  = beat_valid[s.port] ? beat_data[DATA_W*s.port +: DATA_W] : '0;
        capture[o][int'((cycle + 4) % RING)] = e;
        slot[o][ring_now] = '0;
      end

      // Egress register loads the FIFO head while a credit is held
      departs = fifo_count[o] > 0 && credits[o] > 0;
      if (departs) begin
        next_egr_valid[o]               = 1'b1;
        egr_data_known[o]               = 1'b1;
        next_egr_last[o]                = fifo[o][fifo_head[o]][DATA_W];
        next_egr_data[DATA_W*o +: DATA_W] = fifo[o][fifo_head[o]][DATA_W-1:0];
        fifo_head[o]  = (fifo_head[o] + 1) % RING;
        fifo_count[o] = fifo_count[o] - 1;
      end

      // FIFO write of the beat that left the column
      arrival = capture[o][ring_now];
      if (arrival.valid) begin
        fifo[o][(fifo_head[o] + fifo_count[o]) % RING] = {arrival.last, arrival.data};
        fifo_count[o] = fifo_count[o] + 1;
        capture[o][ring_now] = '0;
        if (fifo_count[o] > FIFO_DEPTH) begin
          fault($sformatf("output %0d FIFO holds %0d beats", o, fifo_count[o]));
        end
      end

      // Credits and committed beats
      if (credit_q[o]) begin
        if (credits[o] - int'(departs) + 1 > CREDIT_POOL) begin
          set_output_error(o);
          dropped_credits++;
        end else begin
          credits[o] = credits[o] + 1;
        end
      end
      if (departs) begin
        credits[o]   = credits[o] - 1;
        committed[o] = committed[o] - 1;
      end
      credit_q[o] = crd_return[o];
      if (credits[o] < 0 || credits[o] > CREDIT_POOL || committed[o] < fifo_count[o]) begin
        fault($sformatf("output %0d credits %0d committed %0d FIFO %0d", o, credits[o], committed[o], fifo_count[o]));
      end
    end

    // Pending vectors take the requests accepted two cycles ago
    for (int p = 0; p < port_count; p++) begin
      int k;
      k = int'((cycle + 2) % 4);
      if (accepted[k][p]) begin
        pending[accepted_dest[k][p]][p]       = 1'b1;
        pending_class[accepted_dest[k][p]][p] = accepted_class[k][p];
      end
    end
    for (int o = 0; o < output_count; o++) begin
      pending_history[o][next_index] = pending[o];
    end

    // Settle a finished enable change
    if (enable_settle > 0) begin
      enable_settle = enable_settle - 1;
      if (enable_settle == 0) begin
        enable_core   = enable_target;
        enable_unsure = '0;
      end
    end

    gnt_valid = next_gnt;
    gnt_known = next_known;
    egr_valid = next_egr_valid;
    egr_last  = next_egr_last;
    egr_data  = next_egr_data;
    cycle++;
  endfunction

  always @(posedge clk) begin
    step();
  end

  // Idle state: no beat committed and every credit held
  function automatic bit output_idle(int o);
    return committed[o] == 0 && fifo_count[o] == 0 && pending[o] == '0;
  endfunction

endmodule
