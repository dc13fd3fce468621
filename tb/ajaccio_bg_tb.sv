`timescale 1ns / 1ps

module ajaccio_bg_tb;

  localparam int PORTS = 4;
  localparam int FRAME_UNITS = 38880;
  localparam int CREDITS = 8;
  localparam logic [7:0] NODE_ID = 8'h5A;
  localparam real LINE_PERIOD = 6.43;
  localparam real RING_PERIOD = 10.0;

  // output byte of a ring frame appears this many ring cycles after the cycle it was driven in
  localparam int RING_DELAY = 1;

  // line words may sit this far (units) from the position the PHASE write and the elapsed line clocks predict,
  // the bound of the interface description (section Lead window)
  localparam int OFFSET_LIMIT = 24;

  localparam int RING_RETRIES = 200;
  localparam int MAX_ERRORS = 10;
  localparam real STALL_LIMIT_NS = 150000.0;
  localparam real WATCHDOG_MARGIN_NS = 200000.0;

  // a port has emptied its staging FIFO this many line clocks after the core clock stops
  localparam int DRAIN_CLOCKS = 10;

  // clocks
  real core_period = 0.909;
  real core_high = 0.454;
  real core_low = 0.455;
  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic clk_ring = 1'b0;

  // resets start high so that their fall clears the synchronizers at once
  logic rst_core_n = 1'b1;
  logic rst_line_n = 1'b1;
  logic rst_ring_n = 1'b1;

  logic alloc_valid = 1'b0;
  logic alloc_ready;
  logic [1:0] alloc_port = 2'd0;
  logic [63:0] alloc_data = 64'd0;
  logic [3:0] alloc_credit;

  logic [63:0] port0_data;
  logic [63:0] port1_data;
  logic [63:0] port2_data;
  logic [63:0] port3_data;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  ajaccio_bg dut (
    .clk_core       (clk_core),
    .clk_line       (clk_line),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_line_n     (rst_line_n),
    .rst_ring_n     (rst_ring_n),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready),
    .alloc_port     (alloc_port),
    .alloc_data     (alloc_data),
    .alloc_credit   (alloc_credit),
    .port0_data     (port0_data),
    .port1_data     (port1_data),
    .port2_data     (port2_data),
    .port3_data     (port3_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic [63:0] port_data [PORTS];
  assign port_data[0] = port0_data;
  assign port_data[1] = port1_data;
  assign port_data[2] = port2_data;
  assign port_data[3] = port3_data;

  // run state
  int errors = 0;
  int case_line = 0;
  int case_file = 0;
  bit known_checks = 1'b0;
  bit finished = 1'b0;
  bit failed = 1'b0;
  bit case_done = 1'b0;
  real budget_ns = 1000.0;
  localparam int MAX_TOKENS = 24;
  string tok [MAX_TOKENS];
  int tok_count = 0;

  function automatic void finish_fail(string message);
    if (failed) begin
      return;
    end
    $display("BENCH FAIL %s", message);
    failed = 1'b1;
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string message);
    if (failed) begin
      return;
    end
    $display("BENCH FAIL at %0.3f ns, case line %0d: %s", $realtime, case_line, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_fail($sformatf("stopped after %0d errors", errors));
    end
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_fail($sformatf("%0d errors", errors));
  endfunction

  function automatic int wrap(int position);
    int value;
    value = position % FRAME_UNITS;
    if (value < 0) begin
      value += FRAME_UNITS;
    end
    return value;
  endfunction

  // circular difference mapped to -FRAME_UNITS/2 .. FRAME_UNITS/2 - 1
  function automatic int circular(int difference);
    int value;
    value = wrap(difference);
    if (value >= FRAME_UNITS / 2) begin
      value -= FRAME_UNITS;
    end
    return value;
  endfunction

  // signed distance as the queue sees it, -6112 .. 32767
  function automatic int lead(int difference);
    int value;
    value = wrap(difference);
    if (value >= 32768) begin
      value -= FRAME_UNITS;
    end
    return value;
  endfunction

  function automatic logic [12:0] hec13(input logic [50:0] data);
    logic [11:0] remainder;
    logic feedback;
    remainder = 12'd0;
    for (int i = 50; i >= 0; i--) begin
      feedback = data[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ 12'h539;
      end
    end
    return {remainder, ^data ^ ^remainder};
  endfunction

  // clock generation, a stop holds clk_core low in place of its next rising edge
  int core_stop_cycles = 0;
  bit core_stopped = 1'b0;

  initial begin
    #0.137;
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
      if (core_stop_cycles > 0) begin
        core_stopped = 1'b1;
        #(core_stop_cycles * core_period);
        core_stop_cycles = 0;
        core_stopped = 1'b0;
      end
    end
  end

  initial begin
    #1.291;
    forever begin
      clk_line = 1'b1;
      #3.215;
      clk_line = 1'b0;
      #3.215;
    end
  end

  initial begin
    #3.77;
    forever begin
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
      #5.0;
    end
  end

  // edge bookkeeping
  longint line_count = 0;
  longint ring_cycle = 0;
  logic core_edge_rst_n = 1'b0;
  logic line_edge_rst_n = 1'b0;
  logic ring_edge_rst_n = 1'b0;
  real core_edge_time = 0.0;

  always @(posedge clk_core) begin
    core_edge_rst_n = rst_core_n;
    core_edge_time = $realtime;
  end

  always @(posedge clk_line) begin
    line_count++;
    line_edge_rst_n = rst_line_n & rst_core_n;
  end

  always @(posedge clk_ring) begin
    ring_cycle++;
    ring_edge_rst_n = rst_ring_n;
  end

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > 2.0 * budget_ns + WATCHDOG_MARGIN_NS) begin
        fatal($sformatf("watchdog: run exceeds the case's expected %0.1f ns by a wide margin", budget_ns));
      end
    end
  end

  // allocation driver and credit monitor
  int credits [PORTS];
  logic [1:0] pending_port [$];
  logic [63:0] pending_data [$];
  int pending_train [$];
  bit pending_overrun [$];
  bit offer_driven = 1'b0;
  logic ready_seen = 1'b0;
  real alloc_progress_time = 0.0;

  localparam int MAX_TRAINS = 64;
  int train_count = 0;
  int train_accepted [MAX_TRAINS];
  real train_first [MAX_TRAINS];
  real train_last [MAX_TRAINS];

  function automatic logic [63:0] probe_structure();
    logic [63:0] structure;
    structure = {14'($urandom_range(16383, 0)), 2'b00, 16'h0100, 16'h0010, 1'b0, 2'b00, 13'd0};
    structure[12:0] = hec13(structure[63:13]);
    return structure;
  endfunction

  function automatic void accept_head();
    int port;
    int train;
    port = int'(pending_port[0]);
    train = pending_train[0];
    if (credits[port] <= 0 && !pending_overrun[0]) begin
      fail($sformatf("structure for port %0d accepted while the bench held no credit", port));
    end
    credits[port]--;
    if (train >= 0) begin
      if (train_accepted[train] == 0) begin
        train_first[train] = core_edge_time;
      end
      train_last[train] = core_edge_time;
      train_accepted[train]++;
    end
    void'(pending_port.pop_front());
    void'(pending_data.pop_front());
    void'(pending_train.pop_front());
    void'(pending_overrun.pop_front());
    alloc_progress_time = $realtime;
  endfunction

  always @(negedge clk_core) begin
    if (!core_edge_rst_n) begin
      if (alloc_ready !== 1'b0 || alloc_credit !== 4'd0) begin
        fail($sformatf("alloc_ready %b alloc_credit %b while rst_core_n is low", alloc_ready, alloc_credit));
      end
      for (int p = 0; p < PORTS; p++) begin
        credits[p] = CREDITS;
      end
    end else begin
      if (offer_driven && ready_seen === 1'b1) begin
        accept_head();
      end
      for (int p = 0; p < PORTS; p++) begin
        if (alloc_credit[p] === 1'b1) begin
          if (credits[p] >= CREDITS) begin
            fail($sformatf("credit pulse for port %0d with no outstanding structure", p));
          end else begin
            credits[p]++;
          end
        end
      end
    end

    if (known_checks && ($isunknown(alloc_ready) || $isunknown(alloc_credit))) begin
      fail($sformatf("unknown value on alloc_ready %b or alloc_credit %b", alloc_ready, alloc_credit));
    end

    ready_seen = alloc_ready;

    if (pending_port.size() > 0 && (credits[int'(pending_port[0])] > 0 || pending_overrun[0])) begin
      alloc_valid = 1'b1;
      alloc_port = pending_port[0];
      alloc_data = pending_data[0];
      offer_driven = 1'b1;
      if ($realtime - alloc_progress_time > STALL_LIMIT_NS) begin
        fatal($sformatf("allocation link stalled: structure for port %0d not accepted", pending_port[0]));
      end
    end else if (pending_port.size() == 0 && !rst_core_n) begin
      // offer a well-formed structure while core logic is in reset: a stray credit later shows it was taken
      alloc_valid = 1'b1;
      alloc_port = 2'($urandom_range(3, 0));
      alloc_data = probe_structure();
      offer_driven = 1'b0;
    end else begin
      alloc_valid = 1'b0;
      alloc_port = 2'($urandom_range(3, 0));
      alloc_data = {$urandom, $urandom};
      offer_driven = 1'b0;
      if (pending_port.size() > 0 && $realtime - alloc_progress_time > STALL_LIMIT_NS) begin
        fatal($sformatf("no credit returned for port %0d within %0.0f ns", pending_port[0], STALL_LIMIT_NS));
      end
    end
  end

  function automatic void push_structure(int port, logic [63:0] structure, int train, bit overrun = 1'b0);
    if (pending_port.size() == 0) begin
      alloc_progress_time = $realtime;
    end
    pending_port.push_back(2'(port));
    pending_data.push_back(structure);
    pending_train.push_back(train);
    pending_overrun.push_back(overrun);
    budget_ns += 2.0 * core_period;
  endfunction

  task automatic drain_structures();
    while (pending_port.size() > 0) begin
      @(negedge clk_core);
    end
  endtask

  // ring driver and monitor
  longint ring_due [$];
  logic [7:0] ring_expected [$];
  bit ring_checked [$];
  logic [7:0] ring_received [$];

  always @(negedge clk_ring) begin
    if (!ring_edge_rst_n) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'd0) begin
        fail($sformatf("ring_out_valid %b ring_out_data %h while rst_ring_n is low", ring_out_valid, ring_out_data));
      end
    end else if (ring_due.size() > 0 && ring_due[0] == ring_cycle) begin
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring byte %h not forwarded %0d ring cycle(s) after it was sent", ring_expected[0], RING_DELAY));
      end else if (ring_checked[0] && ring_out_data !== ring_expected[0]) begin
        fail($sformatf("ring byte expected %h seen %h", ring_expected[0], ring_out_data));
      end
      ring_received.push_back(ring_out_data);
      void'(ring_due.pop_front());
      void'(ring_expected.pop_front());
      void'(ring_checked.pop_front());
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid %b with no byte due (data %h)", ring_out_valid, ring_out_data));
    end

    if (known_checks && ($isunknown(ring_out_valid) || $isunknown(ring_out_data))) begin
      fail($sformatf("unknown value on ring_out_valid %b or ring_out_data %h", ring_out_valid, ring_out_data));
    end
  end

  task automatic ring_frame(input logic [71:0] frame, input logic [71:0] expected, input logic [8:0] checked,
                            output logic [71:0] received);
    ring_received.delete();
    budget_ns += 16.0 * RING_PERIOD;
    for (int i = 0; i < 9; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[71 - 8 * i -: 8];
      ring_due.push_back(ring_cycle + RING_DELAY);
      ring_expected.push_back(expected[71 - 8 * i -: 8]);
      ring_checked.push_back(checked[8 - i]);
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);

    for (int wait_cycles = 0; ring_received.size() < 9 && wait_cycles < RING_DELAY + 4; wait_cycles++) begin
      @(negedge clk_ring);
      ring_in_data = 8'($urandom);
    end
    if (ring_received.size() < 9) begin
      fatal($sformatf("ring frame returned %0d of 9 bytes", ring_received.size()));
    end
    received = 72'd0;
    for (int i = 0; i < 9; i++) begin
      received[71 - 8 * i -: 8] = ring_received[i];
    end
  endtask

  // output checker state
  int exp_head [PORTS][FRAME_UNITS];
  logic [31:0] unit_value [$];
  bit unit_checked [$];
  int unit_next [$];
  int unit_burst [$];
  int burst_port [$];
  int burst_start [$];
  int burst_length [$];
  int burst_first [$];
  int burst_left [$];
  int pending_units = 0;

  bit armed [PORTS];
  bit mapped [PORTS];
  bit following [PORTS];
  int map_position [PORTS];
  bit phase_accepted [PORTS];
  int phase_value [PORTS];
  longint phase_line [PORTS];

  int seen_units [PORTS];
  int seen_words [PORTS];
  real seen_first_time [PORTS];
  real seen_last_time [PORTS];
  longint seen_first_word [PORTS];
  longint seen_last_word [PORTS];

  function automatic logic [31:0] expected_at(int port, int position);
    int index;
    index = exp_head[port][wrap(position)];
    return index >= 0 ? unit_value[index] : 32'd0;
  endfunction

  function automatic void consume(int port, int position, int index);
    int burst;
    exp_head[port][position] = unit_next[index];
    burst = unit_burst[index];
    burst_left[burst]--;
    pending_units--;
    seen_units[port]++;
  endfunction

  function automatic void check_unit(int port, int position, logic [31:0] seen);
    int index;
    logic [31:0] expected;
    index = exp_head[port][position];
    expected = index >= 0 ? unit_value[index] : 32'd0;
    if (seen !== expected && (index < 0 || unit_checked[index])) begin
      fail($sformatf("port %0d position %0d expected %h seen %h", port, position, expected, seen));
    end
    if (index >= 0) begin
      consume(port, position, index);
    end
  endfunction

  function automatic bit find_mapping(int port, logic [63:0] word);
    int estimate;
    int best_burst;
    int best_position;
    int best_distance;
    int position;
    int distance;
    int start;
    int first;
    estimate = wrap(phase_value[port] + 2 * int'(line_count - phase_line[port]));
    best_burst = -1;
    best_position = 0;
    best_distance = FRAME_UNITS;
    for (int b = 0; b < burst_port.size(); b++) begin
      if (burst_port[b] != port || burst_left[b] != burst_length[b]) begin
        continue;
      end
      start = burst_start[b];
      first = burst_first[b];
      if (exp_head[port][start] != first) begin
        continue;
      end
      if (word[63:32] != 32'd0) begin
        if (word[63:32] != unit_value[first] || word[31:0] != expected_at(port, start + 1)) begin
          continue;
        end
        position = start;
      end else begin
        if (word[31:0] != unit_value[first] || expected_at(port, start - 1) != 32'd0) begin
          continue;
        end
        position = wrap(start - 1);
      end
      distance = circular(position - estimate);
      if ((distance < 0 ? -distance : distance) < (best_distance < 0 ? -best_distance : best_distance)) begin
        best_burst = b;
        best_position = position;
        best_distance = distance;
      end
    end

    if (best_burst < 0) begin
      fail($sformatf("port %0d first non-zero word %h after the PHASE write matches no expected burst start", port, word));
      armed[port] = 1'b0;
      return 1'b0;
    end

    $display("port %0d mapped: line word %0d is lane position %0d, offset %0d units from the PHASE estimate %0d",
             port, line_count, best_position, best_distance, estimate);
    if (best_distance > OFFSET_LIMIT || best_distance < -OFFSET_LIMIT) begin
      fail($sformatf("port %0d first burst at position %0d is %0d units from the PHASE estimate %0d", port,
                     burst_start[best_burst], best_distance, estimate));
    end
    if (best_position % 2 != 0) begin
      fail($sformatf("port %0d line word %0d starts at the odd lane position %0d", port, line_count, best_position));
    end

    for (int b = 0; b < burst_port.size(); b++) begin
      if (burst_port[b] == port && b != best_burst && burst_left[b] == burst_length[b] &&
          wrap(burst_start[b] - phase_value[port]) < wrap(best_position - phase_value[port])) begin
        fail($sformatf("port %0d burst expected at position %0d was skipped (first burst seen at %0d)", port,
                       burst_start[b], burst_start[best_burst]));
      end
    end

    mapped[port] = 1'b1;
    map_position[port] = best_position;
    return 1'b1;
  endfunction

  // a PHASE write inside a burst relabels pos but not the port output, so the burst is followed in the
  // positions it was expected at and the port is mapped afresh at its next burst
  function automatic bit inside_burst(int port);
    for (int b = 0; b < burst_port.size(); b++) begin
      if (burst_port[b] == port && burst_left[b] > 0 && burst_left[b] < burst_length[b]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_word(int port, logic [63:0] word);
    int position;
    int units_before;
    if (!mapped[port]) begin
      if (word == 64'd0) begin
        return;
      end
      if (!find_mapping(port, word)) begin
        return;
      end
    end
    position = map_position[port];
    units_before = seen_units[port];
    check_unit(port, position, word[63:32]);
    check_unit(port, wrap(position + 1), word[31:0]);
    map_position[port] = wrap(position + 2);
    if (following[port] && !inside_burst(port)) begin
      following[port] = 1'b0;
      mapped[port] = 1'b0;
    end

    // a word that carries any expected unit counts as a burst word
    if (seen_units[port] != units_before) begin
      if (seen_words[port] == 0) begin
        seen_first_time[port] = $realtime;
        seen_first_word[port] = line_count;
      end
      seen_words[port]++;
      seen_last_time[port] = $realtime;
      seen_last_word[port] = line_count;
    end
  endfunction

  // a port stopped inside a burst drains its FIFO, then pauses on zero words until its lane runs again
  longint quiet_from = 0;
  bit draining [PORTS];
  bit paused [PORTS];

  always @(negedge clk_line) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!line_edge_rst_n) begin
        if (port_data[p] !== 64'd0) begin
          fail($sformatf("port %0d data %h while line logic is in reset", p, port_data[p]));
        end
      end else if (core_stopped && line_count >= quiet_from && port_data[p] !== 64'd0) begin
        fail($sformatf("port %0d data %h %0d line clocks after the core clock stopped", p, port_data[p],
                       line_count - quiet_from + DRAIN_CLOCKS));
      end else if (draining[p] && port_data[p] === 64'd0) begin
        draining[p] = 1'b0;
        paused[p] = 1'b1;
      end else if (armed[p] && !(paused[p] && port_data[p] === 64'd0)) begin
        paused[p] = 1'b0;
        check_word(p, port_data[p]);
      end
      if (known_checks && $isunknown(port_data[p])) begin
        fail($sformatf("unknown value on port %0d data %h", p, port_data[p]));
      end
    end
  end

  function automatic void add_unit(int port, int position, logic [31:0] value, bit checked, int burst);
    int index;
    int tail;
    index = unit_value.size();
    unit_value.push_back(value);
    unit_checked.push_back(checked);
    unit_next.push_back(-1);
    unit_burst.push_back(burst);
    if (exp_head[port][position] < 0) begin
      exp_head[port][position] = index;
    end else begin
      tail = exp_head[port][position];
      while (unit_next[tail] >= 0) begin
        tail = unit_next[tail];
      end
      unit_next[tail] = index;
    end
    pending_units++;
  endfunction

  // case file reading
  function automatic void split(string line);
    int start;
    byte character;
    tok_count = 0;
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      character = i < line.len() ? line[i] : 8'h20;
      if (character == "#") begin
        character = 8'h20;
      end
      if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
        if (start >= 0) begin
          if (tok_count >= MAX_TOKENS) begin
            fatal("line holds too many fields");
          end
          tok[tok_count] = line.substr(start, i - 1);
          tok_count++;
          start = -1;
        end
      end else if (start < 0) begin
        start = i;
      end
      if (i < line.len() && line[i] == "#") begin
        break;
      end
    end
  endfunction

  function automatic bit read_tokens();
    string line;
    while (1) begin
      line = "";
      if ($fgets(line, case_file) == 0) begin
        return 1'b0;
      end
      case_line++;
      split(line);
      if (tok_count > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] hex(string text);
    logic [63:0] value;
    byte character;
    logic [3:0] digit;
    value = 64'd0;
    if (text.len() == 0 || text.len() > 16) begin
      fatal($sformatf("bad hex number '%s'", text));
    end
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (character >= "0" && character <= "9") begin
        digit = 4'(character - "0");
      end else if (character >= "a" && character <= "f") begin
        digit = 4'(character - "a" + 10);
      end else if (character >= "A" && character <= "F") begin
        digit = 4'(character - "A" + 10);
      end else begin
        fatal($sformatf("bad hex number '%s'", text));
      end
      value = {value[59:0], digit};
    end
    return value;
  endfunction

  function automatic int decimal(string text);
    int value;
    byte character;
    value = 0;
    if (text.len() == 0 || text.len() > 9) begin
      fatal($sformatf("bad decimal number '%s'", text));
    end
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (character < "0" || character > "9") begin
        fatal($sformatf("bad decimal number '%s'", text));
      end
      value = value * 10 + int'(character - "0");
    end
    return value;
  endfunction

  function automatic void need_tokens(int count);
    if (tok_count != count) begin
      fatal($sformatf("'%s' takes %0d fields, line has %0d", tok[0], count, tok_count));
    end
  endfunction

  function automatic int port_number(string text);
    int port;
    port = decimal(text);
    if (port >= PORTS) begin
      fatal($sformatf("no port %0d", port));
    end
    return port;
  endfunction

  // PHASE register of port p sits at 0x0010 + 16p
  function automatic int phase_port(logic [15:0] address);
    if (address[15:8] == 8'd0 && address[3:0] == 4'd0 && address[7:4] >= 4'd1 && address[7:4] <= 4'd4) begin
      return int'(address[7:4]) - 1;
    end
    return -1;
  endfunction

  // commands
  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [71:0] frame;
    logic [71:0] received;
    int port;
    int attempt;
    frame = {NODE_ID, 8'h01, address, data, 8'h00};
    port = phase_port(address);
    if (port >= 0) begin
      following[port] = armed[port] && mapped[port] && !paused[port] && inside_burst(port);
      if (!following[port]) begin
        armed[port] = 1'b0;
        mapped[port] = 1'b0;
        draining[port] = 1'b0;
        paused[port] = 1'b0;
      end
    end
    attempt = 0;
    while (1) begin
      ring_frame(frame, frame, 9'b111111110, received);
      if (received[7:0] == 8'h01) begin
        break;
      end
      if (received[7:0] != 8'h02) begin
        fail($sformatf("ring write %h to %h returned status %h", data, address, received[7:0]));
        return;
      end
      attempt++;
      if (attempt >= RING_RETRIES) begin
        fatal($sformatf("ring write to %h busy %0d times", address, attempt));
      end
    end
    if (port >= 0) begin
      phase_value[port] = int'(data[15:0] & 16'hFFFE);
      phase_line[port] = line_count;
      phase_accepted[port] = 1'b1;
      armed[port] = 1'b1;
    end
  endtask

  // the structure is offered the given number of core cycles after the frame's first byte, so that it
  // can reach the queue around the PHASE write it follows
  task automatic ring_offer_command();
    logic [15:0] address;
    logic [31:0] data;
    int cycles;
    int port;
    logic [63:0] structure;
    need_tokens(6);
    address = 16'(hex(tok[1]));
    data = 32'(hex(tok[2]));
    cycles = decimal(tok[3]);
    port = port_number(tok[4]);
    structure = hex(tok[5]);
    fork
      ring_write(address, data);
      begin
        @(negedge clk_ring);
        repeat (cycles) @(negedge clk_core);
        push_structure(port, structure, -1);
      end
    join
  endtask

  // sent once while a request is pending or the link is in reset, so it must come back busy
  task automatic ring_busy(logic [15:0] address, logic [31:0] data);
    logic [71:0] frame;
    logic [71:0] received;
    frame = {NODE_ID, 8'h01, address, data, 8'h00};
    ring_frame(frame, frame, 9'b111111110, received);
    if (received[7:0] != 8'h02) begin
      fail($sformatf("ring write %h to %h returned status %h, expected busy", data, address, received[7:0]));
    end
  endtask

  task automatic ring_read_once(logic [15:0] address, output logic [31:0] data);
    logic [71:0] frame;
    logic [71:0] received;
    int attempt;
    frame = {NODE_ID, 8'h02, address, 32'd0, 8'h00};
    attempt = 0;
    data = 32'd0;
    while (1) begin
      ring_frame(frame, frame, 9'b111100000, received);
      if (received[7:0] == 8'h01) begin
        data = received[39:8];
        return;
      end
      if (received[7:0] != 8'h02) begin
        fail($sformatf("ring read of %h returned status %h", address, received[7:0]));
        return;
      end
      attempt++;
      if (attempt >= RING_RETRIES) begin
        fatal($sformatf("ring read of %h busy %0d times", address, attempt));
      end
    end
  endtask

  task automatic ring_command();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    need_tokens(4);
    address = 16'(hex(tok[2]));
    if (tok[1] == "W") begin
      ring_write(address, 32'(hex(tok[3])));
    end else if (tok[1] == "B") begin
      ring_busy(address, 32'(hex(tok[3])));
    end else if (tok[1] == "R") begin
      ring_read_once(address, data);
      ring_read_once(address, data);
      if (tok[3] != "-") begin
        expected = 32'(hex(tok[3]));
        if (data !== expected) begin
          fail($sformatf("ring read of %h expected %h seen %h", address, expected, data));
        end
      end
    end else begin
      fatal($sformatf("ring takes W, B or R, not '%s'", tok[1]));
    end
  endtask

  task automatic ringx_command();
    logic [71:0] frame;
    logic [71:0] expected;
    logic [71:0] received;
    logic [8:0] checked;
    need_tokens(20);
    if (tok[10] != "/") begin
      fatal("ringx needs '/' between the sent and the expected bytes");
    end
    checked = 9'd0;
    for (int i = 0; i < 9; i++) begin
      frame[71 - 8 * i -: 8] = 8'(hex(tok[1 + i]));
      if (tok[11 + i] == "-" || tok[11 + i] == "--") begin
        expected[71 - 8 * i -: 8] = 8'd0;
      end else begin
        expected[71 - 8 * i -: 8] = 8'(hex(tok[11 + i]));
        checked[8 - i] = 1'b1;
      end
    end
    ring_frame(frame, expected, checked, received);
  endtask

  function automatic real domain_period(string domain);
    if (domain == "core") begin
      return core_period;
    end else if (domain == "line") begin
      return LINE_PERIOD;
    end else if (domain == "ring") begin
      return RING_PERIOD;
    end
    fatal($sformatf("no reset domain '%s'", domain));
    return 0.0;
  endfunction

  // with the core clock stopped, a core reset is placed by the line clock and its width counted in time
  task automatic reset_assert(string domain, real offset);
    if (domain == "core") begin
      if (core_stopped) begin
        @(posedge clk_line);
      end else begin
        @(posedge clk_core);
      end
      #(offset);
      rst_core_n = 1'b0;
    end else if (domain == "line") begin
      @(posedge clk_line);
      #(offset);
      rst_line_n = 1'b0;
    end else begin
      @(posedge clk_ring);
      #(offset);
      rst_ring_n = 1'b0;
    end
    if (domain != "ring") begin
      for (int p = 0; p < PORTS; p++) begin
        armed[p] = 1'b0;
        mapped[p] = 1'b0;
        following[p] = 1'b0;
        draining[p] = 1'b0;
        paused[p] = 1'b0;
      end
    end
  endtask

  task automatic reset_release(string domain, int cycles, real offset);
    if (domain == "core") begin
      if (core_stopped) begin
        #(real'(cycles) * core_period);
      end else begin
        repeat (cycles) @(posedge clk_core);
        #(offset);
      end
      rst_core_n = 1'b1;
      repeat (2) @(posedge clk_core);
    end else if (domain == "line") begin
      repeat (cycles) @(posedge clk_line);
      #(offset);
      rst_line_n = 1'b1;
      repeat (2) @(posedge clk_line);
    end else begin
      repeat (cycles) @(posedge clk_ring);
      #(offset);
      rst_ring_n = 1'b1;
      repeat (2) @(posedge clk_ring);
    end
  endtask

  function automatic real reset_offset(real period);
    return period * (0.15 + 0.7 * real'($urandom_range(999, 0)) / 1000.0);
  endfunction

  task automatic reset_command();
    int cycles;
    real period;
    real offset;
    need_tokens(3);
    cycles = decimal(tok[2]);
    period = domain_period(tok[1]);
    budget_ns += (cycles + 6) * period;
    offset = reset_offset(period);
    reset_assert(tok[1], offset);
    reset_release(tok[1], cycles, offset);
  endtask

  // a held reset stays low across the commands that follow, up to its reset_release
  task automatic reset_hold_command();
    real period;
    need_tokens(2);
    period = domain_period(tok[1]);
    budget_ns += 3.0 * period;
    reset_assert(tok[1], reset_offset(period));
  endtask

  task automatic reset_release_command();
    real period;
    need_tokens(2);
    period = domain_period(tok[1]);
    budget_ns += 4.0 * period;
    reset_release(tok[1], 1, reset_offset(period));
  endtask

  // the frame is sent while earlier structures still flow, so the memory access waits for the lookup to
  // drain. alloc_ready low in two cycles running shows that wait, and the ring reset placed in it must
  // cancel the access
  task automatic ring_abort_command();
    logic [71:0] frame;
    logic [71:0] received;
    logic [15:0] address;
    int cycles;
    int lows;
    int waited;
    need_tokens(4);
    address = 16'(hex(tok[1]));
    frame = {NODE_ID, 8'h01, address, 32'(hex(tok[2])), 8'h00};
    cycles = decimal(tok[3]);
    ring_frame(frame, frame, 9'b111111110, received);
    if (received[7:0] != 8'h01) begin
      fatal($sformatf("ring write to %h before the reset returned status %h", address, received[7:0]));
    end
    lows = 0;
    waited = 0;
    while (lows < 2) begin
      @(negedge clk_core);
      lows = alloc_ready === 1'b0 ? lows + 1 : 0;
      waited++;
      if (waited > 200) begin
        fatal($sformatf("the allocation link never stalled for the ring access to %h", address));
      end
    end
    rst_ring_n = 1'b0;
    budget_ns += (cycles + 6) * RING_PERIOD;
    reset_release("ring", cycles, reset_offset(RING_PERIOD));
  endtask

  // the following commands run while the core clock stands still
  task automatic clockstop_command();
    int cycles;
    need_tokens(3);
    if (tok[1] != "core") begin
      fatal($sformatf("only the core clock can be stopped, not '%s'", tok[1]));
    end
    cycles = decimal(tok[2]);
    if (cycles == 0 || core_stopped) begin
      fatal("clockstop needs a running core clock and at least one cycle");
    end
    budget_ns += real'(cycles) * core_period;
    core_stop_cycles = cycles;
    wait (core_stopped);
    quiet_from = line_count + DRAIN_CLOCKS;
    $display("core clock stopped at %0.3f ns for %0d cycles", $realtime, cycles);

    // a port inside a burst is checked on across the stop, any other one waits for its next PHASE write
    for (int p = 0; p < PORTS; p++) begin
      if (armed[p] && mapped[p] && !paused[p] && expected_at(p, map_position[p]) != 32'd0) begin
        draining[p] = 1'b1;
      end else if (!paused[p]) begin
        armed[p] = 1'b0;
        mapped[p] = 1'b0;
      end
    end
  endtask

  task automatic expect_command();
    int port;
    int start;
    int length;
    int burst;
    int count;
    need_tokens(4);
    port = port_number(tok[1]);
    start = int'(hex(tok[2]));
    length = decimal(tok[3]);
    if (start >= FRAME_UNITS || length <= 0 || length > FRAME_UNITS) begin
      fatal($sformatf("expect at position %0d of %0d units is outside the frame", start, length));
    end
    burst = burst_port.size();
    burst_port.push_back(port);
    burst_start.push_back(start);
    burst_length.push_back(length);
    burst_first.push_back(unit_value.size());
    burst_left.push_back(length);
    count = 0;
    while (count < length) begin
      if (!read_tokens()) begin
        fatal($sformatf("case ends inside an expect (%0d of %0d units)", count, length));
      end
      if (count + tok_count > length) begin
        fatal("expect line holds more units than announced");
      end
      for (int i = 0; i < tok_count; i++) begin
        if (tok[i].len() > 8) begin
          fatal($sformatf("unit '%s' is wider than 32 bits", tok[i]));
        end
        // a unit given as '-' is not compared: the interface does not guarantee the payload of the
        // entries that were queued when their port's queue was overrun, nor whether a continuation
        // accepted late in its head's allocation is taken
        if (tok[i] == "-") begin
          add_unit(port, wrap(start + count), 32'd0, 1'b0, burst);
        end else begin
          add_unit(port, wrap(start + count), 32'(hex(tok[i])), 1'b1, burst);
        end
        count++;
      end
    end
  endtask

  task automatic train_command();
    int size;
    int train;
    need_tokens(2);
    size = decimal(tok[1]);
    if (train_count >= MAX_TRAINS) begin
      fatal("too many trains");
    end
    train = train_count;
    train_count++;
    train_accepted[train] = 0;
    for (int i = 0; i < size; i++) begin
      if (!read_tokens()) begin
        fatal($sformatf("case ends inside a train (%0d of %0d structures)", i, size));
      end
      if (tok[0] != "alloc") begin
        fatal($sformatf("train line %0d is '%s', not alloc", i, tok[0]));
      end
      need_tokens(3);
      push_structure(port_number(tok[1]), hex(tok[2]), train);
    end
  endtask

  task automatic sync_command();
    int port;
    longint target;
    need_tokens(3);
    port = port_number(tok[1]);
    if (!phase_accepted[port]) begin
      fatal($sformatf("sync on port %0d before its PHASE write", port));
    end
    target = phase_line[port] + longint'(decimal(tok[2]));
    budget_ns += real'(decimal(tok[2])) * LINE_PERIOD;
    while (line_count < target) begin
      @(negedge clk_line);
    end
  endtask

  bit figure_requested = 1'b0;

  function automatic bit credits_home();
    for (int p = 0; p < PORTS; p++) begin
      if (credits[p] != CREDITS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic real end_timeout();
    real longest;
    real words;
    int here;
    longest = 0.0;
    for (int b = 0; b < burst_port.size(); b++) begin
      if (burst_left[b] == 0) begin
        continue;
      end
      if (mapped[burst_port[b]]) begin
        here = map_position[burst_port[b]];
      end else if (armed[burst_port[b]]) begin
        here = wrap(phase_value[burst_port[b]] + 2 * int'(line_count - phase_line[burst_port[b]]));
      end else begin
        here = burst_start[b];
      end
      // a burst whose end the lane has already passed gets no extra time
      words = real'(lead(burst_start[b] + burst_length[b] - here) + OFFSET_LIMIT) / 2.0;
      if (words > longest) begin
        longest = words;
      end
    end
    return longest * LINE_PERIOD + 5000.0;
  endfunction

  task automatic end_command();
    real timeout;
    real deadline;
    real rate;
    real lowest;
    real duration;
    longint words;
    bit measured;
    drain_structures();
    timeout = end_timeout();
    budget_ns += timeout;
    deadline = $realtime + timeout;
    while ((pending_units > 0 || !credits_home()) && $realtime < deadline) begin
      @(negedge clk_line);
    end

    for (int b = 0; b < burst_port.size(); b++) begin
      if (burst_left[b] != 0) begin
        fail($sformatf("port %0d burst at position %0d: %0d of %0d units not seen", burst_port[b], burst_start[b],
                       burst_left[b], burst_length[b]));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (credits[p] != CREDITS) begin
        fail($sformatf("port %0d holds %0d of %0d credits at the end", p, credits[p], CREDITS));
      end
    end

    // words after the last burst must be idle as well
    repeat (32) @(negedge clk_line);

    measured = 1'b0;
    lowest = 0.0;
    for (int t = 0; t < train_count; t++) begin
      if (train_accepted[t] >= 2 && train_last[t] > train_first[t]) begin
        rate = real'(train_accepted[t] - 1) * 1000.0 / (train_last[t] - train_first[t]);
        $display("train %0d: %0d structures in %0.3f ns, %0.3f per us", t, train_accepted[t],
                 train_last[t] - train_first[t], rate);
        if (!measured || rate < lowest) begin
          lowest = rate;
        end
        measured = 1'b1;
      end
    end

    // figures come from the workload run alone, where the trains are not held back by credits
    if (figure_requested) begin
      if (!measured) begin
        fail("figure requested but no train of two or more structures was accepted");
      end
      $display("FIGURE alloc_msps %0.3f", lowest);

      measured = 1'b0;
      lowest = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        if (seen_words[p] == 0) begin
          continue;
        end
        words = seen_last_word[p] - seen_first_word[p];
        if (words > 0) begin
          duration = (seen_last_time[p] - seen_first_time[p]) * real'(words + 1) / real'(words);
        end else begin
          duration = LINE_PERIOD;
        end
        rate = 64.0 * real'(seen_words[p]) / duration;
        $display("port %0d: %0d burst words in %0.3f ns", p, seen_words[p], duration);
        if (!measured || rate < lowest) begin
          lowest = rate;
        end
        measured = 1'b1;
      end
      if (!measured) begin
        fail("figure requested but no burst was seen");
      end
      $display("FIGURE line_gbps %0.3f", lowest);
    end

    if (errors > 0) begin
      finish_fail($sformatf("%0d errors", errors));
    end
    case_done = 1'b1;
  endtask

  task automatic run_command();
    if (tok[0] == "alloc") begin
      need_tokens(3);
      push_structure(port_number(tok[1]), hex(tok[2]), -1);
    end else if (tok[0] == "overrun") begin
      need_tokens(3);
      push_structure(port_number(tok[1]), hex(tok[2]), -1, 1'b1);
    end else if (tok[0] == "train") begin
      train_command();
    end else if (tok[0] == "expect") begin
      expect_command();
    end else if (tok[0] == "figure") begin
      need_tokens(1);
      figure_requested = 1'b1;
    end else if (tok[0] == "ring") begin
      drain_structures();
      ring_command();
    end else if (tok[0] == "ringx") begin
      drain_structures();
      ringx_command();
    end else if (tok[0] == "ringa") begin
      drain_structures();
      ring_offer_command();
    end else if (tok[0] == "wait") begin
      need_tokens(2);
      drain_structures();
      budget_ns += real'(decimal(tok[1])) * core_period;
      repeat (decimal(tok[1])) @(posedge clk_core);
    end else if (tok[0] == "sync") begin
      drain_structures();
      sync_command();
    end else if (tok[0] == "reset") begin
      drain_structures();
      reset_command();
    end else if (tok[0] == "reset_hold") begin
      drain_structures();
      reset_hold_command();
    end else if (tok[0] == "reset_release") begin
      drain_structures();
      reset_release_command();
    end else if (tok[0] == "ringabort") begin
      ring_abort_command();
    end else if (tok[0] == "clockstop") begin
      drain_structures();
      clockstop_command();
    end else if (tok[0] == "end") begin
      need_tokens(1);
      end_command();
    end else begin
      fatal($sformatf("unknown command '%s'", tok[0]));
    end
  endtask

  string case_dir = "tests/cases";

  task automatic run_case(string name);
    case_file = $fopen({case_dir, "/", name, ".vec"}, "r");
    if (case_file == 0) begin
      finish_fail({"cannot open ", case_dir, "/", name, ".vec"});
    end
    $display("case %s, core clock %0.3f ns", name, core_period);
    case_line = 0;
    case_done = 1'b0;
    train_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      armed[p] = 1'b0;
      mapped[p] = 1'b0;
      following[p] = 1'b0;
      draining[p] = 1'b0;
      paused[p] = 1'b0;
      phase_accepted[p] = 1'b0;
    end

    #0.05;
    rst_core_n = 1'b0;
    rst_line_n = 1'b0;
    rst_ring_n = 1'b0;
    #41.7;
    rst_core_n = 1'b1;
    #6.2;
    rst_line_n = 1'b1;
    #5.4;
    rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    known_checks = 1'b1;
    budget_ns += 100.0;

    while (!finished && !case_done && read_tokens()) begin
      run_command();
    end
    if (!finished && !case_done) begin
      fatal("case ends without 'end'");
    end
    $fclose(case_file);
  endtask

  // main sequence
  initial begin
    string test;
    int start;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.909;
    end
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;

    for (int p = 0; p < PORTS; p++) begin
      credits[p] = CREDITS;
      armed[p] = 1'b0;
      mapped[p] = 1'b0;
      following[p] = 1'b0;
      draining[p] = 1'b0;
      paused[p] = 1'b0;
      map_position[p] = 0;
      phase_accepted[p] = 1'b0;
      phase_value[p] = 0;
      phase_line[p] = 0;
      seen_units[p] = 0;
      seen_words[p] = 0;
      seen_first_time[p] = 0.0;
      seen_last_time[p] = 0.0;
      seen_first_word[p] = 0;
      seen_last_word[p] = 0;
      for (int position = 0; position < FRAME_UNITS; position++) begin
        exp_head[p][position] = -1;
      end
    end

    void'($value$plusargs("cases=%s", case_dir));
    test = "";
    if (!$value$plusargs("test=%s", test)) begin
      finish_fail("no +test=NAME given");
    end

    // a run may play several cases, separated by commas, each from its own power-on reset
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (!finished && (i == test.len() || test[i] == ",")) begin
        run_case(test.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (!finished) begin
      $display("BENCH PASS");
      finished = 1'b1;
      $finish;
    end
  end

endmodule
