// Logic that the ECO stage adds to each lane of the signed-off database. It computes what the
// patched bg_lane adds, from nets that the routed block already has: the lane's ports and the
// outputs and next states of its registers. Equivalence proves it against the patched RTL.
module bg_early_test #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        room,
  input  logic        unit_valid,
  input  logic        second_half,
  input  logic        phase_pending,
  input  logic        phase_valid,
  input  logic [2:0]  state,
  input  logic [15:0] pos,
  input  logic        unit_valid_next,
  input  logic        fetched_valid,
  input  logic [2:0]  fetch_slot,
  input  logic        fetch_event_q,
  input  logic        phase_event_q,
  input  logic [1:0]  compare_history,

  input  logic        front_ok,
  input  logic        front_valid,
  input  logic        front_first,
  input  logic [2:0]  front_slot,
  input  logic [15:0] front_arrival,
  input  logic        head_ok,
  input  logic        head_valid,
  input  logic [2:0]  head_slot,
  input  logic [1:0]  head_profile,

  input  logic        profile_sel,
  input  logic        profile_we,
  input  logic [6:0]  profile_addr,
  input  logic [3:0]  profile_wdata,

  input  logic        frozen_pop,
  input  logic        frozen_late,
  output logic        pop,
  output logic        late,
  output logic        lane_head_ok
);

  localparam int FRAME_UNITS = 38880;
  localparam int WINDOW_MAX = 32768;
  localparam logic [15:0] WRAP_POSITION = 16'(FRAME_UNITS - WINDOW_MAX);

  logic        copy_write;
  logic [31:0] copy_counts;
  logic [3:0]  early_count;
  logic [5:0]  early_offset;
  logic [15:0] early_position;
  logic        early_late;
  logic        early_now;
  logic        early_ok;
  logic [1:0]  early_history;
  logic        select_q;
  logic        head_front;
  logic        fetch_allow;
  logic        fetch_match;
  logic        slot;
  logic        early_drop;
  logic        compare_ok;
  logic        early_steady;
  logic        early_late_next;
  logic        select_prior;
  logic        pos_wraps;
  logic [15:0] pos_far;

  // P copy, written with the port's control words
  assign copy_write = profile_we & (profile_addr[6:5] == 2'(PORT)) & (profile_addr[1:0] == 2'd0);

  for (genvar entry = 0; entry < 8; entry++) begin : g_copy
    always_ff @(posedge clk) begin
      if (copy_write && profile_addr[4:2] == 3'(entry)) begin
        copy_counts[4*entry +: 4] <= profile_wdata;
      end
    end
  end

  // early test
  assign early_count = copy_counts[4*{select_q, head_profile} +: 4];
  assign early_offset = {1'b0, early_count, 1'b0} + 6'd4;
  assign head_front = head_valid & front_valid & front_first & (head_slot == front_slot);
  assign early_steady = front_ok & head_ok & ~fetch_event_q & ~phase_event_q & (select_q == select_prior);
  assign early_now = early_steady & head_front;
  assign early_ok = early_now & early_history[0] & early_history[1];
  assign fetch_allow = ~head_front | (early_ok & ~early_late);

  // the lane emits, and its position steps, exactly when its unit register takes a valid unit in a
  // free slot, out of reset: pos_step = slot & unit_valid_next
  assign pos_wraps = pos < WRAP_POSITION;
  assign pos_far = pos_wraps ? pos + 16'(WINDOW_MAX) : pos - WRAP_POSITION;

  // early_late_next is pos_step ? late_le : late_lt, the test against the position after or before
  // this cycle's step, where late_le is late_lt with early_position == pos taken as late too:
  // late_lt | (pos_step & late_eq), with late_eq = early_position == pos & (pos_wraps | early_position
  // >= pos_far). The step's unit_valid_next, which carries the reset through the frozen unit logic,
  // comes last, at one gate ahead of each register's D: mapped freely, it entered the comparator as
  // its carry in and crossed seven gates ahead of early_drop, which missed setup at SS by 1.66 ps in
  // run eco_g.
  logic late_lt;
  logic late_eq;
  logic early_drop_next;
  assign late_lt = pos_wraps ? (early_position >= pos_far || early_position < pos)
                             : (early_position >= pos_far && early_position < pos);
  assign late_eq = (early_position == pos) & (pos_wraps | (early_position >= pos_far));
`ifdef SYNTHESIS
  AO21x1_ASAP7_75t_SL u_late_next (.A1(slot & late_eq), .A2(unit_valid_next), .B(late_lt), .Y(early_late_next));
  AO21x1_ASAP7_75t_SL u_drop_next (.A1(early_now & early_history[0] & slot & late_eq), .A2(unit_valid_next),
                                   .B(early_now & early_history[0] & late_lt), .Y(early_drop_next));
`else
  assign early_late_next = late_lt | (slot & unit_valid_next & late_eq);
  assign early_drop_next = early_now & early_history[0] & early_late_next;
`endif

  always_ff @(posedge clk) begin
    if (front_arrival >= 16'(early_offset)) begin
      early_position <= front_arrival - 16'(early_offset);
    end else begin
      early_position <= front_arrival + 16'(FRAME_UNITS) - 16'(early_offset);
    end
    early_late <= early_late_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_history <= '0;
      early_drop <= 1'b0;
      select_q <= 1'b0;
      select_prior <= 1'b0;
    end else begin
      early_history <= {early_history[0], early_now};
      early_drop <= early_drop_next;
      select_q <= profile_sel;
      select_prior <= select_q;
    end
  end

  // drop in any state, unless the compare of the fetched words decides in the idle branch
  assign slot = room & (~unit_valid | second_half);
  assign fetch_match = fetched_valid & (fetch_slot == front_slot);
  assign compare_ok = front_ok & fetch_match & ~fetch_event_q & ~phase_event_q & compare_history[0] &
                      compare_history[1];
  // pop and late take the patched lane's drop, slot & ~(phase_pending & ~pos[0]) & phase_valid &
  // early_drop & early_steady & ~(state == 0 & compare_ok), with the lane's latest inputs (room
  // from the staging FIFO and the position's low bit) at the last gate, which also takes the
  // frozen driver. Mapped freely, the low bit crossed three gates ahead of pop and missed setup
  // at SS by 55 ps.
  logic drop_ready;
  logic pos_ok;
  assign drop_ready = (~unit_valid | second_half) & phase_valid & early_drop & early_steady &
                      ~(state == 3'd0 & compare_ok);
`ifdef SYNTHESIS
  NAND2x1_ASAP7_75t_SL u_pos_ok (.A(phase_pending), .B(~pos[0]), .Y(pos_ok));
  AO31x2_ASAP7_75t_SL u_pop (.A1(drop_ready), .A2(room), .A3(pos_ok), .B(frozen_pop), .Y(pop));
  AO31x2_ASAP7_75t_SL u_late (.A1(drop_ready), .A2(room), .A3(pos_ok), .B(frozen_late), .Y(late));
`else
  assign pos_ok = ~(phase_pending & ~pos[0]);
  assign pop = frozen_pop | (drop_ready & room & pos_ok);
  assign late = frozen_late | (drop_ready & room & pos_ok);
`endif
  assign lane_head_ok = head_ok & fetch_allow;

endmodule
