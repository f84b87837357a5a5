# Esterhazy-CMP

Esterhazy-CMP is the adaptive LZ4 compression engine of a 400 GbE SmartNIC, implemented in ASAP7 at 1.25 GHz. A top level (`esterhazy_cmp`) cuts a 512-bit AXI4-Stream of up to six interleaved input slots into blocks of up to 4 KB, chooses each block's level (fast, normal or deep) from the DMA queue depth and the engine's last compressed size, and hands the block to one of six placements of a hardened engine partition (`lz4_engine`). Each engine hashes eight positions a cycle into a 16-macro dictionary, selects matches in a one-cycle loop, extends them against a 4 KB history ring and writes the LZ4 block format. An output sequencer merges the engines' blocks onto a 512-bit AXI4-Stream tagged with `m_axis_tdest`, and an AHB-Lite slave on its own clock holds the thresholds and counters.

![Routed top level with its six engines](runs/esterhazy_cmp.png)

**Status: not signed off.** Both levels are routed to GDS with no router violation and meet setup and hold in the layout flow. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column. Runs E and T are the layout runs in `runs/README.rst`; "bench" is the sign-off command's bench check; "flat" is `make flat` (record in `runs/flat_timing.rst`). The RTL was frozen at commit ef8dce2.

| target | limit | engine (`lz4_engine`) | top (`esterhazy_cmp`) | run |
| --- | --- | --- | --- | --- |
| setup slack at SS, func, 0.8 ns | >= 0 | +16.7 ps (layout flow), +23.6 ps (sign-off subset) | +0.1 ps (layout flow) | E12, T17, sign-off subsets in `runs/signoff_checks.rst` |
| hold slack at FF | >= 0 | +5.3 ps | +6.7 ps | E12, T17 |
| flat setup / hold across the hierarchy | >= 0 | | +1.3 / +5.2 ps | flat, on E12 and T16 |
| clock insertion to every flop and macro pin | <= 650 ps | | 452 ps | flat |
| clock skew | <= 120 ps | | 54 ps | flat |
| engine clock pin to sink | <= 380 ps | 207 to 224 ps | | E12 |
| block done within | <= 528 cycles | 931 (524 to 527 for the 21 blocks that follow no long literal run) | | bench, workload run |
| input rate | >= 40,000 B/kcycle | | 47,190 | bench, workload run |
| cells (plan 42,000 / 30,000) | | 41,298 synthesized, 47,589 placed | 41,342 synthesized, 55,906 placed | synthesis, E12, T17 |
| `POSITIONS` | 4 to 8 | 8 (only value that meets 528 cycles) | | |
| utilization at start | 58% | 58% (core 172.8 x 125.3 um), 60.7% after repair | | E12 |
| die aspect | about 2:1 | | 567.6 x 306.7 um, 1.85:1 | T17 |
| channels between engines | <= 10 um | | 5.4 um | T17 |
| routing layers | M6 / M7 | M2 to M6 | up to M7 | sign-off routing check |
| router DRC | 0 | 0 | 0 | E12, T17 |
| SLVT share | <= 32% | 19.8% | 6.9% | E12, T17 |
| static IR drop | 0.5% / 2.5% | not yet judged by sign-off | not yet judged by sign-off | |
| mutants caught (all / control) | 26 of 30, 14 of 20 | 28 / 20 | 26 / 18 | sign-off mutants |
| coverage | 90% | passes | passes | sign-off coverage |

## What is open

- The engine's routed netlist is not logically equal to its synthesized netlist (15 of 8,740 registers' next states differ in the sign-off command's equivalence check), and the top's routed netlist differs from its RTL while its synthesized netlist is equal. The layout flow changes logic somewhere after synthesis. Until this is found, the routed layouts are not functionally trustworthy, and sign-off's power and drop checks, which simulate the final netlist, fail.
- Block cycles: a block that follows a literal run of 256 bytes or more on the same engine waits for the run's literals to drain (design review row C2), so the workload's largest span is 931 cycles against 528.
- The full sign-off has been run on the engine only in parts and once whole with the faults above; the top has been run in parts. Static IR drop, DRC and LVS with the corrected GDS stream are not yet judged.
- The margin revision (the functional ECO) is not started.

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
