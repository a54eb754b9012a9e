// Map scrubber

module aff_band_scrubber
  import aff_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           read_half,
  input  logic                           enable,
  input  logic [3:0]                     event_banks,
  input  logic [TIMESTAMP_BITS-1:0]      advance,
  input  logic                           forward_valid,
  input  logic [1:0]                     forward_bank,
  input  logic [MAP_ADDR_BITS-1:0]       forward_address,
  output logic [3:0]                     issue,
  output logic [3:0][MAP_ADDR_BITS-1:0]  pointer,
  output logic [3:0]                     access,
  output logic [3:0]                     write,
  output logic                           take
);

  localparam int WAIT_BITS = $clog2(SCRUB_SPACING_SLOTS) + 1;
  localparam int SMALL_BITS = 8;
  localparam int ELAPSED_BITS = SMALL_BITS + 1;
  localparam int HOLD_BITS = 11;
  localparam logic [ELAPSED_BITS-1:0] TAKE = ELAPSED_BITS'(SCRUB_TAKE_MICROSECONDS);

  logic [3:0][WAIT_BITS-1:0]     wait_slots;
  logic [3:0][ELAPSED_BITS-1:0]  elapsed;
  logic [3:0][ELAPSED_BITS-1:0]  elapsed_next;
  logic [ELAPSED_BITS-1:0]       small_advance;
  logic [ELAPSED_BITS-1:0]       small_paid;
  logic [HOLD_BITS-1:0]          hold_slots;
  logic                          jump;
  logic                          holding;
  logic [3:0]                    due;
  logic [3:0]                    urgent;
  logic [3:0]                    owed;
  logic [3:0]                    rewrite;
  logic [3:0]                    cancel;

  // The wait time's forward movement (the time unit's advance) is paid for whole. An advance
  // below 256 us adds to each bank's elapsed time, of which a scrub pays 42 us: a bank that has
  // 42 us is urgent, and one that has 256 us holds the next slot. An advance of 256 us or more,
  // a jump, holds the next slot and (advance >> 4) + 30 slots after it, in which every bank is
  // free and is scrubbed every other slot: at least advance / 32 + 14 scrubs, enough to pay for
  // the jump at 38 us a scrub beside 12 scrubs for an elapsed time below 512 us.
  assign jump = (advance[TIMESTAMP_BITS-1:SMALL_BITS] != '0);
  assign small_advance = jump ? '0 : ELAPSED_BITS'(advance[SMALL_BITS-1:0]);
  assign small_paid = small_advance - TAKE;
  assign holding = (hold_slots != '0);

  for (genvar b = 0; b < 4; b++) begin : g_due
    assign due[b] = wait_slots[b][WAIT_BITS-1];
    assign urgent[b] = (elapsed[b] >= TAKE);
    assign owed[b] = elapsed[b][ELAPSED_BITS-1];
    assign issue[b] = read_half && enable && !event_banks[b] && (due[b] || urgent[b] || holding) && !rewrite[b];

    // One adder a bank: a scrub of an urgent bank adds the advance less 42 us (modulo 2^9, and
    // the elapsed time is at least 42 us), one of a bank that has less leaves the advance alone
    assign elapsed_next[b] = !issue[b] ? elapsed[b] + small_advance
                           : urgent[b] ? elapsed[b] + small_paid
                           : small_advance;
  end

  // Take the next input slot for an urgent bank that this slot's event reads, for a bank that has
  // 256 us, and for a jump and the slots that it holds
  assign take = read_half && enable && (((urgent & ~issue) != '0) || (owed != '0) || jump || holding);

  // Track each scrub to its rewrite
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access <= '0;
      rewrite <= '0;
    end else begin
      access <= issue;
      rewrite <= access;
    end
  end

  // Cancel the rewrite of a word that the write in flight updates
  always_ff @(posedge clock) begin
    for (int b = 0; b < 4; b++) begin
      cancel[b] <= forward_valid && (forward_bank == 2'(b)) && (forward_address == pointer[b]);
    end
  end

  assign write = rewrite & ~cancel;

  // Advance past a cancelled word too. The event write has refreshed it, and holding the
  // pointer there would stall the bank under a stream of writes to that word.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pointer <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (rewrite[b]) begin
          pointer[b] <= (pointer[b] == MAP_ADDR_BITS'(MAP_WORDS_USED - 1)) ? '0 : pointer[b] + 1'b1;
        end
      end
    end
  end

  // Count slots since each bank's last scrub, and its elapsed time. When an event is taken no
  // bank has 256 us, and no advance below 256 us adds more than 255 us, so the elapsed time stays
  // below 512 us without a limit. No event is taken while slots are held, so no jump comes then.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wait_slots <= '0;
      elapsed <= '0;
      hold_slots <= '0;
    end else if (!enable) begin
      wait_slots <= '0;
      elapsed <= '0;
      hold_slots <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (issue[b]) begin
          wait_slots[b] <= '0;
        end else if (!read_half && !due[b]) begin
          wait_slots[b] <= wait_slots[b] + 1'b1;
        end
        elapsed[b] <= elapsed_next[b];
      end
      if (jump) begin
        hold_slots <= HOLD_BITS'(advance[TIMESTAMP_BITS-1:4]) + HOLD_BITS'(30);
      end else if (read_half && holding) begin
        hold_slots <= hold_slots - 1'b1;
      end
    end
  end

endmodule
