// Register slave testbench
module regs_tb;
  import bvhb_pkg::*;

  localparam time PERIOD = 2000;
  localparam time HALF = PERIOD / 2;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  logic        clk = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        reset_n_sync;
  logic        reset;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [3:0]  status_phase = 4'd0;
  logic [15:0] status_chunks = '0;
  logic [15:0] status_latency = '0;
  logic [1:0]  status_errors = '0;
  logic        core_in_reset = 1'b0;
  logic        clear_acknowledge = 1'b0;
  logic        enable;
  logic        clear_request;

  int failures = 0;

  always #HALF clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%0t: ERROR %s", $time, message);
    end
  endtask

  // Synchronize the bus reset as the top does
  bvhb_sync u_reset_sync (
    .clk(clk),
    .d(fab_rst_n),
    .q(reset_n_sync)
  );

  assign reset = ~reset_n_sync;

  bvhb_regs dut (
    .clk(clk),
    .reset(reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .status_phase(status_phase),
    .status_chunks(status_chunks),
    .status_latency(status_latency),
    .status_errors(status_errors),
    .core_in_reset(core_in_reset),
    .clear_acknowledge(clear_acknowledge),
    .enable(enable),
    .clear_request(clear_request)
  );

  // Model the interconnect ready
  // Its data-phase select is reset by the bus reset, so HREADY is high while the bus is in reset.
  logic data_phase_selected;

  always @(posedge clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      data_phase_selected <= 1'b0;
    end else if (ahb_hready) begin
      data_phase_selected <= ahb_hsel & ahb_htrans[1];
    end
  end

  assign ahb_hready = data_phase_selected ? ahb_hreadyout : 1'b1;

  // Model the core side of the clear
  int acknowledge_delay = 3;
  int acknowledge_count = 0;

  always @(posedge clk) begin
    if (clear_request != clear_acknowledge) begin
      if (acknowledge_count >= acknowledge_delay) begin
        clear_acknowledge <= clear_request;
        acknowledge_count <= 0;
      end else begin
        acknowledge_count <= acknowledge_count + 1;
      end
    end else begin
      acknowledge_count <= 0;
    end
  end

  // Check the response rules every cycle
  logic hresp_before = 1'b0;
  logic hreadyout_before = 1'b1;
  int   clear_requests = 0;
  logic clear_request_before = 1'b0;

  always @(posedge clk) begin
    if (reset_n_sync === 1'b1) begin
      check(!$isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}), "response unknown");
    end
    if (fab_rst_n === 1'b0 && reset === 1'b1) begin
      check(ahb_hreadyout === 1'b1, "hreadyout low while the bus is in reset");
    end
    if (ahb_hresp && ahb_hreadyout) begin
      check(hresp_before && !hreadyout_before, "ERROR second cycle without a first");
    end
    if (hresp_before && !hreadyout_before) begin
      check(ahb_hresp && ahb_hreadyout, "ERROR first cycle not followed by the second");
    end
    if (clear_request && !clear_request_before) begin
      clear_requests++;
    end
    hresp_before = ahb_hresp;
    hreadyout_before = ahb_hreadyout;
    clear_request_before = clear_request;
  end

  // Drive pipelined transfers
  typedef struct {
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    logic        write;
    logic        response;
    logic [31:0] data;
    int          waits;
  } result_t;

  transfer_t requests [$];
  result_t   results [$];
  logic      data_phase_valid = 1'b0;
  transfer_t data_phase;
  int        data_phase_waits = 0;
  logic [31:0] next_write_data = '0;

  // Advance the master at each edge
  // The address and data phases move on only at edges with HREADY high, as AHB-Lite requires.
  always @(posedge clk) begin
    if (!fab_rst_n) begin
      data_phase_valid <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
      ahb_hsel <= 1'b0;
    end else if (ahb_hready) begin
      if (data_phase_valid) begin
        results.push_back('{write: data_phase.write, response: ahb_hresp, data: ahb_hrdata, waits: data_phase_waits});
      end
      data_phase_waits <= 0;
      data_phase_valid <= ahb_hsel;
      data_phase <= '{trans: ahb_htrans, write: ahb_hwrite, address: ahb_haddr, size: ahb_hsize, data: ahb_hwdata};
      ahb_hwdata <= ahb_hwrite ? next_write_data : 32'hdead_beef;
      if (requests.size() != 0) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= requests[0].trans;
        ahb_hwrite <= requests[0].write;
        ahb_haddr <= requests[0].address;
        ahb_hsize <= requests[0].size;
        next_write_data <= requests[0].data;
        void'(requests.pop_front());
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= TRANS_IDLE;
        ahb_haddr <= 12'hfff;
        ahb_hwrite <= 1'b1;
      end
    end else begin
      data_phase_waits <= data_phase_waits + 1;
    end
  end

  // Queue one transfer
  task automatic queue(input logic [1:0] trans, input logic write, input logic [11:0] address,
                       input logic [2:0] size, input logic [31:0] data);
    requests.push_back('{trans: trans, write: write, address: address, size: size, data: data});
  endtask

  // Wait until every queued transfer has completed
  task automatic drain(input int count);
    int timeout;
    timeout = 0;
    while (results.size() < count && timeout < 100) begin
      @(negedge clk);
      timeout++;
    end
    check(timeout < 100, "transfers did not complete");
  endtask

  // Run one transfer and check its response
  task automatic access(input logic write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] data, input logic response, input logic [31:0] expected,
                        input string name);
    result_t result;
    results.delete();
    queue(TRANS_NONSEQ, write, address, size, data);
    drain(1);
    result = results.pop_front();
    check(result.response == response,
          $sformatf("%s: response %0d, expected %0d", name, result.response, response));
    if (!response) begin
      check(result.waits == 0, $sformatf("%s: %0d wait states on OKAY", name, result.waits));
    end else begin
      check(result.waits == 1, $sformatf("%s: ERROR took %0d wait states", name, result.waits));
    end
    if (!write && !response) begin
      check(result.data == expected,
            $sformatf("%s: read %h, expected %h", name, result.data, expected));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    access(1'b0, address, 3'd2, 32'd0, 1'b0, expected, name);
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input string name);
    access(1'b1, address, 3'd2, data, 1'b0, 32'd0, name);
  endtask

  // Release the bus reset
  // The pin rises just after an edge, as from a reset controller that releases it on that edge.
  task automatic release_reset();
    @(negedge clk);
    fab_rst_n = 1'b0;
    repeat (5) @(negedge clk);
    check(ahb_hreadyout === 1'b1, "hreadyout low in reset with nothing captured");
    check(enable === 1'b0 && clear_request === 1'b0, "registers not reset");
    results.delete();
    @(posedge clk);
    #1;
    fab_rst_n = 1'b1;
  endtask

  // Drive an address phase in the cycle in which the pin rises
  task automatic drive_first(input logic write, input logic [11:0] address, input logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    next_write_data = data;
  endtask

  // Write CONTROL a given number of cycles after the reset pin rises
  task automatic reset_then_write(input int start_delay, input logic [31:0] data);
    result_t result;
    release_reset();
    if (start_delay == 0) begin
      drive_first(1'b1, REG_CONTROL, data);
    end else begin
      repeat (start_delay - 1) @(posedge clk);
      queue(TRANS_NONSEQ, 1'b1, REG_CONTROL, 3'd2, data);
    end
    queue(TRANS_NONSEQ, 1'b0, REG_CONTROL, 3'd2, 32'd0);
    drain(2);
    result = results.pop_front();
    check(result.response == 1'b0, "write after reset got ERROR");
    $display("  write %0d cycles after release: %0d wait states", start_delay, result.waits);
    check(result.waits <= 3, "more than 3 wait states after reset");
    if (start_delay == 0) begin
      check(result.waits >= 1, "write captured in reset got no wait state");
    end
    result = results.pop_front();
    check(result.response == 1'b0 && result.data == data, "read after the reset write returned wrong data");
    check(result.waits == 0, "read after the reset write waited");
    check(enable == data[0], "write in the first cycles after reset did not take effect");
  endtask

  int wait_count;

  initial begin
    $display("regs_tb: reset values");
    repeat (5) @(negedge clk);
    check(ahb_hreadyout === 1'b1, "hreadyout not high in reset");
    fab_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    read_check(REG_ID, ID_VALUE, "ID");
    read_check(REG_CONTROL, 32'd0, "CONTROL reset");
    read_check(REG_STATUS, 32'd0, "STATUS reset");
    read_check(REG_CHUNKS, 32'd0, "CHUNKS reset");
    read_check(REG_LATENCY, 32'd0, "LATENCY reset");
    read_check(REG_ERRORS, 32'd0, "ERRORS reset");
    read_check(REG_ERROR_CLEAR, 32'd0, "ERROR_CLEAR reset");

    $display("regs_tb: CONTROL and read-only writes");
    write_okay(REG_CONTROL, 32'hffff_ffff, "CONTROL write 1");
    check(enable === 1'b1, "enable not set");
    read_check(REG_CONTROL, 32'd1, "CONTROL readback");
    write_okay(REG_CONTROL, 32'hffff_fffe, "CONTROL write 0");
    check(enable === 1'b0, "enable not cleared");
    write_okay(REG_CONTROL, 32'd1, "CONTROL write 1 again");
    status_phase = 4'd9;
    status_chunks = 16'ha5c3;
    status_latency = 16'd3096;
    status_errors = 2'b10;
    core_in_reset = 1'b1;
    write_okay(REG_ID, 32'h0, "ID write");
    write_okay(REG_STATUS, 32'hffff_ffff, "STATUS write");
    write_okay(REG_CHUNKS, 32'hffff_ffff, "CHUNKS write");
    write_okay(REG_LATENCY, 32'hffff_ffff, "LATENCY write");
    write_okay(REG_ERRORS, 32'hffff_ffff, "ERRORS write");
    check(clear_request === 1'b0, "read-only write started a clear");

    $display("regs_tb: status registers");
    read_check(REG_ID, ID_VALUE, "ID after write");
    read_check(REG_STATUS, 32'h0000_0109, "STATUS");
    read_check(REG_CHUNKS, 32'h0000_a5c3, "CHUNKS");
    read_check(REG_LATENCY, 32'd3096, "LATENCY");
    read_check(REG_ERRORS, 32'd2, "ERRORS");
    status_phase = 4'd3;
    status_errors = 2'b01;
    core_in_reset = 1'b0;
    read_check(REG_STATUS, 32'h0000_0003, "STATUS phase 3");
    read_check(REG_ERRORS, 32'd1, "ERRORS bit 0");
    read_check(REG_CONTROL, 32'd1, "CONTROL after read-only writes");

    $display("regs_tb: ERROR responses");
    access(1'b0, REG_ID, 3'd0, 32'd0, 1'b1, 32'd0, "byte read");
    access(1'b0, REG_ID, 3'd1, 32'd0, 1'b1, 32'd0, "halfword read");
    access(1'b1, REG_CONTROL, 3'd3, 32'd0, 1'b1, 32'd0, "doubleword write");
    access(1'b1, REG_CONTROL, 3'd0, 32'd0, 1'b1, 32'd0, "byte write");
    access(1'b0, 12'h01c, 3'd2, 32'd0, 1'b1, 32'd0, "read of 0x01c");
    access(1'b1, 12'h01c, 3'd2, 32'd0, 1'b1, 32'd0, "write of 0x01c");
    access(1'b0, 12'h020, 3'd2, 32'd0, 1'b1, 32'd0, "read of 0x020");
    access(1'b0, 12'h104, 3'd2, 32'd0, 1'b1, 32'd0, "read of 0x104");
    access(1'b1, 12'h804, 3'd2, 32'd0, 1'b1, 32'd0, "write of 0x804");
    access(1'b0, 12'hffc, 3'd2, 32'd0, 1'b1, 32'd0, "read of 0xffc");
    access(1'b1, 12'h005, 3'd2, 32'd0, 1'b1, 32'd0, "unaligned write");
    access(1'b0, 12'h00a, 3'd2, 32'd0, 1'b1, 32'd0, "unaligned read");
    access(1'b1, 12'h018 | 12'h002, 3'd2, 32'd1, 1'b1, 32'd0, "unaligned ERROR_CLEAR write");
    check(enable === 1'b1, "an ERROR write changed enable");
    check(clear_request === 1'b0, "an ERROR write started a clear");

    $display("regs_tb: IDLE, BUSY, SEQ and back-to-back transfers");
    results.delete();
    queue(TRANS_IDLE, 1'b1, REG_CONTROL, 3'd2, 32'd0);
    queue(TRANS_BUSY, 1'b1, REG_CONTROL, 3'd2, 32'd0);
    queue(TRANS_SEQ, 1'b0, REG_CONTROL, 3'd2, 32'd0);
    queue(TRANS_NONSEQ, 1'b1, REG_CONTROL, 3'd2, 32'd0);
    queue(TRANS_SEQ, 1'b0, REG_CONTROL, 3'd2, 32'd0);
    queue(TRANS_NONSEQ, 1'b1, REG_CONTROL, 3'd2, 32'd1);
    queue(TRANS_NONSEQ, 1'b0, REG_CONTROL, 3'd2, 32'd0);
    queue(TRANS_NONSEQ, 1'b0, 12'h030, 3'd2, 32'd0);
    queue(TRANS_NONSEQ, 1'b0, REG_ID, 3'd2, 32'd0);
    drain(9);
    check(results[0].response == 1'b0 && results[0].waits == 0, "IDLE not OKAY without wait");
    check(results[1].response == 1'b0 && results[1].waits == 0, "BUSY not OKAY without wait");
    check(results[2].data == 32'd1, "SEQ read wrong");
    check(results[4].data == 32'd0, "read right after a write did not see it");
    check(results[6].data == 32'd1, "second back-to-back read wrong");
    check(results[7].response == 1'b1, "unmapped read in a burst not ERROR");
    check(results[8].response == 1'b0 && results[8].data == ID_VALUE, "read after an ERROR wrong");
    check(enable === 1'b1, "IDLE or BUSY wrote");

    $display("regs_tb: error clear handshake");
    acknowledge_delay = 6;
    clear_requests = 0;
    write_okay(REG_ERROR_CLEAR, 32'd0, "ERROR_CLEAR write 0");
    check(clear_request === 1'b0, "writing 0 started a clear");
    write_okay(REG_ERROR_CLEAR, 32'd1, "ERROR_CLEAR write 1");
    check(clear_request === 1'b1, "clear not requested");
    read_check(REG_ERROR_CLEAR, 32'd1, "ERROR_CLEAR pending");
    read_check(REG_STATUS, 32'h0001_0003, "STATUS clear pending");
    write_okay(REG_ERROR_CLEAR, 32'd1, "ERROR_CLEAR write while pending");
    wait_count = 0;
    while (clear_request && wait_count < 50) begin
      @(negedge clk);
      wait_count++;
    end
    check(!clear_request, "request did not fall after acknowledge");
    read_check(REG_ERROR_CLEAR, 32'd1, "ERROR_CLEAR pending until acknowledge falls");
    write_okay(REG_ERROR_CLEAR, 32'd1, "ERROR_CLEAR write while acknowledge high");
    wait_count = 0;
    while (clear_acknowledge && wait_count < 50) begin
      @(negedge clk);
      wait_count++;
    end
    repeat (2) @(negedge clk);
    read_check(REG_ERROR_CLEAR, 32'd0, "ERROR_CLEAR done");
    read_check(REG_STATUS, 32'h0000_0003, "STATUS clear done");
    check(clear_requests == 1, $sformatf("%0d clears requested, expected 1", clear_requests));
    write_okay(REG_ERROR_CLEAR, 32'd1, "second clear");
    check(clear_request === 1'b1, "second clear not requested");

    $display("regs_tb: bus reset cancels a pending clear");
    reset_then_write(1, 32'd1);
    check(clear_request === 1'b0, "clear request survived the bus reset");
    repeat (20) @(negedge clk);
    check(clear_request === 1'b0, "bus reset started a clear");

    $display("regs_tb: write in the first cycles after the bus reset");
    reset_then_write(0, 32'd0);
    reset_then_write(0, 32'd1);
    reset_then_write(1, 32'd0);
    reset_then_write(2, 32'd1);
    reset_then_write(3, 32'd0);

    $display("regs_tb: ERROR held through the end of reset");
    release_reset();
    drive_first(1'b1, 12'h040, 32'd1);
    queue(TRANS_NONSEQ, 1'b1, REG_CONTROL, 3'd2, 32'd1);
    drain(2);
    check(results[0].response == 1'b1, "held illegal write not ERROR");
    check(results[1].response == 1'b0 && enable === 1'b1, "write after held ERROR lost");

    if (failures == 0) begin
      $display("regs_tb: PASS");
    end else begin
      $error("regs_tb: FAIL, %0d errors", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 5000);
    $error("regs_tb: timeout");
    $finish;
  end

endmodule
