// Four-state check that no control output of the block is unknown through traffic after reset.
`timescale 1ns/1ps
module xprop_tb;

  localparam integer RUN_CYCLES = 700;
  localparam integer FILL_LATENCY = 30;
  localparam integer CREDIT_DELAY = 8;
  localparam integer INITIAL_CREDITS = 8;
  localparam integer FILL_SLOTS = 64;

  reg clk = 1'b0;
  reg rst_n;
  integer cycle = 0;
  integer after_reset = -1;
  integer unknown = 0;
  integer index_requests = 0;
  integer leaf_requests = 0;
  reg     skip_reset;
  reg     unknown_valid;

  // A run with +skip_reset never resets the block, and one with +unknown_valid leaves fill_valid unknown in
  // every idle cycle. The check must catch both.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    unknown_valid = $test$plusargs("unknown_valid");
    rst_n = skip_reset;
  end

  always #0.5555 clk = ~clk;

  // INPUTS
  reg           fill_valid = 1'b0;
  reg [1:0]     fill_kind;
  reg [47:6]    fill_addr;
  reg [511:0]   fill_data;
  reg           miss_valid = 1'b0;
  reg [1:0]     miss_core;
  reg [47:0]    miss_addr;
  reg [3:0]     obs_valid = 4'b0;
  reg [9:0]     obs_pc_hash [0:3];
  reg [1:0]     obs_size [0:3];
  reg [47:0]    obs_addr [0:3];
  reg [63:0]    obs_value [0:3];
  reg [1:0]     credit = 2'b00;

  wire        req0_valid;
  wire        req1_valid;
  wire        req0_data;
  wire        req1_data;
  wire [47:6] req0_addr;
  wire [47:6] req1_addr;
  wire [7:0]  scan_out;

  bulkhead_ipf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_valid   (fill_valid),
    .fill_kind    (fill_kind),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .miss_valid   (miss_valid),
    .miss_core    (miss_core),
    .miss_addr    (miss_addr),
    .obs0_valid   (obs_valid[0]),
    .obs0_pc_hash (obs_pc_hash[0]),
    .obs0_size    (obs_size[0]),
    .obs0_addr    (obs_addr[0]),
    .obs0_value   (obs_value[0]),
    .obs1_valid   (obs_valid[1]),
    .obs1_pc_hash (obs_pc_hash[1]),
    .obs1_size    (obs_size[1]),
    .obs1_addr    (obs_addr[1]),
    .obs1_value   (obs_value[1]),
    .obs2_valid   (obs_valid[2]),
    .obs2_pc_hash (obs_pc_hash[2]),
    .obs2_size    (obs_size[2]),
    .obs2_addr    (obs_addr[2]),
    .obs2_value   (obs_value[2]),
    .obs3_valid   (obs_valid[3]),
    .obs3_pc_hash (obs_pc_hash[3]),
    .obs3_size    (obs_size[3]),
    .obs3_addr    (obs_addr[3]),
    .obs3_value   (obs_value[3]),
    .req0_valid   (req0_valid),
    .req0_addr    (req0_addr),
    .req0_data    (req0_data),
    .req0_credit  (credit[0]),
    .req1_valid   (req1_valid),
    .req1_addr    (req1_addr),
    .req1_data    (req1_data),
    .req1_credit  (credit[1]),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // DESCRIPTORS AND PACKETS
  function [255:0] descriptor;
    input [47:0] index_base;
    input [47:0] index_bound;
    input [47:0] target_base;
    input [47:0] target_bound;
    input [9:0]  pc_hash;
    input [9:0]  distance;
    input        next_valid;
    input [5:0]  next;
    begin
      descriptor = 256'd0;
      descriptor[47:0] = index_base;
      descriptor[95:48] = index_bound;
      descriptor[143:96] = target_base;
      descriptor[191:144] = target_bound;
      descriptor[193:192] = 2'd2;
      descriptor[207:198] = pc_hash;
      descriptor[217:208] = distance;
      descriptor[218] = next_valid;
      descriptor[224:219] = next;
    end
  endfunction

  // Bits outside the operation's fields are left unknown.
  function [511:0] write_packet;
    input [5:0]   number;
    input [255:0] fields;
    begin
      write_packet = {512{1'bx}};
      write_packet[7:0] = 8'd1;
      write_packet[13:8] = number;
      write_packet[271:16] = fields;
    end
  endfunction

  function [511:0] arm_packet;
    input [3:0] context_number;
    input [5:0] number;
    input [1:0] core;
    begin
      arm_packet = {512{1'bx}};
      arm_packet[7:0] = 8'd3;
      arm_packet[11:8] = context_number;
      arm_packet[21:16] = number;
      arm_packet[25:24] = core;
    end
  endfunction

  function [511:0] control_packet;
    input [9:0] distance;
    begin
      control_packet = {512{1'bx}};
      control_packet[7:0] = 8'd5;
      control_packet[16] = 1'b1;
      control_packet[17] = 1'b1;
      control_packet[27:18] = distance;
    end
  endfunction

  // L2 IMAGE
  // Every line holds sixteen 32-bit indices below 2^14, so with shift 2 every target lies inside a 64 KB
  // target array.
  function [511:0] line_data;
    input [41:0] line;
    integer w;
    reg [13:0] index;
    begin
      for (w = 0; w < 16; w = w + 1) begin
        index = line[13:0] * 7 + w * 13;
        line_data[32 * w +: 32] = {18'd0, index};
      end
    end
  endfunction

  function [31:0] element_value;
    input [47:0] addr;
    reg [511:0] data;
    begin
      data = line_data(addr[47:6]);
      element_value = data[32 * addr[5:2] +: 32];
    end
  endfunction

  // L2 MODEL
  reg [41:0] fill_line [0:FILL_SLOTS-1];
  integer    fill_due [0:FILL_SLOTS-1];
  reg        fill_used [0:FILL_SLOTS-1];
  integer    credit_pending [0:1];
  integer    credit_time [0:1][0:CREDIT_DELAY-1];
  integer    slot;
  integer    port;
  integer    pick;

  initial begin
    for (slot = 0; slot < FILL_SLOTS; slot = slot + 1)
      fill_used[slot] = 1'b0;
    for (port = 0; port < 2; port = port + 1) begin
      credit_pending[port] = 0;
      for (slot = 0; slot < CREDIT_DELAY; slot = slot + 1)
        credit_time[port][slot] = 0;
    end
  end

  task take_request;
    input integer which;
    input         data;
    input [41:0]  line;
    begin
      credit_time[which][cycle % CREDIT_DELAY] = credit_time[which][cycle % CREDIT_DELAY] + 1;
      if (data) begin
        index_requests = index_requests + 1;
        pick = -1;
        for (slot = 0; slot < FILL_SLOTS; slot = slot + 1)
          if (!fill_used[slot] && pick < 0)
            pick = slot;
        if (pick >= 0) begin
          fill_used[pick] = 1'b1;
          fill_line[pick] = line;
          fill_due[pick] = cycle + FILL_LATENCY;
        end
      end else begin
        leaf_requests = leaf_requests + 1;
      end
    end
  endtask

  // STIMULUS
  // Inputs change at the falling edge. A payload is known only where its valid bit is high.
  task idle_inputs;
    integer core;
    begin
      fill_valid = unknown_valid && after_reset > 20 ? 1'bx : 1'b0;
      fill_kind = 2'bxx;
      fill_addr = {42{1'bx}};
      fill_data = {512{1'bx}};
      miss_valid = 1'b0;
      miss_core = 2'bxx;
      miss_addr = {48{1'bx}};
      obs_valid = 4'b0000;
      for (core = 0; core < 4; core = core + 1) begin
        obs_pc_hash[core] = {10{1'bx}};
        obs_size[core] = 2'bxx;
        obs_addr[core] = {48{1'bx}};
        obs_value[core] = {64{1'bx}};
      end
    end
  endtask

  task packet;
    input [511:0] data;
    begin
      fill_valid = 1'b1;
      fill_kind = 2'd2;
      fill_data = data;
    end
  endtask

  task load;
    input integer core;
    input [9:0]   pc_hash;
    input [47:0]  addr;
    input [63:0]  value;
    begin
      obs_valid[core] = 1'b1;
      obs_pc_hash[core] = pc_hash;
      obs_size[core] = 2'd2;
      obs_addr[core] = addr;
      obs_value[core] = value;
    end
  endtask

  task drive;
    integer step;
    integer element;
    begin
      idle_inputs();
      step = after_reset;

      // Descriptors, arming and control from the first cycle after reset
      case (step)
        0: packet(write_packet(6'd2, descriptor(48'h0000_0300_0000, 48'h0000_0301_0000, 48'h0000_0800_0000,
                                                48'h0000_0801_0000, 10'h000, 10'd1, 1'b0, 6'd0)));
        1: packet(write_packet(6'd0, descriptor(48'h0000_0100_0000, 48'h0000_0100_0400, 48'h0000_0400_0000,
                                                48'h0000_0401_0000, 10'h155, 10'd32, 1'b0, 6'd0)));
        2: packet(write_packet(6'd1, descriptor(48'h0000_0200_0000, 48'h0000_0200_0200, 48'h0000_0300_0000,
                                                48'h0000_0301_0000, 10'h2aa, 10'd16, 1'b1, 6'd2)));
        3: packet(arm_packet(4'd0, 6'd0, 2'd0));
        4: packet(arm_packet(4'd1, 6'd1, 2'd1));
        5: packet(control_packet(10'd24));
        default: ;
      endcase

      // Loads on cores 0 and 1 for the armed contexts, and on core 2 for the detector
      if (step >= 12 && step < 400) begin
        element = (step - 12) / 4;
        if ((step - 12) % 4 == 0)
          load(0, 10'h155, 48'h0000_0100_0000 + 4 * element, {32'd0, element_value(48'h0000_0100_0000 + 4 * element)});
        if ((step - 12) % 8 == 2 && element < 128)
          load(1, 10'h2aa, 48'h0000_0200_0000 + 4 * element, {32'd0, element_value(48'h0000_0200_0000 + 4 * element)});
        if ((step - 12) % 16 == 5)
          load(2, 10'h0f0, 48'h0000_0500_0000 + 4 * element, 64'd3 * element);
        if ((step - 12) % 16 == 2) begin
          miss_valid = 1'b1;
          miss_core = 2'd2;
          miss_addr = 48'h0000_0a00_0000 + 48'd12 * (element + 1);
        end
      end

      // A demand fill of a line that nothing asked for
      if (step == 60 && !fill_valid) begin
        fill_valid = 1'b1;
        fill_kind = 2'd0;
        fill_addr = 42'h0000_0070_000;
        fill_data = line_data(42'h0000_0070_000);
      end

      // Fills of index lines, oldest due first
      if (step >= 0 && fill_valid !== 1'b1) begin
        pick = -1;
        for (slot = 0; slot < FILL_SLOTS; slot = slot + 1)
          if (fill_used[slot] && fill_due[slot] <= cycle && (pick < 0 || fill_due[slot] < fill_due[pick]))
            pick = slot;
        if (pick >= 0) begin
          fill_used[pick] = 1'b0;
          fill_valid = 1'b1;
          fill_kind = 2'd1;
          fill_addr = fill_line[pick];
          fill_data = line_data(fill_line[pick]);
        end
      end

      // Credits: the whole queue once rst_n is high, then one as each request drains
      for (port = 0; port < 2; port = port + 1) begin
        if (step == 1)
          credit_pending[port] = INITIAL_CREDITS;
        credit_pending[port] = credit_pending[port] + credit_time[port][(cycle + 1) % CREDIT_DELAY];
        credit_time[port][(cycle + 1) % CREDIT_DELAY] = 0;
        credit[port] = 1'b0;
        if (step >= 1 && credit_pending[port] > 0) begin
          credit[port] = 1'b1;
          credit_pending[port] = credit_pending[port] - 1;
        end
      end
    end
  endtask

  // CHECK
  // Outputs are read at the falling edge, settled from the rising edge before it.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (!skip_reset && cycle == 4)
      rst_n = 1'b1;
    if (rst_n === 1'b1 || skip_reset)
      after_reset = after_reset + 1;

    if (cycle > 4) begin
      if ((^{req0_valid, req1_valid, scan_out}) === 1'bx
          || (req0_valid === 1'b1 && (^{req0_data, req0_addr}) === 1'bx)
          || (req1_valid === 1'b1 && (^{req1_data, req1_addr}) === 1'bx)) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("cycle %0d: unknown control output req0_valid=%b req0_data=%b req1_valid=%b req1_data=%b scan_out=%b",
                   cycle, req0_valid, req0_data, req1_valid, req1_data, scan_out);
      end
      if (req0_valid === 1'b1)
        take_request(0, req0_data === 1'b1, req0_addr);
      if (req1_valid === 1'b1)
        take_request(1, req1_data === 1'b1, req1_addr);
    end

    if (after_reset >= 0)
      drive();
    else
      idle_inputs();

    if (cycle == RUN_CYCLES) begin
      $display("FIGURE unknown_control_cycles %0d", unknown);
      $display("FIGURE index_line_requests %0d", index_requests);
      $display("FIGURE leaf_requests %0d", leaf_requests);
      if (unknown == 0 && index_requests >= 8 && leaf_requests >= 32)
        $display("XPROP PASS");
      else
        $display("XPROP FAIL");
      $finish;
    end
  end

endmodule
