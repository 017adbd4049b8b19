// ============================================================================
// fifo_head.sv: result FIFO heads under input words that differ when idle
// ============================================================================

module fifo_head (
  input logic        clk,
  input logic        reset_in,
  input logic        push_in,
  input logic [31:0] data_original,
  input logic [31:0] data_mutant,
  input logic        ready_in
);

  // Both copies take the same push and pop_ready, each held for a whole
  // cycle as the tile's registers hold them. Their input words agree in the
  // cycles that push, and are free in every other cycle.
  logic        reset;
  logic        push;
  logic        pop_ready;
  logic [31:0] word_original;
  logic [31:0] word_mutant;
  logic [31:0] junk;
  logic [31:0] head_original;
  logic [31:0] head_mutant;

  always_ff @(posedge clk) begin
    reset         <= reset_in;
    push          <= push_in;
    pop_ready     <= ready_in;
    word_original <= data_original;
    junk          <= data_mutant;
  end

  assign word_mutant = push ? word_original : junk;

  result_fifo_copy fifo_original (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (word_original),
    .pop_ready (pop_ready),
    .head      (head_original)
  );

  result_fifo_copy fifo_mutant (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (word_mutant),
    .pop_ready (pop_ready),
    .head      (head_mutant)
  );

  // The control unit's own count of the words held, which sets res_valid.
  // The credit rule keeps it at 18 at most. The checks start after the first
  // reset.
  localparam int STORE_WORDS = 17;

  logic [4:0] held;
  logic       armed;

  initial armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      held  <= 5'd0;
      armed <= 1'b1;
    end else begin
      held <= held + 5'(push) - 5'(pop_ready && held != 5'd0);
    end
  end

  always_comb begin
    assume (!(push && !pop_ready && held >= 5'd18));
  end

  // Store slots that hold a word behind the head
  logic [4:0] read_slot;
  logic [4:0] write_slot;
  logic [4:0] distance [STORE_WORDS];
  logic [4:0] distance_write;

  assign read_slot  = fifo_original.read_slot;
  assign write_slot = fifo_original.write_slot;

  assign distance_write = write_slot >= read_slot ? write_slot - read_slot
                                                  : write_slot + 5'(STORE_WORDS) - read_slot;

  for (genvar slot = 0; slot < STORE_WORDS; slot++) begin : g_distance
    assign distance[slot] = 5'(slot) >= read_slot ? 5'(slot) - read_slot
                                                  : 5'(slot) + 5'(STORE_WORDS) - read_slot;
  end

  // The head check, and the invariants that make it inductive
  always_comb begin
    if (armed) begin
      assert (held <= 5'd18);
      assert (fifo_original.count == held && fifo_mutant.count == held);
      assert (fifo_mutant.read_slot == read_slot && fifo_mutant.write_slot == write_slot);
      assert (read_slot < 5'(STORE_WORDS) && write_slot < 5'(STORE_WORDS));
      if (held == 5'd0) begin
        assert (write_slot == read_slot);
      end else begin
        assert (held - 5'd1 == distance_write ||
                6'(held) - 6'd1 == 6'(distance_write) + 6'(STORE_WORDS));
        assert (head_original == head_mutant);
      end
      for (int slot = 0; slot < STORE_WORDS; slot++) begin
        if (held != 5'd0 && distance[slot] < held - 5'd1) begin
          assert (fifo_original.store[slot] == fifo_mutant.store[slot]);
        end
      end
    end
  end

endmodule
