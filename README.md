# Esterhazy-CMP

Esterhazy-CMP is the adaptive LZ4 compression engine of a 400 GbE SmartNIC, implemented in ASAP7 at 1.25 GHz. A top level (`esterhazy_cmp`) cuts a 512-bit AXI4-Stream of up to six interleaved input slots into blocks of up to 4 KB, chooses each block's level (fast, normal or deep) from the DMA queue depth and the engine's last compressed size, and hands the block to one of six placements of a hardened engine partition (`lz4_engine`). Each engine hashes eight positions a cycle into a 16-macro dictionary, selects matches in a one-cycle loop, extends them against a 4 KB history ring and writes the LZ4 block format. An output sequencer merges the engines' blocks onto a 512-bit AXI4-Stream tagged with `m_axis_tdest`, and an AHB-Lite slave on its own clock holds the thresholds and counters.

![Routed top level with its six engines](runs/esterhazy_cmp.png)

**Status: not signed off.** Both levels are routed to GDS with no router violation. The engine's whole sign-off run gives SIGNOFF OPEN, with every check passing but the listed block-cycle goal; the top's whole run (on T21) gives SIGNOFF FAIL: 26 checks pass, static IR drop (12.7% against 2.5%) and DRC (M4.W.3 and M4.S.2) fail, and levels stays open while the engine is open. T22 meets timing flat at +5.0 / +3.5 ps. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column: E14 and T19 are the layout runs (T21 and T22, after the output-slice change of 77dceb0, are in `runs/signoff_top_whole.rst`) of both levels after the scan-reorder fix (table in `runs/README.rst`, records in `runs/signoff_engine_whole.rst` and `runs/top_output_ready.rst`); "flat" is `make flat` on those layouts (`runs/flat_timing.rst` describes the script); "sign-off" is the sign-off command. The RTL was frozen at commit ef8dce2.

| target | limit | engine (`lz4_engine`) | top (`esterhazy_cmp`) | run |
| --- | --- | --- | --- | --- |
| setup slack at SS, func, 0.8 ns, after placement | about -40 ps or better | +14.2 ps | +49.8 ps | E12, T17 (placement stage) |
| setup slack at SS, func, routed and extracted | >= 0 | +18.9 ps | +5.0 ps (T22); sign-off +12.5 ps (T21) | E14, T22, sign-off on T21 |
| hold slack at FF, routed | >= 0 | +5.3 ps | +5.6 ps | E14, T19 |
| flat setup / hold across the hierarchy | >= 0 | | +5.0 / +3.5 ps | flat on E14 and T22 |
| clock insertion to every flop and macro clock pin | <= 650 ps | 205 to 223 ps from the engine's pin (E14) | 490.9 ps | flat on E14 and T22 |
| clock skew, flat | <= 120 ps | | 81.1 ps | flat on E14 and T22 |
| block done within | <= 528 cycles | 931 (524 to 527 for the 21 blocks that follow no long literal run; listed miss) | | bench, workload run |
| input rate | >= 40,000 B/kcycle | | 47,190 | bench, workload run |
| cells (plan 42,000 / 30,000) | | 41,298 synthesized, 47,774 routed | 41,342 synthesized, 57,542 routed | synthesis, E14, T19 |
| `POSITIONS` | 4 to 8 | 8, the only value that meets 528 cycles | | |
| utilization | 58% at start | 58% (core 172.8 x 125.3 um), 60.8% routed | | E14 |
| die aspect | about 2:1 | | 567.6 x 306.7 um, 1.85:1 (reason in the plan) | T17 |
| channels between engines | <= 10 um | | 5.4 um | T17 |
| router DRC | 0 | 0 | 0 | E14, T19 |
| SLVT share | <= 32% | 18.6% | 9.7% | E14, T19 |
| equivalence of the routed netlist | proved | sign-off equiv passes | sign-off equiv passes | sign-off `--only equiv` on E14 and T19 |
| whole sign-off | SIGNOFF PASS | OPEN: 27 checks pass, the block-cycle goal is listed | FAIL: 26 pass; ir and drc fail (listed); levels open | sign-off on E14 and T21 |
| static IR drop | 0.5% / 2.5% | 0.34% (estimate: typical-only macro view) | 12.7% (listed miss) | sign-off on E14 and T21 |
| mutants caught (all / control) | 26 of 30, 14 of 20 | 28 / 20 | 26 / 18 | sign-off mutants |
| coverage | 90% of lines and branches | passes | passes | sign-off coverage |

## What is open

- Block cycles: a block that follows a literal run of 256 bytes or more on the same engine waits for the run's literals to drain (design review row C2), so the workload's largest span is 931 cycles against 528. Storage for a whole block's sequences would cost more than the engine's logic.
- The output slice was changed after the freeze (77dceb0) so that m_axis_tready only selects between prepared values; the top then met timing (T21, T22). T22, the last layout, has not had a whole sign-off run; the whole run was on T21.
- The top's static IR drop is 12.7% against 2.5% (sign-off on T21); the cause is not yet found.
- The top's DRC fails M4.W.3 (7,431 markers, on the engine's via cells over the register files' supply pins, which have no drawn layout) and M4.S.2 (50 markers, not yet looked at). The engine's own run passed drc on the windows it drew.
- The project's own equivalence proof is undecided on the engine (the gated storage entries have no reset, and the proof finds no relation between the registers); the sign-off command's equivalence check passes on both routed levels.
- The margin revision (the functional ECO after the freeze) is not started.

## Using the repository

The test command, which CI calls, is

    make ci

It runs the sign-off command's function checks (`lock,design,bench` and the mutants) at both levels, synthesis and the layout flow at full size through detailed routing at both levels, the sign-off command's early constraint check on each placed level, the floorplan and scan check, the SLVT count and the equivalence proof of the last netlist against the RTL. It ends with a line `N passed, M failed`. `make signoff` rebuilds every level from this checkout to GDS and runs the sign-off command and the project's own checks (four-state simulation, scan shift through every chain, port traces). `make -n signoff` lists the steps.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, KLayout, Python 3 and the ASAP7 kit under `$PDK_ROOT` and `$FLOW_HOME`. Everything specific to those four tools lives in `tools/`.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | engine and top testbenches, macro model |
| `model/` | reference model (Python) and vector generator |
| `tests/cases/` | generated vectors and the engines' reference port traces |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per stage and per level, and their make rules |
| `scripts/` | scan, floorplan, SLVT, four-state, scan-shift and port-trace checks |
| `signoff/` | sign-off configurations, locked limits and known misses |
| `doc/` | plan, interface, compression rules, design review |
| `runs/` | table of runs, run records, layout pictures |
| `tools/` | tool-specific make include, synthesis script, versions |
