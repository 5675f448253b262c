// Write queue in front of one memory port, taking up to two pushes a cycle.
module jd_write_queue #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 6,
  parameter int SOURCES = 5,
  parameter bit BYPASS = 1'b1      // a push into an empty queue may leave in the same cycle
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic [SOURCES-1:0]            push,
  input  logic [SOURCES-1:0][WIDTH-1:0] push_data,
  input  logic                          pop,
  output logic                          head_valid,
  output logic [WIDTH-1:0]              head_data,
  output logic                          empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [COUNT_WIDTH-1:0]      count;

  function automatic logic [POINTER_WIDTH-1:0] step(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + POINTER_WIDTH'(1);
  endfunction

  // ARRIVALS
  // The first two pushing sources in source order.
  logic             first_valid;
  logic [WIDTH-1:0] first_data;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic [2:0]       arrivals;

  always_comb begin
    first_valid = 1'b0;
    first_data = '0;
    second_valid = 1'b0;
    second_data = '0;
    arrivals = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (push[source]) begin
        if (!first_valid) begin
          first_valid = 1'b1;
          first_data = push_data[source];
        end else if (!second_valid) begin
          second_valid = 1'b1;
          second_data = push_data[source];
        end
        arrivals = arrivals + 3'd1;
      end
    end
  end

  // HEAD
  // With BYPASS, a push into an empty queue leaves in the same cycle.
  logic             stored;
  logic             take;
  logic             store_first;
  logic             store_second;
  logic [WIDTH-1:0] store_data [2];
  logic [1:0]       store_count;

  assign stored = (count != '0);
  assign empty = !stored;
  assign head_valid = stored || (BYPASS && first_valid);
  assign head_data = stored ? entries[read_pointer] : first_data;
  assign take = pop && head_valid;

  always_comb begin
    if (!stored && take) begin
      store_first = second_valid;
      store_data[0] = second_data;
      store_second = 1'b0;
      store_data[1] = second_data;
    end else begin
      store_first = first_valid;
      store_data[0] = first_data;
      store_second = second_valid;
      store_data[1] = second_data;
    end
    store_count = 2'(store_first) + 2'(store_second);
  end

  // STORAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else if (clear) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(store_count) - COUNT_WIDTH'(take && stored);
      if (take && stored) begin
        read_pointer <= step(read_pointer);
      end
      if (store_count == 2'd2) begin
        write_pointer <= step(step(write_pointer));
      end else if (store_count == 2'd1) begin
        write_pointer <= step(write_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_first) begin
      entries[write_pointer] <= store_data[0];
    end
    if (store_second) begin
      entries[step(write_pointer)] <= store_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (arrivals <= 3'd2)
        else $error("more than two pushes into a write queue in one cycle");
      assert (int'(count) + int'(store_count) - int'(take && stored) <= DEPTH)
        else $error("write queue overflow");
    end
  end

endmodule
