// Short directed runs of wcb_top against a behavioural partition.
// The partition stand-in takes commands on its return port (tag 63, opcode in data[3:0]):
// 1 ingress pop percentage, 2 send requests, 3 event, 4 two-mark pulse, 5 stale pulse,
// 6 flush length, 7 event drop pulse.
`timescale 1ns/1ps
module wcb_top_smoke_tb;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #1.0 axi_clk = ~axi_clk;

  // Ports
  logic         mesh0_valid;
  logic [34:0]  mesh0_addr;
  logic [255:0] mesh0_data;
  logic [31:0]  mesh0_be;
  logic [7:0]   mesh0_id;
  logic         mesh0_ready;
  logic         mesh1_valid;
  logic [34:0]  mesh1_addr;
  logic [255:0] mesh1_data;
  logic [31:0]  mesh1_be;
  logic [7:0]   mesh1_id;
  logic         mesh1_ready;
  logic [7:0]   sched_valid;
  logic [7:0]   sched_write;
  logic [30:0]  sched_addr [8];
  logic [5:0]   sched_tag [8];
  logic [7:0]   sched_ready;
  logic [7:0]   ret_valid;
  logic [5:0]   ret_tag [8];
  logic [319:0] ret_data [8];
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [35:0]  scan_out;
  logic [7:0]   drain_valid;
  logic [7:0]   drain_beat;
  logic [7:0]   drain_credit = '0;

  // Drain receiver: one line buffer freed a cycle after each line
  always @(posedge clk) drain_credit <= drain_valid & drain_beat;

  wcb_top dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .mesh0_valid    (mesh0_valid),
    .mesh0_addr     (mesh0_addr),
    .mesh0_data     (mesh0_data),
    .mesh0_be       (mesh0_be),
    .mesh0_id       (mesh0_id),
    .mesh0_ready    (mesh0_ready),
    .mesh1_valid    (mesh1_valid),
    .mesh1_addr     (mesh1_addr),
    .mesh1_data     (mesh1_data),
    .mesh1_be       (mesh1_be),
    .mesh1_id       (mesh1_id),
    .mesh1_ready    (mesh1_ready),
    .sched0_valid   (sched_valid[0]),
    .sched0_write   (sched_write[0]),
    .sched0_addr    (sched_addr[0]),
    .sched0_tag     (sched_tag[0]),
    .sched0_ready   (sched_ready[0]),
    .sched1_valid   (sched_valid[1]),
    .sched1_write   (sched_write[1]),
    .sched1_addr    (sched_addr[1]),
    .sched1_tag     (sched_tag[1]),
    .sched1_ready   (sched_ready[1]),
    .sched2_valid   (sched_valid[2]),
    .sched2_write   (sched_write[2]),
    .sched2_addr    (sched_addr[2]),
    .sched2_tag     (sched_tag[2]),
    .sched2_ready   (sched_ready[2]),
    .sched3_valid   (sched_valid[3]),
    .sched3_write   (sched_write[3]),
    .sched3_addr    (sched_addr[3]),
    .sched3_tag     (sched_tag[3]),
    .sched3_ready   (sched_ready[3]),
    .sched4_valid   (sched_valid[4]),
    .sched4_write   (sched_write[4]),
    .sched4_addr    (sched_addr[4]),
    .sched4_tag     (sched_tag[4]),
    .sched4_ready   (sched_ready[4]),
    .sched5_valid   (sched_valid[5]),
    .sched5_write   (sched_write[5]),
    .sched5_addr    (sched_addr[5]),
    .sched5_tag     (sched_tag[5]),
    .sched5_ready   (sched_ready[5]),
    .sched6_valid   (sched_valid[6]),
    .sched6_write   (sched_write[6]),
    .sched6_addr    (sched_addr[6]),
    .sched6_tag     (sched_tag[6]),
    .sched6_ready   (sched_ready[6]),
    .sched7_valid   (sched_valid[7]),
    .sched7_write   (sched_write[7]),
    .sched7_addr    (sched_addr[7]),
    .sched7_tag     (sched_tag[7]),
    .sched7_ready   (sched_ready[7]),
    .ret0_valid     (ret_valid[0]),
    .ret0_beat      (1'b0),
    .ret0_tag       (ret_tag[0]),
    .ret0_data      (ret_data[0]),
    .ret1_valid     (ret_valid[1]),
    .ret1_beat      (1'b0),
    .ret1_tag       (ret_tag[1]),
    .ret1_data      (ret_data[1]),
    .ret2_valid     (ret_valid[2]),
    .ret2_beat      (1'b0),
    .ret2_tag       (ret_tag[2]),
    .ret2_data      (ret_data[2]),
    .ret3_valid     (ret_valid[3]),
    .ret3_beat      (1'b0),
    .ret3_tag       (ret_tag[3]),
    .ret3_data      (ret_data[3]),
    .ret4_valid     (ret_valid[4]),
    .ret4_beat      (1'b0),
    .ret4_tag       (ret_tag[4]),
    .ret4_data      (ret_data[4]),
    .ret5_valid     (ret_valid[5]),
    .ret5_beat      (1'b0),
    .ret5_tag       (ret_tag[5]),
    .ret5_data      (ret_data[5]),
    .ret6_valid     (ret_valid[6]),
    .ret6_beat      (1'b0),
    .ret6_tag       (ret_tag[6]),
    .ret6_data      (ret_data[6]),
    .ret7_valid     (ret_valid[7]),
    .ret7_beat      (1'b0),
    .ret7_tag       (ret_tag[7]),
    .ret7_data      (ret_data[7]),
    .drain0_valid   (drain_valid[0]),
    .drain0_beat    (drain_beat[0]),
    .drain0_data    (),
    .drain0_credit  (drain_credit[0]),
    .drain1_valid   (drain_valid[1]),
    .drain1_beat    (drain_beat[1]),
    .drain1_data    (),
    .drain1_credit  (drain_credit[1]),
    .drain2_valid   (drain_valid[2]),
    .drain2_beat    (drain_beat[2]),
    .drain2_data    (),
    .drain2_credit  (drain_credit[2]),
    .drain3_valid   (drain_valid[3]),
    .drain3_beat    (drain_beat[3]),
    .drain3_data    (),
    .drain3_credit  (drain_credit[3]),
    .drain4_valid   (drain_valid[4]),
    .drain4_beat    (drain_beat[4]),
    .drain4_data    (),
    .drain4_credit  (drain_credit[4]),
    .drain5_valid   (drain_valid[5]),
    .drain5_beat    (drain_beat[5]),
    .drain5_data    (),
    .drain5_credit  (drain_credit[5]),
    .drain6_valid   (drain_valid[6]),
    .drain6_beat    (drain_beat[6]),
    .drain6_data    (),
    .drain6_credit  (drain_credit[6]),
    .drain7_valid   (drain_valid[7]),
    .drain7_beat    (drain_beat[7]),
    .drain7_data    (),
    .drain7_credit  (drain_credit[7]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (36'b0),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------- mesh traffic
  typedef struct {
    logic [34:0]  addr;
    logic [255:0] data;
    logic [31:0]  be;
    logic [7:0]   id;
    int           taken;
  } beat_t;

  beat_t expected [2][8][$];
  bit    mesh_enable [2];
  int    mesh_slice [2];          // -1 for random slices
  int    mesh_percent [2];
  int    mesh_taken [2];
  int    feed_seen;
  int    both_ports_cycles;
  int    latency_min;
  int    latency_max;
  logic  mesh_valid_q [2];

  function automatic beat_t new_beat(input int port);
    beat_t b;
    int slice;
    slice = (mesh_slice[port] < 0) ? int'($urandom % 8) : mesh_slice[port];
    b.addr = {$urandom, 3'(slice), 1'($urandom)};
    for (int i = 0; i < 8; i++) b.data[32*i +: 32] = $urandom;
    b.be = $urandom;
    b.id = {1'(port), 7'($urandom)};
    b.taken = 0;
    return b;
  endfunction

  beat_t offer [2];

  initial begin
    mesh0_valid = 0;
    mesh1_valid = 0;
    mesh_enable[0] = 0;
    mesh_enable[1] = 0;
    mesh_percent[0] = 100;
    mesh_percent[1] = 100;
    mesh_slice[0] = -1;
    mesh_slice[1] = -1;
    mesh_taken[0] = 0;
    mesh_taken[1] = 0;
    feed_seen = 0;
    both_ports_cycles = 0;
    latency_min = 1000;
    latency_max = 0;
  end

  // Offer side: a beat is held until taken
  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic v;
      v = (p == 0) ? mesh0_valid : mesh1_valid;
      if (!v || offer[p].taken != 0) begin
        if (mesh_enable[p] && ($urandom % 100) < mesh_percent[p]) begin
          offer[p] = new_beat(p);
          v = 1;
        end else begin
          v = 0;
        end
      end
      if (p == 0) begin
        mesh0_valid = v;
        mesh0_addr = offer[0].addr;
        mesh0_data = offer[0].data;
        mesh0_be = offer[0].be;
        mesh0_id = offer[0].id;
      end else begin
        mesh1_valid = v;
        mesh1_addr = offer[1].addr;
        mesh1_data = offer[1].data;
        mesh1_be = offer[1].be;
        mesh1_id = offer[1].id;
      end
    end
  end

  always @(posedge clk) begin
    if (mesh0_valid && mesh0_ready) begin
      offer[0].taken = cycle;
      expected[0][mesh0_addr[3:1]].push_back(offer[0]);
      mesh_taken[0]++;
    end
    if (mesh1_valid && mesh1_ready) begin
      offer[1].taken = cycle;
      expected[1][mesh1_addr[3:1]].push_back(offer[1]);
      mesh_taken[1]++;
    end
  end

  // A core reset empties the crossbar and the request path
  always @(posedge clk) begin
    if (!dut.east_rst_n) clear_expected();
  end

  // Feed monitor
  always @(posedge clk) begin
    int ports_this_cycle;
    ports_this_cycle = 0;
    for (int s = 0; s < 8; s++) begin
      if (dut.feed_valid[s] && dut.band_rst_n[s]) begin
        int p;
        beat_t b;
        p = dut.feed_id[s][7];
        ports_this_cycle |= 1 << p;
        feed_seen++;
        if (expected[p][s].size() == 0) begin
          fail($sformatf("slice %0d got an unexpected beat from port %0d", s, p));
        end else begin
          b = expected[p][s].pop_front();
          if (dut.feed_addr[s] !== {b.addr[34:4], b.addr[0]} || dut.feed_data[s] !== b.data ||
              dut.feed_be[s] !== b.be || dut.feed_id[s] !== b.id) begin
            fail($sformatf("slice %0d beat from port %0d differs", s, p));
          end
          if (cycle - b.taken < latency_min) latency_min = cycle - b.taken;
          if (cycle - b.taken > latency_max) latency_max = cycle - b.taken;
        end
      end
    end
    if (ports_this_cycle == 3) both_ports_cycles++;
  end

  // Ready and reset: ready low in every cycle in which the logic behind the
  // port is in reset, and the AXI ports also while the channel sees the core reset
  always @(posedge clk) begin
    if (!dut.east_rst_n && (mesh0_ready || mesh1_ready)) begin
      fail("mesh ready high while the crossbar is in reset");
    end
    if (!dut.band_rst_n[0] && |sched_valid) begin
      fail("scheduler valid high while the request path is in reset");
    end
  end

  logic axi_rst_n_sampled = 1'b0;

  always @(posedge axi_clk) begin
    if ((!dut.axi_logic_rst_n || dut.core_down) && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("AXI ready high while the channel logic is in reset or sees the core reset");
    end
    axi_rst_n_sampled <= axi_rst_n;
  end

  // A pin bank never loads over a beat that stays
  always @(posedge clk) begin
    if (|(dut.u_mesh_port0.load & dut.u_mesh_port0.occupied & ~dut.u_mesh_port0.leaving)) begin
      fail("port 0 bank overwritten");
    end
    if (|(dut.u_mesh_port1.load & dut.u_mesh_port1.occupied & ~dut.u_mesh_port1.leaving)) begin
      fail("port 1 bank overwritten");
    end
  end

  // ---------------------------------------------------------------- request path
  typedef struct {
    logic        write;
    logic [30:0] addr;
    logic [5:0]  tag;
  } request_t;

  request_t request_expected [8][$];
  int       sched_percent [8];
  int       requests_seen;

  initial begin
    for (int s = 0; s < 8; s++) sched_percent[s] = 100;
    requests_seen = 0;
    sched_ready = '0;
  end

  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) sched_ready[s] = ($urandom % 100) < sched_percent[s];
  end

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (dut.req_valid[s] && dut.band_rst_n[s]) begin
        request_t r;
        r.write = dut.req_write[s];
        r.addr = dut.req_addr[s];
        r.tag = dut.req_tag[s];
        request_expected[s].push_back(r);
      end
      if (sched_valid[s] && sched_ready[s]) begin
        request_t r;
        requests_seen++;
        if (request_expected[s].size() == 0) begin
          fail($sformatf("scheduler %0d got an unexpected request", s));
        end else begin
          r = request_expected[s].pop_front();
          if (r.write !== sched_write[s] || r.addr !== sched_addr[s] || r.tag !== sched_tag[s]) begin
            fail($sformatf("scheduler %0d request differs", s));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- partition commands
  initial begin
    ret_valid = '0;
    for (int s = 0; s < 8; s++) begin
      ret_tag[s] = 6'd63;
      ret_data[s] = '0;
    end
  end

  task automatic command(input int slice_mask, input logic [63:0] value);
    @(negedge clk);
    for (int s = 0; s < 8; s++) begin
      if (slice_mask[s]) begin
        ret_valid[s] = 1'b1;
        ret_data[s] = {256'b0, value};
      end
    end
    @(negedge clk);
    ret_valid = '0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- AXI4-Lite master
  initial begin
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    s_axil_awaddr = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_araddr = 0;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit aw_done;
    bit w_done;
    aw_done = 0;
    w_done = 0;
    @(negedge axi_clk);
    s_axil_awvalid = 1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1;
    s_axil_wdata = value;
    s_axil_wstrb = strobe;
    s_axil_bready = 1;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (s_axil_awvalid && s_axil_awready) aw_done = 1;
      if (s_axil_wvalid && s_axil_wready) w_done = 1;
      @(negedge axi_clk);
      if (aw_done) s_axil_awvalid = 0;
      if (w_done) s_axil_wvalid = 0;
    end
    forever begin
      @(posedge axi_clk);
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        break;
      end
    end
    @(negedge axi_clk);
    s_axil_bready = 0;
  endtask

  int read_accept_cycle;
  int reset_release_cycle;

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    @(negedge axi_clk);
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    s_axil_rready = 1;
    forever begin
      @(posedge axi_clk);
      if (s_axil_arvalid && s_axil_arready) break;
    end
    read_accept_cycle = cycle;
    @(negedge axi_clk);
    s_axil_arvalid = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axil_rvalid && s_axil_rready) begin
        value = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
    end
    @(negedge axi_clk);
    s_axil_rready = 0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, value, strobe, response);
    if (response !== 2'b00) fail($sformatf("write 0x%03h answered %0d", address, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== 2'b00 || data !== value) begin
      fail($sformatf("read 0x%03h gave 0x%08h resp %0d, expected 0x%08h", address, data, response, value));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) fail($sformatf("read 0x%03h answered %0d", address, response));
  endtask

  // Common tasks
  task automatic drain_mesh();
    mesh_enable[0] = 0;
    mesh_enable[1] = 0;
    wait_cycles(60);
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 8; s++) begin
        if (expected[p][s].size() != 0) begin
          fail($sformatf("%0d beats of port %0d never reached slice %0d", expected[p][s].size(), p, s));
        end
      end
    end
  endtask

  task automatic clear_expected();
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 8; s++) expected[p][s].delete();
    end
    for (int s = 0; s < 8; s++) request_expected[s].delete();
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    reset_release_cycle = cycle;
  endtask

`ifndef REAL_SLICE
  function automatic int slice_errors();
    return dut.u_slice0.errors + dut.u_slice1.errors + dut.u_slice2.errors + dut.u_slice3.errors +
           dut.u_slice4.errors + dut.u_slice5.errors + dut.u_slice6.errors + dut.u_slice7.errors;
  endfunction
`endif


  // ---------------------------------------------------------------- reset storm
  // One access, abandoned if the AXI reset is seen before its answer.
  // Result: 0 OKAY, 2 SLVERR, 3 abandoned. accepted gives the cycle of the address transfer.
  task automatic storm_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output int result, output logic [31:0] data, output int accepted);
    bit address_done;
    address_done = 0;
    result = 3;
    data = 0;
    accepted = -1;
    @(negedge axi_clk);
    if (write) begin
      s_axil_awvalid = 1;
      s_axil_awaddr = address;
      s_axil_wvalid = 1;
      s_axil_wdata = value;
      s_axil_wstrb = 4'hF;
      s_axil_bready = 1;
    end else begin
      s_axil_arvalid = 1;
      s_axil_araddr = address;
      s_axil_rready = 1;
    end
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n_sampled) break;
      if (!address_done && write && s_axil_awvalid && s_axil_awready) begin
        if (!s_axil_wready) fail("write data not taken with its address");
        address_done = 1;
        accepted = cycle;
      end
      if (!address_done && !write && s_axil_arvalid && s_axil_arready) begin
        address_done = 1;
        accepted = cycle;
      end
      if (write && s_axil_bvalid && s_axil_bready) begin
        result = s_axil_bresp;
        break;
      end
      if (!write && s_axil_rvalid && s_axil_rready) begin
        result = s_axil_rresp;
        data = s_axil_rdata;
        break;
      end
      @(negedge axi_clk);
      if (address_done) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_arvalid = 0;
      end
    end
    @(negedge axi_clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
  endtask

  task automatic reset_storm(input int iterations);
    logic [7:0]  possible [8][$];
    int          kind;
    int          slot;
    int          result;
    int          accepted;
    int          core_release;
    int          axi_fall;
    bit          write;
    logic [7:0]  value;
    logic [31:0] data;
    int          answers [4];
    for (int i = 0; i < 4; i++) answers[i] = 0;
    for (int r = 0; r < 8; r++) begin
      write_ok(12'h010 + 12'(4 * r), 32'(r));
      possible[r] = {8'(r)};
    end
    for (int n = 0; n < iterations; n++) begin
      kind = $urandom % 4;
      slot = $urandom % 8;
      write = $urandom % 2;
      value = $urandom;
      core_release = -1;
      axi_fall = -1;
      fork
        storm_access(write, 12'h010 + 12'(4 * slot), 32'(value), result, data, accepted);
        begin
          repeat ($urandom % 12) @(posedge clk);
          if (kind == 1) begin
            core_reset(1 + $urandom % 6);
            core_release = cycle;
          end else if (kind == 2) begin
            @(negedge axi_clk);
            axi_fall = cycle;
            axi_rst_n = 0;
            repeat (1 + $urandom % 3) @(negedge axi_clk);
            axi_rst_n = 1;
          end
        end
      join
      answers[result]++;
      wait_cycles(12);
      if (kind == 1) begin
        // A read taken after the release sees the reset value, one taken before sees the old one
        if (!write && result == 0) begin
          if (accepted > core_release ? data !== 32'hFF : !(data[7:0] inside {possible[slot]})) begin
            fail($sformatf("storm %0d: MAP%0d read 0x%08h around a core reset", n, slot, data));
          end
        end
        // Everything taken before the release is cleared by the reset
        for (int r = 0; r < 8; r++) possible[r] = {8'hFF};
        if (write && result == 0 && accepted > core_release) possible[slot] = {value};
      end else begin
        if (write && result == 0) possible[slot] = {value};
        if (write && result == 3 && accepted >= 0) possible[slot].push_back(value);
      end
      if (result == 2 && data !== 0) fail("SLVERR read with data");
      if (result == 2 && kind != 1) fail("SLVERR without a core reset");
      if (!write && result == 0 && kind != 1) begin
        if (!(data[7:0] inside {possible[slot]}) || data[31:8] != 0) begin
          fail($sformatf("storm %0d: MAP%0d read 0x%08h", n, slot, data));
        end
      end
      // Every map register must hold one of its possible values
      for (int r = 0; r < 8; r++) begin
        axi_read(12'h010 + 12'(4 * r), data, response);
        if (response != 0 || !(data[7:0] inside {possible[r]})) begin
          fail($sformatf("storm %0d (kind %0d): MAP%0d reads 0x%08h resp %0d", n, kind, r, data, response));
        end
        possible[r] = {data[7:0]};
      end
    end
    $display("reset storm: %0d OKAY, %0d SLVERR, %0d abandoned", answers[0], answers[2], answers[3]);
  endtask

  // ---------------------------------------------------------------- sequence
  logic [31:0] data;
  logic [1:0]  response;
  int          start_cycle;
  int          count;

`ifdef REAL_SLICE
  // With the partition's RTL: routing, requests after a flush, and a core reset
  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    wait (mesh0_ready && s_axil_arready);
    wait_cycles(5);
    $display("-- routing into the partitions");
    mesh_percent[0] = 40;
    mesh_percent[1] = 40;
    mesh_enable[0] = 1;
    mesh_enable[1] = 1;
    wait_cycles(400);
    drain_mesh();
    $display("beats taken %0d + %0d, seen %0d, cycles with both ports %0d, latency %0d..%0d",
             mesh_taken[0], mesh_taken[1], feed_seen, both_ports_cycles, latency_min, latency_max);
    if (latency_min != 4) fail($sformatf("minimum pin to feed latency %0d, expected 4", latency_min));
    $display("-- flush");
    for (int s = 0; s < 8; s++) sched_percent[s] = 50;
    write_ok(12'h008, 32'h1);
    wait_cycles(2000);
    for (int s = 0; s < 8; s++) begin
      if (request_expected[s].size() != 0) fail($sformatf("scheduler %0d missing %0d requests", s, request_expected[s].size()));
    end
    $display("requests seen %0d", requests_seen);
    if (requests_seen == 0) fail("no request reached a scheduler");
    $display("-- core reset");
    mesh_enable[0] = 1;
    mesh_enable[1] = 1;
    wait_cycles(50);
    core_reset(5);
    wait_cycles(50);
    drain_mesh();
    expect_read(12'h000, 32'h38);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end
`else
  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    wait (mesh0_ready && s_axil_arready);
    wait_cycles(5);

    // Routing with random slices on both ports
    $display("-- routing");
    mesh_enable[0] = 1;
    mesh_enable[1] = 1;
    wait_cycles(2000);
    drain_mesh();
    $display("beats taken %0d + %0d, seen %0d, cycles with both ports %0d, latency %0d..%0d",
             mesh_taken[0], mesh_taken[1], feed_seen, both_ports_cycles, latency_min, latency_max);
    if (both_ports_cycles == 0) fail("ports never delivered in the same cycle");
    if (latency_min != 4) fail($sformatf("minimum pin to feed latency %0d, expected 4", latency_min));

    // Full rate of one port to one slice, and of both ports to two slices
    $display("-- throughput");
    mesh_slice[0] = 5;
    mesh_taken[0] = 0;
    mesh_enable[0] = 1;
    wait_cycles(1000);
    drain_mesh();
    $display("port 0 to slice 5: %0d beats in 1000 cycles", mesh_taken[0]);
    if (mesh_taken[0] < 990) fail("one port to one slice below one beat per cycle");
    mesh_slice[0] = 2;
    mesh_slice[1] = 6;
    mesh_taken[0] = 0;
    mesh_taken[1] = 0;
    mesh_enable[0] = 1;
    mesh_enable[1] = 1;
    wait_cycles(1000);
    drain_mesh();
    $display("ports to slices 2 and 6: %0d + %0d beats in 1000 cycles", mesh_taken[0], mesh_taken[1]);
    if (mesh_taken[0] < 990 || mesh_taken[1] < 990) fail("two ports to two slices below one beat per cycle each");
    mesh_slice[0] = 3;
    mesh_slice[1] = 3;
    mesh_taken[0] = 0;
    mesh_taken[1] = 0;
    mesh_enable[0] = 1;
    mesh_enable[1] = 1;
    wait_cycles(1000);
    drain_mesh();
    $display("both ports to slice 3: %0d + %0d beats in 1000 cycles", mesh_taken[0], mesh_taken[1]);
    if (mesh_taken[0] + mesh_taken[1] < 990 || mesh_taken[0] < 450 || mesh_taken[1] < 450) fail("shared slice not shared fairly at full rate");

    // Credit stalls: slow partitions, random traffic
    $display("-- credit stalls");
    command(8'hFF, {48'b0, 8'd20, 8'd1});
    mesh_slice[0] = -1;
    mesh_slice[1] = -1;
    mesh_percent[0] = 70;
    mesh_percent[1] = 90;
    mesh_enable[0] = 1;
    mesh_enable[1] = 1;
    wait_cycles(2000);
    mesh_enable[0] = 0;
    mesh_enable[1] = 0;
    wait_cycles(400);
    drain_mesh();
    command(8'hFF, {48'b0, 8'd100, 8'd1});
    mesh_percent[0] = 100;
    mesh_percent[1] = 100;
    $display("beats seen %0d", feed_seen);

    // Request path with backpressure
    $display("-- requests");
    for (int s = 0; s < 8; s++) sched_percent[s] = 30 + 9 * s;
    command(8'hFF, {48'b0, 8'd60, 8'd2});
    wait_cycles(1500);
    for (int s = 0; s < 8; s++) begin
      if (request_expected[s].size() != 0) fail($sformatf("scheduler %0d missing %0d requests", s, request_expected[s].size()));
    end
    $display("requests seen %0d", requests_seen);
    if (requests_seen != 480) fail("not every request reached its scheduler");
    sched_percent[3] = 0;
    command(8'h08, {48'b0, 8'd20, 8'd2});
    wait_cycles(300);
    if (dut.u_slice3.to_send != 12) fail($sformatf("slice 3 sent %0d requests against a stalled scheduler, expected 8", 20 - dut.u_slice3.to_send));
    sched_percent[3] = 100;
    wait_cycles(100);
    if (request_expected[3].size() != 0) fail("scheduler 3 did not get its held requests");
    if (requests_seen != 500) fail($sformatf("requests seen %0d, expected 500", requests_seen));

    // Registers
    $display("-- registers");
    expect_read(12'h000, 32'h38);
    expect_read(12'h004, 32'h400);
    expect_read(12'h008, 32'h0);
    for (int s = 0; s < 8; s++) expect_read(12'h010 + 12'(4 * s), 32'hFF);
    expect_read(12'h040, 0);
    expect_read(12'h044, 0);
    expect_read(12'h048, 0);
    expect_read(12'h04C, 0);
    expect_read(12'h050, 0);
    expect_read(12'h054, 0);
    expect_read(12'h058, 0);
    expect_read(12'h060, 0);
    expect_read(12'h064, 0);
    write_ok(12'h000, 32'hFFFF_FF15);
    expect_read(12'h000, 32'h15);
    write_ok(12'h000, 32'h0000_0033, 4'b0010);
    expect_read(12'h000, 32'h15);
    write_ok(12'h004, 32'h0000_ABCD, 4'b0001);
    expect_read(12'h004, 32'h04CD);
    write_ok(12'h004, 32'h0000_ABCD, 4'b0010);
    expect_read(12'h004, 32'hABCD);
    write_ok(12'h006, 32'h0000_1234);
    expect_read(12'h005, 32'h1234);
    for (int s = 0; s < 8; s++) write_ok(12'h010 + 12'(4 * s), 32'h10 * s + 32'h100 + 32'(9 - s));
    for (int s = 0; s < 8; s++) expect_read(12'h010 + 12'(4 * s), 32'h10 * s + 32'(9 - s));
    if (dut.u_slice6.map_mark0 !== 4'd3 || dut.u_slice6.map_mark1 !== 4'd6) fail("map of slice 6 not at the partition");
    if (dut.u_slice1.high_watermark !== 7'h15 || dut.u_slice7.age_period !== 16'h1234) fail("control not at the partitions");
    write_ok(12'h060, 32'h3);
    expect_read(12'h060, 32'h3);
    write_ok(12'h060, 32'h0);
    for (int a = 0; a < 4096; a += 4) begin
      if (!(a <= 12'h008 || (a >= 12'h010 && a <= 12'h02C) || (a >= 12'h040 && a <= 12'h058) || a == 12'h060 || a == 12'h064)) begin
        if (a < 12'h100 || a > 12'hF00) begin
          write_ok(12'(a), 32'hFFFF_FFFF);
          expect_read(12'(a), 32'h0);
        end
      end
    end
    expect_read(12'h000, 32'h15);
    expect_read(12'h02C, 32'h72);

    // Counters
    $display("-- counters");
    command(8'hFF, {56'b0, 8'd4});
    command(8'h81, {56'b0, 8'd4});
    command(8'h3C, {56'b0, 8'd5});
    wait_cycles(10);
    expect_read(12'h054, 32'd10);
    expect_read(12'h058, 32'd4);
    write_ok(12'h054, 32'h0);
    expect_read(12'h054, 32'd0);
    expect_read(12'h058, 32'd4);
    write_ok(12'h058, 32'h0, 4'b0000);
    expect_read(12'h058, 32'd4);
    write_ok(12'h058, 32'h0, 4'b1000);
    expect_read(12'h058, 32'd0);

    // Event log
    $display("-- event log");
    write_ok(12'h060, 32'h1);
    command(8'h04, {6'b0, 31'h1234567, 1'b1, 10'h2A5, 8'h9C, 8'd3});
    wait_cycles(10);
    if (irq !== 1'b1) fail("irq low with an event logged and LOG enabled");
    expect_read(12'h040, 32'd1);
    expect_read(12'h044, {9'b0, 1'b1, 10'h2A5, 8'h9C, 3'd2, 1'b1});
    expect_read(12'h048, 32'h1234567);
    expect_read(12'h064, 32'h1);
    write_ok(12'h04C, 32'h0);
    expect_read(12'h040, 32'd0);
    expect_read(12'h044, 32'd0);
    wait_cycles(10);
    if (irq !== 1'b0) fail("irq high with an empty log");
    command(8'hFF, {6'b0, 31'h7654321, 1'b0, 10'h001, 8'h11, 8'd3});
    command(8'hFF, {6'b0, 31'h7654322, 1'b0, 10'h002, 8'h22, 8'd3});
    command(8'hFF, {6'b0, 31'h7654323, 1'b0, 10'h004, 8'h33, 8'd3});
    wait_cycles(20);
    expect_read(12'h040, 32'd16);
    expect_read(12'h050, 32'd8);
    expect_read(12'h064, 32'h3);
    count = 0;
    for (int i = 0; i < 16; i++) begin
      read_value(12'h044, data);
      if (data[0] !== 1'b1) fail("log entry not valid");
      if (i < 8 && data[11:4] !== 8'h11) fail($sformatf("log entry %0d has ID 0x%02h", i, data[11:4]));
      count |= 1 << data[3:1];
      write_ok(12'h04C, 32'h1, 4'b0001);
    end
    if (count != 8'hFF) fail("first round of events did not come from every slice");
    expect_read(12'h040, 32'd0);
    command(8'h22, {56'b0, 8'd7});
    wait_cycles(10);
    expect_read(12'h050, 32'd10);
    write_ok(12'h064, 32'h2);
    expect_read(12'h064, 32'h0);
    write_ok(12'h050, 32'h0);
    expect_read(12'h050, 32'd0);
    write_ok(12'h060, 32'h2);
    command(8'h01, {56'b0, 8'd7});
    wait_cycles(10);
    if (irq !== 1'b1) fail("irq low after a lost event with OVERFLOW enabled");
    write_ok(12'h064, 32'h2);
    wait_cycles(10);
    if (irq !== 1'b0) fail("irq high after OVERFLOW was cleared");
    write_ok(12'h050, 32'h0);
    write_ok(12'h060, 32'h0);

    // Flush
    $display("-- flush");
    command(8'hFF, {48'b0, 8'd0, 8'd6});
    write_ok(12'h008, 32'h1, 4'b0001);
    read_value(12'h008, data);
    $display("FLUSH right after the request with idle partitions reads %0d", data);
    wait_cycles(20);
    expect_read(12'h008, 32'h0);
    if (dut.u_slice0.flush_requests != 1 || dut.u_slice7.flush_requests != 1) fail("flush request did not reach the partitions once");
    command(8'h10, {48'b0, 8'd60, 8'd6});
    write_ok(12'h008, 32'h1);
    start_cycle = cycle;
    do read_value(12'h008, data); while (data == 1);
    $display("FLUSH busy for %0d cycles with a 60-cycle partition", cycle - start_cycle);
    if (cycle - start_cycle < 60) fail("FLUSH went idle before the partition");
    write_ok(12'h008, 32'h0);
    if (dut.u_slice4.flush_requests != 2) fail("writing 0 to FLUSH made a request");

    // Core reset alone, in mid-traffic
    $display("-- core reset");
    write_ok(12'h01C, 32'h45);
    mesh_enable[0] = 1;
    mesh_enable[1] = 1;
    command(8'hFF, {48'b0, 8'd30, 8'd2});
    wait_cycles(20);
    fork
      core_reset(6);
      axi_read(12'h01C, data, response);
    join
    $display("read during core reset: resp %0d data 0x%08h", response, data);
    if (!((response == 2'b10 && data == 0) || (response == 2'b00 && data == 32'h45))) fail("read around core reset gave a bad answer");
    mesh_enable[0] = 0;
    mesh_enable[1] = 0;
    wait_cycles(40);
    clear_expected();
    expect_read(12'h01C, 32'hFF);
    expect_read(12'h000, 32'h38);

    // SLVERR in every phase of the reset: an access is started at each offset
    count = 0;
    for (int offset = 0; offset < 8; offset++) begin
      write_ok(12'h01C, 32'h45);
      fork
        begin
          repeat (offset) @(posedge clk);
          core_reset(3);
        end
        axi_read(12'h01C, data, response);
      join
      if (response == 2'b10) count++;
      $display("offset %0d: resp %0d data 0x%08h, read taken at %0d, reset released at %0d", offset, response, data,
               read_accept_cycle, reset_release_cycle);
      if (response == 2'b00 && data == 32'hFF) begin
        if (read_accept_cycle < reset_release_cycle) fail("a read taken before the reset was answered after it");
      end else if (!((response == 2'b10 && data == 0) || (response == 2'b00 && data == 32'h45))) begin
        fail($sformatf("offset %0d: read gave resp %0d data 0x%08h", offset, response, data));
      end
      wait_cycles(20);
    end
    $display("reads answered SLVERR: %0d of 8", count);
    if (count == 0) fail("no access was answered with SLVERR");

    // Access in the first cycle after the core reset
    @(negedge clk);
    rst_n = 0;
    fork
      begin
        wait_cycles(10);
        @(negedge clk);
        rst_n = 1;
      end
      expect_read(12'h064, 32'h0);
    join
    write_ok(12'h02C, 32'h21);
    expect_read(12'h02C, 32'h21);

    // AXI reset alone, with traffic and requests running; the last access
    // before it is a log pop, so a repeated request would show in LOG_COUNT
    $display("-- AXI reset");
    command(8'h07, {6'b0, 31'h1, 1'b0, 10'h001, 8'h01, 8'd3});
    wait_cycles(10);
    expect_read(12'h040, 32'd3);
    mesh_enable[0] = 1;
    mesh_enable[1] = 1;
    command(8'hFF, {48'b0, 8'd30, 8'd2});
    write_ok(12'h04C, 32'h1);
    if (dut.u_axil_channel.request_toggle !== 1'b0) expect_read(12'h040, 32'd2);
    write_ok(12'h04C, 32'h1);
    if (dut.u_axil_channel.request_toggle !== 1'b1) fail("request toggle is not 1 before the AXI reset");
    @(negedge axi_clk);
    axi_rst_n = 0;
    repeat (4) @(negedge axi_clk);
    axi_rst_n = 1;
    expect_read(12'h040, 32'd1);
    expect_read(12'h02C, 32'h21);
    wait_cycles(200);
    drain_mesh();
    for (int s = 0; s < 8; s++) begin
      if (request_expected[s].size() != 0) fail($sformatf("scheduler %0d missing requests after AXI reset", s));
    end

    // An access in flight when the AXI reset falls completes at the registers
    fork
      begin
        repeat (3) @(posedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n = 0;
        repeat (3) @(negedge axi_clk);
        axi_rst_n = 1;
      end
      begin
        @(negedge axi_clk);
        s_axil_awvalid = 1;
        s_axil_awaddr = 12'h000;
        s_axil_wvalid = 1;
        s_axil_wdata = 32'h67;
        s_axil_wstrb = 4'hF;
        s_axil_bready = 1;
        @(posedge axi_clk);
        @(negedge axi_clk);
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        repeat (8) @(negedge axi_clk);
        s_axil_bready = 0;
      end
    join
    read_value(12'h000, data);
    $display("CONTROL after a write cut by the AXI reset: 0x%02h", data);
    if (data != 32'h67 && data != 32'h38) fail("CONTROL changed to an unexpected value");
    expect_read(12'h02C, 32'h21);
    if (s_axil_bvalid) fail("B response survived the AXI reset");

    // Access in the first cycle after the AXI reset
    @(negedge axi_clk);
    axi_rst_n = 0;
    fork
      begin
        repeat (5) @(negedge axi_clk);
        axi_rst_n = 1;
      end
      expect_read(12'h02C, 32'h21);
    join

    // Resets of either domain at random points of a stream of map accesses
    reset_storm(300);

    wait_cycles(50);
    if (slice_errors() != 0) fail("the partition stand-ins reported errors");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end
`endif

endmodule
