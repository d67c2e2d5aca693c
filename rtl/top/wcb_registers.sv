// Registers behind the AXI4-Lite channels, on clk under the core reset.
// An access arrives as a toggle of request_toggle from the channel logic, is
// done in one cycle, and is answered by setting ack_toggle equal to it, with
// the read data held in response_data until the next request. Counters of the
// slices' pulses and the flush status are gathered here.
module wcb_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  band_rst_n,
  input  logic        core_reset_flag,
  input  logic        core_down,
  input  logic        channel_rst_n,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [9:0]  write_address,
  input  logic [9:0]  read_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        ack_toggle,
  output logic [31:0] response_data,
  output logic        irq_core,
  output logic [6:0]  high_watermark,
  output logic [15:0] age_period,
  output logic [7:0]  map [8],
  output logic        flush_request,
  input  logic [7:0]  flush_busy,
  input  logic [7:0]  two_mark_decode,
  input  logic [7:0]  stale_return,
  input  logic [4:0]  log_count,
  input  logic [2:0]  head_slice,
  input  logic [7:0]  head_id,
  input  logic [9:0]  head_devices,
  input  logic        head_uncorrectable,
  input  logic [30:0] head_tag,
  input  logic [3:0]  lost_count,
  output logic        log_pop
);

  // Word addresses
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] AGE_PERIOD = 10'h001;
  localparam logic [9:0] FLUSH = 10'h002;
  localparam logic [9:0] MAP0 = 10'h004;
  localparam logic [9:0] LOG_COUNT = 10'h010;
  localparam logic [9:0] LOG_INFO = 10'h011;
  localparam logic [9:0] LOG_TAG = 10'h012;
  localparam logic [9:0] LOG_POP = 10'h013;
  localparam logic [9:0] LOG_OVERFLOW = 10'h014;
  localparam logic [9:0] TWO_MARK_COUNT = 10'h015;
  localparam logic [9:0] STALE_RETURN_COUNT = 10'h016;
  localparam logic [9:0] IRQ_ENABLE = 10'h018;
  localparam logic [9:0] IRQ_STATUS = 10'h019;

  // Cycles that FLUSH reads busy on its own after a request, until the slices'
  // flush_busy has come back through its registers
  localparam logic [3:0] FLUSH_SETTLE = 4'd8;

  logic        access;
  logic        write;
  logic        read;
  logic        write_any;
  logic [9:0]  address;
  logic [31:0] read_value;
  logic [3:0]  flush_hold;
  logic [7:0]  flush_busy_q;
  logic        flush_active;
  logic [7:0]  two_mark_q;
  logic [7:0]  stale_q;
  logic [3:0]  two_mark_sum;
  logic [3:0]  stale_sum;
  logic [3:0]  two_mark_step;
  logic [3:0]  stale_step;
  logic [31:0] overflow_count;
  logic [31:0] two_mark_count;
  logic [31:0] stale_count;
  logic [32:0] overflow_total;
  logic [32:0] two_mark_total;
  logic [32:0] stale_total;
  logic [1:0]  irq_enable;
  logic        overflow_status;
  logic        log_status;
  logic [31:0] log_info;
  logic [2:0]  map_index;

  // Access handshake. No access is done while either side is in reset or the
  // channel logic has not yet seen the core reset end, so that the toggles
  // realign first.
  assign access = (request_toggle != ack_toggle) & ~core_reset_flag & ~core_down & channel_rst_n;
  assign write = access & request_write;
  assign read = access & ~request_write;
  assign write_any = write & (write_strobe != 4'b0);
  assign address = request_write ? write_address : read_address;

  // The acknowledge is cleared only once the channel logic has seen the core
  // reset, or while it is in reset itself, so the channel never takes the clear
  // for an answer.
  always_ff @(posedge clk) begin
    if (core_down | ~channel_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      response_data <= read_value;
    end
  end

  // Control, map and interrupt enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_watermark <= wcb_pkg::WATERMARK_RESET;
      age_period <= wcb_pkg::AGE_PERIOD_RESET;
      irq_enable <= '0;
    end else if (write) begin
      if (address == CONTROL && write_strobe[0]) begin
        high_watermark <= write_data[6:0];
      end
      if (address == AGE_PERIOD && write_strobe[0]) begin
        age_period[7:0] <= write_data[7:0];
      end
      if (address == AGE_PERIOD && write_strobe[1]) begin
        age_period[15:8] <= write_data[15:8];
      end
      if (address == IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[1:0];
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_map
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map[s] <= {wcb_pkg::NO_MARK, wcb_pkg::NO_MARK};
      end else if (write && address == MAP0 + 10'(s) && write_strobe[0]) begin
        map[s] <= write_data[7:0];
      end
    end
  end

  // Flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      flush_hold <= '0;
      flush_busy_q <= '0;
    end else begin
      flush_request <= write && address == FLUSH && write_strobe[0] && write_data[0];
      if (write && address == FLUSH && write_strobe[0] && write_data[0]) begin
        flush_hold <= FLUSH_SETTLE;
      end else if (flush_hold != '0) begin
        flush_hold <= flush_hold - 1'b1;
      end
      flush_busy_q <= flush_busy;
    end
  end

  assign flush_active = (flush_hold != '0) | (|flush_busy_q);

  // Log pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_pop <= 1'b0;
    end else begin
      log_pop <= write_any && address == LOG_POP;
    end
  end

  // Pulses of the slices, taken above each slice and summed
  for (genvar s = 0; s < 8; s++) begin : g_pulse
    always_ff @(posedge clk) begin
      if (!band_rst_n[s]) begin
        two_mark_q[s] <= 1'b0;
        stale_q[s] <= 1'b0;
      end else begin
        two_mark_q[s] <= two_mark_decode[s];
        stale_q[s] <= stale_return[s];
      end
    end
  end

  always_comb begin
    two_mark_sum = '0;
    stale_sum = '0;
    for (int s = 0; s < 8; s++) begin
      two_mark_sum = two_mark_sum + 4'(two_mark_q[s]);
      stale_sum = stale_sum + 4'(stale_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      two_mark_step <= '0;
      stale_step <= '0;
    end else begin
      two_mark_step <= two_mark_sum;
      stale_step <= stale_sum;
    end
  end

  // Counters stop at their largest value. A clearing write leaves the
  // increments of its own cycle.
  assign overflow_total = {1'b0, overflow_count} + 33'(lost_count);
  assign two_mark_total = {1'b0, two_mark_count} + 33'(two_mark_step);
  assign stale_total = {1'b0, stale_count} + 33'(stale_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
      two_mark_count <= '0;
      stale_count <= '0;
    end else begin
      if (write_any && address == LOG_OVERFLOW) begin
        overflow_count <= 32'(lost_count);
      end else begin
        overflow_count <= overflow_total[32] ? '1 : overflow_total[31:0];
      end
      if (write_any && address == TWO_MARK_COUNT) begin
        two_mark_count <= 32'(two_mark_step);
      end else begin
        two_mark_count <= two_mark_total[32] ? '1 : two_mark_total[31:0];
      end
      if (write_any && address == STALE_RETURN_COUNT) begin
        stale_count <= 32'(stale_step);
      end else begin
        stale_count <= stale_total[32] ? '1 : stale_total[31:0];
      end
    end
  end

  // Interrupt status and request
  assign log_status = log_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_status <= 1'b0;
      irq_core <= 1'b0;
    end else begin
      if (lost_count != '0) begin
        overflow_status <= 1'b1;
      end else if (write && address == IRQ_STATUS && write_strobe[0] && write_data[1]) begin
        overflow_status <= 1'b0;
      end
      irq_core <= |({overflow_status, log_status} & irq_enable);
    end
  end

  // Read data
  assign log_info = {9'b0, head_uncorrectable, head_devices, head_id, head_slice, 1'b1};

  assign map_index = address[2:0] - 3'd4;

  always_comb begin
    read_value = '0;
    case (address)
      CONTROL: read_value = {25'b0, high_watermark};
      AGE_PERIOD: read_value = {16'b0, age_period};
      FLUSH: read_value = {31'b0, flush_active};
      LOG_COUNT: read_value = {27'b0, log_count};
      LOG_INFO: read_value = log_status ? log_info : '0;
      LOG_TAG: read_value = log_status ? {1'b0, head_tag} : '0;
      LOG_OVERFLOW: read_value = overflow_count;
      TWO_MARK_COUNT: read_value = two_mark_count;
      STALE_RETURN_COUNT: read_value = stale_count;
      IRQ_ENABLE: read_value = {30'b0, irq_enable};
      IRQ_STATUS: read_value = {30'b0, overflow_status, log_status};
      default: read_value = '0;
    endcase
    if (address >= MAP0 && address < MAP0 + 10'd8) begin
      read_value = {24'b0, map[map_index]};
    end
  end

endmodule
