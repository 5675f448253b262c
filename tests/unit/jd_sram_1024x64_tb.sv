`timescale 1ns/1ps
`define SRAM_TB jd_sram_1024x64_tb
`define SRAM_WORDS 1024
`define SRAM_LAST_WORD 1008
`define SRAM_DUT jd_sram_1024x64 #(.LAST_WORD(LAST_WORD)) dut (.*);
`include "jd_sram_tb.svh"
