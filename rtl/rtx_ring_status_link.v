// Copies the core's status counters to a ring node's clock domain.
// The core side loads a holding register and raises a request, and the ring
// side takes the whole word once it sees the request and acknowledges it
// (four phases, running continuously).

module rtx_ring_status_link #(
  parameter WIDTH = 8
) (
  input              core_clk,
  input              core_rst,
  input              ring_reset_core,
  input  [WIDTH-1:0] core_status,
  input              ring_clk,
  input              ring_rst,
  output [WIDTH-1:0] ring_status
);

  reg              request;
  reg  [WIDTH-1:0] hold;
  wire             acknowledge_core;
  wire             start;
  reg              acknowledge;
  reg  [WIDTH-1:0] status_q;
  wire             request_ring;
  wire             take;

  // Core side
  rtx_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  // No round starts while the core sees a ring reset. The reset clears the
  // acknowledge out of turn while the ring may still hold the old request in
  // its synchronizer, and a ring reset of the minimum length keeps the ring
  // side in reset until that request has drained.
  assign start = ~core_rst & ~ring_reset_core & ~request & ~acknowledge_core;

  always @(posedge core_clk) begin
    if (core_rst) begin
      request <= 1'b0;
    end
    else if (start) begin
      request <= 1'b1;
    end
    else if (acknowledge_core) begin
      request <= 1'b0;
    end
  end

  // The holding register has no reset and a core reset does not load it, so
  // the word that the ring may still be taking stays put. The minimum core
  // reset is longer than a whole round, so no new word is loaded before the
  // ring has let go of the old request.
  always @(posedge core_clk) begin
    if (start) begin
      hold <= core_status;
    end
  end

  // Ring side
  rtx_sync u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_ring)
  );

  assign take = request_ring & ~acknowledge;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      acknowledge <= 1'b0;
    end
    else if (take) begin
      acknowledge <= 1'b1;
    end
    else if (~request_ring) begin
      acknowledge <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      status_q <= {WIDTH{1'b0}};
    end
    else if (take) begin
      status_q <= hold;
    end
  end

  assign ring_status = status_q;

endmodule
