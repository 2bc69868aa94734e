  // PLANNED TRAFFIC
  // Descriptors placed on given cycles after the plan starts; with out_ready high and no
  // slot, each is accepted exactly on its cycle.
  logic [191:0] plan[int];

  function automatic int plan_pair(int at, int distance, logic [191:0] first, logic [191:0] second);
    while (plan.exists(at) || plan.exists(at + distance)) at++;
    plan[at]            = first;
    plan[at + distance] = second;
    return at;
  endfunction

  function automatic void plan_one(int at, logic [191:0] d);
    while (plan.exists(at)) at++;
    plan[at] = d;
  endfunction

  function automatic void plan_send();
    int last = -1;
    foreach (plan[at]) begin
      send(plan[at], at - last - 1);
      last = at;
    end
    plan.delete();
  endfunction

  task automatic wait_now(logic [7:0] value);
    while (model.now != value) @(negedge clk);
  endtask

  // WORKLOAD
  task automatic test_workload();
    packet_t flows[$];
    int      total = 7000;

    start_up();
    load_standard_tables();
    make_flows(flows, 24);
    program_flows(flows, 8);
    apb_write(ADDR_PRESCALE, 32'd7);
    apb_write(ADDR_INTERVAL, 32'd16);
    wait_cycles(20);

    for (int i = 0; i < total; i++) send(mixed_descriptor(flows, 30, 400, 1));
    wait_cycles(300);
    measure_start_ns = $realtime;
    measuring = 1;
    wait_cycles(6000);
    measuring = 0;
    measure_end_ns = $realtime;
    wait_drained();
    read_counters();

    if (measured_edges > 0)
      $display("FIGURE throughput_mdps %0.1f", real'(measured_accepts) * 1000.0 / (real'(measured_edges) * period_ns));
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE load_start_ns %0.1f", measure_start_ns);
    $display("FIGURE load_end_ns %0.1f", measure_end_ns);
    $display("accepted %0d, records %0d", accepted_total, records_total);
    if (measured_accepts != measured_edges)
      error($sformatf("%0d descriptors accepted in %0d cycles at full rate", measured_accepts, measured_edges));
    if (latency_max != 8)
      error($sformatf("latency without backpressure reached %0d cycles, not 8", latency_max));
  endtask

  // IDLE
  task automatic test_idle();
    packet_t flows[$];
    realtime idle_start;

    start_up();
    load_standard_tables();
    make_flows(flows, 8);
    program_flows(flows, 8);
    apb_write(ADDR_PRESCALE, 32'd7);
    wait_cycles(50);
    idle_start = $realtime;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(1000);
      apb_check(ADDR_TIME);
    end
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (accepted_total != 0 || records_total != 0)
      error("descriptors or records moved in the idle run");
    read_counters();
  endtask

  // SAME-SET WINDOW TRAFFIC
  task automatic window_forwarding();
    for (int round = 0; round < 6; round++) begin
      logic [7:0] set = 8'(random.below(256));
      logic [7:0] other = set + 8'd1;
      packet_t    a[14];
      for (int i = 0; i < 14; i++) a[i] = steered(set, 20'(round * 40 + i * 3 + 1));

      send(make(a[0], 4'd1), 12);
      send(make(a[0], 4'd2));
      send(make(a[1], 4'd1));
      send(make(a[2], 4'd1));
      send(make(a[1], 4'd3));
      send(make(a[12], 4'd1));
      send(make(steered(other, 20'd5), 4'd1));
      send(make(a[12], 4'd6));

      send(make(a[3], 4'd4));
      send(make(a[3], 4'd5));
      send(make(a[3], 4'd6));
      send(make(a[3], 4'd4));
      send(make(a[3], 4'd5));

      for (int i = 4; i < 12; i++) send(make(a[i], 4'd7));
      for (int i = 0; i < 13; i++) send(make(a[i], 4'd9));
      send(make(a[13], 4'd2));
      send(make(a[13], 4'd2));
      send(make(a[13], 4'd3), 1);
    end
    wait_sent();
  endtask

  task automatic window_intervals();
    int intervals[$] = '{0, 1, 4, 16, 63, 64, 100};
    foreach (intervals[k]) begin
      int interval = intervals[k] > 64 ? 64 : intervals[k];
      wait_sent();
      apb_write(ADDR_INTERVAL, 32'(intervals[k]));
      for (int age = interval - 1; age <= interval + 1; age++) begin
        packet_t p = steered(8'(random.below(256)), 20'(random.below(1 << 20)));
        if (age < 1) continue;
        void'(plan_pair(random.below(8), age, make(p, 4'd1), make(p, 4'd2)));
      end
      plan_send();
    end
    wait_sent();
  endtask

  task automatic window_quiet(int prescale);
    int quiet[$] = '{63, 64, 65, 127, 128, 129, 191, 192, 255, 256, 257, 300};
    int start = 0;
    apb_write(ADDR_PRESCALE, 32'(prescale));
    apb_write(ADDR_INTERVAL, 32'd64);
    foreach (quiet[k]) begin
      for (int phase = (prescale == 0 ? 0 : -1); phase <= (prescale == 0 ? 0 : 1); phase++) begin
        packet_t p = steered(8'(random.below(256)), 20'(random.below(1 << 20)));
        start = plan_pair(start + 3, quiet[k] * (prescale + 1) + phase, make(p, 4'd1), make(p, 4'd2));
      end
    end
    plan_send();
    wait_sent();

    // Copies 256 ticks and more apart must not alias to young ways.
    apb_write(ADDR_INTERVAL, 32'd20);
    start = 0;
    for (int late = 250; late <= 280; late += 3) begin
      packet_t p = steered(8'(random.below(256)), 20'(random.below(1 << 20)));
      start = plan_pair(start + 2, late * (prescale + 1), make(p, 4'd1), make(p, 4'd3));
    end
    plan_send();
    wait_sent();
    apb_write(ADDR_PRESCALE, 32'd0);
  endtask

  // Every set once: a copy 61 ticks later must be found through the seen bits, and one
  // 263 ticks later must not be taken for a young way of apparent age 7.
  task automatic window_all_sets();
    int distances[2] = '{61, 263};
    apb_write(ADDR_PRESCALE, 32'd0);
    foreach (distances[k]) begin
      apb_write(ADDR_INTERVAL, k == 0 ? 32'd64 : 32'd20);
      for (int set = 0; set < 256; set++) begin
        packet_t p = steered(8'(set), 20'(random.below(1 << 20)));
        plan[2 * set] = make(p, 4'd1);
        plan[2 * set + distances[k]] = make(p, 4'd2);
      end
      plan_send();
      wait_sent();
    end
  endtask

  // Different packets whose signatures agree in the set and tag bits count as copies.
  task automatic window_signature_aliases();
    apb_write(ADDR_INTERVAL, 32'd64);
    for (int k = 0; k < 96; k++) begin
      bit      found;
      packet_t p = random_packet(random);
      packet_t q = signature_alias(p, random, found);
      logic [31:0] first  = signature(make(p, 0));
      logic [31:0] second = signature(make(q, 0));
      if (!found || first[27:0] != second[27:0] || packet_of(make(p, 0)) == packet_of(make(q, 0)))
        error("bench: no signature alias found");
      send(make(p, 4'd1), 1);
      send(make(q, 4'd2), random.below(4));
    end

    // Tag 0 is stored as tag 1, so these two packets meet as copies.
    for (int k = 0; k < 16; k++) begin
      logic [7:0] set = 8'(random.below(256));
      send(make(steered(set, 20'd0), 4'd3), 1);
      send(make(steered(set, 20'd1), 4'd4), random.below(3));
      send(make(steered(set, 20'd0), 4'd5), random.below(3));
    end
    wait_sent();
  endtask

  // Fills sets across a wrap of the time base, then overflows them.
  task automatic window_victims();
    apb_write(ADDR_PRESCALE, 32'd0);
    apb_write(ADDR_INTERVAL, 32'd64);
    for (int round = 0; round < 4; round++) begin
      logic [7:0] set = 8'(random.below(256));
      packet_t    t[10];
      for (int i = 0; i < 10; i++) t[i] = steered(set, 20'(random.below(1 << 20)));
      wait_sent();
      wait_now(8'(200 + 10 * round));
      for (int i = 0; i < 8; i++) send(make(t[i], 4'd1), i == 0 ? 0 : 1 + random.below(6));
      if (round % 2 == 1) send(make(t[2], 4'd1), 3);
      send(make(t[8], 4'd1), 2);
      send(make(t[9], 4'd1));
      for (int i = 0; i < 10; i++) send(make(t[i], 4'd2));
    end

    // Equal ages: eight ways written within one tick
    apb_write(ADDR_PRESCALE, 32'd15);
    for (int round = 0; round < 2; round++) begin
      logic [7:0] set = 8'(random.below(256));
      packet_t    t[9];
      for (int i = 0; i < 9; i++) t[i] = steered(set, 20'(random.below(1 << 20)));
      wait_sent();
      for (int i = 0; i < 9; i++) send(make(t[i], 4'd1));
      for (int i = 0; i < 9; i++) send(make(t[i], 4'd5));
    end
    wait_sent();

    // Old ways past 128 ticks in a set kept live by one young way
    apb_write(ADDR_PRESCALE, 32'd0);
    for (int round = 0; round < 2; round++) begin
      logic [7:0] set = 8'(random.below(256));
      packet_t    t[10];
      for (int i = 0; i < 10; i++) t[i] = steered(set, 20'(random.below(1 << 20)));
      wait_sent();
      for (int i = 0; i < 4; i++) send(make(t[i], 4'd1));
      send(make(t[4], 4'd1), 60);
      for (int k = 0; k < 3; k++) send(make(t[4], 4'd1), 40 + round * 5);
      for (int i = 5; i < 10; i++) send(make(t[i], 4'd1));
      for (int i = 0; i < 10; i++) send(make(t[i], 4'd3));
    end
    wait_sent();
  endtask

  // Random traffic over a few sets, with interval changes at slots
  task automatic window_hammer(int descriptors);
    logic [7:0] sets[3];
    packet_t    pool[$];
    foreach (sets[i]) sets[i] = 8'(random.below(256));
    for (int i = 0; i < 14; i++) pool.push_back(steered(sets[i % 3], 20'(random.below(1 << 20))));
    for (int chunk = 0; chunk < 4; chunk++) begin
      apb_write(ADDR_INTERVAL, 32'(random.below(70)));
      apb_write(ADDR_PRESCALE, 32'(random.below(2)));
      for (int i = 0; i < descriptors / 4; i++) begin
        int gap = random.chance(65) ? 0 : random.chance(60) ? 1 : random.below(4);
        send(make(pool[random.below(pool.size())], 4'(random.below(5))), gap);
      end
      while (send_queue.size() > 200) @(negedge clk);
    end
    wait_sent();
  endtask

  task automatic test_window();
    start_up();
    load_standard_tables();
    apb_write(ADDR_INTERVAL, 32'd64);
    window_forwarding();
    window_intervals();
    window_quiet(0);
    window_quiet(2);
    window_all_sets();
    window_signature_aliases();
    window_victims();
    window_hammer(2400);
    wait_drained();
    read_counters();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    packet_t flows[$];
    int      percents[$] = '{50, 10, 90, 30, 70};

    start_up();
    load_standard_tables();
    make_flows(flows, 16);
    program_flows(flows, 6);
    apb_write(ADDR_PRESCALE, 32'd1);
    apb_write(ADDR_INTERVAL, 32'd12);

    foreach (percents[k]) begin
      ready_percent = percents[k];
      for (int i = 0; i < 900; i++) send(mixed_descriptor(flows, 35, 60, 1), random.chance(85) ? 0 : random.below(3));
      wait_sent();
    end

    // Long stall: credits run out and the queue holds 16 records
    ready_percent = 100;
    for (int i = 0; i < 400; i++) send(mixed_descriptor(flows, 20, 30, 0));
    wait_cycles(40);
    hold_ready_low = 1;
    wait_cycles(120);
    if (model.queue.size() != QUEUE_DEPTH)
      error($sformatf("bench: stall left %0d records queued", model.queue.size()));
    hold_ready_low = 0;
    wait_cycles(30);

    // Slots in cycles that lack a credit anyway
    hold_ready_low = 1;
    wait_cycles(60);
    apb_write(ADDR_DEDUP_HI, 32'h0000_00FF);
    write_table(TABLE_TAP, 3, {64'd0, 64'h0000_00F0_0000_0001});
    write_table(TABLE_FLOW, flow_index(flows[0], 0), flow_entry(flows[0], 1, 2'd1, 64'h0000_0001_0000_0001));
    hold_ready_low = 0;
    wait_cycles(5);
    ready_percent = 40;
    wait_sent();
    for (int i = 0; i < 600; i++) send(mixed_descriptor(flows, 40, 40, 1));
    wait_sent();

    ready_percent = 100;
    wait_drained();
    read_counters();
  endtask

  // APB AGAINST TRAFFIC
  task automatic test_apb();
    packet_t flows[$];
    packet_t hot;

    start_up();
    load_standard_tables();
    make_flows(flows, 12);
    program_flows(flows, 4);
    hot = flows[0];

    // A flow entry rewritten while its flow runs at full rate
    for (int i = 0; i < 2500; i++) begin
      packet_t p = hot;
      p.identification = random.word();
      send(make(p, 4'(random.below(15))));
    end
    for (int k = 0; k < 14; k++) begin
      int way = k % 3 == 2 ? 1 : 0;
      write_table(TABLE_FLOW, flow_index(hot, way),
                  flow_entry(hot, k % 5 != 4, 2'(k % 4), random.sessions(2 + k % 3) | (64'd1 << (k % 16))));
      if (k % 4 == 1) read_table(TABLE_FLOW, flow_index(hot, way));
      if (k % 4 == 3) read_table(TABLE_TAP, random.below(16));
    end
    wait_sent();

    // Window settings changed while copies are in flight
    for (int i = 0; i < 3000; i++) send(mixed_descriptor(flows, 60, 12, 1));
    for (int k = 0; k < 12; k++) begin
      apb_write(ADDR_INTERVAL, 32'(random.below(12)));
      apb_write(ADDR_DEDUP_LO, random.chance(50) ? 32'h00FF_FF01 : 32'h00FF_FF00);
      apb_write(ADDR_PRESCALE, 32'(random.below(4)));
      if (k % 3 == 0) apb_check(ADDR_PRESCALE);
      if (k % 3 == 1) apb_check(ADDR_INTERVAL);
      if (k % 3 == 2) read_table(TABLE_CLASS, random.below(16));
    end

    // Counters and the time base read and cleared while they move
    for (int k = 0; k < 10; k++) begin
      int index = k % 2 == 0 ? COUNT_ACCEPTED : random.below(COUNTERS);
      apb_check(ADDR_COUNT + 16'(8 * index));
      apb_check(ADDR_COUNT + 16'(8 * index + 4));
      apb_check(ADDR_TIME);
      if (k % 3 == 0) apb_write(ADDR_COUNT + 16'(8 * index), random.word());
    end
    wait_drained();
    read_counters();
  endtask

  // TABLES AND REGISTERS
  task automatic test_tables();
    logic [15:0] unmapped[$] = '{16'h0018, 16'h001C, 16'h0034, 16'h0038, 16'h00FC, 16'h0290, 16'h0294, 16'h02FC,
                                 16'h0300, 16'h1000, 16'h8104, 16'hFFFC};
    logic [15:0] registers[$] = '{ADDR_ID, ADDR_TIME, ADDR_PRESCALE, ADDR_INTERVAL, ADDR_DEDUP_LO, ADDR_DEDUP_HI,
                                  16'h0020, 16'h0024, 16'h0028, 16'h002C, ADDR_TABLE_CMD};
    int          limits[6] = '{16, 512, 256, 512, GROUPS, GROUPS};
    int          interval_values[6] = '{100, 65, 64, 0, 127, 33};
    packet_t     flows[$];
    packet_t     twin;
    bit          found;

    start_up();

    // Reset values
    foreach (registers[i]) apb_check(registers[i]);
    for (int i = 0; i < COUNTERS; i += 7) begin
      apb_check(ADDR_COUNT + 16'(8 * i));
      apb_check(ADDR_COUNT + 16'(8 * i + 4));
    end

    // Read-only, unmapped and byte addresses
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_TIME, 32'h0000_00AA);
    apb_write(ADDR_COUNT + 16'h0014, 32'h1234_5678);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], random.word());
      apb_check(unmapped[i]);
    end
    foreach (registers[i]) apb_check(registers[i]);
    apb_write(ADDR_PRESCALE + 16'd3, 32'hFFFF_FFFF);
    apb_check(ADDR_PRESCALE + 16'd1);
    apb_write(ADDR_PRESCALE, 32'd0);
    foreach (registers[i]) if (registers[i] >= 16'h0020) apb_write(registers[i] + 16'd2, random.word());
    apb_write(ADDR_TABLE_CMD, 32'h0000_0000);
    foreach (registers[i]) apb_check(registers[i]);

    // INTERVAL is stored as 64 above 64
    foreach (interval_values[i]) begin
      apb_write(ADDR_INTERVAL, 32'(interval_values[i]));
      apb_check(ADDR_INTERVAL);
    end

    // Bad table commands leave TABLE_CMD and STAGE as they were
    apb_write(ADDR_STAGE0, 32'hA5A5_0001);
    apb_write(ADDR_STAGE0 + 16'd4, 32'h5A5A_0002);
    for (int code = 0; code < 16; code++) begin
      int index = code < 6 ? limits[code] : random.below(4);
      apb_write(ADDR_TABLE_CMD, {1'b1, 11'd0, 4'(code), 16'(index)});
      apb_write(ADDR_TABLE_CMD, {1'b0, 11'd0, 4'(code), 16'(index)});
      if (code < 6) apb_write(ADDR_TABLE_CMD, {1'b0, 11'd0, 4'(code), 16'hFFFF});
      apb_check(ADDR_TABLE_CMD);
      apb_check(ADDR_STAGE0);
    end

    // Every table written and read back at its ends and inside
    for (int code = 0; code < 6; code++) begin
      int indices[3] = '{0, limits[code] - 1, random.below(limits[code])};
      foreach (indices[i]) begin
        write_table(code, indices[i], {random.wide(), random.wide()});
        read_table(code, indices[i]);
      end
    end

    // Every entry of the tables in flip-flops, each unlike its neighbours
    for (int code = 0; code < 6; code += (code == 0 ? 4 : 1))
      for (int i = 0; i < 16; i++) write_table(code, i, {random.wide(), random.wide()});
    for (int code = 0; code < 6; code += (code == 0 ? 4 : 1))
      for (int i = 0; i < 16; i++) read_table(code, i, 0);

    // Lookups: modes, both ways, VLAN classes, members and drops
    load_standard_tables();
    for (int w = 0; w < 8; w++) write_table(TABLE_VLAN, w, {64'd0, random.wide() & 64'h0F0F_0F0F_0F0F_0F0F});
    write_table(TABLE_VLAN, 511, {64'd0, 64'h0102_0304_0506_0708});
    write_table(TABLE_CLASS, 0, {64'd0, 64'h0000_1000_0000_0000});
    make_flows(flows, 12);
    for (int i = 0; i < 12; i++) begin
      logic [63:0] sessions = random.sessions(4);
      case (i % 6)
        0, 1, 2, 3: write_table(TABLE_FLOW, flow_index(flows[i], 0), flow_entry(flows[i], 1, 2'(i), sessions));
        4: begin
          write_table(TABLE_FLOW, flow_index(flows[i], 0), flow_entry(flows[i], 1, 2'd1, sessions));
          write_table(TABLE_FLOW, flow_index(flows[i], 1), flow_entry(flows[i], 1, 2'd3, ~sessions));
        end
        default: begin
          write_table(TABLE_FLOW, flow_index(flows[i], 0), flow_entry(flows[i], 0, 2'd1, sessions));
          write_table(TABLE_FLOW, flow_index(flows[i], 1), flow_entry(flows[i], 1, 2'(i), sessions));
        end
      endcase
    end
    for (int i = 0; i < 1500; i++) begin
      packet_t p = flows[random.below(12)];
      p.identification = random.word();
      p.vlan_valid     = random.chance(70);
      p.vlan_id        = random.chance(80) ? 12'(random.below(64)) : random.chance(50) ? 12'hFFF : 12'(random.below(4096));
      send(make(p, 4'(random.below(16))), random.chance(80) ? 0 : 1);
    end
    wait_sent();

    // Two flows whose addresses alias in the stored hash bits share one entry.
    twin = flow_alias(flows[0], found);
    if (!found || twin.source == flows[0].source && twin.destination == flows[0].destination)
      error("bench: no flow alias found");
    if (flow_hash(make(twin, 0)) == flow_hash(make(flows[0], 0)))
      $display("note: the alias pair has equal full hashes");
    write_table(TABLE_FLOW, flow_index(flows[0], 0), flow_entry(flows[0], 1, 2'd1, 64'h0000_0000_0000_8001));
    for (int i = 0; i < 40; i++) begin
      packet_t p = i % 2 == 0 ? flows[0] : twin;
      p.identification = random.word();
      send(make(p, 4'(random.below(15))));
    end
    wait_sent();

    // Clear with and without traffic
    wait_drained();
    apb_write(ADDR_COUNT + 16'(8 * COUNT_ACCEPTED), 32'd0);
    apb_check(ADDR_COUNT + 16'(8 * COUNT_ACCEPTED));
    for (int i = 0; i < 300; i++) send(mixed_descriptor(flows, 30, 20, 1));
    wait_cycles(40);
    apb_write(ADDR_COUNT + 16'(8 * COUNT_ACCEPTED), 32'd0);
    apb_write(ADDR_COUNT, 32'd0);
    wait_drained();
    read_counters();

    // Each counter cleared alone, neighbours kept
    for (int parity = 0; parity < 2; parity++) begin
      for (int i = parity; i < COUNTERS; i += 2) apb_write(ADDR_COUNT + 16'(8 * i), random.word());
      read_counters();
    end
  endtask

  // RESETS
  realtime transfer_start = 0.0;
  event    transfer_started;

  task automatic timed_transfer(bit write, logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          failed, aborted;
    int          ticket = apb_issued + 1;
    fork
      apb_request(write, address, data, unused, failed, aborted);
      begin
        do @(apb_setup); while (apb_serving != ticket);
        transfer_start = $realtime;
        -> transfer_started;
      end
    join
  endtask

  // After a core reset: transfers from the first cycle the core is ready, then the reset values.
  task automatic after_core_reset();
    logic [31:0] value;
    int          tries = 0;
    while (!model.core_ready) @(negedge clk);
    first_served = 0.0;
    while (first_served == 0.0 && tries < 20) begin
      apb_read(ADDR_INTERVAL, value);
      tries++;
    end
    if (first_served == 0.0 || first_served - core_ready_time > 20 * PCLK_PERIOD)
      error($sformatf("the first APB transfer served ended %0.1f ns after the core was ready", first_served - core_ready_time));
    apb_check(ADDR_STAGE0);
    apb_check(ADDR_DEDUP_LO);
    apb_check(ADDR_TABLE_CMD);
  endtask

  task automatic small_tables();
    for (int t = 0; t < 15; t += 2)
      write_table(TABLE_TAP, t, {64'd0, 64'd1 | (64'd1 << (8 + t))});
    write_table(TABLE_GROUP, 0, {64'd0, 64'hFFFF_FFFF_FFFF_FFFF});
    write_table(TABLE_MEMBER, 0, {32'd0, {16{6'b1_00011}}});
    write_table(TABLE_GROUP, 5, {64'd0, 64'h0000_0000_00FF_FF00});
    write_table(TABLE_MEMBER, 5, {32'd0, {8{12'b1_00111_0_00000}}});
    apb_write(ADDR_DEDUP_LO, 32'h00FF_FF00);
    apb_write(ADDR_INTERVAL, 32'd30);
  endtask

  task automatic keep_traffic(packet_t flows[$], int count);
    while (send_queue.size() < count) send(mixed_descriptor(flows, 30, 50, 1), random.chance(80) ? 0 : 1);
  endtask

  // The duration of a plain transfer sets the span of a reset sweep.
  task automatic measure_transfer(bit write, logic [15:0] address, logic [31:0] data, output int cycles);
    timed_transfer(write, address, data);
    cycles = int'(($realtime - transfer_start) / period_ns);
  endtask

  // Core reset asserted at each clk cycle of an APB transfer
  task automatic sweep_core_reset(packet_t flows[$], bit write, logic [15:0] address, int step);
    int span;
    measure_transfer(write, address, 32'd37, span);
    for (int offset = 0; offset < span + 12; offset += step) begin
      apb_write(ADDR_INTERVAL, 32'd37);
      apb_write(ADDR_STAGE0, 32'hC0DE_0000 + 32'(offset));
      keep_traffic(flows, 40);
      fork
        timed_transfer(write, address, write ? 32'd41 + 32'(offset % 20) : 32'd0);
        begin
          @(transfer_started);
          repeat (offset) @(negedge clk);
          pulse_core_reset(4);
        end
      join
      after_core_reset();
      if (offset % 8 == 0) small_tables();
    end
  endtask

  task automatic test_reset_core();
    packet_t flows[$];

    start_up();
    small_tables();
    make_flows(flows, 8);
    ready_percent = 85;

    // A long reset in mid-traffic
    keep_traffic(flows, 600);
    wait_cycles(200);
    pulse_core_reset(25);
    after_core_reset();
    small_tables();
    read_table(TABLE_TAP, 2);

    // Shortest resets from random traffic and APB states
    for (int k = 0; k < 6; k++) begin
      keep_traffic(flows, 300);
      fork
        begin
          wait_cycles(20 + random.below(200));
          pulse_core_reset(4);
        end
        begin
          repeat (3) begin
            case (random.below(4))
              0: apb_write(ADDR_INTERVAL, 32'(random.below(64)));
              1: apb_check(ADDR_COUNT + 16'(8 * COUNT_ACCEPTED));
              2: apb_write(ADDR_STAGE0 + 16'(4 * random.below(4)), random.word());
              default: write_table(TABLE_TAP, random.below(16), {64'd0, random.wide()});
            endcase
          end
        end
      join
      after_core_reset();
      small_tables();
    end

    // Each phase of a read and of a slot write
    ready_percent = 100;
    sweep_core_reset(flows, 0, ADDR_INTERVAL, 1);
    sweep_core_reset(flows, 1, ADDR_INTERVAL, 1);
    sweep_core_reset(flows, 0, ADDR_STAGE0, 3);
    wait_drained();
    read_counters();
  endtask

  // After an APB reset: a read in the first cycle, then a fresh write read back.
  task automatic after_apb_reset(logic [15:0] address);
    first_served = 0.0;
    apb_check(address);
    if (first_served == 0.0 && model.core_ready)
      error("the first APB transfer after presetn rose was not served");
    apb_write(address, 32'd23);
    apb_check(address);
  endtask

  task automatic sweep_apb_reset(packet_t flows[$], bit write, logic [15:0] address, int step);
    int span;
    measure_transfer(write, address, 32'd37, span);
    for (int offset = 0; offset < span + 12; offset += step) begin
      keep_traffic(flows, 40);
      apb_write(address, 32'd37);
      fork
        timed_transfer(write, address, 32'd50 + 32'(offset % 10));
        begin
          @(transfer_started);
          repeat (offset) @(negedge clk);
          pulse_apb_reset(3);
        end
      join
      after_apb_reset(address);
    end
  endtask

  task automatic test_reset_apb();
    packet_t flows[$];

    start_up();
    small_tables();
    make_flows(flows, 8);
    ready_percent = 90;

    // A long APB reset in mid-traffic, during a transfer
    keep_traffic(flows, 400);
    fork
      apb_write(ADDR_INTERVAL, 32'd12);
      begin
        #(PCLK_PERIOD * 1.5);
        pulse_apb_reset(6);
      end
    join
    after_apb_reset(ADDR_INTERVAL);

    // Shortest resets at random moments
    for (int k = 0; k < 6; k++) begin
      keep_traffic(flows, 200);
      fork
        begin
          wait_cycles(10 + random.below(100));
          pulse_apb_reset(3);
        end
        begin
          repeat (3) begin
            case (random.below(3))
              0: apb_write(ADDR_INTERVAL, 32'(random.below(64)));
              1: apb_check(ADDR_COUNT + 16'(8 * random.below(COUNTERS)));
              default: apb_check(ADDR_DEDUP_LO);
            endcase
          end
        end
      join
      after_apb_reset(ADDR_PRESCALE);
      apb_write(ADDR_PRESCALE, 32'd0);
    end

    // Each phase of a slot write, a plain write and a read
    ready_percent = 100;
    sweep_apb_reset(flows, 1, ADDR_INTERVAL, 1);
    sweep_apb_reset(flows, 1, ADDR_STAGE0 + 16'd8, 2);
    sweep_apb_reset(flows, 0, ADDR_DEDUP_LO, 3);
    wait_drained();
    read_counters();
  endtask

  task automatic test_reset_both();
    packet_t flows[$];

    start_up();
    small_tables();
    make_flows(flows, 8);
    ready_percent = 80;

    for (int k = 0; k < 10; k++) begin
      int lead = random.below(40) - 20;
      keep_traffic(flows, 200);
      fork
        begin
          wait_cycles(30 + random.below(60));
          fork
            begin
              if (lead > 0) wait_cycles(lead);
              pulse_core_reset(k < 5 ? 4 : 4 + random.below(40));
            end
            begin
              if (lead < 0) wait_cycles(-lead);
              pulse_apb_reset(k < 5 ? 3 : 3 + random.below(6));
            end
          join
        end
        begin
          repeat (2) begin
            if (random.chance(50)) apb_write(ADDR_INTERVAL, 32'(random.below(64)));
            else apb_check(ADDR_DEDUP_LO);
          end
        end
      join
      after_core_reset();
      small_tables();
    end

    // Both at once, from the middle of a slot write
    keep_traffic(flows, 100);
    fork
      timed_transfer(1, ADDR_INTERVAL, 32'd9);
      begin
        @(transfer_started);
        repeat (12) @(negedge clk);
        fork
          pulse_core_reset(4);
          pulse_apb_reset(3);
        join
      end
    join
    after_core_reset();
    wait_drained();
    read_counters();
  endtask

  // RANDOM
  task automatic random_apb_operation(packet_t flows[$]);
    case (random.below(12))
      0: write_table(TABLE_TAP, random.below(16), {64'd0, random.sessions(3)});
      1: write_table(TABLE_VLAN, random.below(8), {64'd0, random.wide() & 64'h1F1F_1F1F_1F1F_1F1F});
      2: write_table(TABLE_CLASS, random.below(32), {64'd0, random.sessions(2)});
      3: begin
        int i = random.below(flows.size());
        write_table(TABLE_FLOW, flow_index(flows[i], random.below(2)),
                    flow_entry(flows[i], random.chance(85), 2'(random.below(4)), random.sessions(3)));
      end
      4: write_table(TABLE_GROUP, random.below(GROUPS), {64'd0, random.sessions(6)});
      5: write_table(TABLE_MEMBER, random.below(GROUPS), {32'd0, random.wide(), random.word()});
      6: read_table(random.below(6), random.below(16));
      7: apb_write(random.chance(50) ? ADDR_DEDUP_LO : ADDR_DEDUP_HI, random.word() & random.word());
      8: apb_write(random.chance(50) ? ADDR_INTERVAL : ADDR_PRESCALE, 32'(random.below(random.chance(80) ? 40 : 128)));
      9: apb_check(ADDR_COUNT + 16'(8 * random.below(COUNTERS) + 4 * random.below(2)));
      10: apb_write(ADDR_COUNT + 16'(8 * random.below(COUNTERS)), random.word());
      default: begin
        if (random.chance(50)) apb_check(ADDR_TIME);
        else if (random.chance(50)) apb_write(ADDR_TABLE_CMD, {random.chance(50), 11'd0, 4'(6 + random.below(10)), random.word()});
        else apb_check(16'h0290 + 16'(4 * random.below(100)));
      end
    endcase
  endtask

  task automatic test_random();
    packet_t flows[$];

    start_up();
    make_flows(flows, 20);
    for (int t = 0; t < 16; t++) write_table(TABLE_TAP, t, {64'd0, random.sessions(1 + random.below(3))});
    for (int w = 0; w < 8; w++) write_table(TABLE_VLAN, w, {64'd0, random.wide() & 64'h1F1F_1F1F_1F1F_1F1F});
    for (int c = 0; c < 32; c++) write_table(TABLE_CLASS, c, {64'd0, random.sessions(random.below(3))});
    for (int g = 0; g < GROUPS; g++) begin
      write_table(TABLE_GROUP, g, {64'd0, random.sessions(4 + random.below(8))});
      write_table(TABLE_MEMBER, g, {32'd0, random.wide(), random.word()});
    end
    for (int i = 0; i < 10; i++)
      write_table(TABLE_FLOW, flow_index(flows[i], random.below(2)),
                  flow_entry(flows[i], 1, 2'(random.below(4)), random.sessions(3)));
    apb_write(ADDR_DEDUP_LO, random.word());
    apb_write(ADDR_DEDUP_HI, random.word());
    apb_write(ADDR_INTERVAL, 32'(random.below(65)));
    apb_write(ADDR_PRESCALE, 32'(random.below(4)));

    for (int chunk = 0; chunk < 8; chunk++) begin
      ready_percent = random.chance(30) ? 100 : 20 + random.below(80);
      for (int i = 0; i < 1000; i++) begin
        int gap = random.chance(80) ? 0 : random.below(4);
        send(mixed_descriptor(flows, 10 + 10 * (chunk % 5), 20 + 40 * (chunk % 3), 1), gap);
      end
      while (send_queue.size() > 100) random_apb_operation(flows);
    end
    ready_percent = 100;
    wait_drained();
    read_counters();
  endtask

  // COUNTERS
  // Each packet comes from one tap and then from the other fifteen, so every tap has
  // thousands of duplicates. Copies from taps 8 to 15 keep only deduplicated sessions and
  // are dropped, and every record sets one half of the tool ports.
  task automatic test_counters();
    int      groups = 5000;
    packet_t p;

    start_up();
    for (int t = 0; t < 16; t++) write_table(TABLE_TAP, t, {64'd0, t < 8 ? 64'd3 : 64'd1});
    for (int g = 0; g < GROUPS; g++) begin
      logic [95:0] buckets;
      for (int b = 0; b < 16; b++) buckets[6*b +: 6] = {1'b1, 5'((g + 16 * (b % 2)) % 32)};
      write_table(TABLE_GROUP, g, {64'd0, 64'd3});
      write_table(TABLE_MEMBER, g, {32'd0, buckets});
    end
    apb_write(ADDR_DEDUP_LO, 32'd1);
    apb_write(ADDR_INTERVAL, 32'd64);

    p = random_packet(random);
    for (int k = 0; k < groups; k++) begin
      int first = k % 16;
      p.identification = random.word();
      p.source         = random.word();
      send(make(p, 4'(first)));
      for (int t = 1; t < 16; t++) send(make(p, 4'((first + t * 7) % 16)));
      while (send_queue.size() > 400) begin
        int index = random.below(COUNTERS);
        apb_check(ADDR_COUNT + 16'(8 * index));
        if (random.chance(30)) apb_check(ADDR_COUNT + 16'(8 * index + 4));
        if (random.chance(10)) apb_check(ADDR_TIME);
      end
    end
    wait_drained();
    read_counters();

    // UNEQUAL HIGH PARTS
    // The duplicate counters of taps 0 to 7 are cleared and tap 1 wraps its low part
    // again, while taps 8 to 15 keep the carry of their first wrap. A carry that the
    // shared incrementer took from another counter's high part then reads 4096 off.
    for (int t = 0; t < 8; t++) apb_write(ADDR_COUNT + 16'(8 * (COUNT_DUPLICATE + t)), 32'd0);
    apb_write(ADDR_PRESCALE, 32'd1000);
    p = random_packet(random);
    send(make(p, 4'd0));
    for (int k = 0; k < 4200; k++) send(make(p, 4'd1));
    wait_drained();
    if (model.counter_low(COUNT_DUPLICATE + 1) < 4096 || model.counter_low(COUNT_DUPLICATE + 9) < 4096)
      error($sformatf("bench: duplicate counters of taps 1 and 9 at %0d and %0d, not both past a wrap",
                      model.counter_low(COUNT_DUPLICATE + 1), model.counter_low(COUNT_DUPLICATE + 9)));
    read_counters();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "window":       test_window();
      "backpressure": test_backpressure();
      "apb":          test_apb();
      "tables":       test_tables();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "random":       test_random();
      "counters":     test_counters();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
  endtask
