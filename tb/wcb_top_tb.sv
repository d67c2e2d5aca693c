// Self-checking bench of wcb_top: pin-level processes, the AXI4-Lite master and the test sequences
`timescale 1ns / 1ps

`define WCB_TB_SLICE_PORTS(s) \
  .sched``s``_valid  (sched_valid[s]), \
  .sched``s``_write  (sched_write[s]), \
  .sched``s``_addr   (sched_addr[s]), \
  .sched``s``_tag    (sched_tag[s]), \
  .sched``s``_ready  (sched_ready[s]), \
  .ret``s``_valid    (ret_valid[s]), \
  .ret``s``_beat     (ret_beat[s]), \
  .ret``s``_tag      (ret_tag[s]), \
  .ret``s``_data     (ret_data[s]), \
  .drain``s``_valid  (drain_valid[s]), \
  .drain``s``_beat   (drain_beat[s]), \
  .drain``s``_data   (drain_data[s]), \
  .drain``s``_credit (drain_credit[s])

module wcb_top_tb;

  import wcb_ref_pkg::*;

  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_AGE_PERIOD = 12'h004;
  localparam logic [11:0] REG_FLUSH = 12'h008;
  localparam logic [11:0] REG_MAP0 = 12'h010;
  localparam logic [11:0] REG_LOG_COUNT = 12'h040;
  localparam logic [11:0] REG_LOG_INFO = 12'h044;
  localparam logic [11:0] REG_LOG_TAG = 12'h048;
  localparam logic [11:0] REG_LOG_POP = 12'h04C;
  localparam logic [11:0] REG_LOG_OVERFLOW = 12'h050;
  localparam logic [11:0] REG_TWO_MARK_COUNT = 12'h054;
  localparam logic [11:0] REG_STALE_RETURN_COUNT = 12'h058;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h060;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h064;

  // Entries of each slice, as the specification sets ENTRIES
  localparam int SLICE_ENTRIES = 48;
  // CONTROL after reset: HIGH_WATERMARK eight below the table size
  localparam logic [31:0] CONTROL_RESET = 32'(SLICE_ENTRIES - 8);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Clocks: the rising edges of axi_clk meet every other rising edge of clk

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  real  period_ns;
  wcb_bench_model model;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    model = new(period_ns);
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Ports

  logic [1:0]   mesh_valid;
  logic [34:0]  mesh_addr [2];
  logic [255:0] mesh_data [2];
  logic [31:0]  mesh_be [2];
  logic [7:0]   mesh_id [2];
  logic [1:0]   mesh_ready;

  logic [7:0]   sched_valid;
  logic [7:0]   sched_write;
  logic [30:0]  sched_addr [8];
  logic [5:0]   sched_tag [8];
  logic [7:0]   sched_ready;

  logic [7:0]   ret_valid;
  logic [7:0]   ret_beat;
  logic [5:0]   ret_tag [8];
  logic [319:0] ret_data [8];

  logic [7:0]   drain_valid;
  logic [7:0]   drain_beat;
  logic [319:0] drain_data [8];
  logic [7:0]   drain_credit;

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

  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  wcb_top dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .mesh0_valid    (mesh_valid[0]),
    .mesh0_addr     (mesh_addr[0]),
    .mesh0_data     (mesh_data[0]),
    .mesh0_be       (mesh_be[0]),
    .mesh0_id       (mesh_id[0]),
    .mesh0_ready    (mesh_ready[0]),
    .mesh1_valid    (mesh_valid[1]),
    .mesh1_addr     (mesh_addr[1]),
    .mesh1_data     (mesh_data[1]),
    .mesh1_be       (mesh_be[1]),
    .mesh1_id       (mesh_id[1]),
    .mesh1_ready    (mesh_ready[1]),
    `WCB_TB_SLICE_PORTS(0),
    `WCB_TB_SLICE_PORTS(1),
    `WCB_TB_SLICE_PORTS(2),
    `WCB_TB_SLICE_PORTS(3),
    `WCB_TB_SLICE_PORTS(4),
    `WCB_TB_SLICE_PORTS(5),
    `WCB_TB_SLICE_PORTS(6),
    `WCB_TB_SLICE_PORTS(7),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Reset pins as the coming edges will sample them; the bench moves resets only 0.3 cycles after a rising edge.
  // At a rising edge of clk, rst_pipe[i] is the value that the edge i cycles earlier sampled. The core logic is in
  // reset in the cycle before the edge when rst_pipe[4] is low, and the channel logic of the AXI4-Lite port when
  // axi_rst_pipe[2] is low at an edge of axi_clk (interface specification, Resets).

  logic [7:0] rst_pipe;
  logic [2:0] axi_rst_pipe;

  always @(negedge clk) begin
    rst_pipe <= {rst_pipe[6:0], rst_n};
    if (now_cycle() % 2 == 0) begin
      axi_rst_pipe <= {axi_rst_pipe[1:0], axi_rst_n};
    end
  end

  // Core reset window from the pins: from the edge that samples rst_n low until both mesh readies rise
  longint core_window_start = NEVER;
  longint core_window_end = NEVER;
  longint core_low_last = NEVER;
  bit     core_window_open = 1'b0;
  bit     models_in_reset = 1'b0;
  bit     logic_in_reset = 1'b0;
  longint ready_rise_cycle [2];
  int     slverr_seen = 0;

  // Outputs are judged only after the first reset has acted, since a netlist starts from random flop states
  bit     reset_checks_armed = 1'b0;

  // Main cycle process: monitors first, then the models, then the drivers for the next cycle

  mesh_beat_t presented [2];
  bit         mesh_driving [2];
  bit         mesh_gap_loaded [2];
  logic [15:0] mesh_gap_left [2];
  longint     cycle_count = 0;
  longint     watchdog_cycles = 20000;
  string      test_name;
  bit         verbose = 1'b0;

  always @(posedge clk) begin
    bit taken [2];
    longint now;
    return_beat_t beat;
    logic [31:0] other_be;
    now = now_cycle();
    cycle_count++;

    // Ready outputs stay low while the core logic is in reset
    for (int p = 0; p < 2; p++) begin
      if (reset_checks_armed && mesh_ready[p] === 1'b1 && rst_pipe[4] == 1'b0) begin
        fail($sformatf("mesh%0d_ready high in a core reset", p));
      end
    end
    if (rst_pipe[0] == 1'b0) begin
      core_low_last = now;
      if (!core_window_open) begin
        core_window_open = 1'b1;
        core_window_start = now;
        core_window_end = NEVER;
        ready_rise_cycle[0] = NEVER;
        ready_rise_cycle[1] = NEVER;
      end
    end else if (core_window_open && rst_pipe[4:0] == 5'b11111) begin
      // From edge k + 5 on, where k is the last edge that sampled rst_n low; ready rises at k + 5 and is first seen
      // high at k + 6
      for (int p = 0; p < 2; p++) begin
        if (mesh_ready[p] === 1'b1 && ready_rise_cycle[p] == NEVER) begin
          ready_rise_cycle[p] = now;
          if (reset_checks_armed && now != core_low_last + 6) begin
            fail($sformatf("mesh%0d_ready rose %0d cycles after the last edge that sampled rst_n low, expected 5", p,
                           now - core_low_last - 1));
          end
        end
      end
      if (ready_rise_cycle[0] != NEVER && ready_rise_cycle[1] != NEVER) begin
        core_window_open = 1'b0;
        core_window_end = now;
        if (reset_checks_armed && ready_rise_cycle[0] != ready_rise_cycle[1]) begin
          fail($sformatf("mesh ports left reset in different cycles (%0d and %0d)", ready_rise_cycle[0],
                         ready_rise_cycle[1]));
        end
      end
    end

    // The bench's schedulers and receivers share rst_n
    if (rst_n == 1'b0) begin
      if (verbose && !models_in_reset) begin
        note("bench models enter reset");
      end
      models_in_reset = 1'b1;
      model.models_reset();
    end else if (models_in_reset) begin
      models_in_reset = 1'b0;
      if (verbose) begin
        note("bench models leave reset");
      end
    end

    // Beats taken until the core logic's last reset edge are lost with it, so the expected lines start again from
    // DRAM at the first edge after that one
    if (rst_pipe[4] == 1'b0) begin
      logic_in_reset = 1'b1;
    end else if (logic_in_reset) begin
      logic_in_reset = 1'b0;
      model.golden_rebase();
      model.bank_writes_at_reset = wcb_macro_writes_pkg::writes;
      if (verbose) begin
        note("core logic has left reset");
      end
    end

    // Mesh ports
    for (int p = 0; p < 2; p++) begin
      taken[p] = mesh_valid[p] && mesh_ready[p] === 1'b1;
      if (mesh_valid[p] && mesh_ready[p] !== 1'b1) begin
        model.mesh_stall_cycles[p]++;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (taken[p]) begin
        other_be = '0;
        if (p == 1 && taken[0] && presented[0].addr == presented[1].addr) begin
          other_be = presented[0].be;
        end
        model.golden_write(presented[p].addr, presented[p].data, presented[p].be, presented[p].id, other_be,
                           presented[0].data);
        if (verbose) begin
          note($sformatf("mesh%0d takes slice %0d tag %h half %0d be %h id %h", p, presented[p].addr[3:1],
                         presented[p].addr[34:4], presented[p].addr[0], presented[p].be, presented[p].id));
        end
        model.mesh_taken[p]++;
        if (model.mesh_first_taken_cycle[p] == NEVER) begin
          model.mesh_first_taken_cycle[p] = now;
        end
        model.mesh_last_taken_cycle[p] = now;
      end
    end

    // Scheduler, drain and return ports
    for (int s = 0; s < 8; s++) begin
      if (rst_n) begin
        if (sched_valid[s] === 1'b1 && sched_ready[s]) begin
          model.take_request(s, sched_write[s], sched_addr[s], sched_tag[s]);
          if (verbose) begin
            note($sformatf("sched%0d %s tag %h entry %0d", s, sched_write[s] ? "write" : "read", sched_addr[s],
                           sched_tag[s]));
          end
        end
        if (verbose && drain_valid[s] === 1'b1) begin
          note($sformatf("drain%0d beat %0d data %h", s, drain_beat[s], drain_data[s]));
        end
        model.drain_monitor(s, drain_valid[s] === 1'b1, drain_beat[s], drain_data[s]);
        model.merge_watch_timeout(s);
        model.scheduler_service(s);
      end
      if (rst_n && model.pick_return(s, beat)) begin
        ret_valid[s] <= 1'b1;
        ret_beat[s] <= beat.beat;
        ret_tag[s] <= beat.tag;
        ret_data[s] <= beat.data;
        model.deliver_return(s, beat);
        if (verbose) begin
          note($sformatf("ret%0d beat %0d entry %0d%s data %h", s, beat.beat, beat.tag, beat.stale ? " stale" : "",
                         beat.data));
        end
      end else begin
        ret_valid[s] <= 1'b0;
        ret_beat[s] <= 1'b0;
        ret_tag[s] <= '0;
        ret_data[s] <= '0;
      end
      drain_credit[s] <= rst_n && model.credit_step(s);
      sched_ready[s] <= rst_n && !model.sched_hold[s] && (model.sched_stall_percent[s] == 0
                                                           || int'(prng() % 100) >= model.sched_stall_percent[s]);
    end

    // Mesh drivers: a presented beat is held until taken, then the next one follows after its gap
    for (int p = 0; p < 2; p++) begin
      if (taken[p]) begin
        void'(model.mesh_queue[p].pop_front());
        mesh_driving[p] = 1'b0;
        mesh_gap_loaded[p] = 1'b0;
      end
      if (!mesh_driving[p] && model.mesh_queue[p].size() > 0) begin
        if (!mesh_gap_loaded[p]) begin
          mesh_gap_left[p] = model.mesh_queue[p][0].gap;
          mesh_gap_loaded[p] = 1'b1;
        end
        if (mesh_gap_left[p] > 0) begin
          mesh_gap_left[p]--;
        end else begin
          mesh_driving[p] = 1'b1;
          presented[p] = model.mesh_queue[p][0];
          mesh_addr[p] <= presented[p].addr;
          mesh_data[p] <= presented[p].data;
          mesh_be[p] <= presented[p].be;
          mesh_id[p] <= presented[p].id;
        end
      end
      mesh_valid[p] <= mesh_driving[p];
    end

    if (cycle_count > watchdog_cycles) begin
      $display("[%0d] watchdog: the run passed %0d cycles", now, watchdog_cycles);
      $display("BENCH FAIL watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
      $finish;
    end
  end

  // AXI4-Lite master: a write engine and a read engine, each one access at a time; it shares axi_rst_n

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          id;
    int          data_skew;
  } axi_op_t;

  axi_op_t     axi_write_queue [$];
  axi_op_t     axi_read_queue [$];
  axi_op_t     write_op;
  axi_op_t     read_op;
  bit          write_busy = 1'b0;
  bit          read_busy = 1'b0;
  bit          write_address_done;
  bit          write_data_done;
  bit          write_response_seen;
  int          write_skew_left;
  bit          read_address_done;
  bit          read_response_seen;
  int          bready_wait;
  int          rready_wait;
  logic [31:0] axi_result_data [int];
  logic [1:0]  axi_result_resp [int];
  bit          axi_result_dropped [int];
  int          axi_next_id = 0;
  int          axi_reset_trigger_id = -1;
  int          axi_ready_delay_max = 0;
  // Ready of a response held low while an access waits, and driven while no access waits
  bit          hold_bready = 1'b0;
  bit          hold_rready = 1'b0;
  bit          idle_bready = 1'b0;
  bit          idle_rready = 1'b0;
  // The previous axi_clk edge sampled axi_rst_n low: the master was in reset in the cycle just ended
  bit          axi_reset_prev_edge = 1'b0;
  axi_op_t     edge_read_op;
  bit          edge_read_pending = 1'b0;
  int          edge_read_wait = 0;
  longint      read_address_cycle [int];
  longint      arready_low_cycle = NEVER;
  bit          read_first_ready [int];

  function automatic bit is_map_register(logic [11:0] addr);
    return addr[11:2] >= REG_MAP0[11:2] && addr[11:2] < REG_MAP0[11:2] + 10'd8;
  endfunction

  function automatic int map_slice(logic [11:0] addr);
    return int'(addr[11:2] - REG_MAP0[11:2]);
  endfunction

  // Pulls rst_n low 0.3 cycles after the edge at which the chosen access is presented. The port takes it at the
  // next edge of axi_clk, after the first edge of clk that samples rst_n low, so the registers cannot do it before
  // the core logic enters reset and it is answered with SLVERR.
  task automatic trigger_core_reset();
    fork
      begin
        #(period_ns * 0.3);
        rst_n = 1'b0;
      end
    join_none
  endtask

  // Expected response by the cycles of the interface specification (Resets): with clk edges n to k sampling rst_n
  // low, a response given at an edge of axi_clk from n + 6 to k + 7 is SLVERR and any other is OKAY. The bench sees
  // it at the next edge of axi_clk, two cycles later.
  function automatic void check_response(logic [1:0] resp, logic [31:0] data, bit is_read);
    longint now;
    bit in_window;
    now = now_cycle();
    in_window = core_window_start != NEVER && now >= core_window_start + 8 && now <= core_low_last + 9;
    if (resp == RESP_SLVERR) begin
      slverr_seen++;
    end
    if (in_window && resp != RESP_SLVERR) begin
      fail($sformatf("AXI %s answered %0d during a core reset, expected SLVERR", is_read ? "read" : "write", resp));
    end
    if (in_window && is_read && data != 32'h0) begin
      fail($sformatf("AXI read during a core reset returned %h, expected 0", data));
    end
    if (!in_window && resp != RESP_OKAY) begin
      fail($sformatf("AXI %s answered %0d outside a reset, expected OKAY", is_read ? "read" : "write", resp));
    end
  endfunction

  always @(posedge axi_clk) begin
    if (verbose) begin
      note($sformatf("axi edge: rst_n pipe %b axi_rst_n pipe %b awvalid %b awready %b wvalid %b wready %b bvalid %b arvalid %b arready %b rvalid %b",
                     rst_pipe, axi_rst_pipe, s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_bvalid,
                     s_axil_arvalid, s_axil_arready, s_axil_rvalid));
    end

    // Channel ready outputs are low while the channel logic is in reset, and while the channel sees the core reset
    // flag, which covers the axi_clk cycles that end 6 or 7 clk cycles after an edge that sampled rst_n low
    if (reset_checks_armed && (axi_rst_pipe[2] == 1'b0 || rst_pipe[7:6] != 2'b11)) begin
      if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1) begin
        fail($sformatf("AXI ready high in a reset (awready %b wready %b arready %b)", s_axil_awready, s_axil_wready,
                       s_axil_arready));
      end
    end
    // Response valids are low while the channel logic is in reset, so that a response is lost with the reset
    if (reset_checks_armed && axi_rst_pipe[2] == 1'b0 && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
      fail($sformatf("AXI response valid in the channel's reset (bvalid %b rvalid %b)", s_axil_bvalid, s_axil_rvalid));
    end
    if (s_axil_arready !== 1'b1) begin
      arready_low_cycle = now_cycle();
    end

    if (!axi_rst_n) begin
      if (write_busy) begin
        axi_result_dropped[write_op.id] = 1'b1;
        write_busy = 1'b0;
        if (is_map_register(write_op.addr)) begin
          fail("the bench cut a map write with an AXI reset, so it cannot know the map");
        end
      end
      if (read_busy) begin
        axi_result_dropped[read_op.id] = 1'b1;
        read_busy = 1'b0;
      end
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
    end else begin
      // Write engine
      if (write_busy) begin
        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
          write_address_done = 1'b1;
          s_axil_awvalid <= 1'b0;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
          write_data_done = 1'b1;
          s_axil_wvalid <= 1'b0;
        end
        if (write_skew_left != 0) begin
          if (write_skew_left > 0) begin
            write_skew_left--;
            if (write_skew_left == 0) begin
              s_axil_wvalid <= 1'b1;
            end
          end else begin
            write_skew_left++;
            if (write_skew_left == 0) begin
              s_axil_awvalid <= 1'b1;
            end
          end
        end
        if (s_axil_bvalid === 1'b1 && !write_response_seen) begin
          write_response_seen = 1'b1;
          if (!write_address_done || !write_data_done) begin
            fail("AXI B before its address and data were taken");
          end
          check_response(s_axil_bresp, 32'h0, 1'b0);
        end
        if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
          axi_result_resp[write_op.id] = s_axil_bresp;
          axi_result_data[write_op.id] = 32'h0;
          write_busy = 1'b0;
          s_axil_bready <= 1'b0;
          if (is_map_register(write_op.addr)) begin
            model.map_write_done(map_slice(write_op.addr), s_axil_bresp == RESP_OKAY && write_op.strb[0],
                                 write_op.data[7:0]);
          end
        end else if (hold_bready) begin
          s_axil_bready <= 1'b0;
        end else if (bready_wait > 0) begin
          bready_wait--;
        end else begin
          s_axil_bready <= 1'b1;
        end
      end else if (s_axil_bvalid === 1'b1 && !axi_reset_prev_edge) begin
        fail("AXI B with no write outstanding");
      end
      if (!write_busy) begin
        s_axil_bready <= idle_bready;
      end
      if (!write_busy && axi_write_queue.size() > 0) begin
        write_op = axi_write_queue.pop_front();
        write_busy = 1'b1;
        write_address_done = 1'b0;
        write_data_done = 1'b0;
        write_response_seen = 1'b0;
        write_skew_left = write_op.data_skew;
        bready_wait = axi_ready_delay_max > 0 ? int'(prng() % (axi_ready_delay_max + 1)) : 0;
        s_axil_awvalid <= write_op.data_skew >= 0;
        s_axil_awaddr <= write_op.addr;
        s_axil_wvalid <= write_op.data_skew <= 0;
        s_axil_wdata <= write_op.data;
        s_axil_wstrb <= write_op.strb;
        s_axil_bready <= bready_wait == 0 && !hold_bready;
        if (is_map_register(write_op.addr)) begin
          model.map_write_started(map_slice(write_op.addr));
        end
        if (write_op.id == axi_reset_trigger_id) begin
          axi_reset_trigger_id = -1;
          trigger_core_reset();
          if (edge_read_pending) begin
            edge_read_wait = 2;
          end
        end
      end

      // The edge read is presented one axi_clk cycle after the write. The port takes it while the write waits at the
      // registers, so it can start only after the write's SLVERR, while the channel sees the core reset.
      if (edge_read_wait > 0) begin
        edge_read_wait--;
        if (edge_read_wait == 0) begin
          axi_read_queue.push_front(edge_read_op);
          edge_read_pending = 1'b0;
        end
      end

      // Read engine
      if (read_busy) begin
        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
          read_address_done = 1'b1;
          read_address_cycle[read_op.id] = now_cycle();
          read_first_ready[read_op.id] = arready_low_cycle == now_cycle() - 2;
          s_axil_arvalid <= 1'b0;
        end
        if (s_axil_rvalid === 1'b1 && !read_response_seen) begin
          read_response_seen = 1'b1;
          if (!read_address_done) begin
            fail("AXI R before its address was taken");
          end
          check_response(s_axil_rresp, s_axil_rdata, 1'b1);
        end
        if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
          axi_result_resp[read_op.id] = s_axil_rresp;
          axi_result_data[read_op.id] = s_axil_rdata;
          read_busy = 1'b0;
          s_axil_rready <= 1'b0;
        end else if (hold_rready) begin
          s_axil_rready <= 1'b0;
        end else if (rready_wait > 0) begin
          rready_wait--;
        end else begin
          s_axil_rready <= 1'b1;
        end
      end else if (s_axil_rvalid === 1'b1 && !axi_reset_prev_edge) begin
        fail("AXI R with no read outstanding");
      end
      if (!read_busy) begin
        s_axil_rready <= idle_rready;
      end
      if (!read_busy && axi_read_queue.size() > 0) begin
        read_op = axi_read_queue.pop_front();
        read_busy = 1'b1;
        read_address_done = 1'b0;
        read_response_seen = 1'b0;
        rready_wait = axi_ready_delay_max > 0 ? int'(prng() % (axi_ready_delay_max + 1)) : 0;
        s_axil_arvalid <= 1'b1;
        s_axil_araddr <= read_op.addr;
        s_axil_rready <= rready_wait == 0 && !hold_rready;
        if (read_op.id == axi_reset_trigger_id) begin
          axi_reset_trigger_id = -1;
          trigger_core_reset();
        end
      end
    end
    axi_reset_prev_edge = !axi_rst_n;
  end

  // Sequencer tasks: they act between clock edges

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic int axi_start(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                   int data_skew = 0);
    axi_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.id = axi_next_id;
    op.data_skew = data_skew;
    axi_next_id++;
    if (write) begin
      axi_write_queue.push_back(op);
    end else begin
      axi_read_queue.push_back(op);
    end
    return op.id;
  endfunction

  task automatic axi_wait(int id);
    int waited;
    waited = 0;
    while (!axi_result_resp.exists(id) && !axi_result_dropped.exists(id) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("AXI access %0d got no response in 400 cycles", id));
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_wait(axi_start(1'b1, addr, data, strb));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = axi_start(1'b0, addr, 32'h0, 4'h0);
    axi_wait(id);
    data = 32'hx;
    if (axi_result_data.exists(id)) begin
      data = axi_result_data[id];
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h read %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic set_map(int slice, logic [3:0] mark0, logic [3:0] mark1);
    reg_write(REG_MAP0 + 12'(4 * slice), {24'h0, mark1, mark0});
  endtask

  task automatic wait_mesh_idle();
    int waited;
    waited = 0;
    while ((model.mesh_queue[0].size() > 0 || model.mesh_queue[1].size() > 0 || mesh_valid != 2'b00)
           && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("mesh queues did not empty");
    end
  endtask

  task automatic wait_settled(int limit = 6000);
    int waited;
    wait_mesh_idle();
    waited = 0;
    while (!model.idle() && waited < limit) begin
      wait_cycles(10);
      waited += 10;
    end
    if (!model.idle()) begin
      fail("traffic did not settle");
      model.report_busy();
    end
  endtask

  task automatic flush_request();
    reg_write(REG_FLUSH, 32'h1);
  endtask

  // Flush every slice, wait until FLUSH reads 0 and all traffic has finished, and let the credits come home
  task automatic flush_wait(int limit = 6000);
    logic [31:0] data;
    int waited;
    flush_request();
    waited = 0;
    do begin
      wait_cycles(20);
      waited += 20;
      reg_read(REG_FLUSH, data);
    end while (data[0] && waited < limit);
    if (data[0]) begin
      fail($sformatf("flush did not complete within %0d cycles", limit));
    end
    wait_settled(limit);
    wait_cycles(10);
  endtask

  // A beat that waited behind a locked entry can allocate after the flush was taken, and the model cannot tell
  // whether a beat taken before a write request went out with it. So flush again until every line's last beat has
  // gone out with a write and a whole flush drains nothing.
  task automatic flush_and_settle(int limit = 6000);
    int writes_before;
    bit quiet;
    wait_mesh_idle();
    wait_cycles(40);
    quiet = 1'b0;
    for (int round = 0; round < 6; round++) begin
      writes_before = model.dram_writes;
      flush_wait(limit);
      quiet = model.dram_writes == writes_before;
      if (model.pending_lines() == 0 && quiet) begin
        break;
      end
    end
    if (model.pending_lines() != 0) begin
      fail($sformatf("%0d lines still hold beats after six flushes", model.pending_lines()));
    end
    if (!quiet) begin
      fail("each of six flushes drained lines");
    end
  endtask

  task automatic wait_until_drained(int slice, longint lines, int limit, string what);
    int waited;
    waited = 0;
    while (model.drain_lines[slice] < lines && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (model.drain_lines[slice] < lines) begin
      fail($sformatf("%s: slice %0d drained %0d lines, expected %0d", what, slice, model.drain_lines[slice], lines));
    end
  endtask

  // Log readout: every logged event must be one that the reference decoder expected
  int logged_events = 0;

  task automatic log_drain(bit exact_ids = 1'b0);
    logic [31:0] count;
    logic [31:0] info;
    logic [31:0] tag;
    reg_read(REG_LOG_COUNT, count);
    if (count > 16) begin
      fail($sformatf("LOG_COUNT reads %0d, above 16", count));
      count = 16;
    end
    for (int n = 0; n < int'(count); n++) begin
      reg_read(REG_LOG_INFO, info);
      reg_read(REG_LOG_TAG, tag);
      reg_write(REG_LOG_POP, 32'h1);
      model.match_event(info, tag, exact_ids);
      logged_events++;
    end
  endtask

  // Events logged plus events lost equal the merged lines with a non-zero syndrome
  task automatic log_final(bit exact_ids = 1'b0);
    logic [31:0] overflow;
    wait_cycles(40);
    log_drain(exact_ids);
    reg_read(REG_LOG_OVERFLOW, overflow);
    if (int'(overflow) != model.expected_events.size()) begin
      fail($sformatf("%0d events logged and LOG_OVERFLOW %0d, but %0d merged lines had a non-zero syndrome",
                     logged_events, overflow, model.expected_event_total));
      model.report_unlogged();
    end
    note($sformatf("events: %0d expected, %0d logged, %0d lost", model.expected_event_total, logged_events,
                   overflow));
  endtask

  task automatic counters_check();
    reg_expect(REG_TWO_MARK_COUNT, 32'(model.expected_two_mark), "TWO_MARK_COUNT");
    reg_expect(REG_STALE_RETURN_COUNT, 32'(model.expected_stale), "STALE_RETURN_COUNT");
  endtask

  // The reference model's lines, then the bank writes that the memory models counted
  function automatic void model_final_check();
    model.final_check();
    model.bank_write_check(wcb_macro_writes_pkg::names, wcb_macro_writes_pkg::writes);
  endfunction

  task automatic final_checks(bit exact_ids = 1'b0);
    flush_and_settle();
    model_final_check();
    log_final(exact_ids);
    counters_check();
  endtask

  // Resets

  task automatic set_core_reset(logic level);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = level;
  endtask

  task automatic set_axi_reset(logic level);
    @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = level;
  endtask

  // Until the core logic's first reset edge has passed, so that a beat presented now is not taken before the reset
  task automatic wait_core_logic_in_reset();
    while (!logic_in_reset) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_core_out_of_reset(int limit = 200);
    int waited;
    waited = 0;
    while ((core_window_open || rst_n == 1'b0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (core_window_open) begin
      fail($sformatf("mesh ready did not rise within %0d cycles after the core reset", limit));
    end
  endtask

  // Tests

  task automatic test_workload();
    longint start_beats;
    longint start_slice1;
    longint start_cycle;
    int start_merges;
    real rate;
    real rate_slice1;
    watchdog_cycles = 16000;
    reg_write(REG_AGE_PERIOD, 32'd64);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    set_map(5, 4'd2, 4'd15);
    set_map(6, 4'd3, 4'd7);
    for (int s = 0; s < 8; s++) begin
      model.error_percent[s] = 12;
      model.read_latency_min[s] = 30;
      model.read_latency_max[s] = 90;
    end
    model.error_on_marks[6] = 1'b1;

    // Mixed traffic, all slices combining and merging
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 650; n++) begin
        key_t key;
        key = key_of(int'(prng() % 8), pool_tag(p, 48));
        if (prng() % 100 < 45) begin
          model.send_line(p, key);
        end else begin
          model.send_partial(p, key);
        end
      end
    end
    while (model.mesh_queue[0].size() > 0 || model.mesh_queue[1].size() > 0) begin
      wait_cycles(150);
      log_drain();
    end
    flush_and_settle();
    log_drain();

    // Full-rate phase: partial lines for slices 2 to 7 that time out inside the window, then each port feeds
    // one slice whole lines at one beat per cycle
    reg_write(REG_AGE_PERIOD, 32'd200);
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 120; n++) begin
        model.send_partial(p, key_of(2 + int'(prng() % 6), fresh_tag(p)));
      end
    end
    for (int n = 0; n < 1800; n++) begin
      model.send_line(0, key_of(0, fresh_tag(0)));
      model.send_line(1, key_of(1, fresh_tag(1)));
    end
    wait_cycles(420);
    start_beats = model.drain_beats[0];
    start_slice1 = model.drain_beats[1];
    start_merges = model.read_requests_seen[2] + model.read_requests_seen[7];
    start_cycle = now_cycle();
    for (int n = 0; n < 3; n++) begin
      wait_cycles(400);
      log_drain();
    end
    rate = real'(model.drain_beats[0] - start_beats) * 32.0 / real'(now_cycle() - start_cycle);
    rate_slice1 = real'(model.drain_beats[1] - start_slice1) * 32.0 / real'(now_cycle() - start_cycle);
    $display("FIGURE drain_gbyte_s %0.1f", rate);
    note($sformatf("slice 1 drained %0.1f GB/s in the same window, slices 2 and 7 sent %0d reads", rate_slice1,
                   model.read_requests_seen[2] + model.read_requests_seen[7] - start_merges));
    if (rate < 32.0 || rate_slice1 < 32.0) begin
      fail($sformatf("slices 0 and 1 drained %0.2f and %0.2f GB/s at 1 GHz with full-rate whole lines, expected 32.0",
                     rate, rate_slice1));
    end
    if (model.mesh_queue[0].size() == 0 || model.mesh_queue[1].size() == 0) begin
      fail("a port ran out of beats inside the measurement window");
    end
    if (model.read_requests_seen[2] + model.read_requests_seen[7] == start_merges) begin
      fail("no partial line merged inside the measurement window");
    end
    while (model.mesh_queue[0].size() > 0 || model.mesh_queue[1].size() > 0) begin
      wait_cycles(100);
    end
    log_drain();
    final_checks();
  endtask

  // Combining, both ports in one cycle, a full buffer and a line held for want of a drain credit
  task automatic test_basic();
    key_t key;
    key_t line_a;
    key_t line_b;
    longint reads_before;
    longint requests_before;
    longint lines_before;
    logic [255:0] data;
    watchdog_cycles = 12000;

    // Back-to-back beats to one line: halves, overlaps and a zero-enable beat
    key = key_of(2, fresh_tag(0));
    model.send_beat(0, key, 0, random_data(), 32'h0000_00FF);
    model.send_beat(0, key, 1, random_data(), 32'h0F0F_0F0F);
    model.send_beat(0, key, 0, random_data(), 32'h0000_0FF0);
    model.send_beat(0, key, 1, random_data(), 32'hFFFF_0000);
    model.send_beat(0, key, 0, random_data(), 32'h0000_0000);
    key = key_of(2, fresh_tag(0));
    model.send_beat(0, key, 0, random_data(), 32'h0000_FFFF);
    model.send_beat(0, key, 0, random_data(), 32'hFFFF_0000);
    model.send_beat(0, key, 1, random_data(), 32'hFFFF_FFFF);
    key = key_of(3, fresh_tag(0));
    model.send_beat(0, key, 1, random_data(), 32'h0000_0000);
    key = key_of(3, fresh_tag(0));
    model.send_line(0, key);
    model.send_beat(0, key, 0, random_data(), 32'h8000_0001);
    wait_mesh_idle();
    wait_cycles(30);

    // Both ports in one cycle: one line and half, two lines of one slice, and two slices
    for (int n = 0; n < 4; n++) begin
      key = key_of(4, fresh_tag(0));
      data = random_data();
      model.send_beat(0, key, n % 2, data, 32'hFFFF_FFFF);
      model.send_beat(1, key, n % 2, random_data(), n < 2 ? 32'h00FF_00FF : 32'hFFFF_FFFF);
      wait_mesh_idle();
      if (model.mesh_last_taken_cycle[0] != model.mesh_last_taken_cycle[1]) begin
        fail($sformatf("beats to one line from both ports were taken in cycles %0d and %0d, expected one cycle",
                       model.mesh_last_taken_cycle[0], model.mesh_last_taken_cycle[1]));
      end
      wait_cycles(10);
    end
    wait_cycles(10);
    model.send_partial(0, key_of(5, fresh_tag(0)));
    model.send_partial(1, key_of(5, fresh_tag(1)));
    wait_mesh_idle();
    if (model.mesh_last_taken_cycle[0] != model.mesh_last_taken_cycle[1]) begin
      fail("beats to two lines of one slice from both ports were not taken in one cycle");
    end
    wait_cycles(10);
    model.send_line(0, key_of(6, fresh_tag(0)));
    model.send_line(1, key_of(7, fresh_tag(1)));
    wait_mesh_idle();
    if (model.mesh_last_taken_cycle[0] != model.mesh_last_taken_cycle[1]) begin
      fail($sformatf("beats to two slices from both ports did not proceed in the same cycles (last taken %0d and %0d)",
                     model.mesh_last_taken_cycle[0], model.mesh_last_taken_cycle[1]));
    end
    flush_and_settle();

    // Full buffer: no drain can start, so port 0 stalls on slice 4 while port 1 goes on
    reg_write(REG_CONTROL, 32'd127);
    reg_write(REG_AGE_PERIOD, 32'd0);
    lines_before = model.mesh_taken[0];
    reads_before = model.requests_seen[4];
    for (int n = 0; n < 80; n++) begin
      model.send_partial(0, key_of(4, fresh_tag(0)));
    end
    for (int n = 0; n < 60; n++) begin
      model.send_partial(1, key_of(n % 2 == 0 ? 5 : 6, fresh_tag(1)));
    end
    wait_cycles(400);
    if (model.mesh_queue[0].size() == 0) begin
      fail("port 0 took 80 new lines into one slice with no drain possible");
    end
    if (model.mesh_taken[0] - lines_before < 48) begin
      fail($sformatf("slice 4 held only %0d lines before it stalled", model.mesh_taken[0] - lines_before));
    end
    if (model.mesh_queue[1].size() != 0) begin
      fail("port 1 was held by a stall of port 0");
    end
    if (model.requests_seen[4] != reads_before) begin
      fail("slice 4 drained with the watermark above its size and ageing stopped");
    end
    note($sformatf("slice 4 took %0d beats before it stalled", model.mesh_taken[0] - lines_before));
    flush_request();
    wait_mesh_idle();
    flush_and_settle();
    reg_write(REG_CONTROL, CONTROL_RESET);

    // A line filled by four partial beats waits while the receiver holds every buffer
    reg_write(REG_AGE_PERIOD, 32'd16);
    model.hold_credits[5] = 1'b1;
    lines_before = model.drain_lines[5];
    for (int n = 0; n < 8; n++) begin
      model.send_line(0, key_of(5, fresh_tag(0)));
    end
    wait_until_drained(5, lines_before + 8, 300, "eight whole lines with eight credits");
    requests_before = model.requests_seen[5];
    line_a = key_of(5, fresh_tag(0));
    model.send_beat(0, line_a, 0, random_data(), 32'h0000_FFFF);
    model.send_beat(0, line_a, 0, random_data(), 32'hFFFF_0000);
    model.send_beat(0, line_a, 1, random_data(), 32'h0000_FFFF);
    model.send_beat(0, line_a, 1, random_data(), 32'hFFFF_0000);
    line_b = key_of(5, fresh_tag(0));
    model.send_partial(0, line_b);
    wait_cycles(300);
    if (model.drain_lines[5] != lines_before + 8) begin
      fail("slice 5 drained a line without a drain credit");
    end
    if (model.golden[line_a].reads_total != 0 || model.golden[line_b].reads_total != 0) begin
      fail("slice 5 sent a read with no drain credit");
    end
    model.hold_credits[5] = 1'b0;
    wait_settled();
    if (model.golden[line_a].reads_total != 0) begin
      fail("the line filled by four partial beats was read before it drained");
    end
    if (model.golden[line_a].writes_total != 1 || model.golden[line_b].reads_total != 1) begin
      fail("the held lines did not drain once each after the credits came back");
    end
    reg_write(REG_AGE_PERIOD, 32'h400);
    final_checks();
  endtask

  // Ingress: 2,000 beats into one slice at one beat per cycle
  task automatic test_ingress();
    longint start_taken;
    longint start_stalls;
    longint start_count [2];
    longint start_stall [2];
    real rate;
    watchdog_cycles = 8000;
    start_taken = model.mesh_taken[0];
    start_stalls = model.mesh_stall_cycles[0];
    model.mesh_first_taken_cycle[0] = NEVER;
    for (int n = 0; n < 1000; n++) begin
      model.send_line(0, key_of(0, fresh_tag(0)));
    end
    for (int n = 0; n < 500; n++) begin
      model.send_line(1, key_of(1 + n % 7, fresh_tag(1)));
    end
    wait_mesh_idle();
    rate = real'(model.mesh_taken[0] - start_taken) / real'(model.mesh_last_taken_cycle[0] - model.mesh_first_taken_cycle[0] + 1);
    $display("FIGURE ingress_beats_per_cycle %0.3f", rate);
    if (model.mesh_taken[0] - start_taken != 2000) begin
      fail($sformatf("port 0 delivered %0d beats, expected 2000", model.mesh_taken[0] - start_taken));
    end
    if (rate < 0.99) begin
      fail($sformatf("slice 0 took %0.3f beats per cycle, expected 1.0 (%0d stalled cycles)", rate,
                     model.mesh_stall_cycles[0] - start_stalls));
    end
    flush_and_settle();

    // Both ports at once, each into its own slice
    for (int p = 0; p < 2; p++) begin
      start_count[p] = model.mesh_taken[p];
      start_stall[p] = model.mesh_stall_cycles[p];
      model.mesh_first_taken_cycle[p] = NEVER;
    end
    for (int n = 0; n < 1000; n++) begin
      model.send_line(0, key_of(4, fresh_tag(0)));
      model.send_line(1, key_of(5, fresh_tag(1)));
    end
    wait_mesh_idle();
    for (int p = 0; p < 2; p++) begin
      rate = real'(model.mesh_taken[p] - start_count[p])
             / real'(model.mesh_last_taken_cycle[p] - model.mesh_first_taken_cycle[p] + 1);
      note($sformatf("port %0d into slice %0d beside the other port: %0.3f beats per cycle, %0d stalled cycles", p, 4 + p,
                     rate, model.mesh_stall_cycles[p] - start_stall[p]));
      if (rate < 0.99) begin
        fail($sformatf("port %0d took %0.3f beats per cycle into slice %0d while port %0d fed slice %0d, expected 1.0", p,
                       rate, 4 + p, 1 - p, 5 - p));
      end
    end
    final_checks();
  endtask

  // A slice full of partial entries: late returns out of order (slice 2), then scheduler backpressure (slice 3)
  // Loop bounds of the timeout case, held in variables like the others
  int timeout_slices = 8;
  int timeout_entries = SLICE_ENTRIES;

  task automatic test_flush();
    key_t keys [$];
    logic [31:0] masks [$];
    logic [31:0] be;
    longint base;
    int order [$];
    int lines;
    longint reads_before;
    longint requests_before;
    int waited;
    watchdog_cycles = 14000;
    reg_write(REG_CONTROL, 32'd127);
    reg_write(REG_AGE_PERIOD, 32'd0);

    // Distinct masks over both halves
    for (int n = 0; n < SLICE_ENTRIES; n++) begin
      key_t key;
      bit unique_mask;
      key = key_of(2, fresh_tag(0));
      do begin
        be = random_partial_be();
        unique_mask = 1'b1;
        foreach (masks[m]) begin
          if (masks[m] == be) begin
            unique_mask = 1'b0;
          end
        end
      end while (!unique_mask);
      masks.push_back(be);
      keys.push_back(key);
      model.send_beat(0, key, n % 2, random_data(), be);
    end
    model.hold_returns[2] = 1'b1;
    model.read_latency_min[2] = 300;
    model.read_latency_max[2] = 300;
    wait_cycles(100);
    reads_before = model.read_requests_seen[2];
    flush_request();
    wait_mesh_idle();
    wait_cycles(300);
    lines = 0;
    for (int t = 0; t < 64; t++) begin
      if (model.reads[2][t].valid) begin
        lines++;
      end
    end
    note($sformatf("slice 2 has %0d reads outstanding after the flush", lines));

    // Returns at least 200 cycles late and lines in random order: the first half of the lines with their beats
    // interleaved, the rest one line at a time and 24 cycles apart, so that the merge-to-drain bound applies
    for (int n = 0; n < model.return_queue[2].size(); n++) begin
      bit seen;
      seen = 1'b0;
      foreach (order[m]) begin
        if (order[m] == int'(model.return_queue[2][n].tag)) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        order.push_back(int'(model.return_queue[2][n].tag));
      end
    end
    order.shuffle();
    base = now_cycle() + 200;
    foreach (order[j]) begin
      int beat_index;
      beat_index = 0;
      for (int n = 0; n < model.return_queue[2].size(); n++) begin
        if (int'(model.return_queue[2][n].tag) == order[j]) begin
          if (j < order.size() / 2) begin
            model.return_queue[2][n].due = base + longint'(prng_range(0, 2 * order.size()));
          end else begin
            model.return_queue[2][n].due = base + 2 * longint'(order.size()) + 40 + 40 * longint'(j)
                                           + longint'(beat_index * prng_range(1, 4));
          end
          beat_index++;
        end
      end
    end
    model.hold_returns[2] = 1'b0;
    wait_cycles(200 + 42 * lines + 100);
    wait_settled();
    note($sformatf("merge-to-drain bound checked on %0d lines", model.bound_checks));
    if (model.bound_checks < lines / 3) begin
      fail($sformatf("the merge-to-drain bound was checked on only %0d of %0d lines", model.bound_checks, lines));
    end
    flush_and_settle();
    foreach (keys[n]) begin
      if (model.golden[keys[n]].reads_total != 1 || model.golden[keys[n]].writes_total != 1) begin
        fail($sformatf("slice 2 line %h was read %0d and written %0d times, expected once each", keys[n],
                       model.golden[keys[n]].reads_total, model.golden[keys[n]].writes_total));
      end
    end
    model.read_latency_min[2] = 20;
    model.read_latency_max[2] = 60;

    // Backpressure: sched3_ready low for 500 cycles during a flush of a full slice of partial entries
    keys.delete();
    for (int n = 0; n < SLICE_ENTRIES; n++) begin
      key_t key;
      key = key_of(3, fresh_tag(1));
      keys.push_back(key);
      model.send_partial(1, key);
    end
    wait_mesh_idle();
    wait_cycles(50);
    requests_before = model.requests_seen[3];
    flush_request();
    model.sched_hold[3] = 1'b1;
    wait_cycles(500);
    if (model.requests_seen[3] != requests_before) begin
      fail("slice 3 requests were taken while sched3_ready was low");
    end
    model.sched_hold[3] = 1'b0;
    flush_and_settle();
    foreach (keys[n]) begin
      if (model.golden[keys[n]].reads_total != 1 || model.golden[keys[n]].writes_total != 1) begin
        fail($sformatf("slice 3 line %h was read %0d and written %0d times, expected once each", keys[n],
                       model.golden[keys[n]].reads_total, model.golden[keys[n]].writes_total));
      end
    end
    // Every entry of every slice times out on its own. Each slice's entries all hold a partial line, the watermark is
    // out of reach and no flush is requested, so every line must be read and drained after its timeout, which comes
    // at most 3 AGE_PERIOD cycles after its allocation.
    reg_write(REG_CONTROL, 32'd127);
    reg_write(REG_AGE_PERIOD, 32'd16);
    for (int s = 0; s < timeout_slices; s++) begin
      for (int n = 0; n < timeout_entries; n++) begin
        model.send_partial(s % 2, key_of(s, fresh_tag(s % 2)));
      end
    end
    wait_mesh_idle();
    waited = 0;
    while (model.pending_lines() != 0 && waited < 3000) begin
      wait_cycles(10);
      waited += 10;
    end
    if (model.pending_lines() != 0) begin
      fail($sformatf("%0d lines did not time out and drain within 3000 cycles of the last beat, with AGE_PERIOD 16",
                     model.pending_lines()));
    end else begin
      note($sformatf("all %0d lines timed out and drained within %0d cycles of the last beat",
                     timeout_slices * timeout_entries, waited));
    end
    wait_settled();

    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_AGE_PERIOD, 32'h400);
    final_checks();
  endtask

  // One directed merge: a partial beat, errors on the way back, a flush, and the exact logged event
  task automatic merge_case(int slice, coded_line_t errors, logic [31:0] be0, logic [31:0] be1, output key_t key);
    key = key_of(slice, fresh_tag(0));
    if (be0 != 0) begin
      model.send_beat(0, key, 0, random_data(), be0);
    end
    if (be1 != 0 || be0 == 0) begin
      model.send_beat(0, key, 1, random_data(), be1);
    end
    if (errors != '0) begin
      model.directed_errors[key] = errors;
    end
  endtask

  task automatic merge_round(string what);
    wait_mesh_idle();
    wait_cycles(20);
    flush_wait();
    wait_cycles(40);
    log_drain(1'b1);
    if (model.expected_events.size() != 0) begin
      fail($sformatf("%s: %0d expected events were not logged", what, model.expected_events.size()));
      model.expected_events.delete();
    end
  endtask

  // Decoding and merging: single errors, erasures, failed codewords, poison and the map rules
  task automatic test_merge();
    key_t key;
    key_t poisoned_a;
    key_t poisoned_b;
    key_t partly;
    key_t waiting;
    coded_line_t errors;
    logic [31:0] value;
    int two_mark_before;
    int index;
    watchdog_cycles = 16000;
    reg_write(REG_CONTROL, 32'd127);
    reg_write(REG_AGE_PERIOD, 32'd0);

    // A single error on every device, no marks
    for (int d = 0; d < 10; d++) begin
      errors = error_at(d % 8, d, byte_t'(8'h11 + d)) ^ error_at(4 + (d % 4), d, 8'h80);
      merge_case(d % 8, errors, 32'h0000_0F00, 32'h0, key);
      if (d == 7) begin
        merge_round("single errors on devices 0 to 7");
      end
    end
    merge_round("single errors on devices 8 and 9");

    // One mark decodes as none: errors on the marked device and on another one
    set_map(1, 4'd4, 4'd15);
    merge_case(1, error_at(0, 4, 8'h5A) ^ error_at(5, 7, 8'h01) ^ error_at(6, 9, 8'hFF), 32'h00F0_0000, 32'h0, key);
    // Two erasures: both marked devices wrong in one codeword, one of them in another
    set_map(2, 4'd3, 4'd6);
    merge_case(2, error_at(1, 3, 8'h44) ^ error_at(1, 6, 8'h99) ^ error_at(6, 6, 8'h07), 32'h0000_0001, 32'h0, key);
    // Equal marks count once, and 12 names no device
    set_map(3, 4'd3, 4'd3);
    merge_case(3, error_at(2, 3, 8'h21) ^ error_at(7, 5, 8'h42), 32'h0, 32'h0000_1000, key);
    set_map(4, 4'd12, 4'd15);
    merge_case(4, error_at(3, 2, 8'h13), 32'h1000_0000, 32'h0, key);
    set_map(6, 4'd12, 4'd6);
    merge_case(6, error_at(0, 9, 8'h31) ^ error_at(5, 6, 8'h0C) ^ error_at(5, 2, 8'hC0), 32'h0, 32'h0000_0002, key);
    merge_round("marks");
    for (int s = 0; s < 8; s++) begin
      set_map(s, 4'd15, 4'd15);
    end

    // Failed codewords: codeword 1 partly written, codeword 5 not written, codeword 2 written whole
    key = key_of(0, fresh_tag(0));
    model.damage_line(key, error_at(1, 0, 8'h0F) ^ error_at(1, 4, 8'hF0) ^ error_at(5, 2, 8'h33) ^ error_at(5, 9, 8'h01)
                     ^ error_at(2, 3, 8'h77) ^ error_at(2, 8, 8'h70));
    model.send_beat(0, key, 0, random_data(), 32'h00FF_0F00);

    // Poison under one mark, then merges with marks 2 and 5 and with marks 8 and 9
    set_map(7, 4'd4, 4'd15);
    poisoned_a = key_of(7, fresh_tag(0));
    poisoned_b = key_of(7, fresh_tag(0));
    model.damage_line(poisoned_a, error_at(0, 0, 8'h12) ^ error_at(0, 1, 8'h34) ^ error_at(6, 2, 8'h56)
                            ^ error_at(6, 3, 8'h78));
    model.damage_line(poisoned_b, error_at(3, 5, 8'h9A) ^ error_at(3, 6, 8'hBC));
    model.send_beat(0, poisoned_a, 0, random_data(), 32'h0000_FF00);
    model.send_beat(0, poisoned_b, 1, random_data(), 32'h0000_00F0);
    merge_round("failed codewords and poison with one mark");
    if (codeword_state(model.dram_get(poisoned_a), 0) != 1 || codeword_state(model.dram_get(poisoned_a), 6) != 1
        || codeword_state(model.dram_get(poisoned_b), 3) != 1) begin
      fail("the lines with two bad devices under one mark were not drained poisoned");
    end
    set_map(7, 4'd2, 4'd5);
    two_mark_before = model.expected_two_mark;
    model.send_beat(0, poisoned_a, 1, random_data(), 32'h0000_0001);
    merge_round("poisoned line merged with marks 2 and 5");
    if (model.expected_two_mark - two_mark_before != 2) begin
      fail("the merge with marks 2 and 5 did not decode two beats with two marks");
    end
    set_map(7, 4'd8, 4'd9);
    model.send_beat(0, poisoned_b, 0, random_data(), 32'h0000_0001);
    merge_round("poisoned line merged with marks 8 and 9");
    reg_expect(REG_TWO_MARK_COUNT, 32'(model.expected_two_mark), "TWO_MARK_COUNT after the poisoned merges");
    set_map(7, 4'd15, 4'd15);

    // A merge that ends without a drain credit, then beats complete codeword 0 but not codeword 1
    model.hold_credits[5] = 1'b1;
    for (int n = 0; n < 7; n++) begin
      model.send_line(0, key_of(5, fresh_tag(0)));
    end
    wait_until_drained(5, model.drain_lines[5] + 7, 400, "seven whole lines");
    partly = key_of(5, fresh_tag(0));
    model.damage_line(partly, error_at(0, 5, 8'h01) ^ error_at(0, 6, 8'h02) ^ error_at(1, 0, 8'h04) ^ error_at(1, 7, 8'h08));
    model.send_beat(0, partly, 0, random_data(), 32'h0000_000F);
    model.hold_returns[5] = 1'b1;
    wait_mesh_idle();
    wait_cycles(20);
    flush_request();
    wait_cycles(60);
    if (model.golden[partly].reads_total != 1) begin
      fail("the partial line of slice 5 was not read with one credit left");
    end
    model.send_line(0, key_of(5, fresh_tag(0)));
    wait_until_drained(5, model.drain_lines[5] + 1, 200, "a whole line that takes the last credit");
    model.hold_returns[5] = 1'b0;
    wait_cycles(150);
    if (model.golden[partly].writes_total != 0) begin
      fail("the merged line of slice 5 drained without a drain credit");
    end
    model.send_beat(0, partly, 0, random_data(), 32'h0000_07F0);
    wait_mesh_idle();
    wait_cycles(30);
    model.hold_credits[5] = 1'b0;
    wait_settled();
    if (codeword_state(model.dram_get(partly), 0) != 0 || codeword_state(model.dram_get(partly), 1) != 1) begin
      fail("after the merge, a codeword written whole must be good and a partly written one poisoned");
    end
    log_drain(1'b1);

    // A beat that meets a locked line waits for the merge and then combines
    waiting = key_of(6, fresh_tag(0));
    model.send_partial(0, waiting);
    wait_mesh_idle();
    model.hold_returns[6] = 1'b1;
    flush_request();
    wait_cycles(60);
    model.send_partial(0, waiting);
    wait_cycles(40);
    model.hold_returns[6] = 1'b0;
    wait_settled();

    // A map write between the two halves of one merge
    key = key_of(7, fresh_tag(0));
    model.send_beat(0, key, 1, random_data(), 32'h0000_0100);
    model.directed_errors[key] = error_at(0, 1, 8'h0A) ^ error_at(0, 8, 8'hA0) ^ error_at(4, 1, 8'h0B) ^ error_at(4, 8, 8'hB0);
    wait_mesh_idle();
    model.hold_returns[7] = 1'b1;
    flush_request();
    wait_cycles(80);
    foreach (model.return_queue[7][n]) begin
      if (model.return_queue[7][n].beat == 1'b1) begin
        model.return_queue[7][n].due = NEVER;
      end
    end
    model.hold_returns[7] = 1'b0;
    wait_cycles(30);

    // Half 0 once more, while the entry waits only for half 1: dropped and counted
    index = -1;
    for (int t = 0; t < 64; t++) begin
      if (model.reads[7][t].valid && model.reads[7][t].key == key) begin
        index = t;
      end
    end
    if (index < 0) begin
      fail("the merge of slice 7 was not waiting for its second half");
    end else begin
      return_beat_t repeated;
      repeated.due = now_cycle();
      repeated.beat = 1'b0;
      repeated.tag = 6'(index);
      repeated.data = {10{32'h5A5A_0F0F}};
      repeated.stale = 1'b1;
      model.return_queue[7].push_back(repeated);
    end
    wait_cycles(10);
    set_map(7, 4'd8, 4'd1);
    wait_cycles(12);
    foreach (model.return_queue[7][n]) begin
      model.return_queue[7][n].due = now_cycle();
    end
    wait_settled();
    log_drain(1'b1);
    set_map(7, 4'd15, 4'd15);

    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_AGE_PERIOD, 32'h400);
    final_checks(1'b1);
  endtask

  // Ordering: a timed-out partial line among full-rate whole lines, a flush under load, and a read after a write
  // Model cases S1 and S2 run on slice 0, which must be idle with entry 0 free

  task automatic wait_for_read(int slice, key_t key, int limit, string what);
    int waited;
    waited = 0;
    while (!(model.reads[slice][0].valid && model.reads[slice][0].key == key) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: no read of line %h with tag 0 on slice %0d within %0d cycles", what, key, slice, limit));
    end
  endtask

  // Line A waits for its returns while whole lines B and C arrive. One return beat of A comes d cycles after B's
  // last beat, so that for one d its valid-bank read falls in the cycle in which B's read is due, and B's read must
  // then slip by exactly one cycle. We find that d from the ports: B is read three cycles before its first drain
  // beat leaves (select at t, read at t+2, beat 0 at t+5), the monitor sees a beat one cycle after it leaves, and a
  // return beat on the pins in cycle p holds the read port in p+1. So the run with d = shortest latency - 5 is the
  // read-port case. Earlier runs may also be delayed by the merge's hold on the write port while B's beats still
  // wait in the queue, which is why a delay alone does not show the read-port case. Later runs must not be delayed.
  task automatic case_select_waits_for_read();
    key_t line_a;
    key_t line_b;
    key_t line_c;
    return_beat_t beat;
    longint b_taken;
    longint taken_before;
    int index;
    longint latency [13];
    longint spacing [13];
    longint shortest;
    int delayed;
    int waited;
    int port_d;
    for (int d = 0; d <= 12; d++) begin
      line_a = key_of(0, fresh_tag(0));
      line_b = key_of(0, fresh_tag(0));
      line_c = key_of(0, fresh_tag(0));
      model.hold_returns[0] = 1'b1;
      model.send_beat(0, line_a, 1, random_data(), 32'h0);
      wait_mesh_idle();
      flush_request();
      wait_for_read(0, line_a, 200, "S1");
      waited = 0;
      while (model.return_queue[0].size() != 2 && waited < 50) begin
        @(negedge clk);
        waited++;
      end

      // B whole, then C whole with half 1 first
      index = model.drained_count[0];
      taken_before = model.mesh_taken[0];
      model.send_beat(0, line_b, 0, random_data(), 32'hFFFF_FFFF);
      model.send_beat(0, line_b, 1, random_data(), 32'hFFFF_FFFF);
      model.send_beat(0, line_c, 1, random_data(), 32'hFFFF_FFFF);
      model.send_beat(0, line_c, 0, random_data(), 32'hFFFF_FFFF);
      while (model.mesh_taken[0] < taken_before + 2) begin
        @(negedge clk);
      end
      b_taken = model.mesh_last_taken_cycle[0];

      // Return beat 0 of A at d, beat 1 ten cycles later
      for (int n = 0; n < model.return_queue[0].size(); n++) begin
        beat = model.return_queue[0][n];
        beat.due = b_taken + longint'(d) + (beat.beat ? 64'd10 : 64'd0);
        model.return_queue[0][n] = beat;
      end
      model.hold_returns[0] = 1'b0;
      wait_settled();
      if (model.drained_count[0] < index + 3) begin
        fail($sformatf("S1 d=%0d: slice 0 drained %0d lines, expected B, C and A", d,
                       model.drained_count[0] - index));
        continue;
      end
      latency[d] = model.drained_beat0_cycle[0][index] - b_taken;
      spacing[d] = model.drained_beat0_cycle[0][index + 1] - model.drained_beat0_cycle[0][index];

      // Whole lines drain without a DRAM read, whatever the merge does to the read port
      if (model.golden[line_b].reads_total != 0 || model.golden[line_c].reads_total != 0) begin
        fail($sformatf("S1 d=%0d: whole lines were read from DRAM (B %0d times, C %0d times)", d,
                       model.golden[line_b].reads_total, model.golden[line_c].reads_total));
      end
    end

    shortest = latency[0];
    for (int d = 1; d <= 12; d++) begin
      shortest = latency[d] < shortest ? latency[d] : shortest;
    end
    delayed = 0;
    for (int d = 0; d <= 12; d++) begin
      note($sformatf("S1 d=%0d: B drains %0d cycles after its last beat, C %0d cycles after B", d, latency[d],
                     spacing[d]));
      if (latency[d] > shortest) begin
        delayed++;
      end
    end
    if (delayed == 0) begin
      fail("S1: no return beat of A delayed the read of B, so the read-port case was not reached");
    end
    note($sformatf("S1: B's read was delayed by a return beat in %0d of 13 runs", delayed));

    // The read-port case and the runs after it
    port_d = int'(shortest) - 5;
    if (port_d < 0 || port_d > 12) begin
      fail($sformatf("S1: B drains %0d cycles after its last beat at best, so no run of d = 0 to 12 meets its read",
                     shortest));
    end else begin
      if (latency[port_d] != shortest + 1) begin
        fail($sformatf("S1 d=%0d: A's return beat met B's read, and B drained %0d cycles after its last beat, expected %0d",
                       port_d, latency[port_d], shortest + 1));
      end else begin
        note($sformatf("S1 d=%0d: A's return beat held the read port when B's read was due, and B slipped one cycle",
                       port_d));
      end
      for (int d = port_d + 1; d <= 12; d++) begin
        if (latency[d] != shortest) begin
          fail($sformatf("S1 d=%0d: B drained %0d cycles after its last beat, expected %0d after B's read had passed",
                         d, latency[d], shortest));
        end
      end
    end
  endtask

  // A is written whole twice. The second write request reaches the scheduler while the first still waits there,
  // and a scheduler that serves reads first must still write them in order.
  task automatic case_writes_in_order();
    key_t line_a;
    logic [255:0] data [4];
    longint requests_before;
    longint lines_before;
    int queued;
    int both_queued;
    int waited;
    line_a = key_of(0, fresh_tag(0));
    for (int n = 0; n < 4; n++) begin
      data[n] = random_data();
    end
    model.sched_hold[0] = 1'b1;
    model.sched_reads_first[0] = 1'b1;
    model.write_service_delay[0] = 20;
    requests_before = model.write_requests[0];
    lines_before = model.drain_lines[0];

    model.send_beat(0, line_a, 0, data[0], 32'hFFFF_FFFF);
    model.send_beat(0, line_a, 1, data[1], 32'hFFFF_FFFF);
    waited = 0;
    while (sched_valid[0] !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 200) begin
      fail("S2: the first write request of A was not presented");
    end
    model.send_beat(0, line_a, 0, data[2], 32'hFFFF_FFFF);
    model.send_beat(0, line_a, 1, data[3], 32'hFFFF_FFFF);
    wait_mesh_idle();
    wait_until_drained(0, lines_before + 2, 200, "S2 lines drained with the scheduler stopped");

    // Both writes wait at the scheduler together
    model.sched_hold[0] = 1'b0;
    both_queued = 0;
    for (int n = 0; n < 40; n++) begin
      @(negedge clk);
      queued = 0;
      foreach (model.sched_queue[0][k]) begin
        if (model.sched_queue[0][k].write && model.sched_queue[0][k].key == line_a) begin
          queued++;
        end
      end
      if (queued == 2) begin
        both_queued++;
      end
    end
    if (both_queued == 0) begin
      fail("S2: the two writes of A never waited at the scheduler together");
    end
    wait_settled();
    if (model.write_requests[0] != requests_before + 2) begin
      fail($sformatf("S2: %0d write requests for A, expected 2", model.write_requests[0] - requests_before));
    end
    if (line_data(model.dram_get(line_a)) != {data[3], data[2]}) begin
      fail("S2: DRAM does not hold the second line of A");
    end
    note($sformatf("S2: both writes of A waited at the scheduler for %0d cycles", both_queued));
    model.sched_reads_first[0] = 1'b0;
    model.write_service_delay[0] = 0;
  endtask

  task automatic test_ordering();
    key_t line_x;
    key_t line_l;
    logic [31:0] data;
    longint x_taken;
    longint flush_start;
    int waited;
    watchdog_cycles = 16000;
    case_select_waits_for_read();
    case_writes_in_order();

    reg_write(REG_AGE_PERIOD, 32'd64);
    model.credit_rate_limit[2] = 1'b1;
    model.credit_delay_min[2] = 1;
    model.credit_delay_max[2] = 1;

    line_x = key_of(2, fresh_tag(1));
    model.send_partial(1, line_x);
    wait_mesh_idle();
    x_taken = model.mesh_last_taken_cycle[1];
    for (int n = 0; n < 900; n++) begin
      model.send_line(0, key_of(2, fresh_tag(0)));
    end
    wait_cycles(600);
    if (model.golden[line_x].reads_total != 1 || model.golden[line_x].last_read_cycle > x_taken + 3 * 64 + 40) begin
      fail($sformatf("timed-out line X was not read within 3 age periods plus 40 cycles (taken %0d, read %0d)",
                     x_taken, model.golden[line_x].reads_total != 0 ? model.golden[line_x].last_read_cycle : -1));
    end
    if (model.golden[line_x].writes_total != 1 || model.golden[line_x].last_write_cycle > x_taken + 3 * 64 + 200) begin
      fail($sformatf("timed-out line X did not drain within 3 age periods plus 200 cycles (taken %0d)", x_taken));
    end

    // A flush under full-rate whole lines completes
    flush_start = now_cycle();
    reg_write(REG_FLUSH, 32'h1);
    waited = 0;
    do begin
      reg_read(REG_FLUSH, data);
      waited++;
    end while (data[0] && waited < 200);
    if (data[0]) begin
      fail("a flush under full-rate whole lines did not complete");
    end else begin
      note($sformatf("flush under load completed in %0d cycles", now_cycle() - flush_start));
      if (now_cycle() - flush_start > 800) begin
        fail($sformatf("a flush under load took %0d cycles, bound 800", now_cycle() - flush_start));
      end
    end
    if (model.mesh_queue[0].size() == 0) begin
      fail("the whole-line stream ended before the flush completed");
    end
    wait_mesh_idle();
    model.credit_rate_limit[2] = 1'b0;
    model.credit_delay_min[2] = 2;
    model.credit_delay_max[2] = 6;
    wait_settled();

    // A scheduler that serves reads first must not pass a write of the same line
    model.sched_reads_first[1] = 1'b1;
    model.write_service_delay[1] = 120;
    for (int n = 0; n < 6; n++) begin
      line_l = key_of(1, fresh_tag(0));
      model.send_line(0, line_l);
      model.send_partial(0, key_of(1, fresh_tag(0)));
      wait_mesh_idle();
      wait_cycles(10);
      model.send_partial(0, line_l);
      wait_mesh_idle();
      wait_cycles(10);
      flush_request();
      wait_cycles(30);
    end
    wait_settled();
    if (model.held_reads_behind_writes == 0) begin
      fail("no read met an earlier write of its line at the scheduler, so the read-after-write case was not tested");
    end
    model.sched_reads_first[1] = 1'b0;
    model.write_service_delay[1] = 0;

    // Reads first on every slice under mixed traffic
    for (int s = 0; s < 8; s++) begin
      model.sched_reads_first[s] = 1'b1;
      model.write_service_delay[s] = 30;
    end
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 300; n++) begin
        key_t key;
        key = key_of(int'(prng() % 8), pool_tag(p, 24));
        if (prng() % 2 == 0) begin
          model.send_line(p, key);
        end else begin
          model.send_partial(p, key);
        end
      end
    end
    wait_mesh_idle();
    reg_write(REG_AGE_PERIOD, 32'h400);
    final_checks();
    note($sformatf("reads held behind a write of their line: %0d cycles", model.held_reads_behind_writes));
  endtask

  // A return with a tag that names no waiting entry, in the first cycle after the core reset ends
  task automatic stale_return_after_reset(int slice);
    while (mesh_ready[0] !== 1'b1) begin
      @(negedge clk);
    end
    ret_valid[slice] = 1'b1;
    ret_beat[slice] = 1'b0;
    ret_tag[slice] = 6'd0;
    ret_data[slice] = {10{32'hDEAD_BEEF}};
    model.expected_stale++;
  endtask

  // Core reset while the scheduler holds A's read unanswered. B then takes entry 0 in the first cycle after the
  // reset, and A's late returns must be dropped as stale. They arrive while partial line C holds entry 0 without
  // waiting for a read, so a return that is wrongly taken shows in C's line.
  task automatic case_reset_drops_read();
    key_t line_a;
    key_t line_b;
    key_t line_c;
    return_beat_t beat;
    coded_line_t old_a;
    longint lines_before;
    line_a = key_of(0, fresh_tag(0));
    line_b = key_of(0, fresh_tag(0));
    line_c = key_of(0, fresh_tag(0));
    old_a = model.dram_get(line_a);
    model.hold_returns[0] = 1'b1;
    model.send_beat(0, line_a, 0, random_data(), 32'h0);
    wait_mesh_idle();
    flush_request();
    wait_for_read(0, line_a, 200, "S3");
    wait_cycles(4);

    set_core_reset(1'b0);
    if (!(model.reads[0][0].valid && model.return_queue[0].size() == 2)) begin
      fail("S3: the read of A was not outstanding at the scheduler when rst_n fell");
    end else begin
      note($sformatf("S3: read of A outstanding at the scheduler when rst_n fell at cycle %0d", now_cycle()));
    end
    wait_core_logic_in_reset();
    model.send_beat(0, line_b, 0, random_data(), 32'h0);
    wait_cycles(12);
    model.hold_returns[0] = 1'b0;
    set_core_reset(1'b1);
    wait_core_out_of_reset();
    wait_mesh_idle();
    if (model.mesh_last_taken_cycle[0] != ready_rise_cycle[0]) begin
      fail($sformatf("S3: B was taken at cycle %0d, not in the first cycle after the reset (%0d)",
                     model.mesh_last_taken_cycle[0], ready_rise_cycle[0]));
    end

    // B reads with tag 0 and drains with its own old line
    flush_request();
    wait_for_read(0, line_b, 200, "S3");
    wait_settled();
    if (model.golden[line_b].writes_total != 1) begin
      fail("S3: B did not drain once");
    end

    // A's returns, offered late while C holds entry 0, are stale. C's beat takes fewer than ten cycles from the mesh
    // port to its bank write, so the returns wait 30.
    model.send_beat(0, line_c, 1, random_data(), 32'h0000_FFFF);
    wait_mesh_idle();
    wait_cycles(30);
    lines_before = model.drain_lines[0];
    for (int n = 0; n < 2; n++) begin
      beat.beat = 1'(n);
      beat.tag = 6'd0;
      beat.data = old_a[320 * n +: 320];
      beat.stale = 1'b1;
      beat.due = now_cycle();
      model.return_queue[0].push_back(beat);
    end
    wait_cycles(60);
    if (model.drain_lines[0] != lines_before) begin
      fail("S3: a line drained after the stale returns of A");
    end
    reg_expect(REG_STALE_RETURN_COUNT, 32'd2, "S3 stale returns of A");

    // C reads its own old line and drains once
    flush_request();
    wait_for_read(0, line_c, 200, "S3");
    wait_settled();
    if (model.golden[line_c].writes_total != 1 || model.golden[line_c].reads_total != 1) begin
      fail($sformatf("S3: C drained %0d times after %0d reads, expected once after one read",
                     model.golden[line_c].writes_total, model.golden[line_c].reads_total));
    end
    model.final_check();
  endtask

  // Core reset while the scheduler holds A's write and the receiver holds A's line without a credit. Both are
  // dropped, so the slice starts again with exactly 8 credits and each write pairs with its own line.
  task automatic case_reset_drops_write();
    key_t line_a;
    longint lines_before;
    int waited;
    line_a = key_of(0, fresh_tag(0));
    model.hold_credits[0] = 1'b1;
    model.write_service_delay[0] = 1000000;
    model.send_line(0, line_a);
    wait_mesh_idle();
    waited = 0;
    while (!(model.sched_queue[0].size() == 1 && model.drained_lines[0].num() == 1) && waited < 200) begin
      @(negedge clk);
      waited++;
    end

    set_core_reset(1'b0);
    if (!(model.sched_queue[0].size() == 1 && model.sched_queue[0][0].write && model.sched_queue[0][0].key == line_a
          && model.free_buffers[0] == 7 && model.buffer_release[0].size() == 1)) begin
      fail("S4: the write of A was not held at the scheduler and the receiver when rst_n fell");
    end else begin
      note($sformatf("S4: write and line of A held at the scheduler and the receiver when rst_n fell at cycle %0d",
                     now_cycle()));
    end
    wait_cycles(12);
    model.write_service_delay[0] = 0;
    set_core_reset(1'b1);
    wait_core_out_of_reset();

    // Eight lines drain on the credits of the reset, the ninth waits for a credit
    lines_before = model.drain_lines[0];
    for (int n = 0; n < 8; n++) begin
      model.send_line(0, key_of(0, fresh_tag(0)));
    end
    wait_mesh_idle();
    wait_until_drained(0, lines_before + 8, 200, "S4 lines drained on the credits of the reset");
    model.send_line(0, key_of(0, fresh_tag(0)));
    wait_mesh_idle();
    wait_cycles(100);
    if (model.drain_lines[0] != lines_before + 8) begin
      fail($sformatf("S4: slice 0 drained %0d lines with no credit returned, expected 8",
                     model.drain_lines[0] - lines_before));
    end
    model.hold_credits[0] = 1'b0;
    wait_until_drained(0, lines_before + 9, 200, "S4 ninth line after a credit");
    wait_settled();
    model.final_check();
  endtask

  // Loop bounds held in variables, so that Verilator does not unroll these loops into the test coroutine
  int short_reset_rounds = 6;
  int read_wait_steps = 4;

  // rst_n low for exactly one rising edge of clk, one that axi_clk shares
  task automatic core_reset_pulse();
    @(negedge axi_clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Core resets of one cycle while the ports hold beats in the crossbar. Every beat taken before the logic's reset
  // is lost, so none may reach a slice after it. In the first four rounds both ports feed slice 3. In the last two
  // port 0 feeds slice 3 alone at one beat per cycle and port 1 feeds slice 4, so spine 0's launch stage holds a
  // beat at the edge before the reset edge, which the middle stage must drop. The slices neither drain nor read
  // meanwhile, because a request or drain beat between the pin and the logic's own reset would meet schedulers
  // already reset. Each round ends with a flush and the final check, because the next round's reset would clear a
  // stray beat before any port showed it. The resets run starts with this case; +test=short_reset runs it alone.
  task automatic test_short_reset();
    watchdog_cycles = 6000;
    for (int round = 0; round < short_reset_rounds; round++) begin
      reg_write(REG_CONTROL, 32'd127);
      reg_write(REG_AGE_PERIOD, 32'd0);
      if (round < 4) begin
        for (int n = 0; n < 16; n++) begin
          model.send_partial(0, key_of(3, fresh_tag(0)), n == 0 ? round % 2 : 0);
          model.send_partial(1, key_of(3, fresh_tag(1)), n == 0 ? 1 - round % 2 : 0);
        end
      end else begin
        for (int n = 0; n < 32; n++) begin
          model.send_partial(0, key_of(3, fresh_tag(0)), 0);
        end
        for (int n = 0; n < 16; n++) begin
          model.send_partial(1, key_of(4, fresh_tag(1)), 0);
        end
      end
      wait_cycles(12 + round);
      core_reset_pulse();
      wait_core_out_of_reset();
      wait_mesh_idle();
      flush_and_settle();
      model_final_check();
    end
  endtask

  // Resets: each alone, in mid-traffic, with an access at every port in the first cycle after it ends
  // A response waiting at an AXI reset that one axi_clk edge samples is lost with it: the master, reset with the
  // channel logic, raises its ready in its first cycle out of reset and must be offered nothing
  task automatic case_response_across_axi_reset(bit write);
    int id;
    int waited;
    hold_bready = write;
    hold_rready = !write;
    id = write ? axi_start(1'b1, REG_AGE_PERIOD, 32'h400, 4'hF) : axi_start(1'b0, REG_CONTROL, 32'h0, 4'h0);
    waited = 0;
    while ((write ? s_axil_bvalid : s_axil_rvalid) !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("the %s before the AXI reset got no response", write ? "write" : "read"));
    end
    wait_cycles(6);
    idle_bready = write;
    idle_rready = !write;
    set_axi_reset(1'b0);
    set_axi_reset(1'b1);
    hold_bready = 1'b0;
    hold_rready = 1'b0;
    wait_cycles(20);
    idle_bready = 1'b0;
    idle_rready = 1'b0;
    if (axi_result_resp.exists(id)) begin
      fail($sformatf("the %s response that waited at an AXI reset was transferred after it", write ? "B" : "R"));
    end else if (!axi_result_dropped.exists(id)) begin
      fail($sformatf("the %s cut by the AXI reset was not dropped by the master", write ? "write" : "read"));
    end
    reg_expect(REG_AGE_PERIOD, 32'h400, "AGE_PERIOD after a response lost to an AXI reset");
  endtask

  task automatic test_resets();
    int id_edge;
    longint reset_fall_cycle;
    int id_write;
    int id_read;
    int id_after;
    longint lines_before;
    logic [31:0] data;
    watchdog_cycles = 20000;
    case_response_across_axi_reset(1'b0);
    case_response_across_axi_reset(1'b1);
    case_reset_drops_read();
    case_reset_drops_write();

    reg_write(REG_AGE_PERIOD, 32'd32);
    for (int s = 0; s < 8; s++) begin
      model.error_percent[s] = 10;
      model.read_latency_min[s] = 40;
      model.read_latency_max[s] = 100;
    end

    // Core reset in mid-merge with an AXI write pending; mesh valids stay high across it
    model.background_traffic(900, 32, 33);
    wait_cycles(500);
    edge_read_op.write = 1'b0;
    edge_read_op.addr = REG_CONTROL;
    edge_read_op.data = '0;
    edge_read_op.strb = '0;
    edge_read_op.id = axi_next_id;
    edge_read_op.data_skew = 0;
    id_edge = axi_next_id;
    axi_next_id++;
    edge_read_pending = 1'b1;
    axi_reset_trigger_id = axi_next_id;
    id_write = axi_start(1'b1, REG_CONTROL, 32'd48, 4'hF);
    while (rst_n) begin
      @(negedge clk);
    end
    reset_fall_cycle = now_cycle();
    id_after = axi_start(1'b0, REG_CONTROL, 32'h0, 4'h0);
    wait_cycles(12);
    set_core_reset(1'b1);
    stale_return_after_reset(2);
    axi_wait(id_write);
    axi_wait(id_edge);
    axi_wait(id_after);
    if (read_address_cycle.exists(id_edge) && read_address_cycle[id_edge] > reset_fall_cycle) begin
      note($sformatf("a read was taken at cycle %0d, after rst_n fell, and was answered %0d", read_address_cycle[id_edge],
                     axi_result_resp[id_edge]));
      if (axi_result_resp[id_edge] != RESP_SLVERR) begin
        fail("a read taken after rst_n fell was not answered with SLVERR");
      end
    end
    if (axi_result_resp[id_write] != RESP_SLVERR) begin
      fail($sformatf("an AXI write pending at a core reset was answered %0d, expected SLVERR",
                     axi_result_resp[id_write]));
    end
    if (axi_result_resp[id_after] != RESP_OKAY || axi_result_data[id_after] != CONTROL_RESET) begin
      fail($sformatf("the AXI read waiting across the core reset got %0d data %h, expected OKAY and %h",
                     axi_result_resp[id_after], axi_result_data[id_after], CONTROL_RESET));
    end
    if (!read_first_ready.exists(id_after) || !read_first_ready[id_after]) begin
      fail("the AXI read waiting across the core reset was not taken in the first cycle of ready after it");
    end
    wait_core_out_of_reset();

    // Drain credits after the reset: exactly eight lines drain while the receiver frees nothing
    model.hold_credits[4] = 1'b1;
    lines_before = model.drain_lines[4];
    for (int n = 0; n < 10; n++) begin
      model.send_line(1, key_of(4, fresh_tag(1)));
    end
    wait_cycles(300);
    if (model.drain_lines[4] != lines_before + 8) begin
      fail($sformatf("slice 4 drained %0d lines after the core reset with no credit returned, expected 8",
                     model.drain_lines[4] - lines_before));
    end
    model.hold_credits[4] = 1'b0;
    reg_write(REG_AGE_PERIOD, 32'd32);
    wait_mesh_idle();
    flush_and_settle();
    model_final_check();
    log_final();
    counters_check();

    // Core reset with an AXI read pending
    model.background_traffic(300, 32, 33);
    wait_cycles(200);
    axi_reset_trigger_id = axi_next_id;
    id_read = axi_start(1'b0, REG_AGE_PERIOD, 32'h0, 4'h0);
    while (rst_n) begin
      @(negedge clk);
    end
    wait_cycles(5);
    set_core_reset(1'b1);
    axi_wait(id_read);
    if (axi_result_resp[id_read] != RESP_SLVERR || axi_result_data[id_read] != 32'h0) begin
      fail($sformatf("an AXI read pending at a core reset got %0d data %h, expected SLVERR and 0",
                     axi_result_resp[id_read], axi_result_data[id_read]));
    end
    wait_core_out_of_reset();
    if (slverr_seen < 2) begin
      fail("the core resets produced fewer than two SLVERR responses");
    end
    flush_and_settle();
    model_final_check();
    logged_events = 0;
    log_final();

    // AXI reset alone in mid-traffic with two marks set: merges keep correcting and the map stays
    reg_write(REG_AGE_PERIOD, 32'd32);
    set_map(3, 4'd2, 4'd6);
    set_map(5, 4'd9, 4'd0);
    model.error_on_marks[3] = 1'b1;
    model.error_on_marks[5] = 1'b1;
    model.error_percent[3] = 40;
    model.error_percent[5] = 40;
    model.background_traffic(600, 32, 33);
    wait_cycles(300);
    id_write = axi_start(1'b1, REG_IRQ_ENABLE, 32'h3, 4'hF);
    while (!(write_busy && write_op.id == id_write)) begin
      @(posedge axi_clk);
    end
    set_axi_reset(1'b0);
    wait_cycles(6);
    set_axi_reset(1'b1);
    id_after = axi_start(1'b0, REG_MAP0 + 12'd12, 32'h0, 4'h0);
    axi_wait(id_after);
    if (axi_result_resp[id_after] != RESP_OKAY || axi_result_data[id_after] != 32'h62) begin
      fail($sformatf("MAP3 read in the first cycle after the AXI reset got %0d data %h, expected OKAY and 0x62",
                     axi_result_resp[id_after], axi_result_data[id_after]));
    end
    if (!read_first_ready.exists(id_after) || !read_first_ready[id_after]) begin
      fail("the MAP3 read after the AXI reset was not taken in the first cycle of ready after it");
    end
    if (!axi_result_dropped.exists(id_write) && !axi_result_resp.exists(id_write)) begin
      fail("the AXI write cut by the AXI reset neither completed nor was dropped");
    end

    // A long AXI reset while merges with errors go on: no merge waits for the log
    set_axi_reset(1'b0);
    wait_cycles(400);
    set_axi_reset(1'b1);
    wait_mesh_idle();
    reg_expect(REG_MAP0 + 12'd20, 32'h09, "MAP5 after two AXI resets");
    final_checks();
  endtask

  // Event path: a burst that overfills the log, the interrupt, and a log cut off by a long AXI reset
  task automatic test_events();
    key_t key;
    logic [31:0] data;
    watchdog_cycles = 14000;
    reg_write(REG_CONTROL, 32'd127);
    reg_write(REG_AGE_PERIOD, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    if (irq !== 1'b0) begin
      fail("irq high with an empty log");
    end

    // 40 corrected lines across all slices, flushed at once
    for (int n = 0; n < 40; n++) begin
      merge_case(n % 8, error_at(int'(prng() % 8), int'(prng() % 10), byte_t'(prng_range(1, 255))), 32'h0000_0010,
                 32'h0, key);
    end
    for (int s = 0; s < 8; s++) begin
      model.read_latency_min[s] = 10;
      model.read_latency_max[s] = 14;
    end
    wait_mesh_idle();
    flush_wait();
    wait_cycles(40);
    reg_expect(REG_LOG_COUNT, 32'd16, "LOG_COUNT after 40 events");
    reg_read(REG_LOG_OVERFLOW, data);
    if (data == 0 || int'(data) + 16 != model.expected_events.size()) begin
      fail($sformatf("LOG_OVERFLOW %0d with 16 logged, expected %0d lost", data, model.expected_events.size() - 16));
    end
    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS with events lost");
    wait_cycles(4);
    if (irq !== 1'b1) begin
      fail("irq low with events in the log");
    end
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing OVERFLOW");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    wait_cycles(6);
    if (irq !== 1'b0) begin
      fail("irq high with only a disabled cause");
    end
    reg_write(REG_IRQ_ENABLE, 32'h3);
    log_drain();
    reg_expect(REG_LOG_COUNT, 32'd0, "LOG_COUNT after popping every event");
    reg_expect(REG_LOG_INFO, 32'd0, "LOG_INFO of an empty log");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with an empty log");
    wait_cycles(6);
    if (irq !== 1'b0) begin
      fail("irq high after the log emptied");
    end
    reg_read(REG_LOG_OVERFLOW, data);
    if (int'(data) != model.expected_events.size()) begin
      fail($sformatf("LOG_OVERFLOW %0d, expected %0d lost events", data, model.expected_events.size()));
    end
    reg_write(REG_LOG_OVERFLOW, 32'h0);
    reg_expect(REG_LOG_OVERFLOW, 32'h0, "LOG_OVERFLOW after a write");
    model.expected_events.delete();

    // One corrected line at a time: each event is logged, none lost
    for (int n = 0; n < 6; n++) begin
      merge_case(n, error_at(n, 9 - n, 8'h3C), 32'h0, 32'h0000_0100, key);
      merge_round("single events");
    end

    // Merges with errors while axi_rst_n is held low
    reg_write(REG_AGE_PERIOD, 32'd16);
    for (int s = 0; s < 8; s++) begin
      model.error_percent[s] = 25;
      model.read_latency_min[s] = 20;
      model.read_latency_max[s] = 40;
    end
    model.background_traffic(250, 64, 33);
    set_axi_reset(1'b0);
    wait_mesh_idle();
    wait_cycles(300);
    set_axi_reset(1'b1);
    wait_settled();
    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_AGE_PERIOD, 32'h400);
    final_checks();
    if (model.bound_checks == 0) begin
      fail("no merged line was checked against the merge-to-drain bound");
    end
  endtask

  // One age step with ageing otherwise stopped: AGE_PERIOD is 100 for about 135 cycles
  task automatic age_step_once();
    reg_write(REG_AGE_PERIOD, 32'd100);
    wait_cycles(120);
    reg_write(REG_AGE_PERIOD, 32'd0);
  endtask

  // Send one partial beat for each key, each slice fed in order by one port
  task automatic send_partial_lines(key_t keys [8][$]);
    foreach (keys[s]) begin
      foreach (keys[s][n]) begin
        model.send_beat(s % 2, keys[s][n], n % 2, random_data(), random_partial_be());
      end
    end
    wait_mesh_idle();
    wait_cycles(30);
  endtask

  // Age order within a rank, in every slice. Lines X fill entries 0 to 23 and wait for their returns while lines A
  // take entries 24 to 47. Once X has drained, A is aged, and younger lines refill entries 0 to 23: in round 0, B
  // takes 0 to 11 and C 12 to 23 one age step later, so A, B and C have ages 2, 1 and 0; in round 1, B takes 0 to
  // 23 with A at age 1. Round 2 has no X, so A at age 2 holds entries 0 to 23 and B at age 0 holds 24 to 47. A flush
  // then puts every line in one rank, and the reads must go out by age, highest first, and by index within an age.
  // Ageing is stopped between the steps, so no line times out.
  task automatic case_age_order();
    key_t x_lines [8][$];
    key_t groups [3][8][$];
    int seen [$];
    longint read_cycle [$];
    int first_entry [3];
    int group_age [3];
    int group_count;
    flush_and_settle();
    reg_write(REG_CONTROL, 32'd127);
    reg_write(REG_AGE_PERIOD, 32'd0);
    for (int round = 0; round < 3; round++) begin
      group_count = round == 0 ? 3 : 2;
      for (int s = 0; s < 8; s++) begin
        x_lines[s].delete();
        for (int g = 0; g < 3; g++) begin
          groups[g][s].delete();
        end
        for (int n = 0; n < 24; n++) begin
          x_lines[s].push_back(key_of(s, fresh_tag(s % 2)));
          groups[0][s].push_back(key_of(s, fresh_tag(s % 2)));
        end
        for (int n = 0; n < (round == 0 ? 12 : 24); n++) begin
          groups[1][s].push_back(key_of(s, fresh_tag(s % 2)));
          if (round == 0) begin
            groups[2][s].push_back(key_of(s, fresh_tag(s % 2)));
          end
        end
        model.hold_returns[s] = 1'b1;
      end

      // X in entries 0 to 23, locked, then A in 24 to 47; in round 2, A in 0 to 23
      if (round < 2) begin
        send_partial_lines(x_lines);
        flush_request();
        wait_cycles(150);
      end
      send_partial_lines(groups[0]);
      for (int s = 0; s < 8; s++) begin
        model.hold_returns[s] = 1'b0;
      end
      wait_settled();

      // A ages, then the younger groups
      age_step_once();
      if (round == 2) begin
        age_step_once();
      end
      send_partial_lines(groups[1]);
      if (round == 0) begin
        age_step_once();
        send_partial_lines(groups[2]);
      end

      // All lines in the flush rank, reads in the order of selection
      for (int s = 0; s < 8; s++) begin
        model.hold_returns[s] = 1'b1;
      end
      flush_request();
      wait_cycles(400);
      if (round == 0) begin
        first_entry = '{24, 0, 12};
        group_age = '{2, 1, 0};
      end else if (round == 1) begin
        first_entry = '{24, 0, 0};
        group_age = '{1, 0, 0};
      end else begin
        first_entry = '{0, 24, 0};
        group_age = '{2, 0, 0};
      end
      for (int s = 0; s < 8; s++) begin
        seen.delete();
        read_cycle.delete();
        for (int g = 0; g < group_count; g++) begin
          foreach (groups[g][s][n]) begin
            if (model.golden[groups[g][s][n]].reads_total != 1) begin
              fail($sformatf("age order round %0d: slice %0d line %0d of the group of age %0d was read %0d times", round,
                             s, n, group_age[g], model.golden[groups[g][s][n]].reads_total));
            end else begin
              if (int'(model.read_tag[groups[g][s][n]]) != first_entry[g] + n) begin
                fail($sformatf("age order round %0d: slice %0d line %0d of the group of age %0d took entry %0d, expected %0d",
                               round, s, n, group_age[g], model.read_tag[groups[g][s][n]], first_entry[g] + n));
              end
              seen.push_back(int'(model.read_tag[groups[g][s][n]]));
              read_cycle.push_back(model.golden[groups[g][s][n]].last_read_cycle);
            end
          end
        end
        for (int m = 1; m < read_cycle.size(); m++) begin
          if (read_cycle[m] <= read_cycle[m - 1]) begin
            fail($sformatf("age order round %0d: slice %0d read entry %0d at cycle %0d, not after entry %0d at cycle %0d",
                           round, s, seen[m], read_cycle[m], seen[m - 1], read_cycle[m - 1]));
            break;
          end
        end
      end
      note($sformatf("age order round %0d: %0d reads in each slice, in order of %0d age groups", round, seen.size(),
                     group_count));
      for (int s = 0; s < 8; s++) begin
        model.hold_returns[s] = 1'b0;
      end
      wait_settled();
    end
    reg_write(REG_AGE_PERIOD, 32'h400);
    reg_write(REG_CONTROL, CONTROL_RESET);
  endtask

  // Register block: reset values, read and write masks, byte strobes, unmapped addresses and side effects
  // HIGH_WATERMARK at its reset value with ageing stopped: a slice that port 1 fills with partial lines drains from
  // the watermark on, so the port moves on to the whole line behind them
  task automatic case_watermark_at_reset();
    longint reads_before;
    longint taken_before;
    int waited;
    reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL before the fill");
    reg_write(REG_AGE_PERIOD, 32'd0);
    reads_before = model.read_requests_seen[2];
    taken_before = model.mesh_taken[1];
    for (int n = 0; n < 60; n++) begin
      model.send_beat(1, key_of(2, fresh_tag(1)), 0, random_data(), 32'h7FFF_FFFF);
    end
    model.send_line(1, key_of(3, fresh_tag(1)));
    waited = 0;
    while ((model.mesh_queue[1].size() > 0 || mesh_valid[1]) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000) begin
      fail($sformatf("port 1 stood still behind slice 2 with CONTROL at its reset value and ageing stopped: %0d of 62 beats taken in 3,000 cycles",
                     model.mesh_taken[1] - taken_before));
    end
    if (model.read_requests_seen[2] == reads_before) begin
      fail("slice 2 filled with partial lines sent no read with CONTROL at its reset value and ageing stopped");
    end
    note($sformatf("the fill of slice 2 at the reset watermark passed port 1 in %0d cycles with %0d reads",
                   waited, model.read_requests_seen[2] - reads_before));
    flush_and_settle();
    reg_write(REG_AGE_PERIOD, 32'h400);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [$];
    logic [31:0] data;
    key_t key;
    longint reads_before;
    watchdog_cycles = 20000;

    // Reset values
    reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL reset");
    reg_expect(REG_AGE_PERIOD, 32'h400, "AGE_PERIOD reset");
    reg_expect(REG_FLUSH, 32'h0, "FLUSH reset");
    for (int s = 0; s < 8; s++) begin
      reg_expect(REG_MAP0 + 12'(4 * s), 32'hFF, $sformatf("MAP%0d reset", s));
    end
    reg_expect(REG_LOG_COUNT, 32'h0, "LOG_COUNT reset");
    reg_expect(REG_LOG_INFO, 32'h0, "LOG_INFO reset");
    reg_expect(REG_LOG_TAG, 32'h0, "LOG_TAG reset");
    reg_expect(REG_LOG_POP, 32'h0, "LOG_POP read");
    case_watermark_at_reset();
    reg_expect(REG_LOG_OVERFLOW, 32'h0, "LOG_OVERFLOW reset");
    reg_expect(REG_TWO_MARK_COUNT, 32'h0, "TWO_MARK_COUNT reset");
    reg_expect(REG_STALE_RETURN_COUNT, 32'h0, "STALE_RETURN_COUNT reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // Field masks
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h7F, "CONTROL all ones");
    reg_write(REG_AGE_PERIOD, 32'hFFFF_FFFF);
    reg_expect(REG_AGE_PERIOD, 32'hFFFF, "AGE_PERIOD all ones");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE all ones");
    for (int s = 0; s < 8; s++) begin
      reg_write(REG_MAP0 + 12'(4 * s), 32'hFFFF_FF00 | 32'(s * 16 + 7 - s));
    end
    for (int s = 0; s < 8; s++) begin
      reg_expect(REG_MAP0 + 12'(4 * s), 32'(s * 16 + 7 - s), $sformatf("MAP%0d written", s));
    end
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL zero");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE zero");

    // Byte strobes
    reg_write(REG_AGE_PERIOD, 32'h0000_1234);
    reg_write(REG_AGE_PERIOD, 32'h0000_ABCD, 4'b0001);
    reg_expect(REG_AGE_PERIOD, 32'h0000_12CD, "AGE_PERIOD with strobe 0001");
    reg_write(REG_AGE_PERIOD, 32'h0000_5678, 4'b0010);
    reg_expect(REG_AGE_PERIOD, 32'h0000_56CD, "AGE_PERIOD with strobe 0010");
    reg_write(REG_AGE_PERIOD, 32'h0000_0000, 4'b1100);
    reg_expect(REG_AGE_PERIOD, 32'h0000_56CD, "AGE_PERIOD with strobe 1100");
    reg_write(REG_CONTROL, 32'h0000_0055, 4'b1110);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL with its lane off");
    reg_write(REG_MAP0 + 12'd8, 32'h0000_0021, 4'b0000);
    reg_expect(REG_MAP0 + 12'd8, 32'h0000_0025, "MAP2 with no strobe");

    // Write data before or after its address, responses held back by the master, and a read beside a write
    axi_ready_delay_max = 3;
    begin
      int id_write;
      int id_read;
      id_write = axi_start(1'b1, REG_AGE_PERIOD, 32'h0000_0777, 4'hF, -3);
      axi_wait(id_write);
      reg_expect(REG_AGE_PERIOD, 32'h777, "AGE_PERIOD written with its data ahead of its address");
      id_write = axi_start(1'b1, REG_AGE_PERIOD, 32'h0000_0555, 4'hF, 4);
      axi_wait(id_write);
      reg_expect(REG_AGE_PERIOD, 32'h555, "AGE_PERIOD written with its address ahead of its data");
      id_write = axi_start(1'b1, REG_CONTROL, 32'h0000_0021, 4'hF);
      id_read = axi_start(1'b0, REG_AGE_PERIOD, 32'h0, 4'h0);
      axi_wait(id_write);
      axi_wait(id_read);
      if (axi_result_data[id_read] != 32'h555) begin
        fail($sformatf("a read beside a write returned %h, expected 0x555", axi_result_data[id_read]));
      end
      id_write = axi_start(1'b1, REG_AGE_PERIOD, 32'h0000_56CD, 4'hF, 2);
      id_read = axi_start(1'b0, REG_CONTROL, 32'h0, 4'h0);
      axi_wait(id_write);
      axi_wait(id_read);
      if (axi_result_data[id_read] != 32'h21) begin
        fail($sformatf("a read beside a write with late data returned %h, expected 0x21", axi_result_data[id_read]));
      end
      reg_expect(REG_AGE_PERIOD, 32'h56CD, "AGE_PERIOD written beside a read");
    end
    axi_ready_delay_max = 0;

    // A read address taken while a write is in progress waits in the port for 1 to 4 more cycles of axi_clk
    for (int d = 1; d <= read_wait_steps; d++) begin
      int id_write;
      int id_read;
      reg_write(REG_CONTROL, 32'(8 * d));
      id_write = axi_start(1'b1, REG_AGE_PERIOD, 32'(16'h0100 * d), 4'hF);
      wait_cycles(2 * d);
      id_read = axi_start(1'b0, REG_CONTROL, 32'h0, 4'h0);
      axi_wait(id_write);
      axi_wait(id_read);
      if (axi_result_data[id_read] != 32'(8 * d)) begin
        fail($sformatf("a read issued %0d cycles of axi_clk after a write returned %h, expected %h", d,
                       axi_result_data[id_read], 8 * d));
      end
    end
    reg_expect(REG_AGE_PERIOD, 32'h0400, "AGE_PERIOD after the reads behind writes");
    reg_write(REG_AGE_PERIOD, 32'h56CD);

    // Address bits 1 and 0 are ignored
    reg_write(REG_CONTROL + 12'd3, 32'h0000_0011);
    reg_expect(REG_CONTROL + 12'd2, 32'h11, "CONTROL at an unaligned address");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{12'h00C, 12'h030, 12'h03C, 12'h05C, 12'h068, 12'h100, 12'h400, 12'hFFC};
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'hFFFF_FFFF);
      reg_expect(unmapped[n], 32'h0, $sformatf("unmapped %h", unmapped[n]));
    end
    reg_expect(REG_CONTROL, 32'h11, "CONTROL after unmapped writes");
    reg_expect(REG_AGE_PERIOD, 32'h56CD, "AGE_PERIOD after unmapped writes");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");

    // Read-only registers ignore writes
    reg_write(REG_LOG_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_LOG_INFO, 32'hFFFF_FFFF);
    reg_write(REG_LOG_TAG, 32'hFFFF_FFFF);
    reg_expect(REG_LOG_COUNT, 32'h0, "LOG_COUNT after a write");
    reg_expect(REG_LOG_INFO, 32'h0, "LOG_INFO after a write");
    reg_expect(REG_LOG_TAG, 32'h0, "LOG_TAG after a write");
    reg_write(REG_LOG_POP, 32'h1);
    reg_expect(REG_LOG_COUNT, 32'h0, "LOG_COUNT after a pop of an empty log");
    for (int s = 0; s < 8; s++) begin
      set_map(s, 4'd15, 4'd15);
    end

    // Ageing: 0 stops it, a short period times a partial line out between 2 and 3 periods
    reg_write(REG_CONTROL, 32'd127);
    reg_write(REG_AGE_PERIOD, 32'd0);
    key = key_of(0, fresh_tag(0));
    model.send_partial(0, key);
    wait_mesh_idle();
    wait_cycles(600);
    if (model.golden[key].reads_total != 0) begin
      fail("a partial line was read with ageing stopped and the watermark at 127");
    end

    // A flush bit written with its lane off does nothing, written with it on drains the line
    reg_write(REG_FLUSH, 32'h0000_0001, 4'b1110);
    wait_cycles(100);
    if (model.golden[key].reads_total != 0) begin
      fail("a write of FLUSH with its byte lane off started a flush");
    end
    reg_write(REG_FLUSH, 32'h0000_0001, 4'b0001);
    wait_cycles(200);
    wait_settled();
    if (model.golden[key].writes_total != 1) begin
      fail("the flush did not drain the partial line");
    end
    reg_expect(REG_FLUSH, 32'h0, "FLUSH after the flush");
    reg_write(REG_AGE_PERIOD, 32'd40);
    key = key_of(1, fresh_tag(0));
    model.send_partial(0, key);
    wait_mesh_idle();
    begin
      longint taken;
      taken = model.mesh_last_taken_cycle[0];
      wait_cycles(200);
      if (model.golden[key].reads_total != 1) begin
        fail("a partial line did not time out with AGE_PERIOD 40");
      end else if (model.golden[key].last_read_cycle < taken + 2 * 40 || model.golden[key].last_read_cycle > taken + 3 * 40 + 30) begin
        fail($sformatf("a partial line with AGE_PERIOD 40 was read %0d cycles after it was taken, expected 80 to 150",
                       model.golden[key].last_read_cycle - taken));
      end
    end
    wait_settled();

    // High watermark: below it nothing drains, at it the slice drains
    reg_write(REG_AGE_PERIOD, 32'd0);
    reg_write(REG_CONTROL, 32'd6);
    reads_before = model.read_requests_seen[3];
    for (int n = 0; n < 5; n++) begin
      model.send_partial(0, key_of(3, fresh_tag(0)));
    end
    wait_mesh_idle();
    wait_cycles(200);
    if (model.read_requests_seen[3] != reads_before) begin
      fail("slice 3 drained with 5 entries and HIGH_WATERMARK 6");
    end
    model.send_partial(0, key_of(3, fresh_tag(0)));
    wait_mesh_idle();
    wait_cycles(200);
    if (model.read_requests_seen[3] == reads_before) begin
      fail("slice 3 did not drain at HIGH_WATERMARK 6");
    end
    reg_write(REG_CONTROL, CONTROL_RESET);
    flush_and_settle();

    // Counters: stale returns count, a write clears
    for (int n = 0; n < 3; n++) begin
      return_beat_t beat;
      beat.due = now_cycle();
      beat.beat = 1'(n % 2);
      beat.tag = 6'(n + 5);
      beat.data = '0;
      beat.stale = 1'b1;
      model.return_queue[6].push_back(beat);
    end
    wait_cycles(20);
    if (model.expected_stale != 3) begin
      fail($sformatf("the bench offered %0d stale returns, expected 3", model.expected_stale));
    end
    reg_expect(REG_STALE_RETURN_COUNT, 32'(model.expected_stale), "STALE_RETURN_COUNT after three stale returns");
    reg_write(REG_STALE_RETURN_COUNT, 32'h0);
    reg_expect(REG_STALE_RETURN_COUNT, 32'd0, "STALE_RETURN_COUNT after a write");
    model.expected_stale = 0;

    // Two-mark decodes count and clear
    set_map(1, 4'd0, 4'd9);
    model.send_partial(0, key_of(1, fresh_tag(0)));
    model.send_partial(0, key_of(1, fresh_tag(0)));
    wait_mesh_idle();
    flush_wait();
    if (model.expected_two_mark != 4) begin
      fail($sformatf("the bench counted %0d two-mark decodes for two merges, expected 4", model.expected_two_mark));
    end
    reg_expect(REG_TWO_MARK_COUNT, 32'(model.expected_two_mark), "TWO_MARK_COUNT after two merges with two marks");
    reg_write(REG_TWO_MARK_COUNT, 32'h0);
    reg_expect(REG_TWO_MARK_COUNT, 32'd0, "TWO_MARK_COUNT after a write");
    model.expected_two_mark = 0;
    set_map(1, 4'd15, 4'd15);

    // IRQ_STATUS: LOG follows the log, OVERFLOW is write-one-to-clear
    reg_write(REG_IRQ_ENABLE, 32'h1);
    merge_case(2, error_at(3, 3, 8'h01), 32'h0000_0003, 32'h0, key);
    merge_round("an event for the interrupt");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the event was popped");
    merge_case(2, error_at(3, 3, 8'h01), 32'h0000_0003, 32'h0, key);
    wait_mesh_idle();
    flush_wait();
    wait_cycles(20);
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS with one event");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS LOG bit after a write of 1");
    wait_cycles(4);
    if (irq !== 1'b1) begin
      fail("irq low with an event logged and LOG enabled");
    end
    log_drain(1'b1);
    wait_cycles(6);
    if (irq !== 1'b0) begin
      fail("irq high after the log emptied");
    end
    case_age_order();
    final_checks();
  endtask

  // Random traffic with every model knob drawn from the seed
  task automatic test_random();
    watchdog_cycles = 16000;
    axi_ready_delay_max = 2;
    reg_write(REG_AGE_PERIOD, 32'(prng_range(16, 128)));
    reg_write(REG_CONTROL, 32'(prng_range(8, 60)));
    for (int s = 0; s < 8; s++) begin
      int marks;
      marks = int'(prng() % 3);
      model.sched_reads_first[s] = prng() % 2 == 0;
      model.sched_stall_percent[s] = int'(prng() % 3) * 15;
      model.write_service_delay[s] = int'(prng() % 40);
      model.read_latency_min[s] = int'(prng_range(5, 40));
      model.read_latency_max[s] = model.read_latency_min[s] + int'(prng_range(0, 150));
      model.credit_delay_min[s] = int'(prng_range(1, 10));
      model.credit_delay_max[s] = model.credit_delay_min[s] + int'(prng_range(0, 30));
      model.error_percent[s] = int'(prng() % 20);
      if (marks == 2) begin
        set_map(s, 4'(prng() % 5), 4'(5 + prng() % 5));
        model.error_on_marks[s] = 1'b1;
      end else if (marks == 1) begin
        set_map(s, 4'(prng() % 16), 4'd15);
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 1400; n++) begin
        key_t key;
        key = key_of(int'(prng() % 8), pool_tag(p, 40));
        case (prng() % 4)
          0: model.send_line(p, key, int'(prng() % 4));
          1: model.send_beat(p, key, int'(prng() % 2), random_data(), 32'hFFFF_FFFF, int'(prng() % 3));
          default: model.send_partial(p, key, int'(prng() % 3));
        endcase
      end
    end
    while (model.mesh_queue[0].size() > 0 || model.mesh_queue[1].size() > 0) begin
      wait_cycles(200);
      log_drain();
    end
    for (int s = 0; s < 8; s++) begin
      model.sched_stall_percent[s] = 0;
    end
    final_checks();
  endtask


  // Every slice alike: a full set of partial entries under held requests and credits, allocation of the lowest free
  // entries after varied releases, two-mark decodes with odd and even MARK1, and an uncorrectable codeword at each
  // position of a line; then the logged ID of a merge that a later beat waits on
  task automatic test_slices();
    key_t keys [8][$];
    key_t later [8][$];
    int released [8][$];
    int requests_before [8];
    int reads_before [8];
    longint drained_before [8];
    coded_line_t errors;
    logic [3:0] mark0;
    logic [3:0] mark1;
    key_t key;
    int position;
    int device;
    byte_t value;
    logic [7:0] first_id;
    logic [31:0] info;
    logic [31:0] tag;
    logic [31:0] overflow;
    int half;
    watchdog_cycles = 20000;
    reg_write(REG_CONTROL, 32'd127);
    reg_write(REG_AGE_PERIOD, 32'd0);

    // Fill every slice from empty, each slice fed in order by one port
    for (int n = 0; n < SLICE_ENTRIES; n++) begin
      for (int s = 0; s < 8; s++) begin
        keys[s].push_back(key_of(s, fresh_tag(s % 2)));
      end
    end
    for (int n = 0; n < SLICE_ENTRIES; n++) begin
      for (int s = 0; s < 8; s++) begin
        model.send_beat(s % 2, keys[s][n], int'(prng() % 2), random_data(), random_partial_be());
      end
    end
    wait_mesh_idle();
    wait_cycles(50);

    // Flush with every scheduler and drain receiver holding back
    for (int s = 0; s < 8; s++) begin
      requests_before[s] = model.requests_seen[s];
      drained_before[s] = model.drain_lines[s];
      model.sched_hold[s] = 1'b1;
      model.hold_credits[s] = 1'b1;
    end
    flush_request();
    wait_cycles(300);
    for (int s = 0; s < 8; s++) begin
      if (model.requests_seen[s] != requests_before[s]) begin
        fail($sformatf("slice %0d requests were taken while sched%0d_ready was low", s, s));
      end
      if (sched_valid[s] !== 1'b1) begin
        fail($sformatf("slice %0d offers no request after a flush of 48 entries", s));
      end
    end

    // Requests flow again, but no drain credit comes back: each slice drains exactly its 8 credits
    for (int s = 0; s < 8; s++) begin
      model.sched_hold[s] = 1'b0;
    end
    wait_cycles(800);
    for (int s = 0; s < 8; s++) begin
      if (model.drain_lines[s] - drained_before[s] != 8) begin
        fail($sformatf("slice %0d drained %0d lines on its 8 drain credits, expected 8", s,
                       model.drain_lines[s] - drained_before[s]));
      end
    end
    for (int s = 0; s < 8; s++) begin
      model.hold_credits[s] = 1'b0;
    end
    flush_and_settle();

    // Line n of an empty slice takes entry n
    for (int s = 0; s < 8; s++) begin
      for (int n = 0; n < SLICE_ENTRIES; n++) begin
        if (model.golden[keys[s][n]].reads_total != 1 || model.golden[keys[s][n]].writes_total != 1) begin
          fail($sformatf("slice %0d line %h was read %0d and written %0d times, expected once each", s, keys[s][n],
                         model.golden[keys[s][n]].reads_total, model.golden[keys[s][n]].writes_total));
        end else if (model.read_tag[keys[s][n]] != 6'(n)) begin
          fail($sformatf("slice %0d line %0d was read from entry %0d, expected the lowest free entry %0d", s, n,
                         model.read_tag[keys[s][n]], n));
        end
      end
    end

    // Fill again and read every entry with its returns held
    for (int s = 0; s < 8; s++) begin
      keys[s].delete();
    end
    for (int n = 0; n < SLICE_ENTRIES; n++) begin
      for (int s = 0; s < 8; s++) begin
        keys[s].push_back(key_of(s, fresh_tag(s % 2)));
      end
    end
    // Each line has an uncorrectable codeword in the half that its beat leaves unwritten and a clean other half, so
    // every entry of every slice drains with the failed flags of each half in their own codewords
    for (int n = 0; n < SLICE_ENTRIES; n++) begin
      for (int s = 0; s < 8; s++) begin
        half = int'(prng() % 2);
        model.send_beat(s % 2, keys[s][n], half, random_data(), random_partial_be());
        position = 4 * (1 - half) + (n + s) % 4;
        device = int'(prng() % 9);
        value = byte_t'(prng_range(1, 255));
        model.directed_errors[keys[s][n]] = error_at(position, device, value) ^ error_at(position, device + 1, value);
      end
    end
    for (int s = 0; s < 8; s++) begin
      model.hold_returns[s] = 1'b1;
      reads_before[s] = model.read_requests_seen[s];
    end
    wait_mesh_idle();
    wait_cycles(50);
    flush_request();
    wait_cycles(400);
    for (int s = 0; s < 8; s++) begin
      if (model.read_requests_seen[s] - reads_before[s] != SLICE_ENTRIES) begin
        fail($sformatf("slice %0d sent %0d reads for a flush of 48 partial entries", s,
                       model.read_requests_seen[s] - reads_before[s]));
      end
    end

    // Release a random set of entries in each slice, always one of 0 to 7 and one of 40 to 47
    for (int s = 0; s < 8; s++) begin
      int low_pick;
      int high_pick;
      low_pick = int'(prng() % 8);
      high_pick = 40 + int'(prng() % 8);
      for (int t = 0; t < SLICE_ENTRIES; t++) begin
        if (t == low_pick || t == high_pick || prng() % 3 == 0) begin
          released[s].push_back(t);
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      foreach (model.return_queue[s][n]) begin
        model.return_queue[s][n].due = NEVER;
      end
      foreach (released[s][m]) begin
        foreach (model.return_queue[s][n]) begin
          if (int'(model.return_queue[s][n].tag) == released[s][m]) begin
            model.return_queue[s][n].due = now_cycle() + 4 * longint'(m);
          end
        end
      end
      model.hold_returns[s] = 1'b0;
    end
    wait_cycles(500);
    for (int s = 0; s < 8; s++) begin
      foreach (released[s][m]) begin
        if (model.reads[s][released[s][m]].valid) begin
          fail($sformatf("slice %0d entry %0d did not take its returns", s, released[s][m]));
        end
      end
    end

    // New lines take the released entries from the lowest up
    for (int s = 0; s < 8; s++) begin
      foreach (released[s][m]) begin
        later[s].push_back(key_of(s, fresh_tag(s % 2)));
      end
    end
    for (int s = 0; s < 8; s++) begin
      foreach (later[s][m]) begin
        model.send_beat(s % 2, later[s][m], int'(prng() % 2), random_data(), random_partial_be());
      end
    end
    wait_mesh_idle();
    wait_cycles(50);
    flush_request();
    wait_cycles(400);
    for (int s = 0; s < 8; s++) begin
      foreach (later[s][m]) begin
        if (model.golden[later[s][m]].reads_total != 1) begin
          fail($sformatf("slice %0d line %h was read %0d times after the flush, expected once", s, later[s][m],
                         model.golden[later[s][m]].reads_total));
        end else if (int'(model.read_tag[later[s][m]]) != released[s][m]) begin
          fail($sformatf("slice %0d new line %0d took entry %0d, expected the lowest free entry %0d", s, m,
                         model.read_tag[later[s][m]], released[s][m]));
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      foreach (model.return_queue[s][n]) begin
        if (model.return_queue[s][n].due == NEVER) begin
          model.return_queue[s][n].due = now_cycle() + longint'(n % 64);
        end
      end
    end
    flush_and_settle();
    for (int s = 0; s < 8; s++) begin
      foreach (keys[s][n]) begin
        if (model.golden[keys[s][n]].reads_total != 1 || model.golden[keys[s][n]].writes_total != 1) begin
          fail($sformatf("slice %0d line %h was read %0d and written %0d times, expected once each", s, keys[s][n],
                         model.golden[keys[s][n]].reads_total, model.golden[keys[s][n]].writes_total));
        end
      end
    end

    // The log holds at most 16 of these 384 events, so LOG_OVERFLOW must count the rest. It is then cleared for the
    // rounds below.
    log_drain();
    reg_read(REG_LOG_OVERFLOW, overflow);
    if (int'(overflow) != model.expected_events.size()) begin
      fail($sformatf("LOG_OVERFLOW reads %0d after the uncorrectable lines, but %0d events were not logged", overflow,
                     model.expected_events.size()));
    end
    reg_write(REG_LOG_OVERFLOW, 32'h0);
    model.expected_events.delete();

    // Two marks in every slice, MARK1 odd in four rounds and even in the fifth, both marked devices wrong
    for (int r = 0; r < 5; r++) begin
      for (int s = 0; s < 8; s++) begin
        mark1 = r < 4 ? 4'(2 * r + 1) : 4'((2 * s) % 10);
        mark0 = r < 4 ? 4'((2 * r + 2 + s) % 10) : 4'((2 * s + 5) % 10);
        set_map(s, mark0, mark1);
      end
      for (int s = 0; s < 8; s++) begin
        mark1 = r < 4 ? 4'(2 * r + 1) : 4'((2 * s) % 10);
        mark0 = r < 4 ? 4'((2 * r + 2 + s) % 10) : 4'((2 * s + 5) % 10);
        errors = '0;
        for (int i = 0; i < 8; i++) begin
          errors = errors ^ error_at(i, int'(mark0), byte_t'(prng_range(1, 255)))
                   ^ error_at(i, int'(mark1), byte_t'(prng_range(1, 255)));
        end
        merge_case(s, errors, 32'h1 << (prng() % 32), 32'h0, key);
      end
      merge_round($sformatf("two marks, round %0d", r));
    end
    for (int s = 0; s < 8; s++) begin
      set_map(s, 4'd15, 4'd15);
    end

    // One uncorrectable codeword per line, in the half that returns last, at each position in every slice
    for (int r = 0; r < 8; r++) begin
      for (int s = 0; s < 8; s++) begin
        model.return_first[s] = 1 - ((s + r) % 8) / 4;
      end
      for (int s = 0; s < 8; s++) begin
        position = (s + r) % 8;
        device = int'(prng() % 9);
        value = byte_t'(prng_range(1, 255));
        errors = error_at(position, device, value) ^ error_at(position, device + 1, value);
        errors = errors ^ error_at((position + 4) % 8, int'(prng() % 10), byte_t'(prng_range(1, 255)));
        merge_case(s, errors, 32'h1 << (prng() % 32), 32'h0, key);
      end
      merge_round($sformatf("uncorrectable codewords, round %0d", r));
    end
    for (int s = 0; s < 8; s++) begin
      model.return_first[s] = -1;
    end

    // A beat that waits on locked entry 47 does not change the ID that the entry's merge logs
    keys[2].delete();
    for (int n = 0; n < SLICE_ENTRIES; n++) begin
      keys[2].push_back(key_of(2, fresh_tag(0)));
    end
    first_id = model.next_id;
    for (int n = 0; n < SLICE_ENTRIES; n++) begin
      model.send_beat(0, keys[2][n], n % 2, random_data(), random_partial_be());
    end
    model.directed_errors[keys[2][SLICE_ENTRIES - 1]] = error_at(3, 5, 8'h21);
    model.hold_returns[2] = 1'b1;
    wait_mesh_idle();
    wait_cycles(50);
    flush_request();
    wait_cycles(300);
    if (model.golden[keys[2][SLICE_ENTRIES - 1]].reads_total != 1
        || model.read_tag[keys[2][SLICE_ENTRIES - 1]] != 6'(SLICE_ENTRIES - 1)) begin
      fail("slice 2 did not read its last line from entry 47");
    end
    model.send_beat(1, keys[2][SLICE_ENTRIES - 1], 0, random_data(), random_partial_be());
    wait_cycles(50);
    model.hold_returns[2] = 1'b0;
    wait_cycles(300);
    reg_expect(REG_LOG_COUNT, 32'd1, "log after the merge of entry 47");
    reg_read(REG_LOG_INFO, info);
    reg_read(REG_LOG_TAG, tag);
    reg_write(REG_LOG_POP, 32'h1);
    if (info[11:4] != first_id + 8'(SLICE_ENTRIES - 1)) begin
      fail($sformatf("the merge of entry 47 logged ID %h, expected %h of its last beat before the merge ended",
                     info[11:4], first_id + 8'(SLICE_ENTRIES - 1)));
    end
    model.match_event(info, tag, 1'b0);
    logged_events++;

    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_AGE_PERIOD, 32'h400);
    final_checks(1'b1);
  endtask


  // Run control

  initial begin
    int unsigned seed;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    mesh_valid = '0;
    for (int p = 0; p < 2; p++) begin
      mesh_addr[p] = '0;
      mesh_data[p] = '0;
      mesh_be[p] = '0;
      mesh_id[p] = '0;
      mesh_gap_left[p] = '0;
      mesh_driving[p] = 1'b0;
      mesh_gap_loaded[p] = 1'b0;
      ready_rise_cycle[p] = NEVER;
    end
    sched_ready = '0;
    ret_valid = '0;
    ret_beat = '0;
    drain_credit = '0;
    for (int s = 0; s < 8; s++) begin
      ret_tag[s] = '0;
      ret_data[s] = '0;
    end
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    rst_pipe = '0;
    axi_rst_pipe = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    bench_verbose = verbose;
    wait (model != null);
    prng_seed(seed);
    note($sformatf("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns));

    wait_cycles(6);
    set_core_reset(1'b1);
    set_axi_reset(1'b1);
    wait_core_out_of_reset();
    wait_cycles(4);
    reset_checks_armed = 1'b1;

    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "ingress": test_ingress();
      "flush": test_flush();
      "merge": test_merge();
      "ordering": test_ordering();
      "resets": begin
        test_short_reset();
        test_resets();
      end
      "short_reset": test_short_reset();
      "events": test_events();
      "registers": test_registers();
      "random": test_random();
      "slices": test_slices();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle_count);
    if (bench_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed, first: %s", bench_failures, bench_first_failure);
    end
    $finish;
  end

endmodule
