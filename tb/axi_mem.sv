module axi_mem
  import tb_pkg::*;
(
  input  logic         clk,
  input  logic [3:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  // SETTINGS
  int          read_latency_min = 4;
  int          read_latency_max = 24;
  int          write_latency_min = 4;
  int          write_latency_max = 24;
  int          ready_percent = 100;    // each request channel, each cycle
  int          w_ready_percent = 100;  // W alone, to hold write data behind its AW
  bit          ar_hold = 0;            // ARREADY low while set
  int          error_percent = 0;      // R beats and B responses with SLVERR
  bit          interleave = 0;         // R beats of different IDs may interleave
  bit          quiet = 1;              // no handshake at all, until the first reset has acted
  int unsigned errors_sent = 0;
  int unsigned reads_accepted = 0;
  int unsigned writes_done = 0;

  // TRANSACTIONS
  typedef struct {
    bit [3:0]  id;
    address_t  address;
    int        beats;
    int        sent;
    line_t     data [2];
    bit [1:0]  response [2];
    longint    due;
  } read_burst_t;

  typedef struct {
    bit [3:0]  id;
    address_t  address;
    int        beats;
  } write_address_t;

  typedef struct {
    bit [3:0]  id;
    address_t  address;
    line_t     data;
    bit [31:0] strobe;
    bit [1:0]  response;
    longint    due;
  } write_burst_t;

  read_burst_t    reads [$];
  int             read_current = -1;     // index into reads of the burst on R
  write_address_t write_addresses [$];
  line_t          write_data [$];
  bit [31:0]      write_strobes [$];
  write_burst_t   writes [$];
  int             write_current = -1;

  logic         next_awready = 0;
  logic         next_wready = 0;
  logic         next_arready = 0;
  logic         next_rvalid = 0;
  logic [3:0]   next_rid = 0;
  logic [255:0] next_rdata = 0;
  logic [1:0]   next_rresp = 0;
  logic         next_rlast = 0;
  logic         next_bvalid = 0;
  logic [3:0]   next_bid = 0;
  logic [1:0]   next_bresp = 0;

  function automatic longint latency(int low, int high);
    return longint'(low) + longint'(random_below(high - low + 1));
  endfunction

  function automatic bit [1:0] response_code();
    return chance(error_percent) ? 2'b10 : 2'b00;
  endfunction

  // Index of the burst to send next: due, and the oldest of its ID.
  function automatic int pick_read();
    int candidates [$];
    for (int i = 0; i < reads.size(); i++) begin
      bit older_same_id = 0;
      for (int j = 0; j < i; j++)
        if (reads[j].id == reads[i].id)
          older_same_id = 1;
      if (!older_same_id && reads[i].due <= core_cycle)
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic int pick_write();
    int candidates [$];
    for (int i = 0; i < writes.size(); i++) begin
      bit older_same_id = 0;
      for (int j = 0; j < i; j++)
        if (writes[j].id == writes[i].id)
          older_same_id = 1;
      if (!older_same_id && writes[i].due <= core_cycle)
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  // SAMPLE
  // Handshakes are taken at the falling edge, where every signal is stable
  // for the next rising edge.
  function automatic void sample();
    // read address
    if (axi_arvalid && axi_arready) begin
      read_burst_t burst;
      burst.id = axi_arid;
      burst.address = axi_araddr;
      burst.beats = int'(axi_arlen) + 1;
      if (burst.beats > 2)
        burst.beats = 2;
      burst.sent = 0;
      burst.data[0] = memory.read_line(axi_araddr);
      burst.data[1] = memory.read_line(axi_araddr + 48'd32);
      burst.response[0] = response_code();
      burst.response[1] = response_code();
      burst.due = core_cycle + latency(read_latency_min, read_latency_max);
      reads.push_back(burst);
      reads_accepted++;
    end

    // read data
    if (axi_rvalid && axi_rready && read_current >= 0) begin
      if (axi_rresp != 2'b00)
        errors_sent++;
      reads[read_current].sent++;
      if (reads[read_current].sent == reads[read_current].beats) begin
        reads.delete(read_current);
        read_current = -1;
      end else if (interleave)
        read_current = -1;
    end

    // write address and data
    if (axi_awvalid && axi_awready) begin
      write_address_t request;
      request.id = axi_awid;
      request.address = axi_awaddr;
      request.beats = int'(axi_awlen) + 1;
      write_addresses.push_back(request);
    end
    if (axi_wvalid && axi_wready) begin
      write_data.push_back(axi_wdata);
      write_strobes.push_back(axi_wstrb);
    end
    while (write_addresses.size() > 0 && write_data.size() >= write_addresses[0].beats) begin
      write_burst_t burst;
      burst.id = write_addresses[0].id;
      burst.address = write_addresses[0].address;
      burst.data = write_data[0];
      burst.strobe = write_strobes[0];
      for (int beat = 0; beat < write_addresses[0].beats; beat++) begin
        void'(write_data.pop_front());
        void'(write_strobes.pop_front());
      end
      burst.response = response_code();
      burst.due = core_cycle + latency(write_latency_min, write_latency_max);
      writes.push_back(burst);
      void'(write_addresses.pop_front());
    end

    // write response: memory takes the data only now
    if (axi_bvalid && axi_bready && write_current >= 0) begin
      memory.write_line(writes[write_current].address, writes[write_current].data, writes[write_current].strobe);
      if (axi_bresp != 2'b00)
        errors_sent++;
      writes.delete(write_current);
      write_current = -1;
      writes_done++;
    end

    // NEXT OUTPUTS
    // The draw is made while AR is held too, so that the hold leaves the random sequence alone.
    next_arready = !quiet && chance(ready_percent) && !ar_hold;
    next_awready = !quiet && chance(ready_percent);
    next_wready = !quiet && chance(ready_percent) && chance(w_ready_percent);

    // payloads are random while valid is low
    if (read_current < 0 && !quiet)
      read_current = pick_read();
    next_rvalid = read_current >= 0;
    next_rid = 4'(random_word());
    next_rdata = {8{random_word()}};
    next_rresp = 2'(random_word());
    next_rlast = 1'(random_word());
    if (read_current >= 0) begin
      next_rid = reads[read_current].id;
      next_rdata = reads[read_current].data[reads[read_current].sent];
      next_rresp = reads[read_current].response[reads[read_current].sent];
      next_rlast = reads[read_current].sent == reads[read_current].beats - 1;
    end

    if (write_current < 0 && !quiet)
      write_current = pick_write();
    next_bvalid = write_current >= 0;
    next_bid = 4'(random_word());
    next_bresp = 2'(random_word());
    if (write_current >= 0) begin
      next_bid = writes[write_current].id;
      next_bresp = writes[write_current].response;
    end
  endfunction

  always @(negedge clk)
    sample();

  // DRIVE
  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
  end

  always @(posedge clk) begin
    #(drive_delay_ns);
    axi_awready = next_awready;
    axi_wready = next_wready;
    axi_arready = next_arready;
    axi_rvalid = next_rvalid;
    axi_rid = next_rid;
    axi_rdata = next_rdata;
    axi_rresp = next_rresp;
    axi_rlast = next_rlast;
    axi_bvalid = next_bvalid;
    axi_bid = next_bid;
    axi_bresp = next_bresp;
  end

endmodule
