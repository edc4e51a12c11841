// Merge head selector
module bvhb_merge_selector
  import bvhb_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           init,
  input  logic                           continuing,
  input  logic                           active,

  input  logic [WIDTH-1:0][KEY_BITS-1:0] a_head,
  input  logic                           a_head_run_last,
  input  logic                           a_head_valid,
  input  logic [KEY_BITS-1:0]            a_next_key,
  input  logic                           a_next_valid,
  input  logic [WIDTH-1:0][KEY_BITS-1:0] b_head,
  input  logic                           b_head_run_last,
  input  logic                           b_head_valid,
  input  logic [KEY_BITS-1:0]            b_next_key,
  input  logic                           b_next_valid,

  output logic                           take_b_next,
  output logic                           pop_a,
  output logic                           pop_b,

  output logic                           group_valid,
  output logic                           group_first,
  output logic                           group_last,
  output logic [WIDTH-1:0][KEY_BITS-1:0] group_data
);

  // Order two heads by {finish, key}, ties to side A
  function automatic logic prefers_b(
    input logic                finish_a,
    input logic [KEY_BITS-1:0] key_a,
    input logic                finish_b,
    input logic [KEY_BITS-1:0] key_b
  );
    if (finish_a != finish_b) begin
      return finish_a;
    end
    return key_b < key_a;
  endfunction

  logic take_b;
  logic take_b_data;
  logic finish_a;
  logic finish_b;
  logic merge_first;

  // Work out the finish flags after either take
  logic end_if_a;
  logic end_if_b;
  logic finish_a_if_a;
  logic finish_b_if_a;
  logic finish_a_if_b;
  logic finish_b_if_b;

  assign end_if_a = a_head_run_last && finish_b;
  assign end_if_b = b_head_run_last && finish_a;
  assign finish_a_if_a = !end_if_a && (finish_a || a_head_run_last);
  assign finish_b_if_a = !end_if_a && finish_b;
  assign finish_a_if_b = !end_if_b && finish_a;
  assign finish_b_if_b = !end_if_b && (finish_b || b_head_run_last);

  // Compare both possible head pairs a cycle ahead
  logic prefers_b_initial;
  logic prefers_b_after_a;
  logic prefers_b_after_b;

  assign prefers_b_initial = prefers_b(1'b0, a_head[0], 1'b0, b_head[0]);
  assign prefers_b_after_a = prefers_b(finish_a_if_a, a_next_key, finish_b_if_a, b_head[0]);
  assign prefers_b_after_b = prefers_b(finish_a_if_b, a_head[0], finish_b_if_b, b_next_key);

  // Pick the comparison with the current select
  always_comb begin
    take_b_next = 1'b0;
    if (init) begin
      take_b_next = prefers_b_initial;
    end else if (continuing) begin
      take_b_next = take_b ? prefers_b_after_b : prefers_b_after_a;
    end
  end

  // Hold the select in separate copies for the loop and the data mux
  always_ff @(posedge clk) begin
    if (reset) begin
      take_b <= 1'b0;
      take_b_data <= 1'b0;
      pop_a <= 1'b0;
      pop_b <= 1'b0;
    end else begin
      take_b <= take_b_next;
      take_b_data <= take_b_next;
      pop_a <= (init || continuing) && !take_b_next;
      pop_b <= (init || continuing) && take_b_next;
    end
  end

  // Track exhausted runs and merge boundaries
  logic merge_end;

  assign merge_end = take_b ? end_if_b : end_if_a;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_a <= 1'b0;
      finish_b <= 1'b0;
      merge_first <= 1'b1;
    end else if (active) begin
      finish_a <= take_b ? finish_a_if_b : finish_a_if_a;
      finish_b <= take_b ? finish_b_if_b : finish_b_if_a;
      merge_first <= merge_end;
    end else begin
      finish_a <= 1'b0;
      finish_b <= 1'b0;
      merge_first <= 1'b1;
    end
  end

  // Register the taken group for the first insertion stage
  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= active;
      group_first <= active && merge_first;
      group_last <= active && merge_end;
    end
  end

  always_ff @(posedge clk) begin
    group_data <= take_b_data ? b_head : a_head;
  end

  // Check that every head the selector needs is present
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(init && !(a_head_valid && b_head_valid)))
        else $error("merge selector started on an empty queue");
      assert (!(active && !take_b && !a_head_valid))
        else $error("merge selector took an empty queue A");
      assert (!(active && take_b && !b_head_valid))
        else $error("merge selector took an empty queue B");
      assert (!(continuing && !take_b && ((!finish_a_if_a && !a_next_valid) || (!finish_b_if_a && !b_head_valid))))
        else $error("merge selector compared an empty queue entry");
      assert (!(continuing && take_b && ((!finish_a_if_b && !a_head_valid) || (!finish_b_if_b && !b_next_valid))))
        else $error("merge selector compared an empty queue entry");
      assert (!(active && !continuing && !merge_end))
        else $error("merge pass ended inside a merge");
    end
  end

endmodule
