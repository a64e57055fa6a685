`timescale 1ns/1ps

interface rxdk_tap_if;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  real  low_extra_ns = 0.0;

  // TCK at 50 MHz, clear of the core edges. A test that sets low_extra_ns
  // holds TCK low that much longer once, which moves every later edge
  // against the core clock.
  initial begin
    #10.137;
    forever begin
      tck = 1'b1;
      #10;
      tck = 1'b0;
      #10;
      if (low_extra_ns > 0.0) begin
        #(low_extra_ns);
        low_extra_ns = 0.0;
      end
    end
  end
endinterface
