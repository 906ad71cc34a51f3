// Line buffer of 128 slots in eight SRAM banks, with the head copy and the drain register.
module ipf_line_buffer
  import ipf_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // FILL WRITE
  input  logic          line_valid,
  input  logic [511:0]  line_data,
  input  logic          fill_kept,         // the line written at the last edge hit the tracker
  output logic [6:0]    fill_slot,         // slot written at the last edge

  // HEAD COPY
  input  logic          head_load,
  input  logic          head_advance,      // the head copy moves on to the head stage
  output logic [511:0]  head_line,

  // WORD PORTS
  input  logic [6:0]    fill_base,         // target base of the matched entry, bits 6 to 0
  input  logic [1:0]    fill_shift,
  output logic [15:0]   fill_port,         // bit 6 of each word's target, for the head copy
  input  logic [6:0]    read_base,         // the same for the line being read back
  input  logic [1:0]    read_shift,
  output logic [15:0]   read_port,

  // DRAIN REGISTER
  input  logic          drain_copy,        // take the head copy at the next edge
  input  logic          drain_load,        // take the data read at the last edge
  input  logic          read_valid,
  input  logic [6:0]    read_slot,
  output logic          read_grant,        // read this cycle, data valid in the next
  output logic [511:0]  drain_line,

  // SLOT RELEASE
  input  logic          release_valid,
  input  logic [6:0]    release_slot
);

  localparam int BANKS = 8;

  function automatic logic port_of(input logic [6:0] low, input logic [6:0] base, input logic [1:0] shift);
    logic [6:0] sum;
    sum = base + (low << shift);
    return sum[6];
  endfunction

  logic [LINE_SLOTS-1:0] slot_valid;
  logic [6:0]            free_slot;
  logic                  free_found;
  logic                  write;
  logic                  wrote_q;
  logic [6:0]            sram_address;
  logic                  sram_enable;
  logic [511:0]          copy_line;
  logic [511:0]          read_line;

  // FREE SLOT
  // The lowest free slot, found in two steps of 16 groups and 8 slots to keep the search shallow.
  localparam int GROUPS = LINE_SLOTS / 8;

  logic [GROUPS-1:0]       group_free;
  logic [GROUPS-1:0]       group_first;
  logic [7:0]              group_slots;
  logic [7:0]              slot_first;
  logic [3:0]              group_number;
  logic [2:0]              slot_number;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUPS-1:0] below;
      below          = (GROUPS)'((1 << g) - 1);
      group_free[g]  = !(&slot_valid[8*g +: 8]);
      group_first[g] = group_free[g] && !(|(group_free & below));
    end
    group_slots  = '0;
    group_number = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_slots  = group_slots | (~slot_valid[8*g +: 8] & {8{group_first[g]}});
      group_number = group_number | (4'(g) & {4{group_first[g]}});
    end
    slot_number = '0;
    for (int i = 0; i < 8; i++) begin
      logic [7:0] below;
      below         = 8'((1 << i) - 1);
      slot_first[i] = group_slots[i] && !(|(group_slots & below));
      slot_number   = slot_number | (3'(i) & {3{slot_first[i]}});
    end
    free_slot  = {group_number, slot_number};
    free_found = |group_free;
  end

  assign write      = line_valid && free_found;
  assign read_grant = read_valid && !write;

  // SLOT VALID BITS
  // A fill takes its slot at the write and gives it back one cycle later when the match missed.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      wrote_q    <= 1'b0;
    end else begin
      for (int s = 0; s < LINE_SLOTS; s++) begin
        if (write && free_slot == 7'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (release_valid && release_slot == 7'(s)) begin
          slot_valid[s] <= 1'b0;
        end else if (wrote_q && !fill_kept && fill_slot == 7'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
      wrote_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      fill_slot <= free_slot;
    end
  end

  // SRAM BANKS
  assign sram_enable  = write || read_grant;
  assign sram_address = write ? free_slot : read_slot;

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    logic bank_clk;

    ipf_clock_gate u_gate (
      .clk       (clk),
      .enable    (sram_enable),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    ipf_sram_128x64 u_sram (
      .clk        (bank_clk),
      .enable     (sram_enable),
      .write      (write),
      .address    (sram_address),
      .write_data (line_data[64*k +: 64]),
      .read_data  (read_line[64*k +: 64])
    );
  end

  // HEAD COPY, HEAD STAGE AND DRAIN REGISTER
  // Each 64-bit slice has its own gates, so that the slice sits beside its bank. The head copy holds a
  // matched line while its job is chosen, and the head stage while its head group reads its words.
  assign copy_line = drain_copy ? head_line : read_line;

  for (genvar k = 0; k < BANKS; k++) begin : gen_slice
    logic fill_clk;
    logic head_clk;
    logic stage_clk;
    logic drain_clk;
    logic [63:0] fill_slice;
    logic [63:0] head_slice;
    logic [63:0] stage_slice;
    logic [63:0] drain_slice;

    ipf_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (line_valid),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    ipf_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    ipf_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (head_advance),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    ipf_clock_gate u_drain_gate (
      .clk       (clk),
      .enable    (drain_copy || drain_load),
      .scan_en   (scan_en),
      .gated_clk (drain_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_slice <= line_data[64*k +: 64];
    end

    always_ff @(posedge head_clk) begin
      head_slice <= fill_slice;
    end

    always_ff @(posedge stage_clk) begin
      stage_slice <= head_slice;
    end

    always_ff @(posedge drain_clk) begin
      drain_slice <= copy_line[64*k +: 64];
    end

    assign head_line[64*k +: 64]  = stage_slice;

    // Each slice finds the ports of its own two words, so that only their port bits leave it.
    for (genvar i = 0; i < 2; i++) begin : gen_word_port
      assign fill_port[2*k+i] = port_of(fill_slice[32*i +: 7], fill_base, fill_shift);
      assign read_port[2*k+i] = port_of(read_line[64*k+32*i +: 7], read_base, read_shift);
    end
    assign drain_line[64*k +: 64] = drain_slice;
  end

endmodule
