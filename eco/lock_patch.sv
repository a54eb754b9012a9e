// Lock hysteresis at the routed top's register boundary

module aff_lock_patch (
  input  logic       core_clk,
  input  logic       stored_clock,
  input  logic       core_rst_n,

  // Estimator
  input  logic [3:0] next_confidence,
  input  logic       estimator_ready,
  input  logic       bist_seen,
  input  logic       mbist_en,
  input  logic       mbist_active,
  input  logic       fetched_hit,
  input  logic       write_lock,
  input  logic       state_lock,
  output logic       next_write_lock,

  // Register file
  input  logic       register_access,
  input  logic       register_write,
  input  logic [9:0] register_address,
  input  logic [7:0] register_write_data,
  input  logic [7:0] next_read_data,
  output logic [7:0] next_held_read_data
);

  localparam logic [9:0] LOCK_ADDRESS = 10'h006;

  logic [3:0] cfg_lock_at;
  logic [3:0] cfg_unlock_at;
  logic       stored_lock;
  logic       lock_selected;
  logic       sweeping;
  logic       current_lock;

  assign lock_selected = register_access && (register_address == LOCK_ADDRESS);

  // LOCK register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_lock_at <= 4'd4;
      cfg_unlock_at <= 4'd4;
    end else if (lock_selected && register_write) begin
      cfg_lock_at <= register_write_data[3:0];
      cfg_unlock_at <= register_write_data[7:4];
    end
  end

  // Read LOCK in place of the counters' zero
  assign next_held_read_data = lock_selected ? {cfg_unlock_at, cfg_lock_at} : next_read_data;

  // State A bit 18, registered with the rest of the fetched state
  always_ff @(posedge stored_clock) begin
    stored_lock <= state_lock;
  end

  // The write register loads final_confidence unless the sweep runs. The sweep
  // register holds ready, the inverse of sweep_pending.
  assign sweeping = !estimator_ready && !(mbist_en && (!bist_seen || mbist_active));
  assign current_lock = fetched_hit ? write_lock : stored_lock;
  assign next_write_lock = !sweeping
    && ((next_confidence >= cfg_lock_at) || (current_lock && (next_confidence >= cfg_unlock_at)));

endmodule
