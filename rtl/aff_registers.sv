// Register port

module aff_registers import aff_pkg::*; (
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output logic cfg_filter_enable,
  output logic [7:0] cfg_window_min,
  output logic [3:0] cfg_neighbor_min,
  output logic [7:0] cfg_tick_divider,
  output logic [3:0] cfg_lock_at,
  output logic [3:0] cfg_unlock_at,
  input  logic [BANDS-1:0] stat_accepted,
  input  logic [BANDS-1:0] stat_suppressed,
  input  logic [BANDS-1:0] stat_invalid,
  input  logic [BANDS-1:0] stat_obs_dropped,
  input  logic clearing,
  input  logic mbist_done,
  input  logic [17:0] mbist_fail_flags
);

  logic access_valid;
  logic [9:0] access_address;
  logic access_write;
  logic access_done;
  logic access_error;

  logic request;
  logic acknowledge;
  logic [9:0] held_address;
  logic held_write;
  logic [31:0] held_write_data;
  logic [31:0] held_read_data;

  logic next_access;
  logic register_access;
  logic register_write;
  logic [9:0] register_address;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;

  // hclk side
  aff_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr_word     (haddr[11:2]),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .access_valid   (access_valid),
    .access_address (access_address),
    .access_write   (access_write),
    .access_done    (access_done),
    .access_error   (access_error)
  );

  aff_bridge_host u_bridge_host (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_rst_n        (core_rst_n),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (hwdata),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (hrdata),
    .request           (request),
    .held_address      (held_address),
    .held_write        (held_write),
    .held_write_data   (held_write_data),
    .acknowledge       (acknowledge),
    .held_read_data    (held_read_data)
  );

  // core_clk side
  aff_bridge_core u_bridge_core (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .request             (request),
    .held_address        (held_address),
    .held_write          (held_write),
    .held_write_data     (held_write_data),
    .acknowledge         (acknowledge),
    .held_read_data      (held_read_data),
    .next_access         (next_access),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  aff_register_file u_register_file (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .next_access         (next_access),
    .next_write          (held_write),
    .next_address        (held_address),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .cfg_filter_enable   (cfg_filter_enable),
    .cfg_window_min      (cfg_window_min),
    .cfg_neighbor_min    (cfg_neighbor_min),
    .cfg_tick_divider    (cfg_tick_divider),
    .cfg_lock_at         (cfg_lock_at),
    .cfg_unlock_at       (cfg_unlock_at),
    .stat_accepted       (stat_accepted),
    .stat_suppressed     (stat_suppressed),
    .stat_invalid        (stat_invalid),
    .stat_obs_dropped    (stat_obs_dropped),
    .clearing            (clearing),
    .mbist_done          (mbist_done),
    .mbist_fail_flags    (mbist_fail_flags)
  );

endmodule
