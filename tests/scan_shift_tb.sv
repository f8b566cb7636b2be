// Scan shift through every chain of the oviedo_dss netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int CHECKED_BITS = 128;
  localparam real SHIFT_PERIOD = 10.0;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 16'h0;

  wire          hit_tready;
  wire          seed_tvalid;
  wire [127:0]  seed_tdata;
  wire          seed_tlast;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire [15:0]   scan_out;

  // Shift clocks
  // Both run at 100 MHz. They are asynchronous in the design, so fabric_clk
  // is given an arbitrary phase of 3 ns against core_clk.
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.0;
    forever #(SHIFT_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  oviedo_dss dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .hit_tvalid    (1'b0),
    .hit_tready    (hit_tready),
    .hit_tdata     (32'h0),
    .hit_tlast     (1'b0),
    .seed_tvalid   (seed_tvalid),
    .seed_tdata    (seed_tdata),
    .seed_tlast    (seed_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   on_fabric [CHAINS];
  bit   listed [CHAINS];
  int   cycles;
  logic stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  // Chain table
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int fabric;
    int chain_length;
    int parity;
    int longest = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCANSHIFT FAIL: no +chains= file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCANSHIFT FAIL: cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d %d", chain, fabric, chain_length, parity) == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $display("SCANSHIFT FAIL: bad line in %s (chain %0d, length %0d)", path, chain, chain_length);
        $fatal(1);
      end
      length[chain] = chain_length;
      on_fabric[chain] = fabric[0];
      inverted[chain] = parity[0];
      listed[chain] = 1'b1;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $display("SCANSHIFT FAIL: chain %0d is not in %s", c, path);
        $fatal(1);
      end
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCANSHIFT FAIL: chains longer than %0d flip-flops", MAX_CYCLES - CHECKED_BITS);
      $fatal(1);
    end
  endtask

  // Pattern
  // A separate xorshift stream per chain, so that a chain shorter or longer
  // than listed, or one chain reaching another's scan_out, cannot match.
  task automatic make_patterns();
    int unsigned state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e3779b9 ^ (c * 32'h01000193 + 1);
      for (int k = 0; k < cycles; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stimulus[c][k] = state[0];
      end
    end
  endtask

  // Shift one clock domain
  // scan_in changes and scan_out is sampled on the falling edge, half a shift
  // cycle away from the capturing edge.
  task automatic shift(input bit fabric);
    for (int k = 0; k < cycles; k++) begin
      if (fabric) begin
        @(negedge fabric_clk);
      end else begin
        @(negedge core_clk);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (on_fabric[c] == fabric) begin
          response[c][k] = scan_out[c];
          scan_in[c] = stimulus[c][k];
        end
      end
    end
  endtask

  function automatic bit shows_pattern(input int c, input int delay, input bit parity);
    for (int k = delay; k < cycles; k++) begin
      if (response[c][k] !== (stimulus[c][k - delay] ^ parity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Result of one chain
  // On a miss the delays are searched for the one the chain really has.
  function automatic bit check_chain(input int c);
    string domain;
    string polarity;
    string found;

    domain = on_fabric[c] ? "fabric_clk" : "core_clk";
    polarity = inverted[c] ? "inverted" : "not inverted";
    if (shows_pattern(c, length[c], inverted[c])) begin
      $display("chain %2d  %-10s  %4d cycles  %-12s  pass", c, domain, length[c], polarity);
      return 1'b1;
    end

    found = "pattern not seen";
    for (int delay = 0; delay <= cycles - CHECKED_BITS / 2; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (found == "pattern not seen" && shows_pattern(c, delay, parity[0])) begin
          found = $sformatf("pattern seen after %0d cycles, %s", delay, parity ? "inverted" : "not inverted");
        end
      end
    end
    $display("chain %2d  %-10s  %4d cycles  %-12s  FAIL, %s", c, domain, length[c], polarity, found);
    return 1'b0;
  endfunction

  // Reset, then shift
  // Both resets are asserted for four cycles with the clocks running, because
  // the reset synchronizers are on no chain and get a known state only from
  // their asynchronous reset. The resets are then held released for the whole
  // shift, which keeps the synchronized resets constant. The chain flip-flops
  // have synchronous resets only, and these act through D, which scan_en
  // deselects.
  initial begin
    int failures;

    read_chains();
    make_patterns();

    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!check_chain(c)) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCANSHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
      $finish;
    end else begin
      $display("SCANSHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
