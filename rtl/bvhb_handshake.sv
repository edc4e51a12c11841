// Request and acknowledge snapshot
module bvhb_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] hold_data;

  // Bring request to source
  bvhb_sync u_request_sync (
    .clk(source_clk),
    .d(request),
    .q(request_seen)
  );

  // Sample source while request is low
  // The hold register is frozen from the edge at which the request is seen until the request is
  // seen low again, which is after the destination has copied it. The copy comes at least two
  // destination cycles after the request rises, and the freeze within three source cycles, so
  // the copy reads a steady value at the core and fabric periods. The register is also frozen in
  // a source reset, so the destination keeps the last snapshot taken before the reset.
  always_ff @(posedge source_clk) begin
    if (!request_seen & !source_reset) begin
      hold_data <= source_data;
    end
  end

  // Acknowledge one edge after the request
  // The acknowledge has no reset. Forcing it low in a source reset while the request is high
  // adds a second transition to the request and acknowledge loop, which can then run out of step
  // with copies of a changing hold register.
  always_ff @(posedge source_clk) begin
    acknowledge <= request_seen;
  end

  // Bring acknowledge to destination
  bvhb_sync u_acknowledge_sync (
    .clk(destination_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Copy snapshot and renew request
  // A destination reset of at least four cycles outlasts any acknowledge still in flight, so the
  // first request after it cannot meet a stale acknowledge.
  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      request <= 1'b0;
      destination_data <= '0;
    end else begin
      request <= ~acknowledge_seen;
      if (request & acknowledge_seen) begin
        destination_data <= hold_data;
      end
    end
  end

endmodule
