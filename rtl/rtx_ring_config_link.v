// Copies a ring node's configuration word to the core clock domain by a
// four-phase request and acknowledge handshake. The ring side loads the word
// into a holding register as it raises the request, and the core side takes
// the whole word once it sees the request. Rounds run back to back, so the
// core copy follows every ring write and comes back after either reset.

module rtx_ring_config_link #(
  parameter             WIDTH       = 8,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input              ring_clk,
  input              ring_rst,
  input  [WIDTH-1:0] ring_config,
  input              core_clk,
  input              core_rst,
  input              ring_reset_core,
  output [WIDTH-1:0] core_config,
  output             core_loaded,
  output             wake
);

  reg              request;
  reg  [WIDTH-1:0] hold;
  wire             acknowledge_ring;
  wire             start;
  reg              acknowledge;
  reg  [WIDTH-1:0] config_q;
  reg              loaded;
  reg  [WIDTH-1:0] config_before;
  reg              loaded_before;
  reg              taken;
  wire             request_core;
  wire             take;

  // Ring side
  rtx_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  assign start = ~request & ~acknowledge_ring;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end
    else if (start) begin
      request <= 1'b1;
    end
    else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // The holding register has no reset: it changes only when a request
  // rises, so a ring reset never disturbs a word that the core is taking.
  always @(posedge ring_clk) begin
    if (~ring_rst & start) begin
      hold <= ring_config;
    end
  end

  // Core side
  rtx_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // The core sees a ring reset within three core cycles, long before the ring
  // logic acts on it two ring cycles later, and ignores the request from then on.
  assign take = request_core & ~acknowledge & ~ring_reset_core;

  always @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end
    else if (take) begin
      acknowledge <= 1'b1;
    end
    else if (~request_core) begin
      acknowledge <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      config_q <= RESET_VALUE;
      loaded <= 1'b0;
    end
    else if (take) begin
      config_q <= hold;
      loaded <= 1'b1;
    end
  end

  // Wake the gated core for one cycle when a round changes the word, or
  // brings the first word after a core reset. Rounds that repeat the word
  // need no core edges, which keeps an idle slice's root gate closed.
  always @(posedge core_clk) begin
    if (take) begin
      config_before <= config_q;
      loaded_before <= loaded;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      taken <= 1'b0;
    end
    else begin
      taken <= take;
    end
  end

  assign wake = taken & ((config_q != config_before) | (loaded != loaded_before));

  assign core_config = config_q;
  assign core_loaded = loaded;

endmodule
