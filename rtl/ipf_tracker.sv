// Outstanding index-line requests, their merge and fill compares, and the jobs they leave for extraction.
module ipf_tracker
  import ipf_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  // FILL MATCH
  input  logic                               line_valid,
  input  logic [47:6]                        line_addr,
  output logic                               match_any,
  output logic [TRACKER_ENTRIES-1:0]         match_winner,   // one-hot, lowest entry hit
  input  logic [6:0]                         fill_slot,

  // CONTEXT REQUESTS
  input  logic                               request_valid,
  input  logic [47:6]                        request_line,
  input  logic [5:0]                         request_number,
  input  logic [15:0]                        request_bitmap,
  output logic                               request_ready,

  // DESCRIPTOR READS
  output logic                               read_valid,
  output logic [5:0]                         read_number,
  input  logic                               read_ready,
  input  logic                               read_data_valid,
  input  logic                               read_desc_ok,
  input  ipf_desc_t                          read_desc,
  input  logic [DESCRIPTORS-1:0]             desc_valid,     // valid bits of the table, registered

  // EXTRACTION REQUESTS
  input  logic                               xreq_valid_next, // valid of the next cycle's request
  input  logic [47:6]                        xreq_line,
  input  logic [5:0]                         xreq_number,
  input  logic [1:0]                         xreq_level,
  input  logic [15:0]                        xreq_bitmap,
  input  logic                               xreq_head,
  input  logic                               xreq_reserved,
  input  logic                               xreq_carry_valid,
  input  logic [63:0]                        xreq_carry,
  input  logic                               xreq_carry_port,
  input  logic                               xreq_reuse,     // straddle request from a held entry
  input  logic [3:0]                         xreq_entry,
  input  logic                               hold_free,      // held entry gives up its straddle request

  // WALK REQUESTS
  input  logic                               wreq_valid,
  input  logic [47:6]                        wreq_line,
  input  logic [5:0]                         wreq_number,
  input  logic [1:0]                         wreq_level,
  input  logic [15:0]                        wreq_bitmap,
  output logic                               wreq_taken,

  // ENTRY RESERVATIONS
  input  logic                               reserve_select,
  input  logic                               reserve_walk,
  input  logic                               reserve_cancel,
  output logic [4:0]                         entry_room,     // registered, free entries less reserved ones

  // JOB PAYLOAD READ PORT
  input  logic [TRACKER_ENTRIES-1:0]         job_select,
  output logic [63:0]                        job_carry,
  output logic [5:0]                         job_number,
  output logic [47:6]                        job_line,
  output logic [47:0]                        job_target_base,
  output logic [47:0]                        job_target_bound,
  output logic [1:0]                         job_shift,
  output logic                               job_paged,
  output logic                               job_page_2mb,
  output logic [5:0]                         job_next,

  // JOB STATUS
  output logic [TRACKER_ENTRIES-1:0]         entry_ready,    // served, descriptor loaded, slot known
  output logic [TRACKER_ENTRIES-1:0]         entry_loaded,
  output logic [TRACKER_ENTRIES-1:0]         entry_work,
  output logic [TRACKER_ENTRIES-1:0][15:0]   entry_bitmap,
  output logic [TRACKER_ENTRIES-1:0]         entry_carry,    // a carried value waits for its pair
  output logic [TRACKER_ENTRIES-1:0]         entry_first_done, // first line of the carried pair already sent
  output logic [TRACKER_ENTRIES-1:0][15:0]   entry_first_sent, // pairs whose first line is already sent
  output logic [TRACKER_ENTRIES-1:0]         entry_ranged,
  output logic [TRACKER_ENTRIES-1:0]         entry_elem64,
  output logic [TRACKER_ENTRIES-1:0]         entry_next,     // targets are index lines of the next level
  output logic [TRACKER_ENTRIES-1:0]         entry_unsent,
  output logic [TRACKER_ENTRIES-1:0][1:0]    entry_level,
  output logic [TRACKER_ENTRIES-1:0][6:0]    entry_slot,
  output logic [TRACKER_ENTRIES-1:0][6:0]    entry_base_low, // target base, bits 6 to 0
  output logic [TRACKER_ENTRIES-1:0][1:0]    entry_shift,
  output logic [TRACKER_ENTRIES-1:0]         entry_carry_port,

  // JOB WRITEBACK
  input  logic                               wb_valid,
  input  logic [TRACKER_ENTRIES-1:0]         wb_entry,
  input  logic [15:0]                        wb_bitmap,
  input  logic                               wb_carry_clear,
  input  logic                               wb_done,
  input  logic                               wb_hold,
  input  logic                               wb_first_done,
  input  logic [15:0]                        wb_first_sent,

  // SLOT RELEASE
  output logic                               release_valid,
  output logic [6:0]                         release_slot,

  // INDEX-LINE REQUESTS
  output logic [1:0]                         index_valid,
  output logic [1:0][47:6]                   index_line,
  output logic [1:0]                         index_head,
  input  logic [1:0]                         index_taken
);

  localparam int N = TRACKER_ENTRIES;

  // ENTRY STATE
  logic [N-1:0]        match_hit;
  logic [N-1:0]        st_wait;
  logic [N-1:0]        st_served;
  logic [N-1:0]        st_hold;
  logic [N-1:0]        st_unsent;
  logic [N-1:0]        st_head;
  logic [N-1:0]        st_loaded;
  logic [N-1:0]        st_read;           // descriptor read still to be issued
  logic [N-1:0]        carry_flag;
  logic [N-1:0]        first_done;
  logic [N-1:0][15:0]  first_sent;
  logic [N-1:0][9:0]   age;
  logic [N-1:0][15:0]  bitmap;

  // ENTRY PAYLOAD
  logic [N-1:0][47:6]  e_line;
  logic [N-1:0][5:0]   e_number;
  logic [N-1:0][1:0]   e_level;
  logic [N-1:0][63:0]  e_carry;
  logic [N-1:0]        e_carry_port;
  logic [N-1:0][6:0]   e_slot;
  logic [N-1:0][47:0]  e_target_base;
  logic [N-1:0][47:0]  e_target_bound;
  logic [N-1:0][1:0]   e_shift;
  logic [N-1:0]        e_elem64;
  logic [N-1:0]        e_ranged;
  logic [N-1:0]        e_paged;
  logic [N-1:0]        e_page_2mb;
  logic [N-1:0]        e_next_valid;
  logic [N-1:0][5:0]   e_next;

  // Lowest set bit, one-hot, as one OR reduction a bit so that it stays shallow.
  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    for (int i = 0; i < N; i++) begin
      logic [N-1:0] below;
      below     = (N)'((1 << i) - 1);
      lowest[i] = bits[i] && !(|(bits & below));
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

  function automatic logic [15:0] normalize(input logic [15:0] words, input logic elem64);
    // A 64-bit element is asked for by the bit of its lower word.
    for (int k = 0; k < 8; k++) begin
      normalize[2*k]   = words[2*k] || (elem64 && words[2*k+1]);
      normalize[2*k+1] = words[2*k+1] && !elem64;
    end
  endfunction

  // REQUEST SELECT
  // Extraction requests hold a reserved entry or reuse their own, so they are never refused. The extraction
  // and context requests are selected on the extraction request's valid alone, ahead of the walk output,
  // so that their merge compare does not wait for the walk output's valid. That valid is registered here
  // rather than in extraction, beside the 50 selects that it drives.
  logic          xreq_valid;
  logic [47:6]   direct_line;            // extraction or context request
  logic [5:0]    direct_number;
  logic [1:0]    direct_level;
  logic          req_valid;
  logic [47:6]   req_line;
  logic [5:0]    req_number;
  logic [1:0]    req_level;
  logic [15:0]   req_bitmap;
  logic          req_head;
  logic          req_reserved;
  logic          req_carry_valid;
  logic          req_reuse;
  logic [N-1:0]  free;
  logic [4:0]    free_count;
  logic [4:0]    reserved;
  logic [4:0]    reserved_base;          // without this cycle's reservations, which come late
  logic [4:0]    room_now;
  logic [5:0]    room_after;
  logic [5:0]    room_less_one;
  logic [5:0]    room_less_two;
  logic [5:0]    room_next;

  assign free_count = count16(free);

  assign free          = ~(st_wait | st_served | st_hold | st_unsent);
  assign room_now      = free_count - reserved;
  assign request_ready = !xreq_valid && !wreq_valid && entry_room >= 5'(CONTEXT_ROOM);
  assign wreq_taken    = wreq_valid && !xreq_valid;

  assign req_valid = xreq_valid || wreq_valid || (request_valid && request_ready);

  // REQUEST DESCRIPTOR CHECK
  // A request of level 1 or 2 whose descriptor is not valid still goes through the merge compare and the
  // allocation, but the entry it is given stays free, merges nothing and never reaches a port. The check
  // is a select of registered valid bits by registered numbers, so it arrives early, and it is kept off
  // the enables of the allocation and carry clock gates, which are among the worst setup paths.
  logic          xreq_desc_ok;
  logic          wreq_desc_ok;
  logic          req_ok;

  assign xreq_desc_ok = xreq_level == 2'd0 || desc_valid[xreq_number];
  assign wreq_desc_ok = desc_valid[wreq_number];
  assign req_ok       = xreq_valid ? xreq_desc_ok : (!wreq_valid || wreq_desc_ok);

  always_ff @(posedge clk) begin
    if (reset) begin
      xreq_valid <= 1'b0;
    end else begin
      xreq_valid <= xreq_valid_next;
    end
  end

  assign direct_line   = xreq_valid ? xreq_line : request_line;
  assign direct_number = xreq_valid ? xreq_number : request_number;
  assign direct_level  = xreq_valid ? xreq_level : 2'd0;

  always_comb begin
    req_line        = direct_line;
    req_number      = direct_number;
    req_level       = direct_level;
    req_bitmap      = request_bitmap;
    req_head        = 1'b0;
    req_reserved    = 1'b0;
    req_carry_valid = 1'b0;
    req_reuse       = 1'b0;
    if (xreq_valid) begin
      req_bitmap      = xreq_bitmap;
      req_head        = xreq_head;
      req_reserved    = xreq_reserved;
      req_carry_valid = xreq_carry_valid;
      req_reuse       = xreq_reuse;
    end else if (wreq_valid) begin
      req_line        = wreq_line;
      req_number      = wreq_number;
      req_level       = wreq_level;
      req_bitmap      = wreq_bitmap;
      req_reserved    = 1'b1;
    end
  end

  // MERGE COMPARE AND ALLOCATION
  // An entry about to time out takes no merge, so that a merged request is never lost with it.
  // It times out whether or not its descriptor read has landed.
  // The walk output is compared with the entries straight from its own registers, beside the compare of
  // the extraction or context request, and the walk output's valid only picks one of the two hit vectors.
  // A single compare behind the full select had that valid, its crossing from extraction and the
  // select's fanout ahead of 800 compare inputs, and that path set the allocation and carry gate enables.
  logic [N-1:0]  expiring;
  logic [N-1:0]  hit_direct;
  logic [N-1:0]  hit_walk;
  logic          take_direct;
  logic          take_walk;
  logic [N-1:0]  merge_hit;
  logic          merge;
  logic [N-1:0]  first_free;
  logic [N-1:0]  alloc;
  logic [N-1:0]  reuse_onehot;
  logic [N-1:0]  hold_release;
  logic          consume;

  assign take_direct = xreq_valid || (request_valid && request_ready);
  assign take_walk   = wreq_valid && !xreq_valid;

  for (genvar e = 0; e < N; e++) begin : gen_merge
    assign reuse_onehot[e] = xreq_entry == 4'(e);
    assign hold_release[e] = reuse_onehot[e] && ((xreq_valid && xreq_reuse) || hold_free);
    assign expiring[e]     = st_wait[e] && age[e] == 10'(TIMEOUT_CYCLES - 1);

    assign hit_direct[e] = e_line[e] == direct_line && e_number[e] == direct_number
                           && e_level[e] == direct_level;
    assign hit_walk[e]   = e_line[e] == wreq_line && e_number[e] == wreq_number && e_level[e] == wreq_level;

    assign merge_hit[e] = st_wait[e] && !expiring[e]
                          && ((take_direct && hit_direct[e]) || (take_walk && hit_walk[e]));
  end

  assign first_free = lowest(free);

  assign merge        = |merge_hit;
  assign alloc        = (req_valid && !merge) ? (req_reuse ? reuse_onehot : first_free) : '0;
  assign consume      = req_valid && req_reserved;
  assign reserved_base = reserved - 5'(consume) - 5'(reserve_cancel);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else if (reserve_select && reserve_walk) begin
      reserved <= reserved_base + 5'd2;
    end else if (reserve_select || reserve_walk) begin
      reserved <= reserved_base + 5'd1;
    end else begin
      reserved <= reserved_base;
    end
  end

  // ENTRY ROOM
  // The room is registered and takes off this cycle's accepted context request and new reservations, but
  // not the entries that come free, so it never overstates the room of the next cycle. The late
  // reservations only pick one of three ready differences.
  assign room_after    = 6'(room_now) - 6'(request_valid && request_ready);
  assign room_less_one = room_after - 6'd1;
  assign room_less_two = room_after - 6'd2;

  always_comb begin
    if (reserve_select && reserve_walk) begin
      room_next = room_less_two;
    end else if (reserve_select || reserve_walk) begin
      room_next = room_less_one;
    end else begin
      room_next = room_after;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_room <= '0;
    end else begin
      entry_room <= room_next[5] ? 5'd0 : room_next[4:0];
    end
  end

  // FILL COMPARE
  // This is one of the two fixed timings: a 42-bit compare for each entry, the priority select and the
  // register, with nothing else on the path.
  logic [N-1:0]  fill_hit;
  logic [N-1:0]  fill_winner;

  for (genvar e = 0; e < N; e++) begin : gen_fill
    assign fill_hit[e] = line_valid && st_wait[e] && e_line[e] == line_addr;
  end

  assign fill_winner = lowest(fill_hit);

  always_ff @(posedge clk) begin
    if (reset) begin
      match_any    <= 1'b0;
      match_hit    <= '0;
      match_winner <= '0;
    end else begin
      match_any    <= |fill_hit;
      match_hit    <= fill_hit;
      match_winner <= fill_winner;
    end
  end

  // A context keeps running on a descriptor that is invalidated after it was armed, so a level-0 entry
  // takes the row whatever its valid bit. The row was written after reset, since the context could only be
  // armed from a valid descriptor. A deeper level needs a valid descriptor.
  logic [N-1:0]  level0;

  for (genvar e = 0; e < N; e++) begin : gen_level0
    assign level0[e] = e_level[e] == 2'd0;
  end

  // DESCRIPTOR READS
  logic [N-1:0]  read_pick;
  logic [N-1:0]  read_inflight;
  logic          read_busy;

  assign read_pick = lowest(st_read);

  always_comb begin
    read_number = '0;
    for (int e = 0; e < N; e++) begin
      read_number = read_number | (e_number[e] & {6{read_pick[e]}});
    end
  end

  assign read_valid = |st_read;

  // An entry of level 1 or 2 whose descriptor turns out invalid at its read is withdrawn from the ports at
  // once, a cycle before the read data and its valid bit land.
  logic [N-1:0]  read_refused;

  assign read_refused = (read_ready && !desc_valid[read_number]) ? read_pick & ~level0 : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy     <= 1'b0;
      read_inflight <= '0;
    end else begin
      read_busy     <= read_valid && read_ready;
      read_inflight <= read_pick & ~expiring;
    end
  end

  // ENTRY STATE
  logic [N-1:0]  desc_write;
  logic [N-1:0]  desc_bad;
  logic [N-1:0]  wb_hit;
  logic [N-1:0]  index_sent;
  logic [1:0][N-1:0] index_stage;

  assign desc_write = (read_busy && read_data_valid) ? read_inflight : '0;
  assign desc_bad   = read_desc_ok ? '0 : desc_write & ~level0;
  assign wb_hit     = wb_valid ? wb_entry : '0;
  assign index_sent = (index_taken[0] ? index_stage[0] : '0) | (index_taken[1] ? index_stage[1] : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      st_wait    <= '0;
      st_served  <= '0;
      st_hold    <= '0;
      st_unsent  <= '0;
      st_head    <= '0;
      st_loaded  <= '0;
      st_read    <= '0;
      carry_flag <= '0;
      first_done <= '0;
      first_sent <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (alloc[e]) begin
          st_wait[e] <= req_ok;
        end else if (fill_hit[e] || expiring[e] || desc_bad[e]) begin
          st_wait[e] <= 1'b0;
        end

        if (wb_hit[e] && wb_done) begin
          st_served[e] <= 1'b0;
        end else if (fill_hit[e]) begin
          st_served[e] <= 1'b1;
        end

        if (wb_hit[e] && wb_hold) begin
          st_hold[e] <= 1'b1;
        end else if (hold_release[e]) begin
          st_hold[e] <= 1'b0;
        end

        if (alloc[e]) begin
          st_unsent[e] <= req_ok;
          st_head[e]   <= req_head;
        end else if (index_sent[e] || read_refused[e]) begin
          st_unsent[e] <= 1'b0;
          st_head[e]   <= 1'b0;
        end

        if (alloc[e]) begin
          st_loaded[e] <= 1'b0;
        end else if (desc_write[e]) begin
          st_loaded[e] <= 1'b1;
        end

        if (alloc[e]) begin
          st_read[e] <= req_ok;
        end else if ((read_pick[e] && read_ready) || expiring[e]) begin
          st_read[e] <= 1'b0;
        end

        if (wb_hit[e]) begin
          first_done[e] <= wb_first_done;
          first_sent[e] <= wb_first_sent;
        end else if (alloc[e]) begin
          first_done[e] <= 1'b0;
          first_sent[e] <= '0;
        end

        if (wb_hit[e]) begin
          carry_flag[e] <= carry_flag[e] && !wb_carry_clear;
        end else if (alloc[e]) begin
          carry_flag[e] <= req_carry_valid;
        end else if (merge_hit[e] && req_carry_valid && req_ok) begin
          carry_flag[e] <= 1'b1;
        end else if (desc_bad[e]) begin
          carry_flag[e] <= 1'b0;
        end
      end
    end
  end

  // AGE AND BITMAP
  // The age counts from the cycle in which the request is taken for its port. An entry that times out
  // drops its descriptor read, and a read issued in its last cycle is not written back, so a late read
  // never lands in a new allocation.
  for (genvar e = 0; e < N; e++) begin : gen_bitmap
    logic [15:0] merged;

    assign merged = bitmap[e] | ((merge_hit[e] && req_ok) ? req_bitmap : '0);

    always_ff @(posedge clk) begin
      if (alloc[e]) begin
        age[e] <= '0;
      end else if (st_wait[e] && !st_unsent[e]) begin
        age[e] <= age[e] + 10'd1;
      end
    end

    // The writeback goes first, as it comes latest. It only reaches a served entry, which nothing
    // else writes.
    always_ff @(posedge clk) begin
      if (wb_hit[e]) begin
        bitmap[e] <= wb_bitmap;
      end else if (alloc[e]) begin
        bitmap[e] <= req_bitmap;
      end else if (desc_bad[e]) begin
        bitmap[e] <= '0;
      end else if (desc_write[e]) begin
        bitmap[e] <= normalize(merged, read_desc.elem64);
      end else if (merge_hit[e]) begin
        bitmap[e] <= st_loaded[e] ? normalize(merged, e_elem64[e]) : merged;
      end
    end
  end

  // ENTRY PAYLOAD
  for (genvar e = 0; e < N; e++) begin : gen_entry
    logic alloc_clk;
    logic carry_clk;
    logic desc_clk;
    logic slot_clk;

    ipf_clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (alloc[e]),
      .scan_en   (scan_en),
      .gated_clk (alloc_clk)
    );

    ipf_clock_gate u_carry_gate (
      .clk       (clk),
      .enable    ((alloc[e] || merge_hit[e]) && req_carry_valid),
      .scan_en   (scan_en),
      .gated_clk (carry_clk)
    );

    ipf_clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (desc_write[e]),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    ipf_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (match_hit[e]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [47:6]  line_q;
    logic [5:0]   number_q;
    logic [1:0]   level_q;
    logic [63:0]  carry_q;
    logic         carry_port_q;
    logic [47:0]  target_base_q;
    logic [47:0]  target_bound_q;
    logic [1:0]   shift_q;
    logic         elem64_q;
    logic         ranged_q;
    logic         paged_q;
    logic         page_2mb_q;
    logic         next_valid_q;
    logic [5:0]   next_q;
    logic [6:0]   slot_q;

    always_ff @(posedge alloc_clk) begin
      line_q   <= req_line;
      number_q <= req_number;
      level_q  <= req_level;
    end

    always_ff @(posedge carry_clk) begin
      carry_q      <= xreq_carry;
      carry_port_q <= xreq_carry_port;
    end

    always_ff @(posedge desc_clk) begin
      target_base_q  <= read_desc.target_base;
      target_bound_q <= read_desc.target_bound;
      shift_q        <= read_desc.shift;
      elem64_q       <= read_desc.elem64;
      ranged_q       <= read_desc.ranged;
      paged_q        <= read_desc.paged;
      page_2mb_q     <= read_desc.page_2mb;
      next_valid_q   <= read_desc.next_valid;
      next_q         <= read_desc.next;
    end

    always_ff @(posedge slot_clk) begin
      slot_q <= fill_slot;
    end

    assign e_line[e]         = line_q;
    assign e_number[e]       = number_q;
    assign e_level[e]        = level_q;
    assign e_carry[e]        = carry_q;
    assign e_carry_port[e]   = carry_port_q;
    assign e_target_base[e]  = target_base_q;
    assign e_target_bound[e] = target_bound_q;
    assign e_shift[e]        = shift_q;
    assign e_elem64[e]       = elem64_q;
    assign e_ranged[e]       = ranged_q;
    assign e_paged[e]        = paged_q;
    assign e_page_2mb[e]     = page_2mb_q;
    assign e_next_valid[e]   = next_valid_q;
    assign e_next[e]         = next_q;
    assign e_slot[e]         = slot_q;
  end

  // JOB PAYLOAD READ PORT
  always_comb begin
    job_carry        = '0;
    job_number       = '0;
    job_line         = '0;
    job_target_base  = '0;
    job_target_bound = '0;
    job_shift        = '0;
    job_paged        = 1'b0;
    job_page_2mb     = 1'b0;
    job_next         = '0;
    for (int e = 0; e < N; e++) begin
      job_carry        = job_carry | (e_carry[e] & {64{job_select[e]}});
      job_number       = job_number | (e_number[e] & {6{job_select[e]}});
      job_line         = job_line | (e_line[e] & {42{job_select[e]}});
      job_target_base  = job_target_base | (e_target_base[e] & {48{job_select[e]}});
      job_target_bound = job_target_bound | (e_target_bound[e] & {48{job_select[e]}});
      job_shift        = job_shift | (e_shift[e] & {2{job_select[e]}});
      job_paged        = job_paged | (e_paged[e] && job_select[e]);
      job_page_2mb     = job_page_2mb | (e_page_2mb[e] && job_select[e]);
      job_next         = job_next | (e_next[e] & {6{job_select[e]}});
    end
  end

  // JOB STATUS
  // An entry hit at the last edge gets its slot at the next one, so it waits a cycle before it can be
  // scheduled.
  for (genvar e = 0; e < N; e++) begin : gen_status
    assign entry_ready[e]      = st_served[e] && st_loaded[e] && !match_hit[e];
    assign entry_loaded[e]     = st_loaded[e];
    assign entry_work[e]       = carry_flag[e] || |bitmap[e];
    assign entry_bitmap[e]     = bitmap[e];
    assign entry_carry[e]      = carry_flag[e];
    assign entry_first_done[e] = first_done[e];
    assign entry_first_sent[e] = first_sent[e];
    assign entry_ranged[e]     = e_ranged[e];
    assign entry_elem64[e]     = e_elem64[e];
    assign entry_next[e]       = e_next_valid[e] && e_level[e] != 2'd2;
    assign entry_unsent[e]     = st_unsent[e];
    assign entry_level[e]      = e_level[e];
    assign entry_slot[e]       = e_slot[e];
    assign entry_base_low[e]   = e_target_base[e][6:0];
    assign entry_shift[e]      = e_shift[e];
    assign entry_carry_port[e] = e_carry_port[e];
  end

  // SLOT RELEASE
  // A slot is given back once no other served entry reads from it.
  logic          retire_valid;
  logic [6:0]    retire_slot;
  logic [6:0]    wb_slot;
  logic          slot_shared;

  // An entry hit at the last edge gets its slot field at the next one, so a head group that finishes its
  // job at once gives back the slot that its fill was written to.
  always_comb begin
    wb_slot = '0;
    for (int e = 0; e < N; e++) begin
      wb_slot = wb_slot | (e_slot[e] & {7{wb_entry[e]}});
    end
    if (|(wb_entry & match_hit)) begin
      wb_slot = fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= wb_valid && wb_done;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot <= wb_slot;
  end

  always_comb begin
    slot_shared = 1'b0;
    for (int e = 0; e < N; e++) begin
      slot_shared = slot_shared | (st_served[e] && !match_hit[e] && e_slot[e] == retire_slot);
    end
  end

  assign release_valid = retire_valid && !slot_shared;
  assign release_slot  = retire_slot;

  // INDEX-LINE REQUESTS
  // Each port offers one request from a register, refilled with the lowest unsent entry of its own
  // lines, the head group's first. The register keeps the entry search off the port's select path. A
  // head group's request replaces an older one that is not taken, which then waits for its next turn.
  // When no older head request waits, a new one goes straight to the register as its entry is taken, so
  // that it leaves a cycle earlier. The merge compare comes late, so it only decides whether the register
  // holds a request, and a merged request leaves the register empty for a cycle.
  for (genvar p = 0; p < 2; p++) begin : gen_index
    logic [N-1:0] candidate;
    logic [N-1:0] head_candidate;
    logic [N-1:0] pool;
    logic [N-1:0] pick;
    logic [N-1:0] stage_entry;
    logic         stage_valid;
    logic         stage_head;
    logic         stage_load;
    logic         stage_refused;
    logic         stage_clk;
    logic         bypass;
    logic [47:6]  pick_line;
    logic [47:6]  stage_line;

    for (genvar e = 0; e < N; e++) begin : gen_candidate
      assign candidate[e] = st_unsent[e] && !stage_entry[e] && e_line[e][6] == 1'(p);
    end

    assign head_candidate = candidate & st_head;
    assign pool           = (|head_candidate) ? head_candidate : candidate;
    assign index_stage[p] = stage_entry;
    assign bypass         = xreq_valid && xreq_head && xreq_line[6] == 1'(p) && !(|head_candidate)
                            && (!stage_valid || index_taken[p] || !stage_head);
    assign stage_load     = bypass || !stage_valid || index_taken[p] || (|head_candidate && !stage_head);
    assign stage_refused  = |(stage_entry & read_refused);

    assign pick = lowest(pool);

    always_comb begin
      pick_line = '0;
      for (int e = 0; e < N; e++) begin
        pick_line = pick_line | (e_line[e] & {42{pick[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid <= 1'b0;
        stage_entry <= '0;
        stage_head  <= 1'b0;
      end else if (bypass) begin
        stage_valid <= !merge && req_ok;
        stage_entry <= first_free;
        stage_head  <= 1'b1;
      end else if (stage_load) begin
        stage_valid <= |pool && !(|(pick & read_refused));
        stage_entry <= pick;
        stage_head  <= |head_candidate;
      end else if (stage_refused) begin
        stage_valid <= 1'b0;
        stage_entry <= '0;
      end
    end

    ipf_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_line <= bypass ? xreq_line : pick_line;
    end

    assign index_valid[p] = stage_valid;
    assign index_line[p]  = stage_line;
    assign index_head[p]  = stage_head;
  end

endmodule
