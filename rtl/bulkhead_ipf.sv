// Indirect-index prefetch engine beside the L2 controller of one four-core cluster.
module bulkhead_ipf
  import ipf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic           clk,
  input  logic           rst_n,

  // FILL CHANNEL
  input  logic           fill_valid,
  input  logic [1:0]     fill_kind,
  input  logic [47:6]    fill_addr,
  input  logic [511:0]   fill_data,

  // MISS PORT
  input  logic           miss_valid,
  input  logic [1:0]     miss_core,
  input  logic [47:0]    miss_addr,

  // OBSERVE PORTS
  input  logic           obs0_valid,
  input  logic [9:0]     obs0_pc_hash,
  input  logic [1:0]     obs0_size,
  input  logic [47:0]    obs0_addr,
  input  logic [63:0]    obs0_value,
  input  logic           obs1_valid,
  input  logic [9:0]     obs1_pc_hash,
  input  logic [1:0]     obs1_size,
  input  logic [47:0]    obs1_addr,
  input  logic [63:0]    obs1_value,
  input  logic           obs2_valid,
  input  logic [9:0]     obs2_pc_hash,
  input  logic [1:0]     obs2_size,
  input  logic [47:0]    obs2_addr,
  input  logic [63:0]    obs2_value,
  input  logic           obs3_valid,
  input  logic [9:0]     obs3_pc_hash,
  input  logic [1:0]     obs3_size,
  input  logic [47:0]    obs3_addr,
  input  logic [63:0]    obs3_value,

  // REQUEST PORTS
  output logic           req0_valid,
  output logic [47:6]    req0_addr,
  output logic           req0_data,
  input  logic           req0_credit,
  output logic           req1_valid,
  output logic [47:6]    req1_addr,
  output logic           req1_data,
  input  logic           req1_credit,

  // SCAN
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  localparam int N = TRACKER_ENTRIES;

  // RESET
  // rst_n is registered once, so that the reset net of the units has a whole cycle.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // The chains are stitched after placement.
  assign scan_out = '0;

  // OBSERVE AND MISS INPUTS
  logic [3:0]        obs_valid;
  logic [3:0][9:0]   obs_pc_hash;
  logic [3:0][1:0]   obs_size;
  logic [3:0][47:0]  obs_addr;
  logic [3:0][63:0]  obs_value;
  logic              miss_valid_q;
  logic [1:0]        miss_core_q;
  logic [47:0]       miss_addr_q;

  ipf_observe_in u_observe_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .obs_valid     ({obs3_valid, obs2_valid, obs1_valid, obs0_valid}),
    .obs_pc_hash   ({obs3_pc_hash, obs2_pc_hash, obs1_pc_hash, obs0_pc_hash}),
    .obs_size      ({obs3_size, obs2_size, obs1_size, obs0_size}),
    .obs_addr      ({obs3_addr, obs2_addr, obs1_addr, obs0_addr}),
    .obs_value     ({obs3_value, obs2_value, obs1_value, obs0_value}),
    .miss_valid    (miss_valid),
    .miss_core     (miss_core),
    .miss_addr     (miss_addr),
    .obs_valid_q   (obs_valid),
    .obs_pc_hash_q (obs_pc_hash),
    .obs_size_q    (obs_size),
    .obs_addr_q    (obs_addr),
    .obs_value_q   (obs_value),
    .miss_valid_q  (miss_valid_q),
    .miss_core_q   (miss_core_q),
    .miss_addr_q   (miss_addr_q)
  );

  // FILL INPUT
  logic                 line_valid;
  logic [47:6]          line_addr;
  logic [511:0]         line_data;
  logic                 cfg_valid;
  logic [CFG_BITS-1:0]  cfg_data;

  ipf_fill_in u_fill_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_valid (fill_valid),
    .fill_kind  (fill_kind),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .line_valid (line_valid),
    .line_addr  (line_addr),
    .line_data  (line_data),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data)
  );

  // DESCRIPTOR TABLE
  logic              learn_enable;
  logic              page_2mb;
  logic [9:0]        learned_distance;
  logic              learn_valid;
  logic [5:0]        learn_number;
  logic [3:0]        learn_context;
  logic [1:0]        learn_core;
  ipf_desc_t         learn_desc;
  logic              learn_ready;
  logic              read_valid;
  logic [5:0]        read_number;
  logic              read_ready;
  logic              read_data_valid;
  logic              read_desc_ok;
  logic [DESCRIPTORS-1:0] desc_valid;
  ipf_desc_t         read_desc;
  logic              command_valid;
  logic [3:0]        command_context;
  logic              command_arm;
  logic [5:0]        command_number;
  logic [1:0]        command_core;
  ipf_desc_t         command_desc;

  ipf_desc_table u_desc_table (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .learn_enable     (learn_enable),
    .page_2mb         (page_2mb),
    .learned_distance (learned_distance),
    .learn_valid      (learn_valid),
    .learn_number     (learn_number),
    .learn_context    (learn_context),
    .learn_core       (learn_core),
    .learn_desc       (learn_desc),
    .learn_ready      (learn_ready),
    .read_valid       (read_valid),
    .read_number      (read_number),
    .read_ready       (read_ready),
    .read_data_valid  (read_data_valid),
    .read_desc_ok     (read_desc_ok),
    .read_desc        (read_desc),
    .desc_valid       (desc_valid),
    .command_valid    (command_valid),
    .command_context  (command_context),
    .command_arm      (command_arm),
    .command_number   (command_number),
    .command_core     (command_core),
    .command_desc     (command_desc)
  );

  // STREAM CONTEXTS
  logic [CONTEXTS-1:0]       armed;
  logic [CONTEXTS-1:0][9:0]  armed_pc_hash;
  logic [CONTEXTS-1:0][3:0]  armed_port;
  logic                      request_valid;
  logic [47:6]               request_line;
  logic [5:0]                request_number;
  logic [15:0]               request_bitmap;
  logic                      request_ready;

  ipf_context u_context (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command_context (command_context),
    .command_arm     (command_arm),
    .command_number  (command_number),
    .command_core    (command_core),
    .command_desc    (command_desc),
    .obs_valid       (obs_valid),
    .obs_pc_hash     (obs_pc_hash),
    .obs_addr        (obs_addr),
    .armed           (armed),
    .armed_pc_hash   (armed_pc_hash),
    .armed_port      (armed_port),
    .request_valid   (request_valid),
    .request_line    (request_line),
    .request_number  (request_number),
    .request_bitmap  (request_bitmap),
    .request_ready   (request_ready)
  );

  // DETECTOR
  ipf_detector u_detector (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .learn_enable     (learn_enable),
    .page_2mb         (page_2mb),
    .learned_distance (learned_distance),
    .obs_valid        (obs_valid),
    .obs_pc_hash      (obs_pc_hash),
    .obs_size         (obs_size),
    .obs_addr         (obs_addr),
    .obs_value        (obs_value),
    .miss_valid       (miss_valid_q),
    .miss_core        (miss_core_q),
    .miss_addr        (miss_addr_q),
    .armed            (armed),
    .armed_pc_hash    (armed_pc_hash),
    .armed_port       (armed_port),
    .learn_valid      (learn_valid),
    .learn_number     (learn_number),
    .learn_context    (learn_context),
    .learn_core       (learn_core),
    .learn_desc       (learn_desc),
    .learn_ready      (learn_ready)
  );

  // TRACKER
  logic                      match_any;
  logic [N-1:0]              match_winner;
  logic [6:0]                fill_slot;
  logic                      xreq_valid_next;
  logic [47:6]               xreq_line;
  logic [5:0]                xreq_number;
  logic [1:0]                xreq_level;
  logic [15:0]               xreq_bitmap;
  logic                      xreq_head;
  logic                      xreq_reserved;
  logic                      xreq_carry_valid;
  logic [63:0]               xreq_carry;
  logic                      xreq_carry_port;
  logic                      xreq_reuse;
  logic [3:0]                xreq_entry;
  logic                      hold_free;
  logic                      wreq_valid;
  logic [47:6]               wreq_line;
  logic [5:0]                wreq_number;
  logic [1:0]                wreq_level;
  logic [15:0]               wreq_bitmap;
  logic                      wreq_taken;
  logic                      reserve_select;
  logic                      reserve_walk;
  logic                      reserve_cancel;
  logic [4:0]                entry_room;
  logic [N-1:0]              job_select;
  logic [63:0]               job_carry;
  logic [5:0]                job_number;
  logic [47:6]               job_line;
  logic [47:0]               job_target_base;
  logic [47:0]               job_target_bound;
  logic [1:0]                job_shift;
  logic                      job_paged;
  logic                      job_page_2mb;
  logic [5:0]                job_next;
  logic [N-1:0]              entry_ready;
  logic [N-1:0]              entry_loaded;
  logic [N-1:0]              entry_work;
  logic [N-1:0][15:0]        entry_bitmap;
  logic [N-1:0]              entry_carry;
  logic [N-1:0]              entry_first_done;
  logic [N-1:0][15:0]        entry_first_sent;
  logic [N-1:0]              entry_ranged;
  logic [N-1:0]              entry_elem64;
  logic [N-1:0]              entry_next;
  logic [N-1:0]              entry_unsent;
  logic [N-1:0][1:0]         entry_level;
  logic [N-1:0][6:0]         entry_slot;
  logic [N-1:0][6:0]         entry_base_low;
  logic [N-1:0][1:0]         entry_shift;
  logic [N-1:0]              entry_carry_port;
  logic                      wb_valid;
  logic [N-1:0]              wb_entry;
  logic [15:0]               wb_bitmap;
  logic                      wb_carry_clear;
  logic                      wb_done;
  logic                      wb_hold;
  logic                      wb_first_done;
  logic [15:0]               wb_first_sent;
  logic                      release_valid;
  logic [6:0]                release_slot;
  logic [1:0]                index_valid;
  logic [1:0][47:6]          index_line;
  logic [1:0]                index_head;
  logic [1:0]                index_taken;

  ipf_tracker u_tracker (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .line_valid       (line_valid),
    .line_addr        (line_addr),
    .match_any        (match_any),
    .match_winner     (match_winner),
    .fill_slot        (fill_slot),
    .request_valid    (request_valid),
    .request_line     (request_line),
    .request_number   (request_number),
    .request_bitmap   (request_bitmap),
    .request_ready    (request_ready),
    .read_valid       (read_valid),
    .read_number      (read_number),
    .read_ready       (read_ready),
    .read_data_valid  (read_data_valid),
    .read_desc_ok     (read_desc_ok),
    .read_desc        (read_desc),
    .desc_valid       (desc_valid),
    .xreq_valid_next  (xreq_valid_next),
    .xreq_line        (xreq_line),
    .xreq_number      (xreq_number),
    .xreq_level       (xreq_level),
    .xreq_bitmap      (xreq_bitmap),
    .xreq_head        (xreq_head),
    .xreq_reserved    (xreq_reserved),
    .xreq_carry_valid (xreq_carry_valid),
    .xreq_carry       (xreq_carry),
    .xreq_carry_port  (xreq_carry_port),
    .xreq_reuse       (xreq_reuse),
    .xreq_entry       (xreq_entry),
    .hold_free        (hold_free),
    .wreq_valid       (wreq_valid),
    .wreq_line        (wreq_line),
    .wreq_number      (wreq_number),
    .wreq_level       (wreq_level),
    .wreq_bitmap      (wreq_bitmap),
    .wreq_taken       (wreq_taken),
    .reserve_select   (reserve_select),
    .reserve_walk     (reserve_walk),
    .reserve_cancel   (reserve_cancel),
    .entry_room       (entry_room),
    .job_select       (job_select),
    .job_carry        (job_carry),
    .job_number       (job_number),
    .job_line         (job_line),
    .job_target_base  (job_target_base),
    .job_target_bound (job_target_bound),
    .job_shift        (job_shift),
    .job_paged        (job_paged),
    .job_page_2mb     (job_page_2mb),
    .job_next         (job_next),
    .entry_ready      (entry_ready),
    .entry_loaded     (entry_loaded),
    .entry_work       (entry_work),
    .entry_bitmap     (entry_bitmap),
    .entry_carry      (entry_carry),
    .entry_first_done (entry_first_done),
    .entry_first_sent (entry_first_sent),
    .entry_ranged     (entry_ranged),
    .entry_elem64     (entry_elem64),
    .entry_next       (entry_next),
    .entry_unsent     (entry_unsent),
    .entry_level      (entry_level),
    .entry_slot       (entry_slot),
    .entry_base_low   (entry_base_low),
    .entry_shift      (entry_shift),
    .entry_carry_port (entry_carry_port),
    .wb_valid         (wb_valid),
    .wb_entry         (wb_entry),
    .wb_bitmap        (wb_bitmap),
    .wb_carry_clear   (wb_carry_clear),
    .wb_done          (wb_done),
    .wb_hold          (wb_hold),
    .wb_first_done    (wb_first_done),
    .wb_first_sent    (wb_first_sent),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .index_valid      (index_valid),
    .index_line       (index_line),
    .index_head       (index_head),
    .index_taken      (index_taken)
  );

  // LINE BUFFER
  logic          head_load;
  logic          head_advance;
  logic [511:0]  head_line;
  logic [6:0]    fill_base;
  logic [1:0]    fill_shift;
  logic [15:0]   fill_port;
  logic [6:0]    read_base;
  logic [1:0]    read_shift;
  logic [15:0]   read_port;
  logic          drain_copy;
  logic          drain_load;
  logic          drain_read_valid;
  logic [6:0]    drain_read_slot;
  logic          drain_read_grant;
  logic [511:0]  drain_line;

  ipf_line_buffer u_line_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .fill_kept     (match_any),
    .fill_slot     (fill_slot),
    .head_load     (head_load),
    .head_advance  (head_advance),
    .head_line     (head_line),
    .fill_base     (fill_base),
    .fill_shift    (fill_shift),
    .fill_port     (fill_port),
    .read_base     (read_base),
    .read_shift    (read_shift),
    .read_port     (read_port),
    .drain_copy    (drain_copy),
    .drain_load    (drain_load),
    .read_valid    (drain_read_valid),
    .read_slot     (drain_read_slot),
    .read_grant    (drain_read_grant),
    .drain_line    (drain_line),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // EXTRACTION
  logic [LANES-1:0]          leaf_valid;
  logic [LANES-1:0][47:6]    leaf_line;
  logic                      leaf_head;
  logic                      walk_leaf_valid;
  logic [47:6]               walk_leaf_line;
  logic                      walk_leaf_taken;
  logic [1:0]                head_taken;
  logic [1:0]                head_written;
  logic [1:0]                leaf_taken;
  logic [1:0][2:0]           leaf_pushed;

  ipf_extract #(
    .LANES (LANES)
  ) u_extract (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .match_any        (match_any),
    .match_winner     (match_winner),
    .job_select       (job_select),
    .job_carry        (job_carry),
    .job_number       (job_number),
    .job_line         (job_line),
    .job_target_base  (job_target_base),
    .job_target_bound (job_target_bound),
    .job_shift        (job_shift),
    .job_paged        (job_paged),
    .job_page_2mb     (job_page_2mb),
    .job_next         (job_next),
    .entry_ready      (entry_ready),
    .entry_loaded     (entry_loaded),
    .entry_work       (entry_work),
    .entry_bitmap     (entry_bitmap),
    .entry_carry      (entry_carry),
    .entry_first_done (entry_first_done),
    .entry_first_sent (entry_first_sent),
    .entry_ranged     (entry_ranged),
    .entry_elem64     (entry_elem64),
    .entry_next       (entry_next),
    .entry_unsent     (entry_unsent),
    .entry_level      (entry_level),
    .entry_slot       (entry_slot),
    .entry_base_low   (entry_base_low),
    .entry_shift      (entry_shift),
    .entry_carry_port (entry_carry_port),
    .wb_valid         (wb_valid),
    .wb_entry         (wb_entry),
    .wb_bitmap        (wb_bitmap),
    .wb_carry_clear   (wb_carry_clear),
    .wb_done          (wb_done),
    .wb_hold          (wb_hold),
    .wb_first_done    (wb_first_done),
    .wb_first_sent    (wb_first_sent),
    .entry_room       (entry_room),
    .reserve_select   (reserve_select),
    .reserve_walk     (reserve_walk),
    .reserve_cancel   (reserve_cancel),
    .head_load        (head_load),
    .head_advance     (head_advance),
    .head_line        (head_line),
    .fill_base        (fill_base),
    .fill_shift       (fill_shift),
    .fill_port        (fill_port),
    .read_base        (read_base),
    .read_shift       (read_shift),
    .read_port        (read_port),
    .drain_copy       (drain_copy),
    .drain_load       (drain_load),
    .read_valid       (drain_read_valid),
    .read_slot        (drain_read_slot),
    .read_grant       (drain_read_grant),
    .drain_line       (drain_line),
    .xreq_valid_next  (xreq_valid_next),
    .xreq_line        (xreq_line),
    .xreq_number      (xreq_number),
    .xreq_level       (xreq_level),
    .xreq_bitmap      (xreq_bitmap),
    .xreq_head        (xreq_head),
    .xreq_reserved    (xreq_reserved),
    .xreq_carry_valid (xreq_carry_valid),
    .xreq_carry       (xreq_carry),
    .xreq_carry_port  (xreq_carry_port),
    .xreq_reuse       (xreq_reuse),
    .xreq_entry       (xreq_entry),
    .hold_free        (hold_free),
    .wreq_valid       (wreq_valid),
    .wreq_line        (wreq_line),
    .wreq_number      (wreq_number),
    .wreq_level       (wreq_level),
    .wreq_bitmap      (wreq_bitmap),
    .wreq_taken       (wreq_taken),
    .leaf_valid       (leaf_valid),
    .leaf_line        (leaf_line),
    .leaf_head        (leaf_head),
    .walk_leaf_valid  (walk_leaf_valid),
    .walk_leaf_line   (walk_leaf_line),
    .walk_leaf_taken  (walk_leaf_taken),
    .head_taken       (head_taken),
    .head_written     (head_written),
    .leaf_taken       (leaf_taken),
    .leaf_pushed      (leaf_pushed)
  );

  // FILTER
  logic [1:0]        lookup_valid;
  logic [1:0][47:6]  lookup_line;
  logic [1:0][47:6]  stage1_line;
  logic [1:0]        stage1_guard;
  logic [1:0]        repeat_hit;
  logic [1:0]        history_hit;
  logic [1:0]        issue_valid;
  logic [1:0][47:6]  issue_line;

  ipf_filter u_filter (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_line  (lookup_line),
    .stage1_line  (stage1_line),
    .stage1_guard (stage1_guard),
    .repeat_hit   (repeat_hit),
    .history_hit  (history_hit),
    .issue_valid  (issue_valid),
    .issue_line   (issue_line)
  );

  // REQUEST PORTS
  ipf_request #(
    .LANES (LANES)
  ) u_request (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .scan_en         (scan_en),
    .leaf_valid      (leaf_valid),
    .leaf_line       (leaf_line),
    .leaf_head       (leaf_head),
    .walk_leaf_valid (walk_leaf_valid),
    .walk_leaf_line  (walk_leaf_line),
    .walk_leaf_taken (walk_leaf_taken),
    .index_valid     (index_valid),
    .index_line      (index_line),
    .index_head      (index_head),
    .index_taken     (index_taken),
    .head_taken      (head_taken),
    .head_written    (head_written),
    .leaf_taken      (leaf_taken),
    .leaf_pushed     (leaf_pushed),
    .lookup_valid    (lookup_valid),
    .lookup_line     (lookup_line),
    .stage1_line     (stage1_line),
    .stage1_guard    (stage1_guard),
    .repeat_hit      (repeat_hit),
    .history_hit     (history_hit),
    .issue_valid     (issue_valid),
    .issue_line      (issue_line),
    .req0_valid      (req0_valid),
    .req0_addr       (req0_addr),
    .req0_data       (req0_data),
    .req0_credit     (req0_credit),
    .req1_valid      (req1_valid),
    .req1_addr       (req1_addr),
    .req1_data       (req1_data),
    .req1_credit     (req1_credit)
  );

endmodule
