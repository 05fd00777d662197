module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int MARGIN = 256;         // bits compared beyond the chain length
  localparam int FIT_BITS = 64;        // bits that fix a chain's length
  localparam real PERIOD_NS = 10.0;    // shift at 100 MHz

  // PORTS
  logic         clk = 0;
  logic         clk_ring = 0;
  logic         rst_n = 1;
  logic         rst_por_n = 1;
  logic         rst_ring_n = 1;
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
  logic         axi_awready = 0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 0;
  logic [3:0]   axi_bid = 0;
  logic [1:0]   axi_bresp = 0;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [3:0]   axi_rid = 0;
  logic [255:0] axi_rdata = 0;
  logic [1:0]   axi_rresp = 0;
  logic         axi_rlast = 0;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic [7:0]   ring_in_data = 0;
  logic         ring_in_frame = 0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  mysore_vlpi dut (.*);

  // EXPECTED CHAINS
  int length [CHAINS];
  int inversions [CHAINS];
  int longest_core = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain]))
        $fatal(1, "no +length%0d or +inversions%0d", chain, chain);
      if (chain != RING_CHAIN && length[chain] > longest_core)
        longest_core = length[chain];
    end
  end

  // PATTERNS
  // Every chain gets its own pseudo-random stream, so that two swapped chains never agree.
  bit [31:0] pattern_state [CHAINS];
  bit        sent [CHAINS][$];
  logic      seen [CHAINS][$];
  int        disturbed [CHAINS];

  function automatic bit next_bit(int chain);
    pattern_state[chain] ^= pattern_state[chain] << 13;
    pattern_state[chain] ^= pattern_state[chain] >> 17;
    pattern_state[chain] ^= pattern_state[chain] << 5;
    return pattern_state[chain][16];
  endfunction

  // SHIFT
  // One shift cycle pulses the clocks of the chains in mask. The other chains must hold
  // their output, because none of their flops may take the pulse.
  task automatic shift(bit [CHAINS-1:0] mask, int cycles);
    logic [CHAINS-1:0] held;
    repeat (cycles) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (mask[chain]) begin
          scan_in[chain] = next_bit(chain);
          sent[chain].push_back(scan_in[chain]);
        end
      held = scan_out;
      #(PERIOD_NS / 2);
      clk = |mask[RING_CHAIN-1:0];
      clk_ring = mask[RING_CHAIN];
      #(PERIOD_NS / 2);
      clk = 0;
      clk_ring = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (mask[chain])
          seen[chain].push_back(scan_out[chain]);
        else if (scan_out[chain] !== held[chain])
          disturbed[chain]++;
    end
  endtask

  // CHECK
  // After shift t the output shows the bit sent at shift t - length + 1, inverted once for
  // each inversion on the way. The measured length is the first offset where FIT_BITS bits
  // agree in either polarity. The whole stream from there on must agree too.
  function automatic bit check_chain(int chain);
    int  count = sent[chain].size();
    int  measured = -1;
    bit  polarity = 0;
    int  compared = 0;
    int  mismatches = 0;
    bit  pass;
    for (int offset = 0; offset + FIT_BITS <= count && measured < 0; offset++)
      for (int flip = 0; flip < 2 && measured < 0; flip++) begin
        bit fits = 1;
        for (int k = 0; k < FIT_BITS && fits; k++)
          fits = seen[chain][offset + k] === (sent[chain][k] ^ 1'(flip));
        if (fits) begin
          measured = offset + 1;
          polarity = 1'(flip);
        end
      end
    if (measured > 0)
      for (int t = measured - 1; t < count; t++) begin
        compared++;
        if (seen[chain][t] !== (sent[chain][t - measured + 1] ^ polarity))
          mismatches++;
      end
    pass = measured == length[chain] && polarity == 1'(inversions[chain] % 2) &&
           compared >= MARGIN && mismatches == 0 && disturbed[chain] == 0;
    $display("chain %0d clock %s length %s expected %0d inverted %0d expected %0d compared %0d mismatches %0d disturbed %0d %s",
             chain, chain == RING_CHAIN ? "clk_ring" : "clk", measured > 0 ? $sformatf("%0d", measured) : "none",
             length[chain], polarity, inversions[chain] % 2, compared, mismatches, disturbed[chain],
             pass ? "PASS" : "FAIL");
    return pass;
  endfunction

  // SEQUENCE
  // The core chains are flushed with clk alone and the ring chain with clk_ring alone, then
  // all shift together, so that a flop on the wrong clock breaks its chain's stream.
  initial begin
    string failing;
    int seed;
    failing = "";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      pattern_state[chain] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(chain + 1) << 20);
    #(PERIOD_NS);

    shift(8'h7F, longest_core + MARGIN);
    shift(8'h80, length[RING_CHAIN] + MARGIN);
    shift(8'hFF, longest_core + MARGIN);

    for (int chain = 0; chain < CHAINS; chain++)
      if (!check_chain(chain))
        failing = {failing, $sformatf(" %0d", chain)};
    if (failing == "") begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL chains%s", failing);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
