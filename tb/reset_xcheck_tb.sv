module reset_xcheck_tb;
  import tb_pkg::*;

  localparam real CLK_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  IDLE_CYCLES = 300;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  REPORT_LIMIT = 20;

  // PORTS
  logic         clk = 1;
  logic         clk_ring = 1;
  logic         rst_n;
  logic         rst_por_n;
  logic         rst_ring_n;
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

  mysore_vlpi dut (.*);

  axi_mem u_memory (.*);

  // CLOCKS
  // Both clocks stand still and high at power-up, which leaves the latch of every clock gate
  // holding an unknown enable until the first falling edge.
  localparam real CLOCK_HOLD_NS = 200.0;

  initial begin
    #(CLOCK_HOLD_NS);
    fork
      forever #(CLK_PERIOD_NS / 2) clk = !clk;
      forever #(RING_PERIOD_NS / 2) clk_ring = !clk_ring;
    join
  end

  always @(posedge clk)
    core_cycle++;

  // CHECK WINDOWS
  // The reset window opens once the reset pins have had time to act. The window after reset opens
  // at the clk edge that follows the last release and stays open to the end of the run.
  bit in_reset = 0;
  bit after_reset = 0;
  int unknown_count = 0;
  int level_count = 0;
  int ring_edges_in_reset = 0;
  int unknown_samples [string];
  longint unknown_first [string];

  function automatic logic [255:0] low_bits(logic [255:0] value, int width);
    return value & ((256'd1 << width) - 256'd1);
  endfunction

  // Each signal and window is counted, and its first sample printed.
  function automatic void unknown(string name, logic [255:0] value, int width);
    string key = {name, after_reset ? " after reset" : " in reset"};
    unknown_count++;
    if (!unknown_samples.exists(key)) begin
      unknown_samples[key] = 0;
      unknown_first[key] = core_cycle;
      $display("first unknown: %s = %h at %0.2f ns, cycle %0d", key, 64'(low_bits(value, width)), $realtime, core_cycle);
    end
    unknown_samples[key]++;
  endfunction

  function automatic void control(string name, logic value);
    if ($isunknown(value))
      unknown(name, 256'(value), 1);
  endfunction

  // A payload must be known while its valid is high. Of the write data only strobed bytes count.
  function automatic void payload(string name, logic valid, logic [255:0] value, int width);
    if (valid === 1'b1 && $isunknown(low_bits(value, width)))
      unknown(name, value, width);
  endfunction

  function automatic void low_in_reset(string name, logic value);
    if (value !== 1'b0) begin
      level_count++;
      if (level_count <= REPORT_LIMIT)
        $display("NOT LOW IN RESET %s = %b at %0.2f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (in_reset || after_reset) begin
      control("its_evt_ready", its_evt_ready);
      control("its_cmd_ready", its_cmd_ready);
      control("its_rsp_valid", its_rsp_valid);
      control("rd_virq_valid", rd_virq_valid);
      control("rd_db_valid", rd_db_valid);
      control("axi_awvalid", axi_awvalid);
      control("axi_wvalid", axi_wvalid);
      control("axi_bready", axi_bready);
      control("axi_arvalid", axi_arvalid);
      control("axi_rready", axi_rready);

      payload("its_rsp_data", its_rsp_valid, 256'(its_rsp_data), 32);
      payload("rd_virq_data", rd_virq_valid, 256'(rd_virq_data), 48);
      payload("rd_db_data", rd_db_valid, 256'(rd_db_data), 32);
      payload("axi_awid", axi_awvalid, 256'(axi_awid), 4);
      payload("axi_awaddr", axi_awvalid, 256'(axi_awaddr), 48);
      payload("axi_awlen", axi_awvalid, 256'(axi_awlen), 8);
      payload("axi_awsize", axi_awvalid, 256'(axi_awsize), 3);
      payload("axi_awburst", axi_awvalid, 256'(axi_awburst), 2);
      payload("axi_wstrb", axi_wvalid, 256'(axi_wstrb), 32);
      payload("axi_wlast", axi_wvalid, 256'(axi_wlast), 1);
      payload("axi_arid", axi_arvalid, 256'(axi_arid), 4);
      payload("axi_araddr", axi_arvalid, 256'(axi_araddr), 48);
      payload("axi_arlen", axi_arvalid, 256'(axi_arlen), 8);
      payload("axi_arsize", axi_arvalid, 256'(axi_arsize), 3);
      payload("axi_arburst", axi_arvalid, 256'(axi_arburst), 2);
      if (axi_wvalid === 1'b1 && !$isunknown(axi_wstrb))
        for (int lane = 0; lane < 32; lane++)
          if (axi_wstrb[lane])
            payload($sformatf("axi_wdata byte %0d", lane), 1'b1, 256'(axi_wdata[lane*8 +: 8]), 8);
    end
    if (in_reset) begin
      low_in_reset("its_evt_ready", its_evt_ready);
      low_in_reset("its_cmd_ready", its_cmd_ready);
      low_in_reset("its_rsp_valid", its_rsp_valid);
      low_in_reset("rd_virq_valid", rd_virq_valid);
      low_in_reset("rd_db_valid", rd_db_valid);
    end
  end

  always @(negedge clk_ring) begin
    if (in_reset && ring_edges_in_reset > 0 || after_reset) begin
      control("ring_out_frame", ring_out_frame);
      payload("ring_out_data", ring_out_frame, 256'(ring_out_data), 8);
    end
    if (in_reset && ring_edges_in_reset > 0)
      low_in_reset("ring_out_frame", ring_out_frame);
  end

  always @(posedge clk_ring)
    if (in_reset)
      ring_edges_in_reset++;

  // TRANSFERS
  // Taken at the falling edge, where a handshake seen will complete at the next rising edge.
  int events_sent = 0;
  int commands_sent = 0;
  int responses = 0;
  int responses_found = 0;
  int virqs = 0;
  int virqs_recount = 0;
  int doorbells = 0;

  always @(negedge clk) begin
    if (its_rsp_valid === 1'b1 && its_rsp_ready) begin
      responses++;
      responses_found += its_rsp_data[0];
    end
    if (rd_virq_valid === 1'b1 && rd_virq_ready) begin
      virqs++;
      virqs_recount += rd_virq_data[47:46] == KIND_RECOUNT;
    end
    if (rd_db_valid === 1'b1 && rd_db_ready)
      doorbells++;
  end

  // SINKS
  bit sinks_on = 0;

  always @(posedge clk) begin
    #(drive_delay_ns);
    rd_virq_ready = sinks_on && chance(70);
    rd_db_ready = sinks_on && chance(70);
    its_rsp_ready = sinks_on && chance(70);
  end

  // SOURCES
  task automatic send_event(bit [1:0] op, bit [15:0] vm, bit [15:0] vpe, int intid);
    @(posedge clk);
    #(drive_delay_ns);
    its_evt_valid = 1;
    its_evt_data = {op, vm, vpe, 14'(intid)};
    do @(negedge clk); while (its_evt_ready !== 1'b1);
    @(posedge clk);
    #(drive_delay_ns);
    its_evt_valid = 0;
    events_sent++;
  endtask

  task automatic send_beat(bit [31:0] beat);
    @(posedge clk);
    #(drive_delay_ns);
    its_cmd_valid = 1;
    its_cmd_data = beat;
    do @(negedge clk); while (its_cmd_ready !== 1'b1);
    @(posedge clk);
    #(drive_delay_ns);
    its_cmd_valid = 0;
  endtask

  task automatic send_command(bit [3:0] opcode, bit [15:0] vpe, bit [6:0] target = 0, bit [15:0] vm = 0);
    send_beat({opcode, vpe, 5'b00000, target});
    if (two_beats(opcode))
      send_beat({16'h0000, vm});
    commands_sent++;
  endtask

  // BURST
  // With the virtual interrupt port stalled, resident events fill the ingress queue and the
  // virtual interrupt queue, and its_evt_ready then stays low.
  localparam int INGRESS_DEPTH = 16;
  localparam int VIRQ_QUEUE = 5;
  localparam int BURST_QUIET_CYCLES = 200;

  task automatic burst(bit [15:0] vpe, int intid);
    int taken = 0;
    int quiet_cycles = 0;
    @(posedge clk);
    #(drive_delay_ns);
    its_evt_valid = 1;
    its_evt_data = {OP_SET, VM, vpe, 14'(intid)};
    while (quiet_cycles < BURST_QUIET_CYCLES) begin
      @(negedge clk);
      if (its_evt_ready === 1'b1) begin
        taken++;
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
    end
    @(posedge clk);
    #(drive_delay_ns);
    its_evt_valid = 0;
    events_sent += taken;
    if (taken == INGRESS_DEPTH + VIRQ_QUEUE) begin
      $display("burst: %0d events taken with rd_virq_ready low", taken);
    end else begin
      $display("BURST FAIL %0d events taken with rd_virq_ready low, expected %0d", taken, INGRESS_DEPTH + VIRQ_QUEUE);
      bench_error("burst absorption");
    end
  endtask

  // DRAIN
  // A DESCHEDULE writes its vPE entry through, and the memory holds the B response past the drain
  // bound. rst_n falls, rises, falls and rises again inside the drain. The bound counts from the
  // first fall, so the ports reopen just after it, and the late B is dropped.
  localparam int DRAIN_LIMIT = 1024;
  localparam int DRAIN_SLACK = 16;
  localparam int B_DELAY = 1300;
  localparam bit [15:0] DRAIN_VPE = 16'd6;

  int w_beats = 0;

  always @(negedge clk)
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
      w_beats++;

  task automatic drain_reset();
    longint fall;
    int     reopen = -1;
    u_memory.write_latency_min = B_DELAY;
    u_memory.write_latency_max = B_DELAY;
    int     w_before = w_beats;
    send_command(CMD_DESCHEDULE, DRAIN_VPE);
    while (!(responses == commands_sent && w_beats > w_before))
      @(posedge clk);
    #(drive_delay_ns);
    rst_n = 0;
    fall = core_cycle;
    fork
      begin
        repeat (500) @(posedge clk);
        #(drive_delay_ns);
        rst_n = 1;
        repeat (100) @(posedge clk);
        #(drive_delay_ns);
        rst_n = 0;
        repeat (100) @(posedge clk);
        #(drive_delay_ns);
        rst_n = 1;
      end
      begin
        repeat (2) @(posedge clk);
        while (reopen < 0 && core_cycle - fall < 2 * B_DELAY) begin
          @(negedge clk);
          if (its_evt_ready === 1'b1) begin
            reopen = int'(core_cycle - fall);
          end else begin
            low_in_reset("its_cmd_ready", its_cmd_ready);
            low_in_reset("its_rsp_valid", its_rsp_valid);
            low_in_reset("rd_virq_valid", rd_virq_valid);
            low_in_reset("rd_db_valid", rd_db_valid);
          end
        end
      end
    join
    u_memory.write_latency_min = 4;
    u_memory.write_latency_max = 24;
    if (reopen >= DRAIN_LIMIT && reopen <= DRAIN_LIMIT + DRAIN_SLACK) begin
      $display("drain: ports reopened %0d cycles after the first fall of rst_n", reopen);
    end else begin
      $display("DRAIN FAIL ports reopened %0d cycles after the first fall of rst_n, expected %0d to %0d", reopen,
               DRAIN_LIMIT, DRAIN_LIMIT + DRAIN_SLACK);
      bench_error("drain bound");
    end
    repeat (B_DELAY) @(posedge clk);
  endtask

  // RING
  // The first answer to a read asks for the read again, and a later one carries the value.
  bit [7:0] ring_packet [$];
  bit [7:0] ring_answer [$];
  bit       ring_answered = 0;

  always @(negedge clk_ring) begin
    if (ring_out_frame === 1'b1) begin
      ring_answer.push_back(ring_out_data);
    end else if (ring_answer.size() > 0) begin
      ring_packet = ring_answer;
      ring_answer = {};
      ring_answered = 1;
    end
  end

  task automatic ring_read(bit [7:0] address, output bit [3:0] status, output bit [31:0] value);
    bit [7:0] bytes [7] = '{8'h00, 8'h00, address, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_answered = 0;
    foreach (bytes[index]) begin
      @(posedge clk_ring);
      #(drive_delay_ns);
      ring_in_frame = 1;
      ring_in_data = bytes[index];
    end
    @(posedge clk_ring);
    #(drive_delay_ns);
    ring_in_frame = 0;
    ring_in_data = 0;
    repeat (12)
      @(posedge clk_ring);
    if (!ring_answered || ring_packet.size() != 7) begin
      bench_error($sformatf("ring: no answer of seven bytes to a read of %h", address));
      status = 4'hF;
      value = 0;
    end else begin
      status = ring_packet[1][3:0];
      value = {ring_packet[6], ring_packet[5], ring_packet[4], ring_packet[3]};
    end
  endtask

  // MEMORY
  localparam bit [15:0] VM = 16'd1;
  localparam bit [15:0] RESIDENT_VPE = 16'd1;
  localparam bit [15:0] SLEEPING_VPE = 16'd2;

  function automatic void fill_memory();
    memory = new;
    // The bases are 0 after reset, so VM 1 has its configuration at 8 KiB and vPE entries start at 0.
    for (int index = 0; index < 256; index++)
      memory.write_byte(48'(VM) * 8192 + 48'(index), {6'(index * 7), 1'b0, index % 5 != 4});
    memory.write_qword(48'(RESIDENT_VPE) * 8, {8'h00, 1'b1, 7'd3, 32'h0001, 16'h1001});
    memory.write_qword(48'(SLEEPING_VPE) * 8, {8'h00, 1'b0, 7'd0, 32'h0002, 16'h2002});
  endfunction

  // RESET OPTIONS
  // The interface note holds the outputs low from the second clk edge of a reset, and at power-up
  // asks for 16 clk edges, with both clocks running and scan_en and test_mode low, before the
  // resets rise. A negative lag releases rst_por_n first. Test exit 1 leaves scan shift as the
  // note states. Test exit 2 keeps rst_por_n high and test exit 3 keeps scan_en and test_mode high
  // through the reset, both of which the note forbids.
  localparam real RESET_FALL_NS = 0.1;
  localparam int  SHIFT_EDGES = 200;
  int settle_edges = 2;
  int reset_edges = 16;
  int por_lag = 0;
  int test_exit = 0;

  // RESULT
  task automatic finish_run();
    $display("events %0d, commands %0d, responses %0d (%0d found), virtual interrupts %0d (%0d recount), doorbells %0d, cycles %0d",
             events_sent, commands_sent, responses, responses_found, virqs, virqs_recount, doorbells, core_cycle);
    if (responses != commands_sent)
      bench_error("not every command was answered");
    if (virqs < 4 || virqs_recount < 1 || doorbells < 1)
      bench_error("the traffic did not reach every output");
    foreach (unknown_samples[key])
      $display("UNKNOWN %s: %0d samples from cycle %0d", key, unknown_samples[key], unknown_first[key]);
    $display("unknown control or payload samples %0d, outputs not low in reset %0d", unknown_count, level_count);
    if (unknown_count == 0 && level_count == 0 && error_count == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
      $error("four-state check failed");
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    bit [3:0]  status;
    bit [31:0] value;
    int        attempts;

    void'($value$plusargs("settle_edges=%d", settle_edges));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("por_lag=%d", por_lag));
    void'($value$plusargs("test_exit=%d", test_exit));
    random_seed(1);
    fill_memory();

    // power-up
    // The reset pins fall just after time zero, so that the synchronizer flops take their
    // asynchronous reset before the clocks start, as they do in silicon.
    if (test_exit != 0) begin
      test_mode = 1;
      scan_en = 1;
    end
    #(RESET_FALL_NS);
    rst_n = 0;
    rst_por_n = test_exit == 2;
    rst_ring_n = 0;

    // scan shift, then test mode left as the interface note states
    if (test_exit != 0) begin
      repeat (SHIFT_EDGES) begin
        @(posedge clk);
        #(drive_delay_ns);
        scan_in = 8'(random_below(256));
      end
      if (test_exit != 3) begin
        scan_en = 0;
        scan_in = 0;
        @(posedge clk);
        #(drive_delay_ns);
        test_mode = 0;
      end
    end

    // reset edges with the clocks running
    for (int edge_count = 1; edge_count <= reset_edges; edge_count++) begin
      @(posedge clk);
      if (edge_count == settle_edges)
        in_reset = 1;
    end
    #(drive_delay_ns);
    in_reset = 0;
    scan_en = 0;
    test_mode = 0;
    rst_ring_n = 1;
    if (por_lag < 0)
      rst_por_n = 1;
    else
      rst_n = 1;
    repeat (por_lag < 0 ? -por_lag : por_lag) @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1;
    rst_por_n = 1;
    @(posedge clk);
    after_reset = 1;
    u_memory.quiet = 0;
    $display("reset released at %0.2f ns, checking from cycle %0d", $realtime, core_cycle);

    // idle, sinks not ready
    repeat (IDLE_CYCLES) @(posedge clk);
    if (its_evt_ready !== 1'b1 || its_cmd_ready !== 1'b1) begin
      bench_error("ports not open after the idle time");
      finish_run();
    end

    // burst on a warm vPE entry and line
    sinks_on = 1;
    send_event(OP_SET, VM, RESIDENT_VPE, 8300);
    repeat (IDLE_CYCLES) @(posedge clk);
    sinks_on = 0;
    burst(RESIDENT_VPE, 8301);

    // traffic
    sinks_on = 1;
    attempts = 0;
    do begin
      ring_read(8'h00, status, value);
      attempts++;
    end while (status == 4'd1 && attempts < 8);
    if (status != 0 || value != 32'h564C_5049)
      bench_error($sformatf("ring: ID read gave status %0d value %h", status, value));

    send_event(OP_SET, VM, RESIDENT_VPE, 8200);
    send_event(OP_CLEAR, VM, RESIDENT_VPE, 8201);
    send_event(OP_SET, VM, SLEEPING_VPE, 8210);
    send_event(OP_SET, VM, SLEEPING_VPE, 8211);
    send_event(2'b10, VM, RESIDENT_VPE, 8202);
    send_command(CMD_SYNC, 0);
    send_command(CMD_SCHEDULE, SLEEPING_VPE, 7'd5, VM);
    send_event(OP_SET, VM, SLEEPING_VPE, 8212);
    send_command(CMD_RECOUNT, RESIDENT_VPE, 0, VM);
    send_command(CMD_INV_CONFIG, 0);
    send_event(OP_SET, VM, RESIDENT_VPE, 8203);
    send_command(CMD_SYNC, 0);

    while (responses < commands_sent && core_cycle < WATCHDOG_CYCLES)
      @(posedge clk);
    repeat (200) @(posedge clk);

    // core reset in mid-traffic, then traffic again
    drain_reset();
    send_event(OP_SET, VM, RESIDENT_VPE, 8204);
    send_command(CMD_SYNC, 0);
    while (responses < commands_sent && core_cycle < WATCHDOG_CYCLES)
      @(posedge clk);
    repeat (200) @(posedge clk);
    sinks_on = 0;
    repeat (100) @(posedge clk);

    finish_run();
  end

  initial begin
    #(CLK_PERIOD_NS * (WATCHDOG_CYCLES + 1000));
    bench_error("watchdog");
    finish_run();
  end

endmodule
