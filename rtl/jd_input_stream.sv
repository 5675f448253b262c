// Timeslot packet parser on the input stream.
module jd_input_stream (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [63:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  input  logic              s_axis_tlast,
  input  logic              config_valid,
  input  logic [4:0]        start_k,
  input  logic              solver_busy,
  output logic              packet_first,
  output logic              receiving,
  output logic              response_we,
  output logic [7:0]        response_addr,
  output logic [63:0]       response_wdata,
  output logic              vector_we,
  output logic [8:0]        vector_addr,
  output logic [63:0]       vector_wdata,
  output logic [7:0][29:0]  variance,
  output logic [4:0]        packet_k,
  output logic              packet_done,
  output logic              packet_error
);

  logic        in_packet;
  logic        discarding;       // past word 38K + 3
  logic        packet_ended;     // cycle after a well-formed last word
  logic [9:0]  word_index;       // next word of the packet
  logic [9:0]  last_index;       // 38K + 3
  logic [8:0]  vector_index;
  logic [8:0]  write_address;
  logic        variance_write;
  logic [1:0]  variance_slot;
  logic [63:0] word_data;

  // WORD CLASS
  logic transfer;
  logic response_word;
  logic variance_word;
  logic vector_word;
  logic at_last;
  logic good_end;
  logic bad_end;
  logic in_packet_next;

  assign transfer = s_axis_tvalid & s_axis_tready;
  assign packet_first = transfer & ~in_packet;

  // The first word is always a response word, because K is at least 1.
  assign response_word = ~in_packet | (word_index < {1'b0, packet_k, 4'b0000});
  assign variance_word = in_packet & (word_index[9:2] == {1'b0, packet_k, 2'b00});
  assign vector_word = in_packet & ~response_word & ~variance_word & ~discarding;
  assign at_last = in_packet & ~discarding & (word_index == last_index);

  assign good_end = transfer & s_axis_tlast & at_last;
  assign bad_end = transfer & s_axis_tlast & ~at_last;

  // PACKET POSITION
  assign in_packet_next = transfer ? ~s_axis_tlast : in_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      receiving <= 1'b0;
      discarding <= 1'b0;
      word_index <= '0;
      vector_index <= '0;
    end else begin
      in_packet <= in_packet_next;
      receiving <= transfer | in_packet;

      if (transfer & s_axis_tlast) begin
        discarding <= 1'b0;
        word_index <= '0;
        vector_index <= '0;
      end else if (transfer & at_last) begin
        discarding <= 1'b1;
      end else if (transfer & ~discarding) begin
        word_index <= word_index + 10'd1;
        vector_index <= vector_index + {8'd0, vector_word};
      end
    end
  end

  // PACKET SIZE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_k <= '0;
      last_index <= '0;
    end else if (packet_first) begin
      packet_k <= start_k;
      last_index <= 10'(start_k) * 10'd38 + 10'd3;
    end
  end

  // The register port refuses other values, so this only guards the wiring.
  always_ff @(posedge clk) begin
    if (packet_first) begin
      assert (start_k != 5'd0 && start_k <= 5'd16);
    end
  end

  // WORD WRITES
  // Every write uses the word register a cycle after the transfer, which keeps the
  // wide enables off the input port timing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_we <= 1'b0;
      vector_we <= 1'b0;
      variance_write <= 1'b0;
      variance_slot <= '0;
      write_address <= '0;
      packet_done <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      response_we <= transfer & response_word;
      vector_we <= transfer & vector_word;
      variance_write <= transfer & variance_word;
      packet_done <= good_end;
      packet_error <= bad_end;

      if (transfer) begin
        variance_slot <= word_index[1:0];
        write_address <= response_word ? {1'b0, word_index[7:0]} : vector_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      word_data <= s_axis_tdata;
    end
  end

  assign response_addr = write_address[7:0];
  assign vector_addr = write_address;
  assign vector_wdata = word_data;

  // Taps are sign-extended from 12 bits, and tap 31 is written but never read.
  assign response_wdata = {
    {4{word_data[59]}}, word_data[59:48],
    {4{word_data[43]}}, word_data[43:32],
    {4{word_data[27]}}, word_data[27:16],
    {4{word_data[11]}}, word_data[11:0]
  };

  // VARIANCES
  always_ff @(posedge clk) begin
    if (variance_write) begin
      variance[{variance_slot, 1'b0}] <= word_data[29:0];
      variance[{variance_slot, 1'b1}] <= word_data[61:32];
    end
  end

  // READY
  // solver_busy is high by the second cycle after the last word, so ready is held low until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_ended <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      packet_ended <= good_end;
      s_axis_tready <= config_valid & ~good_end & ~packet_ended & (in_packet_next | ~solver_busy);
    end
  end

endmodule
