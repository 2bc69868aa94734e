// Formal wrapper proving that the register unit never strobes the counters at consecutive edges.
module mag_regs_check
  import mag_pkg::*;
(
  input logic         clk,
  input logic         core_reset,
  input logic         request,
  input logic         request_write,
  input logic [3:0]   request_register,
  input logic [5:0]   request_index,
  input logic [31:0]  request_data,
  input logic [63:0]  tap_read_data,
  input logic [63:0]  vlan_read_data,
  input logic [63:0]  class_read_data,
  input logic [127:0] flow_read_data,
  input logic [63:0]  group_read_data,
  input logic [95:0]  member_read_data,
  input logic [31:0]  count_low,
  input logic [15:0]  count_high
);

  logic         core_ack;
  logic         core_ready;
  logic [31:0]  core_read_data;
  logic         ready_next;
  logic         slot_next;
  logic         access_busy;
  logic [7:0]   now_next;
  logic         boundary_next;
  logic         boundary_soon;
  logic [6:0]   interval;
  logic [63:0]  dedup;
  logic         sweep_valid;
  logic [7:0]   sweep_address;
  logic [8:0]   table_index;
  logic         table_write;
  logic [127:0] table_write_data;
  logic         tap_access;
  logic         vlan_access;
  logic         class_access;
  logic         flow_access;
  logic         group_access;
  logic         member_access;
  logic         counter_read;
  logic         counter_clear;
  logic [5:0]   counter_index;

  mag_regs dut (
    .clk              (clk),
    .gclk             (clk),
    .scan_en          (1'b0),
    .core_reset       (core_reset),
    .request          (request),
    .request_write    (request_write),
    .request_register (request_register),
    .request_index    (request_index),
    .request_data     (request_data),
    .core_ack         (core_ack),
    .core_ready       (core_ready),
    .core_read_data   (core_read_data),
    .ready_next       (ready_next),
    .slot_next        (slot_next),
    .access_busy      (access_busy),
    .now_next         (now_next),
    .boundary_next    (boundary_next),
    .boundary_soon    (boundary_soon),
    .interval         (interval),
    .dedup            (dedup),
    .sweep_valid      (sweep_valid),
    .sweep_address    (sweep_address),
    .table_index      (table_index),
    .table_write      (table_write),
    .table_write_data (table_write_data),
    .tap_access       (tap_access),
    .vlan_access      (vlan_access),
    .class_access     (class_access),
    .flow_access      (flow_access),
    .group_access     (group_access),
    .member_access    (member_access),
    .tap_read_data    (tap_read_data),
    .vlan_read_data   (vlan_read_data),
    .class_read_data  (class_read_data),
    .flow_read_data   (flow_read_data),
    .group_read_data  (group_read_data),
    .member_read_data (member_read_data),
    .counter_read     (counter_read),
    .counter_clear    (counter_clear),
    .counter_index    (counter_index),
    .count_low        (count_low),
    .count_high       (count_high)
  );

  // HANDSHAKE STATE
  logic       taken;
  logic [7:0] step;
  logic       command_write;

  assign taken = dut.taken;
  assign step = dut.step;
  assign command_write = dut.command_write;

  // ACCESS HISTORY
  logic access;
  logic access_before;                      // access at the previous edge
  logic access_two_before;

  assign access = counter_read | counter_clear;

  always_ff @(posedge clk) begin
    access_before <= access;
    access_two_before <= access_before;
  end

  // INVARIANTS
  // A read strobe follows the edge that took its request, so the command is
  // loaded and is not a write. A clear strobe comes with the first step of
  // its command, and a command is taken only with every step idle.
  logic read_valid;
  logic clear_valid;
  logic taken_valid;

  assign read_valid = ~counter_read | (taken & ~command_write);
  assign clear_valid = ~counter_clear | step[0];
  assign taken_valid = ~taken | (step == 8'd0);

  // START STATE
  // Every state that meets the invariants is a start state, reset or not.
  // Right after a core reset the strobes, taken and step are all low, so
  // that state is one of them.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (read_valid && clear_valid && taken_valid && !(access_before && access) && !(counter_read && counter_clear));
  end

  // PROPERTIES
  // The broken copy is checked on the two access properties alone, so that
  // its failure is seen on the spacing and not first on an invariant.
  always_comb begin
    one_access: assert (!(counter_read && counter_clear));
    access_spacing: assert (!(access_before && access));
  end

`ifndef ACCESS_ONLY
  always_comb begin
    read_after_take: assert (read_valid);
    clear_with_step: assert (clear_valid);
    take_when_idle: assert (taken_valid);
  end
`endif

  // COVERS
  // The closest accesses that the handshake allows: a clear and then a read
  // two edges later, and two reads three edges apart. The history starts
  // empty, so both accesses come after the start state.
  logic [2:0] read_seen = 3'b000;           // reads at the last three edges, latest in bit 0
  logic [1:0] clear_seen = 2'b00;

  always_ff @(posedge clk) begin
    read_seen <= {read_seen[1:0], counter_read};
    clear_seen <= {clear_seen[0], counter_clear};
  end

  always_comb begin
    clear_then_read: cover (clear_seen == 2'b10 && read_seen[0] == 1'b0 && counter_read);
    read_then_read: cover (read_seen == 3'b100 && clear_seen == 2'b00 && counter_read);
  end

endmodule
