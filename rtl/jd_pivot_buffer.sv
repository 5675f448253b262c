// Pivot rows and the last solution words, with one read port a lane.
module jd_pivot_buffer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   write,             // a prefetched ring word or a pair's two solutions
  input  logic [4:0]             write_word,
  input  logic [63:0]            write_data,
  input  logic [LANES-1:0][5:0]  read_index,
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
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0]  index;
      logic [63:0] word;
      index = read_index[lane];
      if (held_write && held_word == index[5:1]) begin
        word = held_data;
      end else begin
        word = words[index[5:1]];
      end
      read_data[lane] <= index[0] ? word[63:32] : word[31:0];
    end
  end

endmodule
