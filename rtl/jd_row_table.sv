// Base words of the L rows around the working window, filled ahead of use.
module jd_row_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4:0]      k,
  input  logic [8:0]      rows,
  input  logic            fill_up,        // start filling from row 0 upwards
  input  logic            fill_down,      // continue from the top rows downwards
  input  logic [8:0]      window,         // lowest row still in use, or next row taken going down
  input  logic [4:0][2:0] lookup_bank,    // row mod 5; ports 0 and 1 factorization, 2 to 4 solves
  input  logic [4:0][2:0] lookup_slot,    // (row div 5) mod 8
  output logic [4:0][9:0] lookup_base
);

  localparam logic [9:0] ROW_BASE = 10'd183;

  // bank and q of row 22 K - 41 for every K, as a table of constants
  function automatic logic [31:0][9:0] down_rows();
    logic [31:0][9:0] entries;
    for (int kk = 0; kk < 32; kk++) begin
      int row;
      row = 22 * kk - 41;
      row = (row < 0) ? 0 : row;
      entries[kk] = {7'(row / 5), 3'(row % 5)};
    end
    return entries;
  endfunction

  localparam logic [31:0][9:0] DOWN_ROW = down_rows();

  // entry [i mod 5][(i div 5) mod 8]
  logic [9:0] base [5][8];

  logic            going_down;
  logic            running;
  logic [8:0]      fill_row;
  logic [4:0]      fill_rem;       // fill_row mod K
  logic [4:0]      fill_block;     // fill_row div K
  logic [2:0]      fill_bank;
  logic [2:0]      fill_slot;
  logic [4:0][9:0] next_base;      // ascending: base of the next row of each bank
  logic            fill_on;
  logic [5:0]      fill_length;
  logic [4:0]      fill_words;
  logic [9:0]      above_base;     // descending: base of row fill_row + 5
  logic [4:0]      down_rem;       // (N - 41) mod K, kept on the way up
  logic [4:0]      down_block;
  logic [2:0]      down_bank;      // bank and slot of row N - 41, from N alone
  logic [2:0]      down_slot;

  assign fill_length = 6'(fill_rem) + ((fill_block != 5'd0) ? 6'(k) : 6'd0);
  assign fill_words = 5'((fill_length + 6'd1) >> 1);
  assign above_base = base[fill_bank][3'(fill_slot + 3'd1)];

  // Going up, a row replaces the one 40 rows below, which left the window
  // at least six rows before. Going down, it replaces the one 40 rows above.
  always_comb begin
    if (going_down) begin
      fill_on = running && (fill_row + 9'd6 >= window);
    end else begin
      fill_on = running && (fill_row < rows) && (fill_row < window + 9'd39);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      going_down <= 1'b0;
      fill_row <= '0;
      fill_rem <= '0;
      fill_block <= '0;
      fill_bank <= '0;
      fill_slot <= '0;
      next_base <= '0;
    end else if (fill_up) begin
      running <= 1'b1;
      going_down <= 1'b0;
      fill_row <= '0;
      fill_rem <= '0;
      fill_block <= '0;
      fill_bank <= '0;
      fill_slot <= '0;
      for (int bank = 0; bank < 5; bank++) begin
        next_base[bank] <= ROW_BASE;
      end
    end else if (fill_down) begin
      // the 40 highest rows are in the table from the way up
      running <= (rows > 9'd40);
      going_down <= 1'b1;
      fill_row <= rows - 9'd41;
      fill_rem <= down_rem;
      fill_block <= down_block;
      fill_bank <= down_bank;
      fill_slot <= down_slot;
    end else if (fill_on) begin
      if (going_down) begin
        running <= (fill_row != 9'd0);
        fill_row <= fill_row - 9'd1;
        if (fill_rem == 5'd0) begin
          fill_rem <= 5'(k - 5'd1);
          fill_block <= fill_block - 5'd1;
        end else begin
          fill_rem <= fill_rem - 5'd1;
        end
        if (fill_bank == 3'd0) begin
          fill_bank <= 3'd4;
          fill_slot <= fill_slot - 3'd1;
        end else begin
          fill_bank <= fill_bank - 3'd1;
        end
      end else begin
        fill_row <= fill_row + 9'd1;
        if (fill_rem == 5'(k - 5'd1)) begin
          fill_rem <= '0;
          fill_block <= fill_block + 5'd1;
        end else begin
          fill_rem <= fill_rem + 5'd1;
        end
        if (fill_bank == 3'd4) begin
          fill_bank <= '0;
          fill_slot <= fill_slot + 3'd1;
        end else begin
          fill_bank <= fill_bank + 3'd1;
        end
        next_base[fill_bank] <= next_base[fill_bank] + 10'(fill_words);
      end
    end
  end

  always_ff @(posedge clk) begin
    down_bank <= DOWN_ROW[k][2:0];
    down_slot <= DOWN_ROW[k][5:3];
    if (fill_on && !going_down && fill_row + 9'd41 == rows) begin
      down_rem <= fill_rem;
      down_block <= fill_block;
    end
    if (fill_on) begin
      if (going_down) begin
        base[fill_bank][fill_slot] <= above_base - 10'(fill_words);
      end else begin
        base[fill_bank][fill_slot] <= next_base[fill_bank];
      end
    end
  end

  // LOOKUP
  always_comb begin
    for (int port = 0; port < 5; port++) begin
      lookup_base[port] = base[lookup_bank[port]][lookup_slot[port]];
    end
  end

endmodule
