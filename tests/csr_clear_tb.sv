// Counter clear of release 1.2 at the ports of csr_block
`timescale 1ns/1ps
module csr_clear_tb;

  import oviedo_pkg::*;

  localparam int COUNTERS = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [15:0] req_addr = 16'h0;
  logic        req_write = 1'b0;
  logic [31:0] req_wdata = 32'h0;
  logic        ev_start = 1'b0;
  logic        ev_start_set = 1'b0;
  logic [5:0]  count = 6'h0;

  wire         resp_valid;
  wire         resp_error;
  wire [31:0]  resp_rdata;
  wire         enable;
  settings_t   settings0;
  settings_t   settings1;
  wire         wmem_req;
  wire         wmem_write;
  wire [5:0]   wmem_addr;
  wire [2:0]   wmem_lane;
  wire [31:0]  wmem_wdata;
  wire         tmem_req;
  wire         tmem_write;
  wire [7:0]   tmem_addr;
  wire         tmem_lane;
  wire [31:0]  tmem_wdata;

  always #5 clk = ~clk;

  csr_block dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .resp_valid    (resp_valid),
    .resp_error    (resp_error),
    .resp_rdata    (resp_rdata),
    .enable        (enable),
    .settings0     (settings0),
    .settings1     (settings1),
    .ev_start      (ev_start),
    .ev_start_set  (ev_start_set),
    .ingest_busy   (1'b0),
    .set_full      (2'b00),
    .enum_busy     (1'b0),
    .copy_busy     (1'b0),
    .pipe_busy     (1'b0),
    .cnt_event     (count[0]),
    .cnt_hit       (count[1]),
    .cnt_drop      (count[2]),
    .cnt_format    (count[3]),
    .cnt_candidate (count[4]),
    .cnt_seed      (count[5]),
    .wmem_req      (wmem_req),
    .wmem_write    (wmem_write),
    .wmem_addr     (wmem_addr),
    .wmem_lane     (wmem_lane),
    .wmem_wdata    (wmem_wdata),
    .wmem_ack      (1'b0),
    .wmem_rdata    (32'h0),
    .tmem_req      (tmem_req),
    .tmem_write    (tmem_write),
    .tmem_addr     (tmem_addr),
    .tmem_lane     (tmem_lane),
    .tmem_wdata    (tmem_wdata),
    .tmem_ack      (1'b0),
    .tmem_rdata    (32'h0)
  );

  // Expected counters
  logic [31:0] expected [COUNTERS];
  int errors = 0;
  int checks = 0;

  function automatic logic [15:0] counter_address(input int index);
    return ADDR_CNT_EVENTS + 16'(4 * index);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("CSR_CLEAR FAIL at %0t: %s", $time, message);
    end
  endtask

  // One core cycle: inputs change after the falling edge and the answer is
  // looked at before the next one.
  task automatic cycle(input logic [5:0] pulses, input bit valid, input bit write, input logic [15:0] address,
                       input logic [31:0] data, input bit expect_error, output logic [31:0] rdata);
    count = pulses;
    req_valid = valid;
    req_write = write;
    req_addr = address;
    req_wdata = data;
    @(negedge clk);
    for (int index = 0; index < COUNTERS; index++) begin
      if (valid && write && address == counter_address(index)) begin
        expected[index] = 32'h0;
      end else if (pulses[index]) begin
        expected[index] = expected[index] + 32'd1;
      end
    end
    count = 6'h0;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = 16'h0;
    req_wdata = 32'h0;
    rdata = resp_rdata;
    if (valid) begin
      checks++;
      if (resp_valid !== 1'b1 || resp_error !== expect_error) begin
        fail($sformatf("%s of %h answered valid %b error %b, expected error %b", write ? "write" : "read", address,
                       resp_valid, resp_error, expect_error));
      end
      if (write && resp_rdata !== 32'h0) begin
        fail($sformatf("write of %h returned data %h", address, resp_rdata));
      end
    end
  endtask

  task automatic count_only(input logic [5:0] pulses);
    logic [31:0] unused;
    cycle(pulses, 1'b0, 1'b0, 16'h0, 32'h0, 1'b0, unused);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [5:0] pulses);
    logic [31:0] unused;
    cycle(pulses, 1'b1, 1'b1, address, data, 1'b0, unused);
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    cycle(6'h0, 1'b1, 1'b0, address, $urandom, 1'b0, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, address, rdata, value));
    end
  endtask

  task automatic check_counters(input string what);
    for (int index = 0; index < COUNTERS; index++) begin
      read_register(counter_address(index), expected[index], what);
    end
  endtask

  // Distinct counts in every counter
  task automatic fill(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      count_only(6'($urandom) | 6'(1 << (step % COUNTERS)));
    end
  endtask

  // Settings written before the clears, read back after them
  localparam int SETTINGS = 7;
  logic [15:0] setting_address [SETTINGS] = '{ADDR_WIN01, ADDR_WIN12, ADDR_REFSLOPE, ADDR_FSCALE_A,
                                                ADDR_FSCALE_B, ADDR_THRESH, ADDR_EXTRAP};
  logic [31:0] setting_mask [SETTINGS] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                             32'h001F_FFFF, 32'h0000_00FF, 32'h0000_0F0F};
  logic [31:0] setting_value [SETTINGS];

  // Unmapped, or memory pages while enabled, so each write ends with ERROR
  localparam int NEIGHBOURS = 8;
  logic [15:0] neighbour_address [NEIGHBOURS] = '{16'h003C, 16'h0058, 16'h005C, 16'h0140, 16'h0440, 16'h1040,
                                                   16'h2040, 16'h8040};

  initial begin
    logic [31:0] rdata;
    logic [5:0] others;
    settings_t settings0_before;
    settings_t settings1_before;

    $timeformat(-9, 0, " ns", 0);
    for (int index = 0; index < COUNTERS; index++) begin
      expected[index] = 32'h0;
    end

    // Reset, with the counters counting
    count = 6'h3F;
    repeat (3) @(negedge clk);
    count = 6'h0;
    rst_n = 1'b1;
    check_counters("after reset");

    // Settings and enable
    for (int index = 0; index < SETTINGS; index++) begin
      setting_value[index] = $urandom & setting_mask[index];
      write_register(setting_address[index], setting_value[index], 6'h0);
    end
    write_register(ADDR_CTRL, 32'h1, 6'h0);
    ev_start = 1'b1;
    @(negedge clk);
    ev_start_set = 1'b1;
    @(negedge clk);
    ev_start = 1'b0;
    ev_start_set = 1'b0;
    settings0_before = settings0;
    settings1_before = settings1;

    for (int index = 0; index < COUNTERS; index++) begin
      others = 6'($urandom) & ~6'(1 << index);

      // Clear and count in the same cycle, the other counters counting at random
      fill(9 + index);
      check_counters($sformatf("counter %0d filled", index));
      write_register(counter_address(index), $urandom | 32'h1, others | 6'(1 << index));
      check_counters($sformatf("clear of counter %0d with a count", index));

      // Count, then clear in the next cycle
      fill(5);
      count_only(6'(1 << index));
      write_register(counter_address(index), 32'hFFFF_FFFF, others);
      check_counters($sformatf("count of counter %0d, then clear", index));

      // Clear, then count in the next cycle
      fill(5);
      write_register(counter_address(index), 32'h8000_0000, others);
      count_only(6'(1 << index) | others);
      check_counters($sformatf("clear of counter %0d, then count", index));

      // Clear while nothing counts, with zero data
      fill(4);
      write_register(counter_address(index), 32'h0, 6'h0);
      check_counters($sformatf("clear of counter %0d while idle", index));

      // A read does not clear
      fill(3);
      cycle(6'(1 << index), 1'b1, 1'b0, counter_address(index), 32'hFFFF_FFFF, 1'b0, rdata);
      check_counters($sformatf("read of counter %0d with a count", index));
    end

    // All six cleared in successive cycles while every counter counts
    fill(12);
    for (int index = 0; index < COUNTERS; index++) begin
      write_register(counter_address(index), $urandom, 6'h3F);
    end
    check_counters("clear of every counter in turn");

    // Neighbouring addresses clear nothing
    fill(8);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 6'h3F);
    for (int index = 0; index < NEIGHBOURS; index++) begin
      cycle(6'($urandom), 1'b1, 1'b1, neighbour_address[index], $urandom, 1'b1, rdata);
    end
    check_counters("writes to addresses next to the counters");

    // Other registers untouched
    for (int index = 0; index < SETTINGS; index++) begin
      read_register(setting_address[index], setting_value[index], "setting after the clears");
    end
    read_register(ADDR_CTRL, 32'h1, "CTRL after the clears");
    if (enable !== 1'b1 || settings0 !== settings0_before || settings1 !== settings1_before) begin
      fail("enable or captured settings changed by the clears");
    end
    if (wmem_req !== 1'b0 || tmem_req !== 1'b0) begin
      fail("memory request raised by a counter write");
    end

    if (errors == 0) begin
      $display("CSR_CLEAR PASS (%0d transfers checked)", checks);
    end else begin
      $display("CSR_CLEAR FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1_000_000;
    $display("CSR_CLEAR FAIL watchdog");
    $finish;
  end

endmodule
