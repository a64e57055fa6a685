`timescale 1ns/1ps

interface rxdk_tap_if;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;

  // TCK at 50 MHz, clear of the core edges
  initial begin
    #10.137;
    forever begin
      tck = 1'b1;
      #10;
      tck = 1'b0;
      #10;
    end
  end
endinterface
