// Request ports: leaf queues, arbitration with index-line requests, credit counters and output registers.
module ipf_request
  import ipf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reset,
  input  logic                      scan_en,

  // LEAF PREFETCHES
  input  logic [LANES-1:0]          leaf_valid,
  input  logic [LANES-1:0][47:6]    leaf_line,
  input  logic                      leaf_head,
  input  logic [LANES-2:0]          leaf_repeat,      // the lane's line is in its port's window
  input  logic                      walk_leaf_valid,
  input  logic [47:6]               walk_leaf_line,
  output logic                      walk_leaf_taken,

  // INDEX-LINE REQUESTS
  input  logic [1:0]                index_valid,
  input  logic [1:0][47:6]          index_line,
  input  logic [1:0]                index_head,
  output logic [1:0]                index_taken,

  // QUEUE ROOM
  output logic [1:0]                head_taken,       // head queue reads
  output logic [1:0]                head_written,
  output logic [1:0]                leaf_taken,       // leaf queue reads
  output logic [1:0][2:0]           leaf_pushed,

  // FILTER
  output logic [1:0]                lookup_valid,
  output logic [1:0][47:6]          lookup_line,
  output logic [1:0][47:6]          stage1_line,
  output logic [1:0]                stage1_guard,
  input  logic [1:0]                repeat_hit,
  input  logic [1:0]                history_hit,
  output logic [1:0]                issue_valid,
  output logic [1:0][47:6]          issue_line,

  // REQUEST PORTS
  output logic                      req0_valid,
  output logic [47:6]               req0_addr,
  output logic                      req0_data,
  input  logic                      req0_credit,
  output logic                      req1_valid,
  output logic [47:6]               req1_addr,
  output logic                      req1_data,
  input  logic                      req1_credit
);

  localparam int HEAD_DEPTH = HEAD_QUEUE_DEPTH;
  localparam int ROWS       = (LEAF_QUEUE_DEPTH + LANES - 1) / LANES;
  localparam int ROW_BITS   = ROWS > 1 ? $clog2(ROWS) : 1;
  localparam int BANK_BITS  = $clog2(LANES);

  function automatic logic [2:0] count_ones(input logic [LANES-1:0] bits);
    count_ones = '0;
    for (int j = 0; j < LANES; j++) begin
      count_ones = count_ones + 3'(bits[j]);
    end
  endfunction

  typedef enum logic [1:0] {
    TURN_INDEX,
    TURN_QUEUE,
    TURN_WALK
  } turn_t;

  logic [1:0]        credit_in;
  logic [1:0]        out_valid;
  logic [1:0][47:6]  out_line;
  logic [1:0]        out_index;
  logic [1:0]        walk_take;
  logic [LANES-1:0]  lane_repeat;  // the last lane has no verdict

  assign credit_in   = {req1_credit, req0_credit};
  assign lane_repeat = {1'b0, leaf_repeat};

  for (genvar p = 0; p < 2; p++) begin : gen_port

    // LANE ROUTING
    // A head group's first leaf of the port goes to the head queue, the rest to the leaf queue in lane
    // order. Everything kept for one port leaves out bit 6 of the line, which is the port's own. Lanes
    // that the filter found in the port's window are dropped first, on a registered verdict, so the head
    // leaf is the group's first line that is not a window repeat. The first lane of a group is also
    // dropped when it repeats one of the last two lines written to the port: an index pair that a group
    // boundary splits points into one line, and the copy would otherwise take a port cycle only to be
    // dropped by the filter. A head leaf is never dropped by that compare, so that its port select does
    // not wait for it, and the filter's lookup still catches a repeat.
    logic [LANES-1:0]  lane_here;
    logic [LANES-1:0]  port_lane;
    logic [LANES-1:0]  head_lane;
    logic [LANES-1:0]  queue_lane;
    logic [47:7]       head_in;
    logic [1:0]        recent_valid;
    logic [1:0][47:7]  recent_line;
    logic              first_repeat;

    assign first_repeat = (recent_valid[0] && recent_line[0] == leaf_line[0][47:7])
                          || (recent_valid[1] && recent_line[1] == leaf_line[0][47:7]);

    always_comb begin
      logic found;
      found     = 1'b0;
      head_lane = '0;
      head_in   = '0;
      for (int j = 0; j < LANES; j++) begin
        lane_here[j] = leaf_valid[j] && leaf_line[j][6] == 1'(p) && !lane_repeat[j];
        if (lane_here[j] && leaf_head && !found) begin
          head_lane[j] = 1'b1;
          head_in      = leaf_line[j][47:7];
          found        = 1'b1;
        end
      end
      port_lane    = lane_here;
      port_lane[0] = lane_here[0] && (head_lane[0] || !first_repeat);
      queue_lane   = port_lane & ~head_lane;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        recent_valid <= '0;
      end else begin
        for (int j = 0; j < LANES; j++) begin
          if (port_lane[j]) begin
            recent_valid <= {recent_valid[0], 1'b1};
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < LANES; j++) begin
        if (port_lane[j]) begin
          recent_line <= {recent_line[0], leaf_line[j][47:7]};
        end
      end
    end

    // HEAD QUEUE
    // A head leaf that finds the queue empty may go to the port select at once instead of being written.
    // Each entry also keeps where its group's further leaves on the port start in the leaf queue.
    logic [HEAD_DEPTH-1:0][47:7]  head_entry;
    logic [HEAD_DEPTH-1:0]        head_rest;
    logic [HEAD_DEPTH-1:0][BANK_BITS-1:0] head_rest_bank;
    logic [HEAD_DEPTH-1:0][ROW_BITS-1:0]  head_rest_row;
    logic                         rest_in;       // the group has further leaves on the port
    logic [BANK_BITS-1:0]         rest_bank_in;
    logic [ROW_BITS-1:0]          rest_row_in;
    logic [2:0]                   head_first;
    logic [2:0]                   head_count;
    logic [2:0]                   head_tail;
    logic                         head_push;
    logic                         head_pop;
    logic                         head_any;
    logic                         head_ready;
    logic                         head_write;
    logic                         head_read;

    assign head_push  = |head_lane;
    assign head_any   = head_count != 3'd0;
    assign head_ready = head_any || head_push;
    assign head_read  = head_pop && head_any;
    assign head_write = head_push && (head_any || !head_pop);
    assign head_tail  = (32'(head_first) + 32'(head_count) >= HEAD_DEPTH)
                        ? 3'(32'(head_first) + 32'(head_count) - HEAD_DEPTH) : head_first + head_count;

    always_ff @(posedge clk) begin
      if (reset) begin
        head_first <= '0;
        head_count <= '0;
      end else begin
        if (head_read) begin
          head_first <= (32'(head_first) == HEAD_DEPTH - 1) ? 3'd0 : head_first + 3'd1;
        end
        head_count <= head_count + 3'(head_write) - 3'(head_read);
      end
    end

    for (genvar q = 0; q < HEAD_DEPTH; q++) begin : gen_head_entry
      logic                 entry_clk;
      logic [47:7]          line_q;
      logic                 rest_q;
      logic [BANK_BITS-1:0] rest_bank_q;
      logic [ROW_BITS-1:0]  rest_row_q;

      ipf_clock_gate u_gate (
        .clk       (clk),
        .enable    (head_write && head_tail == 3'(q)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        line_q      <= head_in;
        rest_q      <= rest_in;
        rest_bank_q <= rest_bank_in;
        rest_row_q  <= rest_row_in;
      end

      assign head_entry[q]     = line_q;
      assign head_rest[q]      = rest_q;
      assign head_rest_bank[q] = rest_bank_q;
      assign head_rest_row[q]  = rest_row_q;
    end

    assign head_taken[p]   = head_read;
    assign head_written[p] = head_write;

    // LEAF QUEUE
    // One bank for each lane, so that a group writes at most one entry to each bank. Consecutive
    // entries of the queue lie in consecutive banks. A head group's further leaves are written in front
    // of the queue, in lane order. When the front entry leaves in the same cycle, the last of them takes
    // its place, so that the queue stays contiguous.
    logic [BANK_BITS-1:0]                  bank_tail;
    logic [BANK_BITS-1:0]                  bank_first;
    logic [BANK_BITS-1:0]                  bank_base;
    logic [BANK_BITS-1:0]                  bank_front;
    logic [5:0]                            queue_count;
    logic [LANES-1:0][ROW_BITS-1:0]        row_write;
    logic [LANES-1:0][ROW_BITS-1:0]        row_read;
    logic [LANES-1:0][ROW_BITS-1:0]        row_before;
    logic [LANES-1:0][ROW_BITS-1:0]        row_push;
    logic [LANES-1:0]                      bank_push;
    logic [LANES-1:0][47:7]                bank_in;
    logic [LANES-1:0]                      bank_more;        // another leaf of the same head group follows
    logic [LANES-1:0][ROWS-1:0][47:7]      queue_entry;
    logic [LANES-1:0][ROWS-1:0]            queue_more;
    logic [LANES-1:0][ROWS-1:0]            queue_guard;
    logic [2:0]                            push_count;
    logic                                  push_front;
    logic                                  queue_pop;
    logic                                  queue_any;
    logic [47:7]                           queue_head;
    logic                                  queue_head_more;
    logic                                  queue_head_guard;
    logic [ROW_BITS-1:0]                   queue_head_row;
    logic [BANK_BITS-1:0]                  queue_second_bank;
    logic [ROW_BITS-1:0]                   queue_second_row;
    logic                                  guard_moved;      // a guard moved on to the entry below last cycle
    logic [BANK_BITS-1:0]                  moved_bank;
    logic [ROW_BITS-1:0]                   moved_row;
    logic [5:0]                            head_front;       // head leaves at the front of the queue

    assign push_front = leaf_head && |queue_lane;
    assign push_count = count_ones(queue_lane);
    assign bank_front = BANK_BITS'((32'(bank_first) + LANES - 32'(push_count) + 32'(queue_pop)) % LANES);
    assign bank_base  = push_front ? bank_front : bank_tail;

    always_comb begin
      logic [2:0] rank;
      rank      = '0;
      bank_push = '0;
      bank_in   = '0;
      bank_more = '0;
      for (int j = 0; j < LANES; j++) begin
        if (queue_lane[j]) begin
          for (int b = 0; b < LANES; b++) begin
            if ((32'(bank_base) + 32'(rank)) % LANES == b) begin
              bank_push[b] = 1'b1;
              bank_in[b]   = leaf_line[j][47:7];
              bank_more[b] = push_front && rank + 3'd1 != push_count;
            end
          end
          rank = rank + 3'd1;
        end
      end
    end

    for (genvar b = 0; b < LANES; b++) begin : gen_row_pointer
      logic reuse;

      assign reuse         = queue_pop && 32'(bank_first) == b;
      assign row_before[b] = reuse ? row_read[b] : (row_read[b] == '0) ? ROW_BITS'(ROWS - 1) : row_read[b] - 1'b1;
      assign row_push[b]   = push_front ? row_before[b] : row_write[b];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_front <= '0;
      end else begin
        head_front <= head_front + (push_front ? 6'(push_count) : 6'd0) - 6'(queue_pop && head_front != 6'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_tail   <= '0;
        bank_first  <= '0;
        queue_count <= '0;
        row_write   <= '0;
        row_read    <= '0;
      end else begin
        queue_count <= queue_count + 6'(push_count) - 6'(queue_pop);
        if (push_front) begin
          bank_first <= bank_front;
          for (int b = 0; b < LANES; b++) begin
            if (bank_push[b]) begin
              row_read[b] <= row_before[b];
            end
          end
        end else begin
          bank_tail <= BANK_BITS'((32'(bank_tail) + 32'(push_count)) % LANES);
          for (int b = 0; b < LANES; b++) begin
            if (bank_push[b]) begin
              row_write[b] <= (32'(row_write[b]) == ROWS - 1) ? '0 : row_write[b] + 1'b1;
            end
          end
          if (queue_pop) begin
            bank_first <= (32'(bank_first) == LANES - 1) ? '0 : bank_first + 1'b1;
            for (int b = 0; b < LANES; b++) begin
              if (32'(bank_first) == b) begin
                row_read[b] <= (32'(row_read[b]) == ROWS - 1) ? '0 : row_read[b] + 1'b1;
              end
            end
          end
        end
      end
    end

    for (genvar b = 0; b < LANES; b++) begin : gen_leaf_bank
      for (genvar r = 0; r < ROWS; r++) begin : gen_row
        logic        row_clk;
        logic [47:7] line_q;
        logic        more_q;
        logic        guard_q;
        logic        row_push_here;

        assign row_push_here = bank_push[b] && row_push[b] == ROW_BITS'(r);

        ipf_clock_gate u_gate (
          .clk       (clk),
          .enable    (row_push_here),
          .scan_en   (scan_en),
          .gated_clk (row_clk)
        );

        always_ff @(posedge row_clk) begin
          line_q <= bank_in[b];
          more_q <= bank_more[b];
        end

        // A write clears the guard, so a guard moved to a leaf that has already left never reaches the
        // entry that takes its place.
        always_ff @(posedge clk) begin
          if (row_push_here) begin
            guard_q <= 1'b0;
          end else if (guard_moved && moved_bank == BANK_BITS'(b) && moved_row == ROW_BITS'(r)) begin
            guard_q <= 1'b1;
          end
        end

        assign queue_entry[b][r] = line_q;
        assign queue_more[b][r]  = more_q;
        assign queue_guard[b][r] = guard_q;
      end
    end

    always_comb begin
      queue_head       = '0;
      queue_head_more  = 1'b0;
      queue_head_guard = 1'b0;
      queue_head_row   = '0;
      queue_second_row = '0;
      for (int b = 0; b < LANES; b++) begin
        if (32'(bank_first) == b) begin
          queue_head       = queue_entry[b][row_read[b]];
          queue_head_more  = queue_more[b][row_read[b]];
          queue_head_guard = queue_guard[b][row_read[b]];
          queue_head_row   = row_read[b];
        end
        if ((32'(bank_first) + 1) % LANES == b) begin
          queue_second_row = row_read[b];
        end
      end
    end

    assign queue_second_bank = BANK_BITS'((32'(bank_first) + 1) % LANES);

    // Where a head group's further leaves go, read in the push cycle.
    always_comb begin
      rest_row_in = '0;
      for (int b = 0; b < LANES; b++) begin
        if (32'(bank_front) == b) begin
          rest_row_in = row_before[b];
        end
      end
    end

    assign rest_in      = push_front;
    assign rest_bank_in = bank_front;

    assign queue_any    = queue_count != 6'd0;
    assign leaf_taken[p]  = queue_pop;
    assign leaf_pushed[p] = push_count;

    // PORT SELECT
    // Head work goes first: the head queue, the head leaves at the front of the leaf queue, then a head
    // group's index-line requests. The rest take turns.
    logic [4:0]   credits;
    logic [1:0]   in_flight;
    logic         credit_ok;
    logic         walk_here;
    logic         select_valid;
    logic         select_index;
    logic [47:6]  select_line;
    turn_t        turn;
    turn_t        next_turn;
    logic         take_head;
    logic         take_walk;
    logic         take_index;
    logic         take_queue;

    logic         f1_valid;
    logic         f1_index;
    logic [47:6]  f1_line;
    logic         f1_keep;
    logic         f1_guard;                      // the history must not drop this leaf
    logic         f1_follows;                    // selected right after the leaf before it in its group
    logic         f1_guarded;
    logic         f1_more;                       // the next leaf of the same head group is queued
    logic [BANK_BITS-1:0] f1_next_bank;          // where that leaf is
    logic [ROW_BITS-1:0]  f1_next_row;

    assign in_flight = 2'(f1_valid);
    assign credit_ok = credits > 5'(in_flight);
    assign walk_here = walk_leaf_valid && walk_leaf_line[6] == 1'(p);

    always_comb begin
      logic index_ok;
      logic queue_ok;
      logic walk_ok;
      take_head  = 1'b0;
      take_walk  = 1'b0;
      take_index = 1'b0;
      take_queue = 1'b0;
      next_turn  = turn;
      index_ok   = index_valid[p] && !index_head[p];
      queue_ok   = queue_any;
      walk_ok    = walk_here;
      if (credit_ok) begin
        if (head_ready) begin
          take_head = 1'b1;
        end else if (head_front != 6'd0) begin
          take_queue = 1'b1;
        end else if (index_valid[p] && index_head[p]) begin
          take_index = 1'b1;
        end else begin
          case (turn)
            TURN_INDEX: begin
              if (index_ok) begin
                take_index = 1'b1;
              end else if (queue_ok) begin
                take_queue = 1'b1;
              end else if (walk_ok) begin
                take_walk = 1'b1;
              end
            end
            TURN_QUEUE: begin
              if (queue_ok) begin
                take_queue = 1'b1;
              end else if (walk_ok) begin
                take_walk = 1'b1;
              end else if (index_ok) begin
                take_index = 1'b1;
              end
            end
            default: begin
              if (walk_ok) begin
                take_walk = 1'b1;
              end else if (index_ok) begin
                take_index = 1'b1;
              end else if (queue_ok) begin
                take_queue = 1'b1;
              end
            end
          endcase
          if (take_index) begin
            next_turn = TURN_QUEUE;
          end else if (take_queue) begin
            next_turn = TURN_WALK;
          end else if (take_walk) begin
            next_turn = TURN_INDEX;
          end
        end
      end
    end

    always_comb begin
      select_line = {queue_head, 1'(p)};
      if (take_head) begin
        select_line = {head_any ? head_entry[head_first] : head_in, 1'(p)};
      end else if (take_walk) begin
        select_line = walk_leaf_line;
      end else if (take_index) begin
        select_line = index_line[p];
      end
    end

    assign select_valid = take_head || take_walk || take_index || take_queue;
    assign select_index = take_index;
    assign head_pop     = take_head;
    assign queue_pop    = take_queue;
    assign walk_take[p] = take_walk;
    assign index_taken[p] = take_index;

    always_ff @(posedge clk) begin
      if (reset) begin
        turn <= TURN_INDEX;
      end else begin
        turn <= next_turn;
      end
    end

    // FILTER STAGE
    // The window and history compares both run here and decide the output register directly, so that a
    // request holds its credit for one cycle before it leaves.
    // A head group's first leaf on the port is guarded from the history. When the window drops a guarded
    // leaf, the guard moves on to the group's next leaf. The move is registered first, to keep the window
    // compare's load as it was, and then marks the leaf in the queue. A leaf selected before the mark is
    // written takes the move directly, in the select stage or, when it was selected right behind the
    // dropped leaf, in this stage.
    logic f1_clk;
    logic select_guard;
    logic select_follows;
    logic select_more;
    logic [BANK_BITS-1:0] select_next_bank;
    logic [ROW_BITS-1:0]  select_next_row;
    logic guard_here;

    assign guard_here     = guard_moved && moved_bank == bank_first && moved_row == queue_head_row;
    assign select_follows = take_queue && f1_next_bank == bank_first && f1_next_row == queue_head_row;

    always_comb begin
      select_guard     = 1'b0;
      select_more      = 1'b0;
      select_next_bank = queue_second_bank;
      select_next_row  = queue_second_row;
      if (take_head) begin
        select_guard     = 1'b1;
        select_more      = head_any ? head_rest[head_first] : rest_in;
        select_next_bank = head_any ? head_rest_bank[head_first] : rest_bank_in;
        select_next_row  = head_any ? head_rest_row[head_first] : rest_row_in;
      end else if (take_queue) begin
        select_guard     = queue_head_guard || guard_here;
        select_more      = queue_head_more;
      end
    end

    assign lookup_valid[p] = select_valid && !select_index;
    assign lookup_line[p]  = select_line;
    assign stage1_line[p]  = f1_line;
    assign stage1_guard[p] = f1_guarded;

    ipf_clock_gate u_f1_gate (
      .clk       (clk),
      .enable    (select_valid),
      .scan_en   (scan_en),
      .gated_clk (f1_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        f1_valid <= 1'b0;
      end else begin
        f1_valid <= select_valid;
      end
    end

    always_ff @(posedge f1_clk) begin
      f1_index     <= select_index;
      f1_line      <= select_line;
      f1_guard     <= select_guard;
      f1_follows   <= select_follows;
      f1_more      <= select_more;
      f1_next_bank <= select_next_bank;
      f1_next_row  <= select_next_row;
    end

    assign f1_keep        = f1_index || !(repeat_hit[p] || history_hit[p]);
    assign f1_guarded     = f1_guard || (f1_follows && guard_moved);
    assign issue_valid[p] = f1_valid && f1_keep && !f1_index;
    assign issue_line[p]  = f1_line;

    always_ff @(posedge clk) begin
      if (reset) begin
        guard_moved <= 1'b0;
      end else begin
        guard_moved <= f1_valid && f1_guarded && f1_more && repeat_hit[p];
      end
    end

    always_ff @(posedge clk) begin
      moved_bank <= f1_next_bank;
      moved_row  <= f1_next_row;
    end

    // CREDITS AND OUTPUT REGISTER
    // The filter's verdict comes late, so it only picks between two ready counts.
    logic [4:0] credits_kept;
    logic [4:0] credits_spent;

    assign credits_kept  = credits + 5'(credit_in[p]);
    assign credits_spent = credits + 5'(credit_in[p]) - 5'd1;

    // rst_n clears the output valid and the counter at once. While the registered reset is still high
    // the output stays clear, and a credit returned in that cycle is counted from zero.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[p] <= 1'b0;
        credits      <= '0;
      end else if (reset) begin
        out_valid[p] <= 1'b0;
        credits      <= 5'(credit_in[p]);
      end else begin
        out_valid[p] <= f1_valid && f1_keep;
        credits      <= (f1_valid && f1_keep) ? credits_spent : credits_kept;
      end
    end

    always_ff @(posedge clk) begin
      out_line[p]  <= f1_line;
      out_index[p] <= f1_index;
    end

  end

  assign walk_leaf_taken = |walk_take;

  assign req0_valid = out_valid[0];
  assign req0_addr  = out_line[0];
  assign req0_data  = out_index[0];
  assign req1_valid = out_valid[1];
  assign req1_addr  = out_line[1];
  assign req1_data  = out_index[1];

endmodule
