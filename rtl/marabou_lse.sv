module marabou_lse #(
  parameter  int HEADER_CONTEXTS = 12,
  localparam int CW = $clog2(HEADER_CONTEXTS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  output logic [3:0]   m_axis_tdest,
  output logic [3:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_stop_n;
  logic core_rst_n;
  logic port_rst_n;
  logic axil_stop_n;
  logic axil_stop_clk_n;
  logic axil_rst_n;
  logic either_reset_released;

  // Each reset alone takes effect at clock edges of its own domain. A core reset alone stops the port stages and
  // the register stage at core_stop_n and clears the core two cycles later, so that no port takes a transfer once
  // the core is in reset and no register outside the core reads one that is being cleared. A register interface
  // reset alone stops the AXI4-Lite stage at axil_stop_n, the core sees that stop on clk (axil_stop_clk_n) and
  // ignores the handshake from then on, and the stage is cleared two register cycles after its stop. Both resets
  // together clear everything at once.
  assign either_reset_released = rst_n | s_axil_aresetn;

  lse_reset_sync u_reset_core (
    .clk           (clk),
    .rst_async_n   (either_reset_released),
    .rst_request_n (rst_n),
    .rst_test_n    (rst_n),
    .test_mode     (test_mode),
    .rst_sync_n    (core_stop_n)
  );

  lse_reset_sync u_reset_core_delay (
    .clk           (clk),
    .rst_async_n   (either_reset_released),
    .rst_request_n (core_stop_n),
    .rst_test_n    (rst_n),
    .test_mode     (test_mode),
    .rst_sync_n    (core_rst_n)
  );

  lse_reset_sync u_reset_port (
    .clk           (clk),
    .rst_async_n   (either_reset_released),
    .rst_request_n (1'b1),
    .rst_test_n    (either_reset_released),
    .test_mode     (test_mode),
    .rst_sync_n    (port_rst_n)
  );

  lse_reset_sync u_reset_axil (
    .clk           (s_axil_aclk),
    .rst_async_n   (either_reset_released),
    .rst_request_n (s_axil_aresetn),
    .rst_test_n    (s_axil_aresetn),
    .test_mode     (test_mode),
    .rst_sync_n    (axil_stop_n)
  );

  lse_reset_sync u_reset_axil_delay (
    .clk           (s_axil_aclk),
    .rst_async_n   (either_reset_released),
    .rst_request_n (axil_stop_n),
    .rst_test_n    (s_axil_aresetn),
    .test_mode     (test_mode),
    .rst_sync_n    (axil_rst_n)
  );

  // the register stage's stop on clk; s_axil_aclk is related to clk, so this samples a timed signal
  lse_reset_sync u_reset_handshake_core (
    .clk           (clk),
    .rst_async_n   (either_reset_released),
    .rst_request_n (axil_stop_n),
    .rst_test_n    (s_axil_aresetn),
    .test_mode     (test_mode),
    .rst_sync_n    (axil_stop_clk_n)
  );

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // configuration and events
  logic        cfg_fwd_en;
  logic        cfg_ttl_pipe;
  logic [3:0]  cfg_exc_port;
  logic [2:0]  cfg_exc_tc;
  logic        cfg_stack_exc;
  logic        event_frame_in;
  logic        event_frame_out;
  logic        event_aborted;
  logic        event_lookup;
  logic        event_outcome_valid;
  logic [2:0]  event_outcome;

  // table commands
  logic        table_request;
  logic        table_select;
  logic        table_write;
  logic [11:0] table_index;
  logic [63:0] table_wdata;
  logic        table_ack;
  logic [63:0] table_rdata;
  logic        table_busy;

  // memory test
  logic        bist_request;
  logic        bist_pending;
  logic        bist_running;
  logic        bist_done;
  logic        bist_any_fail;
  logic [13:0] bist_result;
  logic        bist_en;
  logic        bist_men_1p;
  logic        bist_men_2p;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_check;
  logic        bist_clear;
  logic [13:0] bist_fail;
  logic        drained;

  // status
  logic        frame_busy;
  logic        ingress_busy;
  logic        lookup_idle;

  // frame fifo
  logic         fifo_write;
  logic [127:0] fifo_write_data;
  logic [8:0]   fifo_write_pointer;
  logic         fifo_room;
  logic         fifo_read;
  logic [8:0]   fifo_read_pointer;
  logic [127:0] fifo_read_data;

  // header record from ingress
  logic             allocate;
  logic [CW-1:0]    allocate_index;
  logic [CW:0]      used_count;
  logic             record_write;
  logic [CW-1:0]    record_index;
  logic [1:0]       record_kind;
  logic             record_vlan;
  logic [3:0][31:0] record_entry;
  logic [3:0]       record_entry_whole;
  logic             record_ip_whole;
  logic [3:0]       record_ip_version;
  logic [7:0]       record_ip_ttl;
  logic [7:0]       record_ip_proto;
  logic [15:0]      record_ip_checksum;
  logic             end_write;
  logic [CW-1:0]    end_index;
  logic [7:0]       end_position;
  logic [3:0]       end_count;

  // contexts toward the lookup
  logic             lookup_valid;
  logic [CW-1:0]    lookup_index;
  logic [1:0]       lookup_kind;
  logic             lookup_vlan;
  logic [3:0][31:0] lookup_entry;
  logic [3:0]       lookup_entry_whole;
  logic             lookup_ip_whole;
  logic [3:0]       lookup_ip_version;
  logic [7:0]       lookup_ip_ttl;
  logic [7:0]       lookup_ip_proto;
  logic [15:0]      lookup_ip_checksum;
  logic             lookup_take;
  logic [CW-1:0]    read_index;
  logic [1:0]       read_kind;
  logic             read_vlan;
  logic [3:0][31:0] read_entry;
  logic [3:0]       read_entry_whole;
  logic             read_ip_whole;
  logic [3:0]       read_ip_version;
  logic [7:0]       read_ip_ttl;
  logic [7:0]       read_ip_proto;
  logic [15:0]      read_ip_checksum;

  // lookup to action
  logic          finish_stage_valid;
  logic          finish_valid;
  logic          finish_command;
  logic          finish_write;
  logic [CW-1:0] finish_index;
  logic [1:0]    finish_level;
  logic [7:0]    finish_new_ttl;
  logic [2:0]    finish_tc;
  logic          finish_bottom;
  logic [2:0]    finish_outcome;
  logic [1:0]    finish_operation;
  logic [3:0]    finish_port;
  logic [19:0]   finish_label;
  logic [9:0]    finish_tunnel;
  logic [16:0]   finish_partial;
  logic [7:0]    finish_proto;
  logic          tunnel_ack;
  logic [63:0]   tunnel_rdata;
  logic          action_busy;

  // result record
  logic             result_write;
  logic [CW-1:0]    result_index;
  logic [1:0]       result_action;
  logic [2:0]       result_outcome;
  logic [3:0]       result_port;
  logic [2:0]       result_tc;
  logic [2:0]       result_skip;
  logic [1:0]       result_new_count;
  logic [1:0][31:0] result_new_entry;
  logic             result_ethertype_ipv4;
  logic             result_patch_exposed_ttl;
  logic [7:0]       result_exposed_ttl;
  logic             result_patch_ip;
  logic [7:0]       result_ip_ttl;
  logic [15:0]      result_ip_checksum;

  // realigner side of the contexts
  logic             context_empty;
  logic [CW-1:0]    fetch_index;
  logic             fetch_end_valid;
  logic [7:0]       fetch_end_position;
  logic             head_ready;
  logic             head_vlan;
  logic [3:0]       head_end_count;
  logic [1:0]       head_action;
  logic [2:0]       head_outcome;
  logic [3:0]       head_port;
  logic [2:0]       head_tc;
  logic [2:0]       head_skip;
  logic [1:0]       head_new_count;
  logic [1:0][31:0] head_new_entry;
  logic             head_ethertype_ipv4;
  logic             head_patch_exposed_ttl;
  logic [7:0]       head_exposed_ttl;
  logic             head_patch_ip;
  logic [7:0]       head_ip_ttl;
  logic [15:0]      head_ip_checksum;
  logic             free_head;

  // realigner to egress
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [3:0]   beat_port;
  logic [2:0]   beat_tc;
  logic         beat_accept;

  lse_regs u_regs (
    .clk                 (clk),
    .s_axil_aclk         (s_axil_aclk),
    .core_rst_n          (core_rst_n),
    .port_rst_n          (port_rst_n),
    .axil_rst_n          (axil_rst_n),
    .axil_stop_n         (axil_stop_n),
    .axil_stop_clk_n     (axil_stop_clk_n),
    .core_stop_n         (core_stop_n),
    .scan_en             (scan_en),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .cfg_fwd_en          (cfg_fwd_en),
    .cfg_ttl_pipe        (cfg_ttl_pipe),
    .cfg_exc_port        (cfg_exc_port),
    .cfg_exc_tc          (cfg_exc_tc),
    .cfg_stack_exc       (cfg_stack_exc),
    .table_request       (table_request),
    .table_select        (table_select),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_wdata         (table_wdata),
    .table_ack           (table_ack),
    .table_rdata         (table_rdata),
    .table_busy          (table_busy),
    .bist_request        (bist_request),
    .bist_pending        (bist_pending),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_any_fail),
    .bist_result         (bist_result),
    .core_busy           (frame_busy),
    .event_frame_in      (event_frame_in),
    .event_frame_out     (event_frame_out),
    .event_aborted       (event_aborted),
    .event_lookup        (event_lookup),
    .event_outcome_valid (event_outcome_valid),
    .event_outcome       (event_outcome)
  );

  // bist starts only on a drained block
  assign drained = !frame_busy && lookup_idle && !table_busy;

  lse_mbist u_mbist (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .bist_request (bist_request),
    .drained      (drained),
    .pending      (bist_pending),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_any_fail),
    .result       (bist_result),
    .bist_en      (bist_en),
    .bist_men_1p  (bist_men_1p),
    .bist_men_2p  (bist_men_2p),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  lse_ingress #(
    .HEADER_CONTEXTS (HEADER_CONTEXTS)
  ) u_ingress (
    .clk                (clk),
    .core_stop_n        (core_stop_n),
    .core_rst_n         (core_rst_n),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .cfg_fwd_en         (cfg_fwd_en),
    .event_frame_in     (event_frame_in),
    .busy               (ingress_busy),
    .fifo_write         (fifo_write),
    .fifo_write_data    (fifo_write_data),
    .fifo_write_address (fifo_write_pointer[7:0]),
    .fifo_room          (fifo_room),
    .allocate           (allocate),
    .allocate_index     (allocate_index),
    .used_count         (used_count),
    .record_write       (record_write),
    .record_index       (record_index),
    .record_kind        (record_kind),
    .record_vlan        (record_vlan),
    .record_entry       (record_entry),
    .record_entry_whole (record_entry_whole),
    .record_ip_whole    (record_ip_whole),
    .record_ip_version  (record_ip_version),
    .record_ip_ttl      (record_ip_ttl),
    .record_ip_proto    (record_ip_proto),
    .record_ip_checksum (record_ip_checksum),
    .end_write          (end_write),
    .end_index          (end_index),
    .end_position       (end_position),
    .end_count          (end_count)
  );

  lse_frame_fifo u_frame_fifo (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (fifo_write),
    .write_data    (fifo_write_data),
    .write_pointer (fifo_write_pointer),
    .room          (fifo_room),
    .read_request  (fifo_read),
    .read_pointer  (fifo_read_pointer),
    .read_data     (fifo_read_data),
    .bist_en       (bist_en),
    .bist_men      (bist_men_2p),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[13:10])
  );

  lse_context_store #(
    .HEADER_CONTEXTS (HEADER_CONTEXTS)
  ) u_contexts (
    .clk                      (clk),
    .core_rst_n               (core_rst_n),
    .scan_en                  (scan_en),
    .allocate                 (allocate),
    .allocate_index           (allocate_index),
    .used_count               (used_count),
    .record_write             (record_write),
    .record_index             (record_index),
    .record_kind              (record_kind),
    .record_vlan              (record_vlan),
    .record_entry             (record_entry),
    .record_entry_whole       (record_entry_whole),
    .record_ip_whole          (record_ip_whole),
    .record_ip_version        (record_ip_version),
    .record_ip_ttl            (record_ip_ttl),
    .record_ip_proto          (record_ip_proto),
    .record_ip_checksum       (record_ip_checksum),
    .end_write                (end_write),
    .end_index                (end_index),
    .end_position             (end_position),
    .end_count                (end_count),
    .lookup_valid             (lookup_valid),
    .lookup_index             (lookup_index),
    .lookup_kind              (lookup_kind),
    .lookup_vlan              (lookup_vlan),
    .lookup_entry             (lookup_entry),
    .lookup_entry_whole       (lookup_entry_whole),
    .lookup_ip_whole          (lookup_ip_whole),
    .lookup_ip_version        (lookup_ip_version),
    .lookup_ip_ttl            (lookup_ip_ttl),
    .lookup_ip_proto          (lookup_ip_proto),
    .lookup_ip_checksum       (lookup_ip_checksum),
    .lookup_take              (lookup_take),
    .read_index               (read_index),
    .read_kind                (read_kind),
    .read_vlan                (read_vlan),
    .read_entry               (read_entry),
    .read_entry_whole         (read_entry_whole),
    .read_ip_whole            (read_ip_whole),
    .read_ip_version          (read_ip_version),
    .read_ip_ttl              (read_ip_ttl),
    .read_ip_proto            (read_ip_proto),
    .read_ip_checksum         (read_ip_checksum),
    .result_write             (result_write),
    .result_index             (result_index),
    .result_action            (result_action),
    .result_outcome           (result_outcome),
    .result_port              (result_port),
    .result_tc                (result_tc),
    .result_skip              (result_skip),
    .result_new_count         (result_new_count),
    .result_new_entry         (result_new_entry),
    .result_ethertype_ipv4    (result_ethertype_ipv4),
    .result_patch_exposed_ttl (result_patch_exposed_ttl),
    .result_exposed_ttl       (result_exposed_ttl),
    .result_patch_ip          (result_patch_ip),
    .result_ip_ttl            (result_ip_ttl),
    .result_ip_checksum       (result_ip_checksum),
    .fetch_index              (fetch_index),
    .fetch_end_valid          (fetch_end_valid),
    .fetch_end_position       (fetch_end_position),
    .head_ready               (head_ready),
    .head_vlan                (head_vlan),
    .head_end_count           (head_end_count),
    .head_action              (head_action),
    .head_outcome             (head_outcome),
    .head_port                (head_port),
    .head_tc                  (head_tc),
    .head_skip                (head_skip),
    .head_new_count           (head_new_count),
    .head_new_entry           (head_new_entry),
    .head_ethertype_ipv4      (head_ethertype_ipv4),
    .head_patch_exposed_ttl   (head_patch_exposed_ttl),
    .head_exposed_ttl         (head_exposed_ttl),
    .head_patch_ip            (head_patch_ip),
    .head_ip_ttl              (head_ip_ttl),
    .head_ip_checksum         (head_ip_checksum),
    .free_head                (free_head),
    .empty                    (context_empty)
  );

  lse_lookup #(
    .HEADER_CONTEXTS (HEADER_CONTEXTS)
  ) u_lookup (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_ttl_pipe       (cfg_ttl_pipe),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_kind        (lookup_kind),
    .lookup_entry       (lookup_entry),
    .lookup_entry_whole (lookup_entry_whole),
    .lookup_take        (lookup_take),
    .read_index         (read_index),
    .read_entry         (read_entry),
    .read_entry_whole   (read_entry_whole),
    .read_ip_whole      (read_ip_whole),
    .read_ip_version    (read_ip_version),
    .read_ip_ttl        (read_ip_ttl),
    .read_ip_proto      (read_ip_proto),
    .read_ip_checksum   (read_ip_checksum),
    .table_request      (table_request),
    .table_select       (table_select),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_wdata        (table_wdata),
    .table_ack          (table_ack),
    .table_rdata        (table_rdata),
    .lookup_event       (event_lookup),
    .idle               (lookup_idle),
    .finish_stage_valid (finish_stage_valid),
    .finish_valid       (finish_valid),
    .finish_command     (finish_command),
    .finish_write       (finish_write),
    .finish_index       (finish_index),
    .finish_level       (finish_level),
    .finish_new_ttl     (finish_new_ttl),
    .finish_tc          (finish_tc),
    .finish_bottom      (finish_bottom),
    .finish_outcome     (finish_outcome),
    .finish_operation   (finish_operation),
    .finish_port        (finish_port),
    .finish_label       (finish_label),
    .finish_tunnel      (finish_tunnel),
    .finish_partial     (finish_partial),
    .finish_proto       (finish_proto),
    .tunnel_ack         (tunnel_ack),
    .tunnel_rdata       (tunnel_rdata),
    .action_busy        (action_busy),
    .bist_en            (bist_en),
    .bist_men           (bist_men_1p),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_check         (bist_check),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[7:0])
  );

  lse_action #(
    .HEADER_CONTEXTS (HEADER_CONTEXTS)
  ) u_action (
    .clk                      (clk),
    .core_rst_n               (core_rst_n),
    .scan_en                  (scan_en),
    .cfg_ttl_pipe             (cfg_ttl_pipe),
    .cfg_exc_port             (cfg_exc_port),
    .cfg_exc_tc               (cfg_exc_tc),
    .cfg_stack_exc            (cfg_stack_exc),
    .finish_stage_valid       (finish_stage_valid),
    .finish_valid             (finish_valid),
    .finish_command           (finish_command),
    .finish_write             (finish_write),
    .finish_index             (finish_index),
    .finish_level             (finish_level),
    .finish_new_ttl           (finish_new_ttl),
    .finish_tc                (finish_tc),
    .finish_bottom            (finish_bottom),
    .finish_outcome           (finish_outcome),
    .finish_operation         (finish_operation),
    .finish_port              (finish_port),
    .finish_label             (finish_label),
    .finish_tunnel            (finish_tunnel),
    .finish_partial           (finish_partial),
    .finish_proto             (finish_proto),
    .table_wdata              (table_wdata),
    .tunnel_ack               (tunnel_ack),
    .tunnel_rdata             (tunnel_rdata),
    .action_busy              (action_busy),
    .result_write             (result_write),
    .result_index             (result_index),
    .result_action            (result_action),
    .result_outcome           (result_outcome),
    .result_port              (result_port),
    .result_tc                (result_tc),
    .result_skip              (result_skip),
    .result_new_count         (result_new_count),
    .result_new_entry         (result_new_entry),
    .result_ethertype_ipv4    (result_ethertype_ipv4),
    .result_patch_exposed_ttl (result_patch_exposed_ttl),
    .result_exposed_ttl       (result_exposed_ttl),
    .result_patch_ip          (result_patch_ip),
    .result_ip_ttl            (result_ip_ttl),
    .result_ip_checksum       (result_ip_checksum),
    .bist_en                  (bist_en),
    .bist_men                 (bist_men_1p),
    .bist_wen                 (bist_wen),
    .bist_ren                 (bist_ren),
    .bist_addr                (bist_addr),
    .bist_pattern             (bist_pattern),
    .bist_check               (bist_check),
    .bist_clear               (bist_clear),
    .bist_fail                (bist_fail[9:8])
  );

  lse_realigner #(
    .HEADER_CONTEXTS (HEADER_CONTEXTS)
  ) u_realigner (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .fifo_read              (fifo_read),
    .fifo_write_pointer     (fifo_write_pointer),
    .fifo_read_pointer      (fifo_read_pointer),
    .fifo_read_data         (fifo_read_data),
    .context_empty          (context_empty),
    .fetch_index            (fetch_index),
    .fetch_end_valid        (fetch_end_valid),
    .fetch_end_position     (fetch_end_position),
    .head_ready             (head_ready),
    .head_vlan              (head_vlan),
    .head_end_count         (head_end_count),
    .head_action            (head_action),
    .head_outcome           (head_outcome),
    .head_port              (head_port),
    .head_tc                (head_tc),
    .head_skip              (head_skip),
    .head_new_count         (head_new_count),
    .head_new_entry         (head_new_entry),
    .head_ethertype_ipv4    (head_ethertype_ipv4),
    .head_patch_exposed_ttl (head_patch_exposed_ttl),
    .head_exposed_ttl       (head_exposed_ttl),
    .head_patch_ip          (head_patch_ip),
    .head_ip_ttl            (head_ip_ttl),
    .head_ip_checksum       (head_ip_checksum),
    .free_head              (free_head),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_keep              (beat_keep),
    .beat_last              (beat_last),
    .beat_port              (beat_port),
    .beat_tc                (beat_tc),
    .beat_accept            (beat_accept),
    .event_outcome_valid    (event_outcome_valid),
    .event_outcome          (event_outcome)
  );

  lse_egress u_egress (
    .clk             (clk),
    .core_stop_n     (core_stop_n),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_last       (beat_last),
    .beat_port       (beat_port),
    .beat_tc         (beat_tc),
    .beat_accept     (beat_accept),
    .ingress_busy    (ingress_busy),
    .context_empty   (context_empty),
    .frame_busy      (frame_busy),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdest    (m_axis_tdest),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .event_frame_out (event_frame_out),
    .event_aborted   (event_aborted)
  );

endmodule
