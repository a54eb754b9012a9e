// Local time and event time

module aff_band_time
  import aff_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic [7:0]                 tick_divider,
  input  logic                       reload,
  input  logic [TIMESTAMP_BITS-1:0]  timestamp,
  output logic [TIME_BITS-1:0]       local_time,
  output logic [TIME_BITS-1:0]       event_time,
  output logic [TIME_BITS-1:0]       scrub_time,
  output logic [TIMESTAMP_BITS-1:0]  advance
);

  logic [7:0]                 count;
  logic [7:0]                 count_limit;
  logic [TIMESTAMP_BITS:0]    offset;
  logic [1:0]                 wrap_step;
  logic                       tick;
  logic [TIME_BITS-1:0]       event_lead;
  logic [TIME_BITS-1:0]       scrub_lag;
  logic                       scrub_follows;
  logic                       lag_short;
  logic [TIME_BITS-1:0]       wait_lead;

  // Extend the timestamp to the nearest local time
  assign offset = {1'b0, timestamp} - {1'b0, local_time[TIMESTAMP_BITS-1:0]};

  // Borrow from or carry into the upper bits across a timestamp wrap
  assign wrap_step = {offset[TIMESTAMP_BITS-1] & ~offset[TIMESTAMP_BITS], offset[TIMESTAMP_BITS-1] ^ offset[TIMESTAMP_BITS]};
  assign event_time = {local_time[TIME_BITS-1:TIMESTAMP_BITS] + wrap_step, timestamp};

  // Treat a divider of 0 as 1
  assign count_limit = (tick_divider == 8'd0) ? 8'd0 : tick_divider - 8'd1;

  assign tick = (count >= count_limit);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      local_time <= '0;
      count <= '0;
    end else if (reload) begin
      local_time <= event_time;
      count <= '0;
    end else if (tick) begin
      local_time <= local_time + TIME_BITS'(1);
      count <= '0;
    end else begin
      count <= count + 8'd1;
    end
  end

  // Keep the scrub time at the latest event time until the local time is 8192 us ahead of
  // it, then 8192 us behind the local time. The reload accepts a timestamp up to 8192 us
  // behind the local time, so no later event in time order is older than the scrub time.
  assign event_lead = event_time - scrub_time;
  assign scrub_lag = local_time - scrub_time;
  assign scrub_follows = tick && !scrub_lag[TIME_BITS-1] && (scrub_lag[TIME_BITS-2:TIMESTAMP_BITS-1] != '0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scrub_time <= '0;
    end else if (reload) begin
      if (!event_lead[TIME_BITS-1]) begin
        scrub_time <= event_time;
      end
    end else if (scrub_follows) begin
      scrub_time <= scrub_time + TIME_BITS'(1);
    end
  end

  // The scrubber's wait counts the forward movement, whole, of the wait time: the later of the
  // local time and the scrub time, but at most 4096 us ahead of the scrub time. A tick moves it
  // while the local time is less than 4096 us ahead of the scrub time, or while the scrub time
  // follows the local time. A reload of an event not behind the scrub time moves it to t, by at
  // most 16383 us (t - S: the event time is at most 8191 us ahead of the local time, and the scrub
  // time at most 8192 us behind it); a step back moves it by none.
  assign lag_short = !scrub_lag[TIME_BITS-1] && (scrub_lag[TIME_BITS-2:TIMESTAMP_BITS-2] == '0);
  // t - V from differences that the unit forms anyway: t - S, or t - L (the offset's low 14 bits,
  // signed, since the event time lies within 8192 us of the local time), or t - S - 4096
  assign wait_lead = scrub_lag[TIME_BITS-1] ? event_lead
                   : lag_short ? {{(TIME_BITS - TIMESTAMP_BITS){offset[TIMESTAMP_BITS-1]}}, offset[TIMESTAMP_BITS-1:0]}
                   : {event_lead[TIME_BITS-1:TIMESTAMP_BITS-2] - 1'b1, event_lead[TIMESTAMP_BITS-3:0]};

  always_comb begin
    if (!reload) begin
      advance = TIMESTAMP_BITS'(tick && (lag_short || scrub_follows));
    end else if (event_lead[TIME_BITS-1] || wait_lead[TIME_BITS-1]) begin
      advance = '0;
    end else begin
      advance = wait_lead[TIMESTAMP_BITS-1:0];
    end
  end

endmodule
