// Mesh request port: two banks of pin registers that form the skid buffer, and the port head.
// Each bank takes the pins directly on its own gated clock, so no logic lies in front
// of the first register. Whenever ready is shown the next bank in turn loads, and its
// captured valid bit tells whether a beat landed. Ready for the next cycle is raised
// only while the bank that loads next is free, so one stalled head and one beat in
// flight fit, and a beat can still leave every cycle.
module wcb_mesh_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mesh_valid,
  input  logic [34:0]  mesh_addr,
  input  logic [255:0] mesh_data,
  input  logic [31:0]  mesh_be,
  input  logic [7:0]   mesh_id,
  output logic         mesh_ready,
  output logic         head_valid,
  output logic [2:0]   head_slice,
  output logic [31:0]  head_addr,
  output logic [255:0] head_data,
  output logic [31:0]  head_be,
  output logic [7:0]   head_id,
  input  logic         head_pop
);

  localparam int BEAT_WIDTH = 35 + 256 + 32 + 8;
  localparam int BE_LSB = 8;
  localparam int DATA_LSB = 40;
  localparam int ADDR_LSB = 296;

  logic                  ready_q;
  logic                  load_pointer;
  logic                  load_pointer_next;
  logic [1:0]            load;
  logic [1:0]            bank_clk;
  logic [1:0]            landed;
  logic [1:0]            captured;
  logic [1:0]            held;
  logic [1:0]            occupied;
  logic [1:0]            leaving;
  logic [BEAT_WIDTH-1:0] bank_beat [2];
  logic                  head_index;
  logic [BEAT_WIDTH-1:0] head_beat;

  // Pin registers, loaded in turn while ready is shown
  assign load[0] = mesh_ready & ~load_pointer;
  assign load[1] = mesh_ready & load_pointer;

  // The beat's own flops are clocked only when a beat comes, so an idle port
  // holds still. The valid bit is clocked at every load.
  for (genvar i = 0; i < 2; i++) begin : g_bank
    logic [BEAT_WIDTH-1:0] stored;
    logic                  stored_valid;
    logic                  beat_clk;

    wcb_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[i])
    );

    wcb_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (load[i] & mesh_valid),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge bank_clk[i]) begin
      stored_valid <= mesh_valid;
    end

    always_ff @(posedge beat_clk) begin
      stored <= {mesh_addr, mesh_data, mesh_be, mesh_id};
    end

    assign captured[i] = stored_valid;
    assign bank_beat[i] = stored;
  end

  // Bank state. A bank loaded at the last edge holds a beat if its valid bit was
  // captured high; after that it stays held until it leaves as the head.
  assign occupied = held | (landed & captured);
  assign head_index = occupied[load_pointer] ? load_pointer : ~load_pointer;
  assign leaving[0] = head_pop & ~head_index;
  assign leaving[1] = head_pop & head_index;
  assign load_pointer_next = load_pointer ^ mesh_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= '0;
      held <= '0;
      load_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      landed <= load;
      held <= occupied & ~leaving;
      load_pointer <= load_pointer_next;
      ready_q <= ~(occupied[load_pointer_next] & ~leaving[load_pointer_next]);
    end
  end

  // Closed by the port's own registered reset, so that no beat is taken in a
  // cycle whose edge resets the banks. ready_q alone is still high in the first
  // such cycle.
  assign mesh_ready = ready_q & rst_n;

  // Head. When both banks hold a beat, the one that loads next is the older.
  assign head_valid = |occupied;
  assign head_beat = (bank_beat[0] & {BEAT_WIDTH{~head_index}}) | (bank_beat[1] & {BEAT_WIDTH{head_index}});
  assign head_slice = head_beat[ADDR_LSB+1 +: 3];
  assign head_addr = {head_beat[ADDR_LSB+4 +: 31], head_beat[ADDR_LSB]};
  assign head_data = head_beat[DATA_LSB +: 256];
  assign head_be = head_beat[BE_LSB +: 32];
  assign head_id = head_beat[7:0];

endmodule
