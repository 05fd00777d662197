// Virtual LPI delivery engine, one flat block.
module mysore_vlpi
  import vlpi_pkg::*;
#(
  parameter int INGRESS_DEPTH = 16
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_por_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // WEST
  input  logic         its_evt_valid,
  output logic         its_evt_ready,
  input  logic [47:0]  its_evt_data,
  input  logic         its_cmd_valid,
  output logic         its_cmd_ready,
  input  logic [31:0]  its_cmd_data,
  output logic         its_rsp_valid,
  input  logic         its_rsp_ready,
  output logic [31:0]  its_rsp_data,

  // EAST
  output logic         rd_virq_valid,
  input  logic         rd_virq_ready,
  output logic [47:0]  rd_virq_data,
  output logic         rd_db_valid,
  input  logic         rd_db_ready,
  output logic [31:0]  rd_db_data,

  // SOUTH
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // NORTH
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic rst_core_sync_n;    // synchronized rst_n, drives the AXI drain
  logic rst_por_sync_n;     // synchronized power-on reset, skips the drain
  logic rst_ring_sync_n;
  logic axi_drain_done;     // AXI channels reset and idle after rst_core_sync_n
  logic core_reset;         // every core unit but the AXI master

  reset_sync u_rst_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_por_sync (
    .clk       (clk),
    .rst_in_n  (rst_por_n),
    .test_mode (test_mode),
    .rst_out_n (rst_por_sync_n)
  );

  reset_sync u_rst_ring_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // The core stays in reset until the AXI master has drained, so that no
  // port accepts a transfer while the logic behind it is still resetting.
  always_ff @(posedge clk) begin
    core_reset <= !(rst_core_sync_n && axi_drain_done);
  end

  // MEMORY PORT
  logic                  rdq_valid;
  logic                  rdq_ready;
  logic [47:5]           rdq_addr;
  logic                  rdq_two_beats;
  logic [DEST_W-1:0]     rdq_dest;
  logic                  fill_valid;
  logic                  fill_ready;
  logic [DEST_W-1:0]     fill_dest;
  logic                  fill_beat;
  logic                  fill_last;
  logic [LINE_W-1:0]     fill_data;
  logic                  wrq_valid;
  logic                  wrq_ready;
  logic [47:5]           wrq_addr;
  logic [LINE_W-1:0]     wrq_data;
  logic [31:0]           wrq_strb;
  logic                  axi_idle;
  logic                  axi_error;

  // REGISTERS
  logic [18:0]           cfg_base;
  logic [28:0]           vpe_base;
  logic                  count_evt_accepted;
  logic                  count_evt_rejected;
  logic                  count_virq;
  logic                  count_doorbell;
  logic                  count_command;
  logic                  status_ports_open;
  logic                  status_recount;
  logic                  status_check_pending;
  logic                  reg_valid;
  logic                  reg_write;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_done;
  logic                  reg_error;
  logic [31:0]           reg_rdata;

  // MEMORY BIST
  logic                  bist_start;
  logic                  bist_quiesce_req;
  logic                  bist_quiesced;
  logic                  bist_state_clear;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_pass;
  logic [10:0]           bist_fail_map;
  bist_req_t             bist_req;
  logic [10:0]           bist_fail;    // vpe_way0..1, cfg_bank0..3, cfg_tag, pend_bank0..3

  // CORE UNITS
  localparam int IDX = $clog2(INGRESS_DEPTH);

  // ingress to pipeline
  logic                     issue_enable;
  logic                     issue_now_ok;
  logic                     issue_valid;
  logic                     issue_early;
  logic [IDX-1:0]           issue_entry;
  event_t                   issue_event;
  logic [INGRESS_DEPTH-1:0] retire_mask;
  logic [INGRESS_DEPTH-1:0] cancel_mask;
  logic [INGRESS_DEPTH-1:0] park_mask;
  logic [1:0]               block_valid;
  logic [1:0][15:0]         block_vpe;
  logic                     wake;
  logic                     pipe_idle;
  logic                     ports_open;

  // command order
  logic                     cmd_hold;
  logic                     cmd_release;
  logic                     rc_hold_set;
  logic                     rc_active;
  logic [15:0]              rc_vpe;
  logic                     rc_release;
  logic                     older_empty;
  logic                     queue_empty;

  // vPE cache
  logic                     vpe_event_lookup_valid;
  logic [15:0]              vpe_event_lookup_vpe;
  logic                     vpe_cmd_lookup_valid;
  logic [15:0]              vpe_cmd_lookup_vpe;
  logic                     vpe_result_hit;
  logic                     vpe_result_stale;
  logic                     vpe_result_way;
  vpe_entry_t               vpe_result_entry;
  logic                     vpe_result_resident_way;
  logic                     vpe_event_miss_valid;
  logic [15:0]              vpe_event_miss_vpe;
  logic                     vpe_cmd_miss_valid;
  logic [15:0]              vpe_cmd_miss_vpe;
  logic                     vpe_write_valid;
  logic                     vpe_write_way;
  logic [15:0]              vpe_write_vpe;
  vpe_entry_t               vpe_write_entry;
  logic                     vpe_write_busy;
  logic                     vpe_invalidate_valid;
  logic [7:0]               vpe_invalidate_set;
  logic                     vpe_fill_write_next;
  logic                     vpe_fill_done;
  logic                     vpe_rdq_valid;
  logic                     vpe_rdq_ready;
  logic [47:5]              vpe_rdq_addr;
  logic [DEST_W-1:0]        vpe_rdq_dest;

  // configuration cache
  logic                     cfg_event_req;
  logic [7:0]               cfg_event_index;
  logic [33:0]              cfg_event_tag;
  logic [1:0]               cfg_event_bank;
  logic                     cfg_event_grant;
  logic                     cfg_recount_req;
  logic [7:0]               cfg_recount_index;
  logic [33:0]              cfg_recount_tag;
  logic                     cfg_recount_grant;
  logic                     cfg_check_req;
  logic [7:0]               cfg_check_index;
  logic [33:0]              cfg_check_tag;
  logic                     cfg_check_grant;
  logic                     cfg_result_event;
  logic                     cfg_result_recount;
  logic                     cfg_result_check;
  logic                     cfg_result_hit;
  logic [511:0]             cfg_result_line;
  logic                     cfg_fill_done;
  logic                     cfg_idle;
  logic                     cfg_invalidate;
  logic                     cfg_rdq_valid;
  logic                     cfg_rdq_ready;
  logic [47:5]              cfg_rdq_addr;
  logic [DEST_W-1:0]        cfg_rdq_dest;

  // pending cache
  logic                     pend_lookup_valid;
  logic [15:0]              pend_lookup_vpe;
  logic                     pend_lookup_hit;
  logic [2:0]               pend_lookup_slot;
  logic [4:0]               pend_lookup_line;
  logic [7:0]               pend_lookup_line_valid;
  logic [7:0]               pend_lookup_line_filling;
  logic [2:0]               pend_query_slot;
  logic                     pend_query_slot_ok;
  logic                     pend_push_valid;
  rmw_op_t                  pend_push_op;
  logic [15:0]              pend_push_vm;
  logic [2:0]               pend_rmw_count;
  logic                     pend_rmw_idle;
  logic                     pend_line_fill_valid;
  logic [2:0]               pend_line_fill_slot;
  logic [4:0]               pend_line_fill_line;
  logic                     pend_event_alloc_valid;
  logic [15:0]              pend_event_alloc_vpe;
  logic [15:0]              pend_event_alloc_vm;
  logic [31:0]              pend_event_alloc_pt_base;
  logic [15:0]              pend_event_alloc_doorbell;
  logic                     pend_s3_hold_valid;
  logic [2:0]               pend_s3_hold_slot;
  logic [3:0][63:0]         pend_bank_word;
  logic [7:0]               pend_slot_valid;
  logic [7:0][15:0]         pend_slot_vpe;
  logic [7:0][15:0]         pend_slot_vm;
  logic [7:0][15:0]         pend_slot_doorbell;
  logic                     pend_flush_req;
  logic                     pend_flush_done;
  logic                     pend_alloc_done;
  logic                     pend_fill_done;
  logic                     pend_write_valid;
  logic [2:0]               pend_write_slot;
  logic [6:0]               pend_write_word;
  logic                     pend_write_newly_set;
  logic                     pend_write_emptied;
  logic                     pend_rdq_valid;
  logic                     pend_rdq_ready;
  logic [47:5]              pend_rdq_addr;
  logic [DEST_W-1:0]        pend_rdq_dest;
  logic                     pend_wrq_valid;
  logic                     pend_wrq_ready;
  logic [47:5]              pend_wrq_addr;
  logic [LINE_W-1:0]        pend_wrq_data;
  logic                     cmd_wrq_valid;
  logic                     cmd_wrq_ready;
  logic [47:5]              cmd_wrq_addr;
  logic [LINE_W-1:0]        cmd_wrq_data;
  logic [31:0]              cmd_wrq_strb;

  // recount
  logic                     recount_start;
  logic [15:0]              recount_vm;
  vpe_entry_t               recount_entry;
  logic                     recount_active;
  logic                     recount_done;
  logic                     recount_found;
  logic                     recount_lookup_active;
  logic [15:0]              recount_lookup_vpe;
  logic                     recount_lookup_hit;
  logic [2:0]               recount_lookup_slot;
  logic                     recount_alloc_valid;
  logic [15:0]              recount_alloc_vpe;
  logic [15:0]              recount_alloc_vm;
  logic [31:0]              recount_alloc_pt_base;
  logic [15:0]              recount_alloc_doorbell;
  logic                     recount_hold_valid;
  logic [2:0]               recount_slot;
  logic                     recount_fetch;
  logic [31:0]              recount_present;
  logic [127:0]             recount_summary;
  logic                     recount_pend_read;
  logic [6:0]               recount_pend_word;
  logic                     recount_pend_read_ok;
  logic                     recount_virq_valid;
  logic [47:0]              recount_virq_data;
  logic                     recount_virq_taken;
  logic                     recount_clear_valid;
  rmw_op_t                  recount_clear_op;
  logic                     recount_clear_taken;

  // doorbell checks
  logic                     check_clear_valid;
  logic [15:0]              check_clear_vpe;
  logic                     check_pend_read;
  logic [2:0]               check_pend_slot;
  logic [6:0]               check_pend_word;
  logic                     check_pend_grant;
  logic [7:0]               check_hold;
  logic                     checks_idle;

  // fill acceptance, from the two caches that may hold a beat back
  logic                     fill_ready_cfg;
  logic                     fill_ready_pend;

  assign fill_ready = fill_ready_cfg && fill_ready_pend;

  // output queues
  logic                     virq_push;
  logic [47:0]              virq_data;
  logic [3:0]               virq_count;
  logic                     recount_sent;
  logic                     db_push;
  logic [31:0]              db_data;
  logic                     db_space;
  logic                     db_empty;

  ingress_queue #(
    .DEPTH (INGRESS_DEPTH)
  ) u_ingress (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .its_evt_valid  (its_evt_valid),
    .its_evt_ready  (its_evt_ready),
    .its_evt_data   (its_evt_data),
    .ports_open     (ports_open),
    .count_accepted (count_evt_accepted),
    .count_rejected (count_evt_rejected),
    .cmd_hold       (cmd_hold),
    .cmd_release    (cmd_release),
    .rc_hold_set    (rc_hold_set),
    .rc_active      (rc_active),
    .rc_vpe         (rc_vpe),
    .rc_release     (rc_release),
    .older_empty    (older_empty),
    .empty          (queue_empty),
    .issue_enable   (issue_enable),
    .issue_now_ok   (issue_now_ok),
    .issue_valid    (issue_valid),
    .issue_early    (issue_early),
    .issue_entry    (issue_entry),
    .issue_event    (issue_event),
    .retire_mask    (retire_mask),
    .cancel_mask    (cancel_mask),
    .park_mask      (park_mask),
    .block_valid    (block_valid),
    .block_vpe      (block_vpe),
    .wake           (wake)
  );

  cmd_unit u_cmd (
    .clk               (clk),
    .reset             (core_reset),
    .vpe_base          (vpe_base),
    .its_cmd_valid     (its_cmd_valid),
    .its_cmd_ready     (its_cmd_ready),
    .its_cmd_data      (its_cmd_data),
    .its_rsp_valid     (its_rsp_valid),
    .its_rsp_ready     (its_rsp_ready),
    .its_rsp_data      (its_rsp_data),
    .count_command     (count_command),
    .cmd_hold          (cmd_hold),
    .cmd_release       (cmd_release),
    .rc_hold_set       (rc_hold_set),
    .rc_active         (rc_active),
    .rc_vpe            (rc_vpe),
    .rc_release        (rc_release),
    .older_empty       (older_empty),
    .queue_empty       (queue_empty),
    .pipe_idle         (pipe_idle),
    .rmw_idle          (pend_rmw_idle),
    .lookup_valid      (vpe_cmd_lookup_valid),
    .lookup_vpe        (vpe_cmd_lookup_vpe),
    .result_hit        (vpe_result_hit),
    .result_stale      (vpe_result_stale),
    .result_way        (vpe_result_way),
    .result_entry      (vpe_result_entry),
    .miss_valid        (vpe_cmd_miss_valid),
    .miss_vpe          (vpe_cmd_miss_vpe),
    .vpe_fill_done     (vpe_fill_done),
    .write_valid       (vpe_write_valid),
    .write_way         (vpe_write_way),
    .write_vpe         (vpe_write_vpe),
    .write_entry       (vpe_write_entry),
    .write_busy        (vpe_write_busy),
    .invalidate_valid  (vpe_invalidate_valid),
    .invalidate_set    (vpe_invalidate_set),
    .check_clear_valid (check_clear_valid),
    .check_clear_vpe   (check_clear_vpe),
    .checks_idle       (checks_idle),
    .recount_start     (recount_start),
    .recount_vm        (recount_vm),
    .recount_entry     (recount_entry),
    .recount_done      (recount_done),
    .recount_found     (recount_found),
    .recount_idle      (!recount_active),
    .cfg_invalidate    (cfg_invalidate),
    .cfg_idle          (cfg_idle),
    .flush_req         (pend_flush_req),
    .flush_done        (pend_flush_done),
    .axi_idle          (axi_idle),
    .db_empty          (db_empty),
    .wrq_valid         (cmd_wrq_valid),
    .wrq_ready         (cmd_wrq_ready),
    .wrq_addr          (cmd_wrq_addr),
    .wrq_data          (cmd_wrq_data),
    .wrq_strb          (cmd_wrq_strb),
    .quiesce_req       (bist_quiesce_req),
    .quiesced          (bist_quiesced),
    .ports_open        (ports_open)
  );

  event_pipe #(
    .DEPTH (INGRESS_DEPTH)
  ) u_event (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .cfg_base            (cfg_base),
    .issue_valid         (issue_valid),
    .issue_early         (issue_early),
    .issue_entry         (issue_entry),
    .issue_event         (issue_event),
    .issue_enable        (issue_enable),
    .issue_now_ok        (issue_now_ok),
    .retire_mask         (retire_mask),
    .cancel_mask         (cancel_mask),
    .park_mask           (park_mask),
    .block_valid         (block_valid),
    .block_vpe           (block_vpe),
    .wake                (wake),
    .idle                (pipe_idle),
    .vpe_lookup_valid    (vpe_event_lookup_valid),
    .vpe_lookup_vpe      (vpe_event_lookup_vpe),
    .vpe_hit             (vpe_result_hit),
    .vpe_stale           (vpe_result_stale),
    .vpe_entry           (vpe_result_entry),
    .vpe_resident_way    (vpe_result_resident_way),
    .vpe_miss_valid      (vpe_event_miss_valid),
    .vpe_miss_vpe        (vpe_event_miss_vpe),
    .vpe_fill_write_next (vpe_fill_write_next),
    .vpe_write_busy      (vpe_write_busy),
    .vpe_fill_done       (vpe_fill_done),
    .pend_lookup_valid   (pend_lookup_valid),
    .pend_lookup_vpe     (pend_lookup_vpe),
    .pend_lookup_hit     (pend_lookup_hit),
    .pend_lookup_slot    (pend_lookup_slot),
    .pend_lookup_line         (pend_lookup_line),
    .pend_lookup_line_valid   (pend_lookup_line_valid),
    .pend_lookup_line_filling (pend_lookup_line_filling),
    .query_slot          (pend_query_slot),
    .query_slot_ok       (pend_query_slot_ok),
    .push_valid          (pend_push_valid),
    .push_op             (pend_push_op),
    .push_vm             (pend_push_vm),
    .rmw_count           (pend_rmw_count),
    .line_fill_valid     (pend_line_fill_valid),
    .line_fill_slot      (pend_line_fill_slot),
    .line_fill_line      (pend_line_fill_line),
    .alloc_valid         (pend_event_alloc_valid),
    .alloc_vpe           (pend_event_alloc_vpe),
    .alloc_vm            (pend_event_alloc_vm),
    .alloc_pt_base       (pend_event_alloc_pt_base),
    .alloc_doorbell      (pend_event_alloc_doorbell),
    .s3_hold_valid       (pend_s3_hold_valid),
    .s3_hold_slot        (pend_s3_hold_slot),
    .pend_fill_done      (pend_fill_done),
    .alloc_done          (pend_alloc_done),
    .cfg_req             (cfg_event_req),
    .cfg_index           (cfg_event_index),
    .cfg_tag             (cfg_event_tag),
    .cfg_bank            (cfg_event_bank),
    .cfg_grant           (cfg_event_grant),
    .cfg_result          (cfg_result_event),
    .cfg_hit             (cfg_result_hit),
    .cfg_line            (cfg_result_line),
    .cfg_fill_done       (cfg_fill_done),
    .rc_virq_valid       (recount_virq_valid),
    .rc_virq_data        (recount_virq_data),
    .rc_virq_taken       (recount_virq_taken),
    .virq_push           (virq_push),
    .virq_data           (virq_data),
    .virq_count          (virq_count),
    .vpe_rdq_valid       (vpe_rdq_valid),
    .vpe_rdq_ready       (vpe_rdq_ready),
    .vpe_rdq_addr        (vpe_rdq_addr),
    .vpe_rdq_dest        (vpe_rdq_dest),
    .cfg_rdq_valid       (cfg_rdq_valid),
    .cfg_rdq_ready       (cfg_rdq_ready),
    .cfg_rdq_addr        (cfg_rdq_addr),
    .cfg_rdq_dest        (cfg_rdq_dest),
    .pend_rdq_valid      (pend_rdq_valid),
    .pend_rdq_ready      (pend_rdq_ready),
    .pend_rdq_addr       (pend_rdq_addr),
    .pend_rdq_dest       (pend_rdq_dest),
    .rdq_valid           (rdq_valid),
    .rdq_ready           (rdq_ready),
    .rdq_addr            (rdq_addr),
    .rdq_two_beats       (rdq_two_beats),
    .rdq_dest            (rdq_dest),
    .pend_wrq_valid      (pend_wrq_valid),
    .pend_wrq_ready      (pend_wrq_ready),
    .pend_wrq_addr       (pend_wrq_addr),
    .pend_wrq_data       (pend_wrq_data),
    .cmd_wrq_valid       (cmd_wrq_valid),
    .cmd_wrq_ready       (cmd_wrq_ready),
    .cmd_wrq_addr        (cmd_wrq_addr),
    .cmd_wrq_data        (cmd_wrq_data),
    .cmd_wrq_strb        (cmd_wrq_strb),
    .wrq_valid           (wrq_valid),
    .wrq_ready           (wrq_ready),
    .wrq_addr            (wrq_addr),
    .wrq_data            (wrq_data),
    .wrq_strb            (wrq_strb)
  );

  vpe_cache u_vpe (
    .clk                (clk),
    .reset              (core_reset),
    .vpe_base           (vpe_base),
    .event_lookup_valid (vpe_event_lookup_valid),
    .event_lookup_vpe   (vpe_event_lookup_vpe),
    .cmd_lookup_valid   (vpe_cmd_lookup_valid),
    .cmd_lookup_vpe     (vpe_cmd_lookup_vpe),
    .result_hit         (vpe_result_hit),
    .result_stale       (vpe_result_stale),
    .result_way         (vpe_result_way),
    .result_entry       (vpe_result_entry),
    .result_resident_way (vpe_result_resident_way),
    .event_miss_valid   (vpe_event_miss_valid),
    .event_miss_vpe     (vpe_event_miss_vpe),
    .cmd_miss_valid     (vpe_cmd_miss_valid),
    .cmd_miss_vpe       (vpe_cmd_miss_vpe),
    .write_valid        (vpe_write_valid),
    .write_way          (vpe_write_way),
    .write_vpe          (vpe_write_vpe),
    .write_entry        (vpe_write_entry),
    .write_busy         (vpe_write_busy),
    .invalidate_valid   (vpe_invalidate_valid),
    .invalidate_set     (vpe_invalidate_set),
    .fill_write_next    (vpe_fill_write_next),
    .fill_done          (vpe_fill_done),
    .rdq_valid          (vpe_rdq_valid),
    .rdq_ready          (vpe_rdq_ready),
    .rdq_addr           (vpe_rdq_addr),
    .rdq_dest           (vpe_rdq_dest),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_dest          (fill_dest),
    .fill_data          (fill_data),
    .bist_req           (bist_req),
    .bist_fail          (bist_fail[1:0]),
    .state_clear        (bist_state_clear)
  );

  cfg_cache u_cfg (
    .clk            (clk),
    .reset          (core_reset),
    .event_req      (cfg_event_req),
    .event_index    (cfg_event_index),
    .event_tag      (cfg_event_tag),
    .event_bank     (cfg_event_bank),
    .event_grant    (cfg_event_grant),
    .recount_req    (cfg_recount_req),
    .recount_index  (cfg_recount_index),
    .recount_tag    (cfg_recount_tag),
    .recount_grant  (cfg_recount_grant),
    .check_req      (cfg_check_req),
    .check_index    (cfg_check_index),
    .check_tag      (cfg_check_tag),
    .check_grant    (cfg_check_grant),
    .result_event   (cfg_result_event),
    .result_recount (cfg_result_recount),
    .result_check   (cfg_result_check),
    .result_hit     (cfg_result_hit),
    .result_line    (cfg_result_line),
    .fill_done      (cfg_fill_done),
    .idle           (cfg_idle),
    .invalidate_all (cfg_invalidate),
    .rdq_valid      (cfg_rdq_valid),
    .rdq_ready      (cfg_rdq_ready),
    .rdq_addr       (cfg_rdq_addr),
    .rdq_dest       (cfg_rdq_dest),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_ready_cfg (fill_ready_cfg),
    .fill_dest      (fill_dest),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .bist_req       (bist_req),
    .bist_fail      (bist_fail[6:2]),
    .state_clear    (bist_state_clear)
  );

  pend_cache u_pend (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .lookup_valid         (pend_lookup_valid),
    .lookup_vpe           (pend_lookup_vpe),
    .lookup_hit           (pend_lookup_hit),
    .lookup_slot          (pend_lookup_slot),
    .lookup_line          (pend_lookup_line),
    .lookup_line_valid    (pend_lookup_line_valid),
    .lookup_line_filling  (pend_lookup_line_filling),
    .query_slot           (pend_query_slot),
    .query_slot_ok        (pend_query_slot_ok),
    .rc_lookup_active     (recount_lookup_active),
    .rc_lookup_vpe        (recount_lookup_vpe),
    .rc_lookup_hit        (recount_lookup_hit),
    .rc_lookup_slot       (recount_lookup_slot),
    .push_valid           (pend_push_valid),
    .push_op              (pend_push_op),
    .push_vm              (pend_push_vm),
    .rmw_count            (pend_rmw_count),
    .rmw_idle             (pend_rmw_idle),
    .event_fill_valid     (pend_line_fill_valid),
    .event_fill_slot      (pend_line_fill_slot),
    .event_fill_line      (pend_line_fill_line),
    .event_alloc_valid    (pend_event_alloc_valid),
    .event_alloc_vpe      (pend_event_alloc_vpe),
    .event_alloc_vm       (pend_event_alloc_vm),
    .event_alloc_pt_base  (pend_event_alloc_pt_base),
    .event_alloc_doorbell (pend_event_alloc_doorbell),
    .s3_hold_valid        (pend_s3_hold_valid),
    .s3_hold_slot         (pend_s3_hold_slot),
    .rc_alloc_valid       (recount_alloc_valid),
    .rc_alloc_vpe         (recount_alloc_vpe),
    .rc_alloc_vm          (recount_alloc_vm),
    .rc_alloc_pt_base     (recount_alloc_pt_base),
    .rc_alloc_doorbell    (recount_alloc_doorbell),
    .rc_hold_valid        (recount_hold_valid),
    .rc_slot              (recount_slot),
    .rc_fetch             (recount_fetch),
    .rc_present           (recount_present),
    .rc_summary           (recount_summary),
    .rc_read              (recount_pend_read),
    .rc_word              (recount_pend_word),
    .rc_read_ok           (recount_pend_read_ok),
    .rc_clear_valid       (recount_clear_valid),
    .rc_clear_op          (recount_clear_op),
    .rc_clear_taken       (recount_clear_taken),
    .check_read           (check_pend_read),
    .check_slot           (check_pend_slot),
    .check_word           (check_pend_word),
    .check_grant          (check_pend_grant),
    .check_hold           (check_hold),
    .write_valid          (pend_write_valid),
    .write_slot           (pend_write_slot),
    .write_word           (pend_write_word),
    .write_newly_set      (pend_write_newly_set),
    .write_emptied        (pend_write_emptied),
    .bank_word            (pend_bank_word),
    .slot_valid           (pend_slot_valid),
    .slot_vpe             (pend_slot_vpe),
    .slot_vm              (pend_slot_vm),
    .slot_doorbell        (pend_slot_doorbell),
    .flush_req            (pend_flush_req),
    .flush_done           (pend_flush_done),
    .alloc_done           (pend_alloc_done),
    .fill_done            (pend_fill_done),
    .rdq_valid            (pend_rdq_valid),
    .rdq_ready            (pend_rdq_ready),
    .rdq_addr             (pend_rdq_addr),
    .rdq_dest             (pend_rdq_dest),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_ready_pend      (fill_ready_pend),
    .fill_dest            (fill_dest),
    .fill_data            (fill_data),
    .wrq_valid            (pend_wrq_valid),
    .wrq_ready            (pend_wrq_ready),
    .wrq_addr             (pend_wrq_addr),
    .wrq_data             (pend_wrq_data),
    .bist_req             (bist_req),
    .bist_fail            (bist_fail[10:7]),
    .state_clear          (bist_state_clear)
  );

  recount u_recount (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cfg_base       (cfg_base),
    .start          (recount_start),
    .start_vpe      (rc_vpe),
    .start_vm       (recount_vm),
    .start_target   (recount_entry.target),
    .start_pt_base  (recount_entry.pt_base),
    .start_doorbell (recount_entry.doorbell),
    .active         (recount_active),
    .done           (recount_done),
    .found          (recount_found),
    .lookup_active  (recount_lookup_active),
    .lookup_vpe     (recount_lookup_vpe),
    .lookup_hit     (recount_lookup_hit),
    .lookup_slot    (recount_lookup_slot),
    .alloc_valid    (recount_alloc_valid),
    .alloc_vpe      (recount_alloc_vpe),
    .alloc_vm       (recount_alloc_vm),
    .alloc_pt_base  (recount_alloc_pt_base),
    .alloc_doorbell (recount_alloc_doorbell),
    .hold_valid     (recount_hold_valid),
    .slot           (recount_slot),
    .fetch          (recount_fetch),
    .present        (recount_present),
    .summary        (recount_summary),
    .pend_read      (recount_pend_read),
    .pend_word      (recount_pend_word),
    .pend_read_ok   (recount_pend_read_ok),
    .bank_word      (pend_bank_word),
    .cfg_req        (cfg_recount_req),
    .cfg_index      (cfg_recount_index),
    .cfg_tag        (cfg_recount_tag),
    .cfg_grant      (cfg_recount_grant),
    .cfg_result     (cfg_result_recount),
    .cfg_hit        (cfg_result_hit),
    .cfg_line       (cfg_result_line),
    .cfg_fill_done  (cfg_fill_done),
    .virq_valid     (recount_virq_valid),
    .virq_data      (recount_virq_data),
    .virq_taken     (recount_virq_taken),
    .virq_sent      (recount_sent),
    .clear_valid    (recount_clear_valid),
    .clear_op       (recount_clear_op),
    .clear_taken    (recount_clear_taken)
  );

  doorbell_check u_dbchk (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .cfg_base        (cfg_base),
    .write_valid     (pend_write_valid),
    .write_slot      (pend_write_slot),
    .write_word      (pend_write_word),
    .write_newly_set (pend_write_newly_set),
    .write_emptied   (pend_write_emptied),
    .clear_valid     (check_clear_valid),
    .clear_vpe       (check_clear_vpe),
    .pend_read       (check_pend_read),
    .pend_slot       (check_pend_slot),
    .pend_word       (check_pend_word),
    .pend_grant      (check_pend_grant),
    .bank_word       (pend_bank_word),
    .cfg_req         (cfg_check_req),
    .cfg_index       (cfg_check_index),
    .cfg_tag         (cfg_check_tag),
    .cfg_grant       (cfg_check_grant),
    .cfg_result      (cfg_result_check),
    .cfg_hit         (cfg_result_hit),
    .cfg_line        (cfg_result_line),
    .cfg_fill_done   (cfg_fill_done),
    .slot_valid      (pend_slot_valid),
    .slot_vpe        (pend_slot_vpe),
    .slot_vm         (pend_slot_vm),
    .slot_doorbell   (pend_slot_doorbell),
    .db_push         (db_push),
    .db_data         (db_data),
    .db_space        (db_space),
    .check_hold      (check_hold),
    .idle            (checks_idle),
    .state_clear     (bist_state_clear)
  );

  out_queue u_out (
    .clk            (clk),
    .reset          (core_reset),
    .virq_push      (virq_push),
    .virq_data      (virq_data),
    .virq_count     (virq_count),
    .rd_virq_valid  (rd_virq_valid),
    .rd_virq_ready  (rd_virq_ready),
    .rd_virq_data   (rd_virq_data),
    .recount_sent   (recount_sent),
    .db_push        (db_push),
    .db_data        (db_data),
    .db_space       (db_space),
    .db_empty       (db_empty),
    .rd_db_valid    (rd_db_valid),
    .rd_db_ready    (rd_db_ready),
    .rd_db_data     (rd_db_data),
    .count_virq     (count_virq),
    .count_doorbell (count_doorbell)
  );

  // STATUS
  assign status_ports_open = ports_open;
  assign status_recount = recount_active;
  assign status_check_pending = !checks_idle;

  // PERIPHERY UNITS
  axi_master u_axi (
    .clk            (clk),
    .rst_sync_n     (rst_core_sync_n),
    .por_sync_n     (rst_por_sync_n),
    .drain_done     (axi_drain_done),
    .rdq_valid      (rdq_valid),
    .rdq_ready      (rdq_ready),
    .rdq_addr       (rdq_addr),
    .rdq_two_beats  (rdq_two_beats),
    .rdq_dest       (rdq_dest),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_dest      (fill_dest),
    .fill_beat      (fill_beat),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .wrq_valid      (wrq_valid),
    .wrq_ready      (wrq_ready),
    .wrq_addr       (wrq_addr),
    .wrq_data       (wrq_data),
    .wrq_strb       (wrq_strb),
    .idle           (axi_idle),
    .error          (axi_error),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  ring_if u_ring (
    .clk_ring        (clk_ring),
    .rst_ring_sync_n (rst_ring_sync_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (clk),
    .core_reset      (core_reset),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata)
  );

  reg_file u_regs (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_done             (reg_done),
    .reg_error            (reg_error),
    .reg_rdata            (reg_rdata),
    .cfg_base             (cfg_base),
    .vpe_base             (vpe_base),
    .count_evt_accepted   (count_evt_accepted),
    .count_evt_rejected   (count_evt_rejected),
    .count_virq           (count_virq),
    .count_doorbell       (count_doorbell),
    .count_command        (count_command),
    .count_axi_error      (axi_error),
    .status_ports_open    (status_ports_open),
    .status_recount       (status_recount),
    .status_axi_idle      (axi_idle),
    .status_check_pending (status_check_pending),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .bist_fail_map        (bist_fail_map)
  );

  mbist u_mbist (
    .clk          (clk),
    .reset        (core_reset),
    .start        (bist_start),
    .quiesce_req  (bist_quiesce_req),
    .quiesced     (bist_quiesced),
    .axi_idle     (axi_idle),
    .state_clear  (bist_state_clear),
    .bist_req     (bist_req),
    .bist_fail    (bist_fail),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail_map     (bist_fail_map)
  );

  // SCAN
  // Chains are stitched after placement, which rewires scan_out.
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, fill_last, recount_entry.resident};

endmodule
