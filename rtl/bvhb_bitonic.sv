// Bitonic run former
module bvhb_bitonic
  import bvhb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 key_valid,
  input  logic [1:0][KEY_BITS-1:0]             key_data,
  input  logic                                 key_single,
  input  logic                                 key_last,
  output logic                                 run_write_valid,
  output logic [BUFFER_ADDRESS_BITS-1:0]       run_write_word,
  output logic [RUN_RECORDS-1:0][KEY_BITS-1:0] run_write_data,
  output logic                                 done
);

  localparam int LEVELS = 6;
  localparam int BEATS = RUN_RECORDS / 2;

  // Gather four beats into one group
  logic [$clog2(BEATS)-1:0]             slot;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] group;
  logic                                 group_valid;
  logic                                 group_last;
  logic                                 group_complete;

  assign group_complete = key_valid & (key_last | (slot == $clog2(BEATS)'(BEATS - 1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
      group_valid <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= group_complete;
      group_last <= key_valid & key_last;
      if (group_complete) begin
        slot <= '0;
      end else if (key_valid) begin
        slot <= slot + 1'b1;
      end
    end
  end

  // Pad the inputs that the last beat leaves empty
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < BEATS; beat++) begin
      if (key_valid && slot == $clog2(BEATS)'(beat)) begin
        group[2*beat] <= key_data[0];
        group[2*beat+1] <= key_single ? PAD_KEY : key_data[1];
      end else if (key_valid && key_last && slot < $clog2(BEATS)'(beat)) begin
        group[2*beat] <= PAD_KEY;
        group[2*beat+1] <= PAD_KEY;
      end
    end
  end

  // Sort with two network levels a stage
  logic [LEVELS-1:0][RUN_RECORDS-1:0][KEY_BITS-1:0] level_in;
  logic [LEVELS-1:0][RUN_RECORDS-1:0][KEY_BITS-1:0] level_out;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = (level == 0) ? 2 : (level < 3) ? 4 : 8;
    localparam int DISTANCE = (level == 0) ? 1 : (level < 3) ? 4 >> level : 32 >> level;

    for (genvar lane = 0; lane < RUN_RECORDS; lane++) begin : g_lane
      if ((lane & DISTANCE) == 0) begin : g_compare
        bvhb_bitonic_compare #(
          .ASCENDING((lane & SPAN) == 0)
        ) u_compare (
          .first(level_in[level][lane]),
          .second(level_in[level][lane+DISTANCE]),
          .first_out(level_out[level][lane]),
          .second_out(level_out[level][lane+DISTANCE])
        );
      end
    end
  end

  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] stage_first;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] stage_second;
  logic                                 stage_first_valid;
  logic                                 stage_first_last;
  logic                                 stage_second_valid;
  logic                                 stage_second_last;

  assign level_in[0] = group;
  assign level_in[1] = level_out[0];
  assign level_in[2] = stage_first;
  assign level_in[3] = level_out[2];
  assign level_in[4] = stage_second;
  assign level_in[5] = level_out[4];

  // Register each stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_first_valid <= 1'b0;
      stage_second_valid <= 1'b0;
      run_write_valid <= 1'b0;
    end else begin
      stage_first_valid <= group_valid;
      stage_second_valid <= stage_first_valid;
      run_write_valid <= stage_second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      stage_first <= level_out[1];
      stage_first_last <= group_last;
    end
    if (stage_first_valid) begin
      stage_second <= level_out[3];
      stage_second_last <= stage_first_last;
    end
    if (stage_second_valid) begin
      run_write_data <= level_out[5];
    end
  end

  // Number the run words of the chunk
  logic [BUFFER_ADDRESS_BITS-1:0] next_word;
  logic                           run_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_word <= '0;
      done <= 1'b0;
    end else begin
      done <= run_write_valid & run_last;
      if (stage_second_valid) begin
        next_word <= stage_second_last ? '0 : next_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_second_valid) begin
      run_write_word <= next_word;
      run_last <= stage_second_last;
    end
  end

endmodule
