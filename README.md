# Esterhazy-CMP

Esterhazy-CMP is the adaptive LZ4 compression engine of a 400 GbE SmartNIC, implemented in ASAP7 at 1.25 GHz. A top level (`esterhazy_cmp`) cuts a 512-bit AXI4-Stream of up to six interleaved input slots into blocks of up to 4 KB, chooses each block's level (fast, normal or deep) from the DMA queue depth and the engine's last compressed size, and hands the block to one of six placements of a hardened engine partition (`lz4_engine`). Each engine hashes eight positions a cycle into a 16-macro dictionary, selects matches in a one-cycle loop, extends them against a 4 KB history ring and writes the LZ4 block format. An output sequencer merges the engines' blocks onto a 512-bit AXI4-Stream tagged with `m_axis_tdest`, and an AHB-Lite slave on its own clock holds the thresholds and counters.

![Routed top level (T28) with its six engines](runs/esterhazy_cmp_small.png)

**Status.** Release 1.0 is tagged `v1.0`. A clean `make signoff` (record "Release 1.0: make signoff from a clean checkout", commit 2044ed9) rebuilt every level and revision and gave the figures below. Both revisions of the engine are signed off: E17 and E17-M give SIGNOFF PASS. The top of each revision (T28, and T28-M2 for the margin revision) is open only on the two static IR drop rows: T28 gives SIGNOFF OPEN with 29 checks passing; T28-M2 gives SIGNOFF OPEN with 29 checks passing (the frozen table and the 2% goal included) in a whole run with `--record` on the release run's build at commit 2044ed9, after its record check in the clean run had failed on the figures recorded for the earlier T28-M (see "What is open"). The drop rows are 'tool:' rows in `signoff/pending`: sign-off draws each engine's current in on the engine's centre line. The project's own estimate with the current spread over each engine stands in for them and passes on both revisions (0.75% VDD and 0.94% VSS against 2.5%, 1.09% and 1.28% with the engine's own drop against 3%). Flat timing across both levels passes in `func` and `shift` on both revisions. The tops are therefore not signed off by the sign-off command.

The RTL was frozen a second time at commit e015e0d. The first freeze (ef8dce2) missed the specification's 528 cycles a block after long literal runs (931 cycles in the workload run, design review row C2), and each engine now has two output lanes that take alternate blocks ("Output lanes" in the plan). The engines' port traces at the second freeze are the reference in `tests/cases/port_traces_lanes`; those of the first freeze stay in `tests/cases/port_traces`, and `runs/second_freeze_traces.rst` says where and why they differ.

The margin revision is the functional ECO after the freeze: a `MARGIN` register (two bits, reset 1) that the top sends with each block and that sets the engine's lazy threshold. Its RTL and bench changes are patches in `eco/`, and its layouts are scripted ECOs on the routed base databases (`make margin-layout`), which change 0.48% of the engine's cells and 1.06% of the top's. At margin 1 its engines' port traces equal the reference cycle for cycle, on the RTL and on the final engine netlist, as the base's do (`runs/margin_revision.rst`, `runs/engine_netlist_traces.rst`).

## Targets and results

Figures come from the release run (`make signoff PNR_THREADS=8 THREADS=8` on a clean clone at commit 2044ed9, record `runs/release_1.0.rst`) unless the last column says otherwise. E17 and T28 are the layouts of both levels from the RTL of e015e0d, and E17-M and T28-M2 their ECOs for the margin revision; the release run made all four again and repeated each earlier final DEF exactly (table in `runs/README.rst`). "Flow" is the layout flow's own figure after extraction, "sign-off" the sign-off command's whole run, "flat" `make flat` and `make flat-margin`; the bench figures come from the sign-off runs' bench checks.

| target | limit | engine E17 | engine E17-M | top T28 | top T28-M2 | run |
| --- | --- | --- | --- | --- | --- | --- |
| setup slack at SS, func, after placement | about -40 ps or better | +4.6 ps | (ECO) | +45.7 ps | (ECO) | placement stage |
| setup slack at SS, routed and extracted | >= 0 | flow +18.5; sign-off +24.3 ps | flow +8.2; sign-off +24.3 ps | flow +4.9; sign-off +15.3 ps | flow +4.9; sign-off +15.0 ps | flow; sign-off |
| hold slack at FF, routed | >= 0 | flow +7.1; sign-off +6.9 ps | flow +7.1; sign-off +6.9 ps | flow +6.5; sign-off +6.5 ps | flow +6.5; sign-off +6.5 ps | flow; sign-off |
| flat setup / hold, func and shift | >= 0 | | | +9.2 / +3.6 ps | +9.2 / +5.5 ps | flat |
| clock insertion to every flop and macro clock pin | <= 650 ps | | | 496.4 ps (clk), 177.7 ps (hclk) | 496.9 ps, 179.3 ps | flat |
| clock skew, flat | <= 120 ps | | | 44.6 ps | 44.7 ps | flat |
| block done within, fast and normal | <= 528 cycles | 527 | 527 | | | sign-off bench |
| input rate | >= 40,000 B/kcycle | | | 47,087 | 47,087 | sign-off bench |
| cells, synthesized / routed | | 52,825 / 61,442 | 52,669 / 61,646 | 51,084 / 71,918 | 51,002 / 72,459 | sign-off |
| cells changed by the ECO | <= 2% | | 0.48% (own count), 0.41% (sign-off) | | 1.06% (own count), 0.90% (sign-off) | `eco_changes.txt`, sign-off goals |
| `POSITIONS` | 4 to 8 | 8 | 8 | | | |
| utilization | 58% at start | 61.8% routed (core 186.2 x 133.9 um) | 61.9% | 80.3% | 80.3% | sign-off |
| die aspect | about 2:1 | | | 624.7 x 339.1 um, 1.84:1 (reason in the plan) | same | T28 |
| channels between engines | <= 10 um | | | 5.4 um | same | floorplan check |
| router DRC | 0 | 0 | 0 | 0 | 0 | flow; sign-off drc |
| SLVT share | <= 32% | 17.0% | 17.0% | 6.9% | 7.1% | `make slvt`, flow |
| equivalence of the routed netlist | proved | sign-off and own proof | sign-off and own proof, against the patched RTL | sign-off and own proof | sign-off and own proof, against the patched RTL | sign-off; `make equivalence`, `make build/margin/LEVEL/equivalence.pass` |
| whole sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks (frozen included) | OPEN: 29 pass, ir (tool: rows) listed | OPEN: 29 pass (frozen included), ir (tool: rows) listed, in the run with `--record`; FAIL on record alone in the release run | sign-off |
| static IR drop | 0.5% / 2.5% | 0.34% | 0.34% | sign-off 5.08% / 5.14% (listed, tool:); spread estimate 0.75% / 0.94%, with the engine 1.09% / 1.28% | sign-off 5.09% / 5.14% (listed, tool:); spread estimate 0.75% / 0.94%, with the engine 1.09% / 1.28% | sign-off; `make ir-spread`, `make ir-spread-margin` |
| power | | 192.1 mW | 192.1 mW | 1,183.4 mW | 1,183.9 mW | sign-off |
| engine loop margin, slow corner | >= 0 | +54.4 ps | +49.2 ps | | | `make margin-loop` |
| port traces against the second freeze | equal | equal on RTL and final netlist | equal at margin 1 on RTL and final netlist | | | `make porttraces-compare`, `-margin`, `-netlist`, `-netlist-margin` |
| mutants caught (all / control) | 26 of 30, 14 of 20 | 29 / 20 | 29 / 20 | 30 / 19 | 30 / 19 | sign-off mutants |
| coverage, lines / branches | 90% | 99.6% / 98.8% | 99.6% / 98.8% | 99.5% / 99.0% | 99.5% / 98.9% | sign-off coverage |

## What is open

- Static IR drop at the top, the 'tool:' rows of both revisions in `signoff/pending`: sign-off draws each engine's 192 mW in at the middle of each of its 25 M6 supply pin shapes, all on the engine's centre line, and reads 5.08% (VDD) and 5.14% (VSS) on T28, 5.09% and 5.14% on T28-M2 (the rows were written on T28-M, which read the same). The project's own estimate (`make ir-spread`, `scripts/ir_spread/`) runs the same analysis in OpenROAD with the engine's pins cut into 5.4 um pieces, so that the current enters over the engine's area. It reads 0.75% and 0.94% on both revisions, and with the pins whole it gives sign-off's figure within 1 mV (record `runs/top_drop_and_m4.rst`).
- In the release run the margin top's whole run ended SIGNOFF FAIL on its record check alone: its ECO share (0.90%) against the 0.84% recorded for the earlier T28-M in `runs/signoff.csv`, whose synthesis had read an earlier engine view. The margin top's whole run was then made again on the same build with `--record` (SIGNOFF OPEN, 29 passed, open: ir), which wrote T28-M2's figures into `runs/signoff.csv`; a run at the release commit without `--record`, which would compare with them, was not made.
- Flat hold is +3.6 ps on T28 and +5.5 ps on T28-M2, on `m_axis_tready` into the output slice.
- Mutants left standing: engine 26 (27 in the margin revision), whose only difference is in output bytes that `out_keep` does not mark (argued in the bench notes, not a proof over every port bit), and top 108 (109 in the margin revision, control draw), proved step by step in the top bench's notes. Two timing-only mutants (engine 23, top 19) are caught only by cycle-exact reference traces (`make bench-timing`, `make top-bench-timing`), which any intended change of port timing must write again.

## Using the repository

The test command, which CI calls, is

    make ci

It runs the sign-off command's function checks (`lock,design,bench`, coverage and the mutants) at both levels, the margin revision's benches, synthesis and the layout flow at full size through detailed routing at both levels, the sign-off command's early constraint check on each placed level, the floorplan and scan check, the SLVT count and the equivalence proof of the last netlist against the RTL. It ends with a line `N passed, M failed`; on a clean clone at commit 2044ed9 with an empty HOME, `.ci/run` gave 21 passed, 0 failed in 47 min 33 s (record `runs/release_1.0.rst`). `make signoff` rebuilds every level from this checkout to GDS and runs the sign-off command and the project's own checks (four-state simulation, scan shift through every chain, port traces, flat timing, the static drop with the engines' current spread, which stands in for sign-off's ir at the top, and the engine's port budgets as the routed top uses them, `make port-budgets`). It then lays out the margin revision as ECOs on the base layouts (`make margin-layout`, after `make margin-rtl` has applied `eco/margin.patch` and `eco/margin_bench.patch` to copies in `build/margin`), signs it off the same way and runs its checks (`make margin-checks`). `make -n signoff` lists the steps; the release run took 3 h 30 min with 8 threads. `make handoff` gathers each level's hand-off views of each revision from the routed layouts (GDS, abstract LEF, the final netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode) into `build/handoff/REVISION/LEVEL/` with a `manifest.tsv` of sizes, checksums and the commit. It builds no layout and fails where a view is missing or empty.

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
