// Dodger-LCR ring command spacing bench

`timescale 1ns/1ps

module lcr_ring_spacing_tb;
  import lcr_pkg::*;
  import lcr_model::*;
  import lcr_bench_pkg::*;

  // Run ring_clk 0.5% slow, as the top bench does. Its phase against clk
  // then moves by about 54 ps a ring cycle, so a trial picks its phase by
  // picking the ring edge of its first header.
  localparam longint RING_PERIOD_PS = 10050;

  localparam int PHASES = 32;
  localparam int SPACINGS = 5;

  // Space the commands around each trial two ring cycles wider than the
  // rule asks, so that only the spacing under test leans on the rule.
  localparam int SETUP_SPACING = RING_ACCESS_CYCLES + 2;
  localparam int ERROR_LIMIT = 20;
  localparam int RESET_RING_CYCLES = 16;
  localparam int SETTLE_RING_CYCLES = 32;
  localparam longint WATCHDOG_RING_EDGES = 400000;

  // kinds of word sent on the ring
  localparam byte WORD_IDLE = 0;
  localparam byte WORD_HEADER = 1;
  localparam byte WORD_DATA = 2;

  // header flags: ack, busy, abort, data
  localparam logic [3:0] FLAGS_TAKEN = 4'b1000;
  localparam logic [3:0] FLAGS_BUSY = 4'b1100;
  localparam logic [3:0] FLAGS_DATA = 4'b1001;

  // settings
  int seed = 1;
  real clk_period_ns = 0.833;
  longint clk_period_ps = 833;
  longint clk_high_ps = 416;
  longint clk_low_ps = 417;
  longint ring_high_ps = RING_PERIOD_PS / 2;
  longint ring_low_ps = RING_PERIOD_PS - RING_PERIOD_PS / 2;
  longint ring_start_ps = 0;
  bit trace = 0;
  bit settings_ready = 0;

  // pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic issue_ready;
  logic hit_valid;
  port_word_t hit_data;
  ring_word_t ring_in = '0;
  ring_word_t ring_out;
  lane_status_t trav_out_status [SLICES];
  lane_record_t trav_out_record [SLICES];

  lcr_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .issue_valid      (1'b0),
    .issue_data       ('0),
    .issue_ready      (issue_ready),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data),
    .hit_ready        (1'b1),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .trav0_in_status  ('0),
    .trav0_in_record  ('0),
    .trav0_out_status (trav_out_status[0]),
    .trav0_out_record (trav_out_record[0]),
    .trav1_in_status  ('0),
    .trav1_in_record  ('0),
    .trav1_out_status (trav_out_status[1]),
    .trav1_out_record (trav_out_record[1]),
    .trav2_in_status  ('0),
    .trav2_in_record  ('0),
    .trav2_out_status (trav_out_status[2]),
    .trav2_out_record (trav_out_record[2]),
    .trav3_in_status  ('0),
    .trav3_in_record  ('0),
    .trav3_out_status (trav_out_status[3]),
    .trav3_out_record (trav_out_record[3])
  );

  // clocks
  initial begin
    wait (settings_ready);
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(ring_start_ps / 1000.0);
    forever begin
      #(ring_low_ps / 1000.0) ring_clk = 1'b1;
      #(ring_high_ps / 1000.0) ring_clk = 1'b0;
    end
  end

  // models
  slice_model slice [SLICES];
  station_model station [SLICES];

  // errors and progress
  longint ring_edge = 0;
  int errors = 0;
  bit finished = 0;
  string trial_name = "power-up";
  event ring_tick;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("[%0t] ERROR ring %0d: %s: %s", $realtime, ring_edge, trial_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] ring %0d: %s", $realtime, ring_edge, message);
  endfunction

  // edge arithmetic; clk rises at clk_low_ps + (k - 1) * period for edge k
  function automatic longint clk_edge_at(longint time_ps);
    longint offset;
    offset = time_ps - clk_low_ps;
    if (offset <= 0) return 1;
    return (offset + clk_period_ps - 1) / clk_period_ps + 1;
  endfunction

  function automatic longint ring_edge_ps(longint edge_number);
    return ring_start_ps + ring_low_ps + (edge_number - 1) * RING_PERIOD_PS;
  endfunction

  // time from the last clk rise to a ring edge
  function automatic longint phase_ps(longint edge_number);
    longint offset;
    offset = (ring_edge_ps(edge_number) - clk_low_ps) % clk_period_ps;
    return (offset < 0) ? offset + clk_period_ps : offset;
  endfunction

  function automatic int phase_bin(longint edge_number);
    return int'(phase_ps(edge_number) * PHASES / clk_period_ps);
  endfunction

  // count the offsets at which ring edges meet clk
  function automatic longint phase_count();
    longint a;
    longint b;
    longint rest;
    a = RING_PERIOD_PS;
    b = clk_period_ps;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return clk_period_ps / a;
  endfunction

  // ring side state
  longint ring_checks_from = 64'h7fff_ffff_ffff_ffff;
  longint main_fall_ps = -1;
  ring_word_t tx_word [$];
  byte tx_kind [$];
  ring_command tx_command [$];
  ring_word_t sent_word [64];
  byte sent_kind [64];
  ring_command sent_command [64];
  ring_command header_seen;
  longint ring_commands = 0;

  function automatic longint command_arrival(ring_command command);
    return command.header_edge + station_position(command.slice);
  endfunction

  // open the model's control window of a write
  function automatic void note_command_sent(ring_command command);
    longint arrival_ps;
    if (command.op != OP_WRITE || command.address != REG_CONTROL) return;
    arrival_ps = ring_edge_ps(command_arrival(command));
    slice[command.slice].control_change(clk_edge_at(arrival_ps) - 2,
                                        clk_edge_at(ring_edge_ps(command.header_edge + RING_LATENCY + 1)) + 2,
                                        command.data_sent[1:0]);
  endfunction

  function automatic void finish_command(ring_command command);
    longint arrival_ps;
    longint first_edge;
    longint last_edge;
    string problem;
    arrival_ps = ring_edge_ps(command_arrival(command));
    first_edge = clk_edge_at(arrival_ps) - 1;
    last_edge = clk_edge_at(arrival_ps + RING_ACCESS_CYCLES * RING_PERIOD_PS) + 1;
    problem = station[command.slice].check_command(command.op, command.address, arrival_ps, main_fall_ps,
                                                   VIEW_RELEASED, command.flags, command.data_sent,
                                                   command.data_seen, first_edge, last_edge,
                                                   slice[command.slice], -1000000);
    if (problem != "") begin
      command.problem = problem;
      fail($sformatf("%s (%s, %s)", problem, command.text(), flag_text(command.flags)));
    end
    if (command.op == OP_WRITE && command.address == REG_CONTROL && command.flags[2])
      slice[command.slice].control_cancel();
    command.done = 1;
  endfunction

  // check a word as it leaves ring_out
  function automatic void check_ring_word(longint entry_edge, ring_word_t seen);
    int slot;
    ring_word_t word;
    ring_command command;
    slot = entry_edge % 64;
    word = sent_word[slot];
    command = sent_command[slot];
    if (trace)
      $display("[%0t] ring edge %0d: in %h (%0d) at ring edge %0d, out %h", $realtime, ring_edge, word,
               sent_kind[slot], entry_edge, seen);
    case (sent_kind[slot])
      WORD_HEADER: begin
        if ({seen[15:8], seen[3:0]} !== {word[15:8], word[3:0]})
          fail($sformatf("header %h left the ring as %h (%s)", word, seen, command.text()));
        command.flags = seen[7:4];
        command.header_seen = seen;
        header_seen = command;
      end
      WORD_DATA: begin
        if (header_seen != command) begin
          fail($sformatf("data word of %s left the ring without its header", command.text()));
          command.lost = 1;
        end else begin
          command.data_seen = seen;
          finish_command(command);
        end
        header_seen = null;
      end
      default: begin
        if (seen !== word) fail($sformatf("ring word %h entered at ring edge %0d left as %h", word, entry_edge, seen));
      end
    endcase
  endfunction

  task automatic ring_step();
    ring_word_t seen;
    ring_word_t word;
    byte kind;
    ring_command command;
    int slot;

    ring_edge++;

    // sample ring_out for this edge
    seen = ring_out;
    if (ring_edge >= ring_checks_from) begin
      if ($isunknown(seen)) fail($sformatf("ring_out unknown: %b", seen));
      if (ring_edge - RING_LATENCY >= ring_checks_from) check_ring_word(ring_edge - RING_LATENCY, seen);
    end

    // pick the next word for ring_in
    command = null;
    if (tx_word.size() > 0) begin
      word = tx_word.pop_front();
      kind = tx_kind.pop_front();
      command = tx_command.pop_front();
      if (kind == WORD_HEADER) begin
        command.header_edge = ring_edge;
        command.sent = 1;
        ring_commands++;
        note_command_sent(command);
      end
    end else begin
      word = $urandom % 32768;
      kind = WORD_IDLE;
    end
    slot = ring_edge % 64;
    sent_word[slot] = word;
    sent_kind[slot] = kind;
    sent_command[slot] = command;
    ring_in = word;

    if (ring_edge == WATCHDOG_RING_EDGES) begin
      fail($sformatf("watchdog: still running after %0d ring edges", ring_edge));
      finish_run();
    end
    -> ring_tick;
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      @(negedge ring_clk);
      ring_step();
    end
  end

  // ring access

  function automatic ring_command new_command(int target, logic [1:0] op, int address, ring_word_t data);
    ring_command command;
    logic [2:0] reserved;
    reserved = $urandom;
    command = new(target, op, address, data, reserved);
    return command;
  endfunction

  function automatic longint next_free_edge();
    return ring_edge + 1 + tx_word.size();
  endfunction

  // queue a command at an exact ring edge
  function automatic void send_at(ring_command command, longint header_edge);
    ring_word_t filler;
    if (header_edge < next_free_edge())
      fail($sformatf("%s planned for ring edge %0d, which has passed", command.text(), header_edge));
    while (next_free_edge() < header_edge) begin
      filler = $urandom % 32768;
      tx_word.push_back(filler);
      tx_kind.push_back(WORD_IDLE);
      tx_command.push_back(null);
    end
    tx_word.push_back(command.header);
    tx_kind.push_back(WORD_HEADER);
    tx_command.push_back(command);
    tx_word.push_back(command.data_sent);
    tx_kind.push_back(WORD_DATA);
    tx_command.push_back(command);
  endfunction

  task automatic ring_wait(ring_command command);
    while (!command.done && !command.lost && !finished) @(ring_tick);
  endtask

  // resets

  // hold both resets, then let them settle
  task automatic power_up();
    repeat (2) @(ring_tick);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    main_fall_ps = now_ps();
    for (int k = 0; k < SLICES; k++) begin
      slice[k].clear(clk_edge_at(main_fall_ps));
      station[k].main_reset(main_fall_ps);
      station[k].ring_reset();
    end
    repeat (RESET_RING_CYCLES) @(ring_tick);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(ring_tick);
    ring_checks_from = ring_edge + 1;
    note("out of reset");
  endtask

  // trials

  localparam int FIRST_KINDS = 2;
  localparam int SECOND_KINDS = 3;
  localparam int COMBOS = SLICES * FIRST_KINDS * SECOND_KINDS * SPACINGS;

  bit [PHASES-1:0] phases_seen [COMBOS];
  int trials [COMBOS];
  int second_busy [COMBOS];
  int total_trials = 0;

  function automatic logic [1:0] first_op(int kind);
    return (kind == 0) ? OP_WRITE : OP_READ;
  endfunction

  function automatic logic [1:0] second_op(int kind);
    case (kind)
      0: return OP_READ;
      1: return OP_WRITE;
      default: return OP_FETCH;
    endcase
  endfunction

  function automatic int combo_index(int k, int first_kind, int second_kind, int spacing);
    return ((k * FIRST_KINDS + first_kind) * SECOND_KINDS + second_kind) * SPACINGS + spacing - 1;
  endfunction

  function automatic void expect_flags(ring_command command, logic [3:0] flags, string what);
    if (!command.done) fail($sformatf("%s never came back (%s)", what, command.text()));
    else if (command.flags !== flags)
      fail($sformatf("%s answered %s, expected %s", what, flag_text(command.flags), flag_text(flags)));
  endfunction

  function automatic void expect_data(ring_command command, ring_word_t value, string what);
    if (command.done && command.data_seen !== value)
      fail($sformatf("%s gave %h, expected %h", what, command.data_seen, value));
  endfunction

  // run one trial
  task automatic run_trial(int k, int first_kind, int second_kind, int spacing, int round);
    int combo;
    logic [1:0] start_value;
    logic [1:0] control;
    logic [2:0] reserved;
    ring_word_t first_data;
    ring_word_t read_value;
    ring_command setup_write;
    ring_command setup_read;
    ring_command setup_fetch;
    ring_command first;
    ring_command second;
    ring_command check_read;
    ring_command check_fetch;
    longint base;
    longint header;
    longint limit;
    longint check_edge;
    longint phase;
    bit served;

    combo = combo_index(k, first_kind, second_kind, spacing);

    // Start control away from 3, from 1 and from the slice number, so that
    // every outcome of the trial reads back differently.
    if (k == 0) start_value = 2'd2;
    else if (k == 2) start_value = 2'd0;
    else start_value = round[0] ? 2'd2 : 2'd0;

    // set and read back control
    base = next_free_edge();
    setup_write = new_command(k, OP_WRITE, REG_CONTROL, (random_ring_word() & 16'hfffc) | ring_word_t'(start_value));
    setup_read = new_command(k, OP_READ, REG_CONTROL, random_ring_word());
    setup_fetch = new_command(k, OP_FETCH, 0, random_ring_word());
    send_at(setup_write, base);
    send_at(setup_read, base + SETUP_SPACING);
    send_at(setup_fetch, base + 2 * SETUP_SPACING);

    // Send the first header only after the fetch is back. The model checks a
    // read against the control window of the last write sent, so a later
    // write must not be sent before the read is checked.
    header = base + 2 * SETUP_SPACING + RING_LATENCY + 2;

    // pick an edge at an untried phase
    limit = header + 16 * PHASES;
    while (phases_seen[combo][phase_bin(header + station_position(k))] && header < limit) header++;
    if (phases_seen[combo][phase_bin(header + station_position(k))])
      fail($sformatf("no ring edge up to %0d reaches a phase not yet tried", limit));
    phase = phase_ps(header + station_position(k));
    phases_seen[combo][phase_bin(header + station_position(k))] = 1'b1;

    // name the trial
    if (spacing == 1)
      trial_name = $sformatf("slice %0d, %s with a %s header as its data word, phase %0d ps",
                             k, op_name(first_op(first_kind)), op_name(second_op(second_kind)), phase);
    else
      trial_name = $sformatf("slice %0d, %s then %s at %0d ring cycles, phase %0d ps",
                             k, op_name(first_op(first_kind)), op_name(second_op(second_kind)), spacing, phase);

    // A header can never follow its own command's header by one cycle, as
    // that word is the data word. Send a data word shaped as a header there
    // instead, which the station must pass unchanged. Its address 3 puts 3
    // in control when it is write data.
    reserved = $urandom;
    if (spacing == 1) first_data = ring_header(second_op(second_kind), k, reserved, 3);
    else if (first_kind == 0) first_data = 16'h0003;
    else first_data = random_ring_word();

    // send the first and second command
    if (first_kind == 0) first = new_command(k, OP_WRITE, REG_CONTROL, first_data);
    else first = new_command(k, OP_READ, REG_SLICE, first_data);
    send_at(first, header);
    second = null;
    if (spacing > 1) begin
      case (second_kind)
        0: second = new_command(k, OP_READ, REG_CONTROL, random_ring_word());
        1: second = new_command(k, OP_WRITE, REG_CONTROL, 16'h0001);
        default: second = new_command(k, OP_FETCH, 0, random_ring_word());
      endcase
      send_at(second, header + spacing);
    end

    // send the read-back
    check_edge = header + spacing + SETUP_SPACING;
    check_read = null;
    if (second_kind == 1) begin
      check_read = new_command(k, OP_READ, REG_CONTROL, random_ring_word());
      send_at(check_read, check_edge);
      check_edge += SETUP_SPACING;
    end
    check_fetch = new_command(k, OP_FETCH, 0, random_ring_word());
    send_at(check_fetch, check_edge);

    // wait for the last answer
    ring_wait(check_fetch);
    if (finished) return;

    // check the header edges
    if (setup_write.header_edge != base || first.header_edge != header ||
        (second != null && second.header_edge != header + spacing) || check_fetch.header_edge != check_edge)
      fail("a header left at another ring edge than planned");

    // check the setup
    expect_flags(setup_write, FLAGS_TAKEN, "write of control before the trial");
    expect_flags(setup_read, FLAGS_TAKEN, "read of control before the trial");
    expect_flags(setup_fetch, FLAGS_DATA, "fetch before the trial");
    expect_data(setup_fetch, ring_word_t'(start_value), "fetch before the trial");

    // check the first command
    expect_flags(first, FLAGS_TAKEN, "first command");
    if (first_kind == 0) begin
      control = first_data[1:0];
      read_value = setup_fetch.data_seen;
    end else begin
      control = start_value;
      read_value = ring_word_t'(k);
    end

    // check the second command
    served = spacing >= RING_ACCESS_CYCLES;
    if (second != null) begin
      if (second.flags[2]) second_busy[combo]++;
      case (second_kind)
        0: begin
          expect_flags(second, served ? FLAGS_TAKEN : FLAGS_BUSY, "second command");
          if (served) read_value = ring_word_t'(control);
        end
        1: begin
          expect_flags(second, served ? FLAGS_TAKEN : FLAGS_BUSY, "second command");
          if (served) control = 2'd1;
        end
        default: begin
          expect_flags(second, served ? FLAGS_DATA : FLAGS_BUSY, "second command");
          if (served) expect_data(second, read_value, "second command, a fetch");
          else expect_data(second, second.data_sent, "second command, a busy fetch");
        end
      endcase
    end

    // check what the second command left
    if (check_read != null) begin
      expect_flags(check_read, FLAGS_TAKEN, "read of control after the trial");
      read_value = ring_word_t'(control);
    end
    expect_flags(check_fetch, FLAGS_DATA, "fetch after the trial");
    expect_data(check_fetch, read_value, "fetch after the trial");

    trials[combo]++;
    total_trials++;
    if (trace)
      note($sformatf("%s: second %s, fetch %h", trial_name,
                     (second == null) ? "none" : flag_text(second.flags), check_fetch.data_seen));
  endtask

  // report and check phase coverage
  task automatic report_coverage();
    int count;
    int busy;
    int fewest;
    int combo;
    string second_text;
    for (int first_kind = 0; first_kind < FIRST_KINDS; first_kind++) begin
      for (int second_kind = 0; second_kind < SECOND_KINDS; second_kind++) begin
        for (int spacing = 1; spacing <= SPACINGS; spacing++) begin
          count = 0;
          busy = 0;
          fewest = PHASES;
          for (int k = 0; k < SLICES; k++) begin
            combo = combo_index(k, first_kind, second_kind, spacing);
            count += trials[combo];
            busy += second_busy[combo];
            if ($countones(phases_seen[combo]) < fewest) fewest = $countones(phases_seen[combo]);
            if (trials[combo] < PHASES || phases_seen[combo] != '1)
              fail($sformatf("slice %0d %s then %s at %0d: %0d trials over %0d of %0d phases",
                             k, op_name(first_op(first_kind)), op_name(second_op(second_kind)), spacing,
                             trials[combo], $countones(phases_seen[combo]), PHASES));
          end
          if (spacing == 1) second_text = "no second header";
          else second_text = $sformatf("%0d busy", busy);
          note($sformatf("%s then %s at %0d ring cycle%s: %0d trials, %s, at least %0d phases on each slice",
                         op_name(first_op(first_kind)), op_name(second_op(second_kind)), spacing,
                         (spacing == 1) ? "" : "s", count, second_text, fewest));
        end
      end
    end
  endtask

  task automatic finish_run();
    int commands;
    int busy;
    int data;
    if (finished) return;
    finished = 1;
    commands = 0;
    busy = 0;
    data = 0;
    for (int k = 0; k < SLICES; k++) begin
      commands += station[k].commands;
      busy += station[k].busy_answers;
      data += station[k].data_answers;
    end
    note($sformatf("%0d trials, %0d ring commands, %0d checked by the station model, %0d busy, %0d data",
                   total_trials, ring_commands, commands, busy, data));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("ring spacing failed with %0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.833;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    clk_period_ps = longint'(clk_period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    ring_start_ps = $urandom % RING_PERIOD_PS;
    for (int k = 0; k < SLICES; k++) begin
      slice[k] = new(k);
      station[k] = new(k, RING_PERIOD_PS, clk_period_ps);
    end
    for (int i = 0; i < COMBOS; i++) begin
      phases_seen[i] = '0;
      trials[i] = 0;
      second_busy[i] = 0;
    end
    $display("[%0t] ring spacing: seed %0d, clk %0d ps, ring_clk %0d ps from %0d ps, %0d phases", $realtime, seed,
             clk_period_ps, RING_PERIOD_PS, ring_start_ps, PHASES);
    settings_ready = 1;

    // stop when the clocks leave too few phases
    if (phase_count() < PHASES) begin
      fail($sformatf("ring_clk meets a clk of %0d ps at only %0d phases, fewer than the %0d this bench needs",
                     clk_period_ps, phase_count(), PHASES));
      finish_run();
    end

    power_up();

    // run every case once a round
    for (int round = 0; round < PHASES && !finished; round++) begin
      for (int k = 0; k < SLICES; k++)
        for (int first_kind = 0; first_kind < FIRST_KINDS; first_kind++)
          for (int second_kind = 0; second_kind < SECOND_KINDS; second_kind++)
            for (int spacing = 1; spacing <= SPACINGS; spacing++)
              if (!finished) run_trial(k, first_kind, second_kind, spacing, round);
      trial_name = "coverage";
      note($sformatf("round %0d of %0d done: %0d trials, %0d errors", round + 1, PHASES, total_trials, errors));
    end

    trial_name = "coverage";
    report_coverage();
    finish_run();
  end

endmodule
