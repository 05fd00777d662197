module mysore_vlpi_tb;
  import tb_pkg::*;

  // CLOCKS AND RESETS
  real    clk_period_ns = 1.25;
  real    ring_period_ns = 10.0;
  longint watchdog_cycles = 400000;
  string  test_name = "smoke";
  int     seed = 1;

  logic clk = 0;
  logic clk_ring = 0;
  logic rst_n = 0;
  logic rst_por_n = 0;
  logic rst_ring_n = 0;

  // PORTS
  logic         its_evt_valid = 0;
  logic         its_evt_ready;
  logic [47:0]  its_evt_data = 0;
  logic         its_cmd_valid = 0;
  logic         its_cmd_ready;
  logic [31:0]  its_cmd_data = 0;
  logic         its_rsp_valid;
  logic         its_rsp_ready = 0;
  logic [31:0]  its_rsp_data;
  logic         rd_virq_valid;
  logic         rd_virq_ready = 0;
  logic [47:0]  rd_virq_data;
  logic         rd_db_valid;
  logic         rd_db_ready = 0;
  logic [31:0]  rd_db_data;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [7:0]   ring_in_data = 0;
  logic         ring_in_frame = 0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  logic         monitor_armed = 0;
  logic         monitor_reset = 0;
  logic         monitor_reopen = 0;
  logic         monitor_settled = 0;

  // The throughput check builds the bench at other queue depths.
`ifdef BENCH_INGRESS_DEPTH
  mysore_vlpi #(.INGRESS_DEPTH(`BENCH_INGRESS_DEPTH)) dut (.*);
`else
  mysore_vlpi dut (.*);
`endif

  axi_mem u_memory (.*);

  axi_monitor u_axi_monitor (
    .armed      (monitor_armed),
    .core_reset (monitor_reset),
    .reopen     (monitor_reopen),
    .settled    (monitor_settled),
    .*
  );

  // CORE AGENT
  typedef struct packed {
    bit        two;
    bit [31:0] beat1;
    bit [31:0] beat0;
  } command_t;

  localparam int PHASE_RUN = 0;
  localparam int PHASE_RESET = 1;

  // probe kinds carried with an event
  localparam int PROBE_NONE = 0;
  localparam int PROBE_HIT = 1;          // counts for the hit latency figure
  localparam int PROBE_UNDER_MISS = 2;   // resident hit behind another vPE's miss

  bit [47:0] event_queue [$];
  int        event_probe_queue [$];
  int        event_order [$];
  command_t  command_queue [$];
  int        command_order [$];
  int        order_count = 0;
  bit        ordered_sources = 1;         // each item goes out after all queued before it were taken
  int        command_beat = 0;
  bit        command_open = 0;            // first beat taken, second not yet
  bit        command_dropped = 0;         // a core reset cut the command on the port
  bit [47:0] held_events [$];             // taken between the two beats of a command
  int        held_probes [$];
  longint    held_edges [$];

  int  event_idle_percent = 0;
  int  command_idle_percent = 0;
  int  virq_ready_percent = 100;
  int  doorbell_ready_percent = 100;
  int  response_ready_percent = 100;
  bit  force_virq_ready = 0;
  bit  hold_events = 0;
  bit  hold_commands = 0;
  bit  core_reset_hold = 1;

  int     core_phase = PHASE_RESET;
  int     reset_samples = 0;
  bit     armed = 0;
  bit     reset_dropped = 0;
  real    core_fall_time = 0.0;
  real    core_open_time = 1.0e9;
  longint reopen_edge = -1;
  longint first_event_edge = -1;          // first event and command after the ports open
  longint first_command_edge = -1;
  longint event_open_edge = -1;           // first edge with each ready high after the reset
  longint command_open_edge = -1;

  bit        virq_shown = 0;
  bit [47:0] virq_word = 0;
  bit        doorbell_shown = 0;
  bit [31:0] doorbell_word = 0;
  bit        response_shown = 0;
  bit [31:0] response_word = 0;

  // measurements
  bit     measure_on = 0;
  longint measure_accepts [$];
  longint measure_virqs [$];
  int     recounts_open = 0;
  longint last_recount_cycles = 0;
  int     reads_open = 0;
  bit     overlap_on = 0;
  longint overlap_cycles = 0;
  int     under_miss_count = 0;
  int     same_edge_count = 0;        // edges that took an event and a command beat
  longint under_miss_worst = 0;
  int unsigned axi_error_base = 0;

  // BIST port closure: 0 idle, 1 started, 2 closed, 3 reopened
  int     bist_state = 0;
  longint bist_mark = 0;
  longint bist_closed_cycles = 0;

  logic         next_evt_valid = 0;
  logic [47:0]  next_evt_data = 0;
  logic         next_cmd_valid = 0;
  logic [31:0]  next_cmd_data = 0;
  logic         next_virq_ready = 0;
  logic         next_db_ready = 0;
  logic         next_rsp_ready = 0;
  logic         next_reopen = 0;
  bit           settle_request = 0;

  bit [29:0] under_miss_pending [$];   // vPE and INTID of resident hits sent behind a miss

  bit trace = 0;

  function automatic void take_event(bit [47:0] word, longint accept_cycle, int probe, ref bit storm);
    int kind = model.accept_event(word, accept_cycle, probe == PROBE_HIT);
    if (trace)
      $display("trace %0d: event %h step %0d kind %0d", accept_cycle, word, model.step, kind);
    if (probe == PROBE_UNDER_MISS)
      under_miss_pending.push_back({word[29:14], word[13:0]});
    if (measure_on)
      measure_accepts.push_back(accept_cycle);
    if (kind == 2)
      storm = 1;
    if (first_event_edge < 0 && reopen_edge >= 0)
      first_event_edge = accept_cycle;
  endfunction

  function automatic void take_command(command_t command, longint accept_cycle);
    response_expect response = model.accept_command(command.beat0, command.beat1, accept_cycle);
    if (trace)
      $display("trace %0d: command %h %h step %0d", accept_cycle, command.beat0, command.beat1, model.step);
    if (response.recount)
      recounts_open++;
  endfunction

  function automatic void watch_outputs();
    // doorbells first: one in the same cycle as a SYNC response counts before it
    if (rd_db_valid) begin
      if (!doorbell_shown) begin
        doorbell_shown = 1;
        doorbell_word = rd_db_data;
        if (trace)
          $display("trace %0d: doorbell %h", core_cycle, rd_db_data);
        model.present_doorbell(rd_db_data);
      end else if (rd_db_data != doorbell_word)
        bench_error("doorbell data changed while waiting for ready");
      if (rd_db_ready) begin
        model.doorbells_sent++;
        doorbell_shown = 0;
      end
    end else if (doorbell_shown) begin
      bench_error("rd_db_valid dropped before its transfer");
      doorbell_shown = 0;
    end

    // a recount result in the same cycle as its response counts before it
    if (rd_virq_valid) begin
      if (!virq_shown) begin
        virq_shown = 1;
        virq_word = rd_virq_data;
        model.present_virq(rd_virq_data, core_cycle);
        foreach (under_miss_pending[i])
          if (under_miss_pending[i] == {rd_virq_data[38:23], rd_virq_data[22:9]} && rd_virq_data[47:46] != KIND_RECOUNT) begin
            under_miss_count++;
            if (model.last_latency > under_miss_worst)
              under_miss_worst = model.last_latency;
            under_miss_pending.delete(i);
            break;
          end
      end else if (rd_virq_data != virq_word)
        bench_error("virtual interrupt data changed while waiting for ready");
      if (rd_virq_ready) begin
        model.transfer_virq(virq_word);
        virq_shown = 0;
        if (measure_on)
          measure_virqs.push_back(core_cycle + 1);
      end
    end else if (virq_shown) begin
      bench_error("rd_virq_valid dropped before its transfer");
      virq_shown = 0;
    end

    if (its_rsp_valid) begin
      if (!response_shown) begin
        response_expect response;
        response_shown = 1;
        response_word = its_rsp_data;
        if (trace)
          $display("trace %0d: response %h", core_cycle, its_rsp_data);
        response = model.present_response(its_rsp_data, rd_db_valid);
        if (response != null && response.recount) begin
          recounts_open--;
          last_recount_cycles = core_cycle - response.accept_edge;
        end
      end else if (its_rsp_data != response_word)
        bench_error("response data changed while waiting for ready");
      if (its_rsp_ready) begin
        model.commands_done++;
        response_shown = 0;
      end
    end else if (response_shown) begin
      bench_error("its_rsp_valid dropped before its transfer");
      response_shown = 0;
    end

    if (!rd_db_valid)
      model.doorbell_port_idle();

  endfunction

  function automatic void watch_inputs(ref bit storm);
    longint accept_cycle = core_cycle + 1;
    bit     event_fire = its_evt_valid && its_evt_ready;
    bit     command_fire = its_cmd_valid && its_cmd_ready;

    if (event_fire) begin
      bit [47:0] word = event_queue.pop_front();
      int        probe = event_probe_queue.pop_front();
      void'(event_order.pop_front());
      if (command_open) begin
        held_events.push_back(word);
        held_probes.push_back(probe);
        held_edges.push_back(accept_cycle);
      end else
        take_event(word, accept_cycle, probe, storm);
    end

    // A command's place among events is its first beat: events taken
    // between its beats count after it.
    if (command_fire) begin
      command_t command = command_queue[0];
      if (first_command_edge < 0 && reopen_edge >= 0)
        first_command_edge = accept_cycle;
      if (command.two && command_beat == 0) begin
        command_open = 1;
        command_beat = 1;
      end else begin
        void'(command_queue.pop_front());
        void'(command_order.pop_front());
        command_beat = 0;
        command_open = 0;
        take_command(command, accept_cycle);
        while (held_events.size() > 0)
          take_event(held_events.pop_front(), held_edges.pop_front(), held_probes.pop_front(), storm);
      end
    end
  endfunction

  function automatic void watch_bist();
    bit closed = !its_evt_ready && !its_cmd_ready;
    case (bist_state)
      1: begin
        if (closed) begin
          bist_state = 2;
          bist_closed_cycles = core_cycle;
        end else if (core_cycle - bist_mark > 100)
          bench_error("ports still open 100 cycles after the BIST start was acknowledged");
      end
      2: begin
        if (!closed) begin
          if (core_cycle - bist_closed_cycles < 1000)
            bist_state = 1;
          else begin
            bist_closed_cycles = core_cycle - bist_closed_cycles;
            bist_state = 3;
            model.settle_obligations(rd_db_valid, "the end of BIST");
            void'(model.compare_memory("after BIST"));
            next_reopen = 1;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void core_sample();
    bit storm = 0;

    if (axi_arvalid && axi_arready)
      reads_open++;
    if (axi_rvalid && axi_rready && axi_rlast && reads_open > 0)
      reads_open--;
    next_reopen = 0;

    if (core_phase == PHASE_RUN && !rst_n) begin
      core_phase = PHASE_RESET;
      reset_samples = 0;
      reset_dropped = 0;
      core_fall_time = $realtime;
      reopen_edge = -1;
      first_event_edge = -1;
      first_command_edge = -1;
      event_open_edge = -1;
      command_open_edge = -1;
    end

    if (core_phase == PHASE_RESET) begin
      if (!rst_n && reset_samples < 1000000)
        reset_samples++;
      // The first two edges after rst_n falls belong to the reset synchronizer.
      if (armed && reset_samples <= 2) begin
        watch_outputs();
        watch_inputs(storm);
      end else begin
        if (!reset_dropped && reset_samples >= 3) begin
          reset_dropped = 1;
          model.core_reset();
          virq_shown = 0;
          doorbell_shown = 0;
          response_shown = 0;
          held_events.delete();
          held_probes.delete();
          held_edges.delete();
          // A command cut between its beats is lost, and its second beat must
          // not reach the reopened port as a first one.
          if (command_open || command_beat == 1) begin
            void'(command_queue.pop_front());
            void'(command_order.pop_front());
            command_open = 0;
            command_beat = 0;
            command_dropped = 1;
          end
          recounts_open = 0;
          under_miss_pending.delete();
        end
        if (rst_n && (its_evt_ready || its_cmd_ready) && reset_dropped) begin
          core_phase = PHASE_RUN;
          if (armed)
            next_reopen = 1;
          armed = 1;
          core_open_time = $realtime;
          reopen_edge = core_cycle + 1;
          axi_error_base = u_memory.errors_sent;
          model.reload_all();
          watch_outputs();
          watch_inputs(storm);
        end else if (reset_samples >= 3) begin
          if (its_evt_ready || its_cmd_ready)
            bench_error("its_evt_ready or its_cmd_ready high while the core is in reset");
          if (its_rsp_valid || rd_virq_valid || rd_db_valid)
            bench_error("an output valid is high while the core is in reset");
        end
      end
    end else begin
      watch_outputs();
      watch_bist();
      watch_inputs(storm);
    end

    if (reopen_edge >= 0 && core_phase == PHASE_RUN) begin
      if (event_open_edge < 0 && its_evt_ready)
        event_open_edge = core_cycle + 1;
      if (command_open_edge < 0 && its_cmd_ready)
        command_open_edge = core_cycle + 1;
    end

    if (its_evt_valid && its_evt_ready && its_cmd_valid && its_cmd_ready)
      same_edge_count++;

    if (overlap_on && storm && recounts_open > 0 && reads_open > 0)
      overlap_cycles++;

    drive_sources();
  endfunction

  function automatic void drive_sources();
    bit        event_fire = its_evt_valid && its_evt_ready;
    bit        command_fire = its_cmd_valid && its_cmd_ready;
    bit        busy_vpe_valid = 0;
    bit [15:0] busy_vpe = 0;

    // commands first, so that an event for the same vPE can wait
    if (its_cmd_valid && !command_fire && !command_dropped && command_queue.size() > 0) begin
      next_cmd_valid = its_cmd_valid;
      next_cmd_data = its_cmd_data;
    end else if (command_dropped) begin
      next_cmd_valid = 0;
      next_cmd_data = random_word();
      command_dropped = 0;
    end else begin
      next_cmd_valid = 0;
      next_cmd_data = random_word();
      if (command_queue.size() > 0) begin
        command_t command = command_queue[0];
        if (command_beat == 1) begin
          if (!chance(command_idle_percent)) begin
            next_cmd_valid = 1;
            next_cmd_data = command.beat1;
          end
        end else if (!hold_commands && !chance(command_idle_percent)) begin
          bit waiting_event = its_evt_valid && !event_fire && its_evt_data[29:14] == command.beat0[27:12];
          bit earlier_event = ordered_sources && event_order.size() > 0 &&
                              (event_order[0] < command_order[0] || (event_fire && event_order.size() > 1 && event_order[1] < command_order[0]));
          if (!(command.two && waiting_event) && !earlier_event) begin
            next_cmd_valid = 1;
            next_cmd_data = command.beat0;
          end
        end
      end
    end
    if (command_queue.size() > 0 && command_queue[0].two && (command_beat == 1 || next_cmd_valid)) begin
      busy_vpe_valid = 1;
      busy_vpe = command_queue[0].beat0[27:12];
    end

    if (its_evt_valid && !event_fire && event_queue.size() > 0) begin
      next_evt_valid = its_evt_valid;
      next_evt_data = its_evt_data;
    end else begin
      next_evt_valid = 0;
      next_evt_data = {random_word(), random_word()};
      if (event_queue.size() > 0 && !hold_events && !chance(event_idle_percent))
        if (!(busy_vpe_valid && event_queue[0][29:14] == busy_vpe) &&
            !(ordered_sources && command_order.size() > 0 && command_order[0] < event_order[0])) begin
          next_evt_valid = 1;
          next_evt_data = event_queue[0];
        end
    end

    next_virq_ready = force_virq_ready || chance(virq_ready_percent);
    next_db_ready = chance(doorbell_ready_percent);
    next_rsp_ready = chance(response_ready_percent);
  endfunction

  always @(negedge clk)
    core_sample();

  always @(posedge clk) begin
    core_cycle++;
    #(drive_delay_ns);
    rst_n = !core_reset_hold;
    // the power-on reset ends with the first core reset and is never asserted again
    rst_por_n = rst_por_n || !core_reset_hold;
    its_evt_valid = next_evt_valid;
    its_evt_data = next_evt_data;
    its_cmd_valid = next_cmd_valid;
    its_cmd_data = next_cmd_data;
    rd_virq_ready = next_virq_ready;
    rd_db_ready = next_db_ready;
    its_rsp_ready = next_rsp_ready;
    monitor_armed = armed;
    monitor_reset = core_phase == PHASE_RESET;
    monitor_reopen = next_reopen;
    monitor_settled = settle_request;
    settle_request = 0;
    u_memory.quiet = !armed;
  end

  // OUTPUT PORT ASSERTIONS
  property held_until_ready(logic valid, logic ready, logic [47:0] data);
    @(posedge clk) disable iff (!armed || core_phase == PHASE_RESET)
      valid && !ready |=> valid && $stable(data);
  endproperty

  assert property (held_until_ready(rd_virq_valid, rd_virq_ready, rd_virq_data));
  assert property (held_until_ready(rd_db_valid, rd_db_ready, {16'h0, rd_db_data}));
  assert property (held_until_ready(its_rsp_valid, its_rsp_ready, {16'h0, its_rsp_data}));

  // RING AGENT
  ring_packet ring_queue [$];
  ring_packet ring_sending = null;
  int         ring_position = 0;
  int         ring_gap = 0;
  int         ring_high_count = 0;
  int         ring_low_count = 0;
  bit         ring_reset_hold = 1;
  int         ring_reset_cycles = 0;          // a triggered ring reset lasts this long
  int         ring_reset_countdown = 0;
  ring_packet core_reset_trigger = null;      // assert rst_n while this packet passes
  int         core_reset_trigger_position = 0;
  ring_packet ring_reset_trigger = null;      // assert the ring reset while this packet passes
  int         ring_reset_trigger_position = 0;
  bit         ring_armed = 0;
  int         ring_background_percent = 0;
  int         ring_first_start_count = 0;     // ring_high_count when the last block packet started
  int         ring_read_started = -1;         // address of a read answered with status 1 and not yet with data
  ring_packet drive_packet = null;
  int         drive_position = 0;

  ring_packet history_packet [$];
  int         history_position [$];
  bit         history_frame [$];
  bit         history_processed [$];

  // 0 the core runs, 1 it is in reset, 2 either, near a reset edge
  function automatic int core_state_now();
    if (!rst_n && $realtime - core_fall_time >= 50.0)
      return 1;
    if (rst_n && core_phase == PHASE_RUN && $realtime - core_open_time >= 50.0)
      return 0;
    return 2;
  endfunction

  function automatic ring_packet background_packet();
    ring_packet packet = new;
    bit response = chance(40);
    packet.for_block = 0;
    packet.bytes[0] = response ? 8'(random_below(8)) : 8'(1 + random_below(7));
    packet.bytes[1] = response ? {1'b1, 1'(random_below(2)), 2'b00, 4'(random_below(5))} : {1'b0, 1'(random_below(2)), 6'b0};
    for (int i = 2; i < 7; i++)
      packet.bytes[i] = 8'(random_word());
    return packet;
  endfunction

  always @(posedge clk_ring) begin
    #(ring_period_ns / 4.0);
    if (ring_reset_countdown > 0) begin
      ring_reset_countdown--;
      if (ring_reset_countdown == 0)
        ring_reset_hold = 0;
    end
    // a read crossing when the core is reset is dropped, so the next read starts again
    if (core_reset_trigger != null && ring_sending == core_reset_trigger && ring_position == core_reset_trigger_position) begin
      core_reset_hold = 1;
      core_reset_trigger = null;
      ring_read_started = -1;
    end
    if (ring_reset_trigger != null && ring_sending == ring_reset_trigger && ring_position == ring_reset_trigger_position) begin
      ring_reset_hold = 1;
      ring_reset_trigger = null;
      ring_reset_countdown = ring_reset_cycles;
    end
    rst_ring_n = !ring_reset_hold;
    if (!rst_ring_n)
      ring_read_started = -1;
    if (rst_ring_n) begin
      if (ring_high_count < 1000000)
        ring_high_count++;
      ring_low_count = 0;
    end else begin
      ring_low_count++;
      ring_high_count = 0;
    end

    // The rest of the ring keeps sending the packet on the wire through a
    // ring reset, and starts no new one until the block is out of reset.
    if (ring_sending != null) begin
      if (ring_position == 6) begin
        ring_sending = null;
        ring_gap = rst_ring_n ? random_below(3) : 0;
      end else
        ring_position++;
    end else if (!rst_ring_n)
      ring_gap = 0;
    else if (ring_gap > 0)
      ring_gap--;
    else if (ring_high_count >= 3) begin
      if (ring_queue.size() == 0 && chance(ring_background_percent))
        ring_queue.push_back(background_packet());
      if (ring_queue.size() > 0) begin
        ring_sending = ring_queue.pop_front();
        ring_position = 0;
        if (ring_sending.for_block)
          ring_first_start_count = ring_high_count;
      end
    end

    ring_in_frame = ring_sending != null;
    ring_in_data = ring_sending != null ? ring_sending.bytes[ring_position] : 8'(random_word());
    drive_packet = ring_sending;
    drive_position = ring_position;
  end

  function automatic void ring_compare(ring_packet packet, int position, bit frame);
    bit [7:0] expected;
    if (ring_out_frame != frame) begin
      bench_error($sformatf("ring_out_frame %0d, expected %0d two cycles after ring_in", ring_out_frame, frame));
      return;
    end
    if (!frame)
      return;
    // what is left of a packet cut by a ring reset passes unchanged
    if (!packet.for_block || packet.lost) begin
      expected = packet.bytes[position];
      if (position == 0 && !packet.bytes[1][7] && !packet.lost)
        expected = packet.bytes[0] - 8'd1;
      if (ring_out_data != expected)
        bench_error($sformatf("ring byte %0d of a passing packet: %h, expected %h", position, ring_out_data, expected));
      return;
    end
    case (position)
      1: begin
        if (ring_out_data[7:4] != {1'b1, packet.write, packet.bytes[1][5:4]})
          bench_error($sformatf("ring response type byte %h for a %s request", ring_out_data, packet.write ? "write" : "read"));
        packet.status = ring_out_data[3:0];
        if (packet.status > 4)
          bench_error($sformatf("ring response status %0d", packet.status));
      end
      3, 4, 5, 6: begin
        if (packet.write) begin
          if (ring_out_data != packet.bytes[position])
            bench_error($sformatf("ring write response data byte %0d: %h, expected %h", position, ring_out_data, packet.bytes[position]));
        end else
          packet.data[(position - 3) * 8 +: 8] = ring_out_data;
      end
      default:
        if (ring_out_data != packet.bytes[position])
          bench_error($sformatf("ring response byte %0d: %h, expected %h", position, ring_out_data, packet.bytes[position]));
    endcase
  endfunction

  always @(negedge clk_ring) begin
    ring_packet packet;
    int         position;
    bit         frame;
    bit         processed;

    history_packet.push_back(drive_packet);
    history_position.push_back(drive_position);
    history_frame.push_back(ring_in_frame);
    history_processed.push_back(ring_high_count >= 3);
    if (drive_packet != null && drive_position == 1)
      drive_packet.core_state = core_state_now();

    if (!ring_armed && ring_high_count >= 5)
      ring_armed = 1;
    if (ring_armed && ring_low_count >= 2 && ring_out_frame)
      bench_error("ring_out_frame high after a clk_ring edge with rst_ring_n low");

    if (history_packet.size() > 2) begin
      packet = history_packet.pop_front();
      position = history_position.pop_front();
      frame = history_frame.pop_front();
      processed = history_processed.pop_front();
      if (ring_armed && processed && ring_high_count >= 5)
        ring_compare(packet, position, frame);
      else if (packet != null)
        packet.lost = 1;
      if (packet != null && position == 6)
        packet.done = 1;
    end
  end

  function automatic void check_ring_status(ring_packet packet, string what);
    if (packet.status == 2 && packet.core_state == 0)
      bench_error($sformatf("%s answered with status 2 while the core runs", what));
    if (packet.status != 2 && packet.core_state == 1)
      bench_error($sformatf("%s answered with status %0d while the core is in reset", what, packet.status));
  endfunction

  // REGISTERS
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CFG_BASE = 8'h01;
  localparam bit [7:0] REG_VPE_BASE = 8'h02;
  localparam bit [7:0] REG_STATUS = 8'h03;
  localparam bit [7:0] REG_EVENTS_ACCEPTED = 8'h04;
  localparam bit [7:0] REG_EVENTS_REJECTED = 8'h05;
  localparam bit [7:0] REG_VIRQS_SENT = 8'h06;
  localparam bit [7:0] REG_DOORBELLS_SENT = 8'h07;
  localparam bit [7:0] REG_COMMANDS_DONE = 8'h08;
  localparam bit [7:0] REG_AXI_ERRORS = 8'h09;
  localparam bit [7:0] REG_BIST_CTRL = 8'h0A;
  localparam bit [7:0] REG_BIST_STATUS = 8'h0B;

  // LAYOUT
  localparam bit [18:0] CONFIG_FIELD = 19'h2A5C3;
  localparam bit [28:0] ENTRY_FIELD = 29'h0B3D2E1;
  localparam bit [31:0] TABLE_BASE = 32'h1234_0000;   // pending tables 64 KiB apart
  localparam bit [15:0] VM_A = 16'h0140;
  localparam bit [15:0] VM_B = 16'h0141;

  // Priority values are drawn below priority_range, so a small range gives ties.
  function automatic void define_config_at(address_t base, bit [15:0] vm, int enable_percent, int priority_range);
    for (int line = 0; line < 256; line++) begin
      line_t data;
      for (int b = 0; b < 32; b++)
        data[b*8 +: 8] = {6'(random_below(priority_range)), 1'(random_below(2)), chance(enable_percent)};
      memory.write_line(base + {19'b0, vm, 13'b0} + address_t'(line * 32), data, '1);
    end
  endfunction

  function automatic void define_config(bit [15:0] vm, int enable_percent, int priority_range);
    define_config_at(model.config_base, vm, enable_percent, priority_range);
  endfunction

  function automatic void set_config_byte(bit [15:0] vm, int intid, bit [7:0] value);
    memory.write_byte(model.config_address(vm, intid), value);
  endfunction

  function automatic bit [63:0] entry_value(bit resident, bit [6:0] target, bit [31:0] table_base, bit [15:0] doorbell);
    return {8'h00, resident, target, table_base, doorbell};
  endfunction

  // The page holds nonempty words with word_percent chance, each with a few IDs.
  function automatic void define_page(bit [31:0] table_base, int word_percent, int bits_per_word);
    address_t page = {table_base, 16'h0400};
    for (int w = 0; w < PAGE_WORDS; w++) begin
      bit [63:0] word = 0;
      if (chance(word_percent))
        for (int b = 0; b < bits_per_word; b++)
          word[random_below(64)] = 1;
      memory.write_qword(page + address_t'(w * 8), word);
    end
  endfunction

  function automatic void define_vpe(bit [15:0] id, bit [15:0] vm, bit resident, int table_index,
                                     int word_percent, int bits_per_word);
    bit [31:0] table_base = TABLE_BASE + table_index;
    memory.write_qword(model.entry_address(id),
                       entry_value(resident, 7'(random_below(128)), table_base, 16'(16'h2000 + random_below(16'h4000))));
    define_page(table_base, word_percent, bits_per_word);
    model.load_vpe(id, vm);
  endfunction

  // SOURCES
  function automatic bit [47:0] event_word(bit [1:0] op, bit [15:0] id, int intid);
    return {op, model.vpes[id].vm, id, 14'(intid)};
  endfunction

  function automatic void send_event(bit [47:0] word, int probe = PROBE_NONE);
    event_queue.push_back(word);
    event_probe_queue.push_back(probe);
    event_order.push_back(order_count++);
  endfunction

  function automatic void send(bit [1:0] op, bit [15:0] id, int intid);
    send_event(event_word(op, id, intid));
  endfunction

  function automatic void send_command(bit [3:0] opcode, bit [15:0] id, bit [6:0] target = 0);
    command_t command;
    command.two = two_beats(opcode);
    command.beat0 = {opcode, id, 5'b0, opcode == CMD_SCHEDULE ? target : 7'b0};
    command.beat1 = {16'(random_word()), model.vpes.exists(id) ? model.vpes[id].vm : 16'h0};
    command_queue.push_back(command);
    command_order.push_back(order_count++);
  endfunction

  function automatic int intid_at(int word, int bit_index);
    return FIRST_INTID + word * 64 + bit_index;
  endfunction

  // WAITS
  function automatic bit sources_empty();
    return event_queue.size() == 0 && command_queue.size() == 0 && !command_open && held_events.size() == 0;
  endfunction

  function automatic bit quiet();
    return sources_empty() && model.outstanding() == 0 && !virq_shown && !response_shown && core_phase == PHASE_RUN;
  endfunction

  function automatic void print_latency();
    if (model.hit_probes == 0)
      bench_error("no hit latency was measured");
    else
      $display("FIGURE hit_latency_cycles %0d", model.max_hit_latency);
  endfunction

  // Events per cycle over a list of edges, from the given index on.
  function automatic real rate(longint edges [$], int skip);
    if (edges.size() < skip + 2)
      return 0.0;
    return real'(edges.size() - 1 - skip) / real'(edges[$] - edges[skip]);
  endfunction

  // Transfers that come in bursts are counted over whole periods of their stall pattern, which
  // is found at the last stall and followed back as far as it repeats, but not before the first
  // stall after the warm-up. A queue that frees its entries in groups stalls more than once a
  // period, and a window that ends on another stall than it began with gains or loses part of a
  // burst. A stream without a period of at most 32 transfers is counted from its first stall.
  function automatic real steady_rate(longint edges [$], int skip);
    int first = -1;
    int last = -1;
    int period = 0;
    int start;
    for (int i = skip + 1; i < edges.size(); i++)
      if (edges[i] - edges[i - 1] > 1) begin
        if (first < 0)
          first = i;
        last = i;
      end
    if (first < 0 || last <= first)
      return rate(edges, skip);
    for (int p = 1; p <= 32 && period == 0 && last - 4 * p >= first; p++) begin
      bit repeats = 1;
      for (int i = last - 3 * p + 1; i <= last; i++)
        if (edges[i] - edges[i - 1] != edges[i - p] - edges[i - p - 1])
          repeats = 0;
      if (repeats)
        period = p;
    end
    start = first;
    if (period != 0) begin
      start = last - period;
      while (start > first && edges[start] - edges[start - 1] == edges[start + period] - edges[start + period - 1])
        start--;
      start = last - (last - start) / period * period;
    end
    return real'(last - start) / real'(edges[last] - edges[start]);
  endfunction

  function automatic void all_sinks_ready();
    virq_ready_percent = 100;
    doorbell_ready_percent = 100;
    response_ready_percent = 100;
    event_idle_percent = 0;
    command_idle_percent = 0;
    u_memory.ready_percent = 100;
  endfunction

  function automatic void random_sinks(int percent);
    virq_ready_percent = percent;
    doorbell_ready_percent = percent;
    response_ready_percent = percent;
  endfunction

  // TRAFFIC
  // A random event for one of the listed vPEs, to IDs in the first few lines.
  function automatic void random_event(bit [15:0] ids [$], int lines);
    bit [15:0] id = ids[random_below(ids.size())];
    int        intid = intid_at(random_below(lines), random_below(64));
    int        pick = random_below(100);
    if (pick < 3)
      send_event({2'b10 + 2'(random_below(2)), model.vpes[id].vm, id, 14'(intid)});
    else if (pick < 5)
      send_event({OP_SET, model.vpes[id].vm, id, 14'(random_below(FIRST_INTID))});
    else
      send(pick < 60 ? OP_SET : OP_CLEAR, id, intid);
  endfunction

  function automatic void random_command(bit [15:0] ids [$]);
    bit [15:0] id = ids[random_below(ids.size())];
    int        pick = random_below(100);
    if (pick < 25)
      send_command(CMD_SCHEDULE, id, 7'(random_below(128)));
    else if (pick < 40)
      send_command(CMD_RECOUNT, id);
    else if (pick < 65)
      send_command(CMD_DESCHEDULE, id);
    else if (pick < 73)
      send_command(CMD_INV_VPE, id);
    else if (pick < 80)
      send_command(CMD_INV_CONFIG, 16'(random_word()));
    else if (pick < 92)
      send_command(CMD_SYNC, 16'(random_word()));
    else begin
      bit [3:0] opcode = random_below(2) ? 4'd0 : 4'(7 + random_below(9));
      send_command(opcode, 16'(random_word()));
    end
  endfunction

  // RUNS
  bit [15:0] residents [$];
  bit [15:0] others [$];

  function automatic bit [15:0] vpe_id(int index);
    return 16'h0100 + 16'(index);
  endfunction

  // Some resident and some non-resident vPEs of VM_A, each with its own page.
  function automatic void standard_vpes(int resident_count, int other_count, int word_percent, int first_index);
    residents.delete();
    others.delete();
    for (int i = 0; i < resident_count; i++) begin
      define_vpe(vpe_id(first_index + i), VM_A, 1, first_index + i, word_percent, 2);
      residents.push_back(vpe_id(first_index + i));
    end
    for (int i = 0; i < other_count; i++) begin
      int index = first_index + resident_count + i;
      define_vpe(vpe_id(index), VM_A, 0, index, word_percent, 2);
      others.push_back(vpe_id(index));
    end
  endfunction

  // STORM SOURCE
  // Keeps the event queue topped up with non-resident sets, one pending bank
  // after another.
  bit        storm_on = 0;
  int        storm_sent = 0;
  bit [15:0] storm_pages [$];

  always @(posedge clk)
    if (storm_on)
      while (event_queue.size() < 16) begin
        send(OP_SET, storm_pages[random_below(storm_pages.size())],
             intid_at(4 * random_below(32) + storm_sent % 4, random_below(63)));
        storm_sent++;
      end

  // WRITE ADDRESS LOG
  bit       write_log_on = 0;
  address_t write_log [$];

  always @(negedge clk)
    if (write_log_on && axi_awvalid && axi_awready)
      write_log.push_back(axi_awaddr);

  // READ ADDRESS LOG
  bit       read_log_on = 0;
  address_t read_log [$];

  always @(negedge clk)
    if (read_log_on && axi_arvalid && axi_arready)
      read_log.push_back(axi_araddr);

  // TEST PROGRAM
  // The sequences live in a class, so that the simulator keeps each task out
  // of line instead of copying it into every caller.
  class bench_program;

    // RING ACCESSES
    task ring_access(input bit write, input bit [7:0] address, input bit [31:0] value, output ring_packet packet);
      int waited = 0;
      packet = new;
      packet.for_block = 1;
      packet.write = write;
      packet.bytes[0] = 8'h00;
      packet.bytes[1] = write ? 8'h40 : 8'h00;
      packet.bytes[2] = address;
      if (!write)
        value = random_word();
      for (int i = 0; i < 4; i++)
        packet.bytes[3 + i] = value[i*8 +: 8];
      ring_queue.push_back(packet);
      while (!packet.done) begin
        @(posedge clk_ring);
        if (++waited > 5000) begin
          bench_error($sformatf("ring access to %h never came back", address));
          packet.lost = 1;
          return;
        end
      end
      if (trace)
        $display("trace %0d: ring %s %h status %0d data %h%s", core_cycle, write ? "write" : "read", address,
                 packet.status, packet.data, packet.lost ? " lost" : "");
      if (!packet.lost && write && packet.status == 0)
        ring_read_started = -1;
      if (!packet.lost && !write) begin
        if (packet.status == 0 && ring_read_started != int'(address))
          bench_error($sformatf("read of register %h returned data without a status 1 first", address));
        if (packet.status == 1)
          ring_read_started = address;
        if (packet.status == 0)
          ring_read_started = -1;
      end
    endtask

    // A read starts with status 1 and returns its data with status 0 on a later request.
    task reg_read(input bit [7:0] address, output bit [31:0] value, output bit [3:0] status);
      ring_packet packet;
      value = 0;
      status = 4'hF;
      for (int attempt = 0; attempt < 60; attempt++) begin
        ring_access(0, address, 0, packet);
        if (packet.lost)
          continue;
        check_ring_status(packet, $sformatf("read of register %h", address));
        status = packet.status;
        case (packet.status)
          0: begin
            value = packet.data;
            return;
          end
          1, 4: ;
          default: return;
        endcase
        repeat (2)
          @(posedge clk_ring);
      end
      bench_error($sformatf("read of register %h never completed", address));
    endtask

    task reg_write(input bit [7:0] address, input bit [31:0] value, output bit [3:0] status);
      ring_packet packet;
      status = 4'hF;
      for (int attempt = 0; attempt < 60; attempt++) begin
        ring_access(1, address, value, packet);
        if (packet.lost)
          continue;
        check_ring_status(packet, $sformatf("write of register %h", address));
        status = packet.status;
        if (packet.status != 4)
          return;
        repeat (2)
          @(posedge clk_ring);
      end
      bench_error($sformatf("write of register %h never completed", address));
    endtask

    task expect_register(bit [7:0] address, bit [31:0] expected, string name);
      bit [31:0] value;
      bit [3:0]  status;
      reg_read(address, value, status);
      if (status != 0)
        bench_error($sformatf("read of %s: status %0d", name, status));
      else if (value != expected)
        bench_error($sformatf("%s reads %h, expected %h", name, value, expected));
    endtask

    task write_register(bit [7:0] address, bit [31:0] value, string name);
      bit [3:0] status;
      reg_write(address, value, status);
      if (status != 0)
        bench_error($sformatf("write of %s: status %0d", name, status));
    endtask

    task expect_refused(bit write, bit [7:0] address, string what);
      bit [31:0] value;
      bit [3:0]  status;
      if (write)
        reg_write(address, 32'hA5A5_0001, status);
      else
        reg_read(address, value, status);
      if (status != 3)
        bench_error($sformatf("%s answered with status %0d, expected 3", what, status));
    endtask

    task check_counters(string where);
      expect_register(REG_EVENTS_ACCEPTED, model.events_accepted, {"EVENTS_ACCEPTED ", where});
      expect_register(REG_EVENTS_REJECTED, model.events_rejected, {"EVENTS_REJECTED ", where});
      expect_register(REG_VIRQS_SENT, model.virqs_sent, {"VIRQS_SENT ", where});
      expect_register(REG_DOORBELLS_SENT, model.doorbells_sent, {"DOORBELLS_SENT ", where});
      expect_register(REG_COMMANDS_DONE, model.commands_done, {"COMMANDS_DONE ", where});
      expect_register(REG_AXI_ERRORS, u_memory.errors_sent - axi_error_base, {"AXI_ERRORS ", where});
    endtask

    task program_bases(bit [18:0] config_field, bit [28:0] vpe_field);
      write_register(REG_CFG_BASE, {13'b0, config_field}, "CFG_BASE");
      write_register(REG_VPE_BASE, {3'b0, vpe_field}, "VPE_BASE");
      expect_register(REG_CFG_BASE, {13'b0, config_field}, "CFG_BASE");
      expect_register(REG_VPE_BASE, {3'b0, vpe_field}, "VPE_BASE");
      model.set_bases(config_field, vpe_field);
    endtask

    task wait_quiet(string what, int limit = 30000);
      int waited = 0;
      while (!quiet()) begin
        @(posedge clk);
        if (++waited > limit) begin
          bench_error($sformatf("timeout waiting for %s: %0d events and %0d commands queued, %0d outputs expected",
                                what, event_queue.size(), command_queue.size(), model.outstanding()));
          return;
        end
      end
      repeat (4)
        @(posedge clk);
    endtask

    task wait_sources(int limit = 30000);
      int waited = 0;
      while (!sources_empty()) begin
        @(posedge clk);
        if (++waited > limit) begin
          bench_error("timeout waiting for the sources to drain");
          return;
        end
      end
    endtask

    task wait_responses(int limit = 30000);
      int waited = 0;
      while (command_queue.size() > 0 || command_open || model.responses.size() > 0 || response_shown) begin
        @(posedge clk);
        if (++waited > limit) begin
          bench_error("timeout waiting for command responses");
          return;
        end
      end
    endtask

    // Memory is compared only at a SYNC that nothing followed.
    task sync_and_compare(string where);
      if (!ordered_sources)
        wait_sources();
      send_command(CMD_SYNC, 16'(random_word()));
      wait_quiet({"SYNC ", where});
      if (model.step != model.synced_step)
        bench_error($sformatf("testbench compared memory at %s with items after the SYNC", where));
      void'(model.compare_memory(where));
    endtask

    // One resident hit that finds the queue empty and rd_virq_ready high.
    task probe_hit(bit [15:0] id, int intid);
      int probes_before = model.hit_probes;
      int waited = 0;
      wait_sources();
      while (model.vpes[id].virqs.size() > 0 || virq_shown)
        @(posedge clk);
      repeat (6)
        @(posedge clk);
      force_virq_ready = 1;
      repeat (2)
        @(posedge clk);
      send_event(event_word(OP_SET, id, intid), PROBE_HIT);
      while (model.hit_probes == probes_before && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (model.hit_probes == probes_before)
        bench_error($sformatf("latency probe for vPE %h never presented", id));
      force_virq_ready = 0;
    endtask

    // Resident hits while a SCHEDULE walks a page. The vPE entry of the page is
    // cached, and the probes start once the command has been taken and has had
    // time to take effect, because events taken after a command wait for it.
    task probes_during_recount(bit [15:0] page_owner, bit [15:0] probe_ids [$], int first_line, int lines);
      int count = 0;
      send_command(CMD_SCHEDULE, page_owner, 7'(random_below(128)));
      wait_responses_taken();
      repeat (16)
        @(posedge clk);
      while (model.responses.size() > 0 || response_shown) begin
        probe_hit(probe_ids[count % probe_ids.size()], intid_at(first_line + random_below(lines), random_below(64)));
        if (model.responses.size() > 0)
          count++;
      end
      $display("resident hits during the recount: %0d", count);
      if (count < 2)
        bench_error("fewer than two latency probes ran during the recount");
      send_command(CMD_DESCHEDULE, page_owner);
    endtask

    // Resident sets from eight vPEs, one a cycle, while a SCHEDULE walks a
    // full page with every line cached. Events read the configuration arrays
    // first and the recount wins them after 8 refusals in a row, so at most
    // one cycle in nine goes without a presentation, and the walk takes at
    // most 9 cycles a word. The window opens nine cycles after the first
    // presentation and closes 40 cycles before the response, which leaves out
    // the recount result.
    task resident_stream_during_walk(bit [15:0] page_owner);
      longint command_edge;
      longint first_edge = -1;
      longint window_start;
      longint window_end;
      int     window_count = 0;
      real    walk_rate;

      send_command(CMD_SCHEDULE, page_owner, 7'(random_below(128)));
      wait_responses_taken();
      command_edge = core_cycle;
      measure_virqs.delete();
      measure_on = 1;
      for (int i = 0; i < 1600; i++)
        send(OP_SET, residents[i % 8], intid_at(i % 4, random_below(64)));
      wait_responses();
      measure_on = 0;
      if (event_queue.size() == 0)
        bench_error("the resident stream ran out before the recount answered");

      foreach (measure_virqs[i])
        if (first_edge < 0 && measure_virqs[i] > command_edge)
          first_edge = measure_virqs[i];
      window_start = first_edge + 9;
      window_end = core_cycle - 40;
      foreach (measure_virqs[i])
        if (measure_virqs[i] > window_start && measure_virqs[i] <= window_end)
          window_count++;
      if (first_edge < 0 || window_end - window_start < 600) begin
        bench_error($sformatf("the walk under the resident stream left a window of %0d cycles, expected 600 or more",
                              window_end - window_start));
        return;
      end
      walk_rate = real'(window_count) / real'(window_end - window_start);
      $display("resident stream during a walk of %0d cycles: %0d presented in %0d cycles", last_recount_cycles,
               window_count, window_end - window_start);
      $display("FIGURE walk_events_per_cycle %0.3f", walk_rate);
      if (window_count * 9 < (window_end - window_start) * 8 - 27)
        bench_error($sformatf("resident events lost more than one cycle in nine to the recount: %0d presented in %0d cycles",
                              window_count, window_end - window_start));
      if (last_recount_cycles > 9 * 128 + 40)
        bench_error($sformatf("the walk under the resident stream took %0d cycles, bound %0d", last_recount_cycles, 9 * 128 + 40));
      wait_quiet("resident stream during a walk");
      send_command(CMD_DESCHEDULE, page_owner);
    endtask

    task wait_responses_taken();
      while (command_queue.size() > 0 || command_open)
        @(posedge clk);
    endtask

    task run_smoke();
      bit [15:0] all [$];

      expect_register(REG_ID, 32'h564C_5049, "ID");
      expect_register(REG_CFG_BASE, 0, "CFG_BASE after reset");
      expect_register(REG_VPE_BASE, 0, "VPE_BASE after reset");
      expect_register(REG_BIST_STATUS, 0, "BIST_STATUS after reset");
      expect_register(REG_EVENTS_ACCEPTED, 0, "EVENTS_ACCEPTED after reset");
      expect_refused(1, REG_ID, "write of ID");
      expect_refused(1, REG_EVENTS_ACCEPTED, "write of EVENTS_ACCEPTED");
      expect_refused(0, 8'h0C, "read of address 0C");
      expect_register(REG_BIST_CTRL, 0, "BIST_CTRL");
      expect_refused(1, 8'h40, "write of address 40");
      ring_background_percent = 30;
      program_bases(CONFIG_FIELD, ENTRY_FIELD);

      define_config(VM_A, 75, 64);
      standard_vpes(2, 2, 5, 0);
      all = {residents, others};

      // resident events warm the entries and configuration lines
      send(OP_SET, residents[0], intid_at(0, 3));
      send(OP_SET, residents[0], intid_at(0, 9));
      send(OP_SET, residents[1], intid_at(2, 40));
      send(OP_CLEAR, residents[1], intid_at(2, 41));
      wait_quiet("resident events");
      for (int i = 0; i < 4; i++)
        probe_hit(residents[i % 2], i % 2 ? intid_at(2, 7 + i) : intid_at(0, 20 + i));

      // non-resident events, a doorbell, rejected events
      send(OP_SET, others[0], intid_at(5, 1));
      send(OP_SET, others[0], intid_at(5, 2));
      send(OP_SET, others[0], intid_at(5, 1));
      send(OP_CLEAR, others[1], intid_at(9, 60));
      send(OP_SET, others[1], intid_at(127, 63));
      send_event({2'b10, VM_A, others[0], 14'(intid_at(5, 5))});
      send_event({2'b11, VM_A, residents[0], 14'(intid_at(0, 5))});
      send_event({OP_SET, VM_A, residents[0], 14'd100});
      send_command(CMD_SYNC, 16'h0);
      wait_quiet("non-resident events");
      void'(model.compare_memory("smoke after SYNC"));

      // commands
      send_command(CMD_SCHEDULE, others[0], 7'd3);
      send(OP_SET, others[0], intid_at(6, 6));
      send_command(CMD_RECOUNT, residents[1]);
      send_command(CMD_DESCHEDULE, residents[1]);
      send(OP_SET, residents[1], intid_at(3, 3));
      send_command(CMD_INV_VPE, residents[0]);
      send(OP_SET, residents[0], intid_at(0, 30));
      send_command(CMD_INV_CONFIG, 16'h0);
      send(OP_CLEAR, residents[0], intid_at(1, 1));
      send_command(CMD_RECOUNT, others[1]);
      send_command(4'd9, 16'h1234);
      send_command(CMD_SYNC, 16'h0);
      wait_quiet("commands");
      void'(model.compare_memory("smoke after commands"));
      check_counters("in smoke");
      expect_register(REG_STATUS, 32'h5, "STATUS when idle");
      print_latency();
    endtask

    task run_resident();
      int count = 600;
      bit [15:0] long_page;

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 70, 64);
      standard_vpes(8, 0, 3, 0);
      all_sinks_ready();

      foreach (residents[i])
        for (int line = 0; line < 4; line++)
          send(OP_SET, residents[i], intid_at(line, random_below(64)));
      wait_quiet("warm-up");
      foreach (residents[i])
        probe_hit(residents[i], intid_at(i % 4, random_below(64)));

      // stream of resident sets on warm entries and lines
      measure_accepts.delete();
      measure_virqs.delete();
      measure_on = 1;
      for (int i = 0; i < count; i++)
        send(OP_SET, residents[random_below(8)], intid_at(random_below(4), random_below(64)));
      wait_quiet("resident stream");
      measure_on = 0;
      begin
        real accepted = steady_rate(measure_accepts, 0);
        real presented = steady_rate(measure_virqs, 0);
        $display("resident stream: %0d events, accepted %0.3f and presented %0.3f per cycle", count, accepted, presented);
        $display("FIGURE resident_events_per_cycle %0.3f", accepted < presented ? accepted : presented);
      end

      // resident hits while a recount fetches and walks a full page
      long_page = vpe_id(8);
      define_vpe(long_page, VM_A, 0, 8, 100, 3);
      send(OP_SET, long_page, intid_at(0, 0));
      sync_and_compare("entry of the long page");
      probes_during_recount(long_page, residents, 0, 4);
      sync_and_compare("resident run");

      resident_stream_during_walk(long_page);
      print_latency();
    endtask

    task run_bank();
      int skip = 48;
      int pages = 8;

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 100, 64);
      standard_vpes(0, pages, 0, 16);
      all_sinks_ready();

      // every line of bank 0 present, one ID set in each word
      for (int word = 0; word < PAGE_WORDS; word += 4)
        foreach (others[i])
          send(OP_SET, others[i], intid_at(word, 0));
      sync_and_compare("bank warm-up");

      measure_accepts.delete();
      measure_on = 1;
      for (int word = 0; word < PAGE_WORDS; word += 4)
        foreach (others[i])
          send(OP_SET, others[i], intid_at(word, 1 + random_below(63)));
      wait_sources();
      measure_on = 0;
      $display("FIGURE bank_events_per_cycle %0.3f", steady_rate(measure_accepts, skip));
      sync_and_compare("bank run");
    endtask

    task run_recount();
      bit [15:0] full_page = vpe_id(32);
      bit [15:0] one_word = vpe_id(33);
      bit [15:0] resident = vpe_id(34);
      bit [15:0] sweeper = vpe_id(35);
      address_t  page;
      longint    full_cycles;
      longint    small_cycles;

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 50, 64);
      define_vpe(full_page, VM_A, 0, 32, 100, 3);
      define_vpe(one_word, VM_A, 0, 33, 0, 0);
      define_vpe(resident, VM_A, 1, 34, 0, 0);
      // one word of three enabled IDs, so the page keeps one non-empty word after a recount
      page = model.page_address(model.vpes[one_word]);
      memory.write_qword(page + 77 * 8, 64'h0000_0100_0010_0001);
      for (int b = 0; b < 64; b++)
        set_config_byte(VM_A, intid_at(77, b), 8'h11);
      model.config_changed();
      model.load_vpe(one_word, VM_A);
      all_sinks_ready();

      // warm lines, configuration lines and entries
      send_command(CMD_SCHEDULE, full_page, 7'd5);
      send_command(CMD_DESCHEDULE, full_page);
      send_command(CMD_SCHEDULE, one_word, 7'd6);
      send_command(CMD_DESCHEDULE, one_word);
      send(OP_SET, resident, intid_at(0, 1));
      wait_quiet("recount warm-up");

      send_command(CMD_SCHEDULE, full_page, 7'd7);
      wait_quiet("full-page recount");
      full_cycles = last_recount_cycles;
      send_command(CMD_DESCHEDULE, full_page);
      send_command(CMD_SCHEDULE, one_word, 7'd8);
      wait_quiet("one-word recount");
      small_cycles = last_recount_cycles;
      send_command(CMD_DESCHEDULE, one_word);
      $display("recount: full page %0d cycles, one word %0d cycles", full_cycles, small_cycles);
      if (full_cycles <= small_cycles)
        bench_error("the full-page recount was not longer than the one-word recount");
      else
        $display("FIGURE recount_words_per_cycle %0.3f", 127.0 / real'(full_cycles - small_cycles));

      // resident hits during a walk with every line present
      probes_during_recount(full_page, '{resident}, 0, 128);
      sync_and_compare("recount run");

      // Every word and every bit position wins once. The priority value of an
      // ID is its bit position, so the IDs below the winner that are not
      // pending have lower values, and every other round a second candidate
      // sits in another word of the same group of eight.
      for (int line = 0; line < 256; line++) begin
        line_t data;
        for (int b = 0; b < 32; b++)
          data[b*8 +: 8] = {6'((line * 32 + b) % 64), 2'b01};
        memory.write_line(model.config_address(VM_B, FIRST_INTID + line * 32), data, '1);
      end
      define_vpe(sweeper, VM_B, 0, 35, 0, 0);
      send_command(CMD_INV_CONFIG, 16'h0);
      send_command(CMD_SCHEDULE, sweeper, 7'd1);
      send_command(CMD_DESCHEDULE, sweeper);
      for (int word = 0; word < PAGE_WORDS; word++) begin
        int other = (word & ~7) | ((word + 3) & 7);
        send(OP_SET, sweeper, intid_at(word, word % 64));
        if (word % 2)
          send(OP_SET, sweeper, intid_at(other, (word % 64) / 2));
        send_command(CMD_SCHEDULE, sweeper, 7'(word));
        send_command(CMD_DESCHEDULE, sweeper);
        send(OP_CLEAR, sweeper, intid_at(word, word % 64));
        send(OP_CLEAR, sweeper, intid_at(other, (word % 64) / 2));
      end
      sync_and_compare("recount sweep");

      // Eight cold pages, which take every page slot, each with one candidate
      // per line whose priority value is its line number. A SCHEDULE and 31
      // RECOUNTs then present the lines in order, so a line whose summary a
      // fill failed to set shows in every slot.
      for (int page = 0; page < 8; page++) begin
        bit [15:0] id = vpe_id(40 + page);
        define_vpe(id, VM_B, 0, 40 + page, 0, 0);
        for (int line = 0; line < 32; line++)
          memory.write_qword(model.page_address(model.vpes[id]) + address_t'((4 * line + page % 4) * 8), 64'h1 << line);
        model.load_vpe(id, VM_B);
        send_command(CMD_SCHEDULE, id, 7'(page));
        for (int line = 1; line < 32; line++)
          send_command(CMD_RECOUNT, id);
        send_command(CMD_DESCHEDULE, id);
      end
      sync_and_compare("recount of every line in every slot");
      print_latency();
    endtask

    task run_misses();
      bit [15:0] hit = vpe_id(40);
      bit [15:0] cold = vpe_id(41);
      bit [15:0] evicted = vpe_id(42);
      bit [15:0] refetched = vpe_id(43);
      bit [15:0] rewritten = vpe_id(44);
      bit [15:0] ordered = vpe_id(45);
      bit [15:0] crowd [$];
      int        dr3_intid = intid_at(40, 17);

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 80, 64);
      define_vpe(hit, VM_A, 1, 40, 3, 2);
      define_vpe(cold, VM_A, 1, 41, 3, 2);
      define_vpe(evicted, VM_A, 0, 42, 0, 0);
      define_vpe(refetched, VM_A, 0, 43, 0, 0);
      define_vpe(rewritten, VM_A, 0, 44, 0, 0);
      define_vpe(ordered, VM_A, 0, 45, 5, 2);
      for (int i = 0; i < 9; i++) begin
        define_vpe(vpe_id(48 + i), VM_A, 0, 48 + i, 0, 0);
        crowd.push_back(vpe_id(48 + i));
      end
      set_config_byte(VM_A, dr3_intid, 8'h05);
      model.config_changed();
      u_memory.read_latency_min = 150;
      u_memory.read_latency_max = 250;
      u_memory.write_latency_min = 60;
      u_memory.write_latency_max = 120;
      u_memory.ready_percent = 70;
      u_memory.error_percent = 3;
      u_memory.interleave = 1;
      random_sinks(75);
      ring_background_percent = 20;

      // hits under misses: vPE miss, then configuration miss
      send(OP_SET, hit, intid_at(0, 1));
      wait_quiet("warm entry");
      send(OP_SET, cold, intid_at(3, 3));
      send(OP_SET, cold, intid_at(3, 4));
      send_event(event_word(OP_SET, hit, intid_at(0, 2)), PROBE_UNDER_MISS);
      wait_quiet("hit under a vPE miss");
      send(OP_SET, cold, intid_at(9, 9));
      send(OP_CLEAR, cold, intid_at(3, 3));
      send_event(event_word(OP_SET, hit, intid_at(0, 5)), PROBE_UNDER_MISS);
      send_event(event_word(OP_SET, hit, intid_at(0, 6)), PROBE_UNDER_MISS);
      wait_quiet("hits under a configuration miss");
      $display("hits under misses: %0d, worst latency %0d cycles", under_miss_count, under_miss_worst);
      if (under_miss_count != 3)
        bench_error($sformatf("%0d of 3 hits under misses were seen", under_miss_count));
      if (under_miss_worst > 20)
        bench_error($sformatf("a resident hit behind another vPE's miss took %0d cycles", under_miss_worst));

      // a younger event of one vPE stays behind an older one that misses
      send(OP_SET, ordered, intid_at(70, 1));
      send(OP_CLEAR, ordered, intid_at(70, 1));
      send(OP_CLEAR, ordered, intid_at(90, 2));
      send(OP_SET, ordered, intid_at(90, 2));
      send(OP_SET, ordered, intid_at(91, 3));

      // DR3: a page evicted with a bit set is still recounted
      send(OP_SET, evicted, dr3_intid);
      foreach (crowd[i])
        send(OP_SET, crowd[i], intid_at(i * 4, 1));
      sync_and_compare("eviction of a page with bits set");
      send_command(CMD_SCHEDULE, evicted, 7'd11);
      send_command(CMD_DESCHEDULE, evicted);
      sync_and_compare("recount of an evicted page");

      // a refetch must wait for the write-back of the same line
      u_memory.read_latency_min = 10;
      u_memory.read_latency_max = 30;
      u_memory.write_latency_min = 150;
      u_memory.write_latency_max = 300;
      for (int round = 0; round < 6; round++) begin
        send(OP_SET, refetched, intid_at(20 + 4 * round, 5));
        foreach (crowd[i])
          send(OP_SET, crowd[i], intid_at(i * 4 + round % 4, 2 + round));
        send(OP_SET, refetched, intid_at(21 + 4 * round, 6));
        send(OP_CLEAR, refetched, intid_at(20 + 4 * round, 5));
      end

      // a vPE entry read must wait for its write-through
      send_command(CMD_SCHEDULE, rewritten, 7'd12);
      send_command(CMD_INV_VPE, rewritten);
      send(OP_SET, rewritten, intid_at(2, 2));
      send_command(CMD_DESCHEDULE, rewritten);
      send_command(CMD_INV_VPE, rewritten);
      send(OP_SET, rewritten, intid_at(2, 3));
      sync_and_compare("refetch after write-back");

      u_memory.write_latency_min = 20;
      u_memory.write_latency_max = 60;
      check_counters("in the misses run");
    endtask

    task run_commands();
      bit [15:0] all [$];
      bit [15:0] long_page = vpe_id(80);
      bit [15:0] cleared = vpe_id(81);
      bit [15:0] scheduled = vpe_id(82);
      bit [15:0] synced = vpe_id(83);
      bit [15:0] crowded = vpe_id(84);
      bit [15:0] disabled_owner = vpe_id(85);
      bit [15:0] recount_owner = vpe_id(86);
      bit [15:0] changed = vpe_id(87);
      bit [15:0] crowd [$];
      int        disabled_intid = intid_at(4, 4);

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 70, 64);
      define_config(VM_B, 70, 4);
      standard_vpes(5, 5, 4, 64);
      for (int i = 0; i < 3; i++) begin
        define_vpe(vpe_id(74 + i), VM_B, i % 2, 74 + i, 4, 2);
        residents.push_back(vpe_id(74 + i));
      end
      define_vpe(long_page, VM_A, 0, 80, 100, 3);
      define_vpe(cleared, VM_A, 0, 81, 0, 0);
      define_vpe(scheduled, VM_A, 0, 82, 0, 0);
      define_vpe(synced, VM_A, 0, 83, 0, 0);
      define_vpe(crowded, VM_A, 0, 84, 0, 0);
      define_vpe(disabled_owner, VM_A, 1, 85, 0, 0);
      define_vpe(recount_owner, VM_A, 1, 86, 0, 0);
      define_vpe(changed, VM_A, 1, 87, 0, 0);
      for (int i = 0; i < 9; i++) begin
        define_vpe(vpe_id(90 + i), VM_A, 0, 90 + i, 0, 0);
        crowd.push_back(vpe_id(90 + i));
      end
      all = {residents, others};
      random_sinks(70);
      event_idle_percent = 20;
      command_idle_percent = 20;
      u_memory.ready_percent = 80;
      ring_background_percent = 20;

      // every command among random events, the two ports side by side
      ordered_sources = 0;
      for (int i = 0; i < 400; i++)
        if (chance(80))
          random_event(all, 6);
        else
          random_command(all);
      sync_and_compare("random commands");
      ordered_sources = 1;

      // DR6: a clear, a SCHEDULE and a SYNC after sets whose checks wait. The
      // walk of the long page holds the configuration arrays, and a backlog of
      // checks on crowd pages keeps the checks of the cases pending for longer.
      for (int b = 0; b < 64; b++)
        for (int word = 120; word < 128; word++)
          set_config_byte(VM_A, intid_at(word, b), 8'h01);
      set_config_byte(VM_A, disabled_intid, 8'hFC);
      model.config_changed();
      send_command(CMD_INV_CONFIG, 16'h0);
      all_sinks_ready();
      send_command(CMD_SCHEDULE, long_page, 7'd2);
      send_command(CMD_DESCHEDULE, long_page);
      send_command(CMD_SCHEDULE, scheduled, 7'd30);
      send_command(CMD_DESCHEDULE, scheduled);
      sync_and_compare("warm the long page");
      // The SCHEDULE of the case is short, and a second walk of the long page
      // after it slows the checks again, so a check it failed to clear would
      // ring after its response.
      for (int backlog = 0; backlog <= 16; backlog += 16) begin
        send_command(CMD_SCHEDULE, long_page, 7'd2);
        for (int word = 0; word < backlog; word++)
          foreach (crowd[i])
            send(OP_SET, crowd[i], intid_at(12 + word, random_below(64)));
        send(OP_SET, cleared, intid_at(127, 3));
        send(OP_CLEAR, cleared, intid_at(127, 3));
        send(OP_SET, scheduled, intid_at(127, 4 + backlog));
        send(OP_SET, scheduled, intid_at(127, 40 + backlog));
        send(OP_SET, synced, intid_at(126, 5 + backlog));
        send(OP_SET, crowded, intid_at(125, 6 + backlog));
        send_command(CMD_SCHEDULE, scheduled, 7'd30);
        send_command(CMD_SCHEDULE, long_page, 7'd2);
        send_command(CMD_SYNC, 16'h0);
        wait_quiet("stale doorbell cases");
        send_command(CMD_DESCHEDULE, long_page);
        send_command(CMD_DESCHEDULE, scheduled);
        sync_and_compare("stale doorbell cases");
      end

      // A newly set ID, and at once an event that needs a page slot, with every
      // slot taken: the slot whose check bit is being set must not be given away.
      for (int round = 0; round < 24; round++) begin
        send(OP_SET, crowd[round % 4], intid_at(100 + round % 20, 20 + round % 40));
        send(OP_SET, crowd[4 + round % 5], intid_at(60 + round % 30, 30 + round % 30));
      end
      sync_and_compare("checks beside slot allocations");

      // doorbells owed by many vPEs while the doorbell port is nearly stalled
      doorbell_ready_percent = 5;
      for (int round = 0; round < 3; round++)
        foreach (crowd[i])
          send(OP_SET, crowd[i], intid_at(120 + round, 10 + i));
      send_command(CMD_SYNC, 16'h0);
      wait_quiet("doorbells through a stalled port");
      all_sinks_ready();

      // a recount result queued behind other virtual interrupts
      send(OP_SET, disabled_owner, intid_at(3, 0));
      wait_quiet("warm line before the queued result");
      virq_ready_percent = 0;
      for (int i = 1; i < 4; i++)
        send(OP_SET, disabled_owner, intid_at(3, i));
      send_command(CMD_SCHEDULE, synced, 7'd44);
      repeat (300)
        @(posedge clk);
      virq_ready_percent = 100;
      send_command(CMD_DESCHEDULE, synced);
      wait_quiet("recount result behind other virtual interrupts");

      // DR9: a resident set of a disabled ID is still forwarded
      send(OP_SET, disabled_owner, disabled_intid);
      send(OP_CLEAR, disabled_owner, disabled_intid);

      // a resident clear removes the pending bit before a recount
      begin
        address_t page = model.page_address(model.vpes[recount_owner]);
        memory.write_qword(page + 30 * 8, 64'h0000_0000_0000_0003);
        set_config_byte(VM_A, intid_at(30, 0), 8'h01);
        set_config_byte(VM_A, intid_at(30, 1), 8'h15);
        model.config_changed();
        model.load_vpe(recount_owner, VM_A);
      end
      send_command(CMD_INV_CONFIG, 16'h0);
      send(OP_CLEAR, recount_owner, intid_at(30, 0));
      send_command(CMD_RECOUNT, recount_owner);

      // unknown opcodes and RECOUNT of a non-resident vPE
      send_command(4'd0, 16'h0ABC);
      send_command(4'd7, 16'h1111);
      send_command(4'd15, 16'hFFFF);
      send_command(CMD_RECOUNT, others[0]);
      sync_and_compare("directed commands");

      // INV_CONFIG and INV_VPE after the tables change in memory
      send(OP_SET, changed, intid_at(5, 5));
      wait_quiet("warm before the table change");
      begin
        bit [63:0] entry = model.entry_word(model.vpes[changed]);
        entry[54:48] = 7'h55;
        entry[15:0] = 16'h7777;
        memory.write_qword(model.entry_address(changed), entry);
        model.load_vpe(changed, VM_A);
        set_config_byte(VM_A, intid_at(5, 5), 8'hA9);
        model.config_changed();
      end
      send_command(CMD_INV_CONFIG, 16'h0);
      send_command(CMD_INV_VPE, changed);
      send(OP_SET, changed, intid_at(5, 5));
      send_command(CMD_DESCHEDULE, changed);
      send(OP_SET, changed, intid_at(5, 5));
      send(OP_SET, changed, intid_at(5, 6));
      sync_and_compare("table changes");

      // DR1: hits during a recount
      send(OP_SET, disabled_owner, intid_at(3, 3));
      wait_quiet("probe warm-up");
      probes_during_recount(long_page, '{disabled_owner}, 3, 1);
      sync_and_compare("commands run");
      check_counters("in the commands run");
      print_latency();
    endtask

    // Entries and configuration also exist at base zero, where a core reset leaves the registers.
    task run_reset_core();
      bit [15:0] all [$];
      ring_packet packet;
      int        waited = 0;
      bit [31:0] value;
      bit [3:0]  status;
      int        status2_seen = 0;

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 75, 64);
      define_config_at(0, VM_A, 60, 64);
      standard_vpes(4, 10, 4, 100);
      all = {residents, others};
      define_vpe(vpe_id(114), VM_A, 0, 114, 20, 2);
      foreach (all[i]) begin
        bit [63:0] entry = memory.read_qword(model.entry_address(all[i]));
        entry[55] = random_below(2);
        entry[54:48] = 7'(random_below(128));
        memory.write_qword({29'b0, all[i], 3'b000}, entry);
      end
      memory.write_qword({29'b0, vpe_id(114), 3'b000}, memory.read_qword(model.entry_address(vpe_id(114))));
      u_memory.read_latency_min = 30;
      u_memory.read_latency_max = 90;
      u_memory.write_latency_min = 30;
      u_memory.write_latency_max = 90;
      u_memory.ready_percent = 80;
      random_sinks(80);
      ring_background_percent = 30;

      for (int i = 0; i < 300; i++)
        if (chance(90))
          random_event(all, 32);
        else
          random_command(all);
      // stop commands so none is cut between its beats
      while (command_queue.size() > 0 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      hold_commands = 1;
      while (command_open || its_cmd_valid)
        @(posedge clk);

      // write data held back, reads in flight: reset when an AW waits for its W
      for (int i = 0; i < 60; i++)
        send(OP_SET, others[i % 10], intid_at(random_below(128), random_below(64)));
      u_memory.ready_percent = 100;
      u_memory.w_ready_percent = 0;
      waited = 0;
      while (!(u_axi_monitor.aw_count > u_axi_monitor.w_count && reads_open > 0) && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 20000)
        bench_error("no AW waiting for its W with a read outstanding before the core reset");
      $display("core reset at cycle %0d: %0d AW owed W, %0d reads outstanding", core_cycle,
               u_axi_monitor.aw_count - u_axi_monitor.w_count, reads_open);
      core_reset_hold = 1;
      repeat (20)
        @(posedge clk);
      u_memory.w_ready_percent = 100;

      // the ring still answers, with status 2
      for (int i = 0; i < 2; i++) begin
        repeat (80)
          @(posedge clk);
        reg_read(REG_ID, value, status);
        if (status == 2)
          status2_seen++;
      end
      if (status2_seen == 0)
        bench_error("no ring access was answered with status 2 during the core reset");

      // the events still queued and a command wait for the first cycle the ports open
      ordered_sources = 0;
      hold_commands = 0;
      send(OP_SET, residents[0], intid_at(1, 1));
      send_command(CMD_SCHEDULE, vpe_id(114), 7'd40);
      repeat (10)
        @(posedge clk);
      core_reset_hold = 0;
      waited = 0;
      while ((reopen_edge < 0 || first_event_edge < 0 || first_command_edge < 0) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      $display("event port open at edge %0d, first event taken at %0d; command port open at %0d, first beat taken at %0d",
               event_open_edge, first_event_edge, command_open_edge, first_command_edge);
      if (first_event_edge != event_open_edge || first_command_edge != command_open_edge)
        bench_error("the event or command offered before the ports opened was not taken in the first cycle of its port");
      wait_quiet("first transfers after the reset");
      ordered_sources = 1;

      expect_register(REG_CFG_BASE, 0, "CFG_BASE after the core reset");
      expect_register(REG_VPE_BASE, 0, "VPE_BASE after the core reset");

      // With test_mode high the reset pin bypasses its synchronizer, so the
      // core resets with rst_n and opens again once it rises. The mode changes
      // at a falling edge, away from every register's edge.
      @(negedge clk);
      test_mode = 1;
      repeat (20)
        @(posedge clk);
      core_reset_hold = 1;
      repeat (40)
        @(posedge clk);
      core_reset_hold = 0;
      waited = 0;
      while (reopen_edge < 0 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (reopen_edge < 0)
        bench_error("the ports did not open after a reset with test_mode high");
      @(negedge clk);
      test_mode = 0;
      for (int i = 0; i < 40; i++)
        random_event(all, 32);
      wait_quiet("traffic after the reset in test mode");

      // a core reset while a read crosses to the core
      core_reset_trigger_position = 4;
      core_reset_trigger = new;
      packet = core_reset_trigger;
      packet.for_block = 1;
      packet.bytes = '{8'h00, 8'h00, REG_EVENTS_REJECTED, 8'h0, 8'h0, 8'h0, 8'h0};
      ring_queue.push_back(packet);
      while (!packet.done)
        @(posedge clk_ring);
      if (packet.lost || packet.status != 1)
        bench_error($sformatf("read before the core reset: status %0d, expected 1", packet.status));
      repeat (60)
        @(posedge clk);
      core_reset_hold = 0;
      waited = 0;
      while (reopen_edge < 0 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      repeat (100)
        @(posedge clk);
      expect_register(REG_EVENTS_REJECTED, model.events_rejected, "EVENTS_REJECTED after a read crossing at the reset");
      for (int i = 0; i < 200; i++)
        if (chance(90))
          random_event(all, 32);
        else
          random_command(all);
      sync_and_compare("after the core reset");
      check_counters("after the core reset");
    endtask

    task run_reset_ring();
      bit [15:0] all [$];
      ring_packet packet;

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 75, 64);
      standard_vpes(4, 4, 4, 120);
      all = {residents, others};
      random_sinks(80);
      u_memory.ready_percent = 80;
      ring_background_percent = 40;

      for (int i = 0; i < 900; i++)
        if (chance(92))
          random_event(all, 16);
        else
          random_command(all);
      event_idle_percent = 60;

      // ring reset while a read request passes the block
      ring_reset_cycles = 12;
      ring_reset_trigger_position = 4;
      ring_access(0, REG_EVENTS_ACCEPTED, 0, packet);
      ring_reset_trigger = new;
      packet = ring_reset_trigger;
      packet.for_block = 1;
      packet.bytes = '{8'h00, 8'h00, REG_EVENTS_ACCEPTED, 8'h0, 8'h0, 8'h0, 8'h0};
      ring_queue.push_back(packet);
      while (!packet.done)
        @(posedge clk_ring);
      if (!packet.lost)
        bench_error("the read cut by the ring reset came back whole");
      while (ring_reset_hold)
        @(posedge clk_ring);

      // ring reset while a read is crossing to the core
      ring_access(0, REG_EVENTS_REJECTED, 0, packet);
      ring_reset_trigger_position = 6;
      ring_reset_trigger = new;
      packet = ring_reset_trigger;
      packet.for_block = 1;
      packet.bytes = '{8'h00, 8'h00, REG_COMMANDS_DONE, 8'h0, 8'h0, 8'h0, 8'h0};
      ring_queue.push_back(packet);
      while (!ring_reset_hold)
        @(posedge clk_ring);

      // an access queued during the reset goes out in its first cycle
      ring_access(0, REG_CFG_BASE, 0, packet);
      if (ring_first_start_count != 3)
        bench_error($sformatf("first access after the ring reset started %0d cycles late", ring_first_start_count - 3));
      if (packet.lost || packet.status != 1)
        bench_error($sformatf("first read after the ring reset: status %0d, expected 1", packet.status));
      expect_register(REG_CFG_BASE, {13'b0, CONFIG_FIELD}, "CFG_BASE after the ring reset");
      expect_register(REG_VPE_BASE, {3'b0, ENTRY_FIELD}, "VPE_BASE after the ring reset");

      // a one-cycle ring reset in the middle of a passing packet
      ring_reset_cycles = 1;
      ring_reset_trigger_position = 1;
      ring_reset_trigger = new;
      packet = ring_reset_trigger;
      packet.for_block = 0;
      packet.bytes = '{8'h02, 8'h00, 8'h05, 8'h11, 8'h22, 8'h33, 8'h44};
      ring_queue.push_back(packet);
      while (!packet.done)
        @(posedge clk_ring);
      if (!packet.lost)
        bench_error("the packet cut by the one-cycle ring reset was not seen as cut");

      // a write in the first cycle after another ring reset
      ring_reset_cycles = 5;
      ring_reset_trigger_position = 2;
      ring_reset_trigger = new;
      packet = ring_reset_trigger;
      packet.for_block = 0;
      packet.bytes = '{8'h03, 8'h00, 8'h01, 8'h0, 8'h0, 8'h0, 8'h0};
      ring_queue.push_back(packet);
      while (!ring_reset_hold)
        @(posedge clk_ring);
      write_register(REG_VPE_BASE, {3'b0, ENTRY_FIELD}, "VPE_BASE right after the ring reset");

      event_idle_percent = 0;
      sync_and_compare("after the ring resets");
      check_counters("after the ring resets");
    endtask

    // One BIST from its start over the ring to the end of the polls, with the
    // port closure around it. Returns the last BIST_STATUS read.
    task bist_once(output bit [31:0] value);
      bit [3:0] status;
      int       polls = 0;

      write_register(REG_BIST_CTRL, 1, "BIST_CTRL");
      bist_mark = core_cycle;
      bist_state = 1;
      reg_read(REG_BIST_STATUS, value, status);
      if (status != 0 || value[1:0] != 2'b01)
        bench_error($sformatf("BIST_STATUS %h right after the start, expected busy", value));
      write_register(REG_BIST_CTRL, 1, "BIST_CTRL while BIST runs");
      do begin
        repeat (100)
          @(posedge clk);
        reg_read(REG_BIST_STATUS, value, status);
        polls++;
      end while (status == 0 && value[0] && polls < 200);
      if (status != 0)
        bench_error($sformatf("BIST_STATUS read with status %0d at the end", status));
      if (bist_state != 3)
        bench_error("the ports did not close and reopen around BIST");
      $display("BIST: ports closed for %0d cycles", bist_closed_cycles);
      if (bist_closed_cycles < 2560)
        bench_error("the ports were closed for less than the 2,560 operations of the march");
      bist_state = 0;
    endtask

    // A stuck bit in one macro, named by its wrapper instance. The status must
    // show done, no pass and that macro's bit alone in the failing map.
    task bist_stuck_bit(string wrapper, int map_bit, int address, int position, bit level);
      bit [31:0] value;
      bit [31:0] expected = 32'h0000_0002 | (32'h1 << (16 + map_bit));

      if (sram_fault_pkg::stick({wrapper, "."}, address, position, level) != 1) begin
        bench_error($sformatf("no single SRAM model matches %s", wrapper));
        return;
      end
      $display("BIST: %s word %h bit %0d stuck at %0d", sram_fault_pkg::faulty_name(), address, position, level);
      bist_once(value);
      sram_fault_pkg::release_all();
      $display("BIST: BIST_STATUS %h with %s failing, expected %h", value, wrapper, expected);
      if (value != expected)
        bench_error($sformatf("BIST_STATUS %h with a stuck bit in %s, expected %h", value, wrapper, expected));
    endtask

    task run_bist();
      bit [15:0] all [$];
      bit [15:0] long_page = vpe_id(140);
      bit [31:0] value;

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 75, 64);
      standard_vpes(4, 6, 4, 130);
      define_vpe(long_page, VM_A, 0, 140, 100, 3);
      all = {residents, others};
      random_sinks(85);
      u_memory.ready_percent = 85;
      ring_background_percent = 20;

      for (int i = 0; i < 300; i++)
        if (chance(90))
          random_event(all, 32);
        else
          random_command(all);
      send_command(CMD_SCHEDULE, long_page, 7'd1);
      send_command(CMD_DESCHEDULE, long_page);
      wait_quiet("BIST warm-up");

      // mid-traffic start, with a recount deferring doorbell checks
      send_command(CMD_SCHEDULE, long_page, 7'd1);
      foreach (others[i])
        send(OP_SET, others[i], intid_at(40 + i, 7));
      for (int i = 0; i < 200; i++)
        random_event(all, 64);
      send_command(CMD_DESCHEDULE, long_page);
      repeat (30)
        @(posedge clk);
      bist_once(value);
      if (value != 32'h0000_0006)
        bench_error($sformatf("BIST_STATUS %h at the end, expected done and pass", value));

      for (int i = 0; i < 200; i++)
        if (chance(90))
          random_event(all, 32);
        else
          random_command(all);
      sync_and_compare("after BIST");
      expect_register(REG_BIST_STATUS, 32'h0000_0006, "BIST_STATUS after traffic resumed");
      check_counters("after BIST");

      // Failing macros. Each stuck bit is set at a quiet point after a SYNC,
      // with no dirty line left, so that no write-back before the march reads
      // the faulty word, and released before traffic resumes. The failing-map
      // bits follow the order of BIST_STATUS in the interface.
      bist_stuck_bit("u_pend_bank2", 9, 255, 63, 1);
      bist_stuck_bit("u_cfg_bank1", 3, 0, 0, 0);
      bist_stuck_bit("u_cfg_tag", 6, 8'h5A, 33, 1);
      bist_stuck_bit("u_vpe_way1", 1, 8'h81, 17, 0);

      // clean again
      bist_once(value);
      $display("BIST: BIST_STATUS %h with every stuck bit released", value);
      if (value != 32'h0000_0006)
        bench_error($sformatf("BIST_STATUS %h after the stuck bits were released, expected done and pass", value));
      for (int i = 0; i < 100; i++)
        if (chance(90))
          random_event(all, 32);
        else
          random_command(all);
      sync_and_compare("after the failing BIST runs");
      check_counters("after the failing BIST runs");
    endtask

    // The peak: a doorbell storm over warm pages in every pending bank while
    // SCHEDULEs recount cold pages, whose fills stream in.
    task run_workload();
      bit [15:0] storm [$];
      bit [15:0] recounted [$];
      real       start_ns;

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 90, 64);
      for (int i = 0; i < 6; i++) begin
        define_vpe(vpe_id(160 + i), VM_A, 0, 160 + i, 2, 1);
        storm.push_back(vpe_id(160 + i));
      end
      for (int i = 0; i < 6; i++) begin
        define_vpe(vpe_id(180 + i), VM_A, 0, 180 + i, 30, 2);
        recounted.push_back(vpe_id(180 + i));
      end
      all_sinks_ready();
      u_memory.read_latency_min = 20;
      u_memory.read_latency_max = 60;
      u_memory.write_latency_min = 20;
      u_memory.write_latency_max = 60;

      // storm pages and their lines cached
      foreach (storm[i])
        for (int line = 0; line < 32; line++)
          send(OP_SET, storm[i], intid_at(line * 4 + line % 4, 63));
      sync_and_compare("workload warm-up");

      ordered_sources = 0;
      start_ns = $realtime;
      overlap_cycles = 0;
      overlap_on = 1;
      storm_pages = storm;
      storm_sent = 0;
      storm_on = 1;
      foreach (recounted[i]) begin
        repeat (40)
          @(posedge clk);
        send_command(CMD_SCHEDULE, recounted[i], 7'(i));
        wait_responses();
        send_command(CMD_DESCHEDULE, recounted[i]);
      end
      wait_responses();
      storm_on = 0;
      wait_sources();
      overlap_on = 0;
      ordered_sources = 1;
      $display("workload: %0d storm events", storm_sent);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      $display("FIGURE workload_overlap_cycles %0d", overlap_cycles);
      if (overlap_cycles == 0)
        bench_error("storm, recount and AXI reads never overlapped");
      sync_and_compare("workload");
    endtask

    task run_random();
      bit [15:0] all [$];
      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 70, 64);
      define_config(VM_B, 70, 4);
      standard_vpes(6, 8, 6, 200);
      all = {residents, others};
      for (int i = 0; i < 4; i++) begin
        define_vpe(vpe_id(220 + i), VM_B, i % 2, 220 + i, 6, 2);
        all.push_back(vpe_id(220 + i));
      end
      // three vPEs in one set of the two-way cache
      for (int i = 0; i < 3; i++) begin
        define_vpe(16'h0300 + 16'(i) * 16'h0100 + 16'h07, VM_A, i % 2, 230 + i, 6, 2);
        all.push_back(16'h0300 + 16'(i) * 16'h0100 + 16'h07);
      end
      u_memory.read_latency_min = 5;
      u_memory.read_latency_max = 80;
      u_memory.write_latency_min = 5;
      u_memory.write_latency_max = 80;
      u_memory.ready_percent = 75;
      u_memory.error_percent = 2;
      u_memory.interleave = 1;
      ring_background_percent = 30;

      ordered_sources = 0;
      for (int round = 0; round < 6; round++) begin
        random_sinks(50 + 8 * round);
        event_idle_percent = 40 - 6 * round;
        command_idle_percent = 30;
        for (int i = 0; i < 250; i++)
          if (chance(88))
            random_event(all, 1 + round * 20);
          else
            random_command(all);
        sync_and_compare($sformatf("random round %0d", round));
      end
      ordered_sources = 1;
      check_counters("in the random run");
    endtask

    // PROTOCOL MODEL COUNTEREXAMPLES
    // Every scenario uses vPEs of its own, so that the caches hold only what
    // the scenario put there. IDs with bit index below 32 in their word are
    // enabled, the others are disabled.
    int model_index = 0;

    function automatic bit [15:0] fresh_vpe(bit resident, int word_percent = 0);
      bit [15:0] id = 16'h0400 + 16'(model_index);
      define_vpe(id, VM_A, resident, 300 + model_index, word_percent, 2);
      model_index++;
      return id;
    endfunction

    function automatic bit [15:0] vpe_in_set(bit [7:0] set, int way);
      bit [15:0] id = {8'(8'h05 + way), set};
      define_vpe(id, VM_A, 0, 300 + model_index, 0, 0);
      model_index++;
      return id;
    endfunction

    task scenario(string name);
      $display("model case %s at cycle %0d", name, core_cycle);
    endtask

    task finish_scenario(string name);
      all_sinks_ready();
      u_memory.read_latency_min = 4;
      u_memory.read_latency_max = 24;
      u_memory.w_ready_percent = 100;
      sync_and_compare(name);
    endtask

    // Two doorbells of other vPEs fill the rd_db skid buffer.
    task fill_doorbells();
      bit [15:0] first = fresh_vpe(0);
      bit [15:0] second = fresh_vpe(0);
      doorbell_ready_percent = 0;
      send(OP_SET, first, intid_at(1, 1));
      send(OP_SET, second, intid_at(1, 2));
      repeat (60)
        @(posedge clk);
    endtask

    task open_doorbells(int delay);
      repeat (delay)
        @(posedge clk);
      doorbell_ready_percent = 100;
    endtask

    // Eight vPEs whose sets take every page slot.
    task crowd_pages(int word);
      for (int i = 0; i < 8; i++)
        send(OP_SET, fresh_vpe(0), intid_at(word, 40 + i));
    endtask

    // With ARREADY low the block holds three reads, in the AR register and a
    // read queue of two. A vPE, a pending and a configuration read fill them,
    // and then one more read waits in each cache. After the configuration read
    // the round robin must take the pending, vPE and configuration reads in
    // that order. A cache asks for one read at a time, so events go 40 cycles
    // apart.
    task read_round_robin(int offset);
      bit [15:0] entry_first = fresh_vpe(1);
      bit [15:0] pending_first = fresh_vpe(0);
      bit [15:0] config_first = fresh_vpe(1);
      bit [15:0] pending_second = fresh_vpe(0);
      bit [15:0] config_second = fresh_vpe(1);
      bit [15:0] entry_second = fresh_vpe(1);
      address_t  expected [$];
      string     kinds [$];
      string     seen = "";
      string     wanted = "";
      bit        wrong = 0;
      int        waited = 0;

      // entries and pages cached, configuration dropped
      send(OP_CLEAR, pending_first, intid_at(0, 40));
      send(OP_CLEAR, pending_second, intid_at(0, 41));
      send(OP_SET, config_first, intid_at(1, 1));
      send(OP_SET, config_second, intid_at(1, 2));
      wait_quiet("READ_ROUND_ROBIN warm-up");
      send_command(CMD_INV_CONFIG, 16'h0);
      wait_quiet("READ_ROUND_ROBIN invalidation");

      expected.push_back(model.entry_address(entry_first) & ~address_t'(31));
      expected.push_back((model.page_address(model.vpes[pending_first]) + address_t'((intid_at(8, 40) - FIRST_INTID) / 8))
                         & ~address_t'(31));
      expected.push_back(model.config_address(VM_A, intid_at(3, 4)) & ~address_t'(63));
      expected.push_back((model.page_address(model.vpes[pending_second]) + address_t'((intid_at(8, 41) - FIRST_INTID) / 8))
                         & ~address_t'(31));
      expected.push_back(model.entry_address(entry_second) & ~address_t'(31));
      expected.push_back(model.config_address(VM_A, intid_at(4, 6)) & ~address_t'(63));
      kinds = '{"vPE entry 1", "pending line 1", "configuration line 1", "pending line 2", "vPE entry 2",
                "configuration line 2"};

      // three reads taken, three waiting
      u_memory.read_latency_min = 40;
      u_memory.read_latency_max = 40;
      u_memory.ar_hold = 1;
      read_log.delete();
      read_log_on = 1;
      send(OP_SET, entry_first, intid_at(2, 3));
      repeat (40)
        @(posedge clk);
      send(OP_CLEAR, pending_first, intid_at(8, 40));
      repeat (40)
        @(posedge clk);
      send(OP_SET, config_first, intid_at(3, 4));
      repeat (40)
        @(posedge clk);
      send(OP_SET, entry_second, intid_at(2, 5));
      repeat (40)
        @(posedge clk);
      send(OP_CLEAR, pending_second, intid_at(8, 41));
      repeat (40)
        @(posedge clk);
      send(OP_SET, config_second, intid_at(4, 6));
      repeat (40 + offset)
        @(posedge clk);
      if (read_log.size() != 0)
        bench_error($sformatf("READ_ROUND_ROBIN: AR %h accepted while ARREADY was low", read_log[0]));

      // release and compare
      u_memory.ar_hold = 0;
      while (read_log.size() < 6 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      read_log_on = 0;

      for (int i = 0; i < 6; i++) begin
        string kind = "none";
        if (i < read_log.size()) begin
          kind = $sformatf("%h", read_log[i]);
          foreach (expected[k])
            if (read_log[i] == expected[k])
              kind = kinds[k];
        end
        seen = {seen, i > 0 ? ", " : "", kind};
        wanted = {wanted, i > 0 ? ", " : "", kinds[i]};
        if (i >= read_log.size() || read_log[i] != expected[i])
          wrong = 1;
      end
      if (wrong)
        bench_error($sformatf("READ_ROUND_ROBIN, release offset %0d: AR order %s, expected %s", offset, seen, wanted));
      finish_scenario("READ_ROUND_ROBIN");
    endtask

    task run_models();
      bit [15:0] a;
      bit [15:0] b;
      bit [15:0] c;
      bit [15:0] group [$];
      int        waited;

      program_bases(CONFIG_FIELD, ENTRY_FIELD);
      define_config(VM_A, 0, 64);
      for (int w = 0; w < PAGE_WORDS; w++)
        for (int i = 0; i < 32; i++)
          set_config_byte(VM_A, intid_at(w, i), {6'(random_below(64)), 2'b01});
      model.config_changed();

      scenario("READ_PASSES_WRITE");
      a = vpe_in_set(8'h70, 0);
      b = vpe_in_set(8'h70, 1);
      c = vpe_in_set(8'h70, 2);
      u_memory.read_latency_min = 10;
      u_memory.read_latency_max = 10;
      u_memory.w_ready_percent = 0;
      send_command(CMD_SCHEDULE, a, 7'd5);
      send(OP_SET, b, intid_at(2, 1));
      send(OP_SET, c, intid_at(2, 2));
      send(OP_SET, a, intid_at(2, 3));
      repeat (100)
        @(posedge clk);
      u_memory.w_ready_percent = 100;
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("READ_PASSES_WRITE");

      scenario("MISS_KEEPS_YOUNGER");
      a = fresh_vpe(1);
      send(OP_SET, a, intid_at(0, 3));
      wait_quiet("MISS_KEEPS_YOUNGER warm-up");
      u_memory.read_latency_min = 40;
      u_memory.read_latency_max = 40;
      send(OP_SET, a, intid_at(60, 4));
      send(OP_SET, a, intid_at(0, 5));
      finish_scenario("MISS_KEEPS_YOUNGER");

      scenario("EVICT_WITH_CHECKS");
      fill_doorbells();
      for (int i = 0; i < 9; i++)
        send(OP_SET, fresh_vpe(0), intid_at(3, 6));
      open_doorbells(300);
      finish_scenario("EVICT_WITH_CHECKS");

      scenario("RESIDENT_CLEAR_FORWARDED");
      a = fresh_vpe(0);
      set_config_byte(VM_A, intid_at(7, 1), {6'd40, 2'b01});
      set_config_byte(VM_A, intid_at(7, 2), {6'd10, 2'b01});
      model.config_changed();
      send(OP_SET, a, intid_at(7, 1));
      send(OP_SET, a, intid_at(7, 2));
      send_command(CMD_SCHEDULE, a, 7'd6);
      send(OP_CLEAR, a, intid_at(7, 1));
      send_command(CMD_DESCHEDULE, a);
      send_command(CMD_SCHEDULE, a, 7'd6);
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("RESIDENT_CLEAR_FORWARDED");

      scenario("RECOUNT_VPE_NOT_HELD");
      a = fresh_vpe(0);
      send(OP_SET, a, intid_at(9, 1));
      crowd_pages(9);
      wait_quiet("RECOUNT_VPE_NOT_HELD eviction");
      u_memory.read_latency_min = 30;
      u_memory.read_latency_max = 30;
      virq_ready_percent = 0;
      send_command(CMD_SCHEDULE, a, 7'd7);
      send(OP_CLEAR, a, intid_at(9, 1));
      repeat (120)
        @(posedge clk);
      virq_ready_percent = 100;
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("RECOUNT_VPE_NOT_HELD");

      scenario("CHECK_NOT_CANCELLED");
      fill_doorbells();
      a = fresh_vpe(0);
      send(OP_SET, a, intid_at(11, 3));
      send(OP_SET, a, intid_at(11, 40));
      send(OP_CLEAR, a, intid_at(11, 3));
      open_doorbells(200);
      finish_scenario("CHECK_NOT_CANCELLED");

      scenario("CHECK_CLEARED_AT_START");
      fill_doorbells();
      a = fresh_vpe(0);
      send(OP_SET, a, intid_at(12, 3));
      send_command(CMD_SYNC, 16'h0);
      open_doorbells(200);
      finish_scenario("CHECK_CLEARED_AT_START");

      scenario("RECOUNT_CLEARS_NONRESIDENT");
      fill_doorbells();
      a = fresh_vpe(0);
      send(OP_SET, a, intid_at(13, 3));
      send_command(CMD_RECOUNT, a);
      open_doorbells(200);
      finish_scenario("RECOUNT_CLEARS_NONRESIDENT");

      scenario("EVICT_LOOKED_UP_SLOT");
      group.delete();
      for (int i = 0; i < 9; i++)
        group.push_back(fresh_vpe(0, 3));
      for (int i = 0; i < 8; i++)
        send(OP_CLEAR, group[i], intid_at(14, 1));
      wait_quiet("EVICT_LOOKED_UP_SLOT fill");
      send(OP_SET, group[8], intid_at(14, 2));
      send(OP_CLEAR, group[0], intid_at(14, 3));
      foreach (group[i]) begin
        send_command(CMD_SCHEDULE, group[i], 7'd8);
        send_command(CMD_DESCHEDULE, group[i]);
      end
      finish_scenario("EVICT_LOOKED_UP_SLOT");

      scenario("EVICT_FILLING_SLOT");
      a = fresh_vpe(0, 3);
      u_memory.read_latency_min = 80;
      u_memory.read_latency_max = 80;
      send(OP_SET, a, intid_at(15, 4));
      crowd_pages(15);
      send_command(CMD_SCHEDULE, a, 7'd9);
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("EVICT_FILLING_SLOT");

      scenario("STALL_INSTEAD_OF_REPLAY");
      fill_doorbells();
      for (int i = 0; i < 7; i++)
        send(OP_SET, fresh_vpe(0), intid_at(16, 5));
      a = fresh_vpe(0);
      b = fresh_vpe(0);
      send(OP_CLEAR, a, intid_at(16, 6));
      send(OP_SET, b, intid_at(16, 7));
      send(OP_CLEAR, a, intid_at(16, 8));
      open_doorbells(300);
      finish_scenario("STALL_INSTEAD_OF_REPLAY");

      scenario("NO_BYPASS");
      a = fresh_vpe(0);
      send(OP_SET, a, intid_at(17, 50));
      send(OP_CLEAR, a, intid_at(17, 51));
      send_command(CMD_SCHEDULE, a, 7'd10);
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("NO_BYPASS");

      scenario("BYPASS_ON_BANK_MATCH");
      a = fresh_vpe(0, 10);
      send(OP_SET, a, intid_at(18, 52));
      send(OP_SET, a, intid_at(22, 53));
      send_command(CMD_SCHEDULE, a, 7'd11);
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("BYPASS_ON_BANK_MATCH");

      scenario("FILL_OVERRULES_WRITE");
      for (int offset = 0; offset < 8; offset++) begin
        a = fresh_vpe(0, 20);
        send(OP_SET, a, intid_at(0, 1));
        wait_quiet("FILL_OVERRULES_WRITE warm-up");
        u_memory.read_latency_min = 20;
        u_memory.read_latency_max = 20;
        send(OP_SET, a, intid_at(40, 2));
        repeat (16 + offset)
          @(posedge clk);
        send(OP_SET, a, intid_at(1, 3));
        send_command(CMD_SCHEDULE, a, 7'd12);
        send_command(CMD_DESCHEDULE, a);
        finish_scenario("FILL_OVERRULES_WRITE");
      end

      scenario("SUMMARY_ON_FILLS_ONLY");
      a = fresh_vpe(0);
      send(OP_SET, a, intid_at(20, 33));
      wait_quiet("SUMMARY_ON_FILLS_ONLY warm-up");
      send(OP_SET, a, intid_at(21, 4));
      send_command(CMD_SCHEDULE, a, 7'd13);
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("SUMMARY_ON_FILLS_ONLY");

      scenario("WALK_SKIPS_ABSENT_LINE");
      a = fresh_vpe(0);
      send(OP_SET, a, intid_at(24, 5));
      crowd_pages(24);
      wait_quiet("WALK_SKIPS_ABSENT_LINE eviction");
      send_command(CMD_SCHEDULE, a, 7'd14);
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("WALK_SKIPS_ABSENT_LINE");

      scenario("BYPASS_PASSES_RECOUNT");
      a = fresh_vpe(0, 100);
      b = fresh_vpe(0);
      send_command(CMD_SCHEDULE, a, 7'd15);
      wait_quiet("BYPASS_PASSES_RECOUNT warm-up");
      send_command(CMD_DESCHEDULE, a);
      send_command(CMD_SCHEDULE, a, 7'd15);
      for (int i = 0; i < 300; i++)
        send(OP_SET, b, intid_at(32, 32 + i % 32));
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("BYPASS_PASSES_RECOUNT");

      scenario("EVENT_PASSES_FILL");
      a = fresh_vpe(0, 20);
      b = fresh_vpe(0);
      send(OP_SET, b, intid_at(32, 33));
      send(OP_SET, b, intid_at(33, 33));
      wait_quiet("EVENT_PASSES_FILL warm-up");
      u_memory.read_latency_min = 20;
      u_memory.read_latency_max = 20;
      send(OP_SET, a, intid_at(50, 36));
      for (int i = 0; i < 80; i++)
        send(OP_SET, b, intid_at(32 + i % 2, 34 + i % 28));
      send_command(CMD_SCHEDULE, a, 7'd16);
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("EVENT_PASSES_FILL");

      scenario("NEWLY_SET_FROM_SRAM");
      a = fresh_vpe(0);
      send(OP_SET, a, intid_at(26, 6));
      wait_quiet("NEWLY_SET_FROM_SRAM warm-up");
      send(OP_CLEAR, a, intid_at(26, 6));
      send(OP_SET, a, intid_at(26, 6));
      finish_scenario("NEWLY_SET_FROM_SRAM");

      scenario("BIST_SKIPS_CHECKS");
      fill_doorbells();
      a = fresh_vpe(0);
      send(OP_SET, a, intid_at(27, 7));
      wait_sources();
      write_register(REG_BIST_CTRL, 1, "BIST_CTRL");
      bist_mark = core_cycle;
      bist_state = 1;
      open_doorbells(200);
      waited = 0;
      while (bist_state != 3 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (bist_state != 3)
        bench_error("the ports did not close and reopen around BIST");
      bist_state = 0;
      expect_register(REG_BIST_STATUS, 32'h0000_0006, "BIST_STATUS after the model case");
      finish_scenario("BIST_SKIPS_CHECKS");

      // Eight dirty pages, seven touched again: the ninth page takes the
      // slot of the untouched one, which is the only page written back.
      scenario("PAGE_SLOT_LRU");
      group.delete();
      for (int i = 0; i < 9; i++)
        group.push_back(fresh_vpe(0, 3));
      for (int i = 0; i < 8; i++)
        send(OP_SET, group[i], intid_at(34, 40 + i));
      wait_quiet("PAGE_SLOT_LRU fill");
      repeat (300)
        @(posedge clk);
      for (int i = 1; i < 8; i++)
        send(OP_SET, group[i], intid_at(35, 40 + i));
      wait_quiet("PAGE_SLOT_LRU touch");
      repeat (300)
        @(posedge clk);
      write_log.delete();
      write_log_on = 1;
      send(OP_SET, group[8], intid_at(34, 48));
      wait_quiet("PAGE_SLOT_LRU eviction");
      repeat (300)
        @(posedge clk);
      write_log_on = 0;
      begin
        bit [31:0] oldest = memory.read_qword(model.entry_address(group[0]))[47:16];
        int        written = 0;
        foreach (write_log[i])
          if (address_region(write_log[i]) == REGION_PENDING) begin
            if (write_log[i][47:16] != oldest)
              bench_error($sformatf("PAGE_SLOT_LRU: write-back %h is not from the least recently used page %h",
                                    write_log[i], oldest));
            written++;
          end
        if (written == 0)
          bench_error("PAGE_SLOT_LRU: the least recently used page was not written back");
      end
      finish_scenario("PAGE_SLOT_LRU");

      // A recount of a full, present page under a resident event every cycle.
      // The recount wins the configuration arrays after 8 refusals, so each
      // word takes at most 9 cycles. Events come every cycle, so their latency
      // grows by queueing and is not held to the hit limit here.
      scenario("RECOUNT_UNDER_STREAM");
      a = fresh_vpe(0, 100);
      b = fresh_vpe(1);
      for (int w = 0; w < 8; w++)
        send(OP_SET, b, intid_at(w, 1));
      send_command(CMD_SCHEDULE, a, 7'd17);
      send_command(CMD_DESCHEDULE, a);
      wait_quiet("RECOUNT_UNDER_STREAM warm-up");
      send_command(CMD_SCHEDULE, a, 7'd17);
      wait_responses_taken();
      for (int i = 0; i < 1600; i++)
        send(OP_SET, b, intid_at(i % 8, 2 + i % 30));
      wait_responses();
      $display("recount of 128 words under a resident stream: %0d cycles", last_recount_cycles);
      if (last_recount_cycles > 9 * 128 + 40)
        bench_error($sformatf("RECOUNT_UNDER_STREAM: recount took %0d cycles, bound %0d",
                              last_recount_cycles, 9 * 128 + 40));
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("RECOUNT_UNDER_STREAM");

      // A's checks wait behind a doorbell held at the stalled port while the
      // SCHEDULE of A walks its page. The port opens once the recount result
      // has gone, so the response follows as soon as the port drains, with
      // the checks of A still to come. Disabled IDs in 24 lower words keep
      // the checks busy before the enabled word, so a check that the SCHEDULE
      // failed to clear rings well after its response.
      scenario("SCHEDULE_BEHIND_CHECKS");
      fill_doorbells();
      b = fresh_vpe(0);
      send(OP_SET, b, intid_at(1, 3));
      repeat (60)
        @(posedge clk);
      a = fresh_vpe(0);
      for (int w = 0; w < 24; w++)
        send(OP_SET, a, intid_at(w, 40));
      send(OP_SET, a, intid_at(100, 3));
      send(OP_SET, a, intid_at(100, 5));
      send_command(CMD_SCHEDULE, a, 7'd18);
      wait_responses_taken();
      waited = 0;
      while (model.vpes[a].virqs.size() > 0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 5000)
        bench_error("SCHEDULE_BEHIND_CHECKS: the recount result never left");
      if (model.responses.size() == 0)
        bench_error("SCHEDULE_BEHIND_CHECKS: the SCHEDULE answered while the doorbell port was stalled");
      open_doorbells(20);
      wait_responses();
      repeat (600)
        @(posedge clk);
      send_command(CMD_DESCHEDULE, a);
      finish_scenario("SCHEDULE_BEHIND_CHECKS");

      // An arbiter that moves its last grant in a cycle without an accepted
      // read turns while the reads wait, so the release comes at three offsets.
      scenario("READ_ROUND_ROBIN");
      for (int offset = 0; offset < 3; offset++)
        read_round_robin(offset);

      // The two reset cases come last, because the core reset clears the bases.
      for (int variant = 0; variant < 2; variant++) begin
        string name = variant == 0 ? "RESET_SKIPS_DRAIN" : "DRAIN_WITHOUT_W";
        scenario(name);
        hold_commands = 1;
        group.delete();
        for (int i = 0; i < 9; i++)
          group.push_back(fresh_vpe(0, 3));
        foreach (group[i])
          send(OP_SET, group[i], intid_at(28, 40));
        wait_quiet({name, " fill"});
        u_memory.read_latency_min = 60;
        u_memory.read_latency_max = 60;
        u_memory.w_ready_percent = 0;
        send(OP_SET, group[0], intid_at(29, 41));
        send(OP_SET, fresh_vpe(0), intid_at(29, 42));
        waited = 0;
        while (!(u_axi_monitor.aw_count > u_axi_monitor.w_count && reads_open > 0) && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 5000)
          bench_error($sformatf("%s: no AW waiting for its W with a read outstanding", name));
        wait_sources();
        hold_events = 1;
        core_reset_hold = 1;
        if (variant == 1) begin
          @(posedge clk);
          u_memory.w_ready_percent = 100;
        end
        repeat (4)
          @(posedge clk);
        core_reset_hold = 0;
        repeat (20)
          @(posedge clk);
        u_memory.w_ready_percent = 100;
        waited = 0;
        while (!(core_phase == PHASE_RUN && reopen_edge >= 0) && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        // The reset cleared the bases, so the entries are read again once they are back.
        program_bases(CONFIG_FIELD, ENTRY_FIELD);
        model.reload_all();
        hold_commands = 0;
        hold_events = 0;
        send(OP_SET, group[1], intid_at(28, 40));
        send(OP_SET, group[2], intid_at(30, 43));
        finish_scenario(name);
      end
    endtask

  endclass

  bench_program runner;

  // MAIN
  initial begin
    real half_ring;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    trace = $test$plusargs("trace");
    random_seed(seed);
    drive_delay_ns = clk_period_ns / 4.0;
    memory = new;
    model = new;
    runner = new;
    half_ring = ring_period_ns / 2.0;

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        // the ring clock starts at an odd offset to the core clock
        #(0.37 + 0.01 * real'(seed % 50));
        forever begin
          #(half_ring);
          clk_ring = ~clk_ring;
        end
      end
      begin
        while (core_cycle < watchdog_cycles)
          @(posedge clk);
        $display("BENCH FAIL: watchdog after %0d cycles", core_cycle);
        $finish;
      end
    join_none

    // power-up reset of both domains
    core_reset_hold = 1;
    ring_reset_hold = 1;
    repeat (16)
      @(posedge clk_ring);
    ring_reset_hold = 0;
    core_reset_hold = 0;
    while (!armed && core_cycle < 4000)
      @(posedge clk);
    if (!armed) begin
      $display("BENCH FAIL: the ports never opened after reset");
      $finish;
    end
    while (!ring_armed)
      @(posedge clk);

    case (test_name)
      "smoke":      runner.run_smoke();
      "resident":   runner.run_resident();
      "bank":       runner.run_bank();
      "recount":    runner.run_recount();
      "misses":     runner.run_misses();
      "commands":   runner.run_commands();
      "reset_core": runner.run_reset_core();
      "reset_ring": runner.run_reset_ring();
      "bist":       runner.run_bist();
      "workload":   runner.run_workload();
      "random":     runner.run_random();
      "models":     runner.run_models();
      default:      bench_error($sformatf("unknown test %s", test_name));
    endcase

    // drain and settle
    all_sinks_ready();
    ring_background_percent = 0;
    runner.sync_and_compare("the end");
    settle_request = 1;
    repeat (4)
      @(posedge clk);
    $display("run %s: %0d cycles, %0d events, %0d virtual interrupts, %0d doorbells, %0d responses, %0d edges taking an event and a command",
             test_name, core_cycle, model.events_accepted, model.virqs_sent, model.doorbells_sent, model.commands_done,
             same_edge_count);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
