// Reset pulses against the crossings alone (cmp_cdc with the top's two reset synchronizers).
//
// Each trial waits a random time, then pulls rst_n, hresetn or both low for a random time from
// a fraction of a clock period up to many cycles, with the two clocks at the periods given
// (+clk_ns, +hclk_ns). It checks, at every pulse:
//   - neither half of the crossings leaves reset before the other half's flops have taken a reset
//     after the pulse began (ORDER);
//   - the first register copy loaded after a pulse that either clock sampled low counts as a change
//     (FIRST_COPY);
//   - a copy arrives after every such pulse, and the core's copy then equals the registers (AGREE).
// It also reports the figures that the interface states: when a request ends inside a reset, when
// the core and the register slave agree after the later reset ends, and when counter reads give
// the core's counters again.
// Exits through $error on a failed check. Run by make cdc-reset-check.
`timescale 1ns/1ps
module cdc_reset_tb;

  real clk_ns;
  real hclk_ns;
  int  trials;
  int  seed;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_ns)) clk_ns = 0.8;
    if (!$value$plusargs("hclk_ns=%f", hclk_ns)) hclk_ns = 2.5;
    if (!$value$plusargs("trials=%d", trials)) trials = 2000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  initial begin
    #(0.001);
    forever begin
      #(clk_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      hclk = 1'b1;
      #(hclk_ns / 2.0);
      hclk = 1'b0;
      #(hclk_ns / 2.0);
    end
  end

  logic         core_reset_n;
  logic         bus_reset_n;
  logic [66:0]  bus_thresholds;
  logic [66:0]  core_thresholds;
  logic         core_thresholds_changed;
  logic         core_thresholds_valid;
  logic [191:0] core_counters;
  logic [191:0] bus_counters;

  localparam logic [66:0] RESET_VALUE = 67'h5_0000_0000_0000_0001;

  cmp_reset_sync u_core_reset (.clk(clk), .reset_pin_n(rst_n), .reset_sync_n(core_reset_n));
  cmp_reset_sync u_bus_reset (.clk(hclk), .reset_pin_n(hresetn), .reset_sync_n(bus_reset_n));

  cmp_cdc #(.THRESHOLD_RESET(RESET_VALUE)) dut (
    .clk                     (clk),
    .core_reset_n            (core_reset_n),
    .hclk                    (hclk),
    .bus_reset_n             (bus_reset_n),
    .rst_n                   (rst_n),
    .hresetn                 (hresetn),
    .bus_thresholds          (bus_thresholds),
    .core_thresholds         (core_thresholds),
    .core_thresholds_changed (core_thresholds_changed),
    .core_thresholds_valid   (core_thresholds_valid),
    .core_counters           (core_counters),
    .bus_counters            (bus_counters)
  );

  // The registers on hclk: the reset value under hresetn, else the value that the trial wrote.
  logic [66:0] register_value;
  always_ff @(posedge hclk) begin
    if (!bus_reset_n) bus_thresholds <= RESET_VALUE;
    else bus_thresholds <= register_value;
  end

  // The core's counters: 0 under rst_n, then counting every clk cycle
  always_ff @(posedge clk) begin
    if (!core_reset_n) core_counters <= '0;
    else core_counters <= core_counters + 1'b1;
  end

  // CHECKS AND FIGURES
  int  errors = 0;
  real pulse_start = -1.0;        // the current or last pulse's start
  real rst_rise = -1.0;           // the last rising edge of each pin
  real hrst_rise = -1.0;
  real core_half_reset_at = -1.0; // the last edge at which each half's flops took a reset
  real bus_half_reset_at = -1.0;
  bit  core_half_in_reset = 1'b1;
  bit  bus_half_in_reset = 1'b1;
  bit  core_sampled_low = 1'b0;   // this pulse was sampled low by clk, hclk
  bit  bus_sampled_low = 1'b0;
  bit  copy_owed = 1'b0;          // a first copy after the pulse is still to come
  bit  counters_owed = 1'b0;      // bus_counters still to follow the core after the pulse
  bit  copy_armed = 1'b0;         // the clk half has left reset for the last time: its next load is the first copy
  bit  counters_armed = 1'b0;
  int  kind = 0;                  // the last pulse: rst_n (0), hresetn (1) or both (2)
  real pulse_length = 0.0;        // its longest pin
  real max_agree_hclk[3] = '{0.0, 0.0, 0.0};    // from the later pin rise to the first copy in the core
  real max_counters_hclk[3] = '{0.0, 0.0, 0.0}; // from the later pin rise to the first counter copy at hclk
  real longest_delayed[3] = '{0.0, 0.0, 0.0};   // the longest pulse after which its own half left late
  int  pulses_late = 0;
  int  first_copies = 0;

  string pulse_text;
  function automatic void fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s (%s)", $realtime, what, pulse_text);
  endfunction

  function automatic real later_rise();
    return (rst_rise > hrst_rise) ? rst_rise : hrst_rise;
  endfunction

  // A half that leaves reset before the other half's flops have taken a reset after the pulse
  // began leaves early. The last exit of each half after a pulse must not be early (ORDER). An
  // early exit that a later entry into reset undoes is counted as a transient.
  bit  core_exit_early = 1'b0;
  bit  bus_exit_early = 1'b0;
  int  core_transients = 0;
  int  bus_transients = 0;

  // The first copy that the core loads after rst_n has acted sets core_thresholds_valid, so the
  // credits go out on it: it must be a copy started after the hclk half's reset (STALE)
  bit  core_reset_acted = 1'b0;
  bit  stale_armed = 1'b0;
  int  stale_loads = 0;

  always @(posedge clk) begin
    if (!rst_n) core_sampled_low = 1'b1;
    if (!core_reset_n) begin
      core_reset_acted = 1'b1;
      stale_armed = 1'b1;
    end else if (stale_armed && dut.threshold_load) begin
      stale_armed = 1'b0;
      if (!dut.threshold_held_changed || (dut.threshold_held !== register_value)) begin
        stale_loads++;
        fail("STALE: the first copy loaded after rst_n is not a change carrying the registers");
      end
    end
    if (!dut.core_side_reset_n) begin
      if (!core_half_in_reset && core_exit_early) core_transients++;
      core_exit_early = 1'b0;
      core_half_reset_at = $realtime;
      core_half_in_reset = 1'b1;
    end else if (core_half_in_reset) begin
      core_half_in_reset = 1'b0;
      core_exit_early = (pulse_start >= 0.0) && (bus_half_reset_at < pulse_start);
      if (!core_exit_early) copy_armed = copy_owed;
      // its own synchronizer alone lets it leave at the third clk edge after rst_n rises
      if ((kind == 0) && (rst_rise >= pulse_start) && ($realtime - rst_rise > 3.0 * clk_ns)
          && (pulse_length > longest_delayed[0]))
        longest_delayed[0] = pulse_length;
    end
    // the first copy that the core loads after its last exit from reset
    if (dut.threshold_load && core_reset_n && copy_armed && !core_half_in_reset) begin
      copy_owed = 1'b0;
      copy_armed = 1'b0;
      first_copies++;
      if (!dut.threshold_held_changed) fail("FIRST_COPY: the first copy after a reset does not count as a change");
      if (dut.threshold_held !== register_value) fail("AGREE: the first copy after a reset does not carry the registers");
      if (($realtime - later_rise()) / hclk_ns > max_agree_hclk[kind]) max_agree_hclk[kind] = ($realtime - later_rise()) / hclk_ns;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) bus_sampled_low = 1'b1;
    if (!dut.bus_side_reset_n) begin
      if (!bus_half_in_reset && bus_exit_early) bus_transients++;
      bus_exit_early = 1'b0;
      bus_half_reset_at = $realtime;
      bus_half_in_reset = 1'b1;
    end else if (bus_half_in_reset) begin
      bus_half_in_reset = 1'b0;
      bus_exit_early = (pulse_start >= 0.0) && (core_half_reset_at < pulse_start);
      if (!bus_exit_early) counters_armed = counters_owed;
      if ((kind == 1) && (hrst_rise >= pulse_start) && ($realtime - hrst_rise > 3.0 * hclk_ns)
          && (pulse_length > longest_delayed[1]))
        longest_delayed[1] = pulse_length;
    end
    if (dut.counter_load && counters_armed && !bus_half_in_reset) begin
      counters_owed = 1'b0;
      counters_armed = 1'b0;
      if (($realtime - later_rise()) / hclk_ns > max_counters_hclk[kind]) max_counters_hclk[kind] = ($realtime - later_rise()) / hclk_ns;
    end
  end

  // One pulse: rst_n (0), hresetn (1) or both (2), each pin low for its own length, hresetn
  // starting skew ns after rst_n in a pulse of both (before it where skew is negative). hresetn returns the registers to their reset value.
  task automatic pulse(input int which, input real core_length, input real bus_length, input real skew);
    pulse_start = $realtime;
    kind = which;
    pulse_length = (which == 0) ? core_length : (which == 1) ? bus_length
                   : ((core_length > bus_length) ? core_length : bus_length);
    pulse_text = $sformatf("pulse at %0t: %s, rst_n %0.3f ns, hresetn %0.3f ns, skew %0.3f ns", $realtime,
                           (which == 0) ? "rst_n" : (which == 1) ? "hresetn" : "both", core_length, bus_length, skew);
    core_sampled_low = 1'b0;
    bus_sampled_low = 1'b0;
    fork
      if (which != 1) begin
        #((which == 2 && skew < 0.0) ? -skew : 0.0);
        rst_n = 1'b0;
        #(core_length);
        rst_n = 1'b1;
        rst_rise = $realtime;
      end
      if (which != 0) begin
        #((which == 2 && skew > 0.0) ? skew : 0.0);
        hresetn = 1'b0;
        register_value = RESET_VALUE;
        #(bus_length);
        hresetn = 1'b1;
        hrst_rise = $realtime;
      end
    join
  endtask

  int unsigned state;
  function automatic int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction
  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'(next() % 100000) / 100000.0;
  endfunction

  initial begin
    int  which;
    real core_length;
    real bus_length;
    real settle;
    #(0.01);
    state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    register_value = RESET_VALUE;
    // power-on: both resets, long
    #(20 * hclk_ns);
    rst_n = 1'b1;
    hresetn = 1'b1;
    rst_rise = $realtime;
    hrst_rise = $realtime;
    kind = 2;
    #(40 * hclk_ns);
    for (int trial = 0; trial < trials; trial++) begin
      // a write, copied into the core before the pulse
      register_value = {3'(next()), 32'(next()), 32'(next())};
      #(10.0 * hclk_ns + uniform(0.0, 3.0 * hclk_ns));
      which = next() % 3;
      // each pin low across at least one edge of its own clock, as the interface asks; mostly
      // short pulses, which the other clock may miss, and some long ones
      if (next() % 4 == 0) begin
        core_length = uniform(clk_ns + 0.01, 30.0 * hclk_ns);
        bus_length = uniform(hclk_ns + 0.01, 30.0 * hclk_ns);
      end else begin
        core_length = uniform(clk_ns + 0.01, 2.0 * clk_ns);
        bus_length = uniform(hclk_ns + 0.01, 2.0 * hclk_ns);
      end
      pulse(which, core_length, bus_length, uniform(-2.0 * hclk_ns, 2.0 * hclk_ns));
      copy_owed = 1'b1;
      counters_owed = 1'b1;
      // wait until the handshakes are idle and the first copy is in
      settle = 0.0;
      while ((copy_owed || counters_owed || dut.core_reset_request || dut.core_reset_seen || dut.bus_reset_request
              || dut.bus_reset_seen || dut.core_reset_owed || dut.bus_reset_owed) && settle < 200.0 * hclk_ns) begin
        #(hclk_ns);
        settle += hclk_ns;
      end
      if (core_exit_early) fail("ORDER: the clk half left reset for the last time before the hclk half's flops took a reset");
      if (bus_exit_early) fail("ORDER: the hclk half left reset for the last time before the clk half's flops took a reset");
      if (copy_owed) fail("AGREE: no copy arrived after a reset pulse");
      if (counters_owed) fail("AGREE: no counter copy arrived after a reset pulse");
      copy_owed = 1'b0;
      counters_owed = 1'b0;
      core_exit_early = 1'b0;
      bus_exit_early = 1'b0;
    end
    $display("FIGURES clk_ns=%0.3f hclk_ns=%0.3f trials=%0d first_copies=%0d", clk_ns, hclk_ns, trials, first_copies);
    for (int k = 0; k < 3; k++) begin
      $display("FIGURES %s: max hclk cycles from the later pin's rise to the first copy in the core %0.2f, to the first counter copy at hclk %0.2f",
               (k == 0) ? "rst_n" : (k == 1) ? "hresetn" : "both", max_agree_hclk[k], max_counters_hclk[k]);
    end
    $display("FIGURES longest rst_n pulse after which the clk half left later than its own synchronizer lets it: %0.3f ns (%0.2f clk, %0.2f hclk)",
             longest_delayed[0], longest_delayed[0] / clk_ns, longest_delayed[0] / hclk_ns);
    $display("FIGURES longest hresetn pulse after which the hclk half left later than its own synchronizer lets it: %0.3f ns (%0.2f clk, %0.2f hclk)",
             longest_delayed[1], longest_delayed[1] / clk_ns, longest_delayed[1] / hclk_ns);
    $display("FIGURES early exits undone by a later entry: clk half %0d, hclk half %0d", core_transients, bus_transients);
    if (errors == 0) $display("CDC RESET PASS");
    else begin
      $display("CDC RESET FAIL errors=%0d", errors);
      $error("cdc reset check failed");
    end
    $finish;
  end

endmodule
