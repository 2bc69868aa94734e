// Formal wrapper proving that a COUNT_LO then COUNT_HI read returns one sample of a counter.
module mag_counters_check
  import mag_pkg::*;
(
  input logic        clk,
  input logic        core_reset,
  input logic        e7_valid,
  input logic [31:0] e7_ports,
  input logic        e7_duplicate,
  input logic [3:0]  e7_tap,
  input logic        counter_read,
  input logic        counter_clear,
  input logic [5:0]  counter_index
);

  logic [31:0] count_low;
  logic [15:0] count_high;

  mag_counters dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .core_reset    (core_reset),
    .e7_valid      (e7_valid),
    .e7_ports      (e7_ports),
    .e7_duplicate  (e7_duplicate),
    .e7_tap        (e7_tap),
    .counter_read  (counter_read),
    .counter_clear (counter_clear),
    .counter_index (counter_index),
    .count_low     (count_low),
    .count_high    (count_high)
  );

  // WATCHED COUNTER
  // The flop keeps its unknown start value, so the solver picks the counter
  // and a proof covers all of them. Yosys-slang drops the anyconst attribute.
  logic [5:0]  watched;
  logic        increment;
  logic        clear;
  logic [11:0] low;
  logic [35:0] high;
  logic        pending;
  logic [5:0]  service;

  always_ff @(posedge clk) begin
    watched <= watched;
  end

  assign increment = dut.increment[watched];
  assign clear = core_reset | (counter_clear & (counter_index == watched));
  assign low = dut.low[watched];
  assign high = dut.high[watched];
  assign pending = dut.pending[watched];
  assign service = dut.service;

  // ENVIRONMENT
  // The register block spaces counter accesses at least two edges apart, so
  // the service round advances at least every other edge. Without this a
  // stream of reads would hold a pending carry past the next wrap. The
  // spacing and the single strobe per edge are proved in mag_regs_check.
  logic access_before;                      // access at the previous edge

  always_ff @(posedge clk) begin
    access_before <= counter_read | counter_clear;
  end

  always_comb begin
    assume (watched < 6'(COUNTERS));
    assume (!(counter_read && counter_clear));
    assume (!(access_before && (counter_read || counter_clear)));
  end

  // REFERENCE COUNT
  logic [47:0] count;

  always_ff @(posedge clk) begin
    if (clear)
      count <= {47'd0, increment & ~core_reset};
    else
      count <= count + 48'(increment);
  end

  // READ SAMPLE
  // The sample is taken at the COUNT_LO read edge from the value before it.
  logic        held;                        // holding register has a sample of the watched counter
  logic [47:0] sample;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= 1'b0;
    end else if (counter_read) begin
      held <= (counter_index == watched);
      sample <= count;
    end
  end

  // INVARIANTS
  // A wrap of the low part leaves low at zero and the carry at most 49
  // service steps away. Each edge adds at most one to low, and two edges
  // take the round at least one step further, which bounds low while the
  // carry is pending.
  logic [6:0]  distance;                    // service steps until the watched counter
  logic [13:0] slack;
  logic        service_valid;
  logic        count_valid;
  logic        carry_valid;
  logic        sample_valid;

  assign distance = (watched >= service) ? 7'(watched) - 7'(service) : 7'(watched) + 7'(COUNTERS) - 7'(service);
  assign slack = 14'(low) + 14'(2 * distance) + 14'(!access_before);

  assign service_valid = (service < 6'(COUNTERS));
  assign count_valid = (count == {high, low} + (48'(pending) << 12));
  assign carry_valid = ~pending | (slack <= 14'(2 * COUNTERS - 1));
  assign sample_valid = ~held | ({count_high, count_low} == sample);

  // START STATE
  // Every state that meets the invariants is a start state, reset or not.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (service_valid && count_valid && carry_valid && sample_valid);
  end

  // PROPERTIES
  always_comb begin
    service_in_range: assert (service_valid);
    count_matches: assert (count_valid);
    carry_in_time: assert (carry_valid);
    read_coherent: assert (sample_valid);
  end

  // COVERS
  // Both need a read of the watched counter after the start state, whose
  // sample is all ones in bits 31:0 or takes a pending carry through bit 31.
  logic read_seen = 1'b0;
  logic carry_at_read = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_seen <= 1'b0;
      carry_at_read <= 1'b0;
    end else if (counter_read) begin
      read_seen <= (counter_index == watched);
      carry_at_read <= (counter_index == watched) & pending & (high[19:0] == '1);
    end
  end

  always_comb begin
    carry_after_read: cover (read_seen && held && (sample[31:0] == '1) && (count[47:32] != sample[47:32]));
    carry_through_read: cover (carry_at_read && held);
  end

endmodule
