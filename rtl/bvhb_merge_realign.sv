// Merge realign and write port
module bvhb_merge_realign
  import bvhb_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 write_to_b,
  input  logic                                 in_valid,
  input  logic                                 in_first,
  input  logic                                 in_last,
  input  logic [WIDTH-1:0][KEY_BITS-1:0]       in_data,
  input  logic [WIDTH-2:0][KEY_BITS-1:0]       drain,
  output logic                                 a_write_enable,
  output logic                                 b_write_enable,
  output logic [BUFFER_ADDRESS_BITS-1:0]       write_address,
  output logic [RUN_RECORDS-1:0][KEY_BITS-1:0] write_data,
  output logic                                 last_write
);

  localparam int GROUPS = RUN_RECORDS / WIDTH;

  // Hold the top record of each group and the drained records
  logic                           top_valid;
  logic                           pending_last;
  logic [KEY_BITS-1:0]            top;
  logic [WIDTH-2:0][KEY_BITS-1:0] drain_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      top_valid <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      top_valid <= in_valid;
      pending_last <= in_valid && in_last;
    end
  end

  // Load both in every cycle, because each is read only in the next one
  always_ff @(posedge clk) begin
    top <= in_data[WIDTH-1];
    drain_held <= drain;
  end

  // Shift the stream by W - 1 records, or close the merge
  logic [WIDTH-1:0][KEY_BITS-1:0] aligned;

  always_comb begin
    aligned[0] = top;
    for (int i = 1; i < WIDTH; i++) begin
      aligned[i] = pending_last ? drain_held[i-1] : in_data[i-1];
    end
  end

  // Collect groups into buffer words
  logic word_ready;

  if (GROUPS == 1) begin : g_full_word
    assign word_ready = top_valid;

    always_ff @(posedge clk) begin
      write_data <= aligned;
    end
  end else begin : g_half_word
    logic upper_half;

    assign word_ready = top_valid && upper_half;

    always_ff @(posedge clk) begin
      if (reset) begin
        upper_half <= 1'b0;
      end else if (top_valid) begin
        upper_half <= !upper_half;
      end
    end

    // Fill the word a half at a time
    // The lower half of the next word is loaded in the cycle of the write, so the word stays whole
    // while it is written.
    always_ff @(posedge clk) begin
      if (top_valid && !upper_half) begin
        write_data[WIDTH-1:0] <= aligned;
      end
      if (word_ready) begin
        write_data[RUN_RECORDS-1:WIDTH] <= aligned;
      end
    end
  end

  // Write words in order to the destination buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      a_write_enable <= 1'b0;
      b_write_enable <= 1'b0;
      write_address <= '0;
    end else begin
      a_write_enable <= word_ready && !write_to_b;
      b_write_enable <= word_ready && write_to_b;
      if (a_write_enable || b_write_enable) begin
        write_address <= write_address + 1'b1;
      end
    end
  end

  assign last_write = (a_write_enable || b_write_enable) && (write_address == BUFFER_ADDRESS_BITS'(BUFFER_WORDS - 1));

  // Check that groups of a merge arrive back to back
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(top_valid && !pending_last && !(in_valid && !in_first)))
        else $error("merge realign found a gap inside a merge");
      assert (!(pending_last && in_valid && !in_first))
        else $error("merge realign found a merge without its first group");
    end
  end

endmodule
