// Writes waiting for the factor banks: one shared store and a queue of store slots for each bank.
module jd_write_buffer #(
  parameter int WIDTH = 56,
  parameter int SLOTS = 8,
  parameter int SOURCES = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic [SOURCES-1:0]            push,
  input  logic [SOURCES-1:0][2:0]       push_bank,
  input  logic [SOURCES-1:0][WIDTH-1:0] push_data,
  input  logic [4:0]                    slot_free,      // bank port free for a write in the next cycle
  output logic [4:0]                    write_valid,
  output logic [4:0][WIDTH-1:0]         write_data,
  output logic                          empty
);

  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int DEPTH = 6;                    // slots queued for one bank
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [SLOTS-1:0]                        stored;
  logic [WIDTH-1:0]                        store [SLOTS];
  logic [SLOT_WIDTH-1:0]                   queue [5][DEPTH];
  logic [POINTER_WIDTH-1:0]                read_pointer [5];
  logic [POINTER_WIDTH-1:0]                write_pointer [5];
  logic [COUNT_WIDTH-1:0]                  count [5];
  logic [SLOT_WIDTH-1:0]                   head_slot [5];   // queue[bank][read_pointer[bank]], kept as a register

  function automatic logic [POINTER_WIDTH-1:0] step(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + POINTER_WIDTH'(1);
  endfunction

  // HEADS
  // A bank writes its oldest stored entry. Pushes are stored first, so an
  // entry leaves one cycle after it arrives at the earliest.
  logic [4:0]       head_stored;
  logic [SLOTS-1:0] released;

  always_comb begin
    released = '0;
    for (int bank = 0; bank < 5; bank++) begin
      head_stored[bank] = (count[bank] != '0);
      write_valid[bank] = head_stored[bank];
      write_data[bank] = store[head_slot[bank]];
      if (head_stored[bank] && slot_free[bank]) begin
        released[head_slot[bank]] = 1'b1;
      end
    end
  end

  // SLOT ALLOCATION
  // Each push takes a free slot, in source order.
  logic [SOURCES-1:0]                 allocate;
  logic [SOURCES-1:0][SLOT_WIDTH-1:0] slot;
  logic [SOURCES-1:0][SLOTS-1:0]      slot_hot;
  logic [SLOTS-1:0]                   claimed;
  logic                               full;

  // The free slots come from registers alone, so only the rank of each
  // push among this cycle's pushes waits for the lanes. Each rank's slot is
  // also kept one-hot, and the store's write selects are built from those.
  logic [SOURCES-1:0][SLOT_WIDTH-1:0] free_slot;
  logic [SOURCES-1:0][SLOTS-1:0]      free_hot;
  logic [SOURCES-1:0]                 free_found;

  always_comb begin
    logic [SLOTS-1:0] taken;
    taken = '0;
    for (int rank = 0; rank < SOURCES; rank++) begin
      logic found;
      found = 1'b0;
      free_slot[rank] = '0;
      free_hot[rank] = '0;
      for (int index = 0; index < SLOTS; index++) begin
        if (!found && !stored[index] && !taken[index]) begin
          found = 1'b1;
          free_slot[rank] = SLOT_WIDTH'(index);
          free_hot[rank][index] = 1'b1;
        end
      end
      free_found[rank] = found;
      taken = taken | free_hot[rank];
    end
  end

  always_comb begin
    logic [2:0] rank;
    claimed = '0;
    full = 1'b0;
    rank = '0;
    for (int source = 0; source < SOURCES; source++) begin
      allocate[source] = push[source];
      slot[source] = free_slot[rank];
      slot_hot[source] = push[source] ? free_hot[rank] : '0;
      claimed = claimed | slot_hot[source];
      if (push[source]) begin
        if (!free_found[rank]) begin
          full = 1'b1;
        end
        rank = rank + 3'd1;
      end
    end
  end

  // BANK QUEUES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      for (int bank = 0; bank < 5; bank++) begin
        count[bank] <= '0;
        read_pointer[bank] <= '0;
        write_pointer[bank] <= '0;
      end
    end else if (clear) begin
      stored <= '0;
      for (int bank = 0; bank < 5; bank++) begin
        count[bank] <= '0;
        read_pointer[bank] <= '0;
        write_pointer[bank] <= '0;
      end
    end else begin
      stored <= (stored & ~released) | claimed;
      for (int bank = 0; bank < 5; bank++) begin
        logic [1:0] added;
        added = '0;
        for (int source = 0; source < SOURCES; source++) begin
          if (allocate[source] && push_bank[source] == 3'(bank)) begin
            added = added + 2'd1;
          end
        end
        count[bank] <= count[bank] + COUNT_WIDTH'(added) - COUNT_WIDTH'(head_stored[bank] && slot_free[bank]);
        if (head_stored[bank] && slot_free[bank]) begin
          read_pointer[bank] <= step(read_pointer[bank]);
        end
        if (added == 2'd2) begin
          write_pointer[bank] <= step(step(write_pointer[bank]));
        end else if (added == 2'd1) begin
          write_pointer[bank] <= step(write_pointer[bank]);
        end
      end
    end
  end

  // The head after this cycle is the next queued slot, or the first slot
  // pushed now when the queue holds no other.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 5; bank++) begin
      logic                  pop;
      logic                  pushed;
      logic [SLOT_WIDTH-1:0] first_slot;
      pop = head_stored[bank] && slot_free[bank];
      pushed = 1'b0;
      first_slot = '0;
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (allocate[source] && push_bank[source] == 3'(bank)) begin
          pushed = 1'b1;
          first_slot = slot[source];
        end
      end
      if (pop && count[bank] >= COUNT_WIDTH'(2)) begin
        head_slot[bank] <= queue[bank][step(read_pointer[bank])];
      end else if ((pop || count[bank] == '0) && pushed) begin
        head_slot[bank] <= first_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      logic [WIDTH-1:0] data;
      data = '0;
      for (int source = 0; source < SOURCES; source++) begin
        data = data | (push_data[source] & {WIDTH{slot_hot[source][index]}});
      end
      if (claimed[index]) begin
        store[index] <= data;
      end
    end
    for (int bank = 0; bank < 5; bank++) begin
      logic second;
      second = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        if (allocate[source] && push_bank[source] == 3'(bank)) begin
          if (!second) begin
            queue[bank][write_pointer[bank]] <= slot[source];
            second = 1'b1;
          end else begin
            queue[bank][step(write_pointer[bank])] <= slot[source];
          end
        end
      end
    end
  end

  assign empty = !(|stored);

  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!full)
        else $error("factor bank write buffer overflow");
      for (int bank = 0; bank < 5; bank++) begin
        assert (int'(count[bank]) < DEPTH)
          else $error("factor bank write queue overflow");
      end
    end
  end

endmodule
