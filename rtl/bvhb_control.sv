// Chunk phase control
module bvhb_control
  import bvhb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enable,
  input  logic                  clear_request,
  output logic                  clear_acknowledge,
  input  logic                  chunk_start,
  input  logic                  chunk_close,
  input  logic [COUNT_BITS-1:0] primitive_count,
  input  logic                  error_too_many,
  input  logic                  error_single,
  input  logic                  bitonic_done,
  input  logic                  merge_done,
  input  logic [2:0]            merge_pass,
  input  logic                  emit_done,
  output logic                  accept_chunk,
  output logic                  merge_start,
  output logic                  emit_start,
  output logic [COUNT_BITS-1:0] chunk_size,
  output logic                  bitonic_clock_enable,
  output logic                  merge_clock_enable,
  output logic                  emit_clock_enable,
  output logic [3:0]            phase,
  output logic [15:0]           chunks_done,
  output logic [15:0]           last_latency,
  output logic [1:0]            errors
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_INGEST,
    STATE_MERGE,
    STATE_EMIT
  } state_t;

  // The key unit registers chunk_close, so the control samples it one edge after the edge that
  // accepts the closing beat. The counter starts one edge further on, so that on the edge that
  // samples emit_done it holds the edges from the accepting edge to that edge.
  localparam logic [15:0] LATENCY_START = 16'd2;

  state_t      state;
  state_t      next_state;
  logic        closed;
  logic [15:0] latency_count;
  logic        clear_now;
  logic [3:0]  merge_phase;
  logic [3:0]  next_phase;

  // Phase sequence
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (chunk_start) begin
          next_state = STATE_INGEST;
        end
      end
      STATE_INGEST: begin
        if (bitonic_done) begin
          next_state = STATE_MERGE;
        end
      end
      STATE_MERGE: begin
        if (merge_done) begin
          next_state = STATE_EMIT;
        end
      end
      default: begin
        if (emit_done) begin
          next_state = STATE_IDLE;
        end
      end
    endcase
  end

  // Map merge pass to status phase
  always_comb begin
    if (merge_pass == 3'd0) begin
      merge_phase = PHASE_MERGE_FIRST;
    end else begin
      merge_phase = 4'd1 + {1'b0, merge_pass};
    end
  end

  always_comb begin
    case (next_state)
      STATE_IDLE: next_phase = PHASE_IDLE;
      STATE_INGEST: next_phase = PHASE_INGEST;
      STATE_MERGE: next_phase = merge_phase;
      default: next_phase = PHASE_EMIT;
    endcase
  end

  // Sequence the phases
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      phase <= PHASE_IDLE;
      accept_chunk <= 1'b0;
      merge_start <= 1'b0;
      emit_start <= 1'b0;
    end else begin
      state <= next_state;
      phase <= next_phase;
      accept_chunk <= (next_state == STATE_IDLE) & enable;
      merge_start <= (state == STATE_INGEST) & bitonic_done;
      emit_start <= (state == STATE_MERGE) & merge_done;
    end
  end

  // Gate unit clocks by phase
  // The bitonic clock also runs while a chunk can start, so that the first keys of a chunk find
  // it running however many cycles chunk_start trails the first beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      bitonic_clock_enable <= 1'b1;
      merge_clock_enable <= 1'b1;
      emit_clock_enable <= 1'b1;
    end else begin
      bitonic_clock_enable <= (next_state == STATE_INGEST)
                            | ((next_state == STATE_IDLE) & (enable | accept_chunk));
      merge_clock_enable <= next_state == STATE_MERGE;
      emit_clock_enable <= next_state == STATE_EMIT;
    end
  end

  // Latch chunk size
  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_size <= '0;
    end else if (chunk_close) begin
      chunk_size <= primitive_count;
    end
  end

  // Count latency
  always_ff @(posedge clk) begin
    if (chunk_close) begin
      latency_count <= LATENCY_START;
    end else if (closed) begin
      latency_count <= latency_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      closed <= 1'b0;
      chunks_done <= '0;
      last_latency <= '0;
    end else if ((state == STATE_EMIT) & emit_done) begin
      closed <= 1'b0;
      chunks_done <= chunks_done + 16'd1;
      last_latency <= latency_count;
    end else if (chunk_close) begin
      closed <= 1'b1;
    end
  end

  // Hold sticky errors
  // A clear is applied on the edge at which the acknowledge rises. An error pulse on that edge
  // is kept, so that no event is lost to a clear.
  assign clear_now = clear_request & ~clear_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= '0;
      clear_acknowledge <= 1'b0;
    end else begin
      errors <= (clear_now ? 2'b00 : errors) | {error_single, error_too_many};
      clear_acknowledge <= clear_request;
    end
  end

  // check
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!chunk_start || state == STATE_IDLE)
        else $error("chunk_start outside idle");
      assert (!bitonic_done || (state == STATE_INGEST && (closed || chunk_close)))
        else $error("bitonic_done outside a closed ingest");
      assert (!merge_done || state == STATE_MERGE)
        else $error("merge_done outside merge");
      assert (!emit_done || state == STATE_EMIT)
        else $error("emit_done outside emit");
    end
  end

endmodule
