// Enable duty counter
module duty_counter #(
  parameter string BANK = "",
  parameter int    INDEX = -1,
  parameter string CLOCK = "core_clk",
  parameter int    BITS = 0
) (
  input logic clk,
  input logic clocked,
  input logic enable,
  input logic emit
);

  longint unsigned edges = 0;
  longint unsigned clocked_edges = 0;
  longint unsigned enabled_edges = 0;
  longint unsigned unknown_edges = 0;
  longint unsigned emit_edges = 0;
  longint unsigned emit_enabled_edges = 0;

  // Count the edges that the bank sees now and the ones that its enable would keep
  // The signals are read before the edge updates them, as the bank's registers read them.
  always @(posedge clk) begin
    edges++;
    if (emit === 1'b1) begin
      emit_edges++;
    end
    if (clocked === 1'b1) begin
      clocked_edges++;
      if ($isunknown(enable)) begin
        unknown_edges++;
      end else if (enable) begin
        enabled_edges++;
        if (emit === 1'b1) begin
          emit_enabled_edges++;
        end
      end
    end
  end

  final begin
    $display("DUTY bank=%s index=%0d clock=%s bits=%0d edges=%0d clocked=%0d enabled=%0d unknown=%0d emit=%0d emit_enabled=%0d",
             BANK, INDEX, CLOCK, BITS, edges, clocked_edges, enabled_edges, unknown_edges, emit_edges,
             emit_enabled_edges);
  end

endmodule
