// Ingest and key unit
module bvhb_key
  import bvhb_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            accept_chunk,

  input  logic                            ing_valid,
  output logic                            ing_ready,
  input  logic                            ing_last,
  input  logic                            ing_single,
  input  logic [2*BOX_BITS-1:0]           ing_box,

  output logic                            chunk_start,
  output logic                            chunk_close,
  output logic [COUNT_BITS-1:0]           primitive_count,
  output logic                            error_too_many,
  output logic                            error_single,

  output logic                            key_valid,
  output logic [1:0][KEY_BITS-1:0]        key_data,
  output logic                            key_single,
  output logic                            key_last,

  output logic                            box_write_valid,
  output logic [INDEX_BITS-1:0]           box_write_index,
  output logic [1:0][STORED_BOX_BITS-1:0] box_write_data,
  output logic [1:0]                      box_write_mask
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_OPEN,
    STATE_DROP,
    STATE_CLOSED
  } state_t;

  state_t state;
  logic   released;

  // Take beats at the port
  // ing_ready follows accept_chunk in the same cycle, so that no beat can start a chunk after
  // the control has withdrawn it.
  logic accept;
  logic keep;
  logic fills_chunk;
  logic closing;

  assign ing_ready = ~reset & (state == STATE_OPEN || state == STATE_DROP || (state == STATE_IDLE && accept_chunk));
  assign accept = ing_valid & ing_ready;
  assign keep = accept & (state == STATE_IDLE || state == STATE_OPEN);
  assign fills_chunk = (state == STATE_OPEN) && (primitive_count == COUNT_BITS'(CHUNK_PRIMITIVES - 2));
  assign closing = keep & (ing_last | ing_single | fills_chunk);

  // Track the chunk state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      released <= 1'b0;
    end else begin
      released <= (state == STATE_DROP) & (released | ~accept_chunk);
      case (state)
        STATE_IDLE,
        STATE_OPEN: begin
          if (closing) begin
            state <= ing_last ? STATE_CLOSED : STATE_DROP;
          end else if (keep) begin
            state <= STATE_OPEN;
          end
        end
        STATE_DROP: begin
          if (accept && ing_last) begin
            state <= (released || !accept_chunk) ? STATE_IDLE : STATE_CLOSED;
          end
        end
        default: begin
          if (!accept_chunk) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Count primitives of the chunk
  // Both sums come from registers, so the port only selects between them: a beat arrives
  // 410 ps into the cycle and has no time left for the carry chain.
  logic [COUNT_BITS-1:0] chunk_base;
  logic [COUNT_BITS-1:0] count_plus_one;
  logic [COUNT_BITS-1:0] count_plus_two;

  assign chunk_base = (state == STATE_IDLE) ? '0 : primitive_count;
  assign count_plus_one = chunk_base + COUNT_BITS'(1);
  assign count_plus_two = chunk_base + COUNT_BITS'(2);

  always_ff @(posedge clk) begin
    if (reset) begin
      primitive_count <= '0;
    end else if (keep) begin
      primitive_count <= ing_single ? count_plus_one : count_plus_two;
    end
  end

  // Signal chunk events
  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_start <= 1'b0;
      chunk_close <= 1'b0;
      error_too_many <= 1'b0;
      error_single <= 1'b0;
    end else begin
      chunk_start <= keep & (state == STATE_IDLE);
      chunk_close <= closing;
      error_too_many <= closing & fills_chunk & ~ing_last & ~ing_single;
      error_single <= closing & ing_single & ~ing_last;
    end
  end

  // Register the beat at the port
  logic                     beat_valid;
  logic                     beat_last;
  logic                     beat_single;
  logic [INDEX_BITS-1:1]    beat_pair;
  logic [1:0][BOX_BITS-1:0] beat_box;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= closing;
    beat_single <= ing_single;
    beat_pair <= chunk_base[INDEX_BITS-1:1];
    beat_box <= ing_box;
  end

  // Round the boxes outward to eight bits an axis
  assign box_write_valid = beat_valid;
  assign box_write_index = {beat_pair, 1'b0};
  assign box_write_mask = {~beat_single, 1'b1};

  for (genvar half = 0; half < 2; half++) begin : g_stored_box
    assign box_write_data[half] = {
      beat_box[half][95:88],
      beat_box[half][79:72],
      beat_box[half][63:56],
      beat_box[half][47:40],
      beat_box[half][31:24],
      beat_box[half][15:8]
    };
  end

  // Form the centroids and Morton codes
  logic [1:0][MORTON_BITS-1:0] morton;

  for (genvar half = 0; half < 2; half++) begin : g_morton
    logic [16:0] sum_x;
    logic [16:0] sum_y;
    logic [16:0] sum_z;

    assign sum_x = {1'b0, beat_box[half][15:0]} + {1'b0, beat_box[half][63:48]};
    assign sum_y = {1'b0, beat_box[half][31:16]} + {1'b0, beat_box[half][79:64]};
    assign sum_z = {1'b0, beat_box[half][47:32]} + {1'b0, beat_box[half][95:80]};

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_interleave
      assign morton[half][3*bit_index] = sum_x[10+bit_index];
      assign morton[half][3*bit_index+1] = sum_y[10+bit_index];
      assign morton[half][3*bit_index+2] = sum_z[10+bit_index];
    end
  end

  // Register the keys
  logic [1:0][MORTON_BITS-1:0] key_morton;
  logic [INDEX_BITS-1:1]       key_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      key_morton <= morton;
      key_pair <= beat_pair;
      key_single <= beat_single;
      key_last <= beat_last;
    end
  end

  // Number the two primitives of the beat
  assign key_data[0] = {key_morton[0], key_pair, 1'b0};
  assign key_data[1] = {key_morton[1], key_pair, 1'b1};

endmodule
