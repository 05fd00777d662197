module hit_latency_tb;
  import tb_pkg::*;

  // CLOCKS AND RESETS
  real    clk_period_ns = 1.25;
  real    ring_period_ns = 10.0;
  longint watchdog_cycles = 100000;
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
  logic         its_rsp_ready = 1;
  logic [31:0]  its_rsp_data;
  logic         rd_virq_valid;
  logic         rd_virq_ready = 1;
  logic [47:0]  rd_virq_data;
  logic         rd_db_valid;
  logic         rd_db_ready = 1;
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

  mysore_vlpi dut (.*);

  axi_mem u_memory (.*);

  // LAYOUT
  localparam bit [18:0] CONFIG_FIELD = 19'h2A5C3;
  localparam bit [28:0] ENTRY_FIELD = 29'h0B3D2E1;
  localparam bit [31:0] TABLE_BASE = 32'h1234_0000;
  localparam bit [15:0] VM_A = 16'h0140;
  localparam bit [7:0]  REG_CFG_BASE = 8'h01;
  localparam bit [7:0]  REG_VPE_BASE = 8'h02;

  localparam bit [15:0] WALKER = 16'h0200;
  localparam int        ROUNDS = 6;
  localparam int        CHECK_PAGES = 4;
  localparam int        CHECK_WORDS = 8;           // newly set words per page and round
  localparam int        STARVATION_REFUSALS = 8;

  bit [15:0] probe_vpes [$] = '{16'h0201, 16'h0202};
  bit [15:0] check_vpes [$];

  // SOURCE ITEMS
  // Events and commands go out strictly in the order queued, one item on the
  // ports at a time.
  typedef struct {
    bit        command;
    bit        two;
    bit        probe;
    bit [47:0] word;
    bit [31:0] beat0;
    bit [31:0] beat1;
  } item_t;

  item_t items [$];
  int    command_beat = 0;
  bit    armed = 0;

  // PROBES
  typedef struct {
    bit [15:0] vpe;
    int        intid;
    int        offset;           // check refusals in a row when it was sent
    bit        checks_pending;
    longint    accept_edge;
    longint    present_edge;
    int        latency;
    int        refused;
    bit [2:0]  winner;           // override of the arrays when refused: fill, recount, check
  } probe_t;

  probe_t probes [$];
  int     probe_open = -1;

  // ARBITRATION WATCH
  int     check_run = 0;         // cycles in a row the check request was refused
  int     check_starved_wins = 0;
  bit     walk_seen = 0;
  longint walk_start = 0;
  longint walk_end = 0;
  int     checks_at_start = 0;   // check bits set when the walk started and ended
  int     checks_at_end = 0;

  // OUTPUTS
  bit virq_shown = 0;
  bit doorbell_shown = 0;
  bit response_shown = 0;

  function automatic void take_event(item_t item, longint accept_edge);
    void'(model.accept_event(item.word, accept_edge, item.probe));
    if (item.probe) begin
      probe_open = probes.size() - 1;
      probes[probe_open].accept_edge = accept_edge;
    end
  endfunction

  function automatic void watch_inputs();
    longint accept_edge = core_cycle + 1;
    if (its_evt_valid && its_evt_ready)
      take_event(items.pop_front(), accept_edge);
    if (its_cmd_valid && its_cmd_ready) begin
      if (items[0].two && command_beat == 0)
        command_beat = 1;
      else begin
        item_t item = items.pop_front();
        command_beat = 0;
        void'(model.accept_command(item.beat0, item.beat1, accept_edge));
      end
    end
  endfunction

  function automatic void watch_virq();
    bit [15:0] id = rd_virq_data[38:23];
    bit        is_probe = probe_open >= 0 && model.vpes.exists(int'(id)) && model.vpes[int'(id)].virqs.size() > 0
                          && model.vpes[int'(id)].virqs[0].probe;
    model.present_virq(rd_virq_data, core_cycle);
    if (is_probe) begin
      probes[probe_open].present_edge = core_cycle;
      probes[probe_open].latency = int'(model.last_latency);
      probe_open = -1;
    end
  endfunction

  function automatic void watch_outputs();
    if (rd_db_valid) begin
      if (!doorbell_shown)
        model.present_doorbell(rd_db_data);
      doorbell_shown = !rd_db_ready;
      if (rd_db_ready)
        model.doorbells_sent++;
    end

    if (rd_virq_valid) begin
      if (!virq_shown)
        watch_virq();
      virq_shown = !rd_virq_ready;
      if (rd_virq_ready)
        model.transfer_virq(rd_virq_data);
    end

    if (its_rsp_valid) begin
      if (!response_shown)
        void'(model.present_response(its_rsp_data, rd_db_valid));
      response_shown = !its_rsp_ready;
      if (its_rsp_ready)
        model.commands_done++;
    end

    if (!rd_db_valid)
      model.doorbell_port_idle();
  endfunction

  // The event request is refused only in a cycle that the starvation rule
  // gives to another requester. A probe goes into an empty pipeline and no
  // other event follows it, so every refusal seen while it is open is its own.
  function automatic void watch_arbitration();
    if (probe_open >= 0 && dut.u_cfg.event_req && !dut.u_cfg.event_grant) begin
      probes[probe_open].refused++;
      probes[probe_open].winner = dut.u_cfg.override;
    end
    if (dut.u_cfg.check_grant && dut.u_cfg.override[2])
      check_starved_wins++;
    if (dut.u_cfg.check_req && !dut.u_cfg.check_grant)
      check_run++;
    else
      check_run = 0;
    if (dut.recount_active != walk_seen) begin
      walk_seen = dut.recount_active;
      if (walk_seen) begin
        walk_start = core_cycle;
        checks_at_start = $countones(dut.u_dbchk.bits);
      end else begin
        walk_end = core_cycle;
        checks_at_end = $countones(dut.u_dbchk.bits);
      end
    end
  endfunction

  always @(negedge clk)
    if (armed) begin
      watch_outputs();
      watch_arbitration();
      watch_inputs();
    end

  always @(posedge clk) begin
    bit        next_evt_valid;
    bit        next_cmd_valid;
    bit [47:0] next_evt_data;
    bit [31:0] next_cmd_data;
    core_cycle++;
    next_evt_valid = 0;
    next_cmd_valid = 0;
    next_evt_data = 48'({random_word(), random_word()});
    next_cmd_data = random_word();
    if (armed && items.size() > 0) begin
      if (items[0].command) begin
        next_cmd_valid = 1;
        next_cmd_data = command_beat == 1 ? items[0].beat1 : items[0].beat0;
      end else begin
        next_evt_valid = 1;
        next_evt_data = items[0].word;
      end
    end
    #(drive_delay_ns);
    its_evt_valid = next_evt_valid;
    its_evt_data = next_evt_data;
    its_cmd_valid = next_cmd_valid;
    its_cmd_data = next_cmd_data;
  end

  // RING AGENT
  bit [7:0] ring_reply [$];

  always @(negedge clk_ring)
    if (ring_out_frame)
      ring_reply.push_back(ring_out_data);

  task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] value,
                             output bit [3:0] status, output bit [31:0] data);
    bit [7:0] bytes [7];
    bytes = '{8'h00, write ? 8'h40 : 8'h00, address, value[7:0], value[15:8], value[23:16], value[31:24]};
    ring_reply.delete();
    foreach (bytes[i]) begin
      @(posedge clk_ring);
      #(ring_period_ns / 4.0);
      ring_in_frame = 1;
      ring_in_data = bytes[i];
    end
    @(posedge clk_ring);
    #(ring_period_ns / 4.0);
    ring_in_frame = 0;
    repeat (4)
      @(negedge clk_ring);
    status = 4'hF;
    data = 0;
    if (ring_reply.size() != 7)
      bench_error($sformatf("ring access to %h: %0d bytes came back", address, ring_reply.size()));
    else begin
      status = ring_reply[1][3:0];
      data = {ring_reply[6], ring_reply[5], ring_reply[4], ring_reply[3]};
    end
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] value);
    bit [3:0]  status;
    bit [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(1, address, value, status, data);
      if (status != 4)
        break;
    end
    if (status != 0)
      bench_error($sformatf("write of register %h: status %0d", address, status));
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected);
    bit [3:0]  status;
    bit [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(0, address, 0, status, data);
      if (status == 0)
        break;
      repeat (2)
        @(posedge clk_ring);
    end
    if (status != 0)
      bench_error($sformatf("read of register %h: status %0d", address, status));
    else if (data != expected)
      bench_error($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // TABLES
  // IDs in the lower half of every 64-ID word are enabled and those in the
  // upper half are not. The probes and the recount use the lower half, the
  // check sets the upper half, so no check rings a doorbell and every check
  // clears one word alone, which keeps the checks pending for many cycles.
  function automatic void define_config();
    for (int line = 0; line < 256; line++) begin
      line_t data;
      for (int b = 0; b < 32; b++)
        data[b*8 +: 8] = {6'(random_below(64)), 1'(random_below(2)), (line * 32 + b) % 64 < 32};
      memory.write_line(model.config_address(VM_A, FIRST_INTID + line * 32), data, '1);
    end
  endfunction

  function automatic void define_vpe(bit [15:0] id, bit resident, int table_index, bit full);
    bit [31:0] table_base = TABLE_BASE + table_index;
    address_t  page = {table_base, 16'h0400};
    memory.write_qword(model.entry_address(id),
                       {8'h00, resident, 7'(random_below(128)), table_base, 16'(16'h2000 + random_below(32'h4000))});
    for (int w = 0; w < PAGE_WORDS; w++) begin
      bit [63:0] word = 0;
      if (full)
        repeat (3)
          word[random_below(64)] = 1;
      memory.write_qword(page + address_t'(w * 8), word);
    end
    model.load_vpe(id, VM_A);
  endfunction

  // SOURCES
  function automatic int intid_at(int word, int position);
    return FIRST_INTID + word * 64 + position;
  endfunction

  function automatic void send(bit [1:0] op, bit [15:0] id, int intid, bit probe = 0);
    item_t item;
    item.command = 0;
    item.probe = probe;
    item.word = {op, VM_A, id, 14'(intid)};
    items.push_back(item);
  endfunction

  function automatic void send_command(bit [3:0] opcode, bit [15:0] id, bit [6:0] target = 0);
    item_t item;
    item.command = 1;
    item.two = two_beats(opcode) != 0;
    item.beat0 = {opcode, id, 5'b0, opcode == CMD_SCHEDULE ? target : 7'b0};
    item.beat1 = {16'(random_word()), model.vpes.exists(int'(id)) ? VM_A : 16'h0};
    items.push_back(item);
  endfunction

  // WAITS
  task automatic wait_quiet(string what);
    int waited = 0;
    while (items.size() > 0 || model.outstanding() > 0 || virq_shown || response_shown) begin
      @(posedge clk);
      if (++waited > 20000) begin
        bench_error($sformatf("timeout waiting for %s: %0d items queued, %0d outputs expected",
                              what, items.size(), model.outstanding()));
        return;
      end
    end
    repeat (4)
      @(posedge clk);
  endtask

  task automatic sync_and_compare(string where);
    send_command(CMD_SYNC, 16'(random_word()));
    wait_quiet({"SYNC ", where});
    void'(model.compare_memory(where));
  endtask

  function automatic bit walk_running();
    return model.responses.size() > 0 || response_shown;
  endfunction

  // One resident hit into an empty pipeline, sent at the negative edge at
  // which the check request has been refused offset cycles in a row. The
  // offsets run through every position of the starvation period, so one of
  // them puts the probe's configuration read on the cycle that the check wins,
  // whatever the depth of the pipeline before the read.
  task automatic probe_hit(bit [15:0] id, int intid, int offset);
    probe_t probe;
    int     waited = 0;
    while (items.size() > 0 || !dut.u_event.idle || !dut.u_ingress.empty || dut.cmd_hold || virq_shown)
      @(negedge clk);
    while (check_run != offset && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    probe.vpe = id;
    probe.intid = intid;
    probe.offset = offset;
    probe.checks_pending = !dut.u_dbchk.idle;
    probe.latency = -1;
    probe.refused = 0;
    probe.winner = 0;
    probes.push_back(probe);
    send(OP_SET, id, intid, 1);
    waited = 0;
    while (probes[$].latency < 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (probes[$].latency < 0)
      bench_error($sformatf("probe for vPE %h INTID %0d never presented", id, intid));
  endtask

  // WARM-UP
  // Every vPE entry, every configuration line of the VM, the walker's page
  // and every line of the check pages are cached before the rounds, so that
  // no fill takes the arrays during a round.
  task automatic warm_up();
    foreach (probe_vpes[i])
      for (int word = 0; word < PAGE_WORDS; word += 16)
        send(OP_SET, probe_vpes[i], intid_at(word + i, random_below(32)));
    foreach (check_vpes[i])
      for (int line = 0; line < PAGE_WORDS / 4; line++)
        send(OP_SET, check_vpes[i], intid_at(4 * line + i % 4, 63));
    send_command(CMD_SCHEDULE, WALKER, 7'd1);
    send_command(CMD_DESCHEDULE, WALKER);
    sync_and_compare("warm-up");
  endtask

  // ROUNDS
  // Each round newly sets upper-half IDs in eight words of every check page,
  // which leaves about 30 check bits waiting, and then starts a recount of
  // the walker's full page. The walk reads the configuration arrays every cycle ahead of the
  // checks, so the check request is refused until the starvation rule gives
  // it a cycle. Probes run while the walk lasts.
  task automatic run_round(int round);
    int waited = 0;
    int first_probe = probes.size();
    int slipped = 0;
    for (int k = 0; k < CHECK_PAGES * CHECK_WORDS; k++)
      send(OP_SET, check_vpes[k % CHECK_PAGES], intid_at(16 * (k / CHECK_PAGES) + 2 * round + k % 2, 32 + round));
    send_command(CMD_SCHEDULE, WALKER, 7'(round));
    while (!dut.recount_active && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!dut.recount_active)
      bench_error($sformatf("round %0d: the walk never started", round));
    while (walk_running()) begin
      probe_hit(probe_vpes[probes.size() % 2], intid_at(probes.size() % PAGE_WORDS, random_below(32)),
                probes.size() % (STARVATION_REFUSALS + 1));
      if (probes[$].checks_pending == 0)
        break;
    end
    wait_quiet($sformatf("round %0d", round));
    for (int i = first_probe; i < probes.size(); i++)
      if (probes[i].refused > 0)
        slipped++;
    $display("round %0d: walk of %0d cycles, check bits %0d at its start and %0d at its end, %0d probes, %0d slipped",
             round, walk_end - walk_start, checks_at_start, checks_at_end, probes.size() - first_probe, slipped);
    send_command(CMD_DESCHEDULE, WALKER);
    sync_and_compare($sformatf("round %0d", round));
  endtask

  // RESULT
  function automatic string read_text(probe_t probe);
    if (probe.refused == 0)
      return "read granted at once";
    return $sformatf("read refused %0d cycle(s) to the %s", probe.refused,
                     probe.winner[2] ? "doorbell check" : probe.winner[1] ? "recount" : "fill");
  endfunction

  function automatic string range_text(int low, int high);
    if (low > high)
      return "none";
    if (low == high)
      return $sformatf("%0d", low);
    return $sformatf("%0d to %0d", low, high);
  endfunction

  task automatic report();
    int    slipped = 0;
    int    to_check = 0;
    int    unslipped_low = 1000;
    int    unslipped_high = -1;
    int    slipped_low = 1000;
    int    slipped_high = -1;
    int    worst = -1;
    string faults = "";

    foreach (probes[i]) begin
      probe_t probe = probes[i];
      $display("probe %0d: vPE %h INTID %0d, offset %0d, checks %s, accepted at edge %0d, presented at edge %0d, latency %0d, %s",
               i, probe.vpe, probe.intid, probe.offset, probe.checks_pending ? "pending" : "idle", probe.accept_edge,
               probe.present_edge, probe.latency, read_text(probe));
      if (probe.latency > worst)
        worst = probe.latency;
      if (probe.refused == 0) begin
        if (probe.latency < unslipped_low)
          unslipped_low = probe.latency;
        if (probe.latency > unslipped_high)
          unslipped_high = probe.latency;
      end else begin
        slipped++;
        if (probe.winner[2])
          to_check++;
        if (probe.latency < slipped_low)
          slipped_low = probe.latency;
        if (probe.latency > slipped_high)
          slipped_high = probe.latency;
      end
    end

    $display("doorbell check won %0d cycles under the starvation rule in the rounds", check_starved_wins);
    $display("hit probes %0d, slipped %0d, latency unslipped %s, slipped %s, limit %0d", probes.size(), slipped,
             range_text(unslipped_low, unslipped_high), range_text(slipped_low, slipped_high), HIT_LATENCY_LIMIT);

    if (worst > HIT_LATENCY_LIMIT)
      faults = {faults, $sformatf(", latency %0d above the limit of %0d", worst, HIT_LATENCY_LIMIT)};
    if (to_check == 0)
      faults = {faults, ", no probe slipped to a doorbell check"};
    if (unslipped_high < 0)
      faults = {faults, ", no probe went unslipped"};
    else if (unslipped_low != unslipped_high)
      faults = {faults, $sformatf(", unslipped probes from %0d to %0d", unslipped_low, unslipped_high)};
    if (slipped > 0 && unslipped_high >= 0 && (slipped_low != unslipped_high + 1 || slipped_high != unslipped_high + 1))
      faults = {faults, $sformatf(", slipped probes at %s against %0d unslipped", range_text(slipped_low, slipped_high),
                                  unslipped_high)};
    if (faults == "" && error_count > 0)
      faults = $sformatf(", %0d testbench errors", error_count);

    if (faults == "")
      $display("HIT LATENCY PASS");
    else begin
      $display("HIT LATENCY FAIL %s", faults.substr(2, faults.len() - 1));
      $fatal(1, "hit latency check failed");
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    drive_delay_ns = clk_period_ns / 4.0;
    // The package stops the run at its error limit with a normal exit, so the
    // limit is lifted and the report decides the exit status.
    error_limit = 1000000;
    memory = new;
    model = new;
    for (int i = 0; i < CHECK_PAGES; i++)
      check_vpes.push_back(16'h0210 + 16'(i));

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        // ring clock at an odd offset to the core clock
        #(0.37);
        forever begin
          #(ring_period_ns / 2.0);
          clk_ring = ~clk_ring;
        end
      end
      begin
        while (core_cycle < watchdog_cycles)
          @(posedge clk);
        $display("HIT LATENCY FAIL watchdog after %0d cycles", core_cycle);
        $fatal(1, "hit latency check stopped");
      end
    join_none

    // power-up reset of both domains
    repeat (16)
      @(posedge clk_ring);
    rst_ring_n = 1;
    @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1;
    rst_por_n = 1;
    u_memory.quiet = 0;
    while (!its_evt_ready && core_cycle < 4000)
      @(posedge clk);
    if (!its_evt_ready) begin
      $display("HIT LATENCY FAIL the ports never opened after reset");
      $fatal(1, "hit latency check stopped");
    end
    armed = 1;
    repeat (8)
      @(posedge clk_ring);

    write_register(REG_CFG_BASE, {13'b0, CONFIG_FIELD});
    write_register(REG_VPE_BASE, {3'b0, ENTRY_FIELD});
    expect_register(REG_CFG_BASE, {13'b0, CONFIG_FIELD});
    expect_register(REG_VPE_BASE, {3'b0, ENTRY_FIELD});
    model.set_bases(CONFIG_FIELD, ENTRY_FIELD);

    define_config();
    define_vpe(WALKER, 0, 0, 1);
    foreach (probe_vpes[i])
      define_vpe(probe_vpes[i], 1, 1 + i, 0);
    foreach (check_vpes[i])
      define_vpe(check_vpes[i], 0, 4 + i, 0);

    warm_up();
    check_starved_wins = 0;
    for (int round = 0; round < ROUNDS; round++)
      run_round(round);
    report();
    $finish;
  end

endmodule
