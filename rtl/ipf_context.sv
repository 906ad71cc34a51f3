// Sixteen stream contexts that run ahead of the demand index.
module ipf_context
  import ipf_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // CONTEXT COMMANDS
  input  logic              command_valid,
  input  logic [3:0]        command_context,
  input  logic              command_arm,
  input  logic [5:0]        command_number,
  input  logic [1:0]        command_core,
  input  ipf_desc_t         command_desc,

  // OBSERVED LOADS
  input  logic [3:0]        obs_valid,
  input  logic [3:0][9:0]   obs_pc_hash,
  input  logic [3:0][47:0]  obs_addr,

  // ARMED PC HASHES
  output logic [CONTEXTS-1:0]       armed,
  output logic [CONTEXTS-1:0][9:0]  armed_pc_hash,
  output logic [CONTEXTS-1:0][3:0]  armed_port,       // one-hot core of each context

  // LEVEL-0 INDEX-LINE REQUESTS
  output logic              request_valid,
  output logic [47:6]       request_line,
  output logic [5:0]        request_number,
  output logic [15:0]       request_bitmap,
  input  logic              request_ready
);

  // Addresses are kept in 32-bit words (byte address bits 47:2), with bit 0 cleared for 64-bit elements, so
  // one compare serves both sizes. Bits 1:0 of the array's base and bound are ignored, and bit 2 as well for
  // 64-bit elements. The next element is never more than 2,064 words ahead of the demand, so it is held as
  // its low 12 bits and a carry into the demand's upper bits, and no update needs a wide carry.
  localparam int PORTS = 4;

  // ARMING FIELDS
  logic        arm_elem64;
  logic [45:0] arm_base;
  logic [45:0] arm_bound;
  logic [11:0] arm_window;                       // words from the demand element to the end of the look-ahead
  logic [4:0]  arm_bound_words;                  // words of the last line below the bound, 1 to 16
  logic [7:0]  arm_last_low;                     // bits 7:0 of the last line, the line of the word below the bound
  logic        arm_last_borrow;                  // the last line's upper bits are one below the bound's

  assign arm_elem64      = command_desc.elem64;
  assign arm_base        = {command_desc.index_base[47:3], command_desc.index_base[2] & ~arm_elem64};
  assign arm_bound       = {command_desc.index_bound[47:3], command_desc.index_bound[2] & ~arm_elem64};
  assign arm_window      = {1'b0, {1'b0, command_desc.distance} + 11'd1} << arm_elem64;
  assign arm_bound_words = arm_bound[3:0] == '0 ? 5'd16 : {1'b0, arm_bound[3:0]};
  assign arm_last_low    = arm_bound[11:4] - 8'(arm_bound[3:0] == '0);
  assign arm_last_borrow = arm_bound[11:0] == '0;

  // REQUEST SELECTION
  logic [CONTEXTS-1:0]       eligible;
  logic [CONTEXTS-1:0]       grant;
  logic [CONTEXTS-1:0]       advance;
  logic [CONTEXTS-1:0][5:0]  number;
  logic [CONTEXTS-1:0]       elem64;
  logic [CONTEXTS-1:0][33:0] demand_high;
  logic [CONTEXTS-1:0][1:0]  high_ones;
  logic [CONTEXTS-1:0]       next_carry;
  logic [CONTEXTS-1:0][11:0] next_low;
  logic [CONTEXTS-1:0][4:0]  end_word;           // word after the last one to ask for in next's line

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context

    // COMMAND DECODE
    logic command_here;
    logic arm_here;

    assign command_here = command_valid && command_context == 4'(c);
    assign arm_here     = command_here & command_arm;

    // PAYLOAD
    logic        payload_clk;
    logic [5:0]  number_q;
    logic [3:0]  port_select;                    // one-hot, the core's observe port
    logic [9:0]  pc_hash_q;
    logic        elem64_q;
    logic [45:0] base;
    logic [45:0] bound;
    logic [11:0] window;
    logic [4:0]  bound_words;
    logic [7:0]  last_low;
    logic        last_borrow;
    logic        has_window;                     // the look-ahead reaches past the demand element

    ipf_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (arm_here),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      number_q    <= command_number;
      port_select <= 4'b0001 << command_core;
      pc_hash_q   <= command_desc.pc_hash;
      elem64_q    <= arm_elem64;
      base        <= arm_base;
      bound       <= arm_bound;
      window      <= arm_window;
      bound_words <= arm_bound_words;
      last_low    <= arm_last_low;
      last_borrow <= arm_last_borrow;
      has_window  <= command_desc.distance != '0;
    end

    assign number[c]        = number_q;
    assign elem64[c]        = elem64_q;
    assign armed_pc_hash[c] = pc_hash_q;
    assign armed_port[c]    = port_select;

    always_ff @(posedge clk) begin
      if (reset) begin
        armed[c] <= 1'b0;
      end else if (command_here) begin
        armed[c] <= command_arm;
      end
    end

    // OBSERVE COPY
    // Each context keeps its own copy of its core's load, a cycle after the input registers and held while
    // no load arrives, so that the compares below start from registers beside them. A shared copy of each
    // port fanned out to all sixteen contexts and gave paths of up to 550 um at placement.
    logic             select_valid;
    logic [9:0]       select_pc_hash;
    logic [45:0]      select_word;
    logic             copy_clk;
    logic [45:0]      address;
    logic [9:0]       load_pc_hash;
    logic             load_valid;
    logic             command_last;

    always_comb begin
      select_valid   = 1'b0;
      select_pc_hash = '0;
      select_word    = '0;
      for (int p = 0; p < PORTS; p++) begin
        select_valid   = select_valid | (port_select[p] & obs_valid[p]);
        select_pc_hash = select_pc_hash | ({10{port_select[p]}} & obs_pc_hash[p]);
        select_word    = select_word | ({46{port_select[p]}} & obs_addr[p][47:2]);
      end
    end

    ipf_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (select_valid),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      address      <= select_word;
      load_pc_hash <= select_pc_hash;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        load_valid <= 1'b0;
      end else begin
        load_valid <= select_valid;
      end
    end

    // The copy taken in the cycle of an arm or a disarm may come from the old core, so a match in the cycle
    // after one is dropped too.
    always_ff @(posedge clk) begin
      command_last <= command_here;
    end

    // MATCH AND SELECT STAGE
    // The port select is static while the context runs, and is kept one-hot. The compares and what depends
    // only on the element and the arming are worked out from the copy. A match against the fields of a
    // context that is being armed or disarmed is dropped.
    logic             candidate;                 // armed, a load valid and its PC hash matching
    logic             hit;
    logic             below_base;
    logic             below_bound;
    logic [45:0]      element;
    logic [11:0]      element_words;
    logic [12:0]      restart_sum;
    logic             element_last_line;
    logic             element_is_last;
    logic             element_level;
    logic             element_below;
    logic             bound_equal;
    logic             bound_plus_one;
    logic             bound_plus_two_upper;
    logic             bound_plus_two;

    ipf_less_than #(.WIDTH(46)) u_base (
      .a    (address),
      .b    (base),
      .less (below_base)
    );

    ipf_less_than #(.WIDTH(46)) u_bound (
      .a    (address),
      .b    (bound),
      .less (below_bound)
    );

    assign candidate = armed[c] && load_valid && load_pc_hash == pc_hash_q;
    assign hit       = candidate && !below_base && below_bound;

    assign element           = {address[45:1], address[0] & ~elem64_q};
    assign element_words     = elem64_q ? 12'd2 : 12'd1;
    assign restart_sum       = {1'b0, element[11:0]} + {1'b0, element_words};

    // Whether the element's upper bits equal those of the last line (level), or are one below them. The
    // last line's upper bits are those of the bound, or one less, so both follow from carry-free compares.
    assign bound_equal = element[45:12] == bound[45:12];

    ipf_plus_one_equal #(.WIDTH(34)) u_bound_plus_one (
      .a     (element[45:12]),
      .b     (bound[45:12]),
      .equal (bound_plus_one)
    );

    ipf_plus_one_equal #(.WIDTH(33)) u_bound_plus_two (
      .a     (element[45:13]),
      .b     (bound[45:13]),
      .equal (bound_plus_two_upper)
    );

    assign bound_plus_two    = bound_plus_two_upper & (element[12] == bound[12]);
    assign element_level     = last_borrow ? bound_plus_one : bound_equal;
    assign element_below     = last_borrow ? bound_plus_two : bound_plus_one;
    assign element_last_line = element_level && element[11:4] == last_low;
    assign element_is_last   = element_last_line && {1'b0, element[3:0]} + element_words[4:0] == bound_words;

    logic        update;
    logic        element_clk;
    logic [45:0] element_q;
    logic [11:0] restart_low;
    logic        restart_carry;
    logic        is_last;
    logic        level;
    logic        below;

    always_ff @(posedge clk) begin
      update <= hit & ~command_here & ~command_last;
    end

    // The element gate opens on the candidate, which keeps the two range compares off its enable. Every
    // reader of the element registers is qualified by update, so a load outside the array only reloads them.
    ipf_clock_gate u_element_gate (
      .clk       (clk),
      .enable    (candidate),
      .scan_en   (scan_en),
      .gated_clk (element_clk)
    );

    always_ff @(posedge element_clk) begin
      element_q     <= element;
      restart_low   <= restart_sum[11:0];
      restart_carry <= restart_sum[12];
      is_last       <= element_is_last;
      level         <= element_level;
      below         <= element_below;
    end

    // UPDATE STAGE
    // The next element is at {demand_high + next_carry, next_low}, in words.
    logic        fresh;                          // no load followed since arming
    logic [45:0] demand;                         // first word of the demand element
    logic        demand_level;                   // demand's upper bits equal the last line's
    logic        demand_below;                   // demand's upper bits are one below the last line's
    logic [1:0]  demand_ones;                    // demand bits 23:12 and 34:24 are all ones
    logic [11:0] ahead_low;                      // bits 11:0 of demand + window, where the look-ahead ends
    logic [11:0] next_low_q;
    logic        next_carry_q;
    logic [11:0] span;                           // next - demand, in words
    logic        below_last;                     // next is below the bound
    logic        at_last_line;                   // next lies in the last line
    logic        line_wrap;
    logic [7:0]  line_plus_one;
    logic [11:0] advance_low;
    logic        ahead_short;                    // the look-ahead ends inside next's line
    logic [4:0]  ahead_end;
    logic [4:0]  bound_end;
    logic        high_less;
    logic        high_equal;
    logic        high_ahead;
    logic        low_before_demand;
    logic        low_before_next;
    logic        before_demand;
    logic        at_or_after_next;
    logic        restart;
    logic        keep_carry;
    logic [11:0] keep_span;
    logic [11:0] keep_span_line;
    logic [11:0] keep_span_ahead;
    logic [11:0] advance_span;
    logic        advance_below;

    ipf_less_than #(.WIDTH(34)) u_demand_compare (
      .a    (element_q[45:12]),
      .b    (demand[45:12]),
      .less (high_less)
    );

    ipf_plus_one_equal #(.WIDTH(34)) u_demand_ahead (
      .a     (demand[45:12]),
      .b     (element_q[45:12]),
      .equal (high_ahead)
    );

    assign high_equal        = element_q[45:12] == demand[45:12];
    assign low_before_demand = element_q[11:0] < demand[11:0];
    assign low_before_next   = element_q[11:0] < next_low_q;
    assign before_demand     = high_less | (high_equal & low_before_demand);

    always_comb begin
      if (next_carry_q) begin
        at_or_after_next = (~high_less & ~high_equal & ~high_ahead) | (high_ahead & ~low_before_next);
      end else begin
        at_or_after_next = (~high_less & ~high_equal) | (high_equal & ~low_before_next);
      end
    end

    assign restart = fresh | before_demand | at_or_after_next;

    // A request moves next to the word after its last element, which is the next line when the request
    // reaches the end of the line.
    assign line_wrap     = end_word[c][4] & (&next_low_q[11:4]);
    assign line_plus_one = next_low_q[11:4] + 8'd1;
    assign advance_low   = {end_word[c][4] ? line_plus_one : next_low_q[11:4], end_word[c][3:0]};
    assign advance_below = ~at_last_line | (ahead_end < bound_end);
    assign keep_carry    = high_equal ? (next_carry_q | (advance[c] & line_wrap)) : (advance[c] & line_wrap);

    // Spans stay below 4096 words, so 12 bits of each address are enough to subtract. When the look-ahead
    // ends the request, next - demand becomes the window. When the bound ends it, no request follows
    // before the next load, which sets the span again.
    assign keep_span       = next_low_q - element_q[11:0];
    assign keep_span_line  = {line_plus_one, 4'd0} - element_q[11:0];
    assign keep_span_ahead = ahead_low - element_q[11:0];
    assign advance_span    = ahead_short ? window : span + 12'd16 - 12'(next_low_q[3:0]);

    // DEMAND
    logic demand_clk;

    ipf_clock_gate u_demand_gate (
      .clk       (clk),
      .enable    (update),
      .scan_en   (scan_en),
      .gated_clk (demand_clk)
    );

    always_ff @(posedge demand_clk) begin
      demand       <= element_q;
      demand_level <= level;
      demand_below <= below;
      demand_ones  <= {&element_q[34:24], &element_q[23:12]};
      ahead_low    <= element_q[11:0] + window;
    end

    // NEXT ELEMENT
    // A load that restarts the context overrides a request made in the same cycle. The request still
    // leaves, and it asked for elements at or behind the new next element.
    logic next_clk;

    ipf_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (update | advance[c]),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (update && restart) begin
        next_low_q   <= restart_low;
        next_carry_q <= restart_carry;
        span         <= element_words;
        below_last   <= ~is_last;
      end else if (update) begin
        next_low_q   <= advance[c] ? advance_low : next_low_q;
        next_carry_q <= keep_carry;
        span         <= advance[c] ? (ahead_short ? keep_span_ahead : keep_span_line) : keep_span;
        below_last   <= advance[c] ? advance_below : below_last;
      end else begin
        next_low_q   <= advance_low;
        next_carry_q <= next_carry_q | line_wrap;
        span         <= advance_span;
        below_last   <= advance_below;
      end
    end

    always_ff @(posedge clk) begin
      if (arm_here) begin
        fresh <= 1'b1;
      end else if (update) begin
        fresh <= 1'b0;
      end
    end

    assign demand_high[c] = demand[45:12];
    assign high_ones[c]   = demand_ones;
    assign next_carry[c]  = next_carry_q;
    assign next_low[c]    = next_low_q;

    // REQUEST EXTENT
    logic        short_span;

    ipf_less_than #(.WIDTH(12)) u_window_compare (
      .a    (span),
      .b    (window),
      .less (short_span)
    );

    assign at_last_line = next_low_q[11:4] == last_low && (next_carry_q ? demand_below : demand_level);
    // The look-ahead ends less than 2,064 words past next, so equal low line bits mean the same line.
    assign ahead_short  = ahead_low[11:4] == next_low_q[11:4];
    assign ahead_end    = ahead_short ? {1'b0, ahead_low[3:0]} : 5'd16;
    assign bound_end    = at_last_line ? bound_words : 5'd16;
    assign end_word[c]  = ahead_end < bound_end ? ahead_end : bound_end;

    // Work is registered to keep the span compare out of the arbiter's path, and a context whose state
    // changed in a way that can end its work is held back for a cycle: after a request, a command, or a
    // restart at the last element or with no look-ahead. Other changes only add work.
    // Work is cleared in reset as well, because it is loaded from armed before the reset edge and would
    // otherwise let a context form a request in the first cycle after a reset of one cycle.
    logic work;
    logic blocked;

    always_ff @(posedge clk) begin
      if (reset) begin
        work <= 1'b0;
      end else begin
        work <= armed[c] & ~fresh & below_last & short_span;
      end
    end

    always_ff @(posedge clk) begin
      blocked <= advance[c] | command_here | (update & restart & (is_last | ~has_window));
    end

    assign eligible[c] = work & ~blocked;
  end

  // ROUND ROBIN
  // upper marks the contexts after the last one granted. Both priority picks are made at once.
  logic [CONTEXTS-1:0] upper;
  logic [CONTEXTS-1:0] upper_next;
  logic [CONTEXTS-1:0] upper_eligible;
  logic [CONTEXTS-1:0] upper_grant;
  logic [CONTEXTS-1:0] any_grant;

  assign upper_eligible = eligible & upper;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      upper_grant[c] = upper_eligible[c];
      any_grant[c]   = eligible[c];
      for (int lower = 0; lower < c; lower++) begin
        upper_grant[c] = upper_grant[c] & ~upper_eligible[lower];
        any_grant[c]   = any_grant[c] & ~eligible[lower];
      end
    end
  end

  assign grant = |upper_eligible ? upper_grant : any_grant;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      upper_next[c] = 1'b0;
      for (int lower = 0; lower < c; lower++) begin
        upper_next[c] = upper_next[c] | grant[lower];
      end
    end
  end

  // FORMING REGISTER
  // A request is formed, and its context advanced, whenever this register or the request register is free.
  // request_ready is kept out of this decision, so that it only loads the request register.
  logic        formed_valid;
  logic        formed_moves;
  logic        form;
  logic        formed_clk;
  logic [33:0] formed_high;
  logic        formed_carry;
  logic [1:0]  formed_ones;
  logic [11:0] formed_low;
  logic [4:0]  formed_end;
  logic [5:0]  formed_number;
  logic        formed_elem64;
  logic [33:0] chosen_high;
  logic        chosen_carry;
  logic [1:0]  chosen_ones;
  logic [11:0] chosen_low;
  logic [4:0]  chosen_end;
  logic [5:0]  chosen_number;
  logic        chosen_elem64;

  assign formed_moves = formed_valid & (~request_valid | request_ready);
  assign form         = ~formed_valid | ~request_valid;
  assign advance      = form ? grant : '0;

  always_comb begin
    chosen_high   = '0;
    chosen_carry  = 1'b0;
    chosen_ones   = '0;
    chosen_low    = '0;
    chosen_end    = '0;
    chosen_number = '0;
    chosen_elem64 = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      chosen_high   = chosen_high | ({34{grant[c]}} & demand_high[c]);
      chosen_carry  = chosen_carry | (grant[c] & next_carry[c]);
      chosen_ones   = chosen_ones | ({2{grant[c]}} & high_ones[c]);
      chosen_low    = chosen_low | ({12{grant[c]}} & next_low[c]);
      chosen_end    = chosen_end | ({5{grant[c]}} & end_word[c]);
      chosen_number = chosen_number | ({6{grant[c]}} & number[c]);
      chosen_elem64 = chosen_elem64 | (grant[c] & elem64[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      formed_valid <= 1'b0;
      upper        <= '0;
    end else if (form) begin
      formed_valid <= |eligible;
      upper        <= |eligible ? upper_next : upper;
    end else if (formed_moves) begin
      formed_valid <= 1'b0;
    end
  end

  ipf_clock_gate u_formed_gate (
    .clk       (clk),
    .enable    (form & |eligible),
    .scan_en   (scan_en),
    .gated_clk (formed_clk)
  );

  always_ff @(posedge formed_clk) begin
    formed_high   <= chosen_high;
    formed_carry  <= chosen_carry;
    formed_ones   <= chosen_ones;
    formed_low    <= chosen_low;
    formed_end    <= chosen_end;
    formed_number <= chosen_number;
    formed_elem64 <= chosen_elem64;
  end

  // REQUEST REGISTER
  // The carry into the upper bits of the line is added here, in three parts whose carries come from flags
  // kept with the demand.
  logic        request_clk;
  logic        middle_carry;
  logic        top_carry;
  logic [33:0] line_high;
  logic [15:0] bitmap;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (~request_valid | request_ready) begin
      request_valid <= formed_valid;
    end
  end

  assign middle_carry = formed_carry & formed_ones[0];
  assign top_carry    = middle_carry & formed_ones[1];
  assign line_high    = {formed_high[33:23] + 11'(top_carry), formed_high[22:12] + 11'(middle_carry), formed_high[11:0] + 12'(formed_carry)};

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      bitmap[w] = 4'(w) >= formed_low[3:0] && 5'(w) < formed_end && !(formed_elem64 && w[0]);
    end
  end

  ipf_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (formed_moves),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_line   <= {line_high, formed_low[11:4]};
    request_number <= formed_number;
    request_bitmap <= bitmap;
  end

endmodule
