# Esterhazy-CMP

Esterhazy-CMP is the adaptive LZ4 compression engine of a 400 GbE SmartNIC, implemented in ASAP7 at 1.25 GHz. A top level (`esterhazy_cmp`) cuts a 512-bit AXI4-Stream of up to six interleaved input slots into blocks of up to 4 KB, chooses each block's level (fast, normal or deep) from the DMA queue depth and the engine's last compressed size, and hands the block to one of six placements of a hardened engine partition (`lz4_engine`). Each engine hashes eight positions a cycle into a 16-macro dictionary, selects matches in a one-cycle loop, extends them against a 4 KB history ring and writes the LZ4 block format. An output sequencer merges the engines' blocks onto a 512-bit AXI4-Stream tagged with `m_axis_tdest`, and an AHB-Lite slave on its own clock holds the thresholds and counters.

![Routed top level (T38) with its six engines](runs/esterhazy_cmp_small.png)

## Releases

| release | commit of the layouts and sign-off runs | record | engine | top |
| --- | --- | --- | --- | --- |
| 1.2 | 7deb416, bench additions at 30fbf74 (whole runs in the working build, not yet a clean `make signoff`) | `runs/release_1.2.rst` | E23 and E23-M: SIGNOFF OPEN on the listed block-time goal `bench_max_block_cycles` | T38: SIGNOFF OPEN on the two static drop rows and on `levels`, which follows the engine's open goal; T38-M: the same, 28 pass (`drc` included) |
| 1.1 | e7093e0 | `runs/release_1.1.rst` | E20 and E20-M: SIGNOFF PASS | T31 and T33-M: SIGNOFF OPEN on the two static drop rows |
| 1.0 | 2044ed9 (README and records at 432e585) | `runs/release_1.0.rst` | E17 and E17-M: SIGNOFF PASS | T28 and T28-M2: SIGNOFF OPEN on the two static drop rows |

A release is named by the commit at which its `make signoff` from a clean checkout ran. The commits after each release's run change only records, documents and the reasons written in `signoff/pending`; the tags `v1.0` (432e585) and `v1.1` mark the commits that hold each release's records, where a clone carries tags.

**Status of release 1.2.** The RTL was frozen a fourth time at commit e9e929e (the first freeze was ef8dce2, the second e015e0d, the third 7dee950) to mend three faults of release 1.1: a reset pulse of one domain that the other domain's clock never sampled reset only one half of the crossings, so the first copy after it did not count as a change and blocks after a short `rst_n` pulse were compressed deep where `CONTROL` forced normal; an engine took a deep block's words at four in nine cycles, not one every two; and two of the extension tracker's assertions fired on legal matches 4,059 to 4,084 bytes back (design review rows F1 to F3, record "Release 1.2: RTL repairs of the fourth freeze"). Each fault has a bench test that fails on the RTL of release 1.1 (the `hresetn` half of the reset test since commit 30fbf74, with pulses in an `m_axis` stall). The engines' port traces on the sustained workload equal the second freeze's reference cycle for cycle, on the RTL and on the final engine netlists of both revisions. Both levels and both revisions were laid out again from the committed files (E23, T38, and the margin ECOs E23-M and T38-M), and E23, T38, E23-M and T38-M each got a whole sign-off run in the working build (T38-M later, on the same build); release 1.2 has not yet been run as a clean `make signoff`. The engine is not signed off this time: its whole runs are open on the new locked goal `bench_max_block_cycles`, the largest 4 KB block time over every engine bench run, which reads 1,042 cycles against 528 (run `lanes`, a block that waits at its first word for its lane; 716 in `drain_limit`; 527 on the sustained workload). `signoff/pending` lists that miss with its causes, and the plan states where the 528 cycles hold. The top's whole run on T38 is open only on the two static IR drop rows, which `signoff/pending` lists as faults of the tool (sign-off draws each engine's current in on the engine's centre line and reads 3.57% and 3.61%; the project's estimate with the current spread stands in and passes at 0.78% and 0.97%, 1.01% and 1.20% with the engine's own drop), and on `levels`, which follows the engine's open goal. The margin top's whole run on T38-M is open on the same three items (28 pass, `drc` included). The tops are therefore not signed off by the sign-off command.

The margin revision is the functional ECO after the freeze: a `MARGIN` register (two bits, reset 1) that the top sends with each block and that sets the engine's lazy threshold. Its RTL and bench changes are patches in `eco/`, and its layouts are scripted ECOs on the routed base databases (`make margin-layout`), which change 0.48% of the engine's cells and 1.05% of the top's by the project's count. No script or patch of an earlier ECO became unneeded: the margin ECO runs again on each new base layout. At margin 1 its engines' port traces equal the reference cycle for cycle, on the RTL and on the final engine netlist, as the base's do.

## Targets and results

Figures come from the whole sign-off runs and the project's checks of release 1.2 in the working build (record "Release 1.2: RTL repairs of the fourth freeze") unless the last column says otherwise. E23 and T38 are the layouts of both levels from the RTL of e9e929e, and E23-M and T38-M their ECOs for the margin revision. "Flow" is the layout flow's own figure after extraction, "sign-off" the sign-off command's whole run, "flat" `make flat` and `make flat-margin`; the bench figures come from the sign-off runs' bench checks. Release 1.1's figures are in `runs/release_1.1.rst` and release 1.0's in `runs/release_1.0.rst`.

| target | limit | engine E23 | engine E23-M | top T38 | top T38-M | run |
| --- | --- | --- | --- | --- | --- | --- |
| power on the sustained workload (estimate) | engine <= 153.7 mW, top <= 946.7 mW | 134.7 mW (E20: 135.1) | 134.8 mW | 839.7 mW (T31: 841.2) | 840.2 mW | sign-off |
| setup slack at SS, routed and extracted (estimate) | >= 0 | flow +19.6; sign-off +22.3 ps | flow +10.4; sign-off +22.3 ps | flow +15.4; sign-off +8.6 ps | flow +13.4; sign-off +9.0 ps | flow; sign-off |
| hold slack at FF, routed (estimate) | >= 0 | flow +6.3; sign-off +6.1 ps | flow +6.3; sign-off +6.1 ps | flow +6.7; sign-off +6.4 ps | flow +6.7; sign-off +6.4 ps | flow; sign-off |
| flat setup / hold, func and shift (estimate) | >= 0 |  |  | +5.5 / +6.3 ps (T37: -1.2 / +6.3) | +6.6 / +6.3 ps | flat |
| clock insertion to every flop and macro clock pin (estimate) | <= 650 ps | 246.3 ps from the engine's clock pin (share 380) |  | 501.7 ps (clk), 176.6 ps (hclk); engine clock pins 268.7 ps (share 270) | 502.2 ps, 177.2 ps | flat; level reports |
| clock skew, flat (estimate) | <= 120 ps |  |  | 50.7 ps | 50.6 ps | flat |
| block done within, fast and normal, workload | <= 528 cycles | 527 | 527 |  |  | sign-off bench |
| block done within, fast and normal, every bench run (goal `bench_max_block_cycles`) | <= 528 cycles | 1,042 (run `lanes`), listed miss | 1,042 (run `lanes`), listed miss |  |  | sign-off goals |
| deep level input, 4 KB block | one word every two cycles | 1,040 cycles a block (run `deep`) | 1,040 cycles a block |  |  | sign-off bench |
| input rate | >= 40,000 B/kcycle |  |  | 47,087 | 47,087 | sign-off bench |
| cells, synthesized / routed |  | 53,196 / 62,150 | 52,616 / 62,365 | 51,486 / 73,091 | 51,480 / 73,635 | sign-off |
| cells changed by the ECO | <= 2% |  | 0.48% (own count), 0.41% (sign-off) |  | 1.05% (own count), 0.89% (sign-off) | `eco_changes.txt`, sign-off goals |
| die area (outline goal) | engine <= 25,700 um2, top <= 212,000 um2 | 25,631 um2 (188.4 x 136.1 um) | same | 211,839 um2 (624.7 x 339.1 um) | same | sign-off goals |
| `POSITIONS` | 8 (elaboration refuses any other value) | 8 | 8 |  |  | `make positions-check` |
| utilization | 58% at start | 62.0% routed (core 186.2 x 133.9 um) | 62.1% | 80.4% | 80.4% | sign-off |
| die aspect | about 2:1 |  |  | 1.84:1 (reason in the plan) | same | T38 |
| channels between engines | <= 10 um |  |  | 5.4 um | same | floorplan check |
| router DRC | 0 | 0 | 0 | 0 | 0 | flow; sign-off drc |
| SLVT share | <= 32% | 18.4% | 18.4% | 7.8% | 8.0% | `make slvt`, flow |
| equivalence of the routed netlist | proved | sign-off and own proof | sign-off and own proof, against the patched RTL | sign-off and own proof | sign-off and own proof, against the patched RTL | sign-off; `make equivalence`, `make margin-checks` |
| whole sign-off | SIGNOFF PASS | OPEN: 27 pass, goal `bench_max_block_cycles` listed | OPEN: 28 pass (frozen included), goal `bench_max_block_cycles` listed | OPEN: 27 pass; ir (tool: rows) and levels (the engine's listed goal) open | OPEN: 28 pass (frozen and drc included); ir (tool: rows) and levels (the engine's listed goal) open | sign-off |
| static IR drop (estimate) | 0.5% / 2.5% | 0.23% | 0.23% | sign-off 3.57% / 3.61% (listed, tool:); spread estimate 0.78% / 0.97%, with the engine 1.01% / 1.20% | sign-off 3.57% / 3.61% (listed, tool:); spread estimate 0.78% / 0.97%, with the engine 1.01% / 1.20% | sign-off; `make ir-spread`, `make ir-spread-margin` |
| engine loop margin, slow corner | >= 0 | +50.9 ps (E20: +34.8) | +50.0 ps |  |  | `make margin-loop` |
| engine port budgets at the top | inside the engine's budgets |  |  | thinnest 0.3 ps (hold side of `u_engine1/out_data[24]`) |  | `make port-budgets` |
| port traces against the second freeze | equal | equal on RTL and final netlist | equal at margin 1 on RTL and final netlist |  |  | `make porttraces-compare`, `-margin`, `-netlist`, `-netlist-margin` |
| mutants caught (all / control) | 26 of 30, 14 of 20 | 29 / 20 | 29 / 20 | 29 / 17; 29 / 19 with the bench of 30fbf74 (CI at 946b2e2) | 29 / 18; 29 / 20 with the bench of 30fbf74 | sign-off mutants |
| coverage, lines / branches | 90% | 99.6% / 98.9% | 99.6% / 98.9% | 99.5% / 99.0% | 99.5% / 98.9% | sign-off coverage |

The rows marked (estimate) rest on the register file's typical-only Liberty view (plan, "Memories"), so their figures are estimates.

## What is closed and what is open

Closed in release 1.2: the three RTL faults of release 1.1 (short reset pulses of one domain, the deep level's input rate, the extension's ring assertions), each with a bench test and a design review row (F1 to F3); the fourth freeze with equal port traces on both revisions; every engine bench run reporting its worst block time to the goal `bench_max_block_cycles`; the interface's corrected and added rules (counter inclusion, margin and level at a binding, `s_axis_tready` after `rst_n`, byte lanes, `m_axis_tdata` across a reset, what `BLOCKS_*` count, the first counter copy after `hresetn`, the round trip's bounds, the input rate's condition); both levels and revisions laid out again, with the top's region labels and finish stage mended where the new netlist exposed them (T35 to T38 in the record); every release 1.1 target at both levels and revisions, but the block-time goal below; none relaxed. Since the layouts: the `hresetn` half of the short-reset test fails on the RTL of release 1.1 (pulses in an `m_axis` stall), and the top bench catches the control mutants 95 and 102 (runs of one value on every engine).

Open:

- Block time: the engine's whole runs are open on the locked goal `bench_max_block_cycles` (1,042 cycles in the run `lanes`, where a 4 KB block waits at its first word for its lane, which the top never asks of it; 716 in `drain_limit`, where 37 or 38 sequences close while a 2,020-byte literal run leaves; up to 544 behind a shorter block). The sustained workload's blocks take at most 527. `signoff/pending` lists the miss for both revisions and the plan, section "Budgets", states where 528 holds. Meeting 528 for every block needs RTL changes to the engine's sequence storage and block boundary, which this release does not make. The engine is therefore not signed off this time (SIGNOFF OPEN), where release 1.1's was (SIGNOFF PASS).
- Static IR drop at the top, the 'tool:' rows of both revisions in `signoff/pending`: sign-off draws each engine's current (134.7 mW) in at the middle of each of its 25 M6 supply pin shapes, all on the engine's centre line, and reads 3.57% and 3.61% on T38 (3.58% and 3.61% on T31). The project's own estimate (`make ir-spread`, `scripts/ir_spread/`) runs the same analysis in OpenROAD with the engine's pins cut into 5.4 um pieces, so that the current enters over the engine's area, and passes (0.78% and 0.97%, 1.01% and 1.20% with the engine's own drop; record `runs/top_drop_and_m4.rst` for the method). The tops are therefore not signed off by the sign-off command.
- Thin margins, all passing: the top's use of the engine's `out_*` hold budget (0.3 ps at `u_engine1/out_data[24]`, 6.3 ps on T31), the engines' clock pins at 268.7 ps against the trunk's 270 ps share, flat setup +5.5 ps and hold +6.3 ps.
- Mutants left standing: engine 26 (in both revisions), whose only difference is in output bytes that `out_keep` does not mark (argued in the bench notes, not a proof over every port bit); top 95 and 102 in the whole runs on T38 and T38-M, which used the bench before commit 30fbf74 (engine logic; the top bench's `short` run now sends runs of one value to every engine, and the sign-off mutants check on the new bench catches both: 29 of 30 and 19 of 20 at the base in CI at 946b2e2, 29 of 30 and 20 of 20 in the margin revision), and 109 (control draw, in the base only), proved step by step in the top bench's notes; and top 5, which takes the reset term out of a way 1 read gate's enable. No port shows mutant 5, since a macro that is not read gives the same data whether its clock runs or not, and the locked testbench cannot look inside. `make gate-reset-check` (an RTL run of the project's own that holds every register-file clock gate open in reset) fails on it. Two timing-only mutants (engine 23, top 19) are caught only by cycle-exact reference traces (`make bench-timing`, `make top-bench-timing`), which any intended change of port timing must write again.
- The project's own equivalence proof of a layout runs through the synthesized netlist, in two steps: in one step the gated engine's search found no relation between the registers, and why was not found.

## Using the repository

The test command, which CI calls, is

    make ci

It runs the sign-off command's function checks (`lock,design,bench`, coverage and the mutants) at both levels, the margin revision's benches, synthesis and the layout flow at full size through detailed routing at both levels, the sign-off command's early constraint check on each placed level, the floorplan and scan check, the SLVT count, the equivalence proof of the last netlist against the RTL, the `POSITIONS` check (elaboration passes at 8 and stops at 4 to 7), the shared clock pins of the engine's way 0 macros in the routed layout and the gate reset check (every register-file clock gate open in reset). The steps run in lanes side by side, each one step at a time with four threads: the benches; the engine's synthesis and layout, then the engine's checks beside the top's synthesis and placement; then the top's early check beside the rest of its layout and checks. It ends with a line `N passed, M failed`; on a clean clone at commit 1101cb5 with an empty HOME, `.ci/run` gave 25 passed, 0 failed in 27 min 10 s (69 min 11 s at 7deb416 with the steps in turn) (record `runs/release_1.2.rst`; release 1.1's runs are in `runs/release_1.1.rst`). `make signoff` rebuilds every level from this checkout to GDS and runs the sign-off command and the project's own checks (four-state simulation, scan shift through every chain, port traces, flat timing, the static drop with the engines' current spread, which stands in for sign-off's ir at the top, and the engine's port budgets as the routed top uses them, `make port-budgets`). It then lays out the margin revision as ECOs on the base layouts (`make margin-layout`, after `make margin-rtl` has applied `eco/margin.patch` and `eco/margin_bench.patch` to copies in `build/margin`), signs it off the same way and runs its checks (`make margin-checks`). `make -n signoff` lists the steps; `make signoff SIGNOFF_ARGS=--record` also writes the whole runs' figures into `runs/signoff.csv`, which the runs without it compare with. The release 1.1 run at e7093e0 took 3 h 7 min with 8 threads (layouts about 16 min, the four whole runs 2 h 20 min, the project's checks half an hour); release 1.2 has not yet had such a run. Its layout part, `make signoff-layouts PNR_THREADS=8`, rebuilt E23, T38, E23-M and T38-M in a clean clone in 27 min, equal to the working build's byte for byte (GDS but for header dates, `scripts/records/gds_same.py`) once commit c684c5f had mended the margin top's GDS rule, which lost the engine's abstract in a clone whose path holds `build/` twice (record, "Layouts rebuilt from a clean clone"). `make handoff` gathers each level's hand-off views of each revision from the routed layouts (GDS, abstract LEF, the final netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode) into `build/handoff/REVISION/LEVEL/` with a `manifest.tsv` of sizes, checksums and the commit. It builds no layout and fails where a view is missing or empty. On the release 1.2 layouts (E23, T38, E23-M, T38-M) at commit 946b2e2 it wrote 13 files for each of the four level-revision pairs.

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
