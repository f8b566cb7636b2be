// Four-state check: no output of the slice is unknown once both resets have acted
`timescale 1ns/1ps
module fourstate_tb;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         hit_tvalid = 1'b0;
  logic [31:0]  hit_tdata = 32'h0;
  logic         hit_tlast = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = 16'h0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'd0;
  logic [31:0]  ahb_hwdata = 32'h0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;

  wire          hit_tready;
  wire          seed_tvalid;
  wire [127:0]  seed_tdata;
  wire          seed_tlast;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire [15:0]   scan_out;

  always #0.41665 core_clk = ~core_clk;
  always #1.6665 fabric_clk = ~fabric_clk;

  oviedo_dss dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .hit_tvalid    (hit_tvalid),
    .hit_tready    (hit_tready),
    .hit_tdata     (hit_tdata),
    .hit_tlast     (hit_tlast),
    .seed_tvalid   (seed_tvalid),
    .seed_tdata    (seed_tdata),
    .seed_tlast    (seed_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  integer errors = 0;

  task automatic check_known(input string when);
    if ((^{hit_tready, seed_tvalid, seed_tlast, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      $display("FOURSTATE FAIL: control output unknown %s: hit_tready=%b seed_tvalid=%b seed_tlast=%b hreadyout=%b hresp=%b",
               when, hit_tready, seed_tvalid, seed_tlast, ahb_hreadyout, ahb_hresp);
      errors = errors + 1;
    end
    if ((^{seed_tdata, ahb_hrdata, scan_out}) === 1'bx) begin
      $display("FOURSTATE FAIL: data output unknown %s", when);
      errors = errors + 1;
    end
  endtask

  // Reset both domains, then watch every output for 200 core cycles
  initial begin
    #20.1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #15;
    repeat (200) begin
      @(negedge core_clk);
      check_known("after reset");
    end

    // A status read must also come back known
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 16'h0004;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    repeat (40) begin
      @(negedge fabric_clk);
      check_known("during a status read");
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
