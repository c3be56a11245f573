// Four-state reset check of the olivine_cru netlist
`timescale 1ns/1ps

module xprop_tb;

  localparam integer SWEEP_CYCLES = 2048;
  localparam integer TAIL_CYCLES = 400;
  // identifiers of release 1.1; the release 1.2 netlist is run with its own
  parameter [31:0] IDCODE = 32'h3C2A_0001;
  parameter [31:0] ID_VALUE = 32'h0C2A_0200;

  // clocks
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg tck = 1'b0;

  initial begin
    #0.37;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    #0.91;
    forever #1.111 hclk = ~hclk;
  end

  initial begin
    #3.3;
    forever #10 tck = ~tck;
  end

  // stimulus
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  reg ahb_hsel = 1'b0;
  reg ahb_hwrite = 1'b0;
  reg [31:0] ahb_haddr = 32'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg [31:0] ahb_hwdata = 32'd0;

  wire quench_ready;
  wire enqueue_ready;
  wire release_valid;
  wire [47:0] release_data;
  wire rate_update_valid;
  wire [63:0] rate_update_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire tdo;
  wire [15:0] scan_out;

  olivine_cru dut (
    .clk(clk),
    .rst_n(rst_n),
    .quench_valid(1'b0),
    .quench_ready(quench_ready),
    .quench_data(128'd0),
    .enqueue_valid(1'b0),
    .enqueue_ready(enqueue_ready),
    .enqueue_data(48'd0),
    .release_valid(release_valid),
    .release_ready(1'b1),
    .release_data(release_data),
    .rate_update_valid(rate_update_valid),
    .rate_update_ready(1'b1),
    .rate_update_data(rate_update_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hmastlock(1'b0),
    .ahb_hready(1'b1),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd3),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // result
  integer errors = 0;
  integer samples = 0;
  integer core_cycle = 0;

  task automatic fail(input string what);
    begin
      $display("FAIL at %0.3f ns: %0s", $realtime, what);
      errors = errors + 1;
      if (errors == 20) begin
        $display("XPROP FAIL after %0d errors", errors);
        $finish;
      end
    end
  endtask

  // Checks start once each reset has been low for four edges of its clock, and hold in reset too.
  reg core_checking = 1'b0;
  reg fabric_checking = 1'b0;

  always @(negedge clk) begin
    core_cycle = core_cycle + 1;
    if (core_checking) begin
      samples = samples + 1;
      if ((^{quench_ready, enqueue_ready, release_valid, rate_update_valid}) === 1'bx)
        fail($sformatf("quench_ready %b enqueue_ready %b release_valid %b rate_update_valid %b", quench_ready, enqueue_ready, release_valid, rate_update_valid));
    end
  end

  always @(posedge hclk) begin
    #0.8;
    if (fabric_checking) begin
      samples = samples + 1;
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx)
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // TAP access: tms and tdi change on the falling edge, tdo is sampled on the rising edge
  reg [31:0] tap_capture;

  task automatic tap_step(input bit tms_value, input bit tdi_value, input bit shifting);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      if (shifting) begin
        samples = samples + 1;
        if ((^tdo) === 1'bx)
          fail("tdo unknown while shifting");
        tap_capture = {tdo, tap_capture[31:1]};
      end
    end
  endtask

  task automatic tap_ir(input [3:0] instruction);
    integer i;
    begin
      tap_step(1, 0, 0);
      tap_step(1, 0, 0);
      tap_step(0, 0, 0);
      tap_step(0, 0, 0);
      for (i = 0; i < 4; i = i + 1)
        tap_step(i == 3, instruction[i], 1);
      tap_step(1, 0, 0);
      tap_step(0, 0, 0);
      if (tap_capture[31:28] !== 4'b0101)
        fail($sformatf("instruction register captured %b", tap_capture[31:28]));
    end
  endtask

  task automatic tap_dr(input integer length, input [31:0] value);
    integer i;
    begin
      tap_capture = 32'd0;
      tap_step(1, 0, 0);
      tap_step(0, 0, 0);
      tap_step(0, 0, 0);
      for (i = 0; i < length; i = i + 1)
        tap_step(i == length - 1, value[i], 1);
      tap_step(1, 0, 0);
      tap_step(0, 0, 0);
      tap_capture = tap_capture >> (32 - length);
    end
  endtask

  // AHB read with a zero-wait or waited response
  reg [31:0] read_data;
  reg read_error;

  task automatic ahb_read(input [31:0] address);
    integer wait_cycles;
    begin
      wait_cycles = 0;
      @(posedge hclk);
      #0.2;
      ahb_hsel = 1'b1;
      ahb_hwrite = 1'b0;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      @(posedge hclk);
      #0.2;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      while (ahb_hreadyout !== 1'b1 && wait_cycles < 64) begin
        @(posedge hclk);
        #0.2;
        wait_cycles = wait_cycles + 1;
      end
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("no AHB response at address %h", address));
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
    end
  endtask

  // resets
  initial begin
    repeat (4) @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (4) @(posedge hclk);
    fabric_checking = 1'b1;
  end

  initial begin
    repeat (8) @(posedge tck);
    trst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  end

  initial begin
    repeat (16) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  end

  // TAP during the sweep
  reg tap_done = 1'b0;

  initial begin
    wait (trst_n);
    repeat (2) tap_step(1, 0, 0);
    tap_step(0, 0, 0);
    tap_dr(32, 32'd0);
    if (tap_capture !== IDCODE)
      fail($sformatf("IDCODE %h", tap_capture));
    tap_ir(4'b1001);
    tap_dr(20, 32'd0);
    $display("MBIST_STATUS after reset %h", tap_capture[19:0]);
    tap_ir(4'b1111);
    tap_dr(4, 32'd0);
    tap_done = 1'b1;
  end

  // sweep and the end of it
  reg [31:0] status_value;

  initial begin
    wait (rst_n);
    repeat (SWEEP_CYCLES + TAIL_CYCLES) @(posedge clk);

    ahb_read(32'h004);
    status_value = read_data;
    ahb_read(32'h000);
    if (read_error !== 1'b0 || read_data !== ID_VALUE)
      fail($sformatf("ID read %h, hresp %b", read_data, read_error));
    wait (tap_done);
    @(negedge clk);

    // outputs after the sweep
    if (status_value[0] !== 1'b1)
      fail("STATUS.core_ready low after the sweep");
    if (quench_ready !== 1'b1 || enqueue_ready !== 1'b1)
      fail("west ports closed after the sweep");
    if (release_valid !== 1'b0 || rate_update_valid !== 1'b0)
      fail("east valid raised without traffic");

    $display("STATUS %h, %0d core cycles, %0d samples, %0d errors", status_value, core_cycle, samples, errors);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  // guard
  initial begin
    #20000;
    fail("time-out");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
