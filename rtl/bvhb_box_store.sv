// Box store
module bvhb_box_store
  import bvhb_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            write_valid,
  input  logic [INDEX_BITS-1:0]           write_index,
  input  logic [1:0][STORED_BOX_BITS-1:0] write_data,
  input  logic [1:0]                      write_mask,
  input  logic                            read_valid,
  input  logic [INDEX_BITS-1:0]           read_index,
  output logic                            read_data_valid,
  output logic [STORED_BOX_BITS-1:0]      read_data
);

  localparam int BANKS = 4;
  localparam int WORD_BITS = INDEX_BITS - 2;

  // Register the write on its way to the macros
  logic                            write_stage_valid;
  logic [INDEX_BITS-1:1]           write_stage_pair;
  logic [1:0][STORED_BOX_BITS-1:0] write_stage_data;
  logic [1:0]                      write_stage_mask;

  always_ff @(posedge clk) begin
    write_stage_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_stage_pair <= write_index[INDEX_BITS-1:1];
      write_stage_data <= write_data;
      write_stage_mask <= write_mask;
    end
  end

  // Select the banks of the request
  logic [BANKS-1:0] write_banks;
  logic [BANKS-1:0] read_banks;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_banks[bank] = write_stage_valid & write_stage_mask[bank % 2] & (write_stage_pair[1] == (bank / 2 == 1));
      read_banks[bank] = read_valid & (read_index[1:0] == 2'(bank));
    end
  end

  // Load the bank register from the write stage or the read port
  logic [BANKS-1:0]                chip_enable;
  logic                            bank_write;
  logic [WORD_BITS-1:0]            bank_address;
  logic [1:0][STORED_BOX_BITS-1:0] bank_data;
  logic [1:0]                      request_bank;
  logic                            request_read;

  always_ff @(posedge clk) begin
    chip_enable <= write_banks | read_banks;
    request_read <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (write_stage_valid | read_valid) begin
      bank_write <= write_stage_valid;
      bank_address <= write_stage_valid ? write_stage_pair[INDEX_BITS-1:2] : read_index[INDEX_BITS-1:2];
    end
  end

  always_ff @(posedge clk) begin
    if (write_stage_valid) begin
      bank_data <= write_stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      request_bank <= read_index[1:0];
    end
  end

  // Gate each bank clock by its chip enable
  logic [BANKS-1:0] bank_clk;

  bvhb_clock_gate u_clock_gate0 (
    .clk(clk),
    .enable(chip_enable[0]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[0])
  );

  bvhb_clock_gate u_clock_gate1 (
    .clk(clk),
    .enable(chip_enable[1]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[1])
  );

  bvhb_clock_gate u_clock_gate2 (
    .clk(clk),
    .enable(chip_enable[2]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[2])
  );

  bvhb_clock_gate u_clock_gate3 (
    .clk(clk),
    .enable(chip_enable[3]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[3])
  );

  // Pair boxes 0 and 1 with even and odd banks
  logic [1:0][63:0]       half_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;

  assign half_write_data[0] = {16'h0000, bank_data[0]};
  assign half_write_data[1] = {16'h0000, bank_data[1]};

  bvhb_sram_256x64 u_bank0 (
    .clk(bank_clk[0]),
    .chip_enable(chip_enable[0]),
    .write_enable(bank_write),
    .address(bank_address),
    .write_data(half_write_data[0]),
    .read_data(bank_read_data[0])
  );

  bvhb_sram_256x64 u_bank1 (
    .clk(bank_clk[1]),
    .chip_enable(chip_enable[1]),
    .write_enable(bank_write),
    .address(bank_address),
    .write_data(half_write_data[1]),
    .read_data(bank_read_data[1])
  );

  bvhb_sram_256x64 u_bank2 (
    .clk(bank_clk[2]),
    .chip_enable(chip_enable[2]),
    .write_enable(bank_write),
    .address(bank_address),
    .write_data(half_write_data[0]),
    .read_data(bank_read_data[2])
  );

  bvhb_sram_256x64 u_bank3 (
    .clk(bank_clk[3]),
    .chip_enable(chip_enable[3]),
    .write_enable(bank_write),
    .address(bank_address),
    .write_data(half_write_data[1]),
    .read_data(bank_read_data[3])
  );

  // Select the bank and register the box
  logic       macro_read;
  logic [1:0] macro_bank;

  always_ff @(posedge clk) begin
    macro_read <= request_read;
    read_data_valid <= macro_read;
  end

  always_ff @(posedge clk) begin
    if (request_read) begin
      macro_bank <= request_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      read_data <= bank_read_data[macro_bank][STORED_BOX_BITS-1:0];
    end
  end

  // check
  always_ff @(posedge clk) begin
    if (read_valid) begin
      assert (!write_stage_valid)
      else $error("box store read meets a write in the bank register");
    end
    if (write_valid) begin
      assert (!write_index[0])
      else $error("box store write pair starts at an odd index");
    end
  end

endmodule
