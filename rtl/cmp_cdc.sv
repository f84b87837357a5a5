// Crossings between the core and the register bus: thresholds to clk, counter copies to hclk.
module cmp_cdc #(
  parameter logic [66:0] THRESHOLD_RESET = '0
) (
  input  logic          clk,
  input  logic          core_reset_n,         // rst_n synchronized to clk
  input  logic          hclk,
  input  logic          bus_reset_n,          // hresetn synchronized to hclk
  input  logic          rst_n,
  input  logic          hresetn,

  // THRESHOLDS
  input  logic [66:0]   bus_thresholds,
  output logic [66:0]   core_thresholds,
  output logic          core_thresholds_changed,
  output logic          core_thresholds_valid,  // a copy has arrived since rst_n

  // COUNTERS
  input  logic [191:0]  core_counters,
  output logic [191:0]  bus_counters
);

  // RESETS OF THE HANDSHAKES
  logic         bus_reset_in_core_n;
  logic         core_reset_in_bus_n;
  logic         bus_reset_sync_in_core_n;
  logic         core_reset_sync_in_bus_n;
  logic         core_both_reset;
  logic         bus_both_reset;
  logic         core_reset_due;
  logic         core_reset_owed;          // a reset of rst_n has yet to raise its request
  logic         core_reset_claimed;       // this reset of rst_n has raised its request
  logic         core_reset_raise;
  logic         core_reset_request;       // the hclk half is held in reset until it answers
  logic         core_reset_request_bus;
  logic         core_reset_seen;
  logic         bus_reset_due;
  logic         bus_reset_owed;
  logic         bus_reset_claimed;
  logic         bus_reset_raise;
  logic         bus_reset_request;
  logic         bus_reset_request_core;
  logic         bus_reset_seen;
  logic         core_side_reset_n;
  logic         bus_side_reset_n;

  // THRESHOLD HANDSHAKE
  logic         threshold_request;
  logic         threshold_acknowledge_bus;
  logic         threshold_start;
  logic         threshold_first;          // the first copy after a reset always counts as a change
  logic [66:0]  threshold_held;
  logic         threshold_held_changed;
  logic         threshold_request_core;
  logic         threshold_acknowledge;
  logic         threshold_load;
  logic         threshold_loaded;
  logic         core_changed;

  // COUNTER HANDSHAKE
  logic         counter_request;
  logic         counter_acknowledge_core;
  logic         counter_start;
  logic [191:0] counter_held;
  logic         counter_request_bus;
  logic         counter_acknowledge;
  logic         counter_load;

  // RESETS
  // Each half of a handshake is held in reset while either reset is asserted, so that the
  // request and acknowledge toggles always start again from the same state. Each reset pin is
  // also synchronized into the other domain.
  cmp_reset_sync u_bus_reset_in_core (
    .clk          (clk),
    .reset_pin_n  (hresetn),
    .reset_sync_n (bus_reset_in_core_n)
  );

  cmp_reset_sync u_core_reset_in_bus (
    .clk          (hclk),
    .reset_pin_n  (rst_n),
    .reset_sync_n (core_reset_in_bus_n)
  );

  // Each domain's synchronized reset is also synchronized into the other domain. It holds the
  // other half in reset until the domain's own flops have left theirs, so that a half that the
  // other reset's pin synchronizer releases early, or whose request a reset of both domains has
  // cleared, cannot leave reset before this domain's flops have taken their reset.
  cmp_reset_sync u_bus_side_reset_in_core (
    .clk          (clk),
    .reset_pin_n  (bus_reset_n),
    .reset_sync_n (bus_reset_sync_in_core_n)
  );

  cmp_reset_sync u_core_side_reset_in_bus (
    .clk          (hclk),
    .reset_pin_n  (core_reset_n),
    .reset_sync_n (core_reset_sync_in_bus_n)
  );

  assign core_both_reset = !core_reset_n && !bus_reset_in_core_n;
  assign bus_both_reset = !bus_reset_n && !core_reset_in_bus_n;

  // RESET REQUESTS
  // A pulse may span edges of its own clock and none of the other, which the pin synchronizer
  // then misses. So each reset also raises a request, once per reset and only from an idle
  // handshake. The request holds the other half in reset until it is withdrawn there, and its
  // own half until the answer has been withdrawn too: the answer rises only after the other
  // half's synchronizer has the request, the request falls only after the answer, and the
  // other half leaves reset only after the request has fallen there, one edge or more after its
  // flops took their reset. So neither half leaves reset before the other half's flops have
  // taken theirs, at any ratio of the clocks. A reset that lasts the whole handshake ends it
  // inside the reset and delays nothing. While both domains are in reset each half is held by
  // its own reset, and the requests return to idle.
  assign core_reset_due = !core_reset_n && !core_reset_claimed;
  assign core_reset_raise = (core_reset_owed || core_reset_due) && !core_reset_request && !core_reset_seen;

  always_ff @(posedge clk) begin
    if (core_both_reset) begin
      core_reset_owed <= 1'b0;
      core_reset_claimed <= 1'b1;
      core_reset_request <= 1'b0;
    end else begin
      core_reset_owed <= (core_reset_owed || core_reset_due) && !core_reset_raise;
      core_reset_claimed <= !core_reset_n && (core_reset_claimed || core_reset_raise);
      core_reset_request <= core_reset_raise || (core_reset_request && !core_reset_seen);
    end
  end

  cmp_sync u_core_reset_request_sync (
    .clk      (hclk),
    .reset_n  (!bus_both_reset),
    .async_in (core_reset_request),
    .sync_out (core_reset_request_bus)
  );

  cmp_sync u_core_reset_seen_sync (
    .clk      (clk),
    .reset_n  (!core_both_reset),
    .async_in (core_reset_request_bus),
    .sync_out (core_reset_seen)
  );

  assign bus_reset_due = !bus_reset_n && !bus_reset_claimed;
  assign bus_reset_raise = (bus_reset_owed || bus_reset_due) && !bus_reset_request && !bus_reset_seen;

  always_ff @(posedge hclk) begin
    if (bus_both_reset) begin
      bus_reset_owed <= 1'b0;
      bus_reset_claimed <= 1'b1;
      bus_reset_request <= 1'b0;
    end else begin
      bus_reset_owed <= (bus_reset_owed || bus_reset_due) && !bus_reset_raise;
      bus_reset_claimed <= !bus_reset_n && (bus_reset_claimed || bus_reset_raise);
      bus_reset_request <= bus_reset_raise || (bus_reset_request && !bus_reset_seen);
    end
  end

  cmp_sync u_bus_reset_request_sync (
    .clk      (clk),
    .reset_n  (!core_both_reset),
    .async_in (bus_reset_request),
    .sync_out (bus_reset_request_core)
  );

  cmp_sync u_bus_reset_seen_sync (
    .clk      (hclk),
    .reset_n  (!bus_both_reset),
    .async_in (bus_reset_request_core),
    .sync_out (bus_reset_seen)
  );

  assign core_side_reset_n = core_reset_n && bus_reset_in_core_n && bus_reset_sync_in_core_n
                             && !bus_reset_request_core && !core_reset_owed && !core_reset_request
                             && !core_reset_seen;
  assign bus_side_reset_n = bus_reset_n && core_reset_in_bus_n && core_reset_sync_in_bus_n
                            && !core_reset_request_bus && !bus_reset_owed && !bus_reset_request
                            && !bus_reset_seen;

  // THRESHOLDS, HCLK SIDE

  cmp_sync u_threshold_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (bus_side_reset_n),
    .async_in (threshold_acknowledge),
    .sync_out (threshold_acknowledge_bus)
  );

  // A new copy starts as soon as the last one is acknowledged
  assign threshold_start = bus_side_reset_n && (threshold_acknowledge_bus == threshold_request);

  always_ff @(posedge hclk) begin
    if (!bus_side_reset_n) begin
      threshold_request <= 1'b0;
      threshold_first   <= 1'b1;
    end else if (threshold_start) begin
      threshold_request <= !threshold_request;
      threshold_first   <= 1'b0;
    end
  end

  // Held registers have no reset: they change only while no copy is in flight
  always_ff @(posedge hclk) begin
    if (threshold_start) begin
      threshold_held         <= bus_thresholds;
      threshold_held_changed <= threshold_first || (bus_thresholds != threshold_held);
    end
  end

  // THRESHOLDS, CLK SIDE

  cmp_sync u_threshold_request_sync (
    .clk      (clk),
    .reset_n  (core_side_reset_n),
    .async_in (threshold_request),
    .sync_out (threshold_request_core)
  );

  assign threshold_load = (threshold_request_core != threshold_acknowledge);

  always_ff @(posedge clk) begin
    if (!core_side_reset_n) begin
      threshold_acknowledge <= 1'b0;
    end else begin
      threshold_acknowledge <= threshold_request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_thresholds <= THRESHOLD_RESET;
      core_changed    <= 1'b0;
    end else if (threshold_load) begin
      core_thresholds <= threshold_held;
      core_changed    <= threshold_held_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      threshold_loaded      <= 1'b0;
      core_thresholds_valid <= 1'b0;
    end else begin
      threshold_loaded <= threshold_load;
      if (threshold_load) begin
        core_thresholds_valid <= 1'b1;
      end
    end
  end

  assign core_thresholds_changed = threshold_loaded && core_changed;

  // COUNTERS, CLK SIDE

  cmp_sync u_counter_acknowledge_sync (
    .clk      (clk),
    .reset_n  (core_side_reset_n),
    .async_in (counter_acknowledge),
    .sync_out (counter_acknowledge_core)
  );

  assign counter_start = core_side_reset_n && (counter_acknowledge_core == counter_request);

  always_ff @(posedge clk) begin
    if (!core_side_reset_n) begin
      counter_request <= 1'b0;
    end else if (counter_start) begin
      counter_request <= !counter_request;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_start) begin
      counter_held <= core_counters;
    end
  end

  // COUNTERS, HCLK SIDE

  cmp_sync u_counter_request_sync (
    .clk      (hclk),
    .reset_n  (bus_side_reset_n),
    .async_in (counter_request),
    .sync_out (counter_request_bus)
  );

  assign counter_load = (counter_request_bus != counter_acknowledge);

  always_ff @(posedge hclk) begin
    if (!bus_side_reset_n) begin
      counter_acknowledge <= 1'b0;
    end else begin
      counter_acknowledge <= counter_request_bus;
    end
  end

  always_ff @(posedge hclk) begin
    if (!bus_side_reset_n) begin
      bus_counters <= '0;
    end else if (counter_load) begin
      bus_counters <= counter_held;
    end
  end

endmodule
