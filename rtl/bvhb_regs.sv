// AHB-Lite register slave
module bvhb_regs
  import bvhb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic [3:0]  status_phase,
  input  logic [15:0] status_chunks,
  input  logic [15:0] status_latency,
  input  logic [1:0]  status_errors,
  input  logic        core_in_reset,
  input  logic        clear_acknowledge,
  output logic        enable,
  output logic        clear_request
);

  localparam logic [2:0] INDEX_ID = REG_ID[4:2];
  localparam logic [2:0] INDEX_CONTROL = REG_CONTROL[4:2];
  localparam logic [2:0] INDEX_STATUS = REG_STATUS[4:2];
  localparam logic [2:0] INDEX_CHUNKS = REG_CHUNKS[4:2];
  localparam logic [2:0] INDEX_LATENCY = REG_LATENCY[4:2];
  localparam logic [2:0] INDEX_ERRORS = REG_ERRORS[4:2];
  localparam logic [2:0] INDEX_ERROR_CLEAR = REG_ERROR_CLEAR[4:2];

  logic        address_transfer;
  logic        address_mapped;
  logic        address_legal;
  logic        transfer_valid;
  logic        transfer_write;
  logic        transfer_legal;
  logic [2:0]  transfer_index;
  logic        transfer_waiting;
  logic        error_response;
  logic        error_second;
  logic        write_now;
  logic        read_now;
  logic        clear_pending;
  logic [31:0] read_data;

  // Decode address phase
  assign address_transfer = ahb_hsel & ahb_htrans[1];
  assign address_mapped = (ahb_haddr[11:5] == 7'd0)
                        & (ahb_haddr[1:0] == 2'd0)
                        & (ahb_haddr[4:2] != 3'd7);
  assign address_legal = address_mapped & (ahb_hsize == 3'd2);

  // Capture address phase
  // These registers have no reset. The master holds HTRANS at IDLE through the bus reset, so they
  // sample IDLE then, and a transfer that starts while the synchronized reset is still asserted
  // is kept and performed when the reset ends.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      transfer_valid <= address_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready & address_transfer) begin
      transfer_write <= ahb_hwrite;
      transfer_legal <= address_legal;
      transfer_index <= ahb_haddr[4:2];
    end
  end

  // Respond in data phase
  assign transfer_waiting = transfer_valid & reset;
  assign error_response = transfer_valid & ~reset & ~transfer_legal;
  assign ahb_hreadyout = ~transfer_waiting & ~(error_response & ~error_second);
  assign ahb_hresp = error_response;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_response & ~error_second;
    end
  end

  // Write registers
  assign write_now = transfer_valid & ~reset & transfer_legal & transfer_write;
  assign clear_pending = clear_request | clear_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else if (write_now & (transfer_index == INDEX_CONTROL)) begin
      enable <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b0;
    end else if (write_now & (transfer_index == INDEX_ERROR_CLEAR) & ahb_hwdata[0] & ~clear_pending) begin
      clear_request <= 1'b1;
    end else if (clear_acknowledge) begin
      clear_request <= 1'b0;
    end
  end

  // Select read data
  always_comb begin
    read_data = '0;
    case (transfer_index)
      INDEX_ID: read_data = ID_VALUE;
      INDEX_CONTROL: read_data[0] = enable;
      INDEX_STATUS: begin
        read_data[3:0] = status_phase;
        read_data[8] = core_in_reset;
        read_data[16] = clear_pending;
      end
      INDEX_CHUNKS: read_data[15:0] = status_chunks;
      INDEX_LATENCY: read_data[15:0] = status_latency;
      INDEX_ERRORS: read_data[1:0] = status_errors;
      INDEX_ERROR_CLEAR: read_data[0] = clear_pending;
      default: read_data = '0;
    endcase
  end

  assign read_now = transfer_valid & transfer_legal & ~transfer_write;
  assign ahb_hrdata = read_now ? read_data : 32'd0;

endmodule
