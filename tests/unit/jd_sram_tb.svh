module `SRAM_TB;

  localparam int WORDS = `SRAM_WORDS;
  localparam int ADDRESS_WIDTH = $clog2(WORDS);
  localparam int LAST_WORD = `SRAM_LAST_WORD;
  localparam int CYCLES = 6000;

  logic                     clk = 1'b0;
  logic                     enable = 1'b0;
  logic                     write = 1'b0;
  logic                     read;
  logic [ADDRESS_WIDTH-1:0] address = '0;
  logic [63:0]              write_data = '0;
  logic [63:0]              write_mask = '0;
  logic [63:0]              read_data;

  assign read = !write;

  `SRAM_DUT

  always #5 clk = ~clk;

  logic [63:0] reference [WORDS];
  logic [63:0] expected [$];
  logic        pending [$];
  int errors = 0;
  int reads = 0;

  // one operation a cycle; a read issued now is checked two cycles later
  task automatic step(input logic do_enable, input logic do_write, input int word, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    if (pending.size() == 2) begin
      if (pending[0] && read_data !== expected[0]) begin
        $display("FAIL read %h, expected %h", read_data, expected[0]);
        errors++;
      end
      reads += int'(pending[0]);
      void'(pending.pop_front());
      void'(expected.pop_front());
    end
    enable = do_enable;
    write = do_write;
    address = ADDRESS_WIDTH'(word);
    write_data = data;
    write_mask = mask;
    pending.push_back(do_enable && !do_write);
    expected.push_back(reference[word]);
    if (do_enable && do_write) begin
      reference[word] = (reference[word] & ~mask) | (data & mask);
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  initial begin
    for (int word = 0; word <= LAST_WORD; word++) begin
      reference[word] = '0;
      step(1'b1, 1'b1, word, random_word(), '1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic [63:0] mask;
      case ($urandom_range(3))
        0: mask = '1;
        1: mask = '0;
        default: mask = random_word();
      endcase
      step(($urandom_range(9) < 7), ($urandom_range(9) < 4), $urandom_range(LAST_WORD), random_word(), mask);
    end
    if ($test$plusargs("overflow")) begin
      step(1'b1, 1'b1, LAST_WORD + 1, random_word(), '1);
    end
    step(1'b0, 1'b0, 0, '0, '0);
    step(1'b0, 1'b0, 0, '0, '0);
    step(1'b0, 1'b0, 0, '0, '0);
    if (errors == 0 && reads > CYCLES / 4) begin
      $display("PASS %m: %0d reads", reads);
    end else begin
      $fatal(1, "FAIL %m: %0d errors in %0d reads", errors, reads);
    end
    $finish;
  end

endmodule
