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
  localparam int DEBT_BITS = TIMESTAMP_BITS + 1;
  localparam int HOLD_BITS = 8;
  localparam logic [DEBT_BITS-1:0] TAKE_DEBT = DEBT_BITS'(SCRUB_TAKE_MICROSECONDS);

  logic [3:0][WAIT_BITS-1:0]     wait_slots;
  logic [3:0][DEBT_BITS-1:0]     debt;
  logic [3:0][DEBT_BITS-1:0]     debt_paid;
  logic [3:0]                    due;
  logic [3:0]                    urgent;
  logic [3:0]                    owed;
  logic                          jump;
  logic [3:0]                    rewrite;
  logic [3:0]                    cancel;

  // Each bank's debt is the forward movement of the wait time (the time unit's advance) that its
  // scrubs have not yet paid for, whole, jumps included. A scrub pays for 42 us of it. A bank that
  // owes 42 us is urgent; a debt of 256 us or more, or an advance of 256 us or more in this slot,
  // holds the next slot for scrubs, so that no event is taken while a bank owes 512 us.
  for (genvar b = 0; b < 4; b++) begin : g_due
    assign due[b] = wait_slots[b][WAIT_BITS-1];
    assign urgent[b] = (debt[b] >= TAKE_DEBT);
    assign owed[b] = (debt[b][DEBT_BITS-1:HOLD_BITS] != '0);
    assign issue[b] = read_half && enable && !event_banks[b] && (due[b] || urgent[b]) && !rewrite[b];
    assign debt_paid[b] = !issue[b] ? debt[b] : (urgent[b] ? debt[b] - TAKE_DEBT : '0);
  end

  assign jump = (advance[TIMESTAMP_BITS-1:HOLD_BITS] != '0);

  // Take the next input slot for an urgent bank that this slot's event reads, and while debts
  // are high. Held slots leave every bank free, so each owing bank is scrubbed every other slot.
  assign take = read_half && enable && (((urgent & ~issue) != '0) || (owed != '0) || jump);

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

  // Count slots since each bank's last scrub, and its debt. When an event is taken no debt
  // reaches 512 us, and that event's reload adds at most 16383 us, so the debt stays below
  // 2^15 without a limit.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wait_slots <= '0;
      debt <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (!enable) begin
          wait_slots[b] <= '0;
          debt[b] <= '0;
        end else begin
          if (issue[b]) begin
            wait_slots[b] <= '0;
          end else if (!read_half && !due[b]) begin
            wait_slots[b] <= wait_slots[b] + 1'b1;
          end
          debt[b] <= debt_paid[b] + DEBT_BITS'(advance);
        end
      end
    end
  end

endmodule
