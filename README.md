# Esterhazy-CMP

Esterhazy-CMP is the adaptive LZ4 compression engine of a 400 GbE SmartNIC, implemented in ASAP7 at 1.25 GHz. A top level (`esterhazy_cmp`) cuts a 512-bit AXI4-Stream of up to six interleaved input slots into blocks of up to 4 KB, chooses each block's level (fast, normal or deep) from the DMA queue depth and the engine's last compressed size, and hands the block to one of six placements of a hardened engine partition (`lz4_engine`). Each engine hashes eight positions a cycle into a 16-macro dictionary, selects matches in a one-cycle loop, extends them against a 4 KB history ring and writes the LZ4 block format. An output sequencer merges the engines' blocks onto a 512-bit AXI4-Stream tagged with `m_axis_tdest`, and an AHB-Lite slave on its own clock holds the thresholds and counters.

![Routed top level (T28) with its six engines](runs/esterhazy_cmp_small.png)

**Status.** The engine is signed off: its whole sign-off run on E17 gives SIGNOFF PASS. The top's whole run on T28 gives SIGNOFF OPEN, with 28 checks passing and only the two static IR drop rows open. Those rows are 'tool:' rows in `signoff/pending`: sign-off draws each engine's current in on the engine's centre line. The project's own estimate with the current spread over each engine stands in for them and passes (0.75% VDD and 0.94% VSS against 2.5%, 1.09% and 1.28% with the engine's own drop against 3%). Flat timing across both levels passes in `func` and `shift`. The top is therefore not signed off by the sign-off command. The margin revision (the functional ECO after the freeze) is open, see below.

The RTL was frozen a second time at commit e015e0d. The first freeze (ef8dce2) missed the specification's 528 cycles a block after long literal runs (931 cycles in the workload run, design review row C2), and each engine now has two output lanes that take alternate blocks ("Output lanes" in the plan). The engines' port traces at the second freeze are the reference in `tests/cases/port_traces_lanes`; those of the first freeze stay in `tests/cases/port_traces`, and `runs/second_freeze_traces.rst` says where and why they differ.

## Targets and results

Figures come from the runs named in the last column. E17 and T28 are the last layout runs of both levels, from the RTL of e015e0d (record `runs/lanes_closure.rst`, table in `runs/README.rst`, stages in `runs/latest.rst`). "Sign-off" is the sign-off command's whole run on those layouts at commit 8a88223, "flat" is `make flat` on them, and the bench figures come from the sign-off runs' bench checks.

| target | limit | engine (`lz4_engine`) | top (`esterhazy_cmp`) | run |
| --- | --- | --- | --- | --- |
| setup slack at SS, func, after placement | about -40 ps or better | +4.6 ps | +45.7 ps | E17, T28 (placement stage) |
| setup slack at SS, routed and extracted | >= 0 | +18.5 ps; sign-off +24.3 ps | +4.9 ps; sign-off +15.3 ps | E17, T28; sign-off |
| hold slack at FF, routed | >= 0 | +7.1 ps; sign-off +6.9 ps | +6.5 ps; sign-off +6.5 ps | E17, T28; sign-off |
| flat setup / hold across the hierarchy, func and shift | >= 0 | | +9.2 / +3.6 ps | flat on E17 and T28 |
| clock insertion to every flop and macro clock pin | <= 650 ps | | 496.4 ps (clk), 177.7 ps (hclk) | flat on E17 and T28 |
| clock skew, flat | <= 120 ps | | 44.6 ps | flat on E17 and T28 |
| block done within, fast and normal | <= 528 cycles | 527 (workload and random runs) | | sign-off bench on E17 |
| input rate | >= 40,000 B/kcycle | | 47,087 | sign-off bench on T28 |
| cells | | 52,825 synthesized, 61,442 routed | 51,084 synthesized, 71,918 routed | synthesis, E17, T28 |
| `POSITIONS` | 4 to 8 | 8 | | |
| utilization | 58% at start | 58% (core 186.2 x 133.9 um), 61.8% routed | | E17 |
| die aspect | about 2:1 | | 624.7 x 339.1 um, 1.84:1 (reason in the plan) | T28 |
| channels between engines | <= 10 um | | 5.4 um | floorplan check on T28 |
| router DRC | 0 | 0 | 0 | E17, T28 |
| SLVT share | <= 32% | 17.0% | 6.9% | `make slvt` on E17 and T28 |
| equivalence of the routed netlist | proved | sign-off equiv passes; own proof passes | sign-off equiv passes; own proof passes | sign-off; `make equivalence` on E17 and T28 |
| whole sign-off | SIGNOFF PASS | PASS, 28 checks | OPEN: 28 checks pass, ir (tool: rows) listed | sign-off on E17 and T28 |
| static IR drop | 0.5% / 2.5% | 0.34% (estimate: typical-only macro view) | sign-off 5.08% VDD, 5.14% VSS (listed, tool:); own estimate with the current spread 0.75% / 0.94%, with the engine 1.09% / 1.28% | sign-off; `make ir-spread` on T28 |
| power | | 192.1 mW | 1,183.4 mW (each engine at its own run's figure) | sign-off |
| mutants caught (all / control) | 26 of 30, 14 of 20 | 26 / 20 on E17's sign-off run; 27 / 20 after the pause run | 28 / 18 on T28's run; 29 / 19 after the new top steps | sign-off mutants; `--only ...,mutants` runs |
| coverage | 90% of lines and branches | 99.6% / 98.5% | 99.5% / 98.9% | sign-off coverage |

## What is open

- Static IR drop at the top, the two 'tool:' rows in `signoff/pending`: sign-off draws each engine's 192 mW in at the middle of each of its 25 M6 supply pin shapes, all on the engine's centre line, and reads 5.08% (VDD) and 5.14% (VSS) on T28. The project's own estimate (`make ir-spread`, `scripts/ir_spread/`) runs the same analysis in OpenROAD with the engine's pins cut into 5.4 um pieces, so that the current enters over the engine's area. It reads 0.75% and 0.94% on T28, and with the pins whole it gives sign-off's figure within 1 mV (record `runs/top_drop_and_m4.rst`).
- Flat hold is +3.6 ps, on `m_axis_tready` into the output slice.
- Mutants left standing: engine 23 and 29, and 26, whose only difference is in bytes that `out_keep` does not mark (argued in the bench notes), and top 19, a pipeline-busy term whose only effect is on credit timing that the interface leaves free.
- The margin revision (the functional ECO after the freeze) has its RTL and testbench patches in `eco/`, applied by `make margin-rtl` to a copy in `build/margin`, its design descriptions and sign-off configurations (`signoff/*_margin.toml`), and passes its benches and the port-trace comparison at margin 1 (record `runs/margin_revision.rst`). Its layouts come from a scripted ECO on the frozen layouts (`make margin-layout`); their whole sign-off runs are still to come.

## Using the repository

The test command, which CI calls, is

    make ci

It runs the sign-off command's function checks (`lock,design,bench`, coverage and the mutants) at both levels, synthesis and the layout flow at full size through detailed routing at both levels, the sign-off command's early constraint check on each placed level, the floorplan and scan check, the SLVT count and the equivalence proof of the last netlist against the RTL. It ends with a line `N passed, M failed`. `make signoff` rebuilds every level from this checkout to GDS and runs the sign-off command and the project's own checks (four-state simulation, scan shift through every chain, port traces, flat timing, the static drop with the engines' current spread, which stands in for sign-off's ir at the top, and the engine's port budgets as the routed top uses them, `make port-budgets`). `make -n signoff` lists the steps. `make handoff` gathers each level's hand-off views from the routed layouts (GDS, abstract LEF, the final netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode) into `build/handoff/base/LEVEL/` with a `manifest.tsv` of sizes, checksums and the commit. It builds no layout and fails where a view is missing or empty.

Required tools, all installed on the build machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD (pictures), Verilator, KLayout, Python 3 and the ASAP7 kit under `$PDK_ROOT` and `$FLOW_HOME`. Everything specific to those four tools lives in `tools/`.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | engine and top testbenches, macro model |
| `model/` | reference model (Python) and vector generator |
| `tests/cases/` | generated vectors and the engines' reference port traces |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per stage and per level, and their make rules |
| `scripts/` | scan, floorplan, SLVT, four-state, scan-shift, port-trace, flat-timing, spread-drop and port-budget checks |
| `signoff/` | sign-off configurations, locked limits and known misses |
| `doc/` | plan, interface, compression rules, design review, integration notes |
| `runs/` | table of runs, run records, layout pictures |
| `tools/` | tool-specific make include, synthesis script, versions |
