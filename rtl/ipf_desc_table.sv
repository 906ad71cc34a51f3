// Descriptor table, control register and context arming.
module ipf_desc_table
  import ipf_pkg::*;
(
  input  logic              clk,
  input  logic              reset,             // internal reset, active high
  input  logic              scan_en,

  // CONFIGURATION PACKETS
  input  logic              cfg_valid,
  input  logic [CFG_BITS-1:0] cfg_data,        // fill_data[271:0] of the packet

  // CONTROL REGISTER
  output logic              learn_enable,
  output logic              page_2mb,
  output logic [9:0]        learned_distance,

  // DETECTOR WRITES
  input  logic              learn_valid,       // write descriptor learn_number and arm learn_context with it
  input  logic [5:0]        learn_number,
  input  logic [3:0]        learn_context,
  input  logic [1:0]        learn_core,
  input  ipf_desc_t         learn_desc,
  output logic              learn_ready,       // taken this cycle

  // TRACKER READS
  input  logic              read_valid,
  input  logic [5:0]        read_number,
  output logic              read_ready,        // the read is done this cycle
  output logic              read_data_valid,   // the cycle after read_ready
  output logic              read_desc_ok,      // descriptor was valid when read
  output ipf_desc_t         read_desc,
  output logic [DESCRIPTORS-1:0] desc_valid,   // valid bit of each descriptor

  // CONTEXT COMMANDS
  output logic              command_valid,
  output logic [3:0]        command_context,
  output logic              command_arm,       // 1 arm, 0 disarm
  output logic [5:0]        command_number,
  output logic [1:0]        command_core,
  output ipf_desc_t         command_desc
);

  // PACKET REGISTER
  // Configuration always wins the table, so one register in front of it is enough to take a packet every cycle.
  logic                 op_write;
  logic                 op_invalidate;
  logic                 op_arm;
  logic                 op_disarm;
  logic                 op_control;
  logic [5:0]           packet_number;             // descriptor or context number, bits 13:8
  logic [DESC_BITS-1:0] packet_fields;             // bits 240:16, a descriptor, an arm's fields or control fields
  logic                 packet_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_write      <= 1'b0;
      op_invalidate <= 1'b0;
      op_arm        <= 1'b0;
      op_disarm     <= 1'b0;
      op_control    <= 1'b0;
    end else begin
      op_write      <= cfg_valid && cfg_data[7:0] == OP_WRITE_DESC;
      op_invalidate <= cfg_valid && cfg_data[7:0] == OP_INVALIDATE;
      op_arm        <= cfg_valid && cfg_data[7:0] == OP_ARM;
      op_disarm     <= cfg_valid && cfg_data[7:0] == OP_DISARM;
      op_control    <= cfg_valid && cfg_data[7:0] == OP_CONTROL;
    end
  end

  ipf_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_number <= cfg_data[13:8];
    packet_fields <= cfg_data[DESC_BITS+15:16];
  end

  // ACCESS ARBITRATION
  logic       packet_busy;
  logic       command_pending;
  logic       learn_take;
  logic [5:0] arm_number;
  logic [1:0] arm_core;

  assign packet_busy = op_write | op_invalidate | op_arm | op_disarm | op_control;
  assign arm_number  = packet_fields[5:0];
  assign arm_core    = packet_fields[9:8];
  assign learn_take  = learn_valid & ~packet_busy & ~command_pending;
  assign learn_ready = learn_take;
  assign read_ready  = read_valid & ~packet_busy & ~learn_take;

  // DESCRIPTOR MEMORY
  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;

  assign sram_enable = op_write | op_arm | learn_take | read_ready;
  assign sram_write  = op_write | learn_take;

  always_comb begin
    if (op_write) begin
      sram_address = packet_number;
    end else if (op_arm) begin
      sram_address = arm_number;
    end else if (learn_take) begin
      sram_address = learn_number;
    end else begin
      sram_address = read_number;
    end
  end

  assign sram_write_data = {{(256-DESC_BITS){1'b0}}, op_write ? packet_fields : learn_desc};

  ipf_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (reset) begin
        desc_valid[i] <= 1'b0;
      end else if (op_write && packet_number == 6'(i)) begin
        desc_valid[i] <= 1'b1;
      end else if (op_invalidate && packet_number == 6'(i)) begin
        desc_valid[i] <= 1'b0;
      end else if (learn_take && learn_number == 6'(i)) begin
        desc_valid[i] <= 1'b1;
      end
    end
  end

  // TRACKER READ RESULT
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_ready;
    end
  end

  always_ff @(posedge clk) begin
    read_desc_ok <= desc_valid[read_number];
  end

  assign read_desc = sram_read_data[DESC_BITS-1:0];

  // CONTROL REGISTER
  logic control_clk;

  ipf_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (reset | op_control),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      learn_enable     <= 1'b1;
      page_2mb         <= 1'b1;
      learned_distance <= 10'd64;
    end else begin
      learn_enable     <= packet_fields[0];
      page_2mb         <= packet_fields[1];
      learned_distance <= packet_fields[11:2];
    end
  end

  // CONTEXT COMMANDS
  // A packet's command leaves in the cycle after its table access, when the read data is at the macro's
  // output. A detector write sends its own descriptor in the same cycle, so it is held off in that cycle.
  logic       packet_arm_ok;
  logic [3:0] packet_command_context;
  logic [5:0] packet_command_number;
  logic [1:0] packet_command_core;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= op_arm | op_disarm;
    end
  end

  always_ff @(posedge clk) begin
    packet_arm_ok          <= op_arm & desc_valid[arm_number];
    packet_command_context <= packet_number[3:0];
    packet_command_number  <= arm_number;
    packet_command_core    <= arm_core;
  end

  assign command_valid   = command_pending | learn_take;
  assign command_context = command_pending ? packet_command_context : learn_context;
  assign command_arm     = command_pending ? packet_arm_ok : 1'b1;
  assign command_number  = command_pending ? packet_command_number : learn_number;
  assign command_core    = command_pending ? packet_command_core : learn_core;
  assign command_desc    = command_pending ? ipf_desc_t'(sram_read_data[DESC_BITS-1:0]) : learn_desc;

endmodule
