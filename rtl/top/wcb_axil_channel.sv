// AXI4-Lite channel logic on axi_clk.
// It holds one write address, one write data and one read address, passes one
// access at a time to the registers on clk by toggling request_toggle, and answers
// when ack_toggle matches. Both clocks come from one source, so the crossing is
// timed and needs no synchronizer. Every level that clk takes from here stays
// stable from the toggle until the answer, and every level that we take from clk
// stays stable until the next toggle, so exactly one edge samples each change.
module wcb_axil_channel (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_reset_flag,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        core_down,
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  write_address,
  output logic [9:0]  read_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        ack_toggle,
  input  logic [31:0] response_data,
  input  logic        irq_core,
  output logic        irq
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic ports_open;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic sent;
  logic idle;
  logic start_read;
  logic start_write;
  logic answered;
  logic respond;
  logic respond_write;
  logic respond_read;
  logic respond_error;
  logic bvalid_q;
  logic rvalid_q;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  // Core reset as seen on this side
  always_ff @(posedge axi_clk) begin
    core_down <= core_reset_flag;
  end

  // Ready outputs, closed by this logic's own registered reset and by the core
  // reset as seen on this side
  assign ports_open = rst_n & ~core_down;
  assign s_axil_awready = awready_q & ports_open;
  assign s_axil_wready = wready_q & ports_open;
  assign s_axil_arready = arready_q & ports_open;

  // Response valids, closed by the same registered reset, so that a response
  // waiting at the reset is lost with it and is never taken by a master that
  // was reset with this logic
  assign s_axil_bvalid = bvalid_q & rst_n;
  assign s_axil_rvalid = rvalid_q & rst_n;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;

  // Address and data holding
  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (ar_fire) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Next access, reads first
  assign idle = ~sent & ~bvalid_q & ~rvalid_q;
  assign start_read = idle & ar_held;
  assign start_write = idle & ~ar_held & aw_held & w_held;
  assign answered = sent & (ack_toggle == request_toggle);

  // While the core is in reset, every access taken is answered with SLVERR
  assign respond_error = core_down & (sent | start_read | start_write);
  assign respond = respond_error | (~core_down & answered);
  assign respond_write = respond & (sent ? request_write : start_write);
  assign respond_read = respond & ~respond_write;

  assign aw_held_next = (aw_held & ~respond_write) | aw_fire;
  assign w_held_next = (w_held & ~respond_write) | w_fire;
  assign ar_held_next = (ar_held & ~respond_read) | ar_fire;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      awready_q <= ~aw_held_next;
      wready_q <= ~w_held_next;
      arready_q <= ~ar_held_next;
    end
  end

  // Request toggle, realigned to zero with the registers' side during a core reset
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      sent <= 1'b0;
    end else if (core_down) begin
      request_toggle <= 1'b0;
      sent <= 1'b0;
    end else if (start_read | start_write) begin
      request_toggle <= ~request_toggle;
      request_write <= start_write;
      sent <= 1'b1;
    end else if (answered) begin
      sent <= 1'b0;
    end
  end

  // Responses
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      s_axil_bresp <= OKAY;
      rvalid_q <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      if (respond_write) begin
        bvalid_q <= 1'b1;
        s_axil_bresp <= respond_error ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (respond_read) begin
        rvalid_q <= 1'b1;
        s_axil_rresp <= respond_error ? SLVERR : OKAY;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (respond_read) begin
      s_axil_rdata <= respond_error ? '0 : response_data;
    end
  end

  // Interrupt
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_core;
    end
  end

endmodule
