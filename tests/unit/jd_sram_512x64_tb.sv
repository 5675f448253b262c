`timescale 1ns/1ps
`define SRAM_TB jd_sram_512x64_tb
`define SRAM_WORDS 512
`define SRAM_LAST_WORD 511
`define SRAM_DUT jd_sram_512x64 dut (.*);
`include "jd_sram_tb.svh"
