// Soft-symbol scaling and the output stream.
module jd_output_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_valid,
  input  logic [31:0] symbol_data,
  input  logic        symbol_last,
  output logic        symbol_space,
  input  logic [4:0]  exponent,
  input  logic [4:0]  out_shift,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        last_transfer,
  output logic [1:0]  saturated
);

  // SHIFT CONTROL
  logic [5:0]        shift_amount;   // out_shift - exponent, two's complement
  logic              shift_left;
  logic              left_beyond;    // 16 or more
  logic [3:0]        left_amount;
  logic [14:0]       overflow_mask;
  logic [4:0]        right_amount;   // right shift minus one

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_amount <= '0;
    end else begin
      shift_amount <= {1'b0, out_shift} - {1'b0, exponent};
    end
  end

  assign shift_left = ~shift_amount[5];
  assign left_beyond = shift_amount[4];
  assign left_amount = shift_amount[3:0];

  // A left shift by a overflows when the top a + 1 bits of a value differ.
  assign overflow_mask = ~(15'h7FFF >> left_amount);

  assign right_amount = ~shift_amount[4:0];

  // FORMATTING
  logic [31:0] formatted;
  logic [1:0]  clamped;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] value;
    logic [14:0]        sign_change;
    logic               left_overflow;
    logic [15:0]        left_result;
    logic signed [16:0] biased;
    logic signed [16:0] truncated;
    logic signed [16:0] incremented;
    logic [15:0]        right_result;
    logic [15:0]        saturation;
    logic [15:0]        result;

    assign value = symbol_data[16*part +: 16];

    // Left shift with saturation
    assign sign_change = value[15:1] ^ value[14:0];
    assign left_overflow = left_beyond ? (value != 16'd0) : (|(sign_change & overflow_mask));
    assign left_result = value << left_amount;

    // Right shift, ties away from zero
    // floor((v - [v < 0] + 2^(s-1)) / 2^s) taken as ((v - [v < 0]) >>> (s - 1) + 1) >>> 1
    assign biased = {value[15], value} - {16'd0, value[15]};
    assign truncated = biased >>> right_amount;
    assign incremented = truncated + 17'sd1;
    assign right_result = incremented[16:1];

    // Selection
    assign saturation = {value[15], {15{~value[15]}}};
    assign result = left_overflow ? saturation : left_result;
    assign formatted[16*part +: 16] = shift_left ? result : right_result;
    assign clamped[part] = shift_left & left_overflow;
  end

  // SATURATION FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= '0;
    end else begin
      saturated <= symbol_valid ? clamped : 2'b00;
    end
  end

  // FIFO
  // Four entries behind the output register. A symbol goes straight to the output register
  // when nothing is stored, so with m_axis_tready high the FIFO stays empty and reads never stop.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][31:0] entry_data;
  logic [DEPTH-1:0]       entry_last;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             stored;
  logic                   output_free;
  logic                   unload;
  logic                   bypass;
  logic                   store;

  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign unload = output_free & (stored != 3'd0);
  assign bypass = output_free & (stored == 3'd0) & symbol_valid;
  assign store = symbol_valid & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      entry_last <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      // The sequencer reads only while symbol_space is high, so a full FIFO takes nothing.
      assert (!(store && !unload && stored == 3'(DEPTH)));

      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (symbol_valid) begin
        entry_last[write_pointer] <= symbol_last;
      end

      if (unload) begin
        read_pointer <= read_pointer + 2'd1;
      end

      stored <= stored + {2'd0, store} - {2'd0, unload};

      if (output_free) begin
        m_axis_tvalid <= unload | bypass;
        m_axis_tlast <= unload ? entry_last[read_pointer] : symbol_last;
      end
    end
  end

  // The entry is written even when the symbol bypasses it, because it stays free then.
  // This keeps m_axis_tready off the entry enables.
  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      entry_data[write_pointer] <= formatted;
    end

    if (unload | bypass) begin
      m_axis_tdata <= unload ? entry_data[read_pointer] : formatted;
    end
  end

  // OUTPUTS
  // Anything stored keeps the output register full, so at least four free places means none stored.
  assign symbol_space = (stored == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_transfer <= 1'b0;
    end else begin
      last_transfer <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

endmodule
