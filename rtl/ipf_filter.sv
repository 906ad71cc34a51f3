// Recent-prefetch filter of the two request ports: exact window of issued leaf lines and SRAM history.
module ipf_filter
  import ipf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // MERGE WITH THE WINDOW
  input  logic [LANES-2:0][47:6]     merge_line,     // lane lines, a cycle ahead, last lane left out
  output logic [LANES-2:0]           merge_repeat,   // registered, with the leaves

  // LOOKUPS
  input  logic [1:0]                 lookup_valid,   // leaf chosen for the port this cycle
  input  logic [1:0][47:6]           lookup_line,
  input  logic [1:0][47:6]           stage1_line,    // the same leaf in the cycle after
  input  logic [1:0]                 stage1_guard,   // the history must not hit for that leaf
  output logic [1:0]                 repeat_hit,     // in the cycle after the lookup
  output logic [1:0]                 history_hit,    // in the cycle after the lookup

  // ISSUED LEAVES
  input  logic [1:0]                 issue_valid,
  input  logic [1:0][47:6]           issue_line
);

  localparam int ROWS        = 256;
  localparam int WRITE_DEPTH = HISTORY_WRITE_DEPTH;

  // EPOCH
  logic [11:0]  epoch_count;
  logic         epoch;
  logic         epoch_flip;

  assign epoch_flip = epoch_count == 12'(EPOCH_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_count <= '0;
      epoch       <= 1'b0;
    end else begin
      epoch_count <= epoch_count + 12'd1;
      if (epoch_flip) begin
        epoch <= !epoch;
      end
    end
  end

  logic [1:0][LANES-2:0] merge_hit;

  for (genvar p = 0; p < 2; p++) begin : gen_bank

    // STAGE-1 LEAF
    // The stage-1 leaf of this cycle, registered from the lookup: the cycle's issue can only be this leaf.
    logic candidate;

    always_ff @(posedge clk) begin
      if (reset) begin
        candidate <= 1'b0;
      end else begin
        candidate <= lookup_valid[p];
      end
    end

    // WINDOW OF ISSUED LEAVES
    // The window keeps the last 16 issued leaves in 17 slots. The slot at window_next is never valid, and
    // every stage-1 leaf is written there whether it issues or not, so the slots' clock gates wait only for
    // registers. An issue makes that slot valid and clears the next one, which held the oldest leaf, and
    // moves window_next on. The late issue decision thus reaches only the valid bits and the pointer.
    localparam int SLOTS = FILTER_WINDOW + 1;

    logic [SLOTS-1:0]        window_valid;
    logic [SLOTS-1:0][47:7]  window_line;
    logic [4:0]              window_next;
    logic [4:0]              window_after;
    logic                    window_hit;

    assign window_after = (window_next == 5'(SLOTS - 1)) ? 5'd0 : window_next + 5'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        window_valid <= '0;
        window_next  <= '0;
      end else if (issue_valid[p]) begin
        window_valid[window_next]  <= 1'b1;
        window_valid[window_after] <= 1'b0;
        window_next                <= window_after;
      end
    end

    for (genvar w = 0; w < SLOTS; w++) begin : gen_window
      logic        window_clk;
      logic [47:7] line_q;

      ipf_clock_gate u_gate (
        .clk       (clk),
        .enable    (candidate && window_next == 5'(w)),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
      );

      always_ff @(posedge window_clk) begin
        line_q <= issue_line[p][47:7];
      end

      assign window_line[w] = line_q;
    end

    // The hit is due in the cycle after the lookup, against the window as it stands then, which already
    // holds the leaf that left just before. The line compares run in the lookup's cycle instead, on
    // lookup_line (the stage-1 line of the next cycle whenever that cycle has a leaf): one against each
    // slot as it stands, and one against the stage-1 leaf, which is written at the cycle's end. The cycle
    // after only picks, for each slot, the compare of the line that the slot then holds, so the issue
    // decision no longer waits for 41-bit compares.
    logic [SLOTS-1:0]        slot_match;
    logic [SLOTS-1:0]        slot_match_q;
    logic [SLOTS-1:0]        slot_written_q;
    logic                    leaving_match_q;

    for (genvar w = 0; w < SLOTS; w++) begin : gen_match
      assign slot_match[w] = window_line[w] == lookup_line[p][47:7];
    end

    always_ff @(posedge clk) begin
      slot_match_q    <= slot_match;
      leaving_match_q <= issue_line[p][47:7] == lookup_line[p][47:7];
      for (int w = 0; w < SLOTS; w++) begin
        slot_written_q[w] <= candidate && window_next == 5'(w);
      end
    end

    always_comb begin
      window_hit = 1'b0;
      for (int w = 0; w < SLOTS; w++) begin
        window_hit = window_hit || (window_valid[w] && (slot_written_q[w] ? leaving_match_q : slot_match_q[w]));
      end
    end

    assign repeat_hit[p] = window_hit;

    // LANE MERGE
    // The lanes are compared with the registered window a cycle before their leaves reach the request
    // stage, and a repeat is dropped there, so it takes neither a queue entry nor a port cycle. Lines that
    // leave the port in the meantime are still caught by the lookup's compare above. The last lane is
    // left out to save a quarter of the compares: a repeat there follows every other leaf of its group on
    // the port, so it never delays a first leaf, and the lookup drops it as before.
    for (genvar j = 0; j < LANES - 1; j++) begin : gen_merge
      logic [SLOTS-1:0] lane_match;

      for (genvar w = 0; w < SLOTS; w++) begin : gen_slot
        assign lane_match[w] = window_valid[w] && window_line[w] == merge_line[j][47:7];
      end

      assign merge_hit[p][j] = |lane_match;
    end

    // HISTORY WRITE QUEUE
    // The queue holds at most the four newest issues of the port, which the window already covers, so a
    // lookup needs no search of it. Its four entries live in five slots: the slot at the tail is never an
    // entry, and every stage-1 leaf is written there, so that the slots' clock gates wait only for
    // registers and the late issue decision reaches only the pointers. When the queue is full, an issue
    // drops the oldest entry by moving the head.
    localparam int QUEUE_SLOTS = WRITE_DEPTH + 1;

    logic [QUEUE_SLOTS-1:0][47:7]    queue_line;
    logic [2:0]                      queue_head;
    logic [2:0]                      queue_count;
    logic                            queue_full;
    logic                            queue_write;
    logic [3:0]                      queue_sum;
    logic [2:0]                      queue_tail;

    assign queue_full  = queue_count == 3'(WRITE_DEPTH);
    assign queue_write = !lookup_valid[p] && queue_count != 3'd0;
    assign queue_sum   = 4'(queue_head) + 4'(queue_count);
    assign queue_tail  = (queue_sum >= 4'(QUEUE_SLOTS)) ? 3'(queue_sum - 4'(QUEUE_SLOTS)) : 3'(queue_sum);

    // The issue comes late from the window and history compares, so it only picks between two ready
    // pointer values.
    logic [2:0] head_next;
    logic [2:0] head_issue;
    logic [2:0] head_none;
    logic [2:0] count_issue;
    logic [2:0] count_none;

    assign head_next   = (queue_head == 3'(QUEUE_SLOTS - 1)) ? 3'd0 : queue_head + 3'd1;
    assign head_issue  = (queue_write || queue_full) ? head_next : queue_head;
    assign head_none   = queue_write ? head_next : queue_head;
    assign count_issue = (queue_write || queue_full) ? queue_count : queue_count + 3'd1;
    assign count_none  = queue_write ? queue_count - 3'd1 : queue_count;

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_head  <= '0;
        queue_count <= '0;
      end else begin
        queue_head  <= issue_valid[p] ? head_issue : head_none;
        queue_count <= issue_valid[p] ? count_issue : count_none;
      end
    end

    for (genvar q = 0; q < QUEUE_SLOTS; q++) begin : gen_queue
      logic        queue_clk;
      logic [47:7] line_q;

      ipf_clock_gate u_gate (
        .clk       (clk),
        .enable    (candidate && queue_tail == 3'(q)),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
      );

      always_ff @(posedge queue_clk) begin
        line_q <= issue_line[p][47:7];
      end

      assign queue_line[q] = line_q;
    end

    // ROW VALID BITS
    // One bit for each epoch parity. The bits of a parity are cleared as an epoch of that parity begins,
    // and an insert sets its own parity's bit and clears the other.
    logic [1:0][ROWS-1:0]  row_valid;
    logic [47:7]           write_line;
    logic [7:0]            write_row;
    logic [7:0]            lookup_row;

    assign write_line = queue_line[queue_head];
    assign write_row  = write_line[14:7];
    assign lookup_row = lookup_line[p][14:7];

    always_ff @(posedge clk) begin
      if (reset) begin
        row_valid <= '0;
      end else begin
        for (int r = 0; r < ROWS; r++) begin
          if (queue_write && write_row == 8'(r)) begin
            row_valid[epoch][r]  <= 1'b1;
            row_valid[!epoch][r] <= 1'b0;
          end else if (epoch_flip) begin
            row_valid[!epoch][r] <= 1'b0;
          end
        end
      end
    end

    // HISTORY BANK
    logic         sram_enable;
    logic         sram_clk;
    logic [33:0]  read_word;
    logic [7:0]   stage1_row;
    logic [1:0]   stage1_row_valid;

    assign sram_enable = lookup_valid[p] || queue_write;

    ipf_clock_gate u_sram_gate (
      .clk       (clk),
      .enable    (sram_enable),
      .scan_en   (scan_en),
      .gated_clk (sram_clk)
    );

    ipf_sram_256x34 u_sram (
      .clk        (sram_clk),
      .enable     (sram_enable),
      .write      (!lookup_valid[p]),
      .address    (lookup_valid[p] ? lookup_row : write_row),
      .write_data ({epoch, write_line[47:15]}),
      .read_data  (read_word)
    );

    // The row's valid bits are read beside the bank, so a row cleared as the epoch turns at the lookup's
    // edge no longer hits. A guarded leaf is masked on this side, away from the late read data.
    assign stage1_row          = stage1_line[p][14:7];
    assign stage1_row_valid[0] = row_valid[0][stage1_row] & ~stage1_guard[p];
    assign stage1_row_valid[1] = row_valid[1][stage1_row] & ~stage1_guard[p];
    assign history_hit[p]      = read_word[32:0] == stage1_line[p][47:15] && stage1_row_valid[read_word[33]];

  end

  // LANE VERDICTS
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES - 1; j++) begin
      merge_repeat[j] <= merge_hit[merge_line[j][6]][j];
    end
  end

endmodule
