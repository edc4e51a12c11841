// Key buffer
module bvhb_key_buffer
  import bvhb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 write_enable,
  input  logic [BUFFER_ADDRESS_BITS-1:0]       write_address,
  input  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] write_data,
  input  logic                                 read_enable,
  input  logic [BUFFER_ADDRESS_BITS-1:0]       read_address,
  output logic                                 read_valid,
  output logic [RUN_RECORDS-1:0][KEY_BITS-1:0] read_data
);

  localparam int BANKS = RUN_RECORDS / 2;

  // Register the request
  logic                                 request_enable;
  logic                                 request_write;
  logic [BUFFER_ADDRESS_BITS-1:0]       request_address;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] request_data;
  logic                                 macro_read;
  logic                                 output_read;

  always_ff @(posedge clk) begin
    request_enable <= read_enable | write_enable;
    request_write <= write_enable;
    macro_read <= read_enable;
    output_read <= macro_read;
    read_valid <= output_read;
  end

  always_ff @(posedge clk) begin
    if (read_enable | write_enable) begin
      request_address <= write_enable ? write_address : read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      request_data <= write_data;
    end
  end

  // Clock the macros only when accessed
  logic macro_clk;

  bvhb_clock_gate u_macro_clock_gate (
    .clk(clk),
    .enable(request_enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  // Place two records in each bank
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_write_data[bank] = {1'b0, request_data[2*bank+1], 1'b0, request_data[2*bank]};
  end

  bvhb_sram_128x64 u_bank0 (
    .clk(macro_clk),
    .chip_enable(request_enable),
    .write_enable(request_write),
    .address(request_address),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  bvhb_sram_128x64 u_bank1 (
    .clk(macro_clk),
    .chip_enable(request_enable),
    .write_enable(request_write),
    .address(request_address),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  bvhb_sram_128x64 u_bank2 (
    .clk(macro_clk),
    .chip_enable(request_enable),
    .write_enable(request_write),
    .address(request_address),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2])
  );

  bvhb_sram_128x64 u_bank3 (
    .clk(macro_clk),
    .chip_enable(request_enable),
    .write_enable(request_write),
    .address(request_address),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[3])
  );

  // Register the read data
  always_ff @(posedge clk) begin
    if (output_read) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_data[2*bank] <= bank_read_data[bank][30:0];
        read_data[2*bank+1] <= bank_read_data[bank][62:32];
      end
    end
  end

  // check
  always_ff @(posedge clk) begin
    if (read_enable) begin
      assert (!write_enable)
      else $error("key buffer read and write in one cycle");
    end
  end

endmodule
