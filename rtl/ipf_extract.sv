// Extraction lanes: job scheduling, word select, scale and add, bound check, and the walk of ranged pairs.
module ipf_extract
  import ipf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // FILL MATCH
  input  logic                                match_any,
  input  logic [TRACKER_ENTRIES-1:0]          match_winner,

  // JOB PAYLOAD READ PORT
  output logic [TRACKER_ENTRIES-1:0]          job_select,
  input  logic [63:0]                         job_carry,
  input  logic [5:0]                          job_number,
  input  logic [47:6]                         job_line,
  input  logic [47:0]                         job_target_base,
  input  logic [47:0]                         job_target_bound,
  input  logic [1:0]                          job_shift,
  input  logic                                job_paged,
  input  logic                                job_page_2mb,
  input  logic [5:0]                          job_next,

  // JOB STATUS
  input  logic [TRACKER_ENTRIES-1:0]          entry_ready,
  input  logic [TRACKER_ENTRIES-1:0]          entry_loaded,
  input  logic [TRACKER_ENTRIES-1:0]          entry_work,
  input  logic [TRACKER_ENTRIES-1:0][15:0]    entry_bitmap,
  input  logic [TRACKER_ENTRIES-1:0]          entry_carry,
  input  logic [TRACKER_ENTRIES-1:0]          entry_first_done, // the carried pair's first line is sent
  input  logic [TRACKER_ENTRIES-1:0][15:0]    entry_first_sent, // pairs whose first line is sent
  input  logic [TRACKER_ENTRIES-1:0]          entry_ranged,
  input  logic [TRACKER_ENTRIES-1:0]          entry_elem64,
  input  logic [TRACKER_ENTRIES-1:0]          entry_next,       // targets are index lines of the next level
  input  logic [TRACKER_ENTRIES-1:0]          entry_unsent,
  input  logic [TRACKER_ENTRIES-1:0][1:0]     entry_level,
  input  logic [TRACKER_ENTRIES-1:0][6:0]     entry_slot,
  input  logic [TRACKER_ENTRIES-1:0][6:0]     entry_base_low,   // target base, bits 6 to 0
  input  logic [TRACKER_ENTRIES-1:0][1:0]     entry_shift,
  input  logic [TRACKER_ENTRIES-1:0]          entry_carry_port, // port of the carried value's line

  // JOB WRITEBACK
  output logic                                wb_valid,
  output logic [TRACKER_ENTRIES-1:0]          wb_entry,
  output logic [15:0]                         wb_bitmap,
  output logic                                wb_carry_clear,
  output logic                                wb_done,
  output logic                                wb_hold,
  output logic                                wb_first_done,
  output logic [15:0]                         wb_first_sent,

  // ENTRY RESERVATIONS
  input  logic [4:0]                          entry_room,
  output logic                                reserve_select,
  output logic                                reserve_walk,
  output logic                                reserve_cancel,

  // LINE BUFFER
  output logic                                head_load,
  output logic                                head_advance,
  input  logic [511:0]                        head_line,
  output logic [6:0]                          fill_base,
  output logic [1:0]                          fill_shift,
  input  logic [15:0]                         fill_port,
  output logic [6:0]                          read_base,
  output logic [1:0]                          read_shift,
  input  logic [15:0]                         read_port,
  output logic                                drain_copy,
  output logic                                drain_load,
  output logic                                read_valid,
  output logic [6:0]                          read_slot,
  input  logic                                read_grant,
  input  logic [511:0]                        drain_line,

  // EXTRACTION REQUESTS
  output logic                                xreq_valid_next, // registered in the tracker
  output logic [47:6]                         xreq_line,
  output logic [5:0]                          xreq_number,
  output logic [1:0]                          xreq_level,
  output logic [15:0]                         xreq_bitmap,
  output logic                                xreq_head,
  output logic                                xreq_reserved,
  output logic                                xreq_carry_valid,
  output logic [63:0]                         xreq_carry,
  output logic                                xreq_carry_port,
  output logic                                xreq_reuse,
  output logic [3:0]                          xreq_entry,
  output logic                                hold_free,

  // WALK REQUESTS
  output logic                                wreq_valid,
  output logic [47:6]                         wreq_line,
  output logic [5:0]                          wreq_number,
  output logic [1:0]                          wreq_level,
  output logic [15:0]                         wreq_bitmap,
  input  logic                                wreq_taken,

  // LEAF PREFETCHES
  output logic [LANES-1:0]                    leaf_valid,
  output logic [LANES-1:0][47:6]              leaf_line,
  output logic                                leaf_head,
  output logic                                walk_leaf_valid,
  output logic [47:6]                         walk_leaf_line,
  input  logic                                walk_leaf_taken,

  // QUEUE ROOM
  input  logic [1:0]                          head_taken,       // head queue reads
  input  logic [1:0]                          head_written,
  input  logic [1:0]                          leaf_taken,       // leaf queue reads
  input  logic [1:0][2:0]                     leaf_pushed
);

  localparam int N     = TRACKER_ENTRIES;
  localparam int WALKS = 3;
  localparam int LANE2 = LANES > 2 ? 2 : 0;            // lane of a leaf pair's second line

  // WALK SLOTS
  // A slot for leaf walks and one for the next-level walks of each of levels 0 and 1. A leaf walk then
  // never waits behind a walk that waits for tracker entries, and such a walk never blocks a deeper
  // level's walk, which is what frees them.
  localparam int WALK_LEAF   = 0;
  localparam int WALK_LEVEL0 = 1;
  localparam int WALK_LEVEL1 = 2;

  typedef enum logic [1:0] {
    DRAIN_READ_NEEDED,
    DRAIN_READ_ISSUED,
    DRAIN_COPY,
    DRAIN_LOADED
  } drain_state_t;

  // LANE STAGE REGISTERS
  // S2 holds the selected word positions, S3 the words, S4 the sums and S5 the checked targets. A lane
  // is a target unless it carries the end of a ranged pair or the first line of a pair already sent.
  logic                        s2_valid;
  logic                        s2_head;
  logic                        s2_fresh;           // words come from the head stage
  logic                        s2_leaf;            // targets are leaf prefetches
  logic                        s2_ranged;
  logic                        s2_straddle;
  logic                        s2_first_only;      // ranged head group, first lines only
  logic                        s2_lines;           // first lines of several leaf pairs, one a lane
  logic                        s2_carry_sel;
  logic                        s2_reserved;
  logic [LANES-1:0]            s2_target;
  logic [LANES-1:0][15:0]      s2_position;
  logic [63:0]                 s2_carry;
  logic [47:6]                 s2_line;
  logic [5:0]                  s2_number;
  logic [1:0]                  s2_level;
  logic [3:0]                  s2_entry;
  logic [47:0]                 s2_target_base;
  logic [47:0]                 s2_target_bound;
  logic [1:0]                  s2_shift;
  logic                        s2_elem64;
  logic                        s2_paged;
  logic                        s2_page_2mb;
  logic [5:0]                  s2_next_number;

  logic                        s3_valid;
  logic                        s3_head;
  logic                        s3_leaf;
  logic                        s3_ranged;
  logic                        s3_straddle;
  logic                        s3_first_only;
  logic                        s3_lines;
  logic                        s3_reserved;
  logic [LANES-1:0]            s3_target;
  logic [LANES-1:0][63:0]      s3_value;
  logic                        s3_carry_port;
  logic [48:6]                 s3_next_line;
  logic [5:0]                  s3_number;
  logic [1:0]                  s3_level;
  logic [3:0]                  s3_entry;
  logic [47:0]                 s3_target_base;
  logic [48:0]                 s3_base_less;      // target base less one, for the end of a pair
  logic [48:0]                 s3_base_next;      // target base a line further, for lane 2 of a pair
  logic [47:0]                 s3_target_bound;
  logic [1:0]                  s3_shift;
  logic                        s3_paged;
  logic                        s3_page_2mb;
  logic [5:0]                  s3_next_number;

  logic                        s4_valid;
  logic                        s4_head;
  logic                        s4_leaf;
  logic                        s4_ranged;
  logic                        s4_straddle;
  logic                        s4_first_only;
  logic                        s4_lines;
  logic [LANES-1:0]            s4_lane_open;       // the pair started by the lane is open
  logic                        s4_reserved;
  logic                        s4_pair_open;
  logic [LANES-1:0]            s4_target;
  logic [LANES-1:0][47:0]      s4_sum;
  logic [LANES-1:0]            s4_carry_out;
  logic [LANES-1:0]            s4_scaled_over;     // the scaled index alone reaches 2^48
  logic [63:0]                 s4_carry;
  logic                        s4_carry_port;
  logic [48:6]                 s4_next_line;
  logic [5:0]                  s4_number;
  logic [1:0]                  s4_level;
  logic [3:0]                  s4_entry;
  logic [47:0]                 s4_target_bound;
  logic [47:12]                s4_floor;
  logic                        s4_floor_none;
  logic                        s4_paged;
  logic [5:0]                  s4_next_number;

  logic                        s5_valid;
  logic                        s5_head;
  logic                        s5_leaf;
  logic                        s5_next;
  logic                        s5_straddle;
  logic                        s5_reserved;
  logic [LANES-1:0]            s5_keep;
  logic [LANES-1:0][47:6]      s5_line;
  logic [15:0]                 s5_bitmap;
  logic [63:0]                 s5_carry;
  logic                        s5_carry_port;
  logic                        s5_line_end;       // straddle past the last line of the address space
  logic [5:0]                  s5_number;
  logic [1:0]                  s5_level;
  logic [3:0]                  s5_entry;

  logic [WALKS-1:0]            walk_free;

  // Lowest set bit, one-hot, as one OR reduction a bit so that it stays shallow.
  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    for (int i = 0; i < N; i++) begin
      logic [N-1:0] below;
      below     = (N)'((1 << i) - 1);
      lowest[i] = bits[i] && !(|(bits & below));
    end
  endfunction

  function automatic logic [15:0] lowest_word(input logic [15:0] bits);
    for (int i = 0; i < 16; i++) begin
      lowest_word[i] = bits[i] && !(|(bits & 16'((1 << i) - 1)));
    end
  endfunction

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] octet;
    for (int i = 0; i < 8; i++) begin
      pair[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = 3'(pair[2*i]) + 3'(pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = 4'(quad[2*i]) + 4'(quad[2*i+1]);
    end
    count16 = 5'(octet[0]) + 5'(octet[1]);
  endfunction

  // For each word, whether at least k of the words below it are asked for, k = 1 to LANES. A parallel
  // prefix of saturating counts, kept as thermometer codes, keeps it to four combining levels.
  function automatic logic [15:0][LANES:1] words_below(input logic [15:0] bits);
    logic [15:0][LANES:1] span;
    logic [15:0][LANES:1] merged;
    for (int p = 0; p < 16; p++) begin
      span[p]    = '0;
      span[p][1] = bits[p];
    end
    for (int level = 0; level < 4; level++) begin
      merged = span;
      for (int p = 0; p < 16; p++) begin
        if (((p >> level) & 1) == 1) begin
          int q;
          q = ((p >> level) << level) - 1;
          for (int k = 1; k <= LANES; k++) begin
            merged[p][k] = span[p][k] || span[q][k];
            for (int i = 1; i < k; i++) begin
              merged[p][k] = merged[p][k] || (span[q][i] && span[p][k-i]);
            end
          end
        end
      end
      span = merged;
    end
    words_below[0] = '0;
    for (int p = 1; p < 16; p++) begin
      words_below[p] = span[p-1];
    end
  endfunction

  function automatic logic [2:0] count_ones(input logic [LANES-1:0] bits);
    count_ones = '0;
    for (int j = 0; j < LANES; j++) begin
      count_ones = count_ones + 3'(bits[j]);
    end
  endfunction

  function automatic logic [LANES-1:0] lanes_of(input logic [2:0] count);
    for (int j = 0; j < LANES; j++) begin
      lanes_of[j] = count > 3'(j);
    end
  endfunction

  function automatic int walk_class(input logic next, input logic [1:0] level);
    if (!next) begin
      return WALK_LEAF;
    end
    return level == 2'd0 ? WALK_LEVEL0 : WALK_LEVEL1;
  endfunction

  // QUEUE ROOM
  // Each port counts the entries of its leaf queue and head queue that no group has claimed. A group
  // claims the most leaves that its words allow on both ports when it is taken. It gives back what its
  // lanes leave over in the next stage, what its port split leaves over once the sums' port bits are
  // known, and the rest a cycle after the request stage has written its leaves. The count never
  // overstates the room, and the late take and queue read only pick one of four ready values.
  localparam int LEAF_DEPTH = ((LEAF_QUEUE_DEPTH + LANES - 1) / LANES) * LANES;

  logic [1:0][6:0]             leaf_credit;
  logic [1:0][6:0]             head_credit;
  logic [1:0][4:0]             leaf_return;
  logic [1:0][2:0]             head_return;
  logic [1:0]                  head_room;
  logic                        leaf_room_ok;
  logic [2:0]                  group_leaves;
  logic [2:0]                  take_claim;
  logic                        take;
  logic                        take_leaf;
  logic [1:0]                  take_head_claim;   // head queue entries claimed, for each port

  // CLAIMS IN FLIGHT
  // A head group claims one head queue entry on each port that its lanes use, since the port of each
  // word is known before the take. Its first leaf of each port goes to the head queue, so it claims one
  // leaf queue entry less.
  logic [2:0]                  s2_claim;
  logic [2:0]                  s3_claim;
  logic [1:0]                  s2_head_claim;
  logic [1:0]                  s3_head_claim;
  logic [1:0][2:0]             s4_claim;
  logic [1:0][2:0]             s5_claim;
  logic [1:0][2:0]             s6_claim;
  logic [1:0]                  s4_head_claim;
  logic [1:0]                  s5_head_claim;
  logic [1:0]                  s6_head_claim;
  logic [1:0][2:0]             pushed;
  logic [1:0]                  written;
  logic [2:0]                  s2_lanes;
  logic [2:0]                  s2_queue;
  logic [1:0][2:0]             s3_queue;          // leaf queue entries of each port, registered with S3
  logic [1:0]                  s3_port_any;

  assign s2_lanes = (s2_valid && s2_leaf) ? count_ones(s2_target) : '0;
  assign s2_queue = (|s2_head_claim && s2_lanes != '0) ? s2_lanes - 3'd1 : s2_lanes;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_claim      <= '0;
      s3_claim      <= '0;
      s4_claim      <= '0;
      s5_claim      <= '0;
      s6_claim      <= '0;
      s2_head_claim <= '0;
      s3_head_claim <= '0;
      s4_head_claim <= '0;
      s5_head_claim <= '0;
      s6_head_claim <= '0;
      pushed        <= '0;
      written       <= '0;
    end else begin
      s2_claim      <= take_leaf ? take_claim : '0;
      s3_claim      <= s2_queue;
      s2_head_claim <= take_leaf ? take_head_claim : '0;
      s3_head_claim <= s2_lanes != '0 ? s2_head_claim : '0;
      for (int p = 0; p < 2; p++) begin
        s4_claim[p]      <= s3_queue[p];
        s4_head_claim[p] <= s3_head_claim[p] && s3_port_any[p];
      end
      s5_claim      <= s4_claim;
      s6_claim      <= s5_claim;
      s5_head_claim <= s4_head_claim;
      s6_head_claim <= s5_head_claim;
      pushed        <= leaf_pushed;
      written       <= head_written;
    end
  end

  // RETURNS AND CREDITS
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      leaf_return[p] = 5'(s2_claim - s2_queue) + 5'(s3_claim - s3_queue[p]) + 5'(s6_claim[p] - pushed[p]);
      head_return[p] = 3'(s2_head_claim[p] && s2_lanes == '0) + 3'(s3_head_claim[p] && !s3_port_any[p])
                       + 3'(s6_head_claim[p] && !written[p]);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_credit
    logic [6:0] leaf_next;
    logic [6:0] leaf_next_take;
    logic [6:0] head_next;
    logic [6:0] head_next_take;

    assign leaf_next      = leaf_credit[p] + 7'(leaf_return[p]);
    assign leaf_next_take = leaf_credit[p] + 7'(leaf_return[p]) - 7'(take_claim);
    assign head_next      = head_credit[p] + 7'(head_return[p]);
    assign head_next_take = head_credit[p] + 7'(head_return[p]) - 7'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        leaf_credit[p] <= 7'(LEAF_DEPTH);
        head_credit[p] <= 7'(HEAD_QUEUE_DEPTH);
      end else begin
        case ({take_leaf, leaf_taken[p]})
          2'b00:   leaf_credit[p] <= leaf_next;
          2'b01:   leaf_credit[p] <= leaf_next + 7'd1;
          2'b10:   leaf_credit[p] <= leaf_next_take;
          default: leaf_credit[p] <= leaf_next_take + 7'd1;
        endcase
        case ({take_head_claim[p], head_taken[p]})
          2'b00:   head_credit[p] <= head_next;
          2'b01:   head_credit[p] <= head_next + 7'd1;
          2'b10:   head_credit[p] <= head_next_take;
          default: head_credit[p] <= head_next_take + 7'd1;
        endcase
      end
    end
  end

  assign leaf_room_ok = $signed(leaf_credit[0]) > $signed(7'(LANES - 1))
                        && $signed(leaf_credit[1]) > $signed(7'(LANES - 1));
  assign head_room[0] = $signed(head_credit[0]) > 0;
  assign head_room[1] = $signed(head_credit[1]) > 0;

  // ENTRY ROOM
  // A next-level request takes an entry only while enough stay free for the deeper levels, so that a
  // job that waits for an entry can never hold the last one that a deeper job needs.
  logic [2:1]  room_for_level;

  assign room_for_level[1] = entry_room >= 5'd2;
  assign room_for_level[2] = entry_room >= 5'd1;

  // JOB SCHEDULING
  logic               cur_valid;
  logic [N-1:0]       cur_entry;
  logic [6:0]         cur_slot;
  logic               pf_valid;           // next job to read back, chosen a cycle ahead
  logic [N-1:0]       pf_entry;
  logic [6:0]         pf_slot;
  drain_state_t       drain_state;
  logic               drain_ready;
  logic [N-1:0]       eligible;
  logic [N-1:0]       pick;
  logic               pick_valid;
  logic               cur_eligible;
  logic [N-1:0]       owing;              // the line owes head words and waits in the buffer
  logic [N-1:0]       owes_any;
  logic [N-1:0][2:0]  owed;               // head lanes still owed, for each entry
  logic [N-1:0][1:0]  owed_port;          // ports of the owed head words
  logic [N-1:0]       owed_eligible;      // the owed head words can go
  logic [N-1:0]       entry_rest;         // a ranged head group's pair still owes its walk
  logic [WALKS-1:0]   rest_waiting;       // a pair's rest waits for this walk slot

  // Owed head words wait only for the head queues of their own ports, so that a port without credits
  // never holds back the head words of the other port. The first lines of a ranged head group need no
  // walk slot, and the rest of each of its pairs needs the slot and the second line's head queue.
  for (genvar e = 0; e < N; e++) begin : gen_eligible
    logic room_ok;
    logic walk_ok;
    logic port_ok;

    assign room_ok       = entry_level[e] == 2'd0 ? room_for_level[1] : room_for_level[2];
    assign walk_ok       = walk_free[walk_class(entry_next[e], entry_level[e])];
    assign port_ok       = |(owed_port[e] & head_room);
    assign entry_rest[e] = entry_ranged[e] && (|entry_first_sent[e] || (entry_carry[e] && entry_first_done[e]));

    always_comb begin
      if (!entry_work[e]) begin
        owed_eligible[e] = 1'b1;
      end else if (entry_next[e] && entry_ranged[e]) begin
        owed_eligible[e] = !entry_unsent[e] && (owed[e] != '0 ? room_ok : walk_ok);
      end else if (entry_next[e]) begin
        owed_eligible[e] = room_ok;
      end else if (entry_ranged[e]) begin
        owed_eligible[e] = !entry_unsent[e] && (owed[e] != '0 ? port_ok : walk_ok && (LANES == 2 || port_ok));
      end else begin
        owed_eligible[e] = port_ok;
      end
    end

    always_comb begin
      if (owing[e]) begin
        eligible[e] = owed_eligible[e];
      end else if (!entry_work[e]) begin
        eligible[e] = 1'b1;
      end else if (entry_ranged[e]) begin
        eligible[e] = !entry_unsent[e] && walk_ok && (entry_next[e] ? room_ok : leaf_room_ok);
      end else if (entry_next[e]) begin
        eligible[e] = room_ok;
      end else begin
        eligible[e] = leaf_room_ok;
      end
    end
  end

  // REST ORDER
  // The rest of a head group's pair goes ahead of the other lines' pairs at its walk slot, as long as its
  // own head queue has room. The flag comes a cycle late, which only holds an ordinary pair back a cycle
  // after the last rest has gone.
  always_ff @(posedge clk) begin
    if (reset) begin
      rest_waiting <= '0;
    end else begin
      logic [WALKS-1:0] waiting;
      waiting = '0;
      for (int e = 0; e < N; e++) begin
        if (entry_rest[e] && entry_work[e] && owed[e] == '0
            && (LANES == 2 || entry_next[e] || |(owed_port[e] & head_room))) begin
          waiting[walk_class(entry_next[e], entry_level[e])] = 1'b1;
        end
      end
      rest_waiting <= waiting;
    end
  end

  assign drain_ready  = cur_valid && drain_state != DRAIN_READ_NEEDED;
  assign cur_eligible = |(eligible & cur_entry);

  // JOB REGISTER
  // The job of each group is chosen a cycle ahead and held with its word count, so that the group select
  // starts from registers. A head job comes from the entry matched at the last edge, any other job from
  // the current one or from the next job read ahead. A job that goes on after its group keeps the words
  // and counts that the group leaves, since the tracker's copy is written only at that edge.
  logic               job_valid;
  logic               job_head;
  logic               job_fresh;          // words come from the head stage
  logic               job_again;          // rest of the head group in the head stage
  logic [LANES-1:0]   job_head_lanes;     // lanes still owed to the head group
  logic [N-1:0]       job_entry;
  logic [15:0]        job_bitmap;
  logic [4:0]         job_total;
  logic               job_last_word;      // the line's last element is the only one left
  logic               job_last_group;     // the job fits in its next group, so the next job is read ahead
  logic               job_carry_flag;
  logic               job_first_done;
  logic [15:0]        job_first_sent;
  logic [1:0]         job_level;
  logic               job_elem64;
  logic               job_ranged;
  logic               job_next_level;     // targets are index lines of the next level

  function automatic logic last_word_of(input logic [15:0] bits, input logic elem64);
    last_word_of = elem64 ? bits[14] && bits[13:0] == '0 : bits[15] && bits[14:0] == '0;
  endfunction

  // A ranged job sends a pair a group, and a carried value pairs with word 0 without taking it.
  function automatic logic last_group_of(input logic [4:0] total, input logic carry, input logic ranged,
                                         input logic next);
    if (ranged) begin
      return carry ? total == 5'd0 : total <= 5'd1;
    end
    if (next) begin
      return total <= 5'd1;
    end
    return total <= 5'(LANES);
  endfunction

  // JOB SOURCES
  // The head job is read through the matched entry, any other through the current entry or, during the
  // current job's last group, the entry read ahead.
  logic [N-1:0]       other_select;
  logic [N-1:0]       stage_entry;        // the line in the head stage
  logic [1:0][15:0]   candidate_bitmap;
  logic [1:0]         candidate_carry;
  logic [1:0]         candidate_first_done;
  logic [1:0][15:0]   candidate_first_sent;
  logic [1:0]         candidate_rest;
  logic [1:0]         candidate_loaded;
  logic [1:0][1:0]    candidate_level;
  logic [1:0]         candidate_elem64;
  logic [1:0]         candidate_ranged;
  logic [1:0]         candidate_next;
  logic [1:0][4:0]    candidate_total;
  logic [1:0]         candidate_last_word;
  logic [1:0]         candidate_last_group;

  assign other_select = (job_valid && !job_fresh && job_last_group) ? pf_entry : cur_entry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [N-1:0] select;
      select                  = k == 0 ? (match_any ? match_winner : stage_entry) : other_select;
      candidate_bitmap[k]     = '0;
      candidate_carry[k]      = 1'b0;
      candidate_first_done[k] = 1'b0;
      candidate_first_sent[k] = '0;
      candidate_rest[k]       = 1'b0;
      candidate_loaded[k]     = 1'b0;
      candidate_level[k]      = '0;
      candidate_elem64[k]     = 1'b0;
      candidate_ranged[k]     = 1'b0;
      candidate_next[k]       = 1'b0;
      for (int e = 0; e < N; e++) begin
        candidate_bitmap[k]     = candidate_bitmap[k] | (entry_bitmap[e] & {16{select[e]}});
        candidate_carry[k]      = candidate_carry[k] | (entry_carry[e] && select[e]);
        candidate_first_done[k] = candidate_first_done[k] | (entry_first_done[e] && select[e]);
        candidate_first_sent[k] = candidate_first_sent[k] | (entry_first_sent[e] & {16{select[e]}});
        candidate_rest[k]       = candidate_rest[k] | (entry_rest[e] && select[e]);
        candidate_loaded[k]     = candidate_loaded[k] | (entry_loaded[e] && select[e]);
        candidate_level[k]      = candidate_level[k] | (entry_level[e] & {2{select[e]}});
        candidate_elem64[k]     = candidate_elem64[k] | (entry_elem64[e] && select[e]);
        candidate_ranged[k]     = candidate_ranged[k] | (entry_ranged[e] && select[e]);
        candidate_next[k]       = candidate_next[k] | (entry_next[e] && select[e]);
      end
      candidate_total[k]      = count16(candidate_bitmap[k]);
      candidate_last_word[k]  = last_word_of(candidate_bitmap[k], candidate_elem64[k]);
      candidate_last_group[k] = last_group_of(candidate_total[k], candidate_carry[k] && candidate_ranged[k],
                                              candidate_ranged[k], candidate_next[k]);
    end
  end

  // WORD PORTS
  // Bit 6 of each word's target, which the line buffer's slices find from the low seven bits of the word
  // and of the base while the line waits in the head copy or arrives in the drain register, so that a
  // head group knows the ports of its lanes when it is taken. The stage copy follows the head stage, and
  // the drain register copies it.
  logic [15:0]  head_port;
  logic [15:0]  stage_port;
  logic [15:0]  drain_port;
  logic [15:0]  word_port;
  logic         ports_known;
  logic         job_carry_port;

  always_comb begin
    fill_base      = '0;
    fill_shift     = '0;
    read_base      = '0;
    read_shift     = '0;
    job_carry_port = 1'b0;
    for (int e = 0; e < N; e++) begin
      fill_base      = fill_base | (entry_base_low[e] & {7{match_winner[e]}});
      fill_shift     = fill_shift | (entry_shift[e] & {2{match_winner[e]}});
      read_base      = read_base | (entry_base_low[e] & {7{cur_entry[e]}});
      read_shift     = read_shift | (entry_shift[e] & {2{cur_entry[e]}});
      job_carry_port = job_carry_port | (entry_carry_port[e] && job_entry[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_port <= fill_port;
    end
    if (head_advance) begin
      stage_port <= head_port;
    end
    if (drain_copy) begin
      drain_port <= stage_port;
    end else if (drain_load) begin
      drain_port <= read_port;
    end
  end

  // A line read back from the buffer knows its ports a cycle after the read, when it is in the drain
  // register.
  assign word_port   = job_fresh ? (job_again ? stage_port : head_port)
                                 : (drain_state == DRAIN_COPY ? stage_port : drain_port);
  assign ports_known = job_fresh || drain_state == DRAIN_COPY || drain_state == DRAIN_LOADED;

  // GROUP SELECT
  // The head group of a matched line takes the lanes ahead of the current job. An ordinary ranged group
  // sends one pair: its first line through lane 0, a leaf pair's second line through lane 2 as well, and
  // the rest through a walk slot.
  logic                    sel_head;
  logic                    kind_ranged;
  logic                    kind_next;
  logic                    target_next;
  logic                    carry_pending;
  logic                    words_left;
  logic [LANES-1:0][15:0]  nth;
  logic [15:0]             first;
  logic                    straddle;
  logic                    skip_first;
  logic                    walk_ok;
  logic                    walk_open;        // the walk slot is free and no other line's rest waits for it
  logic                    first_only;
  logic                    first_lines;
  logic                    target_room;
  logic                    job_unsent;
  logic                    job_eligible;
  logic                    head_leaf;        // a head group of leaf prefetches
  logic                    pair_port;        // port of a ranged pair's first line
  logic                    second_line;      // a ranged pair may send its second line
  logic [LANES-1:0]        present;          // the lane has a word
  logic [LANES-1:0]        lane_port;
  logic [LANES-1:0]        lane_room;        // the queues take a leaf in this lane
  logic [LANES-1:0]        taken_lanes;
  logic [LANES-1:0]        lane;
  logic [LANES-1:0]        target;
  logic                    first_target;
  logic                    any_lane;
  logic [LANES-1:0][15:0]  position;
  logic [15:0]             taken_words;
  logic [4:0]              taken_count;
  logic [15:0]             remaining;
  logic [4:0]              total_after;
  logic                    words_done;
  logic                    carry_left;
  logic                    done;

  assign sel_head   = job_head;
  assign job_select = job_entry;

  assign kind_ranged   = job_ranged;
  assign target_next   = job_next_level;
  assign kind_next     = !job_ranged && job_next_level;
  assign carry_pending = job_ranged && job_carry_flag;
  assign words_left    = job_total != 5'd0;

  always_comb begin
    logic [15:0][LANES:1] below;
    below = words_below(job_bitmap);
    for (int p = 0; p < 16; p++) begin
      nth[0][p] = job_bitmap[p] && !below[p][1];
      for (int j = 1; j < LANES; j++) begin
        nth[j][p] = job_bitmap[p] && below[p][j] && !below[p][j+1];
      end
    end
  end

  // FIRST LINES OF A RANGED HEAD GROUP
  // A ranged head group sends the first line of each of its pairs before any walk, so that a pair that
  // gives nothing holds back neither the next pair nor the group's first request, and no walk slot is
  // needed. The lanes hold consecutive elements from the lowest pair whose first line has not gone, or
  // from the carried value, and each lane but the last starts a pair that ends in the next lane. A
  // next-level group sends one first line, since it makes one index-line request. The second line and
  // the walk of each pair go later, lowest pair first, as head groups of their own.
  logic [15:0]             unsent;           // pairs whose first line has not gone
  logic [15:0]             start_word;
  logic                    start_carry;      // the carried pair's first line has not gone
  logic [LANES-1:0][15:0]  line_position;
  logic [LANES-1:0]        line_present;
  logic [LANES-1:0]        line_start;       // the lane starts a pair of the head group
  logic [LANES-1:0]        line_port;
  logic [LANES-1:0]        line_room;
  logic [LANES-1:0]        line_taken;
  logic [15:0]             line_words;       // the pairs whose first lines this group sends
  logic [15:0]             beyond_word;      // the next pair of the head group after this group's lanes
  logic [15:0]             last_word_mask;
  logic [15:0]             start_words;      // the pairs that this group starts

  assign unsent         = job_bitmap & ~job_first_sent;
  assign start_word     = lowest_word(unsent);
  assign start_carry    = carry_pending && !job_first_done;
  assign last_word_mask = job_elem64 ? 16'h4000 : 16'h8000;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (start_carry) begin
        line_position[j] = j == 0 ? 16'h0000 : job_elem64 ? 16'h0001 << (2 * (j - 1)) : 16'h0001 << (j - 1);
      end else begin
        line_position[j] = job_elem64 ? start_word << (2 * j) : start_word << j;
      end
      line_present[j] = (start_carry && j == 0) || |line_position[j];
      line_port[j]    = (start_carry && j == 0) ? job_carry_port : |(line_position[j] & word_port);
    end
    line_start = '0;
    for (int j = 0; j < LANES - 1; j++) begin
      logic opens;
      opens         = line_present[j + 1] && ((start_carry && j == 0) || |(line_position[j] & unsent));
      line_start[j] = opens && job_head_lanes[j] && (j == 0 || line_start[j - 1]) && !(target_next && j > 0);
    end
  end

  assign first       = nth[0];
  assign straddle    = kind_ranged && !carry_pending && job_last_word;
  assign first_only  = sel_head && kind_ranged && !straddle && line_start[0];
  assign first_lines = first_only && !target_next;
  assign skip_first  = kind_ranged && !straddle && !first_only
                       && (carry_pending ? job_first_done : |(first & job_first_sent));
  assign walk_ok     = walk_free[walk_class(target_next, job_level)];
  assign walk_open   = walk_ok && !rest_waiting[walk_class(target_next, job_level)];
  assign head_leaf   = sel_head && !target_next;
  assign pair_port   = carry_pending ? job_carry_port : |(first & word_port);
  assign second_line = LANES > 2 && !target_next;
  assign target_room = target_next ? (job_level == 2'd0 ? room_for_level[1] : room_for_level[2])
                                   : leaf_room_ok;
  assign job_unsent  = |(job_entry & entry_unsent);

  always_comb begin
    if (!(job_carry_flag || words_left)) begin
      job_eligible = 1'b1;
    end else if (straddle) begin
      job_eligible = !job_unsent;
    end else if (first_only) begin
      job_eligible = |line_taken;
    end else if (skip_first) begin
      if (!second_line) begin
        job_eligible = walk_ok;
      end else begin
        job_eligible = walk_ok && (sel_head ? ports_known && head_room[!pair_port] : leaf_room_ok);
      end
    end else if (kind_ranged) begin
      if (target_next) begin
        job_eligible = walk_open && target_room;
      end else if (sel_head) begin
        job_eligible = walk_ok && ports_known && head_room[pair_port] && (!second_line || head_room[!pair_port]);
      end else begin
        job_eligible = walk_open && target_room;
      end
    end else if (head_leaf) begin
      job_eligible = |taken_lanes;
    end else begin
      job_eligible = target_room;
    end
  end

  assign take      = job_valid && job_eligible && (job_fresh || drain_ready);
  assign take_leaf = take && !target_next;

  // LANE ROOM
  // A head group's lane needs the head queue of its own port, and no other. Its first lane on a port
  // goes to that port's head queue, and any further lane needs as many leaves of room as there are lanes
  // below it. Other groups need one leaf of room more than their lanes, so that a head group behind a
  // full group gets at least its first two lanes. Each lane compares both ports' counts with a constant.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic head_fits;
      logic group_fits;
      logic port_first;
      logic line_first;
      present[j]   = job_total > 5'(j);
      lane_port[j] = |(nth[j] & word_port);
      port_first   = 1'b1;
      line_first   = 1'b1;
      for (int i = 0; i < j; i++) begin
        if (present[i] && lane_port[i] == lane_port[j]) begin
          port_first = 1'b0;
        end
        if (line_start[i] && line_port[i] == line_port[j]) begin
          line_first = 1'b0;
        end
      end
      head_fits    = $signed(leaf_credit[0]) >= $signed(7'(j)) && $signed(leaf_credit[1]) >= $signed(7'(j));
      group_fits   = $signed(leaf_credit[0]) >= $signed(7'(j + 2))
                     && $signed(leaf_credit[1]) >= $signed(7'(j + 2));
      lane_room[j] = head_leaf ? ports_known && job_head_lanes[j] && head_room[lane_port[j]]
                                 && (port_first || head_fits)
                               : group_fits;
      line_room[j] = ports_known && line_start[j] && head_room[line_port[j]] && (line_first || head_fits);
      line_taken[j] = target_next ? line_start[j] && target_room : line_room[j];
    end
    taken_lanes = lane_room & present;
  end

  // HEAD CLAIMS
  always_comb begin
    take_head_claim = '0;
    if (take_leaf && sel_head) begin
      if (first_lines) begin
        for (int j = 0; j < LANES; j++) begin
          take_head_claim[line_port[j]] = take_head_claim[line_port[j]] || line_taken[j];
        end
      end else if (kind_ranged) begin
        take_head_claim[pair_port]  = !straddle && !skip_first;
        take_head_claim[!pair_port] = second_line && !straddle;
      end else begin
        for (int j = 0; j < LANES; j++) begin
          take_head_claim[lane_port[j]] = take_head_claim[lane_port[j]] || taken_lanes[j];
        end
      end
    end
  end

  // FIRST LINES SENT
  // A pair's first line is marked when it goes, and the mark is cleared with the pair when its rest goes.
  logic [15:0]  sent_after;
  logic         carry_sent_after;

  always_comb begin
    line_words  = '0;
    start_words = '0;
    for (int j = 0; j < LANES; j++) begin
      if (line_taken[j] && !(start_carry && j == 0)) begin
        line_words = line_words | line_position[j];
      end
      if (line_start[j] && !(start_carry && j == 0)) begin
        start_words = start_words | line_position[j];
      end
    end
    sent_after       = job_first_sent;
    carry_sent_after = job_first_done;
    if (first_only) begin
      sent_after       = job_first_sent | line_words;
      carry_sent_after = job_first_done || (start_carry && line_taken[0]);
    end else if (skip_first) begin
      sent_after       = carry_pending ? job_first_sent : job_first_sent & ~first;
      carry_sent_after = 1'b0;
    end
  end

  // HEAD REST
  // A head group owes the words that it could not send, and keeps them as a head group, taken in later
  // cycles ahead of other work, so that they keep the guard and the port priority. Words whose port has
  // no room in its head queue or leaf queue are owed, and a group that is refused owes all of them. A
  // ranged head group owes the first lines of its pairs that have not gone, and the rests of the pairs
  // whose first lines have gone, which the tracker's marks give. The ports of the owed words are kept with
  // their count, and for a rest the port of its second line.
  logic [LANES-1:0] owed_lanes;
  logic [2:0]       owed_count;
  logic [1:0]       owed_ports;
  logic [LANES-1:0] rest_lanes;
  logic             head_rest;
  logic             head_refused;
  logic [2:0]       refused_count;
  logic [1:0]       refused_ports;
  logic [2:0]       line_owed_count;
  logic [1:0]       line_owed_ports;
  logic             rests_after;
  logic [15:0]      rest_word;
  logic [1:0]       rest_port_now;
  logic [1:0]       rest_port_after;

  assign owed_lanes  = job_head_lanes & present & ~lane_room;
  assign beyond_word = lowest_word(unsent & ~start_words & ~last_word_mask);

  // The head group's pairs beyond this group's lanes are owed too, as long as the line has any.
  always_comb begin
    logic [LANES-1:0] missed;
    logic [2:0]       head_count;
    missed          = line_start & ~line_taken;
    head_count      = count_ones(job_head_lanes);
    line_owed_ports = '0;
    for (int j = 0; j < LANES; j++) begin
      line_owed_ports[line_port[j]] = line_owed_ports[line_port[j]] || missed[j];
    end
    if (|beyond_word && head_count > count_ones(line_taken) + count_ones(missed)) begin
      line_owed_count = head_count - count_ones(line_taken);
      line_owed_ports[|(beyond_word & word_port)] = 1'b1;
    end else begin
      line_owed_count = count_ones(missed);
    end
  end

  // The rest that goes next, before and after this group.
  assign rest_word   = lowest_word(remaining);
  assign rests_after = kind_ranged && (|(sent_after & remaining) || (carry_left && carry_sent_after));

  always_comb begin
    logic port_now;
    logic port_after;
    port_now        = pair_port;
    port_after      = (carry_left && carry_sent_after) ? job_carry_port : |(rest_word & word_port);
    rest_port_now   = port_now ? 2'b01 : 2'b10;
    rest_port_after = port_after ? 2'b01 : 2'b10;
  end

  always_comb begin
    owed_count = '0;
    owed_ports = '0;
    if (first_only) begin
      owed_count = line_owed_count;
      owed_ports = line_owed_ports;
    end else if (head_leaf && !kind_ranged) begin
      owed_count = count_ones(owed_lanes);
      for (int j = 0; j < LANES; j++) begin
        owed_ports[lane_port[j]] = owed_ports[lane_port[j]] || owed_lanes[j];
      end
    end
    if (owed_count == '0) begin
      owed_ports = rest_port_after;
    end
  end

  always_comb begin
    refused_count = '0;
    refused_ports = '0;
    if (first_only) begin
      refused_count = line_owed_count;
      refused_ports = line_owed_ports;
    end else if (kind_ranged) begin
      refused_count = '0;
    end else if (target_next) begin
      refused_count = 3'(words_left);
    end else begin
      refused_count = count_ones(job_head_lanes & present);
      for (int j = 0; j < LANES; j++) begin
        refused_ports[lane_port[j]] = refused_ports[lane_port[j]] || (job_head_lanes[j] && present[j]);
      end
    end
    if (refused_count == '0) begin
      refused_ports = rest_port_now;
    end
  end

  assign rest_lanes   = lanes_of(owed_count);
  assign head_rest    = |rest_lanes || rests_after;
  assign head_refused = job_valid && job_fresh && !take && (refused_count != '0 || kind_ranged);

  always_comb begin
    lane     = '0;
    target   = '0;
    position = '0;
    if (first_lines) begin
      for (int j = 0; j < LANES; j++) begin
        lane[j]     = line_present[j];
        target[j]   = line_taken[j];
        position[j] = line_position[j];
      end
    end else if (kind_ranged) begin
      lane[0]     = carry_pending || words_left;
      lane[1]     = (carry_pending || words_left) && !straddle;
      target[0]   = lane[0] && !straddle && !skip_first;
      position[0] = first_only ? line_position[0] : carry_pending ? 16'h0000 : first;
      position[1] = first_only ? line_position[1] : carry_pending ? 16'h0001
                                                  : (job_elem64 ? first << 2 : first << 1);
      if (LANES > 2) begin
        lane[LANE2]     = lane[1] && !target_next;
        target[LANE2]   = lane[LANE2] && !first_only;
        position[LANE2] = position[0];
      end
    end else if (kind_next) begin
      lane[0]     = words_left;
      target[0]   = words_left;
      position[0] = first;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        lane[j]     = taken_lanes[j];
        position[j] = lane[j] ? nth[j] : 16'h0000;
      end
      target = lane;
    end
  end

  // The same decisions from the counts, and for single-valued groups from the lane room.
  always_comb begin
    if (kind_ranged) begin
      first_target = (carry_pending || words_left) && !straddle && !skip_first;
      any_lane     = carry_pending || words_left;
      taken_count  = (carry_pending || first_only || !words_left) ? 5'd0 : 5'd1;
      words_done   = (carry_pending || first_only) ? !words_left : job_total <= 5'd1;
    end else if (kind_next) begin
      first_target = words_left;
      any_lane     = words_left;
      taken_count  = words_left ? 5'd1 : 5'd0;
      words_done   = job_total <= 5'd1;
    end else begin
      first_target = |taken_lanes;
      any_lane     = first_target;
      taken_count  = 5'(count_ones(taken_lanes));
      words_done   = job_total <= 5'(LANES) && (present & ~lane_room) == '0;
    end
  end

  always_comb begin
    taken_words = '0;
    if (kind_ranged) begin
      taken_words = (carry_pending || first_only) ? 16'h0000 : first;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        taken_words = taken_words | position[j];
      end
    end
  end

  assign group_leaves = first_lines ? count_ones(line_start) : kind_ranged ? 3'd2
                        : (job_total >= 5'(LANES)) ? 3'(LANES) : job_total[2:0];
  assign take_claim   = (sel_head && group_leaves != '0) ? group_leaves - 3'd1 : group_leaves;

  assign remaining   = job_bitmap & ~taken_words;
  assign total_after = job_total - taken_count;
  assign carry_left  = job_carry_flag && job_ranged && (!carry_pending || first_only);
  assign done        = words_done && !carry_left;

  // JOB WRITEBACK
  assign wb_valid       = take;
  assign wb_entry       = job_entry;
  assign wb_bitmap      = remaining;
  assign wb_carry_clear = !carry_left;
  assign wb_done        = done;
  assign wb_hold        = done && straddle;
  assign wb_first_done  = carry_sent_after;
  assign wb_first_sent  = sent_after & remaining;

  assign reserve_select = take && target_next && first_target;

  // The head copy takes every matched line, and the head stage every line whose job is in the group select,
  // whether or not its head group gets the lanes, so that their gates need no late enable.
  assign head_load    = match_any;
  assign head_advance = job_valid && job_fresh && !job_again;

  // CURRENT JOB
  // A head group whose line has more work makes that line current, and the drain register copies it from
  // the head stage. The job that it displaces returns to the pool and is read back from the buffer when
  // its turn comes. The next job's read is started during the current job's last group, so that the
  // lanes lose no cycle between two jobs.
  logic [6:0]         pick_slot;
  logic               prefetch;
  logic               prefetch_granted;

  // The pool leaves out the current job and the job in the group select, and a job matched at the last
  // edge is not ready yet, so the job of a group taken this cycle is never picked. A line that owes head
  // words is picked first, except the one in the head stage, which is taken from there and stays out of
  // the pool until it owes none, since a pick would read its bitmap ahead of the stage group's writeback.
  logic [3:0]              stage_number;
  logic [LANES-1:0]        stage_owed;
  logic                    stage_pending;
  logic                    pick_owing;


  always_comb begin
    for (int e = 0; e < N; e++) begin
      stage_entry[e] = stage_number == 4'(e);
      owes_any[e]    = owed[e] != '0 || entry_rest[e];
      owing[e]       = owes_any[e] && !stage_entry[e];
    end
    stage_owed = lanes_of(owed[stage_number]);
  end

  always_comb begin
    logic [N-1:0] pool;
    logic [N-1:0] pool_owing;
    pool       = entry_ready & eligible & ~(cur_valid ? cur_entry : '0) & ~(job_valid ? job_entry : '0)
                 & ~(stage_entry & owes_any);
    pool_owing = pool & owing;
    pick_owing = |pool_owing;
    pick       = lowest(pick_owing ? pool_owing : pool);
    pick_valid = |pool;
  end

  always_comb begin
    pick_slot = '0;
    for (int e = 0; e < N; e++) begin
      pick_slot = pick_slot | (entry_slot[e] & {7{pick[e]}});
    end
  end

  assign prefetch         = job_valid && !job_fresh && job_last_group && drain_ready && pf_valid
                            && !(|(pf_entry & cur_entry));
  assign prefetch_granted = prefetch && read_grant;

  logic switch_to_head;
  logic cur_finished;
  logic switch_to_pick;
  logic clear_cur;
  logic cur_change;
  logic cur_owes;                         // the current line owes head words that can go
  logic preempt;

  // A head group whose line goes on makes that line current unless the current line owes head words
  // that can go. Its rest then stays in the head stage and takes turns with the current line's rest. A
  // line that owes head words and waits in the buffer displaces a current line that owes none. A line
  // whose owed words wait for a full head queue gives way to the others.
  assign cur_owes       = cur_valid && |(owes_any & owed_eligible & cur_entry);
  assign preempt        = pick_owing && cur_valid && !cur_owes && !(job_valid && job_head);
  assign switch_to_head = take && job_fresh && !done && !cur_owes;
  assign cur_finished   = take && !job_fresh && done;
  assign switch_to_pick = !switch_to_head && !(cur_finished && prefetch_granted) && pick_valid
                          && (!cur_valid || cur_finished || (!cur_eligible && !cur_owes && !take) || preempt);
  assign clear_cur      = !switch_to_head && !pick_valid && cur_finished && !prefetch_granted;
  assign cur_change     = switch_to_head || cur_finished || switch_to_pick || clear_cur;

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_valid   <= 1'b0;
      cur_entry   <= '0;
      drain_state <= DRAIN_READ_NEEDED;
    end else if (switch_to_head) begin
      cur_valid   <= 1'b1;
      cur_entry   <= job_entry;
      drain_state <= DRAIN_COPY;
    end else if (cur_finished && prefetch_granted) begin
      cur_entry   <= pf_entry;
      drain_state <= DRAIN_READ_ISSUED;
    end else if (switch_to_pick) begin
      cur_valid   <= 1'b1;
      cur_entry   <= pick;
      drain_state <= DRAIN_READ_NEEDED;
    end else if (clear_cur) begin
      cur_valid   <= 1'b0;
    end else begin
      case (drain_state)
        DRAIN_READ_NEEDED: drain_state <= read_grant ? DRAIN_READ_ISSUED : DRAIN_READ_NEEDED;
        default:           drain_state <= DRAIN_LOADED;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (switch_to_pick) begin
      cur_slot <= pick_slot;
    end
  end

  // HEAD WORDS OWED
  // A match clears the entry's record, and every head group taken or refused writes what it still owes.
  // The owed words are always the lowest ones left in the bitmap, so a count is kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      owed      <= '0;
      owed_port <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (match_any && match_winner[e]) begin
          owed[e]      <= '0;
          owed_port[e] <= '0;
        end else if (job_entry[e] && take && sel_head) begin
          owed[e]      <= owed_count;
          owed_port[e] <= owed_ports;
        end else if (job_entry[e] && head_refused) begin
          owed[e]      <= refused_count;
          owed_port[e] <= refused_ports;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_number <= '0;
    end else if (head_advance) begin
      for (int e = 0; e < N; e++) begin
        if (job_entry[e]) begin
          stage_number <= 4'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pf_valid <= 1'b0;
    end else begin
      pf_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pf_entry <= pick;
    pf_slot  <= pick_slot;
  end

  assign read_valid = (cur_valid && drain_state == DRAIN_READ_NEEDED) || prefetch;
  assign read_slot  = (drain_state == DRAIN_READ_NEEDED) ? cur_slot : pf_slot;
  assign drain_copy = cur_valid && drain_state == DRAIN_COPY;
  assign drain_load = cur_valid && drain_state == DRAIN_READ_ISSUED;

  // NEXT JOB
  // A matched line's job goes first. Then the rest of the head group in the head stage, after each
  // group of a current line that owes head words too. Otherwise the job of this group goes on, or the
  // job read ahead follows it, or the current job comes back once a head group is through.
  logic job_continue;
  logic job_load_head;
  logic job_load_stage;
  logic job_load_other;

  assign stage_pending  = (|stage_owed || |(stage_entry & entry_rest)) && |(stage_entry & owed_eligible)
                          && !(job_valid && |(job_entry & stage_entry))
                          && !(cur_valid && |(cur_entry & stage_entry)) && !head_advance;
  assign job_load_stage = !match_any && stage_pending && !(job_valid && job_head && !take);
  assign job_continue   = job_valid && !job_load_stage
                          && (take ? !done && (!job_fresh || switch_to_head) && !switch_to_pick
                                   : !job_fresh && !switch_to_pick);
  assign job_load_head  = match_any && candidate_loaded[0];
  assign job_load_other = (cur_finished && prefetch_granted) || (cur_valid && !cur_change && !job_continue);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= job_load_head || job_load_stage || job_continue || job_load_other;
    end
  end

  // The late choice between going on and a new job is the last mux before the registers.
  logic [15:0]  fresh_bitmap;
  logic [4:0]   fresh_total;
  logic         fresh_last_word;
  logic         fresh_last_group;
  logic         fresh_carry;
  logic         fresh_first_done;
  logic [1:0]   fresh_level;
  logic         fresh_elem64;
  logic         fresh_ranged;
  logic         fresh_next;
  logic [N-1:0] fresh_entry;
  logic [15:0]  kept_bitmap;
  logic [4:0]   kept_total;
  logic         kept_last_word;
  logic         kept_last_group;
  logic         kept_carry;
  logic         kept_first_done;
  logic [15:0]  kept_first_sent;
  logic [15:0]  fresh_first_sent;
  logic         fresh_rest_pairs;

  // A job loaded back from the buffer takes up the head words that it still owes.
  logic [LANES-1:0] fresh_rest;

  always_comb begin
    logic [2:0] count;
    count = '0;
    for (int e = 0; e < N; e++) begin
      count = count | (owed[e] & {3{other_select[e]}});
    end
    fresh_rest = lanes_of(count);
  end

  always_comb begin
    int k;
    k                = (job_load_head || job_load_stage) ? 0 : 1;
    fresh_entry      = job_load_head ? match_winner : job_load_stage ? stage_entry : other_select;
    fresh_bitmap     = candidate_bitmap[k];
    fresh_total      = candidate_total[k];
    fresh_last_word  = candidate_last_word[k];
    fresh_last_group = candidate_last_group[k];
    fresh_carry      = candidate_carry[k];
    fresh_first_done = candidate_first_done[k];
    fresh_first_sent = candidate_first_sent[k];
    fresh_rest_pairs = candidate_rest[k];
    fresh_level      = candidate_level[k];
    fresh_elem64     = candidate_elem64[k];
    fresh_ranged     = candidate_ranged[k];
    fresh_next       = candidate_next[k];
  end

  always_comb begin
    kept_bitmap     = job_bitmap;
    kept_total      = job_total;
    kept_last_word  = job_last_word;
    kept_last_group = job_last_group;
    kept_carry      = job_carry_flag;
    kept_first_done = job_first_done;
    kept_first_sent = job_first_sent;
    if (take) begin
      kept_bitmap     = remaining;
      kept_total      = total_after;
      kept_last_word  = total_after == 5'd1 && (job_elem64 ? job_bitmap[14] : job_bitmap[15]);
      kept_last_group = last_group_of(total_after, carry_left, job_ranged, job_next_level);
      kept_carry      = carry_left;
      kept_first_done = carry_sent_after;
      kept_first_sent = sent_after & remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (job_continue && !job_load_head) begin
      job_head       <= take ? head_rest : job_head;
      job_fresh      <= 1'b0;
      job_again      <= 1'b0;
      job_head_lanes <= take ? rest_lanes : job_head_lanes;
      job_bitmap     <= kept_bitmap;
      job_total      <= kept_total;
      job_last_word  <= kept_last_word;
      job_last_group <= kept_last_group;
      job_carry_flag <= kept_carry;
      job_first_done <= kept_first_done;
      job_first_sent <= kept_first_sent;
    end else begin
      job_head       <= job_load_head || job_load_stage || |fresh_rest || fresh_rest_pairs;
      job_fresh      <= job_load_head || job_load_stage;
      job_again      <= job_load_stage;
      job_head_lanes <= job_load_head ? '1 : job_load_stage ? stage_owed : fresh_rest;
      job_entry      <= fresh_entry;
      job_bitmap     <= fresh_bitmap;
      job_total      <= fresh_total;
      job_last_word  <= fresh_last_word;
      job_last_group <= fresh_last_group;
      job_carry_flag <= fresh_carry;
      job_first_done <= fresh_first_done;
      job_first_sent <= fresh_first_sent;
      job_level      <= fresh_level;
      job_elem64     <= fresh_elem64;
      job_ranged     <= fresh_ranged;
      job_next_level <= fresh_next;
    end
  end

  // S2: POSITIONS
  // The payload of the group's entry is read through the job register's select, off the take path.
  logic        s2_clk;
  logic [3:0]  select_number;

  always_comb begin
    select_number = '0;
    for (int e = 0; e < N; e++) begin
      if (job_entry[e]) begin
        select_number = 4'(e);
      end
    end
  end

  ipf_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (job_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= take && any_lane;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_head         <= sel_head;
    s2_fresh        <= job_fresh;
    s2_leaf         <= !target_next;
    s2_ranged       <= kind_ranged;
    s2_straddle     <= straddle;
    s2_first_only   <= first_only;
    s2_lines        <= first_lines;
    s2_carry_sel    <= first_only ? start_carry : carry_pending;
    s2_reserved     <= reserve_select;
    s2_target       <= target;
    s2_position     <= position;
    s2_carry        <= job_carry;
    s2_line         <= job_line;
    s2_number       <= job_number;
    s2_level        <= job_level;
    s2_entry        <= select_number;
    s2_target_base  <= job_target_base;
    s2_target_bound <= job_target_bound;
    s2_shift        <= job_shift;
    s2_elem64       <= job_elem64;
    s2_paged        <= job_paged;
    s2_page_2mb     <= job_page_2mb;
    s2_next_number  <= job_next;
  end

  // S3: WORDS
  // A 64-bit element takes the word at its position and the one above it. Bit 6 of each sum is found
  // here already from the low seven bits, so that each port's share of the leaves is known a stage early.
  logic                    s3_clk;
  logic [511:0]            source;
  logic [LANES-1:0][63:0]  value;
  logic [LANES-1:0]        port_bit;

  assign source = s2_fresh ? head_line : drain_line;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [31:0] low;
      logic [31:0] high;
      low  = '0;
      high = '0;
      for (int p = 0; p < 16; p++) begin
        low = low | (source[32*p +: 32] & {32{s2_position[j][p]}});
      end
      for (int p = 0; p < 15; p++) begin
        high = high | (source[32*(p+1) +: 32] & {32{s2_position[j][p]}});
      end
      value[j] = {s2_elem64 ? high : 32'h0, low};
    end
    if (s2_carry_sel) begin
      value[0] = s2_carry;
      if (LANES > 2 && !s2_lines) begin
        value[LANE2] = s2_carry;
      end
    end
    for (int j = 0; j < LANES; j++) begin
      logic [6:0] scaled_low;
      logic       carry_6;
      scaled_low  = value[j][6:0] << s2_shift;
      carry_6     = 7'(s2_target_base[5:0]) + 7'(scaled_low[5:0]) >= 7'd64;
      port_bit[j] = s2_target_base[6] ^ scaled_low[6] ^ carry_6 ^ (s2_ranged && !s2_lines && j == 2);
    end
  end

  // Each port's share of the group's leaves, registered with S3 for the queue counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_queue    <= '0;
      s3_port_any <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [LANES-1:0] port;
        logic [2:0]       count;
        for (int j = 0; j < LANES; j++) begin
          port[j] = s2_target[j] && port_bit[j] == 1'(p);
        end
        count          = (s2_valid && s2_leaf) ? count_ones(port) : '0;
        s3_queue[p]    <= (s2_head_claim[p] && count != '0) ? count - 3'd1 : count;
        s3_port_any[p] <= count != '0;
      end
    end
  end

  logic [48:6]   next_line;
  logic [48:6]   base_next;
  logic [48:0]   base_less;

  ipf_adder #(
    .WIDTH (43)
  ) u_next_line (
    .a   ({1'b0, s2_line}),
    .b   (43'd1),
    .sum (next_line)
  );

  ipf_adder #(
    .WIDTH (43)
  ) u_base_next (
    .a   ({1'b0, s2_target_base[47:6]}),
    .b   (43'd1),
    .sum (base_next)
  );

  // Adding all ones subtracts one, in 49-bit two's complement.
  ipf_adder #(
    .WIDTH (49)
  ) u_base_less (
    .a   ({1'b0, s2_target_base}),
    .b   ('1),
    .sum (base_less)
  );

  ipf_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_head         <= s2_head;
    s3_leaf         <= s2_leaf;
    s3_ranged       <= s2_ranged;
    s3_straddle     <= s2_straddle;
    s3_first_only   <= s2_first_only;
    s3_lines        <= s2_lines;
    s3_reserved     <= s2_reserved;
    s3_target       <= s2_target;
    s3_value        <= value;
    s3_carry_port   <= port_bit[0];
    s3_next_line    <= next_line;
    s3_number       <= s2_number;
    s3_level        <= s2_level;
    s3_entry        <= s2_entry;
    s3_target_base  <= s2_target_base;
    s3_base_less    <= base_less;
    s3_base_next    <= {base_next, s2_target_base[5:0]};
    s3_target_bound <= s2_target_bound;
    s3_shift        <= s2_shift;
    s3_paged        <= s2_paged;
    s3_page_2mb     <= s2_page_2mb;
    s3_next_number  <= s2_next_number;
  end

  // S4: SCALE AND ADD
  // The sum keeps its carry, and index bits shifted past bit 47 count as a carry too. Lane 1 of a ranged
  // pair adds the base less one and so gives the last byte of its range.
  logic                    s4_clk;
  logic [LANES-1:0][47:0]  sum;
  logic [LANES-1:0]        carry_out;
  logic [LANES-1:0]        scaled_over;
  logic [47:12]            floor;
  logic                    floor_none;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane_sum
    logic [66:0] scaled;
    logic [48:0] base;
    logic [48:0] full;

    assign scaled = {3'b000, s3_value[j]} << s3_shift;

    always_comb begin
      base = {1'b0, s3_target_base};
      if (s3_ranged && !s3_lines && j == 1) begin
        base = s3_base_less;
      end else if (s3_ranged && !s3_lines && j == LANE2 && LANES > 2) begin
        base = s3_base_next;
      end
    end

    ipf_adder #(
      .WIDTH (49)
    ) u_sum (
      .a   (base),
      .b   ({1'b0, scaled[47:0]}),
      .sum (full)
    );

    assign sum[j]         = full[47:0];
    assign carry_out[j]   = full[48] || |scaled[66:48];
    assign scaled_over[j] = |scaled[66:48];
  end

  // A pair is open when its end lies above its start. Each lane but the last starts a pair when a group
  // sends first lines only.
  logic             pair_open;
  logic [LANES-1:0] lane_open;

  ipf_less_than #(
    .WIDTH (64)
  ) u_pair_open (
    .a    (s3_value[0]),
    .b    (s3_value[1]),
    .less (pair_open)
  );

  assign lane_open[0]         = pair_open;
  assign lane_open[LANES-1]   = 1'b0;

  for (genvar j = 1; j < LANES - 1; j++) begin : gen_lane_open
    ipf_less_than #(
      .WIDTH (64)
    ) u_lane_open (
      .a    (s3_value[j]),
      .b    (s3_value[j+1]),
      .less (lane_open[j])
    );
  end

  // The floor of a paged target lies one page below its bound. The top bit of each difference is set when
  // the bound lies within the first page, and then there is no floor.
  logic [48:12] floor_4k;
  logic [48:21] floor_2m;

  ipf_adder #(
    .WIDTH (37)
  ) u_floor_4k (
    .a   ({1'b0, s3_target_bound[47:12]}),
    .b   ('1),
    .sum (floor_4k)
  );

  ipf_adder #(
    .WIDTH (28)
  ) u_floor_2m (
    .a   ({1'b0, s3_target_bound[47:21]}),
    .b   ('1),
    .sum (floor_2m)
  );

  assign floor      = s3_page_2mb ? {floor_2m[47:21], s3_target_bound[20:12]} : floor_4k[47:12];
  assign floor_none = s3_page_2mb ? floor_2m[48] : floor_4k[48];

  ipf_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_head         <= s3_head;
    s4_leaf         <= s3_leaf;
    s4_ranged       <= s3_ranged;
    s4_straddle     <= s3_straddle;
    s4_first_only   <= s3_first_only;
    s4_lines        <= s3_lines;
    s4_lane_open    <= lane_open;
    s4_reserved     <= s3_reserved;
    s4_pair_open    <= pair_open;
    s4_target       <= s3_target;
    s4_sum          <= sum;
    s4_carry_out    <= carry_out;
    s4_scaled_over  <= scaled_over;
    s4_carry        <= s3_value[0];
    s4_carry_port   <= s3_carry_port;
    s4_next_line    <= s3_next_line;
    s4_number       <= s3_number;
    s4_level        <= s3_level;
    s4_entry        <= s3_entry;
    s4_target_bound <= s3_target_bound;
    s4_floor        <= floor;
    s4_floor_none   <= floor_none;
    s4_paged        <= s3_paged;
    s4_next_number  <= s3_next_number;
  end

  // RANGE OF A PAIR
  // A pair whose first sum carries gives nothing. An end that carries walks to the top of the space,
  // where the 16-line limit stops it first.
  logic [47:6]  range_last_line;
  logic [3:0]   range_last_word;
  logic [47:6]  range_second_line;
  logic         range_one_line;
  logic         range_two_lines;
  logic [15:0]  range_words;
  logic         range_open;


  assign range_last_line = s4_carry_out[1] ? '1 : s4_sum[1][47:6];
  assign range_last_word = s4_carry_out[1] ? 4'd15 : s4_sum[1][5:2];
  assign range_one_line  = range_last_line == s4_sum[0][47:6];

  ipf_plus_one_equal #(
    .WIDTH (42)
  ) u_two_lines (
    .a     (s4_sum[0][47:6]),
    .b     (range_last_line),
    .equal (range_two_lines)
  );

  ipf_adder #(
    .WIDTH (42)
  ) u_second_line (
    .a   (s4_sum[0][47:6]),
    .b   (42'd1),
    .sum (range_second_line)
  );

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      range_words[w] = 4'(w) >= s4_sum[0][5:2] && (!range_one_line || 4'(w) <= range_last_word);
    end
  end

  assign range_open = s4_valid && s4_ranged && !s4_straddle && s4_pair_open && !s4_carry_out[0];

  // S5: BOUND CHECK AND MERGE
  // Equal leaf lines within one group are merged here, the lowest lane kept.
  logic                    s5_clk;
  logic [LANES-1:0]        in_bounds;
  logic [LANES-1:0]        keep;

  // Lane 2 of a pair is checked at the first byte of its line.
  logic [LANES-1:0] below_bound;
  logic [LANES-1:0] below_floor;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane_bound
    logic [47:0] address;

    assign address = (s4_ranged && !s4_lines && j == LANE2 && LANES > 2) ? {s4_sum[j][47:6], 6'd0} : s4_sum[j];

    ipf_less_than #(
      .WIDTH (48)
    ) u_bound (
      .a    (address),
      .b    (s4_target_bound),
      .less (below_bound[j])
    );

    ipf_less_than #(
      .WIDTH (48)
    ) u_floor (
      .a    (address),
      .b    ({s4_floor, s4_target_bound[11:0]}),
      .less (below_floor[j])
    );
  end

  // A paged single-valued target wraps at 2^48, because a learned base may lie below the array's offset,
  // and its page floor then decides. Only a scaled index of 2^48 or more drops it. The choice is made here
  // from registered flags to keep it off the sum's carry path.
  logic [LANES-1:0] carry_drop;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      carry_drop[j] = (s4_paged && !s4_ranged) ? s4_scaled_over[j] : s4_carry_out[j];
      in_bounds[j]     = s4_target[j] && !carry_drop[j] && below_bound[j]
                         && !(s4_paged && !s4_floor_none && below_floor[j]);
    end
    if (s4_lines) begin
      in_bounds = in_bounds & s4_lane_open;
    end else if (s4_ranged && !range_open) begin
      in_bounds = '0;
    end
    if (s4_ranged && !s4_lines && LANES > 2 && range_one_line) begin
      in_bounds[LANE2] = 1'b0;
    end
    keep = in_bounds;
    if (!s4_ranged || s4_lines) begin
      for (int j = 1; j < LANES; j++) begin
        for (int i = 0; i < j; i++) begin
          if (in_bounds[i] && s4_sum[i][47:6] == s4_sum[j][47:6]) begin
            keep[j] = 1'b0;
          end
        end
      end
    end
  end

  ipf_clock_gate u_s5_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && (|s4_target || s4_straddle);
    end
  end

  always_ff @(posedge s5_clk) begin
    s5_head     <= s4_head;
    s5_leaf     <= s4_leaf && !s4_straddle;
    s5_next     <= !s4_leaf && !s4_straddle;
    s5_straddle <= s4_straddle;
    s5_reserved <= s4_reserved;
    s5_keep     <= keep;
    for (int j = 0; j < LANES; j++) begin
      s5_line[j] <= s4_sum[j][47:6];
    end
    if (s4_straddle) begin
      s5_line[0] <= s4_next_line[47:6];
    end
    s5_bitmap   <= s4_ranged ? range_words : 16'h0001 << s4_sum[0][5:2];
    s5_carry    <= s4_carry;
    s5_carry_port <= s4_carry_port;
    s5_line_end <= s4_next_line[48];
    s5_number   <= s4_straddle ? s4_number : s4_next_number;
    s5_level    <= s4_straddle ? s4_level : s4_level + 2'd1;
    s5_entry    <= s4_entry;
  end

  // EXTRACTION REQUESTS
  // A straddling pair asks for the next line through its own entry, which it has held since selection.
  // The request's valid is registered in the tracker, where it selects the merge compare's operand, so
  // that the select does not cross from here in the cycle of the compare.
  assign xreq_valid_next  = s4_valid && (s4_straddle ? !s4_next_line[48] : !s4_leaf && keep[0]);
  assign xreq_line        = s5_line[0];
  assign xreq_number      = s5_number;
  assign xreq_level       = s5_level;
  assign xreq_bitmap      = s5_straddle ? 16'h0000 : s5_bitmap;
  assign xreq_head        = s5_head && s5_next;
  assign xreq_reserved    = s5_next;
  assign xreq_carry_valid = s5_straddle;
  assign xreq_carry       = s5_carry;
  assign xreq_carry_port  = s5_carry_port;
  assign xreq_reuse       = s5_straddle;
  assign xreq_entry       = s5_entry;
  assign hold_free        = s5_valid && s5_straddle && s5_line_end;
  assign reserve_cancel   = s5_valid && s5_next && s5_reserved && !s5_keep[0];

  // LEAF PREFETCHES
  assign leaf_valid = (s5_valid && s5_leaf) ? s5_keep : '0;
  assign leaf_line  = s5_line;
  assign leaf_head  = s5_head;

  // WALK SLOTS
  logic [WALKS-1:0]          w_valid;
  logic [WALKS-1:0][47:6]    w_line;
  logic [WALKS-1:0][5:0]     w_next_number;
  logic [WALKS-1:0][1:0]     w_level;

  logic                      walk_start;
  int                        start_class;

  logic                      walk_two;             // lines 0 and 1 went through the lanes
  logic [47:6]               range_third_line;

  ipf_adder #(
    .WIDTH (42)
  ) u_third_line (
    .a   (s4_sum[0][47:6]),
    .b   (42'd2),
    .sum (range_third_line)
  );

  assign walk_two    = LANES > 2 && s4_leaf;
  assign walk_start  = range_open && !s4_first_only && !range_one_line && !(walk_two && range_two_lines);
  assign start_class = walk_class(!s4_leaf, s4_level);

  for (genvar c = 0; c < WALKS; c++) begin : gen_walk_free
    logic in_flight;

    assign in_flight = (s2_valid && s2_ranged && !s2_straddle && !s2_first_only
                        && walk_class(!s2_leaf, s2_level) == c)
                       || (s3_valid && s3_ranged && !s3_straddle && !s3_first_only
                           && walk_class(!s3_leaf, s3_level) == c)
                       || (s4_valid && s4_ranged && !s4_straddle && !s4_first_only
                           && walk_class(!s4_leaf, s4_level) == c);
    assign walk_free[c] = !w_valid[c] && !in_flight;
  end

  // WALK STEP
  // Leaf walks go first, then the deeper level. A next-level walk waits for its tracker entry. Each
  // slot checks its own line against the bound, the floor and the range's end, and the step only picks
  // the results of the slot it serves.
  logic                 out_free;

  logic [WALKS-1:0]     step_ready;
  logic [WALKS-1:0]     step_select;
  logic [WALKS-1:0]     slot_drop;
  logic [WALKS-1:0]     slot_last;
  logic [WALKS-1:0][15:0]  slot_bitmap;
  logic [47:6]          step_line;
  logic                 step_drop;
  logic                 step_last;
  logic [15:0]          step_bitmap;
  logic                 step_leaf;
  logic                 step_emit;
  logic                 step_advance;
  logic [5:0]           step_number;
  logic [1:0]           step_level;

  // The selection stage may reserve an entry this cycle, known only late, so the walk leaves room for it
  // whenever the selected job could take one.
  logic [N-1:0]         entry_may_reserve;
  logic                 select_may_reserve;

  for (genvar e = 0; e < N; e++) begin : gen_may_reserve
    assign entry_may_reserve[e] = entry_next[e]
                                  && (entry_level[e] == 2'd0 ? room_for_level[1] : room_for_level[2]);
  end

  assign select_may_reserve = job_valid && |(job_entry & entry_may_reserve);

  assign step_ready[WALK_LEAF]   = w_valid[WALK_LEAF];
  assign step_ready[WALK_LEVEL0] = w_valid[WALK_LEVEL0]
                                   && (select_may_reserve ? entry_room >= 5'd3 : room_for_level[1]);
  assign step_ready[WALK_LEVEL1] = w_valid[WALK_LEVEL1]
                                   && (select_may_reserve ? room_for_level[1] : room_for_level[2]);

  always_comb begin
    step_select = '0;
    if (step_ready[WALK_LEAF]) begin
      step_select[WALK_LEAF] = 1'b1;
    end else if (step_ready[WALK_LEVEL1]) begin
      step_select[WALK_LEVEL1] = 1'b1;
    end else if (step_ready[WALK_LEVEL0]) begin
      step_select[WALK_LEVEL0] = 1'b1;
    end
  end

  always_comb begin
    step_line   = '0;
    step_drop   = 1'b0;
    step_last   = 1'b0;
    step_bitmap = '0;
    step_number = '0;
    step_level  = '0;
    for (int c = 0; c < WALKS; c++) begin
      if (step_select[c]) begin
        step_line   = w_line[c];
        step_drop   = slot_drop[c];
        step_last   = slot_last[c];
        step_bitmap = slot_bitmap[c];
        step_number = w_next_number[c];
        step_level  = w_level[c];
      end
    end
    step_leaf = step_select[WALK_LEAF];
  end

  assign step_emit    = |step_select && !step_drop && out_free;
  assign step_advance = |step_select && (step_drop || out_free);
  assign reserve_walk = step_emit && !step_leaf;

  for (genvar c = 0; c < WALKS; c++) begin : gen_walk
    logic walk_clk;
    logic load;

    assign load = walk_start && start_class == c;

    ipf_clock_gate u_gate (
      .clk       (clk),
      .enable    (load || (step_advance && step_select[c])),
      .scan_en   (scan_en),
      .gated_clk (walk_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        w_valid[c] <= 1'b0;
      end else if (load) begin
        w_valid[c] <= 1'b1;
      end else if (step_advance && step_select[c] && step_last) begin
        w_valid[c] <= 1'b0;
      end
    end

    logic [47:6]   line_q;
    logic [47:6]   last_line_q;
    logic [3:0]    count_q;
    logic [3:0]    last_word_q;
    logic [47:0]   bound_q;
    logic [47:12]  floor_q;
    logic          floor_none_q;
    logic          paged_q;
    logic [5:0]    next_number_q;
    logic [1:0]    level_q;
    logic [47:6]   line_next;

    ipf_adder #(
      .WIDTH (42)
    ) u_line_next (
      .a   (line_q),
      .b   (42'd1),
      .sum (line_next)
    );

    // The lanes have sent the range's first line, and the second one of a leaf walk.
    always_ff @(posedge walk_clk) begin
      if (load) begin
        line_q        <= walk_two ? range_third_line : range_second_line;
        last_line_q   <= range_last_line;
        count_q       <= walk_two ? 4'd2 : 4'd1;
        last_word_q   <= range_last_word;
        bound_q       <= s4_target_bound;
        floor_q       <= s4_floor;
        floor_none_q  <= s4_floor_none;
        paged_q       <= s4_paged;
        next_number_q <= s4_next_number;
        level_q       <= s4_level + 2'd1;
      end else begin
        line_q        <= line_next;
        count_q       <= count_q + 4'd1;
      end
    end

    assign w_line[c]        = line_q;
    assign w_next_number[c] = next_number_q;
    assign w_level[c]       = level_q;

    // SLOT CHECKS
    logic line_below_bound;
    logic line_below_floor;
    logic last_line;

    ipf_less_than #(
      .WIDTH (48)
    ) u_bound (
      .a    ({line_q, 6'd0}),
      .b    (bound_q),
      .less (line_below_bound)
    );

    ipf_less_than #(
      .WIDTH (48)
    ) u_floor (
      .a    ({line_q, 6'd0}),
      .b    ({floor_q, bound_q[11:0]}),
      .less (line_below_floor)
    );

    assign last_line    = line_q == last_line_q;
    assign slot_drop[c] = !line_below_bound || (paged_q && !floor_none_q && line_below_floor);
    assign slot_last[c] = last_line || count_q == 4'(WALK_LINES - 1) || !line_below_bound;

    assign slot_bitmap[c] = last_line ? 16'hffff >> (4'd15 - last_word_q) : 16'hffff;
  end

  // WALK OUTPUT
  // Two entries, so that the next step starts from registered state while the port takes the front line
  // late in the cycle. The front entry always drives the outputs, and the back entry moves up when the
  // front one is taken.
  typedef struct packed {
    logic [47:6] line;
    logic        leaf;
    logic [15:0] bitmap;
    logic [5:0]  number;
    logic [1:0]  level;
  } walk_out_t;

  walk_out_t  step_out;
  walk_out_t  front;
  walk_out_t  back;
  logic       front_valid;
  logic       back_valid;
  logic       front_taken;
  logic       front_load;
  logic       back_load;
  logic       front_clk;
  logic       back_clk;

  assign step_out    = '{line: step_line, leaf: step_leaf, bitmap: step_bitmap, number: step_number,
                         level: step_level};
  assign out_free    = !back_valid;
  assign front_taken = front_valid && (front.leaf ? walk_leaf_taken : wreq_taken);
  assign front_load  = (!front_valid || front_taken) && (back_valid || step_emit);
  assign back_load   = step_emit && front_valid && !front_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      if (!front_valid || front_taken) begin
        front_valid <= back_valid || step_emit;
      end
      if (back_load) begin
        back_valid <= 1'b1;
      end else if (front_taken) begin
        back_valid <= 1'b0;
      end
    end
  end

  ipf_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_load),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  ipf_clock_gate u_back_gate (
    .clk       (clk),
    .enable    (back_load),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  always_ff @(posedge front_clk) begin
    front <= back_valid ? back : step_out;
  end

  always_ff @(posedge back_clk) begin
    back <= step_out;
  end

  assign walk_leaf_valid = front_valid && front.leaf;
  assign walk_leaf_line  = front.line;
  assign wreq_valid      = front_valid && !front.leaf;
  assign wreq_line       = front.line;
  assign wreq_number     = front.number;
  assign wreq_level      = front.level;
  assign wreq_bitmap     = front.bitmap;

endmodule
