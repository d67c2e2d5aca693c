// Request queue of one slice at the west edge, in front of its scheduler port.
// The output register counts as one of the REQUEST_CREDITS slots and the FIFO
// behind it holds the rest. A request goes straight to an empty output register,
// and a credit is sent back for every request that the scheduler takes.
module wcb_request_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic [30:0] in_addr,
  input  logic [5:0]  in_tag,
  output logic        sched_valid,
  output logic        sched_write,
  output logic [30:0] sched_addr,
  output logic [5:0]  sched_tag,
  input  logic        sched_ready,
  output logic        credit
);

  localparam int DEPTH = wcb_pkg::REQUEST_CREDITS - 1;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [37:0]              entry [DEPTH];
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     empty;
  logic                     output_valid;
  logic                     taken;
  logic                     output_free;
  logic                     pop;
  logic                     push;
  logic                     output_load;
  logic                     entry_write;
  logic [37:0]              in_request;
  logic [37:0]              next_request;

  assign in_request = {in_write, in_addr, in_tag};
  assign empty = count == '0;
  assign taken = sched_valid & sched_ready;
  assign output_free = ~output_valid | taken;
  assign pop = output_free & ~empty;
  assign push = in_valid & ~(output_free & empty);
  assign output_load = output_free & (~empty | in_valid);

  // The entry at the write pointer takes every request that does not go
  // straight to an idle output register. Its clock gate's enable then leaves out
  // the scheduler's ready, which arrives late and would have to settle ahead of
  // the gate's early clock. A request that goes to the output register in the
  // cycle that the scheduler takes the old one is also written, into the free
  // entry at the write pointer, which the pointers do not advance past.
  assign entry_write = in_valid & ~(empty & ~output_valid);

  // FIFO
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [37:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= in_request;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // Output register
  always_comb begin
    next_request = in_request & {38{empty}};
    for (int i = 0; i < DEPTH; i++) begin
      next_request = next_request | (entry[i] & {38{~empty && read_pointer == POINTER_WIDTH'(i)}});
    end
  end

  // The output register loads through an enable rather than a clock gate. Its
  // load follows the scheduler's ready, which arrives late at the port, and a
  // gate's enable must settle ahead of the gate's early clock.
  always_ff @(posedge clk) begin
    if (output_load) begin
      sched_addr <= next_request[6 +: 31];
      sched_tag <= next_request[5:0];
    end
  end

  // Valid and write are reset, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      sched_write <= 1'b0;
      credit <= 1'b0;
    end else begin
      output_valid <= ~output_free | ~empty | in_valid;
      if (output_load) begin
        sched_write <= next_request[37];
      end
      credit <= taken;
    end
  end

  // Withdrawn by the queue's own registered reset, so that the scheduler takes
  // no request in a cycle whose edge resets the queue
  assign sched_valid = output_valid & rst_n;

endmodule
