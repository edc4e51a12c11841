// Merge read scheduler
module bvhb_merge_reader
  import bvhb_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 pass_begin,
  input  logic [2:0]                           pass,
  input  logic [2:0]                           pass_next,
  input  logic [COUNT_BITS-1:0]                chunk_size,
  input  logic                                 prefill_next,
  input  logic                                 prefill_b,
  input  logic                                 take_next,
  input  logic                                 take_b_next,

  output logic                                 a_read_enable,
  output logic                                 b_read_enable,
  output logic [BUFFER_ADDRESS_BITS-1:0]       read_address,
  input  logic                                 a_read_valid,
  input  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] a_read_data,
  input  logic                                 b_read_valid,
  input  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] b_read_data,

  output logic                                 push_a,
  output logic                                 push_b,
  output logic [RUN_RECORDS-1:0][KEY_BITS-1:0] push_data,
  output logic                                 push_run_last
);

  localparam int GROUPS = RUN_RECORDS / WIDTH;
  localparam logic [BUFFER_ADDRESS_BITS-1:0] LAST_WORD = BUFFER_ADDRESS_BITS'(BUFFER_WORDS - 1);

  // Decode the run length of the pass (side bit = words per run)
  logic [BUFFER_ADDRESS_BITS-1:0] side_bit;
  logic [BUFFER_ADDRESS_BITS-1:0] side_bit_next;
  logic [BUFFER_ADDRESS_BITS-1:0] run_mask;

  assign side_bit = BUFFER_ADDRESS_BITS'(1) << (pass - 3'd1);
  assign side_bit_next = BUFFER_ADDRESS_BITS'(1) << (pass_next - 3'd1);
  assign run_mask = side_bit - 1'b1;

  // Step each side through its runs
  logic [BUFFER_ADDRESS_BITS-1:0] address_a;
  logic [BUFFER_ADDRESS_BITS-1:0] address_b;
  logic                           left_a;
  logic                           left_b;

  logic [BUFFER_ADDRESS_BITS-1:0] following_a;
  logic [BUFFER_ADDRESS_BITS-1:0] following_b;
  logic                           run_last_a;
  logic                           run_last_b;
  logic                           final_a;
  logic                           final_b;
  logic                           pad_a;
  logic                           pad_b;

  assign following_a = ((address_a | side_bit) + 1'b1) & ~side_bit;
  assign following_b = (address_b + 1'b1) | side_bit;
  assign run_last_a = (address_a & run_mask) == run_mask;
  assign run_last_b = (address_b & run_mask) == run_mask;
  assign final_a = (address_a | side_bit) == LAST_WORD;
  assign final_b = address_b == LAST_WORD;

  // Pad words at or above ceil(N / 8) in pass 1
  assign pad_a = (pass == 3'd1) && ({1'b0, address_a, 3'b000} >= chunk_size);
  assign pad_b = (pass == 3'd1) && ({1'b0, address_b, 3'b000} >= chunk_size);

  // Read a side when its queue has room for a whole word
  logic room_a;
  logic room_b;

  if (GROUPS == 1) begin : g_word_per_group
    assign room_a = 1'b1;
    assign room_b = 1'b1;
  end else begin : g_word_per_two_groups
    // Count the groups taken from each side in pairs
    logic second_a;
    logic second_b;

    always_ff @(posedge clk) begin
      if (reset || pass_begin) begin
        second_a <= 1'b0;
        second_b <= 1'b0;
      end else if (take_next) begin
        if (take_b_next) begin
          second_b <= !second_b;
        end else begin
          second_a <= !second_a;
        end
      end
    end

    assign room_a = second_a;
    assign room_b = second_b;
  end

  // Choose the read of the next cycle
  logic read_a_next;
  logic read_b_next;

  assign read_a_next = (prefill_next && !prefill_b) || (take_next && !take_b_next && left_a && room_a);
  assign read_b_next = (prefill_next && prefill_b) || (take_next && take_b_next && left_b && room_b);

  always_ff @(posedge clk) begin
    if (reset) begin
      left_a <= 1'b0;
      left_b <= 1'b0;
    end else if (pass_begin) begin
      left_a <= 1'b1;
      left_b <= 1'b1;
    end else begin
      if (read_a_next && final_a) begin
        left_a <= 1'b0;
      end
      if (read_b_next && final_b) begin
        left_b <= 1'b0;
      end
    end
  end

  // Start each pass with word 0 of side A
  always_ff @(posedge clk) begin
    if (pass_begin) begin
      address_a <= (pass_next == 3'd1) ? BUFFER_ADDRESS_BITS'(2) : BUFFER_ADDRESS_BITS'(1);
      address_b <= side_bit_next;
    end else begin
      if (read_a_next) begin
        address_a <= following_a;
      end
      if (read_b_next) begin
        address_b <= following_b;
      end
    end
  end

  // Issue the read and keep its side and tags for the return
  logic source_b;
  logic request_valid;
  logic request_b;
  logic request_run_last;
  logic request_pad;

  always_ff @(posedge clk) begin
    if (reset) begin
      source_b <= 1'b0;
      request_valid <= 1'b0;
      a_read_enable <= 1'b0;
      b_read_enable <= 1'b0;
    end else if (pass_begin) begin
      source_b <= !pass_next[0];
      request_valid <= 1'b1;
      a_read_enable <= pass_next[0];
      b_read_enable <= !pass_next[0];
    end else begin
      request_valid <= read_a_next || read_b_next;
      a_read_enable <= !source_b && (read_a_next ? !pad_a : (read_b_next && !pad_b));
      b_read_enable <= source_b && (read_a_next ? !pad_a : (read_b_next && !pad_b));
    end
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      read_address <= '0;
      request_b <= 1'b0;
      request_run_last <= pass_next == 3'd1;
      request_pad <= 1'b0;
    end else begin
      read_address <= read_b_next ? address_b : address_a;
      request_b <= read_b_next;
      request_run_last <= read_b_next ? run_last_b : run_last_a;
      request_pad <= read_b_next ? pad_b : pad_a;
    end
  end

  // Delay the tags by the read latency
  logic [READ_LATENCY-1:0] return_valid;
  logic [READ_LATENCY-1:0] return_b;
  logic [READ_LATENCY-1:0] return_run_last;
  logic [READ_LATENCY-1:0] return_pad;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[READ_LATENCY-2:0], request_valid};
    end
    return_b <= {return_b[READ_LATENCY-2:0], request_b};
    return_run_last <= {return_run_last[READ_LATENCY-2:0], request_run_last};
    return_pad <= {return_pad[READ_LATENCY-2:0], request_pad};
  end

  // Push the returned word, or pad keys in its place
  logic                                 word_valid;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] word_data;

  assign word_valid = source_b ? b_read_valid : a_read_valid;
  assign word_data = source_b ? b_read_data : a_read_data;

  assign push_a = return_valid[READ_LATENCY-1] && !return_b[READ_LATENCY-1];
  assign push_b = return_valid[READ_LATENCY-1] && return_b[READ_LATENCY-1];
  assign push_run_last = return_run_last[READ_LATENCY-1];
  assign push_data = return_pad[READ_LATENCY-1] ? {RUN_RECORDS{PAD_KEY}} : word_data;

  // Check that buffer data returns with its tag
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (word_valid == (return_valid[READ_LATENCY-1] && !return_pad[READ_LATENCY-1]))
        else $error("merge read returned out of step with its request");
    end
  end

endmodule
