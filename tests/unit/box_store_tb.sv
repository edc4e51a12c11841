// Box store unit test
`timescale 1ps / 1ps
module box_store_tb;
  import bvhb_pkg::*;

  localparam int PRIMITIVES = 1 << INDEX_BITS;

  logic                            clk = 1'b0;
  logic                            scan_en = 1'b0;
  logic                            write_valid = 1'b0;
  logic [INDEX_BITS-1:0]           write_index = '0;
  logic [1:0][STORED_BOX_BITS-1:0] write_data = '0;
  logic [1:0]                      write_mask = '0;
  logic                            read_valid = 1'b0;
  logic [INDEX_BITS-1:0]           read_index = '0;
  logic                            read_data_valid;
  logic [STORED_BOX_BITS-1:0]      read_data;

  bvhb_box_store dut (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_data_valid(read_data_valid),
    .read_data(read_data)
  );

  always #500 clk = ~clk;

  // Hold the reference store and expected outputs
  logic [STORED_BOX_BITS-1:0] memory [PRIMITIVES];
  logic                       expected_valid [int];
  logic [STORED_BOX_BITS-1:0] expected_data [int];
  int cycle = 0;
  int errors = 0;
  int reads_checked = 0;
  int bank_accesses [4] = '{0, 0, 0, 0};
  int bank_edges [4] = '{0, 0, 0, 0};

  always @(posedge dut.bank_clk[0]) bank_edges[0]++;
  always @(posedge dut.bank_clk[1]) bank_edges[1]++;
  always @(posedge dut.bank_clk[2]) bank_edges[2]++;
  always @(posedge dut.bank_clk[3]) bank_edges[3]++;

  function automatic logic [STORED_BOX_BITS-1:0] random_box();
    return {16'($urandom()), 32'($urandom())};
  endfunction

  // Check this cycle, then drive the next request
  task automatic step(input logic write, input logic [1:0] mask, input logic read, input int index,
                      input logic [1:0][STORED_BOX_BITS-1:0] data);
    @(negedge clk);
    if (cycle < READ_LATENCY) begin
      // The valid pipeline is unknown until the idle clients have flushed it
    end else if (read_data_valid !== expected_valid[cycle]) begin
      $display("ERROR cycle %0d: read_data_valid %b, expected %b", cycle, read_data_valid, expected_valid[cycle]);
      errors++;
    end else if (expected_valid[cycle] && read_data !== expected_data[cycle]) begin
      $display("ERROR cycle %0d: read_data %h, expected %h", cycle, read_data, expected_data[cycle]);
      errors++;
    end else if (expected_valid[cycle]) begin
      reads_checked++;
    end
    write_valid <= write;
    write_index <= INDEX_BITS'(index);
    write_data <= data;
    write_mask <= mask;
    read_valid <= read;
    read_index <= INDEX_BITS'(index);
    expected_valid[cycle + READ_LATENCY] = read;
    if (read) begin
      expected_data[cycle + READ_LATENCY] = memory[index];
      bank_accesses[index % 4]++;
    end
    for (int half = 0; half < 2; half++) begin
      if (write && mask[half]) begin
        memory[index + half] = data[half];
        bank_accesses[(index + half) % 4]++;
      end
    end
    cycle++;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 2'b00, 1'b0, 0, '0);
    end
  endtask

  initial begin
    for (int i = 0; i < 4 * PRIMITIVES; i++) begin
      expected_valid[i] = 1'b0;
    end

    // Hold the clients idle as in reset
    $display("box_store: idle start");
    idle(READ_LATENCY);
    for (int bank = 0; bank < 4; bank++) begin
      bank_edges[bank] = 0;
    end
    idle(3);

    // Write every index in pairs
    $display("box_store: write every index");
    for (int index = 0; index < PRIMITIVES; index += 2) begin
      step(1'b1, 2'b11, 1'b0, index, {random_box(), random_box()});
    end
    idle(2);

    // Read every index
    $display("box_store: read every index");
    for (int index = 0; index < PRIMITIVES; index++) begin
      step(1'b0, 2'b00, 1'b1, index, '0);
    end
    idle(4);

    // Check the unused bits in the macros
    $display("box_store: check unused bits and bank placement");
    for (int index = 0; index < PRIMITIVES; index++) begin
      logic [63:0] word;
      case (index % 4)
        0: word = dut.u_bank0.u_macro.memory[index / 4];
        1: word = dut.u_bank1.u_macro.memory[index / 4];
        2: word = dut.u_bank2.u_macro.memory[index / 4];
        default: word = dut.u_bank3.u_macro.memory[index / 4];
      endcase
      if (word !== {16'h0000, memory[index]}) begin
        $display("ERROR index %0d: bank word %h, expected %h", index, word, {16'h0000, memory[index]});
        errors++;
      end
    end

    // Write single boxes through the mask
    $display("box_store: masked writes");
    for (int index = 0; index < PRIMITIVES; index += 6) begin
      step(1'b1, 2'($urandom_range(1, 2)), 1'b0, index, {random_box(), random_box()});
    end
    idle(2);

    // Read at random with gaps
    $display("box_store: random reads");
    for (int i = 0; i < 1500; i++) begin
      step(1'b0, 2'b00, $urandom_range(0, 1) == 1, $urandom_range(0, PRIMITIVES - 1), '0);
    end
    idle(4);

    for (int bank = 0; bank < 4; bank++) begin
      if (bank_edges[bank] != bank_accesses[bank]) begin
        $display("ERROR bank %0d clock edges %0d, accesses %0d", bank, bank_edges[bank], bank_accesses[bank]);
        errors++;
      end
    end

    // Read right after a write when asked, which the store must flag
    if ($test$plusargs("collide")) begin
      $display("box_store: read in the cycle after a write");
      step(1'b1, 2'b11, 1'b0, 0, {random_box(), random_box()});
      step(1'b0, 2'b00, 1'b1, 4, '0);
      idle(4);
      $finish;
    end

    if (errors == 0 && reads_checked > 0) begin
      $display("box_store: PASS (%0d reads checked)", reads_checked);
    end else begin
      $error("box_store: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
