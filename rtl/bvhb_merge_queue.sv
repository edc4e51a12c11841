// Merge prefetch queue
module bvhb_merge_queue
  import bvhb_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 clear,
  input  logic                                 push,
  input  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] push_data,
  input  logic                                 push_run_last,
  input  logic                                 pop,
  output logic [WIDTH-1:0][KEY_BITS-1:0]       head,
  output logic                                 head_run_last,
  output logic                                 head_valid,
  output logic [KEY_BITS-1:0]                  next_key,
  output logic                                 next_valid
);

  localparam int GROUPS = RUN_RECORDS / WIDTH;

  logic [DEPTH-1:0][WIDTH-1:0][KEY_BITS-1:0] entry;
  logic [DEPTH-1:0]                          entry_run_last;
  logic [DEPTH-1:0]                          occupied;
  logic [DEPTH-1:0]                          remaining;
  logic [DEPTH-1:0]                          first_free;
  logic [DEPTH-1:0]                          filled;

  // Split the pushed word into groups
  logic [GROUPS-1:0][WIDTH-1:0][KEY_BITS-1:0] push_group;
  logic [GROUPS-1:0]                          push_group_run_last;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      push_group[g] = push_data[g*WIDTH +: WIDTH];
      push_group_run_last[g] = push_run_last && (g == GROUPS - 1);
    end
  end

  // Find the free slots after the pop
  assign remaining = pop ? (occupied >> 1) : occupied;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = !remaining[i] && (i == 0 || remaining[(i == 0) ? 0 : i - 1]);
    end
  end

  always_comb begin
    filled = remaining;
    for (int i = 0; i < DEPTH; i++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (push && i >= g && first_free[(i >= g) ? i - g : 0]) begin
          filled[i] = 1'b1;
        end
      end
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      occupied <= '0;
    end else begin
      occupied <= filled;
    end
  end

  // Shift on pop, load pushed groups behind the last entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                              load;
    logic [WIDTH-1:0][KEY_BITS-1:0]    load_data;
    logic                              load_run_last;
    logic [WIDTH-1:0][KEY_BITS-1:0]    shift_data;
    logic                              shift_run_last;

    always_comb begin
      load = 1'b0;
      load_data = push_group[0];
      load_run_last = push_group_run_last[0];
      for (int g = 0; g < GROUPS; g++) begin
        if (push && i >= g && first_free[(i >= g) ? i - g : 0]) begin
          load = 1'b1;
          load_data = push_group[g];
          load_run_last = push_group_run_last[g];
        end
      end
    end

    if (i < DEPTH - 1) begin : g_shift
      assign shift_data = entry[i+1];
      assign shift_run_last = entry_run_last[i+1];
    end else begin : g_last
      assign shift_data = entry[i];
      assign shift_run_last = entry_run_last[i];
    end

    always_ff @(posedge clk) begin
      if (load) begin
        entry[i] <= load_data;
        entry_run_last[i] <= load_run_last;
      end else if (pop) begin
        entry[i] <= shift_data;
        entry_run_last[i] <= shift_run_last;
      end
    end
  end

  // Present the head and the next group
  assign head = entry[0];
  assign head_run_last = entry_run_last[0];
  assign head_valid = occupied[0];
  assign next_key = entry[1][0];
  assign next_valid = occupied[1];

  // Check underflow and overflow
  always_ff @(posedge clk) begin
    if (!reset && !clear) begin
      assert (!(pop && !occupied[0]))
        else $error("merge queue popped while empty");
      assert (!(push && remaining[DEPTH-GROUPS]))
        else $error("merge queue pushed while full");
    end
  end

endmodule
