// Pivot rows and the last solution words, with one read port a lane.
module jd_pivot_buffer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   write,             // a prefetched ring word or a pair's two solutions
  input  logic [4:0]             write_word,
  input  logic [63:0]            write_data,
  input  logic [LANES-1:0][5:0]  read_index,        // a cycle ahead of the read
  output logic [LANES-1:0][31:0] read_data
);

  // entry 2w + h is half h of word w
  logic [63:0] words [32];

  // STORAGE
  // The write is registered first, so that the wide decode and fanout start
  // from flops. A read in the next cycle takes the registered word.
  logic        held_write;
  logic [4:0]  held_word;
  logic [63:0] held_data;

  always_ff @(posedge clk) begin
    held_write <= write;
    held_word <= write_word;
    held_data <= write_data;
    if (held_write) begin
      words[held_word] <= held_data;
    end
  end

  // READ PORTS
  // The index arrives a cycle early and is registered as a one-hot word
  // select, so each select bit drives one word and not the whole store. The
  // bypass of the write that lands in the read cycle is found then too.
  logic [31:0] read_select [LANES];
  logic        read_half [LANES];
  logic        read_bypass [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] index;
      index = read_index[lane];
      read_bypass[lane] <= write && write_word == index[5:1];
      read_select[lane] <= (write && write_word == index[5:1]) ? 32'd0 : (32'd1 << index[5:1]);
      read_half[lane] <= index[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] word;
      word = read_bypass[lane] ? held_data : 64'd0;
      for (int entry = 0; entry < 32; entry++) begin
        word = word | (words[entry] & {64{read_select[lane][entry]}});
      end
      read_data[lane] <= read_half[lane] ? word[63:32] : word[31:0];
    end
  end

endmodule
