`timescale 1ns / 1ps

module lookup_latency_tb;

  import bg_pkg::*;

  localparam int BOUND = 11;
  localparam int PORTS = 4;
  localparam int IDS = 6;
  localparam logic [7:0] NODE_ID = 8'h5A;

  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic clk_ring = 1'b0;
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // descriptor inputs of the four port slices
  logic [3:0] lane_valid;
  bg_desc_t lane_desc [PORTS];

  assign lane_valid = dut.lane_desc_valid;
  for (genvar p = 0; p < PORTS; p++) begin : g_observe
    assign lane_desc[p] = dut.lane_desc[p];
  end

  initial begin
    #0.137;
    forever begin
      clk_core = 1'b1;
      #0.454;
      clk_core = 1'b0;
      #0.455;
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

  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  function automatic logic [12:0] hec13_spec(input logic [50:0] data);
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

  function automatic logic [63:0] structure(logic [13:0] alloc_id, logic [15:0] start, logic [15:0] grant);
    logic [63:0] word;
    word = {alloc_id, 2'b00, start, grant, 1'b0, 2'b00, 13'd0};
    word[12:0] = hec13_spec(word[63:13]);
    return word;
  endfunction

  // with SALT and DISP at zero the slot of an Alloc-ID is its bits 13:7
  function automatic logic [13:0] alloc_id_of(int port, int index);
    return 14'(((index + 1) << 7) | port);
  endfunction

  // ring
  longint ring_cycle = 0;
  logic [7:0] ring_seen [$];

  always @(posedge clk_ring) begin
    ring_cycle++;
  end

  always @(negedge clk_ring) begin
    if (ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
    end
  end

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [71:0] frame;
    frame = {NODE_ID, 8'h01, address, data, 8'h00};
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_seen.delete();
      for (int i = 0; i < 9; i++) begin
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data = frame[71 - 8 * i -: 8];
      end
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      for (int i = 0; i < 8 && ring_seen.size() < 9; i++) begin
        @(negedge clk_ring);
      end
      if (ring_seen.size() != 9) begin
        fail($sformatf("ring write to %h returned %0d bytes", address, ring_seen.size()));
        return;
      end
      if (ring_seen[8] == 8'h01) begin
        return;
      end
      if (ring_seen[8] != 8'h02) begin
        fail($sformatf("ring write to %h returned status %h", address, ring_seen[8]));
        return;
      end
    end
    fail($sformatf("ring write to %h stayed busy", address));
  endtask

  task automatic load_row(logic [1:0] target, logic [8:0] address, logic [127:0] row, int words);
    for (int word = 0; word < words; word++) begin
      ring_write(16'h0100 + 16'(word), row[32 * word +: 32]);
    end
    ring_write(16'h0104, {2'b01, target, 19'd0, address});
  endtask

  // allocation link, driven at the falling edge
  longint core_cycle = 0;
  logic ready_seen = 1'b0;
  bit offered = 1'b0;
  int credits [PORTS];
  logic [1:0] queue_port [$];
  logic [63:0] queue_data [$];
  longint accepted_cycle [PORTS][$];
  logic [13:0] accepted_id [PORTS][$];
  int delivered = 0;
  int latency_min = 1000;
  int latency_max = 0;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  always @(negedge clk_core) begin
    if (offered && ready_seen) begin
      accepted_cycle[int'(queue_port[0])].push_back(core_cycle);
      accepted_id[int'(queue_port[0])].push_back(queue_data[0][63:50]);
      credits[int'(queue_port[0])]--;
      void'(queue_port.pop_front());
      void'(queue_data.pop_front());
    end
    for (int p = 0; p < PORTS; p++) begin
      if (alloc_credit[p]) begin
        credits[p]++;
      end

      // the slice latches the descriptor at the next edge
      if (lane_valid[p]) begin
        if (accepted_cycle[p].size() == 0) begin
          fail($sformatf("descriptor for port %0d with no structure outstanding", p));
        end else begin
          automatic int latency = int'(core_cycle + 1 - accepted_cycle[p][0]);
          if (lane_desc[p].alloc_id != accepted_id[p][0]) begin
            fail($sformatf("port %0d descriptor for Alloc-ID %h, expected %h", p, lane_desc[p].alloc_id,
                           accepted_id[p][0]));
          end
          if (latency > BOUND) begin
            fail($sformatf("port %0d Alloc-ID %h took %0d cycles", p, accepted_id[p][0], latency));
          end
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
          delivered++;
          void'(accepted_cycle[p].pop_front());
          void'(accepted_id[p].pop_front());
        end
      end
    end

    ready_seen = alloc_ready;
    if (queue_port.size() > 0 && credits[int'(queue_port[0])] > 0) begin
      alloc_valid = 1'b1;
      alloc_port = queue_port[0];
      alloc_data = queue_data[0];
      offered = 1'b1;
    end else begin
      alloc_valid = 1'b0;
      alloc_data = {$urandom, $urandom};
      offered = 1'b0;
    end
  end

  initial begin
    #200000.0;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [127:0] row;
    int total;
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 8;
    end

    #0.05;
    rst_core_n = 1'b0;
    rst_line_n = 1'b0;
    rst_ring_n = 1'b0;
    #50.0;
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    // one ONU and a few Alloc-IDs per port, phase left invalid so the queues drop and return credits
    for (int p = 0; p < PORTS; p++) begin
      row = 128'd0;
      row[63] = 1'b1;
      row[62:53] = 10'(16 + p);
      load_row(2'd1, {1'b0, 2'(p), 6'd0}, row, 2);
      for (int index = 0; index < IDS; index++) begin
        row = 128'd0;
        row[127] = 1'b1;
        row[126:113] = alloc_id_of(p, index);
        row[106:91] = 16'(16'h1000 + 16 * p + index);
        row[90:77] = 14'(64 + 300 * index);
        load_row(2'd0, {2'(p), 7'(index + 1)}, row, 4);
      end
    end

    // heads, continuations, and repeats of one Alloc-ID back to back, at full rate over all ports
    total = 0;
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        queue_port.push_back(2'(p));
        queue_data.push_back(structure(alloc_id_of(p, round % IDS), 16'(1000 + 97 * round), 16'(20 + round)));
        queue_port.push_back(2'(p));
        queue_data.push_back(structure(alloc_id_of(p, round % IDS), 16'hFFFF, 16'(3 + round)));
        total += 2;
      end
    end
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      queue_port.push_back(2'(1));
      queue_data.push_back(structure(alloc_id_of(1, 2), repeat_count == 0 ? 16'd2000 : 16'hFFFF, 16'd40));
      total++;
    end

    for (int i = 0; i < 20000 && (queue_port.size() > 0 || delivered < total); i++) begin
      @(negedge clk_core);
    end
    repeat (20) @(negedge clk_core);

    if (delivered != total) begin
      fail($sformatf("%0d of %0d descriptors reached the lanes", delivered, total));
    end
    if (delivered > 0) begin
      $display("lookup latency over %0d structures: %0d to %0d cycles from acceptance to the queue input (bound %0d)",
               delivered, latency_min, latency_max, BOUND);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
