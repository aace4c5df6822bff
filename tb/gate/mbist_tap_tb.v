`timescale 1ns / 1ps

// Memory BIST of the lodestar netlist through the TAP alone, for simulators
// that cannot build the full testbench and for runs with SDF

module mbist_tap_tb;
  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_MBIST_CONTROL = 4'b0100;
  localparam [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam [31:0] IDCODE_VALUE = 32'h0A5D_1001;
  localparam [9:0] STATUS_PASS = 10'h001;

  // Pins
  reg core_clk = 0;
  reg trib_clk = 0;
  reg lrx_clk = 0;
  reg tck = 0;
  reg rst_n = 0;
  reg test_mode = 0;
  reg scan_en = 0;
  reg tms = 1;
  reg tdi = 0;
  reg [15:0] lrx_data = 0;
  reg lrx_sof = 0;
  reg [7:0] tin_data = 0;
  reg tin_sync = 0;
  reg tin_valid = 0;
  wire tdo;
  wire [7:0] tout_data;
  wire tout_sync;
  wire tout_valid;
  wire ltx_clk;
  wire ltx_sof;
  wire [15:0] ltx_data;

  lodestar dut (
    .core_clk(core_clk),
    .trib_clk(trib_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tout_data(tout_data),
    .tout_sync(tout_sync),
    .tout_valid(tout_valid),
    .lrx_clk(lrx_clk),
    .lrx_sof(lrx_sof),
    .lrx_data(lrx_data),
    .ltx_clk(ltx_clk),
    .ltx_sof(ltx_sof),
    .ltx_data(ltx_data),
    .tin_data(tin_data),
    .tin_sync(tin_sync),
    .tin_valid(tin_valid)
  );

  // Clocks
  real core_half = 8.573 / 2.0;
  real period_ns;

  initial
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half = period_ns / 2.0;

  always #(core_half) core_clk = ~core_clk;
  always #(12.860 / 2.0) lrx_clk = ~lrx_clk;
  always #(51.440 / 2.0) trib_clk = ~trib_clk;
  always #40.0 tck = ~tck;

  // TAP access, as in the full testbench: TMS and TDI change on the falling
  // edge of tck and TDO is read at the rising edge
  integer errors = 0;
  reg unused;

  task jtag_step(input tms_value, input tdi_value, output tdo_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    end
  endtask

  task jtag_reset;
    integer step;
    begin
      for (step = 0; step < 5; step = step + 1)
        jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
    end
  endtask

  task jtag_shift_ir(input [3:0] instruction);
    integer bit_index;
    begin
      jtag_step(1, 0, unused);
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
      jtag_step(0, 0, unused);
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
        jtag_step(bit_index == 3, instruction[bit_index], unused);
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
    end
  endtask

  task jtag_shift_dr(input [31:0] data_in, input integer length, output [31:0] data_out);
    integer bit_index;
    reg value;
    begin
      data_out = 0;
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
      jtag_step(0, 0, unused);
      for (bit_index = 0; bit_index < length; bit_index = bit_index + 1) begin
        jtag_step(bit_index == length - 1, data_in[bit_index], value);
        data_out[bit_index] = value;
      end
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
    end
  endtask

  // Watchdog
  initial begin : watchdog
    #(600000.0);
    $display("ERROR watchdog: still going at %0.1f us", $realtime / 1000.0);
    $display("MBIST TAP FAIL");
    $finish;
  end

  // Run
  reg [31:0] data;
  reg [9:0] expected;
  real start_time;

  initial begin : bench
    expected = STATUS_PASS;
    if ($value$plusargs("expect_status=%h", expected))
      $display("expecting MBIST_STATUS %03h", expected);

    // The broken run holds port B of the ingress_odd macro at zero, which
    // the march must see on that engine alone.
    if ($test$plusargs("break_sram")) begin
      $display("port B of core.ingress_store_odd.memory held at zero");
      force dut.\core.ingress_store_odd.memory .B_DOUT = 32'h0;
    end

    #(500.0);
    rst_n = 1;
    jtag_reset();
    #(20000.0);

    jtag_shift_dr(32'h0, 32, data);
    if (data !== IDCODE_VALUE) begin
      $display("ERROR IDCODE reads %08h", data);
      errors = errors + 1;
    end
    jtag_shift_ir(IR_MBIST_STATUS);
    jtag_shift_dr(32'h0, 10, data);
    if (data[9:0] !== 10'h000) begin
      $display("ERROR MBIST_STATUS before the run reads %03h", data[9:0]);
      errors = errors + 1;
    end

    jtag_shift_ir(IR_MBIST_CONTROL);
    jtag_shift_dr(32'h1, 1, data);
    start_time = $realtime;
    $display("%0.1f us: MBIST started", start_time / 1000.0);

    // A TAP reset during the run leaves it going
    #(10000.0);
    jtag_reset();
    jtag_shift_ir(IR_MBIST_STATUS);
    data = 0;
    while (data[0] !== 1'b1 && $realtime < start_time + 400000.0) begin
      #(5000.0);
      jtag_shift_dr(32'h0, 10, data);
    end
    $display("MBIST status %03h after %0.1f us", data[9:0], ($realtime - start_time) / 1000.0);
    if (data[9:0] !== expected) begin
      $display("ERROR MBIST_STATUS %03h, expected %03h", data[9:0], expected);
      errors = errors + 1;
    end

    $display("%0d error(s), %0.3f us simulated", errors, $realtime / 1000.0);
    if (errors == 0)
      $display("MBIST TAP PASS");
    else
      $display("MBIST TAP FAIL");
    $finish;
  end

endmodule
