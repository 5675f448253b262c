`timescale 1ns/1ps
`define SRAM_TB jd_sram_256x64_tb
`define SRAM_WORDS 256
`define SRAM_LAST_WORD 255
`define SRAM_DUT jd_sram_256x64 dut (.*);
`include "jd_sram_tb.svh"
