# Esterhazy-CMP

Esterhazy-CMP is the adaptive LZ4 compression engine of a 400 GbE SmartNIC, implemented in ASAP7 at 1.25 GHz. A top level (`esterhazy_cmp`) cuts a 512-bit AXI4-Stream of up to six interleaved input slots into blocks of up to 4 KB, chooses each block's level (fast, normal or deep) from the DMA queue depth and the engine's last compressed size, and hands the block to one of six placements of a hardened engine partition (`lz4_engine`). Each engine hashes eight positions a cycle into a 16-macro dictionary, selects matches in a one-cycle loop, extends them against a 4 KB history ring and writes the LZ4 block format. An output sequencer merges the engines' blocks onto a 512-bit AXI4-Stream tagged with `m_axis_tdest`, and an AHB-Lite slave on its own clock holds the thresholds and counters.

![Routed top level with its six engines](runs/esterhazy_cmp.png)

**Status: not signed off.** Both levels are routed to GDS with no router violation. The engine's whole sign-off run (E16) gives SIGNOFF OPEN, with every check passing but the listed block-cycle goal; the top's whole run (T27) gives SIGNOFF OPEN: 27 checks pass, DRC included, and the static IR drop (5.74% against 2.5%, a 'tool:' row: sign-off draws each engine's current on its centre line; the project's own estimate with the current spread reads 1.46% at worst) and levels (open while the engine is open) are listed. T27 meets timing flat at +6.6 / +0.3 ps. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column: E16 and T27 are the last layout runs of both levels (table in `runs/README.rst`, record in `runs/top_drop_and_m4.rst`; earlier runs in `runs/signoff_engine_whole.rst`, `runs/top_output_ready.rst` and `runs/signoff_top_whole.rst`); "flat" is `make flat` on those layouts (`runs/flat_timing.rst` describes the script); "sign-off" is the sign-off command. The RTL was frozen at commit ef8dce2.

| target | limit | engine (`lz4_engine`) | top (`esterhazy_cmp`) | run |
| --- | --- | --- | --- | --- |
| setup slack at SS, func, 0.8 ns, after placement | about -40 ps or better | +14.2 ps | +49.8 ps | E12, T17 (placement stage) |
| setup slack at SS, func, routed and extracted | >= 0 | +15.4 ps; sign-off +21.8 ps | +6.6 ps; sign-off +20.5 ps | E16, T27, sign-off on E16 and T27 |
| hold slack at FF, routed | >= 0 | +5.2 ps; sign-off +5.2 ps | +7.1 ps; sign-off +7.0 ps | E16, T27, sign-off on E16 and T27 |
| flat setup / hold across the hierarchy | >= 0 | | +6.6 / +0.3 ps | flat on E16 and T27 |
| clock insertion to every flop and macro clock pin | <= 650 ps | 205 to 223 ps from the engine's pin (E14) | 471.4 ps | flat on E16 and T27 |
| clock skew, flat | <= 120 ps | | 76.8 ps | flat on E16 and T27 |
| block done within | <= 528 cycles | 931 (524 to 527 for the 21 blocks that follow no long literal run; listed miss) | | bench, workload run |
| input rate | >= 40,000 B/kcycle | | 47,190 | bench, workload run |
| cells (plan 42,000 / 30,000) | | 41,278 synthesized, 47,825 routed | 41,044 synthesized, 56,501 routed | synthesis, E16, T27 |
| `POSITIONS` | 4 to 8 | 8, the only value that meets 528 cycles | | |
| utilization | 58% at start | 58% (core 172.8 x 125.3 um), 60.8% routed | | E16 |
| die aspect | about 2:1 | | 584.9 x 306.7 um, 1.91:1 (reason in the plan) | T27 |
| channels between engines | <= 10 um | | 5.4 um | T17 |
| router DRC | 0 | 0 | 0 | E16, T27 |
| SLVT share | <= 32% | 18.2% | 6.9% | `make slvt` on E16 and T27 |
| equivalence of the routed netlist | proved | sign-off equiv passes; own proof passes (38 s) | sign-off equiv passes; own proof passes (27 s) | sign-off on E16 and T27; `make equivalence` on E16 and T27 at 570901f |
| whole sign-off | SIGNOFF PASS | OPEN: 27 checks pass, the block-cycle goal is listed | OPEN: 27 checks pass; ir (tool: rows) and levels (the engine is open) are listed | sign-off on E16 and T27 |
| static IR drop | 0.5% / 2.5% | 0.34% (estimate: typical-only macro view) | sign-off 5.74% (listed, tool: each engine's current drawn on its centre line); own estimate with the current spread 1.04% VDD, 1.46% VSS | sign-off on E16 and T27; `make ir-spread` on T27 |
| mutants caught (all / control) | 26 of 30, 14 of 20 | 28 / 20 | 26 / 18 | sign-off mutants |
| coverage | 90% of lines and branches | passes | passes | sign-off coverage |

## What is open

- Block cycles: a block that follows a literal run of 256 bytes or more on the same engine waits for the run's literals to drain (design review row C2), so the workload's largest span is 931 cycles against 528. Storage for a whole block's sequences would cost more than the engine's logic.
- The output slice was changed after the freeze (77dceb0) so that m_axis_tready only selects between prepared values; the top then met timing (T21 onwards).
- Static IR drop at the top, a 'tool:' row in `signoff/pending`: sign-off draws each engine's 188 mW in at the middle of each of its 25 M6 supply pin shapes, all on the engine's centre line, and reads 5.74% (VDD) and 4.94% (VSS) on T27. The project's own estimate stands in (`make ir-spread`, `scripts/ir_spread/`): the same analysis in OpenROAD with the engine's pins cut into 5.4 um pieces, so that its current enters over its area, reads 1.04% (VDD) and 1.46% (VSS) on T27 against 2.5%, and with the pins whole it gives sign-off's figure within 1 mV (record `runs/top_drop_and_m4.rst`). It leaves out the engine's own grid (0.34% in the engine's sign-off).
- Flat hold is thin: +0.3 ps on T27, on stream inputs into the ingress registers.
- The margin revision (the functional ECO after the freeze) has its RTL and testbench patches in `eco/`, applied by `make margin-rtl` to a copy in `build/margin`, its design descriptions and sign-off configurations (`signoff/*_margin.toml`), and passes its benches and the port-trace comparison at margin 1 (record `runs/margin_revision.rst`). Its ECO on the frozen layouts is not started, so its layout checks and whole sign-off runs are still to come.

## Using the repository

The test command, which CI calls, is

    make ci

It runs the sign-off command's function checks (`lock,design,bench`, coverage and the mutants) at both levels, synthesis and the layout flow at full size through detailed routing at both levels, the sign-off command's early constraint check on each placed level, the floorplan and scan check, the SLVT count and the equivalence proof of the last netlist against the RTL. It ends with a line `N passed, M failed`. `make signoff` rebuilds every level from this checkout to GDS and runs the sign-off command and the project's own checks (four-state simulation, scan shift through every chain, port traces, flat timing, and the static drop with the engines' current spread, which stands in for sign-off's ir at the top). `make -n signoff` lists the steps. `make handoff` gathers each level's hand-off views from the routed layouts (GDS, abstract LEF, the final netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode) into `build/handoff/base/LEVEL/` with a `manifest.tsv` of sizes, checksums and the commit. It builds no layout and fails where a view is missing or empty.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, KLayout, Python 3 and the ASAP7 kit under `$PDK_ROOT` and `$FLOW_HOME`. Everything specific to those four tools lives in `tools/`.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | engine and top testbenches, macro model |
| `model/` | reference model (Python) and vector generator |
| `tests/cases/` | generated vectors and the engines' reference port traces |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per stage and per level, and their make rules |
| `scripts/` | scan, floorplan, SLVT, four-state, scan-shift, port-trace, flat-timing and spread-drop checks |
| `signoff/` | sign-off configurations, locked limits and known misses |
| `doc/` | plan, interface, compression rules, design review |
| `runs/` | table of runs, run records, layout pictures |
| `tools/` | tool-specific make include, synthesis script, versions |
