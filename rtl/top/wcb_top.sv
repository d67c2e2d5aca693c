// Top level of Bagworm-WCB: eight partitions under a north band that holds the
// crossbar from the two mesh ports, the request path to the schedulers and the
// register block. Every signal between the band and a partition is driven and
// taken by registers on both sides.
module wcb_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         mesh0_valid,
  input  logic [34:0]  mesh0_addr,
  input  logic [255:0] mesh0_data,
  input  logic [31:0]  mesh0_be,
  input  logic [7:0]   mesh0_id,
  output logic         mesh0_ready,
  input  logic         mesh1_valid,
  input  logic [34:0]  mesh1_addr,
  input  logic [255:0] mesh1_data,
  input  logic [31:0]  mesh1_be,
  input  logic [7:0]   mesh1_id,
  output logic         mesh1_ready,
  output logic         sched0_valid,
  output logic         sched0_write,
  output logic [30:0]  sched0_addr,
  output logic [5:0]   sched0_tag,
  input  logic         sched0_ready,
  output logic         sched1_valid,
  output logic         sched1_write,
  output logic [30:0]  sched1_addr,
  output logic [5:0]   sched1_tag,
  input  logic         sched1_ready,
  output logic         sched2_valid,
  output logic         sched2_write,
  output logic [30:0]  sched2_addr,
  output logic [5:0]   sched2_tag,
  input  logic         sched2_ready,
  output logic         sched3_valid,
  output logic         sched3_write,
  output logic [30:0]  sched3_addr,
  output logic [5:0]   sched3_tag,
  input  logic         sched3_ready,
  output logic         sched4_valid,
  output logic         sched4_write,
  output logic [30:0]  sched4_addr,
  output logic [5:0]   sched4_tag,
  input  logic         sched4_ready,
  output logic         sched5_valid,
  output logic         sched5_write,
  output logic [30:0]  sched5_addr,
  output logic [5:0]   sched5_tag,
  input  logic         sched5_ready,
  output logic         sched6_valid,
  output logic         sched6_write,
  output logic [30:0]  sched6_addr,
  output logic [5:0]   sched6_tag,
  input  logic         sched6_ready,
  output logic         sched7_valid,
  output logic         sched7_write,
  output logic [30:0]  sched7_addr,
  output logic [5:0]   sched7_tag,
  input  logic         sched7_ready,
  input  logic         ret0_valid,
  input  logic         ret0_beat,
  input  logic [5:0]   ret0_tag,
  input  logic [319:0] ret0_data,
  input  logic         ret1_valid,
  input  logic         ret1_beat,
  input  logic [5:0]   ret1_tag,
  input  logic [319:0] ret1_data,
  input  logic         ret2_valid,
  input  logic         ret2_beat,
  input  logic [5:0]   ret2_tag,
  input  logic [319:0] ret2_data,
  input  logic         ret3_valid,
  input  logic         ret3_beat,
  input  logic [5:0]   ret3_tag,
  input  logic [319:0] ret3_data,
  input  logic         ret4_valid,
  input  logic         ret4_beat,
  input  logic [5:0]   ret4_tag,
  input  logic [319:0] ret4_data,
  input  logic         ret5_valid,
  input  logic         ret5_beat,
  input  logic [5:0]   ret5_tag,
  input  logic [319:0] ret5_data,
  input  logic         ret6_valid,
  input  logic         ret6_beat,
  input  logic [5:0]   ret6_tag,
  input  logic [319:0] ret6_data,
  input  logic         ret7_valid,
  input  logic         ret7_beat,
  input  logic [5:0]   ret7_tag,
  input  logic [319:0] ret7_data,
  output logic         drain0_valid,
  output logic         drain0_beat,
  output logic [319:0] drain0_data,
  input  logic         drain0_credit,
  output logic         drain1_valid,
  output logic         drain1_beat,
  output logic [319:0] drain1_data,
  input  logic         drain1_credit,
  output logic         drain2_valid,
  output logic         drain2_beat,
  output logic [319:0] drain2_data,
  input  logic         drain2_credit,
  output logic         drain3_valid,
  output logic         drain3_beat,
  output logic [319:0] drain3_data,
  input  logic         drain3_credit,
  output logic         drain4_valid,
  output logic         drain4_beat,
  output logic [319:0] drain4_data,
  input  logic         drain4_credit,
  output logic         drain5_valid,
  output logic         drain5_beat,
  output logic [319:0] drain5_data,
  input  logic         drain5_credit,
  output logic         drain6_valid,
  output logic         drain6_beat,
  output logic [319:0] drain6_data,
  input  logic         drain6_credit,
  output logic         drain7_valid,
  output logic         drain7_beat,
  output logic [319:0] drain7_data,
  input  logic         drain7_credit,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic [7:0]   slice_rst_n;
  logic [7:0]   band_rst_n;
  logic         east_rst_n;
  logic         core_reset_flag;
  logic         axi_logic_rst_n;

  logic [1:0]   head_valid;
  logic [2:0]   head_slice [2];
  logic [31:0]  head_addr [2];
  logic [255:0] head_data [2];
  logic [31:0]  head_be [2];
  logic [7:0]   head_id [2];
  logic [1:0]   head_pop;
  logic [7:0]   port_request [2];
  logic [7:0]   port_grant [2];
  logic [7:0]   spine_target [2];
  logic [31:0]  spine_addr [2];
  logic [255:0] spine_data [2];
  logic [31:0]  spine_be [2];
  logic [7:0]   spine_id [2];

  logic [7:0]   feed_valid;
  logic [31:0]  feed_addr [8];
  logic [255:0] feed_data [8];
  logic [31:0]  feed_be [8];
  logic [7:0]   feed_id [8];
  logic [7:0]   feed_credit;

  logic [7:0]   req_valid;
  logic [7:0]   req_write;
  logic [30:0]  req_addr [8];
  logic [5:0]   req_tag [8];
  logic [7:0]   req_credit;
  logic [7:0]   lane_valid;
  logic [7:0]   lane_write;
  logic [30:0]  lane_addr [8];
  logic [5:0]   lane_tag [8];
  logic [7:0]   lane_credit;
  logic [7:0]   sched_valid;
  logic [7:0]   sched_write;
  logic [30:0]  sched_addr [8];
  logic [5:0]   sched_tag [8];
  logic [7:0]   sched_ready;

  logic [7:0]   map [8];
  logic [6:0]   high_watermark;
  logic [15:0]  age_period;
  logic         flush_request;
  logic [7:0]   flush_busy;
  logic [7:0]   event_valid;
  logic [7:0]   event_ready;
  logic [30:0]  event_tag [8];
  logic [7:0]   event_id [8];
  logic [9:0]   event_devices [8];
  logic [7:0]   event_uncorrectable;
  logic [7:0]   event_dropped;
  logic [7:0]   two_mark_decode;
  logic [7:0]   stale_return;

  logic         core_down;
  logic         request_toggle;
  logic         request_write;
  logic [9:0]   write_address;
  logic [9:0]   read_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         ack_toggle;
  logic [31:0]  response_data;
  logic         irq_core;
  logic         log_pop;
  logic [4:0]   log_count;
  logic [2:0]   head_event_slice;
  logic [7:0]   head_event_id;
  logic [9:0]   head_event_devices;
  logic         head_event_uncorrectable;
  logic [30:0]  head_event_tag;
  logic [3:0]   lost_count;

  // Resets
  wcb_reset_control u_reset_control (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .slice_rst_n      (slice_rst_n),
    .band_rst_n       (band_rst_n),
    .east_rst_n       (east_rst_n),
    .core_reset_flag  (core_reset_flag),
    .axi_logic_rst_n  (axi_logic_rst_n)
  );

  // Mesh ports
  wcb_mesh_port u_mesh_port0 (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .mesh_valid    (mesh0_valid),
    .mesh_addr     (mesh0_addr),
    .mesh_data     (mesh0_data),
    .mesh_be       (mesh0_be),
    .mesh_id       (mesh0_id),
    .mesh_ready    (mesh0_ready),
    .head_valid    (head_valid[0]),
    .head_slice    (head_slice[0]),
    .head_addr     (head_addr[0]),
    .head_data     (head_data[0]),
    .head_be       (head_be[0]),
    .head_id       (head_id[0]),
    .head_pop      (head_pop[0])
  );

  wcb_mesh_port u_mesh_port1 (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .mesh_valid    (mesh1_valid),
    .mesh_addr     (mesh1_addr),
    .mesh_data     (mesh1_data),
    .mesh_be       (mesh1_be),
    .mesh_id       (mesh1_id),
    .mesh_ready    (mesh1_ready),
    .head_valid    (head_valid[1]),
    .head_slice    (head_slice[1]),
    .head_addr     (head_addr[1]),
    .head_data     (head_data[1]),
    .head_be       (head_be[1]),
    .head_id       (head_id[1]),
    .head_pop      (head_pop[1])
  );

  // Crossbar arbitration, one arbiter for each slice
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign port_request[p] = head_valid[p] ? (8'h1 << head_slice[p]) : 8'h0;
    assign head_pop[p] = |port_grant[p];
  end

  for (genvar s = 0; s < 8; s++) begin : g_arbiter
    wcb_slice_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (east_rst_n),
      .request0    (port_request[0][s]),
      .request1    (port_request[1][s]),
      .feed_credit (feed_credit[s]),
      .grant0      (port_grant[0][s]),
      .grant1      (port_grant[1][s])
    );
  end

  // Spines west along the band
  for (genvar p = 0; p < 2; p++) begin : g_spine
    wcb_spine u_spine (
      .clk           (clk),
      .rst_n         (east_rst_n),
      .scan_en       (scan_en),
      .grant         (port_grant[p]),
      .head_addr     (head_addr[p]),
      .head_data     (head_data[p]),
      .head_be       (head_be[p]),
      .head_id       (head_id[p]),
      .middle_target (spine_target[p]),
      .middle_addr   (spine_addr[p]),
      .middle_data   (spine_data[p]),
      .middle_be     (spine_be[p]),
      .middle_id     (spine_id[p])
    );
  end

  // Feed registers above the slices
  for (genvar s = 0; s < 8; s++) begin : g_feed
    wcb_feed u_feed (
      .clk         (clk),
      .rst_n       (band_rst_n[s]),
      .scan_en     (scan_en),
      .select0     (spine_target[0][s]),
      .spine0_addr (spine_addr[0]),
      .spine0_data (spine_data[0]),
      .spine0_be   (spine_be[0]),
      .spine0_id   (spine_id[0]),
      .select1     (spine_target[1][s]),
      .spine1_addr (spine_addr[1]),
      .spine1_data (spine_data[1]),
      .spine1_be   (spine_be[1]),
      .spine1_id   (spine_id[1]),
      .feed_valid  (feed_valid[s]),
      .feed_addr   (feed_addr[s]),
      .feed_data   (feed_data[s]),
      .feed_be     (feed_be[s]),
      .feed_id     (feed_id[s])
    );
  end

  // Request path, one register stage for each half of the band crossed
  for (genvar s = 0; s < 8; s++) begin : g_request
    wcb_request_lane #(
      .STAGES (s / 4)
    ) u_lane (
      .clk         (clk),
      .rst_n       (band_rst_n[s]),
      .scan_en     (scan_en),
      .req_valid   (req_valid[s]),
      .req_write   (req_write[s]),
      .req_addr    (req_addr[s]),
      .req_tag     (req_tag[s]),
      .req_credit  (req_credit[s]),
      .lane_valid  (lane_valid[s]),
      .lane_write  (lane_write[s]),
      .lane_addr   (lane_addr[s]),
      .lane_tag    (lane_tag[s]),
      .lane_credit (lane_credit[s])
    );

    wcb_request_queue u_queue (
      .clk           (clk),
      .rst_n         (band_rst_n[0]),
      .scan_en       (scan_en),
      .in_valid      (lane_valid[s]),
      .in_write      (lane_write[s]),
      .in_addr       (lane_addr[s]),
      .in_tag        (lane_tag[s]),
      .sched_valid   (sched_valid[s]),
      .sched_write   (sched_write[s]),
      .sched_addr    (sched_addr[s]),
      .sched_tag     (sched_tag[s]),
      .sched_ready   (sched_ready[s]),
      .credit        (lane_credit[s])
    );
  end

  // Scheduler ports
  assign sched_ready[0] = sched0_ready;
  assign sched_ready[1] = sched1_ready;
  assign sched_ready[2] = sched2_ready;
  assign sched_ready[3] = sched3_ready;
  assign sched_ready[4] = sched4_ready;
  assign sched_ready[5] = sched5_ready;
  assign sched_ready[6] = sched6_ready;
  assign sched_ready[7] = sched7_ready;

  assign sched0_valid = sched_valid[0];
  assign sched0_write = sched_write[0];
  assign sched0_addr = sched_addr[0];
  assign sched0_tag = sched_tag[0];

  assign sched1_valid = sched_valid[1];
  assign sched1_write = sched_write[1];
  assign sched1_addr = sched_addr[1];
  assign sched1_tag = sched_tag[1];

  assign sched2_valid = sched_valid[2];
  assign sched2_write = sched_write[2];
  assign sched2_addr = sched_addr[2];
  assign sched2_tag = sched_tag[2];

  assign sched3_valid = sched_valid[3];
  assign sched3_write = sched_write[3];
  assign sched3_addr = sched_addr[3];
  assign sched3_tag = sched_tag[3];

  assign sched4_valid = sched_valid[4];
  assign sched4_write = sched_write[4];
  assign sched4_addr = sched_addr[4];
  assign sched4_tag = sched_tag[4];

  assign sched5_valid = sched_valid[5];
  assign sched5_write = sched_write[5];
  assign sched5_addr = sched_addr[5];
  assign sched5_tag = sched_tag[5];

  assign sched6_valid = sched_valid[6];
  assign sched6_write = sched_write[6];
  assign sched6_addr = sched_addr[6];
  assign sched6_tag = sched_tag[6];

  assign sched7_valid = sched_valid[7];
  assign sched7_write = sched_write[7];
  assign sched7_addr = sched_addr[7];
  assign sched7_tag = sched_tag[7];

  // Register block
  wcb_axil_channel u_axil_channel (
    .axi_clk         (axi_clk),
    .rst_n           (axi_logic_rst_n),
    .core_reset_flag (core_reset_flag),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .core_down       (core_down),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .write_address   (write_address),
    .read_address    (read_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .ack_toggle      (ack_toggle),
    .response_data   (response_data),
    .irq_core        (irq_core),
    .irq             (irq)
  );

  wcb_registers u_registers (
    .clk                (clk),
    .rst_n              (east_rst_n),
    .band_rst_n         (band_rst_n),
    .core_reset_flag    (core_reset_flag),
    .core_down          (core_down),
    .channel_rst_n      (axi_logic_rst_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .write_address      (write_address),
    .read_address       (read_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .ack_toggle         (ack_toggle),
    .response_data      (response_data),
    .irq_core           (irq_core),
    .high_watermark     (high_watermark),
    .age_period         (age_period),
    .map                (map),
    .flush_request      (flush_request),
    .flush_busy         (flush_busy),
    .two_mark_decode    (two_mark_decode),
    .stale_return       (stale_return),
    .log_count          (log_count),
    .head_slice         (head_event_slice),
    .head_id            (head_event_id),
    .head_devices       (head_event_devices),
    .head_uncorrectable (head_event_uncorrectable),
    .head_tag           (head_event_tag),
    .lost_count         (lost_count),
    .log_pop            (log_pop)
  );

  // Event collection and log
  wcb_event_log u_event_log (
    .clk                 (clk),
    .rst_n               (east_rst_n),
    .band_rst_n          (band_rst_n),
    .scan_en             (scan_en),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .event_tag           (event_tag),
    .event_id            (event_id),
    .event_devices       (event_devices),
    .event_uncorrectable (event_uncorrectable),
    .event_dropped       (event_dropped),
    .log_pop             (log_pop),
    .log_count           (log_count),
    .head_slice          (head_event_slice),
    .head_id             (head_event_id),
    .head_devices        (head_event_devices),
    .head_uncorrectable  (head_event_uncorrectable),
    .head_tag            (head_event_tag),
    .lost_count          (lost_count)
  );


  // Partition 0
  wcb_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .feed_valid          (feed_valid[0]),
    .feed_addr           (feed_addr[0]),
    .feed_data           (feed_data[0]),
    .feed_be             (feed_be[0]),
    .feed_id             (feed_id[0]),
    .feed_credit         (feed_credit[0]),
    .req_valid           (req_valid[0]),
    .req_write           (req_write[0]),
    .req_addr            (req_addr[0]),
    .req_tag             (req_tag[0]),
    .req_credit          (req_credit[0]),
    .ret_valid           (ret0_valid),
    .ret_beat            (ret0_beat),
    .ret_tag             (ret0_tag),
    .ret_data            (ret0_data),
    .drain_valid         (drain0_valid),
    .drain_beat          (drain0_beat),
    .drain_data          (drain0_data),
    .drain_credit        (drain0_credit),
    .map_mark0           (map[0][3:0]),
    .map_mark1           (map[0][7:4]),
    .high_watermark      (high_watermark),
    .age_period          (age_period),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy[0]),
    .event_valid         (event_valid[0]),
    .event_ready         (event_ready[0]),
    .event_tag           (event_tag[0]),
    .event_id            (event_id[0]),
    .event_devices       (event_devices[0]),
    .event_uncorrectable (event_uncorrectable[0]),
    .event_dropped       (event_dropped[0]),
    .two_mark_decode     (two_mark_decode[0]),
    .stale_return        (stale_return[0])
  );

  // Partition 1
  wcb_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .feed_valid          (feed_valid[1]),
    .feed_addr           (feed_addr[1]),
    .feed_data           (feed_data[1]),
    .feed_be             (feed_be[1]),
    .feed_id             (feed_id[1]),
    .feed_credit         (feed_credit[1]),
    .req_valid           (req_valid[1]),
    .req_write           (req_write[1]),
    .req_addr            (req_addr[1]),
    .req_tag             (req_tag[1]),
    .req_credit          (req_credit[1]),
    .ret_valid           (ret1_valid),
    .ret_beat            (ret1_beat),
    .ret_tag             (ret1_tag),
    .ret_data            (ret1_data),
    .drain_valid         (drain1_valid),
    .drain_beat          (drain1_beat),
    .drain_data          (drain1_data),
    .drain_credit        (drain1_credit),
    .map_mark0           (map[1][3:0]),
    .map_mark1           (map[1][7:4]),
    .high_watermark      (high_watermark),
    .age_period          (age_period),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy[1]),
    .event_valid         (event_valid[1]),
    .event_ready         (event_ready[1]),
    .event_tag           (event_tag[1]),
    .event_id            (event_id[1]),
    .event_devices       (event_devices[1]),
    .event_uncorrectable (event_uncorrectable[1]),
    .event_dropped       (event_dropped[1]),
    .two_mark_decode     (two_mark_decode[1]),
    .stale_return        (stale_return[1])
  );

  // Partition 2
  wcb_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .feed_valid          (feed_valid[2]),
    .feed_addr           (feed_addr[2]),
    .feed_data           (feed_data[2]),
    .feed_be             (feed_be[2]),
    .feed_id             (feed_id[2]),
    .feed_credit         (feed_credit[2]),
    .req_valid           (req_valid[2]),
    .req_write           (req_write[2]),
    .req_addr            (req_addr[2]),
    .req_tag             (req_tag[2]),
    .req_credit          (req_credit[2]),
    .ret_valid           (ret2_valid),
    .ret_beat            (ret2_beat),
    .ret_tag             (ret2_tag),
    .ret_data            (ret2_data),
    .drain_valid         (drain2_valid),
    .drain_beat          (drain2_beat),
    .drain_data          (drain2_data),
    .drain_credit        (drain2_credit),
    .map_mark0           (map[2][3:0]),
    .map_mark1           (map[2][7:4]),
    .high_watermark      (high_watermark),
    .age_period          (age_period),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy[2]),
    .event_valid         (event_valid[2]),
    .event_ready         (event_ready[2]),
    .event_tag           (event_tag[2]),
    .event_id            (event_id[2]),
    .event_devices       (event_devices[2]),
    .event_uncorrectable (event_uncorrectable[2]),
    .event_dropped       (event_dropped[2]),
    .two_mark_decode     (two_mark_decode[2]),
    .stale_return        (stale_return[2])
  );

  // Partition 3
  wcb_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .feed_valid          (feed_valid[3]),
    .feed_addr           (feed_addr[3]),
    .feed_data           (feed_data[3]),
    .feed_be             (feed_be[3]),
    .feed_id             (feed_id[3]),
    .feed_credit         (feed_credit[3]),
    .req_valid           (req_valid[3]),
    .req_write           (req_write[3]),
    .req_addr            (req_addr[3]),
    .req_tag             (req_tag[3]),
    .req_credit          (req_credit[3]),
    .ret_valid           (ret3_valid),
    .ret_beat            (ret3_beat),
    .ret_tag             (ret3_tag),
    .ret_data            (ret3_data),
    .drain_valid         (drain3_valid),
    .drain_beat          (drain3_beat),
    .drain_data          (drain3_data),
    .drain_credit        (drain3_credit),
    .map_mark0           (map[3][3:0]),
    .map_mark1           (map[3][7:4]),
    .high_watermark      (high_watermark),
    .age_period          (age_period),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy[3]),
    .event_valid         (event_valid[3]),
    .event_ready         (event_ready[3]),
    .event_tag           (event_tag[3]),
    .event_id            (event_id[3]),
    .event_devices       (event_devices[3]),
    .event_uncorrectable (event_uncorrectable[3]),
    .event_dropped       (event_dropped[3]),
    .two_mark_decode     (two_mark_decode[3]),
    .stale_return        (stale_return[3])
  );

  // Partition 4
  wcb_slice u_slice4 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .feed_valid          (feed_valid[4]),
    .feed_addr           (feed_addr[4]),
    .feed_data           (feed_data[4]),
    .feed_be             (feed_be[4]),
    .feed_id             (feed_id[4]),
    .feed_credit         (feed_credit[4]),
    .req_valid           (req_valid[4]),
    .req_write           (req_write[4]),
    .req_addr            (req_addr[4]),
    .req_tag             (req_tag[4]),
    .req_credit          (req_credit[4]),
    .ret_valid           (ret4_valid),
    .ret_beat            (ret4_beat),
    .ret_tag             (ret4_tag),
    .ret_data            (ret4_data),
    .drain_valid         (drain4_valid),
    .drain_beat          (drain4_beat),
    .drain_data          (drain4_data),
    .drain_credit        (drain4_credit),
    .map_mark0           (map[4][3:0]),
    .map_mark1           (map[4][7:4]),
    .high_watermark      (high_watermark),
    .age_period          (age_period),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy[4]),
    .event_valid         (event_valid[4]),
    .event_ready         (event_ready[4]),
    .event_tag           (event_tag[4]),
    .event_id            (event_id[4]),
    .event_devices       (event_devices[4]),
    .event_uncorrectable (event_uncorrectable[4]),
    .event_dropped       (event_dropped[4]),
    .two_mark_decode     (two_mark_decode[4]),
    .stale_return        (stale_return[4])
  );

  // Partition 5
  wcb_slice u_slice5 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[5]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20]),
    .feed_valid          (feed_valid[5]),
    .feed_addr           (feed_addr[5]),
    .feed_data           (feed_data[5]),
    .feed_be             (feed_be[5]),
    .feed_id             (feed_id[5]),
    .feed_credit         (feed_credit[5]),
    .req_valid           (req_valid[5]),
    .req_write           (req_write[5]),
    .req_addr            (req_addr[5]),
    .req_tag             (req_tag[5]),
    .req_credit          (req_credit[5]),
    .ret_valid           (ret5_valid),
    .ret_beat            (ret5_beat),
    .ret_tag             (ret5_tag),
    .ret_data            (ret5_data),
    .drain_valid         (drain5_valid),
    .drain_beat          (drain5_beat),
    .drain_data          (drain5_data),
    .drain_credit        (drain5_credit),
    .map_mark0           (map[5][3:0]),
    .map_mark1           (map[5][7:4]),
    .high_watermark      (high_watermark),
    .age_period          (age_period),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy[5]),
    .event_valid         (event_valid[5]),
    .event_ready         (event_ready[5]),
    .event_tag           (event_tag[5]),
    .event_id            (event_id[5]),
    .event_devices       (event_devices[5]),
    .event_uncorrectable (event_uncorrectable[5]),
    .event_dropped       (event_dropped[5]),
    .two_mark_decode     (two_mark_decode[5]),
    .stale_return        (stale_return[5])
  );

  // Partition 6
  wcb_slice u_slice6 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[6]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24]),
    .feed_valid          (feed_valid[6]),
    .feed_addr           (feed_addr[6]),
    .feed_data           (feed_data[6]),
    .feed_be             (feed_be[6]),
    .feed_id             (feed_id[6]),
    .feed_credit         (feed_credit[6]),
    .req_valid           (req_valid[6]),
    .req_write           (req_write[6]),
    .req_addr            (req_addr[6]),
    .req_tag             (req_tag[6]),
    .req_credit          (req_credit[6]),
    .ret_valid           (ret6_valid),
    .ret_beat            (ret6_beat),
    .ret_tag             (ret6_tag),
    .ret_data            (ret6_data),
    .drain_valid         (drain6_valid),
    .drain_beat          (drain6_beat),
    .drain_data          (drain6_data),
    .drain_credit        (drain6_credit),
    .map_mark0           (map[6][3:0]),
    .map_mark1           (map[6][7:4]),
    .high_watermark      (high_watermark),
    .age_period          (age_period),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy[6]),
    .event_valid         (event_valid[6]),
    .event_ready         (event_ready[6]),
    .event_tag           (event_tag[6]),
    .event_id            (event_id[6]),
    .event_devices       (event_devices[6]),
    .event_uncorrectable (event_uncorrectable[6]),
    .event_dropped       (event_dropped[6]),
    .two_mark_decode     (two_mark_decode[6]),
    .stale_return        (stale_return[6])
  );

  // Partition 7
  wcb_slice u_slice7 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[7]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28]),
    .feed_valid          (feed_valid[7]),
    .feed_addr           (feed_addr[7]),
    .feed_data           (feed_data[7]),
    .feed_be             (feed_be[7]),
    .feed_id             (feed_id[7]),
    .feed_credit         (feed_credit[7]),
    .req_valid           (req_valid[7]),
    .req_write           (req_write[7]),
    .req_addr            (req_addr[7]),
    .req_tag             (req_tag[7]),
    .req_credit          (req_credit[7]),
    .ret_valid           (ret7_valid),
    .ret_beat            (ret7_beat),
    .ret_tag             (ret7_tag),
    .ret_data            (ret7_data),
    .drain_valid         (drain7_valid),
    .drain_beat          (drain7_beat),
    .drain_data          (drain7_data),
    .drain_credit        (drain7_credit),
    .map_mark0           (map[7][3:0]),
    .map_mark1           (map[7][7:4]),
    .high_watermark      (high_watermark),
    .age_period          (age_period),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy[7]),
    .event_valid         (event_valid[7]),
    .event_ready         (event_ready[7]),
    .event_tag           (event_tag[7]),
    .event_id            (event_id[7]),
    .event_devices       (event_devices[7]),
    .event_uncorrectable (event_uncorrectable[7]),
    .event_dropped       (event_dropped[7]),
    .two_mark_decode     (two_mark_decode[7]),
    .stale_return        (stale_return[7])
  );

  // Chains 32 to 35 run through the band and are stitched in the layout
  assign scan_out[35:32] = '0;

endmodule
