// Holds the head frame of every stream and picks the frame that egress sends next.
// Heads that pass their class gate are searched for the earliest release time, in groups of
// eight streams and then among the group winners. Only the overall winner is checked against
// time: if it is not due, no head is. A pick is made for an outstanding egress slot request
// with no read response ready, and a stale winner is dropped without using a slot.
module release_scheduler
  import hfb_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_root,
  input  logic                          clk_divide,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [REL_BITS-1:0]           time_ns,
  input  logic                          time_jump,
  input  logic                          head_load_valid,
  input  logic [STREAM_BITS-1:0]        head_load_stream,
  input  logic [REL_BITS-1:0]           head_load_release,
  input  logic [2:0]                    head_load_class,
  input  logic [LEN_BITS-1:0]           head_load_length,
  input  logic [CELL_BITS-1:0]          head_load_cell,
  // Gate control's next class_open, and close_ns as it would be with the class open, so that
  // head_pass takes an opening at the same edge as class_open
  input  logic [CLASSES-1:0]            class_open_next,
  input  logic [CLASSES*CLOSE_BITS-1:0] close_if_open,
  input  logic                          slot_req,
  input  logic                          resp_ready,
  output logic                          resp_grant,
  output logic                          pick_valid,
  output logic                          pick_drop,
  output logic [STREAM_BITS-1:0]        pick_stream,
  output logic [CELL_BITS-1:0]          pick_cell,
  output logic [LEN_BITS-1:0]           pick_length,
  output logic [2:0]                    pick_class
);

  localparam int GROUP_SIZE = 8;
  localparam int MEMBER_BITS = 3;
  localparam int GROUPS = STREAMS / GROUP_SIZE;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int FINAL_LEAVES = 1 << GROUP_BITS;
  localparam int INDEX_BITS = $clog2(STREAMS);
  localparam int INDEX_SPAN = 1 << INDEX_BITS;
  localparam int SCAN_LOW = 24;
  localparam int SCAN_BITS = REL_BITS - SCAN_LOW;
  localparam int GUARD_CYCLES = LEAD_CYCLES + 2 * STALL_CYCLES;
  localparam int NEED_MAX = 13 * (MAX_FRAME / 4 + GUARD_CYCLES);
  localparam int NEED_BITS = $clog2(NEED_MAX + 1);

  // True when b goes before a: b is eligible and a is not, or b's release is earlier
  function automatic logic takes_b(logic a_found, logic [REL_BITS-1:0] a_release,
                                   logic b_found, logic [REL_BITS-1:0] b_release);
    logic [REL_BITS-1:0] difference;
    difference = b_release - a_release;
    return b_found & (~a_found | difference[REL_BITS-1]);
  endfunction

  typedef struct packed {
    logic                 live;
    logic                 flagged;
    logic [CELL_BITS-1:0] first_cell;
    logic [LEN_BITS-1:0]  length;
    logic [2:0]           traffic_class;
  } pick_data_t;

  logic [REL_BITS-1:0] time_now;

  logic [NEED_BITS-1:0] load_cycles;
  logic [NEED_BITS-1:0] load_need;

  logic [STREAMS-1:0] load_hit;
  logic [STREAMS-1:0] head_clk;
  logic [REL_BITS-1:0] head_release [STREAMS];
  logic [2:0] head_class [STREAMS];
  logic [LEN_BITS-1:0] head_length [STREAMS];
  logic [CELL_BITS-1:0] head_cell [STREAMS];
  logic [NEED_BITS-1:0] head_need [STREAMS];

  logic [STREAMS-1:0] head_valid;
  logic [STREAMS-1:0] head_stale;
  logic [STREAMS-1:0] head_pass;
  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] clear;
  logic [STREAMS-1:0] unflag;

  logic [INDEX_BITS-1:0] scan_stream;
  logic [SCAN_BITS-1:0] scan_level [INDEX_BITS+1][INDEX_SPAN];
  logic [SCAN_BITS-1:0] scan_age;
  logic scan_stale;

  logic group_found [GROUPS][2*GROUP_SIZE-1];
  logic [REL_BITS-1:0] group_release [GROUPS][2*GROUP_SIZE-1];
  logic [MEMBER_BITS-1:0] group_member [GROUPS][2*GROUP_SIZE-1];
  logic [GROUPS-1:0] group_best_found;
  logic [REL_BITS-1:0] group_best_release [GROUPS];
  logic [MEMBER_BITS-1:0] group_best_member [GROUPS];

  logic final_found [2*FINAL_LEAVES-1];
  logic [REL_BITS-1:0] final_release [2*FINAL_LEAVES-1];
  logic [STREAM_BITS-1:0] final_stream [2*FINAL_LEAVES-1];
  logic [GROUP_SIZE-1:0] members_eligible;
  logic [GROUPS-1:0] group_lost;

  logic winner_found;
  logic [REL_BITS-1:0] winner_release;
  logic [STREAM_BITS-1:0] winner_stream;
  logic [INDEX_BITS-1:0] winner_index;
  pick_data_t winner_level [INDEX_BITS+1][INDEX_SPAN];
  pick_data_t winner_data;
  logic winner_live;
  logic winner_flagged;
  logic [REL_BITS-1:0] winner_age;
  logic winner_due;
  logic winner_stale;

  logic jump_seen;
  logic pick_hold;
  logic slot_ack;
  logic slot_pending;
  logic give_response;
  logic take_winner;

  // Time sample. The path from clk_line has one line period, so no logic goes in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_ns;
    end
  end

  // Gate need of the frame being loaded, 13 * (ceil(length / 4) + 48) ns
  assign load_cycles = NEED_BITS'(head_load_length[LEN_BITS-1:2])
                       + NEED_BITS'(|head_load_length[1:0])
                       + NEED_BITS'(GUARD_CYCLES);
  assign load_need = (load_cycles << 3) + (load_cycles << 2) + load_cycles;

  // Head registers and gate check
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [REL_BITS-1:0] stored_release;
    logic [2:0] stored_class;
    logic [LEN_BITS-1:0] stored_length;
    logic [CELL_BITS-1:0] stored_cell;
    logic [NEED_BITS-1:0] stored_need;
    logic [CLOSE_BITS-1:0] class_close;

    assign load_hit[s] = head_load_valid & (head_load_stream == STREAM_BITS'(s));

    clock_gate_div u_head_gate (
      .clk       (clk_root),
      .divide    (clk_divide),
      .enable    (load_hit[s]),
      .scan_en   (scan_en),
      .gated_clk (head_clk[s])
    );

    // Head data is reset too, so that no unknown value reaches the search after power-up
    always_ff @(posedge head_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        stored_release <= '0;
        stored_class <= '0;
        stored_length <= '0;
        stored_cell <= '0;
        stored_need <= '0;
      end else begin
        stored_release <= head_load_release;
        stored_class <= head_load_class;
        stored_length <= head_load_length;
        stored_cell <= head_load_cell;
        stored_need <= load_need;
      end
    end

    assign head_release[s] = stored_release;
    assign head_class[s] = stored_class;
    assign head_length[s] = stored_length;
    assign head_cell[s] = stored_cell;
    assign head_need[s] = stored_need;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
        head_stale[s] <= 1'b0;
      end else if (load_hit[s]) begin
        head_valid[s] <= 1'b1;
        head_stale[s] <= 1'b0;
      end else if (clear[s]) begin
        head_valid[s] <= 1'b0;
      end else if (unflag[s]) begin
        head_stale[s] <= 1'b0;
      end else if (scan_stream == INDEX_BITS'(s)) begin
        head_stale[s] <= head_stale[s] | scan_stale;
      end
    end

    assign class_close = close_if_open[head_class[s]*CLOSE_BITS +: CLOSE_BITS];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_pass[s] <= 1'b0;
      end else if (load_hit[s]) begin
        head_pass[s] <= 1'b0;
      end else begin
        head_pass[s] <= class_open_next[head_class[s]] & (class_close > CLOSE_BITS'(head_need[s]));
      end
    end

    // A stale head enters the search whatever its gate, and being the oldest it wins
    assign eligible[s] = head_valid[s] & (head_pass[s] | head_stale[s]);
  end

  // Stale scan, one head per cycle, for heads that cannot win the search while their gate is
  // shut. It compares release bits 39:24 only, so it flags a head up to 2^24 ns after it turns
  // stale and never before. The winner check below is exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_stream <= '0;
    end else if (scan_stream == INDEX_BITS'(STREAMS - 1)) begin
      scan_stream <= '0;
    end else begin
      scan_stream <= scan_stream + INDEX_BITS'(1);
    end
  end

  // Read muxes are written as trees on the index bits, which map to mux cells
  always_comb begin
    for (int level = 0; level <= INDEX_BITS; level++) begin
      for (int i = 0; i < INDEX_SPAN; i++) begin
        scan_level[level][i] = '0;
      end
    end
    for (int i = 0; i < STREAMS; i++) begin
      scan_level[0][i] = head_release[i][REL_BITS-1:SCAN_LOW];
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int i = 0; i < (INDEX_SPAN >> (level + 1)); i++) begin
        scan_level[level+1][i] = scan_stream[level] ? scan_level[level][2*i+1] : scan_level[level][2*i];
      end
    end
  end

  assign scan_age = time_now[REL_BITS-1:SCAN_LOW] - scan_level[INDEX_BITS][0];
  assign scan_stale = (scan_age[SCAN_BITS-1:SCAN_BITS-2] == 2'b01) & (scan_age[SCAN_BITS-3:0] != '0);

  // Group search, ties to the lower stream
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        group_found[g][GROUP_SIZE-1+i] = eligible[g*GROUP_SIZE+i];
        group_release[g][GROUP_SIZE-1+i] = head_release[g*GROUP_SIZE+i];
        group_member[g][GROUP_SIZE-1+i] = MEMBER_BITS'(i);
      end
      for (int n = GROUP_SIZE - 2; n >= 0; n--) begin
        if (takes_b(group_found[g][2*n+1], group_release[g][2*n+1],
                    group_found[g][2*n+2], group_release[g][2*n+2])) begin
          group_found[g][n] = group_found[g][2*n+2];
          group_release[g][n] = group_release[g][2*n+2];
          group_member[g][n] = group_member[g][2*n+2];
        end else begin
          group_found[g][n] = group_found[g][2*n+1];
          group_release[g][n] = group_release[g][2*n+1];
          group_member[g][n] = group_member[g][2*n+1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_best_found <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_best_release[g] <= '0;
        group_best_member[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_best_found[g] <= group_found[g][0];
        group_best_release[g] <= group_release[g][0];
        group_best_member[g] <= group_member[g][0];
      end
    end
  end

  // Final search. A group winner counts only while its head is still eligible, which cancels
  // a winner whose head was picked or dropped at the edge that registered it. Its group's next
  // head is not known until the group register is refreshed, so the final result of that
  // cycle is discarded.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      members_eligible = eligible[g*GROUP_SIZE +: GROUP_SIZE];
      group_lost[g] = group_best_found[g] & ~members_eligible[group_best_member[g]];
      final_found[FINAL_LEAVES-1+g] = group_best_found[g] & ~group_lost[g];
      final_release[FINAL_LEAVES-1+g] = group_best_release[g];
      final_stream[FINAL_LEAVES-1+g] = STREAM_BITS'(g * GROUP_SIZE) + STREAM_BITS'(group_best_member[g]);
    end
    for (int g = GROUPS; g < FINAL_LEAVES; g++) begin
      final_found[FINAL_LEAVES-1+g] = 1'b0;
      final_release[FINAL_LEAVES-1+g] = '0;
      final_stream[FINAL_LEAVES-1+g] = '0;
    end
    for (int n = FINAL_LEAVES - 2; n >= 0; n--) begin
      if (takes_b(final_found[2*n+1], final_release[2*n+1], final_found[2*n+2], final_release[2*n+2])) begin
        final_found[n] = final_found[2*n+2];
        final_release[n] = final_release[2*n+2];
        final_stream[n] = final_stream[2*n+2];
      end else begin
        final_found[n] = final_found[2*n+1];
        final_release[n] = final_release[2*n+1];
        final_stream[n] = final_stream[2*n+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_found <= 1'b0;
      winner_release <= '0;
      winner_stream <= '0;
    end else begin
      winner_found <= final_found[0] & ~(|group_lost);
      winner_release <= final_release[0];
      winner_stream <= final_stream[0];
    end
  end

  // Winner's head data
  assign winner_index = INDEX_BITS'(winner_stream);

  always_comb begin
    for (int level = 0; level <= INDEX_BITS; level++) begin
      for (int i = 0; i < INDEX_SPAN; i++) begin
        winner_level[level][i] = '0;
      end
    end
    for (int i = 0; i < STREAMS; i++) begin
      winner_level[0][i] = {eligible[i], head_stale[i], head_cell[i], head_length[i], head_class[i]};
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int i = 0; i < (INDEX_SPAN >> (level + 1)); i++) begin
        winner_level[level+1][i] = winner_index[level] ? winner_level[level][2*i+1] : winner_level[level][2*i];
      end
    end
    winner_data = winner_level[INDEX_BITS][0];
  end

  // Winner check against time: due below 2^38 ns, stale at 2^38 ns or more. Time minus
  // release with top bits 10 also counts as stale, which clears heads after a large time load.
  // A flagged head skipped its gate check, so it is never picked. When a time load has made
  // it no longer stale, its flag is cleared and it waits for its gate again.
  assign winner_live = winner_found & winner_data.live;
  assign winner_flagged = winner_data.flagged;
  assign winner_age = time_now - winner_release;
  assign winner_due = ~winner_age[REL_BITS-1] & ~winner_age[REL_BITS-2];
  assign winner_stale = winner_age[REL_BITS-1] ^ winner_age[REL_BITS-2];

  // Gate control sees a time jump in the cycle that this sample first holds the loaded time,
  // and the gate pass and resp_ready follow its zero close_ns only two cycles later. Nothing
  // starts in those two cycles, so no frame or response starts in a re-alignment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_seen <= 1'b0;
    end else begin
      jump_seen <= time_jump;
    end
  end

  assign pick_hold = time_jump | jump_seen;

  // Slot handshake. A request is outstanding while slot_req and slot_ack differ.
  assign slot_pending = slot_req ^ slot_ack;
  assign give_response = slot_pending & resp_ready & ~pick_hold;
  assign take_winner = winner_live & (winner_stale | (winner_due & ~winner_flagged & slot_pending & ~resp_ready & ~pick_hold));

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      clear[s] = take_winner & (winner_stream == STREAM_BITS'(s));
      unflag[s] = winner_live & winner_flagged & ~winner_stale & (winner_stream == STREAM_BITS'(s));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ack <= 1'b0;
      resp_grant <= 1'b0;
      pick_valid <= 1'b0;
      pick_drop <= 1'b0;
    end else begin
      slot_ack <= slot_ack ^ (give_response | (take_winner & ~winner_stale));
      resp_grant <= give_response;
      pick_valid <= take_winner;
      pick_drop <= take_winner & winner_stale;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_stream <= '0;
      pick_cell <= '0;
      pick_length <= '0;
      pick_class <= '0;
    end else if (take_winner) begin
      pick_stream <= winner_stream;
      pick_cell <= winner_data.first_cell;
      pick_length <= winner_data.length;
      pick_class <= winner_data.traffic_class;
    end
  end

endmodule
