// Key buffer unit test
`timescale 1ps / 1ps
module key_buffer_tb;
  import bvhb_pkg::*;

  logic                                 clk = 1'b0;
  logic                                 scan_en = 1'b0;
  logic                                 write_enable = 1'b0;
  logic [BUFFER_ADDRESS_BITS-1:0]       write_address = '0;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] write_data = '0;
  logic                                 read_enable = 1'b0;
  logic [BUFFER_ADDRESS_BITS-1:0]       read_address = '0;
  logic                                 read_valid;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] read_data;

  bvhb_key_buffer dut (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  always #500 clk = ~clk;

  // Hold the reference memory and expected outputs
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] memory [BUFFER_WORDS];
  logic                                 expected_valid [int];
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] expected_data [int];
  int cycle = 0;
  int errors = 0;
  int reads_checked = 0;
  int accesses = 0;
  int macro_edges = 0;

  always @(posedge dut.macro_clk) begin
    macro_edges++;
  end

  function automatic logic [RUN_RECORDS-1:0][KEY_BITS-1:0] random_word();
    logic [RUN_RECORDS-1:0][KEY_BITS-1:0] word;
    for (int i = 0; i < RUN_RECORDS; i++) begin
      word[i] = KEY_BITS'($urandom());
    end
    return word;
  endfunction

  // Check this cycle, then drive the next request
  task automatic step(input logic write, input logic read, input int address,
                      input logic [RUN_RECORDS-1:0][KEY_BITS-1:0] data);
    @(negedge clk);
    if (cycle < READ_LATENCY) begin
      // The valid pipeline is unknown until the idle clients have flushed it
    end else if (read_valid !== expected_valid[cycle]) begin
      $display("ERROR cycle %0d: read_valid %b, expected %b", cycle, read_valid, expected_valid[cycle]);
      errors++;
    end else if (expected_valid[cycle] && read_data !== expected_data[cycle]) begin
      $display("ERROR cycle %0d: read_data %h, expected %h", cycle, read_data, expected_data[cycle]);
      errors++;
    end else if (expected_valid[cycle]) begin
      reads_checked++;
    end
    write_enable <= write;
    read_enable <= read;
    write_address <= BUFFER_ADDRESS_BITS'(address);
    read_address <= BUFFER_ADDRESS_BITS'(address);
    write_data <= data;
    expected_valid[cycle + READ_LATENCY] = read;
    if (read) begin
      expected_data[cycle + READ_LATENCY] = memory[address];
    end
    if (write) begin
      memory[address] = data;
    end
    if (write || read) begin
      accesses++;
    end
    cycle++;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0, 0, '0);
    end
  endtask

  initial begin
    for (int i = 0; i < 2 * BUFFER_WORDS; i++) begin
      expected_valid[i] = 1'b0;
    end

    // Hold the clients idle as in reset
    $display("key_buffer: idle start");
    idle(READ_LATENCY);
    macro_edges = 0;
    idle(3);
    if (macro_edges != 0) begin
      $display("ERROR macro clock ran while idle (%0d edges)", macro_edges);
      errors++;
    end

    // Write every address back to back
    $display("key_buffer: write every address");
    for (int address = 0; address < BUFFER_WORDS; address++) begin
      step(1'b1, 1'b0, address, random_word());
    end

    // Read every address back to back
    $display("key_buffer: read every address");
    for (int address = 0; address < BUFFER_WORDS; address++) begin
      step(1'b0, 1'b1, address, '0);
    end
    idle(4);

    // Check the unused bits in the macros
    $display("key_buffer: check unused bits");
    for (int address = 0; address < BUFFER_WORDS; address++) begin
      if (dut.u_bank0.u_macro.memory[address][31] !== 1'b0 || dut.u_bank0.u_macro.memory[address][63] !== 1'b0 ||
          dut.u_bank1.u_macro.memory[address][31] !== 1'b0 || dut.u_bank1.u_macro.memory[address][63] !== 1'b0 ||
          dut.u_bank2.u_macro.memory[address][31] !== 1'b0 || dut.u_bank2.u_macro.memory[address][63] !== 1'b0 ||
          dut.u_bank3.u_macro.memory[address][31] !== 1'b0 || dut.u_bank3.u_macro.memory[address][63] !== 1'b0) begin
        $display("ERROR address %0d: bit 31 or 63 not written 0", address);
        errors++;
      end
      if (dut.u_bank1.u_macro.memory[address][30:0] !== memory[address][2] ||
          dut.u_bank3.u_macro.memory[address][62:32] !== memory[address][7]) begin
        $display("ERROR address %0d: record placement in the banks", address);
        errors++;
      end
    end

    // Mix reads, writes and gaps
    $display("key_buffer: random traffic");
    for (int i = 0; i < 2000; i++) begin
      int kind;
      kind = $urandom_range(0, 2);
      step(kind == 1, kind == 2, $urandom_range(0, BUFFER_WORDS - 1), random_word());
    end

    // Read right after a write to the same word
    $display("key_buffer: read after write");
    for (int address = 0; address < BUFFER_WORDS; address += 9) begin
      step(1'b1, 1'b0, address, random_word());
      step(1'b0, 1'b1, address, '0);
    end
    idle(5);

    // Collide a read with a write when asked, which the buffer must flag
    if ($test$plusargs("collide")) begin
      $display("key_buffer: read and write in one cycle");
      step(1'b1, 1'b1, 0, random_word());
      idle(4);
      $finish;
    end

    if (macro_edges != accesses) begin
      $display("ERROR macro clock edges %0d, accesses %0d", macro_edges, accesses);
      errors++;
    end

    if (errors == 0 && reads_checked > 0) begin
      $display("key_buffer: PASS (%0d reads checked, %0d macro clock edges)", reads_checked, macro_edges);
    end else begin
      $error("key_buffer: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
