// Merge insertion stage
module bvhb_merge_stage
  import bvhb_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DRAIN_DELAY = 0
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           in_valid,
  input  logic                           in_first,
  input  logic                           in_last,
  input  logic [WIDTH-1:0][KEY_BITS-1:0] in_data,
  output logic                           out_valid,
  output logic                           out_first,
  output logic                           out_last,
  output logic [WIDTH-1:0][KEY_BITS-1:0] out_data,
  output logic [KEY_BITS-1:0]            drain
);

  // Two copies of the feedback record, one for the loop and one for the data path
  // The loop closes only through the compare against the last lane and the largest-record
  // multiplexer, so its copy drives nothing else. Both copies load the same value every cycle.
  logic [KEY_BITS-1:0] feedback;
  logic [KEY_BITS-1:0] feedback_loop;

  // Compare the feedback record with every record of the group
  // A first group takes the feedback record as the minimum, so the previous merge's record stays
  // out of it and no flush group is needed between merges.
  logic [WIDTH-1:0] feedback_below;
  logic             loop_below;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      feedback_below[i] = in_first || (feedback < in_data[i]);
    end
    loop_below = in_first || (feedback_loop < in_data[WIDTH-1]);
  end

  // Insert the feedback record with 3-input multiplexers
  logic [WIDTH-1:0][KEY_BITS-1:0] merged;
  logic [KEY_BITS-1:0]            largest;

  always_comb begin
    merged[0] = feedback_below[0] ? feedback : in_data[0];
    for (int j = 1; j < WIDTH; j++) begin
      if (feedback_below[j-1]) begin
        merged[j] = in_data[j-1];
      end else if (feedback_below[j]) begin
        merged[j] = feedback;
      end else begin
        merged[j] = in_data[j];
      end
    end
    largest = loop_below ? in_data[WIDTH-1] : feedback_loop;
  end

  // Keep the largest record, pass the rest on
  // The feedback register loads in every cycle. Groups of a merge arrive back to back, and the
  // first group of a merge ignores it, so a record loaded between passes is never used.
  always_ff @(posedge clk) begin
    feedback_loop <= largest;
    feedback <= largest;
    out_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last <= in_last;
    end
  end

  // Delay the fed-back record to the merge's last word
  // The delay registers shift every cycle. The realign stage copies them together with the last
  // group, by which time stage s has already taken up to W - 1 - s groups of the next merge.
  if (DRAIN_DELAY == 0) begin : g_no_delay
    assign drain = feedback;
  end else begin : g_delay
    logic [DRAIN_DELAY-1:0][KEY_BITS-1:0] delayed;

    always_ff @(posedge clk) begin
      delayed[0] <= feedback;
      for (int d = 1; d < DRAIN_DELAY; d++) begin
        delayed[d] <= delayed[d-1];
      end
    end

    assign drain = delayed[DRAIN_DELAY-1];
  end

endmodule
